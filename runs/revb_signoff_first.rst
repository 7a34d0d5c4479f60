First Rev B build from the signed-off base
==========================================

``make signoff-revb JOBS=6`` ran in a fresh clone of commit 1b350f0 with an empty build folder.
Its base was the final layout of the stage-split run of commit 7df51d5, whose final netlist
equals that of the clean, signed-off run of commit 1b350f0 (compared with cmp). The run is not
a sign-off of Rev B.

Build
-----

The floorplan has 439 rows (1659.42 um, 4.15% lower than the base), and the pin check passed on
it with all 334 signal pins. The tree stage and global route ran without GRT-0183, so, unlike
the base, the trunk kept its double-width rule. The post-route repair ended as follows:

.. code-block:: text

   ECO round1  setup 0.060 ns, hold slow -0.087 ns, hold fast -0.082 ns, slew 22, capacitance 11, gclk 1.863 to 2.489 ns, skew 0.626 ns
   ECO round2  setup -0.057 ns, hold slow -0.008 ns, hold fast -0.147 ns, slew 9, capacitance 2, gclk 1.872 to 2.484 ns, skew 0.612 ns
   ECO round3  setup 0.201 ns, hold slow 0.192 ns, hold fast 0.047 ns, slew 0, capacitance 1, gclk 2.049 to 2.538 ns, skew 0.489 ns
   ECO after   setup 0.512 ns, hold slow 0.192 ns, hold fast 0.080 ns, slew 10, capacitance 1, gclk 2.049 to 2.537 ns, skew 0.487 ns

Sign-off
--------

The views step stopped at its parasitics run, and the sign-off run failed these checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 289 s
           fail slow_1p08V_125C: 2 of 68250 loaded nets have no or partial parasitics (unrouted or open?): gclk, gclk_trunk_centre_net
   FAIL  routing      4 of 7 items passed, 589 s
           fail opens: 2 of 68360 signal nets open: gclk (gclk_trunk_port/A on Metal1 at 1407.170 17.215 um does not reach port gclk), gclk_trunk_centre_net (clock_delay_4/A on Metal1 at 986.403 1165.925 um does not reach clock_delay_3/A)
   FAIL  lvs          12 of 13 items passed, 1000 s
   FAIL  electrical   11 of 19 items passed, 289 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst u_edge_store/_6097_/B 2.795 ns (at most 2.507), ANTENNA_95/A 2.795 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout33229/X 424.6 fF (at most 300)
   FAIL  crossings    5 of 6 items passed, 141 s
   FAIL  sdc          20 of 21 items passed, 506 s
           fail input_delay/func: frst_n: no [[timing.port]] gives input_ns (the SDC has [0, 6.25] ns against the mean clock arrival at slow_1p08V_125C)

DRC (3508 s) failed only where the two open nets are:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3508 s
           fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (1396.32, 1.06) in erodium_bin
           fail rule/M4.d: 2 of 'Min. Metal4 area (µm²) = 0.144' at (1228.32, 655.62) in erodium_bin, (1396.32, 1.26) in erodium_bin

frozen, equiv, slack, corners, clocks, constrained, exceptions, power, ir, macros, gatesim,
rtl, mutants and goals passed, and the verdict was ``SIGNOFF FAIL erodium_bin_revb: 23
passed``. The project's scripts of the same target passed:

.. code-block:: text

   core 2772.5 x 1659.4 um, ratio 1.671, utilization 55.9% (start 52.1%)
   lane channel 423.8 um
   CHECK PASS
   CLOCK gclk func  slow all       sinks  7106  min  2.049  mean  2.253  max  2.537  skew  0.487
   CLOCK gclk func  typ  all       sinks  7106  min  1.258  mean  1.411  max  1.619  skew  0.360
   CLOCK gclk func  fast all       sinks  7106  min  0.827  mean  0.943  max  1.097  skew  0.270
   CLOCK PASS

The first line is the floorplan check on the final layout, the project's utilization figure
(all cells and SRAMs over the core).

Causes and fixes
----------------

- Opens. In the routed DEF the gclk net carries the trunk rule, and its stub on the Metal4 pin
  is a single point with no segment up to the Via4 at y = 1.26 um, where the base has
  ``Metal4 ( 1396320 840 0 ) ( * 1260 )``. The router's checker also showed a min-area piece on
  each of the two nets. The trunk now runs at minimum width in both revisions (commit 7662d14).
- Electrical. All ten pins are loads of one net, driven by fanout33229, an
  sg13g2_dlygate4sd3_1 that the design repair of the third round inserted as a fanout buffer.
  The resizer may not use sg13g2_buf_1 and sg13g2_buf_2 there, so it took the delay cell, and
  the driver step skips delay cells. The design repair now runs with the delay cells set
  dont_use and frees them for the hold repair (commit 376bc1a). The base's layout holds ten
  such delay cells from its repair, which passed there.
- Configuration. erodium_bin_revb.toml still had the reset entries from before the frst_n
  change. With the base's entries (commit 7662d14), crossings and sdc passed on this build
  (``signoff run ... --only crossings,sdc``).

A fourth repair round was added as well (commit ee35f76). A trial of that round alone on this
build's repaired database, in a new session, stopped with DRT-0206 (checkConnectivity) on
gclk_trunk_centre_net, the open net above, so it was not judged.
