Release 1.1, first release build
================================

This record covers the first release build of release 1.1 (spare cells, hand-off SDC per mode and
corner, worst-path records). Both revisions were built from commit 5e16209 in /work/rel11, a fresh
``git clone`` with an empty build folder, on the machine's 15 cores. The base passed every check
but the expected ``rebuilt``, and its release run at commit 132511d ended in SIGNOFF PASS. Rev B
failed sign-off's parasitics check on one spare tie net, so release 1.1 was not released. The
failure as far as it was traced, and a first flow change that finds such a net but did not clear
this one in a trial, are given below. Release 1.0 (commit 1ae5a39) stays the current release.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 46 44

   * - Commit
     - Command
     - Result
   * - 5e16209
     - ``make signoff``, started at 20:34 UTC
     - synthesis to GDS in 2 h 6 min; VIEWS PASS; sign-off run ``SIGNOFF FAIL erodium_bin (not
       signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record``;
       SCAN PASS, XCHECK PASS, CLOCK PASS, floorplan check and spare cover CHECK PASS; exit
       status 2, from the sign-off run alone, after 3 h 2 min
   * - 5e16209
     - ``make -j3 worst-paths PATHS_PARASITICS=build/signoff/erodium_bin_parasitics/parasitics``
     - PATHS PASS (runs/worst_paths_base.rst)
   * - 5e16209, then 132511d
     - ``make views-install``, then the base views and the base rows of runs/signoff.csv
       committed as 132511d in the clone
     - VIEWS PASS; LEF, three Liberty files and six hand-off SDC files under views/base. The
       target built the views again from the ``--record`` run's SPEF files, which equal those of
       the parasitics-only run but for their date line
   * - 132511d
     - ``signoff run signoff/erodium_bin.toml -j 5 --release --out build/signoff/release_base_trial``
     - ``SIGNOFF PASS erodium_bin: 31 passed; not applicable: frozen, levels, faults``, with
       ``rebuilt`` 10 of 10 and ``record`` 18 of 18, in 18 min
   * - 5e16209
     - ``make signoff-revb JOBS=6``, started at 22:40 UTC, when the base's final layout was written
     - Rev B flow to GDS in 1 h 57 min; pin check on floorplan and final layout, placement and
       floorplan checks CHECK PASS; the parasitics-only run of the views step failed
       (``parasitics`` 0 of 3 on spare_g046_lo2), so no Rev B views were built; the ``--record``
       run: see below
   * - 5e16209
     - ``make signoff-revb-spares``
     - spare cover CHECK PASS on the Rev B final layout

The commit 132511d adds the base views, the base rows of runs/signoff.csv from the ``--record``
run above, the install of the hand-off SDC and its [[rebuilt]] entries to 5e16209; no flow stage
changed.

Base
----

In the sign-off run of ``make signoff``, ``rebuilt`` failed on the three Liberty files as
expected, since the committed views were release 1.0's: 1,152 to 1,193 entries of each differ
(pin capacitances and port arcs moved with the new placement and tree). The LEF passed, since the
outline and the pins did not change. ``record`` wrote the run's 16 figures to runs/signoff.csv,
as ``--record`` does. Every other check passed, DRC with the kit's 862 rules in 3,238 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - This build
   * - Cells placed (sign-off ``placement``), cell area
     - 67,629, 1,030,650 um2
     - 70,021, 1,066,806 um2
   * - Utilization, final (floorplan check); without spares
     - 53.5%
     - 54.3%; 53.6%
   * - Spare groups, cells, area; largest distance to a group (spare cover)
     - none
     - 105, 2,100, 34,292 um2; 172.5 um (limit 200 um)
   * - Worst setup slack, worst hold slack (all corners, both modes)
     - +0.185 ns, +0.037 ns
     - +0.078 ns, +0.079 ns
   * - gclk insertion at slow, all sinks; skew at slow / typical / fast (clock report)
     - 1.955 to 2.337 ns; 0.382 / 0.260 / 0.190 ns
     - 2.101 to 2.525 ns; 0.424 / 0.279 / 0.212 ns
   * - fclk skew at slow
     - 0.041 ns
     - 0.038 ns
   * - Hold cells (sg13g2_dlygate4sd3_1)
     - 1,999
     - 1,971
   * - Power on the workload; static IR drop, worst net
     - 43.72 mW; 0.15% (1.82 mV)
     - 44.02 mW; 0.16% (1.96 mV)
   * - Wire length
     - 3.579 m
     - 3.591 m
   * - Scan chains (floorplan check, scan flush)
     - 7 x 1,013 and 285 flops
     - the same, and 210 spare flops on no chain

The RTL and the synthesized netlist (49,684 cells) are those of release 1.0. Every difference
follows from the spare stage, which adds 2,100 cells after global placement, and from what the
later stages did around them.

Cells. The base's final netlist holds 2,346 cells more than that of a clean rebuild of release
1.0's flow (commit d8f66dd, whose figures equal release 1.0's), counted by instance name in the
two final netlists: the 2,100 spares, 244 more clock delay cells (559 against 315), 5 more tree
buffers, 27 more cells under other names and 28 fewer hold cells. Sign-off's count of placed
cells, which follows a rule of its own, rose by 2,392. The delay cells come from the chain
correction after routing (197 and 51 cells in its two rounds, against 98 in one round in 1.0),
for the reason given under skew.

Utilization. The spares add 34,292 um2 to the cell area, 0.7 points of the core; without them
the base stands at 53.6%, 0.1 points above release 1.0.

Slack. The base's worst setup path is no longer the clock-gate enable of u_list_reader (+0.201
ns now, +0.185 ns in 1.0) but the list reader's word select to the memory enable of edge-store
bank 2, +0.078 ns, which spends about 3.4 ns in four weak drivers on long wires and starts 0.49 ns
after the SRAM's clock (runs/worst_paths_base.rst). The spares in the placement moved the cells
of this path; the post-route repair ran all four rounds and ended at -0.043 ns on its own
extraction, and sign-off's extraction gives +0.078 ns. Hold improved from +0.037 to +0.079 ns:
release 1.0's worst hold path, seg_data into u_segment_input/entry[0], is no longer among the
worst, and the worst is now a scan shift path.

Skew. The base's gclk tree arrives later, 2.101 to 2.525 ns at slow against 1.955 to 2.337 ns,
and its skew over all sinks rose from 0.382 to 0.424 ns (0.367 ns over the registers alone). On
the first extraction after routing the latest sink already arrived at 2.492 ns, against 2.308 ns
in the rebuild of release 1.0, with a skew of 0.656 ns against 0.496 ns; the chain correction
then brought the other branches towards a root target of 2.207 ns (2.090 ns in 1.0) with 248
delay cells in two rounds, and a third and fourth round repaired on a settled clock. Which branch
arrived late on the first extraction was not traced. The limits are 0.6 ns of skew and 3.0 ns of
insertion. fclk, whose 285 registers the spare stage does not touch, is within 3 ps of release
1.0.

Power and wire length. The base's power on the workload rose by 0.29 mW (0.7%): the spares
do not toggle and add 2,100 cells of leakage in a total leakage of 0.018 mW, so the rise most
likely comes from the 244 further clock delay cells, which switch every cycle. Sign-off gives
14.75 mW of clock power; release 1.0's clock power was not recorded, so the split was not
measured. Wire length rose by 11.6 mm (0.3%), the 525 tie nets of the spares and the wiring
around them. The IR drop rose with the power and the denser cells, from 0.15% to 0.16%.

Rev B
-----

``make signoff-revb`` built Rev B from the base's final layout in the same clone. Its netlist
step kept the 2,100 spares, the spare stage moved the base's 105 groups to the lower outline (93
needed: 72 on the checkerboard and 21 added for cover; 12 beyond the cover went to the farthest
places), and the flow reached GDS with the post-route repair ending after three rounds. The pin
check on the final layout, the floorplan check (56.6%, 55.8% without spares) and the spare cover
(105 groups, the base's counts of every cell, largest distance 173.8 um) passed.

The views step starts with a sign-off run of the extraction alone, and its ``parasitics`` check
failed at every corner::

   fail slow_1p08V_125C: 1 of 68409 loaded nets have no or partial parasitics (unrouted or open?): spare_g046_lo2

spare_g046_lo2 is a tie net of spare group 46: one sg13g2_tielo and eight inputs of three gates
and an inverter of the group, within 10 um. The routed wire in the final database lands a via on
every one of the nine pins, and its Metal2 segments meet at the pin of spare_g046_oai0/A2. The
SPEF of the extraction nevertheless puts the tie cell's output on a node of its own: the node
has a 23 ohm resistor to the driver pin and none to the node at the same point that joins the
eight loads. So the net is extracted as an undriven net with a driver on a stub. The flow's own
extractions after routing (the same extractor) show the same split from the first detailed
route on, in 5_2_route_unrepaired_slow.spef and after each repair round, but no timing figure
of the repair looks at a tie net, so the flow went on. The trial Rev B build of commit e797727
(runs/spares_trial.rst), which was finished after that record was written, has the same final
netlist, and its extractions split the same net. The base has no such net in
its extraction.

The database alone did not settle whether the wire is open: every pin has a via on the wire, and
the split lies where three Metal2 segments meet end to end. Sign-off's LVS of the same GDS then
passed in the ``--record`` run (13 of 13 items), so the metal joins the tie cell to its loads, and
the split is the extractor's reading of this wire. The SPEF is nevertheless what the views hand
to the top level, so the net has to be extracted whole.

The ``--record`` run of ``make signoff-revb`` then ran without views. ``rebuilt`` stopped on
the missing Rev B LEF and ``parasitics`` failed on spare_g046_lo2 as above; lock, design, size,
structure, frozen, equiv, crossings, bench, placement, grid, antenna, electrical, slack,
corners, coverage, constrained, clocks, exceptions, sdc, gatesim, macros, routing, power, ir,
lvs, rtl and mutants passed, and DRC passed with the kit's 862 rules in 3,451 s. The verdict was
``SIGNOFF FAIL erodium_bin_revb (not signed off): 29 passed; failed: parasitics, rebuilt; not
applicable: levels, faults, record``. Its figures, timed on a SPEF in which only that tie net is
split, are setup +0.260 ns, hold +0.042 ns, cell area 1,064,000 um2, power 43.72 mW on the
workload and 3.636 m of wire. The clock report that follows in ``make signoff-revb`` passed
(gclk 1.989 to 2.437 ns, skew 0.448 ns at slow, 0.262 ns typical, 0.167 ns fast), with an fclk
skew of 0.165 ns at slow (0.045 ns in release 1.0; limit 0.6 ns): the earliest fclk register
arrives at 0.633 ns and the mean at 0.770 ns, which was not traced. The spare cover passed again.
The Rev B rows that this run wrote to runs/signoff.csv in the clone were not committed.

Flow change
-----------

The post-route repair (flow/route_eco.tcl) now runs flow/rc_opens.py on the slow SPEF of each of
its extractions. The script lists every net with more than one pin whose resistors do not join
all its pins. A listed net has its wire removed and routed again in the next round, dont_touch
nets included (only the wire goes, the net and its cells stay), and a round does not end the
repair while the list is not empty. If the extraction after the last round still lists a net, the
stage stops with an error. rc_opens.py is among the route stage's inputs in flow/signoff.mk, so
a changed script routes both revisions again.

The script found spare_g046_lo2, and only it, in the Rev B SPEFs of this build (flow's and
sign-off's), and no net in the base's. tests/rc_opens.sh runs it on two small cases in
tests/cases (a joined tie net and the same net split) and on a missing file, and is a step of
``make test``.

The changed repair was tried on a copy of this build's Rev B work folder, started from the same
detailed route (5_2_route_unrepaired.odb) with the flow's route_eco_stage.tcl. Its first round
listed spare_g046_lo2 and routed it again with the 331 other nets of the round, but the router
laid the same wire (18.32 um, the same 44 shapes), and the extractions after the first and the
second round split it as before. The third and fourth rounds routed it again with the same result (the wire was compared
after the first round only), and after the last
extraction the stage stopped as written::

   Error: route_eco_stage.tcl, 36 ECO: 1 nets keep an open RC network after the last round, first spare_g046_lo2

Routing the net again therefore does not clear this case: with the change, a clean Rev B build
of this placement stops in its route stage with the open named, instead of reaching sign-off.
The trial's other figures after the last round (setup 0.259 ns, hold 0.081 ns at fast on the
flow's extraction) are those of the repair's extra round and are not a build's. A change that gives this net another wire is open.

One such change was tried by hand on a copy of the Rev B route database (5_2_route.odb of this
build): the input A2 of spare_g046_oai0 was moved from spare_g046_lo2 (eight loads) to
spare_g046_lo3 (three loads), the wires of both nets were removed and routed again
(global_route -start_incremental and -end_incremental, detailed_route with the flow's
arguments), and the flow's extraction (flow/extract.tcl) of the result was read with
rc_opens.py: ``RC OPENS 0``. The router's violations, timing and sign-off were not checked on
that database. Moving a tie load within its group in the spare stage or in the repair is
therefore the next change to build; the extractor's own fault was not traced.

This is a trial on a copied folder, not a build. The release needs that further change, then a
clean ``make signoff`` and ``make signoff-revb`` of the commit that holds it, the views, the
record rows and the two ``--release`` runs, as in this record.

Pictures
--------

runs/routed_base_1.1.png shows the base's final GDS of this build, drawn by
flow/layout_gds_image.py as ``make route-image`` draws it (first committed as
runs/routed_base_1.1_build.png; drawn again from the release build's base GDS, it came out byte
for byte the same, and it is the picture of release 1.1). runs/spares_revb_build.png shows the
Rev B final layout's cell boxes with the spare cells in green, drawn by flow/layout_boxes.tcl and
flow/layout_image.py from 6_final.odb.

Not checked
-----------

The base's release run left out the kit's extra DRC rules, as sign-off does at a release of over
10,000 cells; the ``--record`` run of the same GDS ran them (862 rules) without a marker. DRC
density and the kit's stricter antenna deck were not run. The SRAMs are black boxes in DRC and
LVS. The IR-drop figures assume the top level's TopMetal2 straps at a 200 um pitch. The hand-off
SDC files were read by OpenSTA only. No metal-only change was made with the spares. The Rev B
worst-path tables, views and release run wait for a Rev B build that passes sign-off.
