# Erodium-BIN

Erodium-BIN is the curve flattener and tile edge binner of an instrument-cluster vector GPU.
It takes line, quadratic and cubic segments from the path decoder, applies the path transform,
flattens curves into short lines and appends each line to the lists of the 64 x 64 pixel tiles
that it touches in a 1920 x 720 viewport. At the end of a frame every tile receives its backdrop,
and the rasterizer reads the lists one tile at a time. The block is one flat level in IHP SG13G2,
clocked at 115 MHz, with an AHB-Lite port on an asynchronous 80 MHz fabric clock. Two outlines
ship: the base and Rev B, 4% lower along the north edge.

<img src="runs/routed_base.png" width="400" alt="Routed base layout of commit a26b530"> <img src="runs/routed_revb.png" width="400" alt="Routed Rev B layout of commit a26b530">

The pictures show the final GDS of the base and of Rev B of commit a26b530 (runs/rtl_faults.rst):
the edge-store banks and the link table in the north band (the two-port link table of a26b530 is taller than a bank and hangs
below row N3), the lane's two stack SRAMs west of the middle and the two tile-table banks south.
The design is documented in doc/specification.rst, its ports and registers in doc/interface.rst,
its review in doc/design_review.rst and the hand-off to the top level in doc/integration.rst.

## 1. Status

**The RTL of commit a26b530 is signed off in both revisions.** Commits
b283087 and a26b530 mend four faults of the RTL of release 1.1, and the RTL freeze was declared
again at a26b530 (runs/rtl_faults.rst): the first status refresh after a fabric reset brought the
snapshot taken when the reset began; swapping the two interrupt enables could drop irq for one
gclk cycle; a TRANSFORM right after a segment beat took two cycles; and entries_per_cycle fell to
1.89 when many tail blocks filled in consecutive appends. A review of those changes
(doc/design_review.rst, findings Q to V) led to a26b530, which sends the enables as a copy that
changes one bit per fclk cycle and keeps the status snapshot still through a graphics reset. The
link table is now a two-port SRAM with a write port for each append pipeline, and the starting
utilization is 50.2%, the lowest whose outline stays within the specification's die bar. Each
fault has a test that fails on the 1.1 RTL and passes on a26b530.

The layout was built once, in a fresh clone of a26b530 with an empty build folder. The clone was
brought to commit efc2a55 for the feed points of the new outline before any sign-off run read
them; no flow file changed for the base. The steps of `make signoff` built the base and installed its views
before the sign-off run, which ended in `SIGNOFF PASS erodium_bin: 30 passed; not applicable:
frozen, levels, faults, record` in the func and shift modes at every corner (DRC with the kit's
862 rules in 4,292 s). In the same clone the project's scripts passed on the base: views check
with the hand-off SDC comparison, scan flush, four-state check, clock report, floorplan check and
spare cover. The steps of `make signoff-revb` then built Rev B from that base in the same clone.
Its post-route repair left setup at -0.048 ns and five slew misses, which sign-off's timing checks
read alike. A new flow stage after that repair, flow/route_fix.tcl (commit af675ce), mended them
on the routed database in one round of six changes judged on a fresh extraction; it was copied
into the clone, and the Rev B steps ran on from it (section 3 says which commits of the stage
ran): `SIGNOFF PASS erodium_bin_revb: 31 passed;
not applicable: levels, faults, record` (DRC in 5,121 s), with the pin check, floorplan check,
views check, clock report and spare cover passing. On a copy of the base's routed database the
stage changed nothing. The figures of sections 1 and 2 come from these runs. No ECO or
metal-change script of an earlier layout is kept in the tree, because every layout so far was
built by the flow alone; the route_fix stage is part of the flow's route step in both
revisions.

| Item | State |
|---|---|
| Four RTL faults | closed at their causes (commits b283087, a26b530), each with a test that fails on the 1.1 RTL: bench runs resets (status after a fabric reset), cases (transform_rate) and append_protocol (link_burst), and the clock crossing unit bench (interrupt enables, status snapshot through a graphics reset) |
| Review of the changes | closed: findings Q to V (doc/design_review.rst), two RTL faults mended in a26b530 and four text faults corrected |
| Base layout of a26b530 | closed: SIGNOFF PASS, project scripts pass |
| Rev B layout of a26b530 | closed: SIGNOFF PASS, project scripts pass; views and run rows committed (d71cc31) |
| Misses left by the post-route repair | closed by the flow stage flow/route_fix.tcl (commit af675ce): it sizes up or buffers the drivers of slew and capacitance misses and the slow drivers of paths under +0.05 ns, judged on extraction, and fails unless every limit is met; `make route-fix-fault` shows it failing on a start it may not change; the repair's blind spot (below, section 3) remains |
| Binner back-pressure | closed: since link writes stopped stalling, only the frame case binner_backpressure (in the append_protocol run) makes line_binner wait for append-queue space; mutants 98 and 106 of that logic are caught; sign-off function checks at commit 0c951d8: coverage 99.37% lines and 98.62% branches, mutants 28 of 30 and 20 of 20 control |
| Open | the weaknesses of section 3 |

### Release 1.1

**Release 1.1 is commit 4e8156d**, the last release, built from the RTL before the four faults
were mended. In one fresh clone of the repository with an empty build
folder, brought to commit 3278e5a before its post-route repair ran, a clean `make signoff` built
the base and `make signoff-revb` built Rev B from that base. Their views and run-record rows were
committed in the clone, and at commit 4e8156d `signoff run signoff/erodium_bin.toml --release`
ended in `SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults` and `signoff run signoff/erodium_bin_revb.toml --release` in
`SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults`, in the func and shift modes at every corner, with signoff/pending empty
(runs/release-1.1.rst). In the same clone the project's scripts passed: on both revisions the
clock report, floorplan check, spare cover and views check with the hand-off SDC comparison, on
the base the scan flush and the four-state check, and on Rev B the pin check. Their figures are
given in runs/release-1.1.rst. Release 1.0, commit 1ae5a39, is the previous release
(runs/release-1.0.rst); its layouts hold no spare cells.

| Release 1.1 item | State |
|---|---|
| Spare cells | closed: flow stage flow/spares.tcl after the scan stitch in both revisions (doc/specification.rst, section 14; doc/integration.rst, section 7); 105 groups, 2,100 cells in each revision; spare cover 172.5 um in the base and 173.8 um in Rev B against 200 um (flow/check_spares.tcl, in make signoff and make signoff-revb), with Rev B's counts equal to the base's; floorplan check and scan flush count the 210 spare flops apart, with the design's chains as in 1.0; each check seen failing on damaged layouts (`make spare-cover-faults`, `make spare-scan-faults`, runs/spares_trial.rst) |
| Hand-off SDC | closed: one file per mode and corner from `make views` (flow/handoff_sdc.tcl), committed under views/base and views/revb and compared by `rebuilt`; the views check finds the same worst slack per port group and clock as the project's constraints at each corner in both modes (VIEWS PASS in both builds); a changed budget is caught (doc/integration.rst, section 8.4) |
| Worst paths and hold cells | closed: runs/worst_paths_base.rst and runs/worst_paths_revb.rst from the release layouts, with what limits the worst class, the clock-gate enable and the hold cells by class |
| RC opens after routing | closed: the post-route repair lists every net whose extraction does not join its pins (flow/rc_opens.py, tests/rc_opens.sh in `make test`), routes it again, moves one load of a split spare tie net to another tie cell of its group (commit 3278e5a), and stops if a net stays split. In the release build the repair moved spare_g046_oai0/A2 to spare_g046_lo3 in Rev B's first round, no later extraction listed an RC open, and sign-off's `parasitics` check passed on both revisions. |
| Small corrections | closed: [[rebuilt]] comments name the build of 1.1; weaknesses in step; review findings L to P (doc/design_review.rst) |
| Release 1.1 | closed: both `--release` verdicts SIGNOFF PASS at commit 4e8156d (runs/release-1.1.rst) |
| Open | nothing is pending in signoff/pending; the weaknesses of section 3 stand |

The first release build of 1.1, from commit 5e16209, passed in the base but failed sign-off's
`parasitics` check in Rev B on the spare tie net spare_g046_lo2, which the extraction split
although LVS passed (runs/release-1.1-build.rst); commit 3278e5a fixed it in the flow, and the
release was built again from the start. The base of the release build has the same figures as
the base of the first build.

### Release 1.0 and earlier

Release 1.0 is commit 1ae5a39: a clean `make signoff` of commit 1712385 built the base and
`make signoff-revb` Rev B from it, in one clone, and at commit 1ae5a39 the release runs ended in
`SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults` and
`SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults` (runs/release-1.0.rst,
runs/signoff_clean5.rst, runs/revb_signoff_clean2.rst). The machine's session had stopped the
base's first sign-off run during DRC, so its sign-off steps were run again on the same build.
Earlier, the base was signed off at commit 1b350f0 (runs/signoff_clean4.rst) and Rev B at commit
376bc1a from that base (runs/revb_signoff_clean.rst). The first Rev B build, from commit 1b350f0,
had failed four checks for three causes, each fixed at its cause (runs/revb_signoff_first.rst):

| Rev B miss in the first build | Cause | Fix |
|---|---|---|
| `parasitics`, `routing`, `lvs` and `drc`: gclk and gclk_trunk_centre_net open | the trunk's double-width rule, which GRT-0183 had taken off in the base, stayed on in Rev B, and the router left the gclk pin and one trunk branch unconnected | trunk at minimum width in both revisions (commit 7662d14) |
| `electrical`: 10 slew and 1 capacitance misses on one net | the repair's last round took sg13g2_dlygate4sd3_1 as a fanout buffer for a routed net of ten loads (0.425 pF against 0.300 pF, 2.8 ns slew) | delay cells kept out of the design repair (commit 376bc1a); a fourth repair round if the third leaves a miss (commit ee35f76) |
| `crossings` and `sdc` on frst_n | the Rev B configuration still had the reset entries from before the frst_n fix | frst_n entries as in the base's (commit 7662d14) |

| Item | State |
|---|---|
| AHB transfer in the first fclk cycles after frst_n rises | closed: frst_n follows the AHB-Lite HRESETn rule (commit 5189866); bench run reset_first_cycles fails on the earlier RTL and passes; the changed reset sections were reviewed (findings D to K) |
| `rtl` proof of u_affine_transform | closed at the cause: flops keep their RTL names (flow/synth_registers.tcl), and constant carry-save bits left the RTL (commit 2e59ae8); `rtl` passes in the release runs of 1.0 and 1.1 |
| gclk skew | closed: each repair round corrects the tree's delay chains on its own extraction (flow/clock_route.tcl, runs/route_clock_balance.rst); 0.424 ns (base) and 0.461 ns (Rev B) at slow in the layouts of 1.1; clock report passes |
| Slew and capacitance | closed: SRAM pins fixed at placement (runs/sram_pins.rst), write-data detours by the repair's driver step (runs/route_clock_balance.rst), delay cells kept out of the design repair; no miss in the layouts of 1.0 and 1.1 |

The RTL was first frozen at commit 1d89285. The freeze was **declared again at commit 2e59ae8**
for two reasons: AHB writes in the first two fclk cycles after frst_n rose were lost (review
finding D, fixed in commit 5189866), and the sign-off `rtl` check could not pair registers that
held constants (runs/rtl_proof.rst). It was **declared again at commit a26b530** for the four
faults named at the top of this section. The design is one flat level, so no flat-timing script
across a hierarchy is needed.

## 2. Targets and measured results

The following table sets the specification's targets against the measured figures of the base
of commit a26b530. Unless named otherwise, the figures come from its sign-off run in the layout
build (runs/rtl_faults.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Graphics clock (gclk) | 8.695 ns | setup met at every corner in both modes, worst slack +0.096 ns | sign-off `slack` |
| Fabric clock (fclk) | 12.5 ns | met (included in the figure above) | same |
| Hold | no negative slack, slow and fast | met, worst +0.067 ns | same |
| Setup uncertainty | 0.26 ns gclk, 0.38 ns fclk | in constraints/func.sdc; `sdc` passes | same |
| Port budgets | 3.5, 3.9, 6.25, 4.3 ns; frst_n 6.25 ns | in constraints/func.sdc through `at_mean_arrival`, and written out per corner in the hand-off SDC; `sdc` and `clocks` pass, views check passes | same, views check |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss | sign-off `electrical` |
| Cells | about 32,000 planned | 49,051 synthesized (about 50,000, doc/specification.rst, section 1.1); 69,086 placed with tree, repair, scan and 2,100 spare cells | same run |
| Outline | about 1.6:1, 50% starting utilization, die at most 4,950,000 um2 | core 2784.00 x 1738.80 um, 50.2% start (at 50.0% the die would be 4,957,697 um2), 54.4% routed with macros and spares (53.7% without spares), die 4,939,472 um2 | sign-off `size`, `goals`, floorplan check |
| Clock insertion, skew | 3.0 ns, 0.6 ns | gclk 1.871 to 2.311 ns, skew 0.440 ns at slow (0.306 typical, 0.212 fast), SRAM pins included, both modes; fclk skew 0.162 ns at slow | clock report |
| IR drop | 3% per rail | 0.18% (2.13 mV, VDD; VSS 0.14%) at 42.83 mW, 666 feed points from an assumed 200 um top-level strap pitch | sign-off `ir` |
| Spare cells | every design cell within 200 um of a complete group | 105 groups, 2,100 cells, largest distance 174.3 um | spare cover |
| Steps per lane cycle | at least 1.0 | 1.000 over 5,800 qualifying lane cycles | bench run workload |
| Entries per cycle | at least 2.0 | 2.000 over 2,048 cycles with both append queues busy; 2.000 in the link burst frame (360 over 180) | bench runs workload, append_protocol |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 100% | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.37% lines, 98.62% branches | sign-off `coverage` |
| DRC, LVS | clean | pass (SRAMs are black boxes; density not checked) | sign-off decks |

The following table sets the targets against the measured figures of Rev B of commit a26b530,
from the steps of `make signoff-revb` built from that base in the same layout build, with the
route_fix stage (runs/rtl_faults.rst, section Rev B). The function figures are the base's, since
the RTL of a revision is that of its base.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outline | base width, 4% lower, south edge and origin kept; die at most 4,950,000 um2 | core 2784.00 x 1666.98 um, 441 rows (4.13% lower), die 4,738,077 um2 | sign-off `size`, `goals`, pin check |
| Pins | west, south, east kept; north in order at the same x on the same layer | 334 pins compared, none broken (pin check on floorplan and final layout) | flow/check_pins_revb.tcl |
| Netlist | base's logic, only buffers and sizes changed; equivalent | frozen logic: 0 changes; equiv: 104 of 104 outputs and 7,223 of 7,223 registers equal | sign-off `frozen`, `equiv` |
| Utilization | near 55% | 56.8% final (56.1% without spares), tree, repair and spare cells and macros included | floorplan check |
| gclk, fclk | 8.695 ns, 12.5 ns | setup met at every corner in both modes, worst slack +0.120 ns | sign-off `slack` |
| Hold | no negative slack | met, worst +0.034 ns | same |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss; worst slew 2.306 ns against 2.507 ns | sign-off `electrical` |
| Clock insertion, skew | 3.0 ns, 0.6 ns | gclk 2.222 to 2.633 ns, skew 0.411 ns at slow (0.320 typical, 0.261 fast), SRAM pins included, both modes; fclk skew 0.032 ns at slow | clock report |
| IR drop | 3% per rail | 0.12% (1.46 mV, VSS; VDD 0.11%) at 43.66 mW, 296 and 296 feed points | sign-off `ir` |
| Spare cells | as the base, with the base's counts | 105 groups, 2,100 cells, largest distance 175.8 um | spare cover |
| DRC, LVS | clean | pass (SRAMs are black boxes; density not checked) | sign-off decks |

`NUM_LANES` is 1. The first synthesis of the whole top gave 69,032 cells with two lanes and
53,279 with one, so one lane comes nearest the planned 32,000 cells. The design therefore
holds 13 SRAMs, not 15, because the second lane's two stack SRAMs are absent. The size
correction is given in doc/specification.rst, section 1.1.

## 3. Known weaknesses

- The setup margin of the base of a26b530 is +0.096 ns at slow (+0.078 ns in the base of release
  1.1). The worst path again runs from u_list_reader/table_odd to a memory control pin of an edge
  bank, now the write enable of bank 6, through 19 cells with about 3.1 ns in weak drivers on
  long wires (1.6 ns in four sg13g2_buf_1 placement buffers, 1.5 ns in two nand2_2 gates driving
  0.12 and 0.25 pF) and a clock skew of -0.31 ns between the list reader's gated clock and the
  bank's. The post-route repair stopped after one round of changes with this margin (sign-off
  report setup.rpt at slow; the path was read, its drivers were not resized by hand), and the
  route_fix stage acts only on paths under +0.05 ns. Rev B's worst path at sign-off (+0.120 ns)
  runs from the port rd_req_valid to the enable of the list reader's clock gate, with 1.45 ns in a
  nand2_2 driving 0.382 pF.
- The base of a26b530 has an fclk skew of 0.162 ns at slow, under the 0.6 ns limit: two
  registers, u_ahb_registers/hrdata[7] and u_clock_crossing/status_lane_cycles[2], hang on the nets
  of level-3 fclk buffers instead of leaf buffers, as u_ahb_registers/tolerance[3] did in the Rev B
  of 1.1 (doc/integration.rst, section 3.2). Its Rev B has 0.032 ns. Nothing in the flow prevents
  such a placement of fclk sinks; the clock report shows it.
- The post-route repair times every net that it changes by wire-load models once it has read
  extracted parasitics (EST-0027), and the kit's Liberty names no default model. In the Rev B of
  a26b530 it counted five slew misses as repaired without a change and judged a pin swap at
  +0.165 ns that the next extraction read at -0.048 ns; that changed nets are timed without wire
  is inferred from these figures, not traced in the tool. The route_fix stage catches what the
  repair leaves, but its rule (four times the load, paths under +0.05 ns, output slews over
  0.5 ns) was set from this one layout and has run on no other with misses.
- The route_fix stage judges with the flow's SDC and extraction, which on Rev B read the port path
  rd_req_valid to the list reader's clock gate at about +0.16 ns where sign-off read +0.120 ns
  (read before the stage ran; the cause of the difference was not traced). A port path that
  sign-off reads more than 0.05 ns below the flow is outside the stage's reach. The stage mends
  only misses: Rev B's slowest slew is 2.306 ns, 92% of the 2.507 ns limit, and
  its hold margin at fast is +0.034 ns.
- The extraction split the routed Rev B tie net spare_g046_lo2 of the first release build of 1.1
  into a driver stub and its loads, although its wire landed a via on all nine pins and LVS of
  the same GDS passed. Why the extractor reads this wire as split was not traced. The repair
  moves one load of such a spare tie net to another tie cell of its group, which changes the
  wire, and stops the flow if a net stays split; a split net that is not a spare tie net is only
  routed again, so such a net would stop the flow.
- Router fault: the repair's detailed route inside the route stage's session stopped twice
  with signal 11 in pin access; the cause inside the router was not traced, only avoided.
- The chain correction adds delay cells after routing (32 added and 2 removed on 29 branches in
  the base of a26b530) and rounds to whole cells, so it can overshoot a branch by about half a
  cell (0.06 ns).
- The slowest tree pin is the input of a buffer at the end of a long wire: 0.289 ns at typical at
  gclk_sram_feed_1 in the base of a26b530 and 0.415 ns at clock_local_94/A in its Rev B, against
  the 0.150 ns clock-pin limit; neither is a clock pin, so neither is judged.
- Two mutation survivors stay: FRAME_COUNT bit 28 (2^28 frames are out of reach) and the reset
  of the read FIFO count (the minimum reset length always clears it, so no legal test shows it).
  The mutation bars are met.
- The fault tests of the interrupt enables and of the status snapshot through a graphics reset
  are in the clock crossing unit bench (make unit, in CI), not in the sign-off bench, which may not
  reach inside the design. A zero-delay simulation gives both enable bits the same path delay, so
  the review's case of a write train with bit paths 5 ns apart is argued in the specification
  (section 8.3) and not simulated.
- The throughput figures rest on 5,800 qualifying lane cycles and 2,048 cycles with both append
  queues busy in the workload frame, and on the link burst frame for the entry rate under link
  writes. The entries window has almost no room to grow, because one frame without overflow
  holds 4,096 entries.
- The trunk runs at minimum width in both revisions. The GRT-0183 handler is kept for the
  branch rule, which it takes off if the router stops on a branch net.
- The views check notes 2,112 drivers without parasitics in each corner of the base of a26b530
  and 2,123 in its Rev B (2,104 in the base of 1.1). In the base of 1.1 they were read one by one: the open outputs of
  the spare cells, the clock tree's dummy load cells, unused SRAM read-data outputs and input
  ports that the logic does not read, each a driver without a load. The new set was not read one
  by one; the two-port link table adds unused read-data outputs on its port B.
- The IR-drop feed points come from flow/feed_points.tcl with an assumed 200 um pitch of the top
  level's TopMetal2 straps, which the top-level owner must confirm. The kit's stricter antenna
  deck and DRC density were not run, and the release runs of 1.1 left out the kit's extra DRC
  rules for a design of over 10,000 cells (the `--record` runs, including that of the base of
  a26b530, ran them and passed).
- The spare cover script requires every input of every spare to be tied. After a metal-only
  change the spares in use are no longer tied, so the script must then be given the changed
  cells, which it cannot take yet. A group's centre is the mean of its cells' centres.
- The hand-off SDC files were read only by OpenSTA, on both sides of the views check. They name
  the budgets' reference register pins as the flow's netlist names them (for example
  `u_append_odd/queue_entry[1][19]$_DFFE_PP_/CLK`), which another timing tool may want escaped.
  The views check's port groups are written into flow/check_views.py from constraints/*.sdc, so
  a new port group must be added there as well.
- The base of a26b530 was built by the steps of `make signoff` run one by one, with the views
  installed before the sign-off run: the `make signoff` started first was stopped during the tree
  stage and its steps were continued from there, so the flow stages ran once. Its base was routed
  before the route_fix stage existed; the stage, run afterwards on a copy of the base's routed
  database, changed nothing, so the base's layout is what the flow makes now. Rev B was routed in
  a clone at commit efc2a55 with the stage's two files of commit af675ce copied in; the later
  corrections to the stage (commits 094a779 and 823c508) change a log line and a comment
  only. Neither revision of a26b530 was built by one uninterrupted `make signoff` and
  `make signoff-revb`.

## 4. Tools

The project needs the machine's `signoff` command, which is the sign-off: only its verdict
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts with the IHP SG13G2 platform,
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and, for `make model`,
Debian's rumur.

## 5. Use

| Command | What it does |
|---|---|
| `make test` | landing checks, as CI runs them (also `bash .ci/run`) |
| `make function` | sign-off function checks: lock, design, bench, mutants, coverage |
| `make unit` | unit benches of the lane, front end, binner and append subsystem |
| `make xcheck` | four-state check of the control outputs after reset (Icarus) |
| `make cases`, `make cases-check` | regenerate the frame cases, compare them with the model |
| `make model` | Murphi models of the append protocol and pipeline |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow |
| `make place-check`, `make early` | flow through global placement with its checks, early sign-off |
| `make scan-sim` | flush every scan chain of the newest stitched database |
| `make cts`, `make route`, `make finish` | clock tree, routing with the post-route repair and route_fix stages, and GDS |
| `make route-fix-fault` | the route_fix stage on a start with misses and every cell dont_touch: it must fail and write no database |
| `make signoff` | clean rebuild to GDS, the hand-off views, every sign-off check and the project's own scripts |
| `make views`, `make views REVISION=revb` | hand-off views of a revision, with the hand-off SDC per mode and corner, and their read-back check |
| `make spare-cover`, `make spare-cover-faults`, `make spare-scan-faults` | spare cover of the final layout, and the faults that it and the scan checks must catch |
| `make worst-paths`, `make worst-paths REVISION=revb` | worst setup and hold paths and hold cells by class, from the final layout and sign-off's parasitics |
| `make signoff-revb` and the `revb-*` stages | Rev B from the base's final layout, with its pin check |
| `make feed-points`, `make route-image`, `make route-image-revb` | feed-point table for the sign-off configuration, layout pictures |

Results go under build/, which is not committed. The run table is runs/runs.csv, with a record
of each run that decided something beside it.
