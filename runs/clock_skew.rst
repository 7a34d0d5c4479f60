gclk skew on the routed layout
==============================

The gclk tree of erodium_bin has 7,106 sinks, 15 of them SRAM clock pins. On
the second routed layout (the route stage run again with the stronger repair
buffers) the clock report read 0.719 ns of skew at the slow corner, against
the specification's 0.6 ns, while the same tree had about 0.46 ns at global
route. This run traced the sinks that moved, changed the tree scripts and the
post-route repair, and built the tree and the routing again from that
layout's placement.

1. Sinks that moved
-------------------

``flow/clock_sinks.tcl`` lists every gclk sink with its arrival at the slow
corner, its tree path, leaf wire and position, and groups the sinks by the
last clock gate, tap or SRAM feed above them. ``runs/clock_sinks.txt`` holds
the latest and earliest 50 sinks and the SRAM pins of the second layout, on
sign-off's SPEF and at global route, and the shift of each group.

No sink changed its tree path between global route and the final database,
and no tree cell changed its size. The post-route repair moved the arrivals
by 0.04 ns at most: the skew was 0.732 ns on the flow's extraction of the
routed layout before the repair and 0.719 ns after it. The shift came from
detailed routing, as the following groups show (slow corner, flow
extraction before the repair against global route).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Global route (ns)
     - Routed (ns)
     - Mean shift (ns)
   * - Edge banks 1 and 4 (SRAM feed of the east half)
     - 2
     - 1.795 to 1.809
     - 2.212 to 2.228
     - +0.42
   * - Edge bank 7, link table, odd tile table (same feed)
     - 4
     - 1.777 to 1.932
     - 1.967 to 2.128
     - +0.19 to +0.27
   * - List reader, north-east
     - 136
     - 1.932 to 2.235
     - 1.965 to 2.449
     - +0.10
   * - Edge store, odd and even gates, north
     - 754
     - 1.846 to 2.095
     - 1.935 to 2.302
     - +0.10 to +0.11
   * - Append odd queue, south-east
     - 483
     - 1.868 to 2.032
     - 1.738 to 1.901
     - -0.13
   * - Append odd stage, status counters, frame control (south)
     - 423
     - 1.813 to 2.049
     - 1.717 to 1.955
     - -0.09 to -0.11

2. Cause
--------

Global routing estimates every clock wire from the platform's layer
capacitance, whatever its neighbours. Extraction of the routed layout gave
the branch nets in the north band, which run at minimum spacing through the
crowded channels between the SRAM rows, about 0.2 fF/um (median of the nets
longer than 150 um), and those in the south about 0.12 fF/um. The estimate
lay between 0.11 and 0.15 fF/um in every band. The north registers therefore
came 0.1 to 0.2 ns later and the south ones 0.1 ns earlier than the tree had
been balanced for.

One SRAM feed drove the clocks of the seven SRAMs of the east half, 4.0 mm
of wire on one ``sg13g2_buf_8``. Global routing gave that net 0.43 pF,
extraction 0.81 pF, and the slew at its farthest load reached 0.65 ns at the
typical corner. The banks at that end (1 and 4) were clocked 0.42 ns later
than planned.

A new capacitance for Metal4 and Metal5 fitted to the extracted clock nets
(0.144 and 0.175 fF/um, in place of the platform's 0.166 and 0.086) was
tried on the second layout's global route. It moved every arrival later but
left the spread of the shift from global route to the routed layout at
0.54 ns (0.56 ns with the platform's values), so it was dropped.

The SRAM views carry no clock-tree latency of their own, so the tree
balances the arrivals at the SRAM clock pins, the edge banks and the link
table 0.2 ns before the register mean as before.

3. Fix
------

``flow/cts.tcl`` hangs the SRAMs below one feed for each group of SRAMs
within 300 um, so the east half now has five feeds and the west half three,
with one or two SRAMs each.

``flow/post_cts.tcl`` gives every gclk net that drives only buffers and clock
gates a rule of double spacing (``clock_branch``, 448 nets), before the
branches are balanced. The coupling to the neighbours, which made the
difference between north and south, is then small on the branches, and the
leaf nets that remain at minimum spacing are short (80 um at most).

``flow/route_eco.tcl`` marks the clock nets and clock buffers dont_touch
during the post-route repair and sets the cell families of the registers
and clock gates dont_use, so that no clock net is buffered, resized or
routed again. Registers and gates are not marked dont_touch, because hold
repair refuses a dont_touch load.

``flow/clock_report.tcl`` can judge a database on a global route of its
own (``CLOCK_REPORT_GLOBAL_ROUTE=1``), with the flow's layers and
adjustments.

The new tree stage and global route:

.. code-block:: text

   [INFO FLW-0918] 8 SRAM feeds
   [INFO FLW-0926] 361 local leaf buffers on 139 clock nets
   [INFO FLW-0919] 448 gclk branch nets with double spacing
   [INFO FLW-0924] 198 delay buffers; gclk registers 1.812 to 2.140 ns, mean 1.951 ns
   [INFO FLW-0928] global route pass 1: root target 2.032 ns, registers 1.882 to 2.182 ns, mean 2.051 ns, 26 buffers added and 3 removed on 29 branches
   [INFO FLW-0928] global route pass 2: root target 2.032 ns, registers 1.882 to 2.182 ns, mean 2.032 ns, 3 buffers added and 14 removed on 17 branches
   [INFO RSZ-0032] Inserted 1439 hold buffers.
   ROUTE overflow global 0 in 0 gcells
   CLOCK gclk func  slow all       sinks  7106  min  1.784  mean  2.012  max  2.213  skew  0.429
   CLOCK gclk shift slow all       sinks  7106  min  1.784  mean  2.011  max  2.208  skew  0.424
   SLEW  gclk func  typ  clock pins worst 0.068 ns, tree pins worst 0.193 ns (gclk_sram_feed_1/A), limit 0.150 ns
   CLOCK PASS

4. Results
----------

The table gives the gclk insertion (min / mean / max) and skew over all
7,106 sinks, SRAM clock pins included. "Before" is the second routed layout
with sign-off's SPEF, as the clock report read it. "Global route" is this
run's tree on a global route in the session (``CLOCK_REPORT_GLOBAL_ROUTE=1``).
"Routed" is this run's detailed route before the post-route repair, with the
flow's OpenRCX extraction scaled by 1.12 (slow), 1.0 (typical) and 0.88
(fast). Func and shift agree within 5 ps unless both are given.

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, routed (ns)
     - Global route (ns)
     - Routed (ns)
   * - Slow, insertion
     - 1.718 / 1.914 / 2.437
     - 1.784 / 2.012 / 2.213 (shift 2.208)
     - 1.706 / 1.947 / 2.209
   * - Slow, skew
     - 0.719
     - 0.429 (shift 0.424)
     - 0.502
   * - Typical, insertion
     - 1.083 / 1.215 / 1.556
     - 1.133 / 1.293 / 1.424 (shift 1.428)
     - 1.052 / 1.203 / 1.391
   * - Typical, skew
     - 0.473
     - 0.290 (shift 0.295)
     - 0.339
   * - Fast, insertion
     - 0.724 / 0.817 / 1.045
     - 0.762 / 0.875 / 0.982
     - 0.742 / 0.840 / 1.008
   * - Fast, skew
     - 0.321
     - 0.219 (shift 0.220)
     - 0.266
   * - Slow, registers only
     - 1.718 to 2.437
     - 1.846 to 2.213
     - 1.739 to 2.209
   * - Slow, SRAM clock pins
     - 1.815 to 2.228
     - 1.784 to 2.088
     - 1.706 to 2.061

The mean shift of the groups from global route to the routed layout now
spans 0.29 ns (0.55 ns before), and no SRAM pin moves by more than 0.16 ns
(0.42 ns before). The register groups still shift from -0.14 ns in the south
to +0.08 ns below the north-east tap, as the shift table in
``runs/clock_sinks.txt`` shows, and that gradient takes most of the margin
between global route and the routed layout.

The clock report on the routed database ended as follows in both modes:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  1.706  mean  1.947  max  2.209  skew  0.502
   CLOCK gclk func  slow registers sinks  7091  min  1.739  mean  1.947  max  2.209  skew  0.469
   SLEW  gclk func  typ  clock pins worst 0.057 ns, tree pins worst 0.328 ns (gclk_sram_feed_7/A), limit 0.150 ns
   CLOCK PASS

The slowest tree pin is the input of the feed of banks 1 and 4, at the end of
the half buffer's long wire. It is not a clock pin and is shown, not judged.

At global route the flow's repair left setup at +0.09 ns with no negative
slack, against -0.50 ns on the first clean build, and global routing ended
without overflow. The clock-pin slew stayed within 68 ps at typical, and the
slowest tree pin is an SRAM feed input (193 ps).

5. Not checked
--------------

The run started from the second layout's placement (``3_place.odb``) in a
work folder of its own, so placement changes made since then are not in it.
The following were not done or not judged:

1. The route stage was still in the second round of the post-route repair
   when this record was written, so the figures above are from the detailed
   route before the repair (``5_2_route_unrepaired.odb``). The first repair
   round reported setup -1.115 ns, hold -0.130 ns at fast, 78 slew and 25
   capacitance misses before repair, against -0.870 ns, -0.127 ns, 21 and 15
   on the second layout. The held clock nets (2,114 nets, 2,520 buffers) and
   the dont_use of ``sg13g2_slgcp_*`` and ``sg13g2_sdfrbpq_*`` did not stop
   the round: it inserted 457 hold buffers and 26 repair buffers.
2. The finish stage, sign-off's extraction and ``signoff run`` were not run
   on the new layout, so there are no sign-off figures, DRC or LVS for it.
   The routed figures use the flow's extraction, which sets no via
   resistance. On the second layout it read 0.732 ns of skew before the
   repair, and sign-off's SPEF 0.719 ns after it. The typical corner's
   scaling of 1.0 is assumed.
3. Whether the double spacing costs setup elsewhere was not traced. Detailed
   routing started from 17,843 violations against 13,749 on the second
   layout and ended clean. The in-session global route of the clock report
   dropped the rule on one net (GRT-0273); the flow's global route dropped
   none.
4. The clock report was not run on a routed database after the post-route
   repair, so that the repair leaves the arrivals alone rests on the held
   nets above and on the second layout, where it moved them by 0.04 ns at
   most before the nets were held.
5. The measurements on the unrepaired database ran beside the route stage,
   at the lowest priority, on one thread each and four for the clock report,
   over the run's budget of four threads for about ten minutes.
