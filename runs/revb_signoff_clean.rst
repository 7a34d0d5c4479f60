Clean make signoff-revb of commit 376bc1a
=========================================

``make signoff-revb JOBS=6`` ran in a fresh clone with an empty build folder, started at
05:10 UTC on commit 7662d14 (trunk at minimum width, Rev B reset entries) and brought to commit
376bc1a (delay cells out of the design repair) by ``git pull`` while it was placing. That
commit changed only flow/route_eco.tcl, which the run first reads at its route stage, so the
run is the build of commit 376bc1a. Its base was the final layout of the clean, signed-off
``make signoff`` of commit 1b350f0 (runs/signoff_clean4.rst). Commit 1712385, later, changed
only what the tree stage does after GRT-0183, which this run did not meet.

Build
-----

The pin check passed on the floorplan and on the final layout. The post-route repair ended in
its third round:

.. code-block:: text

   ECO round1  setup -2.031 ns, hold slow 0.045 ns, hold fast -0.061 ns, slew 34, capacitance 12, gclk 1.808 to 2.762 ns, skew 0.953 ns
   ECO round2  setup 0.275 ns, hold slow 0.145 ns, hold fast -0.005 ns, slew 0, capacitance 0, gclk 2.045 to 2.558 ns, skew 0.513 ns
   ECO round3  setup 0.275 ns, hold slow 0.191 ns, hold fast 0.067 ns, slew 0, capacitance 0, gclk 2.153 to 2.533 ns, skew 0.379 ns

On the first extraction five registers of u_list_reader near the read port, on the local leaf
buffers clock_local_40 to clock_local_42 below gclk_tap_ne, arrived at 2.75 ns, 0.4 ns after
every other register, and set the setup figure of the first round. The chain correction added
522 cells on 474 branches in the first round and 39 cells on 38 branches in the second, and
removed 2 and 1. The latest register then arrived at 2.533 ns.

The floorplan check on the final layout gave ``core 2772.5 x 1659.4 um, ratio 1.671,
utilization 55.9% (start 52.1%)`` and ``CHECK PASS``. The views step ended ``VIEWS PASS``
(LEF 336 pins, Liberty 334 pins at each corner), and its LEF and Liberty are committed under
views/revb.

Sign-off
--------

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  crossings    7 of 7 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  sdc          21 of 21 items passed, 341 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  lvs          13 of 13 items passed, 780 s
   PASS  drc          3 of 3 items passed, 2951 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_steps_per_lane_cycle=1 bench_entries_per_cycle=2 bench_cycles=8508 synth_cells=49684 die_area_um2=4.6975e+06 core_area_um2=4.6007e+06 cell_area_um2=1.034e+06 wire_length_um=3.675e+06 power_mw=44.285 period_ns=8.695 setup_slack_ns=0.22862 hold_slack_ns=0.063319 timed_endpoints=32529 exceptions=13 excepted_endpoints=874 max_delays_ns=8.695
   SIGNOFF PASS erodium_bin_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well. rebuilt had nothing to judge, since the commit named no Rev B
view yet; the views this run built are committed under views/revb since, and a run of
``rebuilt`` alone against this build passed 4 of 4. The IR drop was 0.11% (1.32 mV) on VDD and
0.18% (2.16 mV) on VSS at 44.3 mW, with 289 and 296 feed points. The Rev B rows of
runs/signoff.csv are the ones this run wrote.

The clock report of the same target passed in both modes:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  2.153  mean  2.303  max  2.533  skew  0.379
   CLOCK gclk func  typ  all       sinks  7106  min  1.346  mean  1.458  max  1.712  skew  0.366
   CLOCK gclk func  fast all       sinks  7106  min  0.874  mean  0.981  max  1.222  skew  0.349
   CLOCK PASS

The run ended at 07:56 UTC with exit status 0. Density and the kit's stricter antenna deck were
not checked. The views check noted 499 drivers without parasitics in each corner, not traced.
Rev B's fclk skew (0.162 ns at slow, against the base's 0.048 ns) was not traced either.
