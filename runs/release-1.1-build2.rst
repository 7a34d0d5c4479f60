Release 1.1, second release build
=================================

This record covers the second release build of release 1.1, after the flow change that clears the
split spare tie net of the first release build (runs/release-1.1-build.rst). Both revisions were
built in /work/rel12, a fresh ``git clone`` with an empty build folder, on the machine's 15 cores.
The base passed every check, its views and record rows came out byte for byte equal to the
committed ones, and its release run at commit 3278e5a ended in ``SIGNOFF PASS erodium_bin: 31
passed``. Rev B reached GDS with the tie net split no more: the parasitics check of its views step
passed, and its pin check, floorplan check, spare cover, views check and clock report passed; its
``--record`` sign-off run was still running when this record was written, so Rev B has no verdict
yet. Release 1.1 is therefore not released yet; release 1.0 (commit 1ae5a39) stays the current
release.

Flow change
-----------

In the first release build the extraction split the Rev B spare tie net spare_g046_lo2 into the
tie cell's output on a node of its own and its eight loads, although LVS of the same GDS passed,
and in a trial of the repair of commit 75d2263 routing the net again gave the identical wire in
each of four rounds. Read from the
routed database, the tie cell's first Metal2 segment runs from its pin down to the pin of
spare_g046_oai0/A2, where every other segment of the net starts; the extraction joined that
first segment to the driver and the rest to the loads.

Commit 3278e5a changes the post-route repair (flow/route_eco.tcl). When its extraction lists a
split net that is a spare tie net (spare_gNNN_loK or spare_gNNN_hiK), the repair moves the load
whose pin lies nearest to the net's own tie cell to the tie cell of the same group and level that
has the fewest loads, below eight, restores the dont_touch marks, and routes both nets again. Any
other split net is routed again as before, and the stage still stops if a net stays split after
the last round. The spare cover script's tie rules (every spare input on a spare tie cell, at
most eight inputs a tie cell) judge the result.

Trial. The stage ran on a copy of the first build's Rev B route database (the router's result
before the repair), with eight threads as in the flow:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Load moved in round 1 (and 2)
     - Extraction after round 1
     - End of the stage
   * - spare_g046_nor1/B, then nor1/A (the load nearest to the receiving tie cell, the first
       version of the change)
     - RC OPENS 1 (spare_g046_lo2)
     - stopped by hand in round 2, after its extraction had listed the net again
   * - spare_g046_oai0/A2 (the load nearest to the net's own tie cell, as committed)
     - RC OPENS 0
     - RC OPENS 0 after rounds 2 and 3; the repair met its goals in round 3 (setup +0.198 ns,
       hold +0.026 ns at fast on its own extraction); exit status 0

The trial by hand in the first build's session had moved oai0/A2 as well, which the committed
rule picks.

Commands
--------

The clone was made at commit ab68638 and brought to 3278e5a with ``git pull`` at 03:21 UTC,
while the base's detailed route ran. The post-route repair stage, which reads
flow/route_eco.tcl, started at 03:25, after the pull (its log was created at 03:25:42). The
file's date was set back to that of the clone, so that make did not take the pull for a change
of a finished stage; the stages before the repair ran from the files of ab68638, which equal those
of 3278e5a.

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
     - ``make -j3 worst-paths PATHS_PARASITICS=build/signoff/erodium_bin_parasitics/parasitics``
     - PATHS PASS; sections 1 to 4 of the report equal those of runs/worst_paths_base.rst
       character for character
   * - 3278e5a
     - ``make views-install VIEWS_SIGNOFF=build/signoff/erodium_bin_parasitics``
     - VIEWS PASS; the ten files copied to views/base equal the committed ones byte for byte
       (``git status`` clean), and the ``--record`` run wrote runs/signoff.csv byte for byte as
       committed
   * - 3278e5a
     - ``signoff run signoff/erodium_bin.toml -j 6 --release --out build/signoff/release_base``
     - ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``, with ``rebuilt`` 10 of 10 and ``record`` 18 of 18, in 23 min (06:08 to 06:31 UTC)
   * - 3278e5a
     - ``make signoff-revb JOBS=6``, started at 04:28 UTC, when the base's final layout was
       written
     - Rev B flow to GDS in 2 h 39 min (07:07 UTC; the base's sign-off run and the base release run ran beside it); the sequence was then stopped at its pin check and its remaining steps were run by hand (next row)
   * - 3278e5a
     - ``make signoff-revb-run JOBS=6`` (the ``--record`` run), and beside it ``make signoff-revb-pins``, ``make signoff-revb-floorplan``, ``make signoff-revb-views`` and ``make signoff-revb-spares``, each with ``JOBS=6``, all from 07:08 UTC
     - pin check CHECK PASS (334 pins); floorplan check CHECK PASS; views step: ``parasitics`` 3 of 3 in the parasitics-only run, then VIEWS PASS; spare cover CHECK PASS; at 07:54 UTC the ``--record`` run had passed 28 checks (lock, design, size, structure, placement, antenna, grid, frozen, equiv, crossings, parasitics, electrical, slack, corners, bench, coverage, clocks, constrained, exceptions, sdc, gatesim, macros, routing, power, ir, lvs, rtl, mutants) and failed none, with DRC still running (eight of its nine deck parts done); ``rebuilt``, ``goals`` and ``record`` had not reported

Base
----

The base's post-route repair found no RC open in any of its four rounds, and every round
reported the figures of the first release build to the picosecond. The layout is that of the
first release build: its sign-off figures (setup +0.078 ns, hold +0.079 ns, 70,021 placed cells,
1,066,806 um2 of cells, 54.30%, 44.02 mW, IR 0.16%, 3.591 m of wire), its clock report (gclk
2.101 to 2.525 ns, skew 0.424 ns at slow, fclk skew 0.038 ns), its spare cover (172.5 um) and its
views are equal. The one figure that moved is the DRC run time (4,289 s against 3,238 s), since
the Rev B flow ran beside it.

Rev B
-----

The Rev B flow started from the base's final netlist in the same clone. Every stage up to the
router's result equals that of the first release build's Rev B: the post-route repair's first
extraction reported the same figures and the same RC open (spare_g046_lo2). The repair then moved
spare_g046_oai0/A2 from spare_g046_lo2 to spare_g046_lo3 (three loads before) and routed both
nets again with the round's other changed nets; its extractions after rounds 2 and 3 listed no
RC open, and the repair met its goals in round 3 (setup +0.198 ns, hold +0.232 ns at slow and
+0.026 ns at fast, gclk skew 0.461 ns, on its own extraction), exactly as in the trial on the
copy. The first release build's Rev B, built before the repair looked for RC opens, had also
ended after round 3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First release build
     - This build
   * - Sign-off ``parasitics`` (parasitics-only run of the views step)
     - failed at every corner on spare_g046_lo2
     - 3 of 3 passed
   * - Views check
     - not run (no views)
     - VIEWS PASS; 2,070 drivers without parasitics in each corner
   * - Utilization, final (floorplan check); without spares
     - 56.6%; 55.8%
     - 56.6%; 55.9%
   * - Spare cover: groups, largest distance; counts against the base
     - 105, 173.8 um; equal
     - 105, 173.8 um; equal
   * - gclk insertion at slow, all sinks; skew at slow / typical / fast
     - 1.989 to 2.437 ns; 0.448 / 0.262 / 0.167 ns
     - 1.988 to 2.449 ns; 0.461 / 0.271 / 0.177 ns
   * - fclk skew at slow / typical / fast
     - 0.165 ns at slow
     - 0.165 / 0.103 / 0.068 ns
   * - Repair rounds after routing; setup and hold at fast on the repair's extraction
     - 3; +0.260 and +0.023 ns after round 3 (sign-off: +0.260 and +0.042 ns)
     - 3; +0.198 and +0.026 ns after round 3 (sign-off: still running)

The clock figures of this build are those of the clock report that ``make views`` runs on the
views' SPEF files, which are the files of the parasitics-only sign-off run (CLOCK PASS in both
modes); the clock report step of ``make signoff-revb`` reads the ``--record`` run's extraction and
had not run yet.

fclk skew. The earliest fclk register, 0.633 ns at slow against a mean of 0.770 ns, sets the
0.165 ns. Read from the final database by the names of the clock nets' drivers, 283 of the 285
fclk registers hang on the tree's leaf buffers (clkbuf_leaf_*_fclk_root_net), and one,
u_ahb_registers/tolerance[3], hangs directly on the level-3 buffer clkbuf_3_0__f_fclk_root_net,
so it is clocked one level early; the driver of the 285th does not carry the fclk name and was
not read. This is the
same kind of placement that gave the Rev B build of commit 376bc1a its 0.162 ns; the arrival of
that register was not read in a timing session here. The limit is 0.6 ns, and nothing in the flow
prevents it.

Picture. runs/routed_revb_1.1.png (first committed as runs/routed_revb_1.1_build2.png) is the
final GDS of this Rev B, drawn by
flow/layout_gds_image.py with ``IMAGE_GDS=build/flow_revb/results/ihp-sg13g2/erodium_bin/base/6_final.gds
IMAGE_PNG=runs/routed_revb_1.1_build2.png klayout -zz -r flow/layout_gds_image.py`` (the command
of ``make route-image-revb`` with another output name).

Worst paths. ``make -j3 worst-paths REVISION=revb
PATHS_PARASITICS=build/signoff/erodium_bin_revb_parasitics/parasitics`` ran on this layout
(PATHS PASS); runs/worst_paths_revb.rst holds its report and a summary.

What was open
-------------

These items were open when this record was written; they were done afterwards on the same build,
and release 1.1 was released at commit 4e8156d (runs/release-1.1.rst).

- The ``--record`` run of Rev B, which was running when this record was written, then
  ``make signoff-revb-clock`` on its extraction; ``rebuilt`` is expected to fail there, since
  views/revb still holds release 1.0's views and no hand-off SDC.
- ``make views-install REVISION=revb VIEWS_SIGNOFF=build/signoff/erodium_bin_revb_parasitics``,
  the Rev B views and rows committed with the [[rebuilt]] comments of both configurations, then
  ``--release`` for both revisions at that commit, runs/release-1.1.rst, the run table row and
  the pictures of 1.1, README and the document tables from these layouts.
- If the clone /work/rel12 and its build folder are gone, the release build must run again from
  the start (about 5 h 30 min).
