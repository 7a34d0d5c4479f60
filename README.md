# Erodium-BIN

Erodium-BIN is the curve flattener and tile edge binner of an instrument-cluster vector GPU.
It takes line, quadratic and cubic segments from the path decoder, applies the path transform,
flattens curves into short lines and appends each line to the lists of the 64 x 64 pixel tiles
that it touches in a 1920 x 720 viewport. At the end of a frame every tile receives its backdrop,
and the rasterizer reads the lists one tile at a time. The block is one flat level in IHP SG13G2,
clocked at 115 MHz, with an AHB-Lite port on an asynchronous 80 MHz fabric clock. Two outlines
ship: the base and Rev B, 4% lower along the north edge.

<img src="runs/routed_base.png" width="400" alt="Routed base layout"> <img src="runs/routed_revb.png" width="400" alt="Routed Rev B layout">

The pictures show the final GDS of the base revision from the clean `make signoff` of commit
1712385 (runs/signoff_clean5.rst) and of Rev B from the clean `make signoff-revb` built from
that base (runs/revb_signoff_clean2.rst), the layouts of release 1.0: the edge-store banks and the link table in the north band,
the lane's two stack SRAMs west of the middle and the two tile-table banks south. The design is
documented in doc/specification.rst, its ports and registers in doc/interface.rst, its review in
doc/design_review.rst and the hand-off to the top level in doc/integration.rst.

## 1. Status

**Release 1.0 is commit 1ae5a39.** In one clone of the repository, a clean `make signoff` built
the base and `make signoff-revb` built Rev B from that base; then, with the clone at commit
1ae5a39, `signoff run signoff/erodium_bin.toml --release` ended in
`SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults` and
`signoff run signoff/erodium_bin_revb.toml --release` in
`SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults`, in the func and shift
modes at every corner, with signoff/pending empty and `record` within 2% of runs/signoff.csv
(runs/release-1.0.rst). The commits after 1ae5a39 work towards release 1.1 (below): the flow
now adds spare cells, so a build of the present commit does not give release 1.0's layouts.

- Base: the clean `make signoff` of commit 1712385, whose flow is that of the release, ended in
  `SIGNOFF PASS erodium_bin: 30 passed` with the scan flush, four-state check, clock report
  (gclk skew 0.382 ns at slow) and floorplan check (53.5%) passing. The machine's session had
  stopped its first sign-off run during DRC, so the sign-off steps were run again on the same
  build (runs/signoff_clean5.rst). Its Liberty files and record rows are those of views/base and
  runs/signoff.csv at commit 1ae5a39.
- Rev B: `make signoff-revb` from that base passed its pin check on the floorplan and the final
  layout, its floorplan check (55.8%), 30 sign-off checks including frozen logic against the
  base's final netlist and equivalence with the base's synthesized netlist, and its clock report
  (gclk skew 0.425 ns at slow). `rebuilt` failed there only because the committed Rev B Liberty
  still came from the earlier Rev B build; the files of this build replaced them in commit
  1ae5a39 (runs/revb_signoff_clean2.rst).

**Release 1.1 is in progress and not released.** It adds spare cells for metal-only changes,
hand-off constraints that stand alone, and records of the worst paths (doc/specification.rst,
section 14, doc/integration.rst, sections 7 and 8). Two release builds have run, each in a fresh
clone with an empty build folder.

- First release build, commit 5e16209 (runs/release-1.1-build.rst): the base passed, and its
  views and rows, committed in 132511d, gave SIGNOFF PASS with `--release`. Rev B failed
  sign-off's `parasitics` check on the spare tie net spare_g046_lo2, which the extraction split
  into a driver stub and its loads although LVS passed, and routing the net again gave the same
  wire.
- Flow change, commit 3278e5a: the post-route repair moves the load nearest to the tie cell of
  such a split spare tie net to another tie cell of its group and routes both nets again; on a
  copy of the first build's Rev B route database the split was gone from the next extraction on.
- Second release build, clone brought to commit 3278e5a before its post-route repair ran
  (runs/release-1.1-build2.rst): the base's clean `make signoff` ended in
  `SIGNOFF PASS erodium_bin: 30 passed` with the scan flush, four-state check, clock report,
  floorplan check, spare cover and views check passing; its layout, figures, views and record
  rows equal the first build's byte for byte, so views/base and the base rows of
  runs/signoff.csv are this build's too, and at commit 3278e5a
  `signoff run signoff/erodium_bin.toml --release` ended in
  `SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults`. Base figures:
  setup +0.078 ns, hold +0.079 ns, 70,021 cells placed with 2,100 spares, 54.3% (53.6% without
  spares), gclk 2.101 to 2.525 ns with 0.424 ns skew at slow, fclk skew 0.038 ns, IR 0.16% at
  44.02 mW, every design cell within 172.5 um of a spare group.
- Rev B of the second release build: `make signoff-revb JOBS=6` from that base reached GDS, and with the repair's load move on spare_g046_lo2 the extraction no longer splits it: the parasitics-only sign-off run of the views step passed `parasitics` 3 of 3, and the pin check, floorplan check (56.6%, 55.9% without spares), spare cover (173.8 um, the base's counts), views check with the hand-off SDC comparison and clock report (gclk skew 0.461 ns at slow, fclk 0.165 ns) passed. Its `--record` sign-off run had passed 28 checks (LVS, IR, slack, frozen logic and equivalence among them) and failed none when this was written, with DRC still running, so Rev B has no verdict yet. runs/worst_paths_revb.rst holds its worst paths (setup +0.198 ns, hold +0.042 ns on sign-off's extraction).

views/revb and the Rev B rows of runs/signoff.csv are still release 1.0's, and the Rev B
[[rebuilt]] entries name hand-off SDC files that views/revb does not hold yet, so a Rev B
sign-off run of the present commit fails `rebuilt` until the Rev B views of 1.1 are committed.
Release 1.0, commit 1ae5a39, holds the views and rows of the released layouts.

| Release 1.1 item | State |
|---|---|
| Spare cells | built in both revisions: 105 groups, 2,100 cells; spare cover 172.5 um (base) and 173.8 um (Rev B) against 200 um, with Rev B's counts equal to the base's; floorplan check and scan flush count the 210 spare flops apart; each check seen failing on damaged layouts (`make spare-cover-faults`, `make spare-scan-faults`, runs/spares_trial.rst) |
| Hand-off SDC | one file per mode and corner from `make views` (flow/handoff_sdc.tcl), committed with the LEF and Liberty and compared by `rebuilt`; the base's under views/base (VIEWS PASS, `rebuilt` 10 of 10 in the base release run); Rev B's: built and checked in the second release build (VIEWS PASS), not committed until its sign-off run has passed |
| Worst paths and hold cells | base: runs/worst_paths_base.rst, whose tables the second release build gave again unchanged; Rev B: runs/worst_paths_revb.rst from the Rev B layout of the second release build and its sign-off extraction (written while its `--record` run was still running) |
| RC opens after routing | built: the repair lists nets that its extraction splits (flow/rc_opens.py, tests/rc_opens.sh in `make test`), moves one load of a split spare tie net to another tie cell of its group (commit 3278e5a), routes them again and stops if one is left. In the second release build the repair moved spare_g046_oai0/A2 to spare_g046_lo3 in its first round, and no later extraction listed an RC open; sign-off's `parasitics` check passed on Rev B. |
| Release 1.1 | open: the Rev B `--record` run of the second release build, the Rev B views and rows committed, then `--release` for both revisions at one commit; the clone /work/rel12 holds both layouts, so this takes about 1 h 30 min if it is still there, and about 5 h 30 min from the start if not |

Earlier, the base was signed off at commit 1b350f0 (runs/signoff_clean4.rst) and Rev B at commit
376bc1a from that base (runs/revb_signoff_clean.rst). The first Rev B build, from commit 1b350f0,
had failed four checks for three causes, each fixed at its cause (runs/revb_signoff_first.rst):

| Rev B miss in the first build | Cause | Fix |
|---|---|---|
| `parasitics`, `routing`, `lvs` and `drc`: gclk and gclk_trunk_centre_net open | the trunk's double-width rule, which GRT-0183 had taken off in the base, stayed on in Rev B, and the router left the gclk pin and one trunk branch unconnected | trunk at minimum width in both revisions (commit 7662d14) |
| `electrical`: 10 slew and 1 capacitance misses on one net | the repair's last round took sg13g2_dlygate4sd3_1 as a fanout buffer for a routed net of ten loads (0.425 pF against 0.300 pF, 2.8 ns slew) | delay cells kept out of the design repair (commit 376bc1a); a fourth repair round if the third leaves a miss (commit ee35f76) |
| `crossings` and `sdc` on frst_n | the Rev B configuration still had the reset entries from before the frst_n fix | frst_n entries as in the base's (commit 7662d14) |

These flow changes reach the base as well: its repair had taken ten delay cells as fanout
buffers, which passed there, and without the trunk rule the base's first clock route still stops
with GRT-0183, so the route is now repeated as it is before any rule is taken off (commit
1712385). This is why both revisions were built again for the release.

| Item | State |
|---|---|
| AHB transfer in the first fclk cycles after frst_n rises | closed: frst_n follows the AHB-Lite HRESETn rule (commit 5189866); bench run reset_first_cycles fails on the earlier RTL and passes; the changed reset sections were reviewed (findings D to K) |
| `rtl` proof of u_affine_transform | closed at the cause: flops keep their RTL names (flow/synth_registers.tcl), and constant carry-save bits left the RTL (commit 2e59ae8); `rtl` passes in both release runs |
| gclk skew | closed: each repair round corrects the tree's delay chains on its own extraction (flow/clock_route.tcl, runs/route_clock_balance.rst); 0.382 ns (base) and 0.425 ns (Rev B) at slow in the release layouts; clock report passes |
| Slew and capacitance | closed: SRAM pins fixed at placement (runs/sram_pins.rst), write-data detours by the repair's driver step (runs/route_clock_balance.rst), delay cells kept out of the design repair; no miss in either release layout |
| Run record runs/signoff.csv | closed: base rows from the clean run of commit 1712385, Rev B rows from the Rev B build from it, each written with `--record`; `record` passes in both release runs |
| Rev B | closed: built from the release base, 4.15% lower, pins, frozen logic and equivalence pass |
| Hand-off views | closed: LEF and Liberty of both release layouts under views/base and views/revb (VIEWS PASS), named under [[rebuilt]]; `rebuilt` passes 4 of 4 in both release runs |
| Release 1.0 | closed: both `--release` verdicts SIGNOFF PASS at commit 1ae5a39 (runs/release-1.0.rst) |
| Open | nothing is pending in signoff/pending; the weaknesses of section 3 stand, among them DRC density, the kit's stricter antenna deck and, in the release runs, the kit's extra DRC rules, which `--release` does not run for a design of over 10,000 cells (the `--record` runs of the same layouts ran them and passed) |

The RTL was first frozen at commit 1d89285. The freeze was **declared again at commit 2e59ae8**
for two reasons: AHB writes in the first two fclk cycles after frst_n rose were lost (review
finding D, fixed in commit 5189866), and the sign-off `rtl` check could not pair registers that
held constants (runs/rtl_proof.rst). No RTL has changed since. The design is one flat level, so
no flat-timing script across a hierarchy is needed.

## 2. Targets and measured results

The following table sets the specification's targets against the measured figures of the base
revision. Unless named otherwise, the figures come from the clean `make signoff` of commit
1712385 (runs/signoff_clean5.rst), whose flow is the present one.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Graphics clock (gclk) | 8.695 ns | setup met at every corner in both modes, worst slack +0.185 ns | sign-off `slack` |
| Fabric clock (fclk) | 12.5 ns | met (included in the figure above) | same |
| Hold | no negative slack, slow and fast | met, worst +0.037 ns | same |
| Setup uncertainty | 0.26 ns gclk, 0.38 ns fclk | in constraints/func.sdc; `sdc` passes | same |
| Port budgets | 3.5, 3.9, 6.25, 4.3 ns; frst_n 6.25 ns | in constraints/func.sdc through `at_mean_arrival`; `sdc` and `clocks` pass | same |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss | sign-off `electrical` |
| Cells | about 32,000 planned | 49,684 synthesized (about 50,000, doc/specification.rst, section 1.1); 67,629 placed with tree, repair and scan | same run |
| Outline | about 1.6:1, 50% starting utilization, die at most 4,950,000 um2 | core 2772.48 x 1731.24 um, 50.0% start, 53.5% routed with macros, die 4,898,067 um2 | sign-off `size`, `goals` |
| Clock insertion, skew | 3.0 ns, 0.6 ns | gclk 1.955 to 2.337 ns, skew 0.382 ns at slow (0.260 typical, 0.190 fast), SRAM pins included, both modes; fclk skew 0.041 ns at slow | clock report |
| IR drop | 3% per rail | 0.15% (1.82 mV, VSS) at 43.72 mW, feed points from an assumed 200 um top-level strap pitch | sign-off `ir` |
| Steps per lane cycle | at least 1.0 | 1.000 over 5,800 qualifying lane cycles | bench run workload |
| Entries per cycle | at least 2.0 | 2.000 over 2,048 cycles with both append queues busy | bench run workload |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95.0% | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.38% lines, 98.65% branches | sign-off `coverage` |
| DRC, LVS | clean | pass (SRAMs are black boxes; density not checked) | sign-off decks |

The base of both release builds of release 1.1, with spare cells, meets the same targets with
the figures given in section 1, runs/release-1.1-build.rst and runs/release-1.1-build2.rst (setup
+0.078 ns, hold +0.079 ns, gclk skew 0.424 ns at slow, IR 0.16% at 44.02 mW, 54.3%). This table keeps release 1.0's
until both revisions of 1.1 are released.

The following table sets the targets against the measured figures of Rev B. Unless named
otherwise, they come from the clean `make signoff-revb` built from the base of commit 1712385
(runs/revb_signoff_clean2.rst). The function figures are the base's, since the RTL is the same.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Outline | base width, 4% lower, south edge and origin kept; die at most 4,950,000 um2 | core 2772.48 x 1659.42 um, 439 rows (4.15% lower), die 4,697,500 um2 | sign-off `size`, `goals`, pin check |
| Pins | west, south, east kept; north in order at the same x on the same layer | 334 pins compared, none broken (pin check on floorplan and final layout) | flow/check_pins_revb.tcl |
| Netlist | base's logic, only buffers and sizes changed; equivalent | frozen logic: 0 changes; equiv: 104 of 104 outputs equal | sign-off `frozen`, `equiv` |
| Utilization | near 55% | 52.1% start, 55.8% final, tree and repair cells and macros included | floorplan check |
| gclk, fclk | 8.695 ns, 12.5 ns | setup met at every corner in both modes, worst slack +0.270 ns | sign-off `slack` |
| Hold | no negative slack | met, worst +0.051 ns | same |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no miss | sign-off `electrical` |
| Clock insertion, skew | 3.0 ns, 0.6 ns | gclk 1.872 to 2.297 ns, skew 0.425 ns at slow (0.260 typical, 0.166 fast), SRAM pins included, both modes; fclk skew 0.045 ns at slow | clock report |
| IR drop | 3% per rail | 0.08% (1.01 mV, VSS) at 43.82 mW, 289 and 296 feed points | sign-off `ir` |
| DRC, LVS | clean | pass (SRAMs are black boxes; density not checked) | sign-off decks |

`NUM_LANES` is 1. The first synthesis of the whole top gave 69,032 cells with two lanes and
53,279 with one, so one lane comes nearest the planned 32,000 cells. The design therefore
holds 13 SRAMs, not 15, because the second lane's two stack SRAMs are absent. The size
correction is given in doc/specification.rst, section 1.1.

## 3. Known weaknesses

- The base layout of the release is the output of a `make signoff` whose sign-off steps were
  run a second time on the same build, because the machine's session stopped the first sign-off
  run during DRC; the flow stages themselves ran once, in a fresh clone with an empty build
  folder (runs/signoff_clean5.rst).
- In the Rev B build of commit 376bc1a (not the release layout), five u_list_reader registers on
  local leaf buffers below gclk_tap_ne arrived 0.4 ns after every other register on the first
  extraction; the repair's chain correction absorbed it, and the cause of the detour was not
  traced. The release build of Rev B did not show it. The same earlier build had an fclk skew of
  0.162 ns at slow; a timing session on its final layout with its sign-off parasitics showed the
  cause: the tree stage hung three fclk registers (u_clock_crossing/status_entry_cycles[2],
  status_entry_count[22] and u_ahb_registers/hrdata[0]) directly on the level-3 buffer
  clkbuf_3_3_0_fclk_root_net instead of on a leaf buffer. The release build of Rev B has an fclk
  skew of 0.045 ns. Nothing in the flow prevents such a placement of fclk sinks; the clock report
  would show it, and the limit is 0.6 ns.
- Rev B times 32,527 endpoints against the base's 32,529 (sign-off's `timed_endpoints`). The
  timing listings of the two release runs at slow differ in one pin in each mode: the enable of
  the clock-gate clone u_append_even/u_queue_clock_gate.u_cell_nw, which the base has and Rev B
  does not. The tree stage clones a gate once for each quadrant that holds its registers, so in
  Rev B none of that gate's registers should lie in the north-west quadrant; the placement was
  not read to confirm it. Frozen logic allows cloned gates, and it passed.
- Router fault: the repair's detailed route inside the route stage's session stopped twice
  with signal 11 in pin access; the cause inside the router was not traced, only avoided.
- The chain correction adds delay cells after routing (98 in the base's release build, 42 in
  Rev B's) and rounds to whole cells, so it can overshoot a branch by about half a cell (0.06 ns).
- The slowest tree pin is the input of an SRAM feed buffer at the end of a long wire: 0.459 ns at
  typical at gclk_sram_feed_7 in the base's release build, 0.248 ns at gclk_sram_feed_1 in Rev
  B's, against the 0.150 ns clock-pin limit; it is not a clock pin and is not judged.
- Three mutation survivors stay: FRAME_COUNT bit 28 (2^28 frames are out of reach), the reset
  of the read FIFO count (the minimum reset length always clears it, so no legal test shows it),
  and the status snapshot hold condition (only a delayed simulation or a crossing check can see
  it). The mutation bars are met.
- The throughput figures rest on 5,800 qualifying lane cycles and 2,048 cycles with both append
  queues busy. The entries window has almost no room to grow, because one frame without
  overflow holds 4,096 entries.
- The trunk runs at minimum width in both revisions. The GRT-0183 handler is kept for the
  branch rule, which it takes off if the router stops on a branch net.
- The views check notes 2,104 drivers without parasitics in each corner of the base of both
  release builds of 1.1 and 2,070 in the Rev B of the second (526 in release 1.0's base and 556 in
  its Rev B). Read with OpenSTA's annotation report at typical on the first build's base views, they are the 1,575 open outputs of the
  spare cells (15 in each of the 105 groups), the clock tree's dummy load cells (clkload*, 419)
  whose outputs drive nothing, 72 SRAM read-data outputs that the design leaves unused (64 B_DOUT,
  8 A_DOUT) and 38 input ports that the logic does not read (ahb_haddr[1:0], ahb_hsize[2:0],
  ahb_htrans[0], ahb_hwdata[31:12] and the reserved seg_data[139:128]). Each is a driver without a
  load, so it has no wire to extract. Rev B's were not read one by one.
- The IR-drop feed points come from flow/feed_points.tcl with an assumed 200 um pitch of the top
  level's TopMetal2 straps, which the top-level owner must confirm. The kit's stricter antenna
  deck and DRC density were not run.

- Setup margin of the base with spares: +0.078 ns in both release builds of 1.1 (the same
  layout), against +0.185 ns in release 1.0, after all four rounds of the post-route repair. The worst path runs
  from u_list_reader/table_odd to the memory enable of edge-store bank 2 through 14 cells, with
  about 3.4 ns in four weak drivers on long wires and a skew of -0.49 ns; the repair left those
  drivers as they were. The port path to the enable of u_list_reader's clock gate, release 1.0's
  worst, keeps +0.201 ns, because the gate hangs at the root of its branch, 1.486 ns before the
  budget's reference register (runs/worst_paths_base.rst).
- The first spare trial had an fclk skew of 0.168 ns at slow (0.041 ns in release 1.0), and the
  Rev B layouts of both release builds of 1.1 one of 0.165 ns (0.045 ns in release 1.0's Rev B),
  under the 0.6 ns limit. In the second build's Rev B, read from the final database, one fclk
  register, u_ahb_registers/tolerance[3], hangs directly on the level-3 buffer
  clkbuf_3_0__f_fclk_root_net while 283 others hang on leaf buffers, the same kind of
  placement as in the Rev B build of commit 376bc1a; its arrival was not read in a timing session,
  and the spare trial's case was not read. Nothing in the flow prevents it.
- The spare cover script requires every input of every spare to be tied. After a metal-only
  change the spares in use are no longer tied, so the script must then be given the changed
  cells, which it cannot take yet. A group's centre is the mean of its cells' centres.
- The hand-off SDC files were read only by OpenSTA, on both sides of the views check. They name
  the budgets' reference register pins as the flow's netlist names them (for example
  `u_append_odd/queue_addr[5][7]$_DFFE_PP_/CLK`), which another timing tool may want escaped.
  The views check's port groups are written into flow/check_views.py from constraints/*.sdc, so
  a new port group must be added there as well.
- The mean clock arrivals and reference pins in doc/integration.rst, sections 4.3 and 8.4, are
  the base's of the release builds of 1.1 (equal in both); Rev B's follow with its views. The hand-off SDC
  headers give each corner's arrivals of the build that wrote them.
- The extraction split the routed Rev B tie net spare_g046_lo2 of the first release build of 1.1
  into a driver stub and its loads, although its wire landed a via on all nine pins and LVS of
  the same GDS passed. Why the extractor reads that wire as split was not traced. The repair now
  moves one load of a split spare tie net to another tie cell of its group, which changes the
  wire (commit 3278e5a, runs/release-1.1-build2.rst); a split net that is not a spare tie net is
  only routed again, which did not help in this case, so such a net would stop the flow in its
  route stage. The flow's timing figures had not shown the split, because no timing path runs
  through a tie net.
- The second release build's clone was brought from commit ab68638 to 3278e5a while the base's
  detailed route ran, before the post-route repair stage read flow/route_eco.tcl, the one flow
  file that the pull changed; the file's date was set back so that make would not route the base
  again. Both revisions ran the repair of 3278e5a, and the base's earlier stages ran from files
  equal to those of 3278e5a.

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
| `make cts`, `make route`, `make finish` | clock tree, routing with the post-route repair stage, and GDS |
| `make signoff` | clean rebuild to GDS, the hand-off views, every sign-off check and the project's own scripts |
| `make views`, `make views REVISION=revb` | hand-off views of a revision, with the hand-off SDC per mode and corner, and their read-back check |
| `make spare-cover`, `make spare-cover-faults`, `make spare-scan-faults` | spare cover of the final layout, and the faults that it and the scan checks must catch |
| `make worst-paths`, `make worst-paths REVISION=revb` | worst setup and hold paths and hold cells by class, from the final layout and sign-off's parasitics |
| `make signoff-revb` and the `revb-*` stages | Rev B from the base's final layout, with its pin check |
| `make feed-points`, `make route-image`, `make route-image-revb` | feed-point table for the sign-off configuration, layout pictures |

Results go under build/, which is not committed. The run table is runs/runs.csv, with a record
of each run that decided something beside it.
