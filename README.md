# Peony-CHAN coarse channelizer

Peony-CHAN is the telescope station processor's oversampled coarse channelizer
on IHP SG13G2 at the long-life grade. It takes one antenna input as complex
16-bit samples at 80 Msps and splits it into 16 channels of 5 MHz, each at
10 Msps, with an overlap-save filter bank: a 256-point FFT at the top level
and four identical hardened partitions (`channel_group`) of four channels
each, which weight each channel's 32 bins and return to the time domain with a
32-point inverse FFT. The core clock is 117.5 MHz, control is AXI4-Lite, and
each partition sends its channels on an AXI4-Stream without TREADY.

![Routed top, run channelizer_route_6](runs/images/channelizer_route_6.png)

The picture shows the signed-off top of run `channelizer_route_6` (4,091 x
2,922 um): the four partitions stacked along the east edge, the forward
FFT's two delay SRAMs and the overlap buffer SRAM in the west half, the monitor
keep-out, and the top's own logic between them. The partition of the same
run is in `runs/images/channel_group_route_6.png`: the two transpose banks
along the north edge, the weight memory in the south-west corner and the
inverse FFT and weighting logic between them.

## Status

Both levels pass sign-off: `signoff run` ends SIGNOFF PASS on the partition
`channel_group` and on the top `channelizer`, each in a whole run with
`--record`, and the project's own checks pass at both levels. The figures
below come from run `channelizer_route_6`: a whole `make signoff` from a
clean clone of commit d9151f9 with an empty `build/`, which built both levels
from the RTL (commit 063068c, the RTL freeze, see below) to GDS, ran each
level's whole sign-off and the project's own checks, in 4 hours 20 minutes
on 15 cores. Its final databases are byte for byte those of run
`channelizer_route_5`, which was built stage by stage from the same flow
inputs (flow commit d46b527), so rows naming that run describe the same
layouts. Later commits add checks and the hand-over and change no flow
input: `make antenna-strict` (commit ce84374) and `make handover` (commit
4052132) ran on this run's layouts.

**Partition.** Its whole `signoff run` in run `channelizer_route_6` ends
**SIGNOFF PASS** with 28 checks passing (setup +0.557 ns, hold +0.140 ns, LVS
and the kit's DRC deck with its extra rules clean, IR 0.10%, every pin
within its slew limit, worst 0.586 ns against 0.595 ns). All of the
partition's Metal4 and Metal5 trunk wire is drawn at 0.40 um, and no other
net lies closer to it than the spacing table allows (the clearance step
after the ECO, see run `channelizer_route_5`).

**Top.** Flow figures: setup +0.45 ns, hold +0.10 ns on the flow's
extraction, no overflow, no router or antenna violation, all 63,876 um of
Metal4 and Metal5 trunk wire (376 nets) at 0.40 um. Its whole sign-off run
(13 threads, after the partition's had ended) ends **SIGNOFF PASS** with 30
checks passing: slack 70 of 70 (setup +0.289 ns at the aged slow corner, on
`scan_in[36]` into `u_group0/scan_in[12]`; hold +0.092 ns at the fresh fast
corner), LVS (1,758,058 instances, 51,524 nets, 481 ports), DRC (main rules;
the kit's extra rules are not run on a design of over 10,000 cells),
routing, electrical, clocks, ir (0.13%), power (161.6 mW), levels and goals.
With the partition's report at PASS, the command takes the partition as a
black box at the top, as it does the kit's SRAMs. `make kit-sram-offgrid`
checks the kit SRAMs' off-grid pins in the top's whole GDS, and
`make antenna-strict` the antennas of the nets across the partition's edge,
which sign-off's antenna check cannot see.

Flat timing across both levels passes at every mode and corner. The
`cfg_ack` read path that missed by 0.030 ns in run `channelizer_route_4`
now meets by 1.06 ns. The thinnest margin is +0.003 ns at the aged slow
corner in mode `func`, at the scan data input of the first flop of a
partition chain (`u_group0/u_transpose_bank/issue_channel[0]`), fed from the
top's `scan_in[36]` port: the path that sign-off, through the partition's
views, meets by +0.289 ns. About 0.2 ns of that difference lies in the
views, whose input constraints are taken at an ideal input transition (see
the weaknesses below).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run` of `channel_group`, run `channelizer_route_6` |
| Partition setup, every corner | 8.51 ns, slack >= 0 | met at all five corners in both modes, worst +0.557 ns (aged slow) | same run |
| Partition hold, every corner | slack >= 0, fresh and aged | met, worst +0.140 ns (fresh fast) | same run |
| Partition DRC, LVS, antennas, routing | clean | clean: LVS, the kit's DRC deck with its extra rules (the kit SRAMs black boxes), no antenna, open, short or routing marker | same run |
| Partition static IR drop | 1% of the supply | 0.10% (1.21 mV on VSS) on the workload's 19.8 mW | same run |
| Partition transition | 1.2 ns data, 0.6 ns clock, Liberty limits | met, worst 0.586 ns against 0.595 ns (SRAM data pin, aged slow) | same run |
| Partition grid current density | 70% of the LEF's DC limits | worst 23.3% of the 70% table (a Metal1 rail), PASS | `make current-density` on the `ir` files of run `channelizer_route_6` |
| Top grid current density | 70% of the LEF's DC limits | worst 24.3% of the 70% table (a Metal1 rail), PASS; every solver segment matched, SRAM stack pads and strap-crossing vias included | `make current-density` on the `ir` files of run `channelizer_route_6` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `signoff run` of `channelizer`, run `channelizer_route_6` |
| Top setup and hold, every mode and corner | slack >= 0 | +0.289 ns setup (aged slow, `scan_in[36]` to `u_group0/scan_in[12]`), +0.092 ns hold (fresh fast) | same run |
| Top transition and parasitics | Liberty and 1.2 ns limits, every net extracted | met; every net extracted | same run |
| Top static IR drop and power | 2% of the supply | 0.13% (1.55 mV on VDD), 161.6 mW on the workload | same run |
| Top DRC and LVS | clean | clean: the kit's DRC main rules (extra rules not run at this size), LVS with the signed-off partition and the kit SRAMs as black boxes | same run |
| Kit SRAMs' off-grid pins in the top's whole GDS | only the kit's own, unaltered | 11,264 off-grid `metal1_pin` markers, all inside the 15 kit SRAM instances, each SRAM cell equal to the kit's layout on every layer: PASS | `make kit-sram-offgrid` on the flow's final GDS of run `channelizer_route_6` |
| Top routing | clean | clean (no marker, no open or short) | `signoff run` of `channelizer`, run `channelizer_route_6` |
| Antennas across the partition's edge, top's whole GDS | the kit's antenna rules (ratio 200), nets across the partition's edge included | no marker on a net that the top draws; one gate inside the partition's weight SRAM at 208.4 (10 markers), let stand up to 220 (see the weaknesses): PASS | `make antenna-strict` (commit ce84374) on the flow's final GDS of run `channelizer_route_6` |
| Hand-over | GDS, LEF, netlists, timing views of every corner, long-life script, one-page note | 21 files with a SHA-256 manifest; the top's five views from the flat design, each with all 479 signal ports, read back as Liberty; LEF with 481 pins for 481 ports; the note (`runs/channelizer_route_6_note.md`) | `make handover` (commit 4052132) on run `channelizer_route_6` |
| Flat timing across both levels | slack >= 0, skew 0.7 ns, insertion 5.1 ns | PASS in all 10 sessions: worst setup +0.003 ns (core_clk, aged slow, scan data input of `u_group0/u_transpose_bank/issue_channel[0]`), axi_clk +1.06 ns, hold +0.098 ns (fresh fast), skew at most 0.51 ns (core_clk), insertion at most 3.87 ns (axi_clk) | `make flat-timing` on both sign-off runs of run `channelizer_route_6` |
| Clock trunks | Metal4 and Metal5, 0.40 um | every trunk wire on Metal4 and Metal5 drawn at 0.40 um: 27,771 um in the partition (203 nets), 63,876 um at the top (376 nets); no other net closer than the spacing table allows | flow final reports and clearance step, run `channelizer_route_6` |
| SRAM clock slew | at most 0.2 ns | met at the top (sign-off `clocks` passes) | `signoff run` of `channelizer`, run `channelizer_route_6` |
| Top routing, flow | no overflow | 6.28% of capacity, no overflow, 0 router and antenna violations | flow reports, run `channelizer_route_6` |
| Flow's own IR analysis, top, default activity | 2% of the supply (the top's share of 3% per rail) | 39.7 mV on VDD and 33.3 mV on VSS, 3.3% and 2.8%, over the top's share in this estimate (Metal1 rails halfway between via stacks 75.6 um apart, under the densest logic; see open items); sign-off's solve with the workload's activity gives 0.13% | flow final report, run `channelizer_route_6` |
| Scan chains | at most 250 flops, domains apart, every chain shifts | partition 16 chains (3,404 flops), top 88 chains with the partitions' (19,216 flops, longest 241): both PASS | `make scan-shift` on the final netlists of run `channelizer_route_6` |
| Floorplan, corridor and keep-out | as planned | every item passes at both levels (keep-out centre 1,431.86, 1,753.16 um; partition utilization 63.2% after routing) | `make check-floorplan-final` on the final databases of run `channelizer_route_6` |
| Bench runs against the model | all pass | 15 of 15 (partition), 17 of 17 (top) | the two whole sign-off runs of run `channelizer_route_6` |
| FFT block acceptance | at most 256 core cycles | 256 | bench `workload` in both sign-off runs |
| Samples lost while out of reset | 0 | 0 | same |
| Coverage | 90% of lines and branches | partition 98.1% lines and 96.8% branches, top 98.8% and 98.1% | `signoff --only coverage`, commit ab9164b |
| Mutants | 85% of 30, 70% of 20 control | partition 30 of 30 and 14 of 20, top 27 of 30 and 19 of 20 | `signoff --only mutants`, commit ab9164b |
| Four-state reset simulation | no control output unknown | AXI4-Lite responses and stream controls known after every reset | `make reset-x`, commit 48dfe77 |
| Cells, whole block | about 73,000 | about 145,000 at synthesis (27,351 a partition, 35,389 top own logic) | the two sign-off runs |
| Partition size at 54% utilization | 1,600 x 470 um planned | 1,600 x 684 um | run `channel_group_place_2` |
| Die | near 1.4:1, partitions at 54% | 4,091 x 2,922 um (1.4:1), corridor 944 um | `make check-floorplan-final` |

Open items, with their figures and causes, are listed in `signoff/pending`
(the planned cell count and partition height, and the locked size limits
that misstate the requirements). Weaknesses and checks left out:

- Flat timing meets the thinnest path by only 0.003 ns (aged slow, mode
  `func`): the top's `scan_in[36]` port into the partition's `scan_in[12]`
  and on to the scan data input of its chain's first flop. Its report shows
  4.255 ns of input budget, two `sg13g2_buf_2` repeaters at the top
  (`place23961`, `place23960`, 1.09 ns, reaching the partition's pin at
  0.48 ns of slew) and two hold delay cells inside the partition on
  `scan_in[12]` (`hold13310`, `hold10737`, 1.50 ns). Sign-off, which times
  the partition by its Liberty views, gives the same path +0.289 ns. Most of
  the 0.29 ns lies in the views: `write_timing_model` writes each input's
  setup and hold constraint as one value, taken at the ideal input transition
  of the session that writes the view, while the top reaches `scan_in[12]`
  at 0.48 ns of transition. In a trial on the partition of run
  `channelizer_route_5` at the aged slow corner, writing the view again with
  0.48 ns on that pin raised its setup constraint by 0.18 ns (rise) and 0.20
  ns (fall), because the first delay cell answers the slow input in 0.853 ns
  instead of 0.644 ns; the remaining 0.09 ns was not traced. The top's
  sign-off is therefore optimistic for setup (and pessimistic for hold) at
  partition inputs that the top drives slowly, and flat timing is the check
  that covers them. Writing the views at the transitions that the top gives
  waits for the next flow change, since the views are inputs of the top's
  build.
- `make flat-timing-test` missed its slow-input case on the layouts of run
  `channelizer_route_5`: 1e6 ohms on the partition's `bin_valid` added
  3.87 ns, and the path still met by 1.997 ns at the fast corner, so the
  faulty design was not faulty and flat timing rightly passed it. The fault
  is now 1e7 ohms.
- Sign-off's DRC at the top does not look inside the signed-off partition or
  the kit's SRAMs, and runs the kit's main rules only (its extra rules are
  left out on a design of over 10,000 cells; the partition's own run had
  them). Neither level's run checked metal density. `make kit-sram-offgrid`
  holds the SRAMs in the top's whole GDS to the kit's layout, and
  `make antenna-strict` runs the kit's antenna rules (edited) over it; no
  own check runs the other rules of the deck over the whole flat top.
- `make antenna-strict` lets a ratio up to 220 stand inside the partition,
  against the deck's 200, as the sign-off command's notes on closing allow for
  this edited deck; its one such gate (208.4, inside the weight memory's kit
  SRAM, on the net of the SRAM's `A_MEN` pin by its position) passes the kit's
  own deck and the partition's sign-off. Nets that the top draws get no such
  allowance.
- Two figures sit at or near their limits: the flow's own IR estimate of the
  top exceeds the top's 2% share (below; sign-off's solve gives 0.13%), and
  the partition's worst slew in sign-off is 0.586 ns against 0.595 ns.
- The clearance step after the ECO blocks and reroutes nets in sessions of
  their own, because the router read a blockage only on its first run in a
  session (a trial, not a documented behaviour). Detailed routes inside the
  ECO and antenna sessions still see trunks at 0.20 um; the step catches what
  they draw too close.
- `trunk_guard.tcl` walks a wire's path shapes in three procedures
  (signature, metal boxes, widths); folding them into one would change a
  hashed flow input and make the built databases stale against the commit,
  so it waits for the next flow change.
- The top's grid current density judges two kinds of solver segment without
  a wire of their own: the Metal5 pads of the via stacks onto the SRAMs' pins
  (at the pad's width), and TopVia2 vias whose solver nodes lie a few microns
  off the via (by the fewest cuts of the vias between the two nodes). The
  second is an estimate of which via carries the current.
- The flow's own IR analysis read 39.7 mV on VDD and 33.3 mV on VSS at the
  top (3.3% and 2.8%) and 34.0 mV on VSS in the partition (2.8%) in run
  `channelizer_route_6`, where sign-off reads 0.13% and 0.10%. The grid is
  whole: every one of the 12,702 VDD and 13,081 VSS crossings of a Metal1
  rail with a TopMetal1 strap has its full via stack. The cause was the
  analysis: it took its resistances from the platform's `setRC.tcl`, a fit
  for signal wires that puts Metal1 at 1.367 ohm a square (the kit's LEF
  gives 0.135) and the cuts at a tenth of the LEF's, and it uses
  default-activity power (0.27 W at the slow corner, against the workload's
  161.6 mW). The worst VDD node lay at the keep-out's south-east corner,
  on a Metal1 rail that the keep-out cuts, 61.1 um from its nearest via
  stack. `flow/scripts/grid_resistance.tcl` now gives the analysis the
  LEF's values at both levels; on the same databases it reads 12.9 mV and
  15.0 mV at the top (1.07% and 1.25%) and 6.35 mV and 7.18 mV in the
  partition (0.53% and 0.60%). The estimate still rests on default activity.
- The design is about twice the requirements' cell estimate, so the partition
  and the die are larger than the plan's. The outline review (O1 in
  `doc/design_review.rst`) finds that a partition about 1,950 um wide would
  give a die of about 3,414 x 2,438 um (8.3 mm2) instead of 11.95 mm2; the
  released outline stands, and the wider one is left to the next derivative.
- Ten mutants survive `signoff --only mutants` (commit d81ebae, RTL
  063068c): six of the partition's 20 control mutants, which is exactly the
  70% bar, so one more survivor fails sign-off, and at the top three of 30
  and one of the 20 control mutants. No bench was added, because none of
  them changes what a port shows within `doc/interface.rst`. For all but one
  this was shown by an equivalence run (Yosys and ABC) of the module against
  a hand-edited copy with the mutant's change, under the stated conditions,
  outside the repository; the runs are not kept here:
  - `weight_read` without reset (`transpose_bank.sv:81`) loads `reading` at
    every `clk` edge and reset clears `reading`, so it is 0 from the first
    edge of any reset while everything it feeds is still held in reset.
    Runs of all twelve bench cases from three random start states (72 runs)
    did not show it either.
  - The register read condition stuck at 1 (`group_registers.sv:87`) changes
    `cfg_rdata` only while `cfg_ack` is low, where it is not defined.
  - A transpose bank enabled in every cycle (`transpose_bank.sv:114`, and
    bank 1 of `u_group0` at the top) reads while idle, and such a read
    reaches the stream only through the sequencer's own read of the same
    address (for a bank never written in a cycle it is read), so only power
    changes; the same holds for the capture clock gate held open
    (`channel_group.sv:71`, `u_group2` at the top), whose registers reach the
    bank only with a write enable.
  - Settings of inverse stages 4 and 5 taken in every cycle
    (`twiddle_stage.sv:49`) are read by the next stage only with a channel's
    first sample, when both copies agree (channels of 32 samples).
  - Bit 3 of the inverse FFT's input position inverted (`inverse_fft.sv:39`)
    leaves unchanged the bit 0 and the comparison with 1 that stage 1 reads.
  - A weight read withdrawn in the partition's last read cycle and still
    acknowledged (`group_registers.sv:117`, top): only `s_axi_aresetn`
    withdraws a request while `cfg_hold` is low, and the stray acknowledge
    falls one `clk` cycle later while the AXI slave is still in reset (shown
    on a hand model of the reset synchronizers at the minimum reset lengths).
  - The stage-3 output position without reset (`butterfly_stage.sv:70`) is
    set to 0 by the next channel's first output before any valid sample
    leaves stage 3. This one is argued only: its equivalence run was
    undecided after 740 s.
- The four-state reset simulation of the RTL cannot show an unknown on the
  stream outputs, because Icarus takes an unknown `if` condition as false.
  `make reset-x-netlist` runs the same sequences on the final netlists with
  the kit's cell and SRAM models, where an unknown passes through the cells,
  but without cell delays, and the top's bench sends no digitizer samples,
  so only the partition's bench resets a level in mid-traffic. CI runs the
  RTL only, since the netlists need the built design.
- After a fix to `scan_stitch.tcl` (commit a635dcb), the partition's
  placement stamp in the stage-by-stage `build/` was renewed by hand instead
  of placing it again. The clean run `channelizer_route_6` placed it again
  with the committed scripts and gave the same final databases, byte for
  byte.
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
| `tb/` | Self-checking top-level testbench `channelizer_tb`, the four-state reset benches of the top and the partition, and own cell models for gate-level simulation |
| `tests/cases/` | Test vectors written by `model/gen_cases.py`, and faulty inputs for the project's own checks |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, and the floorplan, pin, grid, scan, clock-tree and ECO scripts |
| `scripts/` | Long-life set-up (`longlife.py`), scan shift and netlist reset simulation, flat timing, partition input transitions, grid current density, floorplan check, hand-over views, constraints and replay, layout pictures |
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
the four-state reset simulation of the RTL of both levels and its fault demo,
tests the hand-over note's refusals and the partition input transition
check's refusals, takes the partition
through synthesis, floorplan and placement (scan chains stitched), holds the
placed partition to its constraints (unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, each seen to fail on a
faulty constraint file), holds it to the floorplan and scan targets with
`scripts/check_floorplan.tcl` (seen to fail on a turned bank), and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist. A whole CI run took 23 minutes on clean clones at commits
294538a and eee1f9b (`.ci/run` with an empty HOME and no other environment
but `PATH`, held to eight cores), 26 minutes at commit f9b96c3, and 33 minutes
at commit 077281c held to three cores beside a sign-off run.

`make signoff` builds both levels to GDS through their ECO, runs the whole
`signoff run` of the partition beside the top's build and then that of the
top, and the project's own checks: `make scan-shift` (every chain on the
final netlists), `make reset-x` (the RTL and the final netlists of both
levels with the kit's cell and SRAM models; `make reset-x-netlist-test`
shows the netlist runs failing on a partition whose `tvalid` flop has no
reset), and `make own-checks` (flat timing across both levels at every mode
and corner, skew and insertion per clock, the transitions at the partition
inputs against those its views were written at, grid
current density, floorplan and chains on the final databases, off-grid
pins only inside unaltered kit SRAMs at the top, and antennas on the top's
whole GDS with an edited copy of the kit's antenna deck that sees the nets
across the partition's edge, which sign-off's antenna check cannot, since the
partition's abstract states no antenna values; about 70 minutes on one
thread, added to `make own-checks` after run `channelizer_route_6`, which ran
it separately, beside the top's sign-off). Each own check has a
`-test` target that shows it failing on a bad input. Each level's flow runs
with its own thread count, `FLOW_CORES_channel_group` (default 8) and
`FLOW_CORES_channelizer` (default 11), as run `channelizer_route_5` was
built; the sign-off runs take four threads for the partition and thirteen
for the top (`SIGNOFF_JOBS_channel_group`, `SIGNOFF_JOBS_channelizer`);
`SIGNOFF_FLAGS=--record` adds each run to `runs/signoff.csv`.

`make handover`, after `make signoff`, collects the hand-over to chip
integration into `build/handover`: both levels' GDS, abstract LEF, netlists,
sign-off SPEF (one file per extraction corner), SDC in both modes with the
port budgets resolved, and timing views for every corner (the top's written
from the flat design, one corner a session, by `scripts/top_views.tcl`, at
the transition that the SDC's driver gives at each input and with derated
input constraints), the long-life set-up script, a SHA-256 manifest, and the
one-page note of fresh and aged slack and
grid current density that `scripts/handover_note.py` writes from the sign-off
reports and the own checks (`make handover-note-test`, part of `make ci`,
shows the note refused on a missing figure, an unparsed line, a missing row
or ratio, and marked on a failed sign-off). `make handover-replay` times
each level from the handed files alone and holds its worst setup and hold
slack to sign-off's within 10 ps (`make handover-replay-test` shows it
failing on a dropped budget, the wrong SPEF corner, an SDC that sources a
file and a missing SDC). `doc/integration.rst` describes the hand-over. Other targets: `make help`. `build/` holds every result and is never
committed.
