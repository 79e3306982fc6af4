# Peony-CHAN coarse channelizer

Peony-CHAN is the telescope station processor's oversampled coarse channelizer
on IHP SG13G2 at the long-life grade. It takes one antenna input as complex
16-bit samples at 80 Msps and splits it into 16 channels of 5 MHz, each at
10 Msps, with an overlap-save filter bank: a 256-point FFT at the top level
and four identical hardened partitions (`channel_group`) of four channels
each, which weight each channel's 32 bins and return to the time domain with a
32-point inverse FFT. The core clock is 117.5 MHz, control is AXI4-Lite, and
each partition sends its channels on an AXI4-Stream without TREADY.

![Placed top level, run channelizer_place_1](runs/images/channelizer_place_1.png)

The picture shows the top level after detailed placement: the four partitions
stacked against the east edge (partition 0 at the north), the monitor keep-out
in the top column, the overlap buffer at the west edge and the top's own logic
between them.

## Status

The design is not signed off. No whole `signoff run` has been made at either
level yet. The RTL is complete at full size (four partitions, 15 SRAMs) and is
not frozen.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at the aged slow corner | 8.51 ns, WNS >= 0 | partition placed: WNS 0.00, worst slack +1.09 ns (placement estimate) | run `channel_group_place_2`, RTL 063068c |
| Top level timing | 8.51 ns, WNS >= 0 | placed: WNS 0.00, worst slack +0.08 ns (placement estimate on the partition's abstract) | run `channelizer_place_1`, RTL 063068c, flow e0ee116 |
| FFT block acceptance | at most 256 core cycles | 256 | bench `workload`, commit 229fd47 |
| Samples lost while out of reset | 0 | 0 | bench `workload`, commit 229fd47 |
| Bench runs against the model | all pass | 12 of 12 pass at both levels (`signoff --only lock,design,bench`) | commit 229fd47 |
| Mutants | 85% of 30, 70% of 20 control | top 27 of 30 and 18 of 20; partition 27 of 30 and 14 of 20 | `signoff --only mutants`, commit d494e7f |
| Cells, whole block | about 73,000 | about 145,000 at synthesis (27,354 a partition, about 35,400 top own logic) | runs `channel_group_place_2`, `channelizer_place_1` |
| Partition size at 54% utilization | 1,600 x 470 um planned | 1,600 x 684 um | run `channel_group_place_2` |
| Die | near 1.4:1, partitions at 54% | 4,091 x 2,922 um (1.4:1), corridor 944 um, keep-out at 35% and 60% | run `channelizer_place_1` |
| Clock skew and insertion per domain | 0.7 ns, 5.1 ns | no clock tree yet | |
| Transition, capacitance | 1.2 ns data, 0.6 ns clock, 80% of Liberty | not routed | |
| Static IR drop | 2% top, 1% partition | not run | |
| Grid current density | 70% of the LEF's DC limits | not run | |
| Scan chains | at most 250 flops, domains apart | every register a scan flop; chains not stitched | runs `channel_group_place_2`, `channelizer_place_1` |
| DRC, LVS | clean | not run | |

Open items, with their figures, are listed in `signoff/pending`. Besides
those, the following are known and not yet done:

- No whole `signoff run` at either level, no `make signoff` target, no clock
  tree, routing, GDS, hand-off views or RTL freeze yet.
- Hold is not repaired: -0.63 ns in the partition and -0.61 ns at the top with
  ideal clocks at the fast corner, mostly on the SRAM data inputs, which need
  0.99 ns of hold.
- In the partition the resizer puts a buffer on 31 of the 144 SRAM DOUT nets,
  because the 80% capacitance limit of the long-life views is exceeded once
  the placer moves the read registers away. `flow/scripts/read_registers.tcl`
  places them at their pins; it is used at the top but not yet in the
  partition's flow.
- CI checks the floorplan targets of the placed partition only. The top's
  outline, keep-out and corridor are checked by `make check-floorplan` and
  `make check-floorplan-test` on a full build, outside CI.
- Surviving mutants that need better tests: at the partition, the overflow of
  the last inverse stage and a negative saturation in its stage 4 multiplier
  (reachable with a new vector case), and a stage 2 valid flop without reset;
  at the top, a partition handshake condition, an SRAM enable and a capture
  clock-gate enable stuck at 1 (power only), an inverse-FFT valid flop without
  reset and a settings capture in the last twiddle stage.
- The built outline is larger than the plan's, so the plan needs the same
  review again.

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
constraint file), holds it to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (seen to fail on a turned bank), and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist. A whole CI run took 26 minutes on this machine (commit e0ee116), most of it in
the mutant runs and the partition's placement.

Other targets: `make bench` (the twelve bench runs locally), `make longlife`,
`make synth-channel_group`, `make place-channel_group`,
`make abstract-channel_group`, `make synth-channelizer`,
`make place-channelizer`, and `make help` for the list. `build/` holds every
result and is never committed.
