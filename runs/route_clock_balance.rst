gclk chains and driver loads corrected after routing
===================================================

The stage-split run of commit 7ef9198 (runs/signoff_clean2.rst) ended with two classes open:
gclk skew 0.655 ns on sign-off's parasitics against 0.6 ns (0.454 ns at global route), and six
capacitance misses on the write-data flops of u_append_odd (379.9 fF against 300 fF). This
record traces both on that run's databases and describes the change to the post-route repair
(``flow/route_eco.tcl``, ``flow/clock_route.tcl``) and its trial.

1. The skew
-----------

``flow/clock_sinks.tcl`` on that run's final database with sign-off's slow SPEF listed the
sinks from 1.795 ns (u_append_odd, south-east, y = 225 um) to 2.450 ns (u_edge_store behind the
even clock gate, north band, y = 1476 um). The SRAM clock pins alone spread from 1.808 ns (edge
bank 6) to 2.382 ns (edge banks 1 and 4). The spread follows the north-south gradient that
runs/clock_skew.rst found: global routing cannot see the coupling of the north band's channels,
so the tree was balanced for arrivals that routing then moved, and a tree stage that balances
on a global route cannot remove an error that only extraction shows. The repair itself holds
the clock nets and moved no arrival.

Fix: each round of the post-route repair measures every gclk branch on that round's extraction
(scaled as sign-off scales it) and corrects the delay chains of the tree stage in one step,
with its targets: the quadrant taps and gated roots to the earliest common midpoint that their
own chains allow (a chain serving one branch may be shortened), the leaf buffers within the
0.30 ns register spread around it, and each SRAM clock buffer no later than the latest
register and at most 0.4 ns before it. The clock nets that change are routed again with the
round's other changes; the repair's own steps still leave the clock alone.

2. The capacitance misses
-------------------------

On the same run the six flops drive one net each to a scan neighbour, a repair buffer and a
gate 470 um to the north across the edge banks. Their extracted nets hold 0.30 to 0.38 pF
(``edge_wr_data[74]``: 0.37 pF of wire over a half-perimeter of about 720 um, a detour around
the banks). The second repair round reported 28 capacitance violations with its margin,
"repaired" 34 nets and inserted 4 buffers, and the six stayed: repair_design judges a net by
its own Steiner estimate, which misses the detour, and the flops may not be resized, since
their cell family is dont_use while the clock nets are held.

Fix: before its repairs, each round reads every driver's load from the round's extraction. A
driver over the repair's 20% capacitance margin is sized up within its family to the smallest
size that keeps the margin (sg13g2_buf_1 and _2 stay excluded, as in the repair), and a register
or clock gate, or a cell with no larger size, gets an sg13g2_buf_4 beside it that drives its
net. Delay cells are left to the repair.

3. Trial
--------

The repair hook ran alone (``make run`` with a script that loads the database and sources
``flow/route_eco.tcl``, 8 threads) on the stage-split run's routed database before its repair
(``5_2_route_unrepaired.odb``), first with the chain correction and the buffers beside fixed
drivers (commit c4637e9, after the antenna fix of commit 2ae11c6). Figures are the flow's own
extraction at the slow corner:

.. code-block:: text

   ECO round1  setup 0.391 ns, hold slow -0.196 ns, hold fast -0.245 ns, slew 44, capacitance 21, gclk 1.801 to 2.462 ns, skew 0.661 ns
   [INFO FLW-0932] ECO round 1 clock: root target 2.173 ns, register window 2.076 to 2.376 ns, 0.118 ns a cell, 105 cells added and 3 removed on 104 branches; predicted registers 2.040 to 2.426 ns, all sinks 2.040 to 2.426 ns
   ECO round 1 driver buffers 27
   ECO round2  setup -0.780 ns, hold slow 0.145 ns, hold fast -0.034 ns, slew 0, capacitance 1, gclk 1.889 to 2.354 ns, skew 0.464 ns
   [INFO FLW-0932] ECO round 2 clock: root target 2.173 ns, register window 2.056 to 2.356 ns, 0.114 ns a cell, 19 cells added and 2 removed on 21 branches; predicted registers 2.027 to 2.406 ns, all sinks 2.011 to 2.406 ns
   ECO after   setup 0.142 ns, hold slow 0.087 ns, hold fast 0.045 ns, slew 0, capacitance 1, gclk 2.027 to 2.414 ns, skew 0.387 ns

The skew fell from 0.661 ns to 0.387 ns. The second round's prediction came within 0.02 ns of
the extraction after it; the first round's was 0.15 ns off at the early end, since that round
also added 600 hold buffers and routed 762 nets again. The setup miss before the second round
(-0.780 ns, reset recovery at u_edge_store/bank_write[3]) was repaired by resizing two gates.

The one capacitance miss left was the repair buffer u_edge_store/place21021 (sg13g2_buf_1,
0.31 pF against 0.30 pF), which repair_design had also counted as repaired. The general step
(commit 323b409) was then tried on that final database in a session of its own: it sized it and
nine other sg13g2_buf_1 drivers over the margin (0.24 to 0.30 pF) to sg13g2_buf_4, and
``report_check_types -max_capacitance -violators`` then listed no pin.

4. Trial faults and the later trials
-----------------------------------

The first trial stopped in the antenna repair after the first round's detailed route:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net gclk_gate_feed_sw_0_net

A rerouted clock net needed a diode, and the clock nets were held. They are now freed for the
antenna repair and held again after it (commit 2ae11c6).

The clean ``make signoff`` of commit 2ae11c6 then stopped in the route stage: the new chain
cells were held with the clock when ``global_connect`` ran, so their supply pins stayed
unconnected (105 warnings ODB-0383), and the first round's detailed route ended with signal 11
in pin access. The trials had the same warnings without the crash, so their chain cells had no
supply either. The supplies are now connected while the clock is free (commit c92509d); the
trial of that commit printed no ODB-0383.

The trial of commit c92509d (both steps, general driver step included, 6 threads) ended:

.. code-block:: text

   ECO round 1 drivers sized up 33, buffered 27
   ECO round2  setup -0.668 ns, hold slow 0.148 ns, hold fast -0.023 ns, slew 0, capacitance 2, gclk 1.902 to 2.354 ns, skew 0.452 ns
   ECO round 2 drivers sized up 0, buffered 1
   ECO after   setup 0.174 ns, hold slow 0.100 ns, hold fast -0.025 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns

No slew or capacitance miss is left and the skew is 0.400 ns, but hold at fast is 25 ps short:
the second round changed 19 chains, and the hold repair of that round could only estimate the
changed clock nets. The repair now runs up to three rounds and corrects the chains in the first
two only, so that a third round, if needed, repairs on an extraction whose clock no longer
changes (commit 7df51d5). Its trial on the same database (6 threads) repeated the first two
rounds exactly and ended:

.. code-block:: text

   ECO round3  setup 0.174 ns, hold slow 0.100 ns, hold fast -0.025 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after   setup 0.170 ns, hold slow 0.188 ns, hold fast 0.080 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns

The clean ``make signoff`` of commit c92509d then stopped a second time with signal 11 in the
router's pin access, in the first round's detailed route inside the route stage's session,
on the database that the trials had repaired without fault in a new session (the first
repair round of the clean run printed the same figures as the trials). The repair is
therefore now a stage of its own (``flow/route_eco_stage.tcl``, run by ``make route`` after
detailed routing in a new session, eight threads), as the trials ran it (commit 7df51d5).
The trial's database was carried on to fill, finish, GDS and sign-off stage by stage; see
runs/signoff_stage3.rst.

5. Not done here
----------------

- The trial reports the flow's extraction, not sign-off's, which adds via resistance; the
  clean build of commit 323b409 gives sign-off's figures.
- No clean ``make signoff`` with the repair as a stage of its own has ended in this record.
- The chain correction rounds each step to whole delay cells (0.11 to 0.12 ns at slow) and adds
  one cell to any branch more than 0.03 ns below its window, so it can overshoot by about half
  a cell; the second round's prediction shows the effect (registers up to 2.406 ns against a
  window ending at 2.356 ns).
