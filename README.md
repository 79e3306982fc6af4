# Peony-CHAN coarse channelizer

Peony-CHAN is the telescope station processor's oversampled coarse channelizer
on IHP SG13G2 at the long-life grade. It takes one antenna input as complex
16-bit samples at 80 Msps and splits it into 16 channels of 5 MHz, each at
10 Msps, with an overlap-save filter bank: a 256-point FFT at the top level
and four identical hardened partitions (`channel_group`) of four channels
each, which weight each channel's 32 bins and return to the time domain with a
32-point inverse FFT. The core clock is 117.5 MHz, control is AXI4-Lite, and
each partition sends its channels on an AXI4-Stream without TREADY.

![Routed partition, run channel_group_route_2](runs/images/channel_group_route_2.png)

The picture shows the routed partition of run `channel_group_route_2` (1,600 x 684 um): the two transpose
banks along the north edge, the weight memory in the south-west corner and the
inverse FFT and weighting logic between them.

## Status

The design is not signed off. Both levels are built by `make` from the scan
netlist to GDS at RTL commit 063068c, the RTL freeze (see below). The figures
below come from the layouts of run `channelizer_route_4`, both levels built
by `make` at flow commit 33bb466 (the partition from global routing, the top
from synthesis), unless a row names another run. Run `channelizer_route_5`
(flow commit d46b527) has signed the partition off; the top of that run is
built on it and its sign-off is under way, so the top's rows still name run
`channelizer_route_4`, whose top holds the partition of that run.

**Partition.** Run `channelizer_route_5` (flow commit d46b527, partition
built again from global routing): its whole `signoff run` (with `--record`)
ends **SIGNOFF PASS** with 28 checks passing (setup +0.557 ns, hold +0.140
ns, LVS and the kit's DRC deck with its extra rules clean, IR 0.10%, every
pin within its slew limit, worst 0.586 ns against 0.595 ns). The Metal5
conflict of the pass before, a net that the ECO had routed again 0.12 um from
a 0.40 um trunk, was moved by the new clearance step after the ECO, and its
pending rows were removed. All of the partition's Metal4 and Metal5 trunk
wire is drawn at 0.40 um.

**Top.** Run `channelizer_route_4` built the top again from synthesis on
this partition (flow commit 33bb466): rows stop 4 um from every block, the
keep-out's edges lie on the 5 nm grid, and all 66,505 um of Metal4 and Metal5
trunk wire is drawn at 0.40 um, with only 2 trunk nets routed again in the
antenna rounds and 4 in the ECO (363 each on the pass before). Flow figures:
setup +0.37 ns, hold +0.09 ns on the flow's extraction, no overflow, no router
or antenna violation. Its whole sign-off run (with `--record`, 12 threads,
started after the partition's had ended) ends SIGNOFF FAIL with 27 checks
passing, among them routing (no marker, where the pass before had 340),
parasitics, electrical (every pin within its limit), slack (70 of 70, setup
+0.048 ns at the aged slow corner, hold +0.094 ns), clocks, ir (0.13%), power
(161.7 mW) and macros. `drc` (main rules) no longer finds the trunk spacing,
NW.b1 and keep-out off-grid markers, but finds the partition's one spacing
conflict once in each instance (4 M5.b, 4 M5.e) and 9,216 `metal1_pin`
shapes off the 5 nm grid, every one inside a kit SRAM of a partition. The
command leaves the kit's SRAMs unchecked at the level that places them but
checks them inside the partitions' GDS at the top; this is listed as a
`tool:` row in `signoff/pending`, and no own check stands in for it yet. `lvs`
stops on an error for `channel_group` and `levels` fails, because the
partition's own report says FAIL: its electrical check failed on a pending
row that this pass made stale, which was removed only after that run. A run
of the partition again, then of the top's lvs and levels, is the next step.

The top's worst setup path, `u_group0/cfg_ack` to
`u_axi_slave/s_axi_rdata[24]`, has +0.55 ns at the fresh slow corner and
+0.048 ns at the aged one, where the pass before met +0.39 ns, and flat
timing across both levels misses it by 0.030 ns. It runs through two delay
cells (`sg13g2_dlygate4sd3_1`, 1.74 ns together) that the ECO's design
repair took as fanout buffers once the two smallest buffers were left out
of it (open items below).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run` of `channel_group`, run `channelizer_route_5` |
| Partition setup, every corner | 8.51 ns, slack >= 0 | met at all five corners in both modes, worst +0.557 ns (aged slow) | same run |
| Partition hold, every corner | slack >= 0, fresh and aged | met, worst +0.140 ns (fresh fast) | same run |
| Partition DRC, LVS, antennas, routing | clean | clean: LVS, the kit's DRC deck with its extra rules (the kit SRAMs black boxes), no antenna, open, short or routing marker | same run |
| Partition static IR drop | 1% of the supply | 0.10% (1.21 mV on VSS) on the workload's 19.8 mW | same run |
| Partition transition | 1.2 ns data, 0.6 ns clock, Liberty limits | met, worst 0.586 ns against 0.595 ns (SRAM data pin, aged slow) | same run |
| Partition grid current density | 70% of the LEF's DC limits | worst 23.3% of the 70% table (a Metal1 rail), PASS | `make current-density` on the `ir` files of run `channelizer_route_4` |
| Top grid current density | 70% of the LEF's DC limits | worst 23.0% of the 70% table (a Metal1 rail), PASS; every solver segment matched, SRAM stack pads and strap-crossing vias included | `make current-density` on the `ir` files of run `channelizer_route_4` |
| Top setup and hold, every mode and corner | slack >= 0 | +0.048 ns setup (aged slow, `u_group0/cfg_ack` to `s_axi_rdata[24]`), +0.094 ns hold (fresh fast) | `signoff run` of `channelizer`, run `channelizer_route_4` |
| Top transition and parasitics | Liberty and 1.2 ns limits, every net extracted | met; every net extracted | same run |
| Top static IR drop and power | 2% of the supply | 0.13% (1.51 mV on VDD), 161.7 mW on the workload | same run |
| Top DRC and LVS | clean | kit DRC main rules: 4 M5.b and 4 M5.e (the partition's one conflict in each instance), 9,216 `metal1_pin` off-grid, all inside the partitions' kit SRAMs (a `tool:` row; extra rules not run); LVS stopped on the partition's FAIL report | same run, listed in `signoff/pending` |
| Top routing | clean | clean (no marker, no open or short) | same run |
| Flat timing across both levels | slack >= 0, skew 0.7 ns, insertion 5.1 ns | FAIL in 1 of 10 sessions: setup -0.030 ns at the aged slow corner (axi_clk, `u_group0/cfg_ack` to `s_axi_rdata[24]`); elsewhere worst setup +0.053 ns (core_clk, aged slow), hold +0.099 ns (fresh fast), skew at most 0.49 ns (core_clk), insertion at most 3.87 ns (axi_clk) | `make flat-timing` on both sign-off runs of run `channelizer_route_4`, listed in `signoff/pending` |
| Clock trunks | Metal4 and Metal5, 0.40 um | every trunk wire on Metal4 and Metal5 drawn at 0.40 um: 27,771 um in the partition (203 nets), 66,505 um at the top (379 nets) | flow final reports, run `channelizer_route_4` |
| SRAM clock slew | at most 0.2 ns | met at the top (sign-off `clocks` passes) | `signoff run` of `channelizer`, run `channelizer_route_4` |
| Top routing, flow | no overflow | 6.3% of capacity, no overflow, 0 router and antenna violations | flow reports, run `channelizer_route_4` |
| Flow's own IR analysis, top, default activity | 2% of the supply (the top's share of 3% per rail) | 33.8 mV on VDD and 34.3 mV on VSS, 2.8% and 2.9%, over the top's share in this estimate (19.6 and 13.3 mV on the pass before, with the grid drawn the same; cause not traced); sign-off's solve with the workload's activity gives 0.13% | flow final report, run `channelizer_route_4` |
| Scan chains | at most 250 flops, domains apart, every chain shifts | partition 16 chains (3,404 flops), top 88 chains with the partitions' (19,216 flops, longest 241): both PASS | `make scan-shift` on the final netlists of run `channelizer_route_4` |
| Floorplan, corridor and keep-out | as planned | every item passes at both levels (keep-out centre 1,431.86, 1,753.16 um) | `make check-floorplan-final` on the final databases of run `channelizer_route_4` |
| Bench runs against the model | all pass | 15 of 15 (partition), 17 of 17 (top) | the two whole sign-off runs of run `channelizer_route_4` |
| FFT block acceptance | at most 256 core cycles | 256 | bench `workload` in both sign-off runs |
| Samples lost while out of reset | 0 | 0 | same |
| Coverage | 90% of lines and branches | partition 98.1% lines and 96.8% branches, top 98.8% and 98.1% | `signoff --only coverage`, commit ab9164b |
| Mutants | 85% of 30, 70% of 20 control | partition 30 of 30 and 14 of 20, top 27 of 30 and 19 of 20 | `signoff --only mutants`, commit ab9164b |
| Four-state reset simulation | no control output unknown | AXI4-Lite responses and stream controls known after every reset | `make reset-x`, commit 48dfe77 |
| Cells, whole block | about 73,000 | about 145,000 at synthesis (27,351 a partition, 35,389 top own logic) | the two sign-off runs |
| Partition size at 54% utilization | 1,600 x 470 um planned | 1,600 x 684 um | run `channel_group_place_2` |
| Die | near 1.4:1, partitions at 54% | 4,091 x 2,922 um (1.4:1), corridor 944 um | `make check-floorplan-final` |

Open items, with their figures and causes, are listed in `signoff/pending`.
The main ones:

- Top LVS and levels (run `channelizer_route_4`): that run's partition
  report said FAIL, so the top's `lvs` stopped on `channel_group` and
  `levels` failed. The partition now passes (run `channelizer_route_5`).
- `signoff` checks the kit's SRAMs inside the partitions' GDS at the top,
  though it leaves them unchecked at the level that places them: 9,216
  `metal1_pin` shapes off the grid inside them (a `tool:` row).
  `make kit-sram-offgrid` stands in: every off-grid `metal1_pin` shape of
  the top's checked GDS lies inside a kit SRAM instance whose layout equals
  the kit's (PASS on run `channelizer_route_4`).
- The top's worst setup path (`u_group0/cfg_ack` to `s_axi_rdata[24]`) meets
  by only 0.048 ns at the aged slow corner in sign-off, against +0.55 ns at
  the fresh slow one, and flat timing misses it by 0.030 ns (pending row
  `flat-timing`). The path runs through two `sg13g2_dlygate4sd3_1` (0.86
  and 0.88 ns) that the ECO's design repair took as fanout buffers once
  `sg13g2_buf_1` and `sg13g2_buf_2` were left out of it; the partition's ECO
  put in one more. The delay cells are to be left out of that repair as well,
  which rebuilds both levels from their ECO. On the pass before the path met
  by +0.39 ns.
- The top's grid current density judges two kinds of solver segment without
  a wire of their own: the Metal5 pads of the via stacks onto the SRAMs' pins
  (at the pad's width), and TopVia2 vias whose solver nodes lie a few microns
  off the via (by the fewest cuts of the vias between the two nodes). The
  second is an estimate of which via carries the current.
- The flow's own IR analysis of the top, with its default activity, reads
  33.8 mV on VDD and 34.3 mV on VSS in run `channelizer_route_4`, against
  19.6 mV and 13.3 mV on the pass before, with the grid drawn the same. Read
  from its voltage file (PSM at the slow corner, 0.27 W of default-activity
  power, against sign-off's 161.7 mW), the worst VDD nodes are Metal1 rails
  of the top's own multiplier logic halfway between two via stacks to
  TopMetal1, which stand 75.6 um apart (1,040 of 1.76 million nodes drop more
  than 10 mV, in about twenty patches). The patches follow where placement
  puts the densest logic, which changes between passes. The rail pitch of the
  via stacks was not changed; sign-off's `ir` check (0.13%) is the figure
  that counts.
- The design is about twice the requirements' cell estimate, so the partition
  and the die are larger than the plan's, which needs the same review again.
- Surviving mutants that the top ports cannot show: at the partition a
  transpose-bank flop without reset, a register-read condition while
  `cfg_ack` is low, an SRAM and a capture clock-gate enable stuck at 1 (power
  only), a settings capture and a stage-3 position counter; at the top a
  withdrawn-request pulse that only an AXI reset can cause.
- The four-state simulation cannot show an unknown on the stream outputs,
  because Icarus takes an unknown `if` condition as false.
- A whole `make signoff` from a clean checkout has not been run; the figures
  above come from the stage-by-stage build of the same commits.
- After a fix to `scan_stitch.tcl` (commit a635dcb), the
  partition's placement stamp in `build/` was renewed by hand instead of
  placing it again: the new chain-end rule gives the same order for every
  chain that the old rule could stitch, so the built partition is what the
  committed scripts make. A clean `make` places it again.
- The partition's trunk width given in run `channel_group_route_2` (96% at
  0.40 um) did not measure the drawn width; measured by shape, the routed
  partitions before run `channelizer_route_4` had all of their Metal4 and
  Metal5 trunk wire at 0.20 um.

### RTL freeze

The RTL is frozen at commit 063068c: coverage is above 90% at both levels, the
bench passes, and the first routed pass called for no RTL change. From here an
RTL change needs a reason from a report, a review or a failing test, named in
its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface (ports, registers, arithmetic), physical design, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `fft/` both FFTs, `group/` the partition, `top/` the top level |
| `model/` | Bit-exact reference model in Python and the vector generator |
| `tb/` | Self-checking top-level testbench `channelizer_tb`, the four-state reset bench, and own cell models for gate-level shift |
| `tests/cases/` | Test vectors written by `model/gen_cases.py`, and faulty inputs for the project's own checks |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, and the floorplan, pin, grid, scan, clock-tree and ECO scripts |
| `scripts/` | Long-life set-up (`longlife.py`), scan shift simulation, flat timing, grid current density, floorplan check, layout pictures |
| `signoff/` | Sign-off configuration per level, the locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and
Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, checks that the committed vectors match their generator, derives the
long-life views and tests their refusal of a loosened view, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, runs
the four-state reset simulation and its fault demo, takes the partition
through synthesis, floorplan and placement (scan chains stitched), holds the
placed partition to its constraints (unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, each seen to fail on a
faulty constraint file), holds it to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (seen to fail on a turned bank), and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist. A whole CI run took 33 minutes on a clean clone at commit 077281c
(`.ci/run` with an empty HOME, held to three cores beside a sign-off run);
at commit 108603c, with eight threads, it took 23.

`make signoff` builds both levels to GDS through their ECO, runs the whole
`signoff run` of the partition and then of the top, and the project's own
checks: `make scan-shift` (every chain on the final netlists), `make reset-x`,
and `make own-checks` (flat timing across both levels at every mode and
corner, skew and insertion per clock, grid current density, floorplan and
chains on the final databases, and off-grid pins only inside unaltered kit
SRAMs at the top). Each own check has a `-test` target that shows it failing
on a bad input. Other targets: `make help`. `build/` holds every
result and is never committed.
