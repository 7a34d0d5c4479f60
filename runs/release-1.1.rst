Release 1.1
===========

Release 1.1 of Erodium-BIN is commit 4e8156d. It adds spare cells to both revisions, hand-off
constraints that stand alone and records of the worst paths. Both revisions were built in one
fresh clone of the repository with an empty build folder (the second release build of 1.1,
runs/release-1.1-build2.rst), and both release verdicts are SIGNOFF PASS. Release 1.0 (commit
1ae5a39) is the previous release. The first release build of 1.1 (runs/release-1.1-build.rst)
had failed on one spare tie net of Rev B; the flow change that clears it is described below.

Commit
------

The flow of 4e8156d is that of commit 3278e5a, with which both revisions were built. The commits
between them change the views under views/revb, the Rev B rows of runs/signoff.csv, the comments
over the [[rebuilt]] entries of both sign-off configurations, views/README.md, README and run
records. No flow stage, constraint, test or RTL file changed.

Commands
--------

All commands ran in /work/rel12, a ``git clone`` of the repository with an empty build folder,
on the machine's 15 cores. The clone was made at commit ab68638 and brought to commit 3278e5a
with ``git pull`` while the base's detailed route ran (03:21 UTC on 2026-12-26): 3278e5a changes
flow/route_eco.tcl, the post-route repair, and the specification. The repair stage started at
03:25, after the pull, so both revisions ran the repair of 3278e5a; the file's date was set back
to the clone's, so that make did not take the pull for a change of a finished stage. The stages
before the repair ran from the files of ab68638, which equal those of 3278e5a. The clone was
later brought to cca7206 (run records and README only) and then to 4e8156d by its own commit.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Commit
     - Command
     - Result
   * - ab68638, then 3278e5a
     - ``make signoff``, started at 02:18 UTC
     - synthesis to GDS in 2 h 8 min; VIEWS PASS; sign-off run ``SIGNOFF PASS erodium_bin: 30
       passed; not applicable: frozen, levels, faults, record`` (``rebuilt`` 10 of 10, DRC with
       the kit's 862 rules in 4,289 s); SCAN PASS, XCHECK PASS, CLOCK PASS, floorplan check and
       spare cover CHECK PASS; exit status 0 at 05:52
   * - 3278e5a
     - ``make signoff-revb JOBS=6``, started at 04:28 UTC, when the base's final layout was
       written
     - Rev B flow to GDS in 2 h 39 min (07:07 UTC); the sequence was then stopped at its pin
       check and its steps were run one by one (next rows)
   * - 3278e5a
     - ``make signoff-revb-pins``, ``make signoff-revb-floorplan``, ``make signoff-revb-views``
       and ``make signoff-revb-spares``, each with ``JOBS=6``, from 07:08 UTC
     - pin check CHECK PASS (334 pins); floorplan check CHECK PASS (56.6%); views step:
       ``parasitics`` 3 of 3 in its parasitics-only sign-off run, then VIEWS PASS with the
       hand-off SDC comparison; spare cover CHECK PASS (173.8 um, the base's counts)
   * - 3278e5a
     - ``make -j3 worst-paths PATHS_PARASITICS=build/signoff/erodium_bin_parasitics/parasitics``,
       and with ``REVISION=revb`` and the Rev B parasitics
     - PATHS PASS for both (runs/worst_paths_base.rst, runs/worst_paths_revb.rst)
   * - 3278e5a
     - ``make views-install VIEWS_SIGNOFF=build/signoff/erodium_bin_parasitics``
     - VIEWS PASS; the ten files equal those under views/base byte for byte, and the base rows
       of runs/signoff.csv equal the committed ones, so nothing base-side was committed
   * - 3278e5a
     - ``signoff run signoff/erodium_bin.toml -j 6 --release --out build/signoff/release_base``
     - ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``, with
       ``rebuilt`` 10 of 10 and ``record`` 18 of 18 (a first base release run; the run at 4e8156d
       below replaced its output folder)
   * - 3278e5a (clone at cca7206)
     - ``make signoff-revb-run JOBS=6``, the Rev B ``--record`` run, from 08:14 UTC; a first one
       from 07:08 had passed 28 checks and failed none when the machine's session stopped it
       during DRC
     - ``SIGNOFF FAIL erodium_bin_revb (not signed off): 30 passed; failed: rebuilt; not
       applicable: levels, faults, record`` (DRC with 862 rules in 3,189 s), at 09:08 UTC; the
       failure is explained below
   * - 3278e5a (clone at cca7206)
     - ``make signoff-revb-clock JOBS=6``
     - CLOCK PASS in both modes, on the ``--record`` run's extraction
   * - 4e8156d
     - ``make views-install REVISION=revb VIEWS_SIGNOFF=build/signoff/erodium_bin_revb_parasitics``,
       then the Rev B views, the Rev B rows of runs/signoff.csv, the [[rebuilt]] comments and
       views/README.md committed in the clone as 4e8156d
     - VIEWS PASS; the three Liberty files and six hand-off SDC files under views/revb are new,
       the LEF equals release 1.0's byte for byte (same outline and pins)
   * - 4e8156d
     - ``signoff run signoff/erodium_bin.toml -j 6 --release --out build/signoff/release_base``
     - ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``, with ``rebuilt`` 10 of 10 and ``record`` 18 of 18, 09:12 to 09:35 UTC; exit status 0
   * - 4e8156d
     - ``signoff run signoff/erodium_bin_revb.toml -j 6 -D
       base=/work/rel12/build/flow/results/ihp-sg13g2/erodium_bin/base --release --out
       build/signoff/release_revb``, beside the base release run
     - ``SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults``, with ``rebuilt`` 10 of 10 and ``record`` 18 of 18, 09:12 to 09:35 UTC; exit status 0

What failed in the build runs, and why
--------------------------------------

- Base: nothing. The views that ``make signoff`` built equal those committed from the first
  release build (views/base), so ``rebuilt`` passed 10 of 10 already in the build run, and
  ``record`` is not applicable in a ``--record`` run.
- Rev B: ``rebuilt`` alone, in the ``--record`` run, 1 of 5 items passed. views/revb still held
  release 1.0's views, whose Liberty files differ from the new layout's (1,246 to 1,336 entries a
  corner, among them every port's constraint values), and no hand-off SDC, which 1.0 did not have
  (``there is no file views/revb/erodium_bin_*.sdc``). The LEF passed. Commit 4e8156d installed
  the files of this build. This is the failure that the release plan expected; no other check
  failed in either revision.

Verdicts
--------

Both release runs ran at commit 4e8156d on the GDS files, netlists and databases of the build,
side by side with six jobs each, with signoff/pending empty:

- Base: ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``. Passed: lock (2 of 2), rebuilt (10 of 10), design, size, structure, bench (16
  of 16), equiv, crossings, placement, parasitics, electrical, slack (36 of 36), corners,
  coverage, grid, antenna, constrained, clocks, exceptions, sdc, gatesim, routing, power, macros,
  drc (the kit's extra rules left out at a release of over 10,000 cells), lvs, rtl, mutants, ir,
  goals and record (18 of 18).
- Rev B: ``SIGNOFF PASS erodium_bin_revb: 32 passed; not applicable: levels, faults``. The same checks, with lock 1 of 1, and frozen (0 changes against the base's
  final netlist) in addition.

Every figure of the two release reports equals that of the ``--record`` run of the same
revision but the RTL simulation time (report.json of each run, compared by key).

Flow change since the first release build
-----------------------------------------

In the first release build, the extraction split the Rev B spare tie net spare_g046_lo2 into the
tie cell's output on a node of its own and its eight loads, although LVS of the same GDS passed;
routing the net again gave the identical wire (runs/release-1.1-build.rst). The repair of
3278e5a handles such a net as a spare tie net: it moves the load whose pin lies nearest to the
net's own tie cell to the tie cell of the same group and level that has the fewest loads, below
eight, and routes both nets again (flow/route_eco.tcl; Erodium-BIN Specification, section 14).
In the release build the repair's first extraction of Rev B listed the same RC open; in round 1
it moved spare_g046_oai0/A2 from spare_g046_lo2 to spare_g046_lo3 (three loads before), the
extractions after rounds 1 and 2 listed no RC open, and the repair met its goals in round 3.
Sign-off's ``parasitics`` check passed 3 of 3 on the final Rev B layout. The base's repair found
no RC open in any of its four rounds.

Figures
-------

The figures of release 1.1 come from the ``--record`` runs of the build (the base's inside
``make signoff``), the clock reports on their extraction, the floorplan checks and the spare
cover script. The release runs judged the same GDS files and extraction decks and gave the same
slack, power and IR figures. Release 1.0's come from runs/release-1.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base 1.0
     - Base 1.1
     - Rev B 1.0
     - Rev B 1.1
   * - Core (um)
     - 2772.48 x 1731.24
     - same
     - 2772.48 x 1659.42
     - same
   * - Cells placed (sign-off)
     - 67,629
     - 70,021
     - 67,606
     - 69,743
   * - Spare cells, groups, largest distance to a group
     - none
     - 2,100, 105, 172.5 um
     - none
     - 2,100, 105, 173.8 um
   * - Utilization with spares, without (floorplan check)
     - 53.5%
     - 54.3%, 53.6%
     - 55.8%
     - 56.6%, 55.9%
   * - Worst setup slack, worst hold slack (all corners, both modes)
     - +0.185 ns, +0.037 ns
     - +0.078 ns, +0.079 ns
     - +0.270 ns, +0.051 ns
     - +0.198 ns, +0.042 ns
   * - gclk insertion at slow (all sinks)
     - 1.955 to 2.337 ns
     - 2.101 to 2.525 ns
     - 1.872 to 2.297 ns
     - 1.988 to 2.449 ns
   * - gclk skew at slow / typical / fast
     - 0.382 / 0.260 / 0.190 ns
     - 0.424 / 0.279 / 0.212 ns
     - 0.425 / 0.260 / 0.166 ns
     - 0.461 / 0.271 / 0.177 ns
   * - fclk skew at slow
     - 0.041 ns
     - 0.038 ns
     - 0.045 ns
     - 0.165 ns
   * - Clock delay cells added after routing (chain correction)
     - 98
     - 247 (197 and 51 added, 1 removed)
     - 42
     - 62 (37 and 27 added, 2 removed)
   * - Hold cells (make worst-paths)
     - 1,999
     - 1,971
     - 1,835
     - 1,946
   * - Power on the workload; clock power
     - 43.72 mW; not recorded
     - 44.02 mW; 14.75 mW
     - 43.82 mW; not recorded
     - 43.73 mW; 14.46 mW
   * - Static IR drop, VDD / VSS
     - 0.13% / 0.15%
     - 0.16% / 0.16%
     - 0.08% / 0.08%
     - 0.10% / 0.11%
   * - Wire length
     - 3.579 m
     - 3.591 m
     - 3.665 m
     - 3.637 m
   * - Timed endpoints
     - 32,529
     - 32,529
     - 32,527
     - 32,527
   * - DRC (862 rules in the ``--record`` run), LVS
     - no marker, pass
     - no marker (4,289 s), pass
     - no marker, pass
     - no marker (3,189 s), pass
   * - Function (same RTL)
     - bench 16 of 16 items, 1.000 steps a lane cycle, 2.000 entries a cycle, coverage 99.38%
       lines and 98.65% branches, mutants 93.3% and 95.0%
     - the same
     - as the base; frozen 0 changes, equiv 104 of 104 outputs
     - as the base; frozen 0 changes, equiv 104 of 104 outputs

Differences
-----------

Base. The base of 1.1 equals that of the first release build, whose differences from release 1.0
were read there (runs/release-1.1-build.rst), in short:

- Cells: 2,392 more placed cells by sign-off's count. By instance name in the two final
  netlists, against a clean rebuild of release 1.0's flow: the 2,100 spares, 244 more clock delay
  cells from the chain correction after routing, 5 more tree buffers, 27 more cells under other
  names and 28 fewer hold cells.
- Utilization: the spares add 34,292 um2, 0.7 points of the core; without them the base stands at
  53.6%, 0.1 points above 1.0.
- Slack: the worst setup path is now u_list_reader/table_odd to the memory enable of edge-store
  bank 2, +0.078 ns, with about 3.4 ns in four weak drivers on long wires and a clock skew of
  -0.49 ns; the spares moved its cells in the placement, and the repair left those drivers as
  they were. The port path to the enable of u_list_reader's clock gate, 1.0's worst, keeps
  +0.201 ns. Hold rose to +0.079 ns; 1.0's worst hold path, seg_data into
  u_segment_input/entry[0], is no longer among the worst (runs/worst_paths_base.rst).
- Skew: the gclk tree arrives later and its skew rose from 0.382 to 0.424 ns. On the first
  extraction after routing the latest sink already arrived at 2.492 ns (2.308 ns in the rebuild
  of 1.0), and the chain correction brought the other branches towards a root target of 2.207 ns
  with 248 delay cells in two rounds; which branch was late was not traced. fclk is within 3 ps
  of 1.0.
- Power and wire: +0.29 mW (0.7%), most likely from the 244 further clock delay cells, which
  switch every cycle; the spares do not toggle. 1.0's clock power was not recorded, so the split
  was not measured. Wire +11.6 mm (0.3%), the 525 tie nets of the spares and the wiring around
  them. IR drop rose with the power and the denser cells.

Rev B. Against release 1.0's Rev B:

- Cells: 2,137 more placed cells by sign-off's count: the 2,100 spares, which Rev B keeps from the
  base's netlist (spare cover: the base's counts), and 37 others. The hold cells rose by 111 (1,946
  against 1,835) and the chain correction after routing added 62 delay cells in two rounds (42 in
  1.0); the remaining difference lies in the tree and repair cells and was not broken down by
  instance name.
- Utilization: 56.6% with spares and 55.9% without, 0.1 points above 1.0's 55.8%, as in the base.
- Slack: setup +0.198 ns against +0.270 ns. The worst path is now a register path from
  u_link_table/wr_ready[1] to the input registers of edge-store bank 4 (gen_input[4], 182
  endpoints), 14 cells with a clock skew of -0.254 ns; the base's worst path is not among the
  ten worst here (runs/worst_paths_revb.rst). Its cells were not read one by one. Hold +0.042 ns
  against +0.051 ns, an SRAM write path from u_frame_control/write_data_even[11] to B_DIN[11] of
  the tile-table SRAM of u_append_even. The repair after routing met its goals in round 3, as in
  1.0.
- Skew: gclk arrives 0.12 to 0.15 ns later than in 1.0 (1.988 to 2.449 ns) and its skew rose from
  0.425 to 0.461 ns at slow. The chain correction after routing set its root target to 2.126 ns
  in round 1 and 2.190 ns in round 2; which branch set the later arrival was not traced. fclk skew rose from
  0.045 to 0.165 ns: one register, u_ahb_registers/tolerance[3], hangs on the net of the level-3
  fclk buffer clkbuf_3_0__f_fclk_root_net instead of a leaf buffer. Read in a timing session at
  slow on the ``--record`` run's SPEF, its clock arrives at 0.640 ns, 0.113 ns before the next fclk
  register, and the other 284 lie within 0.054 ns (0.753 to 0.807 ns). The earlier Rev B build of
  commit 376bc1a had the same kind of placement (0.162 ns). The limit is 0.6 ns, and sign-off's
  port skew of fclk, 0.131 ns at slow, is within its 0.5 ns.
- Power: 43.73 mW, 0.09 mW (0.2%) below 1.0, and 0.29 mW below the base of 1.1, whose clock
  power is 0.29 mW higher (14.75 against 14.46 mW); Rev B's chain correction added 62 delay cells
  where the base's added 247. 1.0's clock power was not recorded, so the fall against 1.0 was not
  split.
- Wire: 3.637 m, 28 mm (0.8%) less than 1.0's Rev B, although the spares' tie nets add wire; the
  placement differs throughout, and the cause was not traced.
- IR drop: 0.10% (1.24 mV) on VDD and 0.11% (1.33 mV) on VSS, against 0.08%, both at the clock
  gate feed buffer gclk_gate_feed_nw_0; the 3% limit holds.
- Timed endpoints: 32,527 against the base's 32,529, the same counts as in 1.0, where the
  difference was the enable of the clock-gate clone u_append_even/u_queue_clock_gate.u_cell_nw,
  which the base has and Rev B did not; the timing listings of 1.1 were not compared to confirm
  that it is the same pin.

Project scripts
---------------

In the same clone, on the same layouts: scan flush (SCAN PASS) and four-state check (XCHECK
PASS) in ``make signoff`` on the base; clock report CLOCK PASS in both modes on both revisions;
floorplan check CHECK PASS on both (chain lengths as in 1.0, 210 spare flops counted apart, on no
chain); pin check CHECK PASS on Rev B (334 pins); spare cover CHECK PASS on both (Rev B's counts
equal the base's); views check VIEWS PASS on both, with the hand-off SDC of each mode and corner
loaded in a fresh session and its worst slack per port group and per clock compared with the
project's constraints.

Not checked
-----------

The release runs left out the kit's extra DRC rules, as sign-off does at a release of over
10,000 cells; the ``--record`` runs of the same GDS files ran them (862 rules) without a marker.
DRC density and the kit's stricter antenna deck were not run. The SRAMs are black boxes in DRC
and LVS. The IR-drop figures assume the top level's TopMetal2 straps at a 200 um pitch. The
hand-off SDC files were read by OpenSTA only. No metal-only change was made with the spares. Why
the extractor split the wire of spare_g046_lo2 was not traced; the flow moves a load instead.
The scan flush ran on the base only, as in 1.0; Rev B's chains were checked by its floorplan
check against the base's.
