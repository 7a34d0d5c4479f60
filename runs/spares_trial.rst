Spare cells, first builds
=========================

Release 1.1 adds groups of spare cells to both revisions (doc/specification.rst, section 14).
The stage was built and judged on two base builds of this machine before the release builds.
Neither build is a release build: the first ran in a working copy whose spare stage changed
during the run, the second in a fresh clone of commit e797727.

First build
-----------

The first build placed the groups by the placed cells: a checkerboard of 170 um whose points
were dropped where no cell of global placement lay within 170 um, and groups added for cells
left out of reach. It kept groups off soft blockages and off a 60 um strip along the trunk's run
from the gclk pin to the core centre. Global placement gave 88 groups (60 on the checkerboard,
28 added for cover), 1,760 cells.

::

   [INFO FLW-0980] spare groups: 88 (60 on the 170 um checkerboard, 28 added for cover), 1760 cells placed, 0 moved, 0 places out of reach

The layout routed as the release 1.0 base did. The post-route repair ended at its second round
with no slew or capacitance miss, and the sign-off run (``make signoff-views signoff-run
signoff-scan signoff-xcheck signoff-clock signoff-floorplan``, the steps of ``make signoff``
after the build) ended as follows.

::

   SIGNOFF FAIL erodium_bin (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` failed 3 of 4 against the committed views of release 1.0, as it must for a layout
with other cells. Every other check passed with the spares in place, among them structure,
equiv, rtl, gatesim, crossings, constrained, electrical, slack, DRC (3,605 s) and LVS. The scan
flush, the four-state check, the clock report and the floorplan check passed, and the views
check passed with the hand-off SDC files of commit b3d6a36, whose 132 slack figures equalled the
project's constraints. The figures are set against the release 1.0 base in the following table.

=================================  ===============  ===============
Figure                             Release 1.0      First build
=================================  ===============  ===============
Setup slack (ns)                   +0.185           +0.506
Hold slack (ns)                    +0.037           +0.056
gclk skew at slow (ns)             0.382            0.430
fclk skew at slow (ns)             0.041            0.168
Placed cells                       67,629           69,405
Utilization, final                 53.5%            54.2% (53.6% without spares)
IR drop, worst net                 0.15% at 43.72   0.21% at 43.80
                                   mW               mW
=================================  ===============  ===============

The spare cover script failed on the final layout for two reasons.

::

   FAIL: 180 spare cells on a soft placement blockage, first spare_g035_inv0
   FAIL: u_edge_store/wire28958 lies 353.2 um from the nearest complete spare group

The first was a disagreement between the stage, which allowed soft blockages, and the script,
which did not. Soft blockages only steer global placement, and the north gaps are covered by
them entirely, so the script now reports them without a limit and judges hard blockages only.
The second was the rule itself: the repair had put a wire buffer where global placement had left
no cell, east of the link table, and no group stood within reach there. Run on the tree
stage's database and on the final layout of the same build, the script also showed an output
buffer at the top of a north gap and clock buffers under the soft blockage beside bank 5, each
over 200 um from any place that rule allowed a group.

Fix
---

The stage now covers every place where a standard cell can stand (the core off the SRAMs, their
10 um halo and hard blockages, in bins of 10 um) instead of the placed cells, so the groups no
longer follow global placement. The trunk strip was dropped, because the trunk's wires run on
Metal4 and Metal5 above the cells; the 30 um keep-out around each trunk buffer stays. On the
placement of the same netlist the rule gave 105 groups (69 on the checkerboard, 36 added for
cover), 2,100 cells and 34,293 um2.

Rev B
-----

A Rev B build from the first build's base stopped in its spare stage, as designed:

::

   [ERROR FLW-0982] 93 spare groups needed, 88 in the netlist

The base had been placed by the first rule and the Rev B stage had already read the second. With
the second rule on both, the Rev B outline needs 94 groups on the same Rev B placement, against
105 in the base, and the stage moves the base's groups to those places and the remaining 11 to
the places farthest from a group. The Rev B netlist step kept all 1,760 spares of the first base
(``1760 spare cells`` in its summary), and the floorplan hook held them before the dead-logic
removal (``spare cells held: 1760``). A scratch session on the placed Rev B netlist showed that
eliminate_dead_logic, repair_tie_fanout and remove_buffers leave held spares and their tie cells
in place.

Checks seen failing
-------------------

The project's checks that changed were each run on damaged layouts made from the first build.

- ``make spare-scan-faults``: a spare flop put on a chain, on a clock and on the scan enable was
  caught by both the floorplan check and the scan flush (FAULTS PASS).
- The placement check sets aside unclocked clock pins of spare flops only. With the clock pin of
  one design flop disconnected it failed (``FAIL: 1 unclocked register pins``).
- The cover script's faults are run on the second build below.

Second build
------------

The second build ran ``make signoff-build`` in a fresh clone of commit e797727 with an empty
build folder, then the spare cover script, the floorplan check and the scan flush on its final
layout, and a sign-off run of the ``slack`` check alone. The picture
(runs/spares_base_trial.png, drawn by flow/layout_boxes.tcl and flow/layout_image.py from the
placed database) shows the groups in green, enlarged, over the whole placeable area, with the
second rows in the N1/N2 channel and the groups in the north gaps that step 3 added.

::

   [INFO FLW-0980] spare groups: 105 (69 on the 170 um checkerboard, 36 added for cover), 2100 cells placed, 0 moved, 0 places out of reach
   farthest cell u_lane\[0\].u_flattener_lane/_12058_ at (899.0, 481.9) um, 172.5 um from a complete group
   largest distance to a complete group (um)         172.5  <= 200.0     pass
   CHECK PASS

The post-route repair needed all four of its rounds. The third and fourth found the port path
from rd_req_valid to the enable of u_list_reader/u_clock_gate.u_cell short by 0.041 and
0.043 ns, and the repair of the fourth round left it met. The figures are given in the
following table.

=======================================  ==============================
Figure                                   Second build
=======================================  ==============================
Setup, hold slack (sign-off ``slack``)   +0.078 ns, +0.079 ns
Post-route repair rounds                 4
gclk skew at slow (repair's report)      0.424 ns
Spare groups, cells, area                105, 2,100, 34,292 um2
Spare flops                              210, on no chain
Utilization, final                       54.3% (53.6% without spares)
Largest distance to a group              172.5 um (limit 200 um)
Largest member distance to its centre    29.4 um (limit 40 um)
Largest tie fanout                       8 (limit 8)
Spare cells on soft blockages            380 (no limit)
=======================================  ==============================

The floorplan check and the scan flush passed, with the design's chains at 7 x 1,013 and 285
flops as in release 1.0. The setup margin is thinner than in the first build (+0.506 ns) and in
release 1.0 (+0.185 ns). This record first said that the same path, the enable of
u_list_reader's clock gate, binds in all three; that was read from the first build only. The
first release build of 1.1 (runs/release-1.1-build.rst) has this build's final netlist, and its
worst-path tables (runs/worst_paths_base.rst) show a different worst path: u_list_reader/table_odd
to the memory enable of edge-store bank 2 at +0.078 ns, with the clock-gate enable at +0.201 ns.

``make spare-cover-faults`` on this layout first missed the fault that lays a hard blockage
under a group, because the script counted each cell under the first blockage it overlapped,
and the group also stood on a soft one. A cell on both now counts as on the hard one, and the
fault is caught (``FAIL: 20 spare cells on a hard placement blockage``). The other six faults
were caught on the first run.

Rev B from the second build
---------------------------

``make revb-finish`` was started from the second build in the same clone. Its netlist step kept
the 2,100 spares, the floorplan held them, the chain step found the base's eight chains, and the
spare stage moved all 105 groups: the Rev B outline needed 93 (72 on the checkerboard, 21 added
for cover), and the other 12 went to the places farthest from a group.

::

   [INFO FLW-0951] base 249356 cells: ... 7586 scan flops in 8 chains, 9548 tie cells, 2100 spare cells; 10 tree nets renamed
   [INFO FLW-0904] spare cells held: 2100
   [INFO FLW-0980] spare groups: 105 (72 on the 170 um checkerboard, 21 added for cover), 0 cells placed, 2100 moved, 0 places out of reach

The placement check and the floorplan check passed on the Rev B placement (54.8%, 54.1% without
spares, 7,376 design flops and 210 spare flops). The spare cover script on that placement, with
the base's final layout as reference, passed with 105 groups of the same cells and a largest
distance of 173.3 um. The info line now also counts the groups beyond the cover.

Not run
-------

The second build's views, the rest of its sign-off run, the clock report and the four-state
check were not run; the first build ran them with the first rule. The Rev B build from the
second build had passed placement when these records were written, and its tree, routing and
checks of the final layout were not waited for.

The Rev B build was finished afterwards in the same clone (``make revb-finish``, 22:30 UTC). Its
final netlist equals that of the Rev B layout of the first release build of 1.1, and its
extractions after routing split the spare tie net spare_g046_lo2 in the same way, the cause of
that build's sign-off failure (runs/release-1.1-build.rst). No sign-off run was made on it.
