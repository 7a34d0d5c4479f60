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
1712385 (runs/signoff_clean5.rst) and of Rev B from the clean `make signoff-revb` of commit
376bc1a (runs/revb_signoff_clean.rst): the edge-store banks and the link table in the north band,
the lane's two stack SRAMs west of the middle and the two tile-table banks south. The design is
documented in doc/specification.rst, its ports and registers in doc/interface.rst, its review in
doc/design_review.rst and the hand-off to the top level in doc/integration.rst.

## 1. Status

The base revision is **signed off at commit 1b350f0**. A clean `make signoff` of that commit (a
fresh clone, an empty build folder) ended in `SIGNOFF PASS erodium_bin: 30 passed` in the func
and shift modes at every corner, with signoff/pending empty, and the project's scan flush,
four-state check, clock report and floorplan check passed in the same run
(runs/signoff_clean4.rst). The base rows of runs/signoff.csv are the record that run wrote with
`--record`.

Rev B is **signed off at commit 376bc1a**, built from the signed-off base of commit 1b350f0. A
clean `make signoff-revb` of that commit ended in `SIGNOFF PASS erodium_bin_revb: 30 passed` in
both modes at every corner, with its pin check, the frozen logic check against the base's final netlist, equivalence with the
base's synthesized netlist, its floorplan check (55.9% final utilization) and its clock report
(skew 0.379 ns at slow) passing in the same run (runs/revb_signoff_clean.rst). Its first build,
from commit 1b350f0, had failed four checks for three causes, each fixed at its cause
(runs/revb_signoff_first.rst):

| Rev B miss in the first build | Cause | Fix |
|---|---|---|
| `parasitics`, `routing`, `lvs` and `drc`: gclk and gclk_trunk_centre_net open | the trunk's double-width rule, which GRT-0183 had taken off in the base, stayed on in Rev B, and the router left the gclk pin and one trunk branch unconnected | trunk at minimum width in both revisions (commit 7662d14) |
| `electrical`: 10 slew and 1 capacitance misses on one net | the repair's last round took sg13g2_dlygate4sd3_1 as a fanout buffer for a routed net of ten loads (0.425 pF against 0.300 pF, 2.8 ns slew) | delay cells kept out of the design repair (commit 376bc1a); a fourth repair round if the third leaves a miss (commit ee35f76) |
| `crossings` and `sdc` on frst_n | the Rev B configuration still had the reset entries from before the frst_n fix | frst_n entries as in the base's (commit 7662d14) |

The flow changes for Rev B reach the base as well: its repair had taken ten delay cells as
fanout buffers, which passed there, and without the trunk rule the base's first clock route
still stops with GRT-0183, so the route is now repeated as it is before any rule is taken off
(commit 1712385). A clean `make signoff` of commit 1712385, whose flow is the present one,
ended in `SIGNOFF PASS erodium_bin: 30 passed` with the scan flush, four-state check, clock
report (skew 0.382 ns at slow) and floorplan check (53.5%) passing; its sign-off steps were run
again on the same build after the machine's session had stopped the first sign-off run during
DRC (runs/signoff_clean5.rst). Its Liberty files are committed under views/base and its record
rows are the base rows of runs/signoff.csv. Release 1.0 needs both revisions signed off from one
clean checkout of one commit, so it waits for Rev B built from this base and for the release
runs.

| Item | State |
|---|---|
| AHB transfer in the first fclk cycles after frst_n rises | fixed: frst_n follows the AHB-Lite HRESETn rule (commit 5189866); bench run reset_first_cycles fails on the earlier RTL and passes; the changed reset sections were reviewed (findings D to K) |
| `rtl` proof of u_affine_transform | fixed at the cause: flops keep their RTL names (flow/synth_registers.tcl), and constant carry-save bits left the RTL (commit 2e59ae8); `rtl` passes in the clean run |
| gclk skew | fixed after routing: each repair round corrects the tree's delay chains on its own extraction (flow/clock_route.tcl, runs/route_clock_balance.rst); 0.400 ns at slow, 0.286 typical, 0.275 fast in the clean run; clock report passes |
| Slew and capacitance | SRAM pins fixed at placement (runs/sram_pins.rst), write-data detours by the repair's driver step (runs/route_clock_balance.rst); no miss in the clean run |
| Run record runs/signoff.csv | base rows from the clean run of commit 1712385, Rev B rows from the clean run of commit 376bc1a, each written with `--record` |
| Clean `make signoff` with SIGNOFF PASS | base: passed at commit 1b350f0 and again at commit 1712385, whose flow is the present one (runs/signoff_clean5.rst) |
| Rev B | signed off at commit 376bc1a (runs/revb_signoff_clean.rst) |
| Hand-off views | LEF and Liberty of both revisions under views/base and views/revb (VIEWS PASS), named under [[rebuilt]]; `rebuilt` passed for the base in its clean run and for Rev B against its clean run's build |
| Release 1.0 | waits for both revisions' SIGNOFF PASS from one clean checkout of one commit |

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
| Rev B | 4% lower, pins kept, near 55%, every base target | 439 rows (4.15% lower), pins pass, 55.9% final utilization (floorplan check), frozen logic and equivalence pass, setup +0.229 ns and hold +0.063 ns at sign-off, gclk 2.153 to 2.533 ns, skew 0.379 ns at slow (0.366 typical, 0.349 fast), IR 0.18% at 44.3 mW, no electrical miss | clean make signoff-revb of commit 376bc1a (runs/revb_signoff_clean.rst) |

`NUM_LANES` is 1. The first synthesis of the whole top gave 69,032 cells with two lanes and
53,279 with one, so one lane comes nearest the planned 32,000 cells. The design therefore
holds 13 SRAMs, not 15, because the second lane's two stack SRAMs are absent. The size
correction is given in doc/specification.rst, section 1.1.

## 3. Known weaknesses

- The base was signed off at commit 1b350f0 and Rev B at commit 376bc1a. The flow changes made
  for Rev B (trunk at minimum width, delay cells out of the design repair, a fourth repair round,
  a plain repeat of the clock route after GRT-0183) also change the base's build, which has not
  yet passed at the present commit, so the release waits.
- In Rev B five u_list_reader registers on local leaf buffers below gclk_tap_ne arrived 0.4 ns
  after every other register on the first extraction. The repair's chain correction absorbed it,
  but the cause of the detour was not traced. Rev B's fclk skew is 0.162 ns at slow against the
  base's 0.048 ns (the limit is 0.6 ns). A timing session on the final layout of the Rev B run of
  commit 376bc1a with its sign-off parasitics at slow showed the cause: the tree stage hung three
  fclk registers (u_clock_crossing/status_entry_cycles[2], status_entry_count[22] and
  u_ahb_registers/hrdata[0]) directly on the level-3 buffer clkbuf_3_3_0_fclk_root_net instead of
  on a leaf buffer, so they arrive at 0.543 ns against 0.665 to 0.705 ns for the other 282.
- Router fault: the repair's detailed route inside the route stage's session stopped twice
  with signal 11 in pin access; the cause inside the router was not traced, only avoided.
- The chain correction adds 105 delay cells after routing and rounds to whole cells, so it can
  overshoot a branch by about half a cell (0.06 ns).
- The slowest tree pin is the input of gclk_sram_feed_7 (0.669 ns at typical), at the end of
  the east half buffer's long wire; it is not a clock pin and is not judged.
- Three mutation survivors stay: FRAME_COUNT bit 28 (2^28 frames are out of reach), the reset
  of the read FIFO count (the minimum reset length always clears it, so no legal test shows it),
  and the status snapshot hold condition (only a delayed simulation or a crossing check can see
  it). The mutation bars are met.
- The throughput figures rest on 5,800 qualifying lane cycles and 2,048 cycles with both append
  queues busy. The entries window has almost no room to grow, because one frame without
  overflow holds 4,096 entries.
- The trunk runs at minimum width in both revisions. The GRT-0183 handler is kept for the
  branch rule, which it takes off if the router stops on a branch net.
- The views check notes 526 drivers without parasitics in each corner of the base (499 in Rev B).
  In the base views of the clean `make signoff` of commit 1712385, read with the timing
  engine's annotation report at typical, they are 416 clock-tree dummy load cells (clkload*)
  whose outputs drive nothing, 72 SRAM read-data outputs that the design leaves unused (64
  B_DOUT, 8 A_DOUT) and 38 input ports that the logic does not read (ahb_haddr[1:0],
  ahb_hsize[2:0], ahb_htrans[0], ahb_hwdata[31:12] and the reserved seg_data[139:128]). Each is a
  driver without a load, so it has no wire to extract. The Rev B figure was not broken down.
- The hand-off SDC files source the sign-off command's helper for the port budgets
  (doc/integration.rst).
- The IR-drop feed points come from flow/feed_points.tcl with an assumed 200 um pitch of the top
  level's TopMetal2 straps, which the top-level owner must confirm. The kit's stricter antenna
  deck and DRC density were not run.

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
| `make views`, `make views REVISION=revb` | hand-off views of a revision and their read-back check |
| `make signoff-revb` and the `revb-*` stages | Rev B from the base's final layout, with its pin check |
| `make feed-points`, `make route-image` | feed-point table for the sign-off configuration, layout picture |

Results go under build/, which is not committed. The run table is runs/runs.csv, with a record
of each run that decided something beside it.
