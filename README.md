# Erodium-BIN

Erodium-BIN is the curve flattener and tile edge binner of an instrument-cluster vector GPU.
It takes line, quadratic and cubic segments from the path decoder, applies the path transform,
flattens curves into short lines and appends each line to the lists of the 64 x 64 pixel tiles
that it touches in a 1920 x 720 viewport. At the end of a frame every tile receives its backdrop,
and the rasterizer reads the lists one tile at a time. The block is one flat level in IHP SG13G2,
clocked at 115 MHz, with an AHB-Lite port on an asynchronous 80 MHz fabric clock.

<img src="runs/routed_base.png" width="450" alt="Routed base layout">

The picture shows the final GDS of the base revision from the first clean `make signoff` run:
the edge-store banks and the link table in the north band, the lane's two stack SRAMs west of
the middle and the two tile-table banks south. The design is documented in
doc/specification.rst, its ports and registers in doc/interface.rst and its review in
doc/design_review.rst.

## 1. Status

The design is **not signed off**. The first clean `make signoff` run (commit 6804828, RTL of
commit 1d89285) reached GDS and a full verdict in both modes, SIGNOFF FAIL, with 26 checks
passed (runs/signoff_first.rst). The route stage was then run again with a stronger post-route
repair (commit 5457435), which met setup and hold, with DRC and LVS passing on its GDS
(runs/route_rerun.rst). The misses that stand
are listed in signoff/pending. Figures below name the run that made them.

| Item | State |
|---|---|
| Specification, interface, review table | written; findings 7, 8, 10, 11 and 12 have their layout runs |
| Reference model, frame cases, Murphi models | written; Murphi models pass (`make model`, outside CI) |
| RTL, all units, `NUM_LANES` = 1 | first frozen at commit 1d89285; freeze **declared again at the commit that makes frst_n follow the AHB-Lite reset rule**, because AHB writes in the first two fclk cycles after frst_n rose were lost (review finding D); bench passes |
| Testbench, 11 runs | pass; mutants and coverage meet their bars; coverage runs in CI from the freeze on |
| Constraints, func and shift | written; sign-off `sdc`, `constrained` and `exceptions` pass |
| Scan | 8 chains stitched; scan flush passes on the final database |
| Clock tree | insertion within 3.0 ns; skew 0.732 ns at slow, over 0.6 ns (pending) |
| Routing and GDS | no overflow, no router violation, DRC and LVS pass, antennas pass |
| Post-route repair | scripted in flow/route_eco.tcl; with commit 5457435 setup and hold are met, 4 slew and 4 capacitance misses left (pending) |
| Power and IR drop | 46.5 mW on the workload, IR drop 0.24% |
| Equivalence, gate simulation | pass on the synthesized and final netlists |
| RTL proof (`rtl`) | 192 registers of u_affine_transform not proved (pending) |
| Rev B | floorplan and global placement only |

The design is one flat level, so no flat-timing script across a hierarchy is needed; sign-off
times the whole block.

## 2. Targets and measured results

The following table sets the specification's targets against the latest measured figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Graphics clock (gclk) | 8.695 ns | met at every corner in both modes; -0.577 ns on 1 endpoint at slow in the first clean run | route stage again with commit 5457435, runs/route_rerun.rst; first clean run, commit 6804828 |
| Fabric clock (fclk) | 12.5 ns | met (included in the figure above) | same run |
| Hold | no negative slack, slow and fast | +0.174 slow, +0.115 typical, +0.046 ns fast, both modes | same run |
| Setup uncertainty | 0.26 ns gclk, 0.38 ns fclk | in constraints/func.sdc; sign-off `sdc` passes | same run |
| Port budgets | 3.5, 3.9, 6.25, 4.3 ns | in constraints/func.sdc through `at_mean_arrival`; `sdc` and `clocks` pass | same run |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 4 slew and 4 capacitance misses at slow, 1 at typical (12 and 6 in the first clean run); fanout and port buffers pass | runs/route_rerun.rst |
| Cells | about 32,000 planned, 64,000 ceiling | 49,461 synthesized, 66,088 placed | same run |
| Outline | about 1.6:1, 50% starting utilization | core 2768.64 x 1731.24 um, 50.0% start, 53.2% routed with macros | same run |
| Clock insertion, skew | 3.0 ns, 0.6 ns | gclk 2.437 ns, skew 0.719 ns at slow, SRAM pins included (2.452 and 0.732 in the first clean run) | clock report, runs/route_rerun.rst |
| IR drop | 3% per rail | 0.24% (2.9 mV) at 46.5 mW, feed points from an assumed 200 um top-level strap pitch | same run |
| Steps per lane cycle | at least 1.0 | 1.000 | bench run workload |
| Entries per cycle | at least 2.0 | 2.000 | bench run workload |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95.0% | same run |
| Coverage | 90% lines and branches | 99.38% lines, 98.65% branches | same run |
| DRC, LVS | clean | pass (SRAMs are black boxes) | same run |
| Rev B | 4% lower, pins kept | floorplan 2768.64 x 1663.20 um, 52.0% start, pins match | runs/runs.csv |

`NUM_LANES` is 1. The first synthesis of the whole top gave 69,032 cells with two lanes and
53,279 with one, so one lane comes nearest the planned 32,000 cells. Two lanes would also pass
the plan's 64,000-cell ceiling once scan, tree and hold buffers are added. The design therefore
holds 13 SRAMs, not 15, because the second lane's two stack SRAMs are absent.

## 3. Known weaknesses

- signoff/pending lists every miss of the first clean sign-off run with its figure and cause:
  the setup miss and the slew and capacitance misses left by the post-route repair, the 192
  registers of u_affine_transform that the `rtl` proof pairs with the wrong RTL bits or that
  differ (not yet settled), the missing run record, and the gclk skew of 0.732 ns.
- The post-route repair now leaves out sg13g2_buf_1 and buf_2. The route stage was run again
  with that change from the first clean run's global route, not from a clean build, and
  sign-off was run on it for the checks that the layout decides and the decks
  (runs/route_rerun.rst). Setup and hold are met there. A clean `make signoff` with the
  committed flow has not been run since.
- The layout, timing and sign-off figures above come from the RTL of commit 1d89285. The RTL
  in which frst_n follows the AHB-Lite reset rule has been synthesized and placed through
  resizing, where `crossings` passes and an early run passes `sdc`, `constrained` and
  `exceptions`. It has not been routed or signed off.
- Three mutation survivors stay: FRAME_COUNT bit 28 (2^28 frames are out of reach), the reset
  of the read FIFO count (the minimum reset length always clears it, so no legal test shows it),
  and the status snapshot hold condition (only a delayed simulation or a crossing check can see
  it). The mutation bars are met.
- The two throughput figures meet their goals by construction of their counters. The entries
  figure rests on 125 cycles of the workload in which both append queues were busy.
- The IR-drop feed points come from flow/feed_points.tcl with an assumed 200 um pitch of the top
  level's TopMetal2 straps, which the top-level owner must confirm. The kit's stricter antenna
  deck and DRC density were not run.
- Rev B has been taken only through floorplan and global placement.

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
| `make route`, `make finish` | routing and GDS |
| `make signoff` | clean rebuild to GDS, every sign-off check and the project's own scripts |
| `make feed-points`, `make route-image` | feed-point table for the sign-off configuration, layout picture |

Results go under build/, which is not committed. The run table is runs/runs.csv, with a record
of each run that decided something beside it.
