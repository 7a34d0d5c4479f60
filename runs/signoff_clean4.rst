Clean make signoff of commit 1b350f0
====================================

``make signoff`` ran in a fresh clone of commit 1b350f0 with an empty build folder, from
02:30 to 05:24 UTC. The commit differs from 7df51d5 (runs/signoff_clean3.rst) only in its
documents and run records, the committed base views with their [[rebuilt]] entries and an
empty signoff/pending, so the layout was built by the same flow. The run ended with exit status 0.

Build
-----

The post-route repair stage printed the figures of the stage-split run and of the clean run of
commit 7df51d5 line for line:

.. code-block:: text

   ECO round1  setup 0.391 ns, hold slow -0.196 ns, hold fast -0.245 ns, slew 44, capacitance 21, gclk 1.801 to 2.462 ns, skew 0.661 ns
   ECO round2  setup -0.668 ns, hold slow 0.148 ns, hold fast -0.023 ns, slew 0, capacitance 2, gclk 1.902 to 2.354 ns, skew 0.452 ns
   ECO round3  setup 0.174 ns, hold slow 0.100 ns, hold fast -0.025 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns
   ECO after   setup 0.170 ns, hold slow 0.188 ns, hold fast 0.080 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns

Its final netlist equals the stage-split run's (cmp), and the picture of its GDS written by
``make route-image`` equals runs/routed_base.png byte for byte. The views step ended
``VIEWS PASS``.

Sign-off
--------

The sign-off run (``signoff run signoff/erodium_bin.toml -j 8 --record``) ended as follows:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 188 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  lvs          13 of 13 items passed, 882 s
   PASS  drc          3 of 3 items passed, 3625 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_steps_per_lane_cycle=1 bench_entries_per_cycle=2 bench_cycles=8508 synth_cells=49684 die_area_um2=4.8981e+06 core_area_um2=4.7998e+06 cell_area_um2=1.0377e+06 wire_length_um=3.571e+06 power_mw=43.9 period_ns=8.695 setup_slack_ns=0.2611 hold_slack_ns=0.071996 timed_endpoints=32529 exceptions=13 excepted_endpoints=874 max_delays_ns=8.695
   SIGNOFF PASS erodium_bin: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed as well. frozen, levels and faults had nothing to judge (no frozen
start, no hardened partition, no fault listed). The IR drop was 0.162% (1.94 mV) on VDD and
0.155% on VSS, with the feed points of the assumed 200 um strap pitch. DRC did not check
density, and the SRAMs are black boxes in DRC and LVS. runs/signoff.csv is the file this run
wrote.

Project scripts
---------------

The scripts of ``make signoff`` ran after the sign-off run on the same build:

.. code-block:: text

   SCAN PASS (92 s)
   xcheck: 2210 samples, 0 unknown
   XCHECK PASS
   CLOCK gclk func  slow all       sinks  7106  min  2.011  mean  2.179  max  2.410  skew  0.400
   CLOCK gclk func  typ  all       sinks  7106  min  1.275  mean  1.387  max  1.561  skew  0.286
   CLOCK gclk func  fast all       sinks  7106  min  0.839  mean  0.934  max  1.115  skew  0.275
   CLOCK PASS
   core 2772.5 x 1731.2 um, ratio 1.601, utilization 53.7% (start 50.0%)
   lane channel 495.8 um
   CHECK PASS

The shift mode gave the same clock figures as func. fclk spans 0.744 to 0.793 ns at slow.

Not checked
-----------

The kit's stricter antenna deck and DRC density were not run. The views check noted 526
drivers without parasitics in each corner, which was not traced.
