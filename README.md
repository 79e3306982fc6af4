# Peony-CHAN coarse channelizer

Peony-CHAN is the telescope station processor's oversampled coarse channelizer
on IHP SG13G2 at the long-life grade. It takes one antenna input as complex
16-bit samples at 80 Msps and splits it into 16 channels of 5 MHz, each at
10 Msps, with an overlap-save filter bank: a 256-point FFT at the top level
and four identical hardened partitions (`channel_group`) of four channels
each, which weight each channel's 32 bins and return to the time domain with a
32-point inverse FFT. The core clock is 117.5 MHz, control is AXI4-Lite, and
each partition sends its channels on an AXI4-Stream without TREADY.

![Placed partition channel_group, run channel_group_place_2](runs/images/channel_group_place_2.png)

The picture shows one partition after detailed placement: the two transpose
banks along the north edge, the weight SRAM in the south-west corner, and
the logic at 54% utilization.

## Status

The design is not signed off. No whole `signoff run` has been made at either
level yet. The RTL is complete at full size (four partitions, 15 SRAMs) and is
not frozen.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the aged slow corner | 8.51 ns, WNS >= 0 | partition placed: WNS 0.00, worst slack +1.09 ns (placement estimate) | run `channel_group_place_2`, RTL 063068c |
| Top level timing | 8.51 ns | not placed yet | |
| FFT block acceptance | at most 256 core cycles | 256 | bench `workload`, commit 229fd47 |
| Samples lost while out of reset | 0 | 0 | bench `workload`, commit 229fd47 |
| Bench runs against the model | all pass | 12 of 12 pass at both levels (`signoff --only lock,design,bench`) | commit 229fd47 |
| Mutants (top level) | 85% of 30, 70% of 20 control | pass, 5 survivors listed below | commit 229fd47 |
| Cells, whole block | about 73,000 | about 140,000 (27,354 a partition, about 30,000 top own logic, at synthesis) | run `channel_group_place_2` |
| Partition size at 54% utilization | 1,600 x 470 um planned | 1,600 x 684 um | run `channel_group_place_2` |
| Die | about 2,840 x 2,030 um, 1.4:1 | not built yet | |
| Clock skew and insertion per domain | 0.7 ns, 5.1 ns | no clock tree yet | |
| Transition, capacitance | 1.2 ns data, 0.6 ns clock, 80% of Liberty | not routed | |
| Static IR drop | 2% top, 1% partition | not run | |
| Grid current density | 70% of the LEF's DC limits | not run | |
| Scan chains | at most 250 flops, domains apart | flops swapped to scan flops; chains not stitched | |
| DRC, LVS | clean | not run | |

Open items, with their figures, are listed in `signoff/pending`. The bench's
surviving mutants at the top level are a handshake condition in
`group_registers` (`cfg_req` stuck at 1 in the idle return), a transpose-bank
SRAM enable and a capture clock-gate enable stuck at 1 (power only), an
inverse-FFT valid flop without reset (left to gate simulation from random
starts), and an inverted settings capture in the inverse FFT's last twiddle
stage. Each needs a better test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, arithmetic), physical design, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `fft/` both FFTs, `group/` the partition, `top/` the top level |
| `model/` | Bit-exact reference model in Python and the vector generator |
| `tb/` | Self-checking top-level testbench `channelizer_tb` |
| `tests/cases/` | Test vectors written by `model/gen_cases.py`, and faulty inputs for the project's own checks |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, and the floorplan, pin, grid and scan scripts |
| `scripts/` | Long-life set-up (`longlife.py`), layout pictures |
| `signoff/` | Sign-off configuration per level, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Python 3 with NumPy and pytest, KLayout's Python module for layout
pictures, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, checks that the committed vectors match their generator, derives the
long-life views and tests their refusal of a loosened view, runs
`signoff run --only lock,design,bench,mutants` at both levels, takes the
partition through synthesis, floorplan and placement, holds the placed
partition to its constraints (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections, each seen to fail on a faulty
constraint file), and runs `signoff run --early` on the placed partition and on
the top's synthesized netlist.

Other targets: `make bench` (the twelve bench runs locally), `make longlife`,
`make synth-channel_group`, `make place-channel_group`,
`make abstract-channel_group`, `make synth-channelizer`,
`make place-channelizer`, and `make help` for the list. `build/` holds every
result and is never committed.
