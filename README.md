# Peony-CHAN coarse channelizer

Peony-CHAN is the telescope station processor's oversampled coarse channelizer
on IHP SG13G2 at the long-life grade. It takes one antenna input as complex
16-bit samples at 80 Msps and splits it into 16 channels of 5 MHz, each at
10 Msps, with an overlap-save filter bank: a 256-point FFT at the top level
and four identical hardened partitions (`channel_group`) of four channels
each, which weight each channel's 32 bins and return to the time domain with a
32-point inverse FFT. The core clock is 117.5 MHz, control is AXI4-Lite, and
each partition sends its channels on an AXI4-Stream without TREADY.

![Routed top, run channelizer_route_10](runs/images/channelizer_route_10.png)

The picture shows the signed-off top of release 1.1, run
`channelizer_route_10` (4,091 x 2,922 um): the four partitions stacked along
the east edge, the forward FFT's two delay SRAMs and the overlap buffer SRAM
in the west half, the monitor keep-out, and the top's own logic between
them. The partition, byte for byte that of run `channelizer_route_6`, is in
`runs/images/channel_group_route_6.png`: the two transpose banks along the
north edge, the weight memory in the south-west corner and the inverse FFT
and weighting logic between them.

## Status

**The released outline is signed off again on main, with the `DROP_COUNT`
mend (run `channelizer_route_11`).** Commit 2aef574 changes
`rtl/top/sample_fifo.sv` so that a `DROP_COUNT` read around a digitizer
reset returns only a count that the digitizer side held (the old count or
0); before it, the reset's uneven clears could hand out any 16-bit value for
one or two `clk` cycles. On a new build of the released outline the
partition was built again from its unchanged RTL, to the same database as
release 1.1, and ended **SIGNOFF PASS**; the top was built from synthesis
with the mended RTL, and after its ECO (commit 7f0a4b0) ended **SIGNOFF
PASS**; every own check passes. The stages ran one by one on that working
build, not as one `make signoff` from a clean checkout. `make handover`
and `make handover-replay` ran on that build at commit 2b33a3a (36 files,
replay within 0.4 ps); the note is `runs/channelizer_route_11_note.md`. No
release was made of it. The figures below come from run
`channelizer_route_11` (commits 2aef574 to 7f0a4b0) unless a row names
another run.

**Port tests.** `make port-tests` runs three tests at the ports on the
patched copy of the locked bench: `axi_pending` (an access presented
behind a waiting response is accepted only after its handshake),
`reset_pending` (an access pending at `rst_n` is answered SLVERR within 4
`s_axi_aclk` cycles and has no effect) and the case `imaginary_clip`
(written by `model/gen_cases.py`: the forward FFT's flag rises on a clip of
the imaginary part of its sums alone). `make port-tests-faults` shows each
failing on a one-line fault of the RTL (`tests/cases/port_faults/`); CI
runs both. The RTL is that of run `channelizer_route_11`, so the layout
figures below stand; the port tests' figures come from commit 1894f0e.

**Release 1.1** is commit 316aef2, run `channelizer_route_10`: a whole
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 7147fda,
every step passed, with the RTL of commit 063068c. Its `DROP_COUNT` has the
fault above. Its hand-over note is `runs/channelizer_route_10_note.md`, and
`doc/release.rst` gives what it signs off and how to rebuild it.

- **Partition.** Its `signoff run` ends **SIGNOFF PASS** with 29 checks
  passing: setup +0.557 ns (aged slow), hold +0.140 ns (fresh fast), LVS and
  the kit's DRC deck with its extra rules clean, IR 0.10%, 19.85 mW, every
  pin within its slew limit (worst 0.586 ns against 0.595 ns), outline
  1,094,688 um2 within its goal. Its final database is byte for byte that of
  releases 1.0 and 1.1.
- **Top.** Flow figures: setup +0.07 ns at global route (sign-off's
  capacitance scale) and +0.18 ns after the ECO (the flow's extraction at
  1 PF), no overflow, no router or antenna violation. Its first `signoff
  run` failed on `clocks` alone: the clock pin of `u_sample_fifo/dig_alive`
  at 151.48 ps against 150 ps at the typical corner. The ECO now adds a
  buffer beside such a pin and gives every partition the same number of
  clock balancing buffers (see below); its second `signoff run` (13
  threads) ends **SIGNOFF PASS** with 30 checks passing: slack 70 of 70
  (setup +0.072 ns at the aged slow corner on `u_group0/scan_out[4]` to
  `scan_out[28]`; hold +0.101 ns at the fresh fast corner on `scan_in[18]`
  into a scan data input of the bin broadcast), LVS (1,754,515 instances,
  52,754 nets, 481 ports), DRC (main rules; the kit's extra rules are not
  run on a design of over 10,000 cells), routing, electrical, clocks
  (worst register clock slew 62.0 ps), crossings (the FIFO's alive flags
  under scheme `synchroniser`), ir (0.13%), power (162.0 mW), macros,
  levels and goals. With the partition's report at PASS, the command takes
  the partition as a black box at the top, as it does the kit's SRAMs.
- **Own checks**, all PASS: `make scan-shift`, `make reset-x`, `make
  drop-reset`, `make flat-timing` (10 of 10 sessions, setup +0.222 ns, hold
  +0.104 ns, skew at most 0.526 ns and insertion at most 4.142 ns with
  every SRAM clock pin among the sinks), `make view-transitions` (every one
  of the 540 partition input transitions inside the views' table), `make
  current-density`, `make check-floorplan-final`, `make kit-sram-offgrid`
  and `make antenna-strict` (no marker on a net that the top draws). `make
  view-gap` did not run on this build; on release 1.1's it found the views
  pessimistic on all 200 paths through the partition pins (gap -0.321 to
  -0.020 ns).

**Changes since release 1.1**, each with its cause and result in run
`channelizer_route_11`:

- `sample_fifo` brings the Gray drop count across in three stages, one more
  than the digitizer's alive flag, and gives 0 while the synchronized flag
  is low, as the write pointer is guarded. A digitizer reset clears the
  count's bits one by one, not as a Gray step. `make drop-reset` applies
  `eco/channelizer_tb.patch` to a copy of the locked bench and forces part
  of the count (and in one round the alive flag) to lag the reset by one
  `clk` edge against back-to-back reads; it fails on the old FIFO
  (`make drop-reset-test`: reads of 325, 231, 329 and 364 against 341) and
  passes on the mended one.
- Flat timing counts every SRAM clock pin (16 pins of the 15 SRAMs) as a
  sink of its domain and fails if one goes uncounted; `make
  flat-timing-test` shows it failing on a late weight SRAM clock, which the
  earlier script passed.
- The top's crossings list the FIFO's two alive flags under scheme
  `synchroniser`, since they reset nothing, and the `static` entry names
  only bits 17 to 31 of each partition's `cfg_rdata`.
- CI's floorplan check reads the partition's top routing layer from its
  flow configuration, as `make check-floorplan` does, and is seen failing
  on `MAX_ROUTING_LAYER=TopMetal1`.
- The top's ECO runs `eco_clock_slew.tcl` and `eco_clock_buffers.tcl` after
  `eco_hold.tcl`. With the SRAM pins counted, the first build's flat
  `core_clk` skew was 0.748 ns (0.741 ns over the flip-flops alone),
  because the clock tree step had put one balancing buffer ahead of
  `u_group1` and `u_group2` and none ahead of the other two; the ECO gives
  all four one, which took the skew to 0.526 ns and the worst setup from
  +0.192 to +0.072 ns (on `u_group0`'s outputs). The same ECO buffers the
  `dig_alive` clock pin.

**Changes since release 1.0**, each with its cause in run
`channelizer_route_9` (a stage-by-stage trial) and its result in run
`channelizer_route_10`:

- Sign-off's SPEF of each level is the flow's extraction with its
  capacitance at 1.12 times at the slow corners and 0.88 times at the fast
  ones, and the flow read it at 1 everywhere. That was the whole 0.17 ns by
  which sign-off read the scan input paths worse than the flow. The
  partition's views now read each corner's scale, and the top estimates and
  repairs its wires with it (`channelizer_layer_rc.tcl`, `ECO_RC_SCALES`).
- Each partition view holds every input pin to the transition at which it
  was written (`max_transition`), carries early clock-to-output arcs at the
  clock's smallest transition beside the late ones, and its abstract gives
  each input the gate area behind it, less the partition's own wire.
- The top's antenna rounds after detailed routing and in the ECO hold each
  cumulative ratio 5% inside the limit (`antenna_margin.tcl`), since the
  kit's deck reads a net's metal a little larger than the router does.
- `make view-gap` leaves out the latency of a port's reference register,
  which the flat session and the session with the views pick 0.09 ns apart;
  most of release 1.0's 0.133 ns at the outputs was that.
- `make signoff` runs the edited antenna deck beside the top's sign-off run.
- Release 1.0 carries no tag; it is commit dc13120, and hand-over notes name
  their build by commit.

**Release 2.0, the compact outline, is built in part and not released.**
The compact outline (3,392.64 x 2,422.98 um, 8,220,299 um2 against the
released 11,953,773 um2; partitions of 1,950 x 559.44 um) builds from the
same repository with `make DIE_OUTLINE=compact` (see Running, Outlines).
What stands, on a working build of the commits named:

- Both levels were judged at placement and global route first, in run
  `compact_floorplan_1` (`runs/compact_floorplan_1.rst`, with pictures).
  The partition met setup at global route (-0.00 ns, then routed). The
  top's first floorplan with the delay-line SRAMs 105.74 um apart missed
  setup there by 0.82 ns on the writes into delay line 64, because a third
  of the cells that belong between the two SRAMs were placed south of them;
  with 165.38 um (commit b92d554) it met setup (+0.10 ns) with no overflow
  and 12.88% usage. The corridor between the keep-out and the partitions
  reads 74.8% mean usage, so the partitions' pins stay (design review D3),
  and no top pin lies south or north of the partition column (D1): the
  floorplan check passes at both levels and its test sees `column_pins`
  fail on the released scan span in the compact die.
- The compact partition's `signoff run` ends **SIGNOFF PASS** with 29
  checks (setup +0.313 ns, hold +0.157 ns, 20.19 mW, 1,090,908 um2), and
  its rows are in `runs/signoff.csv` as `channel_group-compact`; `make
  scan-shift` and the four-state reset simulation pass on its netlist.
- The compact top routed clean in run `compact_route_1` (+0.18 ns setup
  at the flow's extraction). In run `compact_route_2` its ECO cleared the
  trunks in its eighth session (78, 30, 15, 12, 3, 1 and 0 shapes left
  before), and its first `signoff run` ended **SIGNOFF FAIL** on one pin
  alone: delay line 64's `A_ADDR[2]` at 0.766 ns against 0.595 ns, driven by
  a hold buffer through 948 um round the SRAM. Every other check passed:
  setup +0.152 ns, hold +0.093 ns, 165.4 mW, die 8,220,299 um2 within its
  goal of 8,300,000 um2, drop 0.153%, DRC, LVS, levels. On that build
  `make view-transitions` (the released table holds, least headroom
  +0.027 ns), `make current-density`, `make kit-sram-offgrid` and `make
  antenna-strict` pass, and `make flat-timing` fails: `core_clk` skew
  0.722 ns at the aged slow corner against 0.7, from a clock branch that
  crosses delay line 64 three times round its end.
- Commits 9217e77 and 2b0dc49 add three steps for the compact top alone:
  the ECO upsizes the driver of a load pin still over its slew limit on the
  extracted wires, the trunk clearance also blocks the track beside every
  trunk, and the clock tree's buffers move to the side of an SRAM where
  their connections are (at global route the spread of the top's register
  arrivals fell from 0.530 to 0.439 ns). Run `compact_route_3` built the
  top again from its clock tree with them: routed clean, trunks cleared in
  three sessions, but the partitions' clock pins came out 0.30 ns apart
  (one balancing buffer fewer at `u_group0`), so flat skew is expected near
  0.8 ns and that build is not signed off. A partition balancing that gives
  every partition the same number of buffers is the next change (tried at
  global route only).
- The released outline's partition was built through its ECO again (its
  database byte for byte release 1.1's) and ended SIGNOFF PASS as
  `channel_group-release`. A whole `make DIE_OUTLINE=compact signoff` from
  a clean checkout, the compact hand-over, its integration notes and the
  release page are open.
- Every compact build above is of the RTL of commit 063068c. The compact
  top must be built again from the RTL of commit 2aef574 (the `DROP_COUNT`
  mend), whose partition RTL is unchanged; the released top's new ECO
  sessions are not in the compact outline's make file.

**Release 1.0** is commit dc13120, run `channelizer_route_8`: both levels
SIGNOFF PASS (top setup +0.217 ns, hold +0.094 ns), with `make
view-transitions` (41 of 540 transitions above the views' table) and `make
antenna-strict` (one gate inside `u_group1` at 243.6) failing, and views
optimistic through the partition outputs. Its page is
`doc/release_1_0.rst`, its note `runs/channelizer_route_8_note.md`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run` of `channel_group`, runs `channelizer_route_10` and `channelizer_route_11` (same database, same figures) |
| Partition setup, every corner | 8.51 ns, slack >= 0 | met at all five corners in both modes, worst +0.557 ns (aged slow) | same run |
| Partition hold, every corner | slack >= 0, fresh and aged | met, worst +0.140 ns (fresh fast) | same run |
| Partition DRC, LVS, antennas, routing | clean | clean: LVS, the kit's DRC deck with its extra rules (the kit SRAMs black boxes), no antenna, open, short or routing marker | same run |
| Partition static IR drop | 1% of the supply | 0.10% (1.21 mV on VSS) on the workload's 19.85 mW | same run |
| Partition transition | 1.2 ns data, 0.6 ns clock, Liberty limits | met, worst 0.586 ns against 0.595 ns (SRAM data pin, aged slow) | same run |
| Partition outline at 54% utilization | at most 1,094,700 um2 (1,600 x 684.18 um) | 1,094,688 um2 (goal met) | same run |
| Partition grid current density | 70% of the LEF's DC limits | worst 23.3% of the 70% table (a Metal1 rail), PASS | `make current-density`, run `channelizer_route_11` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (after the ECO's clock steps; the first run failed on one clock pin's slew) | `signoff run` of `channelizer`, run `channelizer_route_11` |
| Top setup and hold, every mode and corner | slack >= 0 | +0.072 ns setup (aged slow, `u_group0/scan_out[4]` to `scan_out[28]`), +0.101 ns hold (fresh fast, `scan_in[18]` to a scan data input of the bin broadcast) | same run |
| Top transition and parasitics | Liberty and 1.2 ns limits, every net extracted | met, every partition input within the views' `max_transition` too; every net extracted | same run |
| Top static IR drop and power | 2% of the supply | 0.13% (1.57 mV on VDD), 162.0 mW on the workload | same run |
| Top DRC and LVS | clean | clean: the kit's DRC main rules (extra rules not run at this size), LVS with the signed-off partition and the kit SRAMs as black boxes | same run |
| Top routing | clean | clean (no marker, no open or short) | same run |
| Die | near 1.4:1, partitions at 54%, at most 11,953,800 um2 | 4,091.04 x 2,921.94 um (1.4:1), 11,953,773 um2 (goal met) | same run |
| Top grid current density | 70% of the LEF's DC limits | worst 22.5% of the 70% table, PASS; every solver segment matched, SRAM stack pads and strap-crossing vias included | `make current-density`, run `channelizer_route_11` |
| Kit SRAMs' off-grid pins in the top's whole GDS | only the kit's own, unaltered | 11,264 off-grid `metal1_pin` markers, all inside the 15 kit SRAM instances, each SRAM cell equal to the kit's layout on every layer: PASS | `make kit-sram-offgrid`, run `channelizer_route_11` |
| Antennas across the partition's edge, top's whole GDS | the kit's antenna rules (ratio 200), nets across the partition's edge included | PASS: no marker on a net that the top draws; the gate inside the partition's weight SRAM at 208.4 (10 markers) let stand up to 220 | `make antenna-strict` on the flow's final GDS of run `channelizer_route_11` |
| Partition input transitions against the views | every transition within the views' table | PASS: all 540 inside it (least headroom 0.029 ns, on the constant `group_id` inputs) | `make view-transitions`, run `channelizer_route_11` |
| Flat timing across both levels | slack >= 0, skew 0.7 ns, insertion 5.1 ns, every flip-flop and SRAM clock pin | PASS in all 10 sessions: worst setup +0.222 ns (aged slow), hold +0.104 ns (fresh fast), skew at most 0.526 ns (core_clk, aged slow, latest a partition transpose bank's SRAM clock pin), insertion at most 4.142 ns (axi_clk); all 16 SRAM clock pins counted | `make flat-timing`, run `channelizer_route_11` |
| Clock trunks | Metal4 and Metal5, 0.40 um | every trunk wire on Metal4 and Metal5 drawn at 0.40 um: 27,771 um in the partition (203 nets), 60,363 um at the top (376 nets); no other net closer than the spacing table allows; the nets ahead of the ECO's two partition balancing buffers are on the default rule (see the weaknesses) | flow final reports and clearance step, run `channelizer_route_11` |
| SRAM clock slew | at most 0.2 ns | met at the top (sign-off `clocks` passes; worst register clock slew 62.0 ps at the typical corner) | `signoff run` of `channelizer`, run `channelizer_route_11` |
| Top routing, flow | no overflow | 6.31% of capacity, no overflow, 0 router and antenna violations (each cumulative antenna ratio held 5% inside the limit) | flow reports, run `channelizer_route_11` |
| Flow's own IR analysis, top, default activity | 2% of the supply (the top's share of 3% per rail) | 8.88 mV on VDD and 10.5 mV on VSS (0.74% and 0.87%) with the kit LEF's resistance; 39.7 mV and 33.3 mV with the platform's signal-wire resistance in run `channelizer_route_6`; sign-off's solve with the workload's activity gives 0.13% | flow final report with `grid_resistance.tcl`, run `channelizer_route_11` |
| Scan chains | at most 250 flops, domains apart, every chain shifts | partition 16 chains (3,404 flops), top 88 chains with the partitions' (19,232 flops): both PASS | `make scan-shift` on the final netlists of run `channelizer_route_11` |
| Floorplan, corridor and keep-out | as planned | every item passes at both levels (keep-out centre 1,431.86, 1,753.16 um, nothing inside it; corridor 944.02 um; partition utilization 63.2% after routing) | `make check-floorplan-final`, run `channelizer_route_11` |
| Bench runs against the model | all pass | 15 of 15 (partition), 17 of 17 (top) | both sign-off runs of run `channelizer_route_11` |
| FFT block acceptance | at most 256 core cycles | 256 | bench `workload` in both sign-off runs |
| Samples lost while out of reset | 0 | 0 | same |
| Coverage | 90% of lines and branches | partition 98.1% lines and 96.8% branches, top 98.8% and 98.1% | both sign-off runs of run `channelizer_route_11` |
| Mutants | 85% of 30, 70% of 20 control | partition 30 of 30 and 14 of 20, top 27 of 30 and 19 of 20; each survivor's reason below | both sign-off runs of run `channelizer_route_11` |
| Four-state reset simulation | no control output unknown | RTL and the final netlists of both levels: AXI4-Lite READY, VALID and responses, each stream's `tvalid`, `tlast`, `tid` and `tdata`, and the partition's `cfg_ack`, known after every reset from X in every register (19,232 at the top, 3,404 in the partition) | `make reset-x`, run `channelizer_route_11` |
| Cells, whole block | about 73,000 | about 145,000 at synthesis (27,351 a partition, 35,435 top own logic) | both sign-off runs |
| `DROP_COUNT` around a digitizer reset | the count before the reset, or 0 | every one of 178 reads around 36 resets with the count's clears out of step returned 341 or 0; the FIFO before the mend returned 325, 231, 329 and 364 | `make drop-reset` and `make drop-reset-test`, run `channelizer_route_11` |
| One access at a time, the answer to an access pending at `rst_n`, a clip of one part alone | the interface specification: an access presented behind a waiting response is accepted after its handshake; an access pending at the reset warning is answered SLVERR, with no effect, no later than 4 `s_axi_aclk` cycles after `rst_n` falls; any saturation sets its level's flag | 8 accesses (read or write behind read or write, `SCRATCH` and a partition `WEIGHT`) held 24 cycles behind a waiting response, none accepted early; 16 partition `WEIGHT` accesses at `rst_n`: 8 answered SLVERR (VALID 24.5 to 33.0 ns after the fall, the reads returned 0, the writes had no effect) and 8 OKAY; `FFT_STATUS.OVERFLOW` set by the `imaginary_clip` case and no partition flag. Each test fails on its one-line fault | `make port-tests` and `make port-tests-faults` on the RTL of run `channelizer_route_11` |
| Hand-over | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, long-life script, one-page note | 36 files with a SHA-256 manifest: SPEF for each extraction corner, SDC of both modes with the budgets resolved, the top's five views at `sg13g2_buf_4`'s transition at each input with derated input constraints, each input's `max_transition` and early and late clock-to-output arcs, the partition's views written the same way; a session of handed files alone meets each level's sign-off setup and hold within 0.4 ps at the aged slow and fresh fast corners in both modes (`make handover-replay`) | `make handover` and `make handover-replay` on the build of run `channelizer_route_11`, at commit 2b33a3a |

One item is open in `signoff/pending`: the design has about twice the
requirements' estimated cell count (`cells-estimate`). The rows
`view-transitions`, `view-outputs` and `antenna-strict` of release 1.0 left
the list with run `channelizer_route_10`. Weaknesses and checks left out:

- Each partition view is written at the largest transition that the top
  gives an input over the four instances, with a margin, from the table
  `flow/constraints/channel_group_transitions.tcl` (transitions of runs
  `channelizer_route_6` and `channelizer_route_7`, times 1.15 plus 0.02 ns),
  with every hold constraint at the ideal edge, and each input constraint is
  measured again with the derates (`flow/scripts/view_constraints.tcl`),
  since `write_timing_model` times the paths from the inputs without them.
  The views now give that transition as each pin's `max_transition`, which
  the top's repair and sign-off's electrical check hold; in release 1.0 the
  top drove 41 of 540 transitions above the table.
- The views' clock-to-output arcs are nominal delays, and a session's 5%
  derates apply to them as to any cell. Each output carries a late arc, at
  the clock input's largest transition, and an early one, at its smallest,
  each with an always-true condition written differently (`"!0"` and `"1"`),
  because OpenSTA otherwise times one arc for both setup and hold. A tool
  that treats such arcs otherwise reads only one of them. The block's
  hand-off views carry the same pair, and still leave out the spread between
  the block's own early and late paths to an output (up to 0.094 ns at the
  aged slow corner, `doc/integration.rst`).
- The early arcs were judged by `make view-gap` on the layouts of runs
  `channelizer_route_8`, `channelizer_route_9` and `channelizer_route_10`
  (the last built against them: all 200 paths pessimistic, gap -0.321 to
  -0.020 ns). `make view-gap` is not part of `make signoff`; it ran once
  beside run `channelizer_route_10`.
- `make view-gap` takes the latency of a port's reference register out of
  both slacks, since the flat session and the session with the views pick
  different registers near the mean arrival (3.464 and 3.556 ns on
  `scan_out[60]` at the aged slow corner). The top's sign-off through the
  views counts its port budgets from its own reference register, flat timing
  from the flat one.
- `make antenna-strict` failed in run `channelizer_route_9` on
  `cfg_wdata[26]` at the top, at 200.1 by Metal4 against the limit of 200,
  where the flow's check read 199.4, since the deck counts a little more
  metal. The net that failed in release 1.0 (`u_group1/bin_index[6]`, 243.6)
  had its boundary diode joined only through Metal4, and the partition's own
  26.8 um of Metal2 lay between pin and gate; the abstract now gives each
  input its gate area less the partition's own wire up to the pin's layer,
  and the top's repair sees it. OpenROAD's `repair_antennas -ratio_margin`
  does not act on the kit's cumulative rule (a net at about 190 was not
  found with a 10% margin), so the top's flow holds each cumulative ratio 5%
  inside the limit while it repairs antennas after detailed routing and in
  the ECO (`antenna_margin.tcl`). In run `channelizer_route_10` that found 36
  nets in its first round (42 diodes) where run `channelizer_route_9` found
  30, and the edited deck then found no marker on a net that the top draws.
  The 5% rests on that one run.
- The partition's abstract gives its inputs gate areas but its outputs no
  diffusion area, and the block's hand-off abstract has no antenna figures.
- The compact outline's macro, pin, view and trunk clearance scripts are
  copies of the released ones with its own lines (`flow/scripts/compact/`),
  so that the released outline's flow inputs keep every byte; a change that
  both need must be made twice.
- `eco_reroute.tcl`, which the ECO sessions `eco_clock_buffers.tcl` and
  `eco_load_slew_fix.tcl` share, writes out again the legalize, reroute and
  antenna-repair steps of `eco_hold.tcl` (about 60 lines), since moving
  `eco_hold.tcl` onto it would change an input of the partition's ECO stage
  and call for its build and sign-off again. `eco_load_slew_fix.tcl` has not
  run since it moved onto the shared procedure.
- The ECO's clock steps mend on the routed database what the clock tree
  step causes: `post_cts.tcl` balances each partition alone, one buffer at
  a time, and `eco_clock_buffers.tcl` evens the counts out afterwards. The
  cause belongs mended in `post_cts.tcl`, but that script is an input of
  both levels' clock tree stages, so the change waits for the next build
  of both levels. `eco_clock_buffers.tcl` also legalizes, routes and writes
  the database when it has nothing to change, where `eco_load_slew_fix.tcl`
  stops early, and its pin list reader and `eco_clock_slew.tcl`'s report
  parser repeat the shape of `eco_load_slew_fix.tcl`'s and
  `eco_load_slew.tcl`'s (about ten lines each). Changing any of them would
  change a hashed input of the top's ECO and leave the signed-off database
  of run `channelizer_route_11` stale against the commit, so they wait for
  that same next build.
- The `DROP_COUNT` test forces bits inside `dut`, which the sign-off bench
  may not, so it runs as `make drop-reset` beside that bench: sign-off's
  coverage and mutants do not count it, and it runs on the RTL only, not on
  the netlists. It holds the count's bits, and in one round the alive flag,
  for one `clk` edge; a spread of the reset's clears over more than one
  `clk` period is outside what the mend covers or the test models.
- The port tests (`make port-tests`) run on the patched copy of the locked
  bench, since sign-off's bench has its twelve runs and may not be edited:
  sign-off's coverage and mutants do not count them, and they run on the
  RTL only, not on the netlists. The overflow flags are read at the end of
  a case, so a fault that drops one term of a flag shows only in a case
  where that term alone clips at that level; `imaginary_clip` is such a
  case for the imaginary part of the forward FFT's sums, and no case was
  checked for the other three terms of the butterflies or for the
  partitions' inverse FFT. `reset_pending` reaches an access still pending
  at `rst_n` through a `WEIGHT` access that waits behind the datapath's
  weight reads at the stream positions it picks, and fails if none is
  answered SLVERR.
- `eco_clock_buffers.tcl` evens out the partitions' balancing buffers by
  count, not by measured arrival, and the nets ahead of the two buffers it
  added stay on the default rule with the partition pins' antenna diodes,
  as they were as the pins' nets; under the trunk rule their clearance did
  not converge (run `channelizer_route_11`). `eco_clock_slew.tcl` reads the
  flow's extraction at the typical corner, 5 ps inside sign-off's 150 ps;
  both rest on one run.
- The compact top's own steps (load-pin slew, trunk bands, clock buffers
  moved across an SRAM) each rest on one trial: the load-slew steps mended
  the one pin on a copy of run `compact_route_2`'s database, the bands have
  not yet run in a clearance session, and `clock_sides.tcl` was judged at
  global route only (spread of the top's register arrivals 0.530 to
  0.439 ns). The released outline would need them if its top showed the
  same misses; it does not run them.
- Views written from the placed partition (`ABSTRACT_STAGE=place`) carry the
  unbuffered clock's latency (41.99 ns), and the top's clock-tree balancing
  on them put 80 buffers ahead of `axi_clk` and went on; `post_cts.tcl` stops
  at 80 buffers without failing, however large the gap left.
- The flow estimates the top's wires with the platform's fit and sign-off's
  capacitance scales, which in runs `channelizer_route_9` and
  `channelizer_route_10` read the worst setup paths about 0.2 ns worse than
  sign-off did (+0.078 ns after global route, +0.278 and +0.281 ns at
  sign-off). The top still repairs setup 0.20 ns inside
  the limit. The flow's final report reads its extraction at 1 PF at both
  corners; its ECO reads it at sign-off's scales. The partition's flow keeps
  the plain reading, so that its released database stands.
- A session that reads a level's flow netlist `6_final.v` with its SPEF
  misses the antenna diodes, which that netlist leaves out while the SPEF
  names them, and reads 64 nets of the top with a broken RC tree (0.05 ns
  optimistic on `scan_in[28]` in release 1.0). The own checks read sign-off's
  netlists, which keep them.
- The flow's content stamps hash each input by its absolute path, so a
  build folder serves only a checkout at the path it was built from; a
  checkout elsewhere builds every stage again.
- A partition's finish stage that runs again writes its GDS again with new
  date stamps (1,548 bytes in run `channelizer_route_7`), and the top's
  sign-off then no longer trusts the partition's report, which holds the
  earlier file's hash: the partition must be signed off again whenever its
  GDS is written, even from the same database.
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
- The partition's worst slew in sign-off is 0.586 ns against 0.595 ns.
- The clearance step after the ECO blocks and reroutes nets in sessions of
  their own, because the router read a blockage only on its first run in a
  session (a trial, not a documented behaviour). Detailed routes inside the
  ECO and antenna sessions still see trunks at 0.20 um; the step catches what
  they draw too close. On the top of run `channelizer_route_7` it needed the
  stretches of earlier rounds kept blocked to clear one net in two rounds;
  blocking both sides of the trunk made the router move the trunk itself
  (see that run's record). On the top of run `channelizer_route_8` it
  routed one net again in its first round and was clear in its second.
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
  partition (0.53% and 0.60%); the top of run `channelizer_route_8` reads
  11.2 mV and 13.4 mV (0.93% and 1.12%) in the flow. The estimate still
  rests on default activity.
- The design is about twice the requirements' cell estimate, so the partition
  and the die are larger than the plan's. The outline review (O1 in
  `doc/design_review.rst`) finds that a partition about 1,950 um wide would
  give a much smaller die; the compact outline review there derives
  1,950 x 559.44 um partitions (148 rows) and a die of 3,392.64 x
  2,422.98 um (8.22 mm2) instead of 11.95 mm2. The released outline stands
  for release 1.1, and the compact one is the next derivative (release 2.0),
  not yet built.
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

The RTL was frozen at commit 063068c, from which releases 1.0 and 1.1 were
built: coverage was above 90% at both levels, the bench passed, and the first
routed pass called for no RTL change. Commit 2aef574 changes
`rtl/top/sample_fifo.sv` alone, for a `DROP_COUNT` read that could return a
count never held as `dig_rst_n` falls, with its failing test (`make
drop-reset`); the partition's RTL is unchanged. Any further RTL change needs
a reason from a report, a review or a failing test, named in its commit.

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
NumPy and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`. `make
stage-pictures` also needs OpenROAD's GUI (run offscreen) and ImageMagick's
`convert`.

## Running

### Outlines

The repository builds two outlines of the same design with the same targets.
`make` builds the released outline (4,091.04 x 2,921.94 um) in `build/`, and
`make DIE_OUTLINE=compact` builds the compact outline (3,392.64 x
2,422.98 um, see the specification's Floorplan section) in `build/compact/`.
For the compact outline each level's flow reads `flow/LEVEL/compact.mk`,
which includes `config.mk` and sets what differs, and each sign-off run
takes `-D outline=compact`. Its report folders, its rows in
`runs/signoff.csv` and its pending keys are named `channel_group-compact` and
`channelizer-compact`, and those of the released outline end in `-release`.
Run `compact_floorplan_1` judged both levels of the compact outline at
placement and global route, its partition is signed off on a working
build, and run `compact_route_2` took its top through sign-off with one
slew miss and a flat skew miss; the fixes, its clean whole run and its
hand-over are open (see Status). Its hand-over needs its own integration notes
(`doc/integration_compact.rst`), which are to be written from that run.
`make stage-pictures` (either outline) draws each level's placed database
and the congestion map of its global route, with the usage in the corridor,
at the column's ends and in the channels.

### Targets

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
`scripts/check_floorplan.tcl` (seen to fail on a turned bank), places the
compact outline's partition in `build/compact` and holds it to the same
targets (`ci-floorplan-compact`), and runs
`signoff run --early` on the placed partition and on the top's synthesized
netlist. It also builds the digitizer reset test (`make drop-reset`) and
shows it failing on the FIFO without the drop count's guard (`make
drop-reset-test`), runs the port tests (`make port-tests`) and shows each
failing on its one-line fault of the RTL (`make port-tests-faults`, the
faults in `tests/cases/port_faults/`; `tests/cases/faults.txt` names each
fault of both fault targets with its test and the error it must give), and shows the floorplan check failing when make is given
`MAX_ROUTING_LAYER=TopMetal1`, since the check reads the layer from the
partition's flow configuration. A whole CI run took 23 minutes on clean clones at commits
294538a and eee1f9b (`.ci/run` with an empty HOME and no other environment
but `PATH`, held to eight cores), 26 minutes at commit f9b96c3, 33 minutes
at commit 077281c held to three cores beside a sign-off run, 30 minutes
at commits 5b70b05 and 9168221 held to four cores beside a flow run, and
32 minutes at commit 9707fb3, the release run's commit, held to four cores
beside that run's partition flow, 31 and 30 minutes at commits e6e0e35
and 0ada6e2, held to four cores beside run `channelizer_route_9`, and
25 and 27 minutes at commits c1bac63 and 3c0b484, held to eight and
twelve cores, and 27 minutes at commit 7147fda, the run of release 1.1,
held to seven cores beside that run's partition flow, and again at commit
f0e91eb, beside that run's hand-over. Of the commits after f0e91eb, one
makes `make signoff` start the antenna deck only once the top's ECO is built
(a make target that CI does not run); the others change only records and
documents. With the compact outline's partition placed as well, CI took 40
minutes at commit fead448 and 50 minutes at commit 9732693, each held to
four cores at the lowest priority beside the compact outline's flow and
sign-off runs, and 32 minutes at commit 54d1fd0 held to four cores at
the lowest priority beside run `channelizer_route_11`'s top flow, and 22
minutes at commit 2b33a3a, beside that run's hand-over, and 29 and 31
minutes at commits 1894f0e, which adds the port tests, and ad71603, which
puts all fault runs of the patched bench on one table, each with no other
run beside it; the commits after ad71603 change only the README.

`make signoff` builds both levels to GDS through their ECO, runs the whole
`signoff run` of the partition beside the top's build and then that of the
top, and the project's own checks: `make scan-shift` (every chain on the
final netlists), `make reset-x` (the RTL and the final netlists of both
levels with the kit's cell and SRAM models; `make reset-x-netlist-test`
shows the netlist runs failing on a partition whose `tvalid` flop has no
reset), `make drop-reset` (the locked bench with `eco/channelizer_tb.patch`
applied to a copy, which reads `DROP_COUNT` while `dig_rst_n` clears the
count's bits out of step), `make port-tests` (the same patched bench) and
`make own-checks` (flat timing across both
levels at every mode and corner, skew and insertion per clock over every
flip-flop and SRAM clock pin, the transitions at the partition
inputs against those its views were written at, grid
current density, floorplan and chains on the final databases, off-grid
pins only inside unaltered kit SRAMs at the top, and antennas on the top's
whole GDS with an edited copy of the kit's antenna deck that sees the nets
across the partition's edge, which sign-off's antenna check cannot, since the
partition's abstract states no antenna values; about 70 minutes on one
thread). `make signoff` runs that antenna deck beside the top's sign-off
run, once the top's ECO is built, and the other own checks after it;
`make own-checks` alone runs all of them in turn. Each own check has a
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
