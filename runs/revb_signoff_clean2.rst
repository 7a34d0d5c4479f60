Clean make signoff-revb from the base of commit 1712385
=======================================================

``make signoff-revb JOBS=6`` ran from 08:19 to 11:13 UTC in the clone of the clean
``make signoff`` of commit 1712385 (runs/signoff_clean5.rst), with its Rev B work folder empty
and that run's final layout as the base. The clone stood at commit ee4222f when the target
started and was brought to commit d22eaad by ``git pull`` while it built; neither step changed a
flow file or the Rev B configuration, so the layout was built by the flow of commit 1712385.

Build
-----

The pin check passed on the floorplan and on the final layout (south 90, east 20, north 78 and
west 146 pins compared; core height 1659.42 um against the base's 1731.24 um and the planned
1661.99 um). The post-route repair ended in its third round:

.. code-block:: text

   ECO round1  setup 0.224 ns, hold slow 0.031 ns, hold fast -0.070 ns, slew 5, capacitance 5, gclk 1.724 to 2.216 ns, skew 0.491 ns
   ECO round2  setup 0.191 ns, hold slow 0.110 ns, hold fast -0.040 ns, slew 0, capacitance 0, gclk 1.845 to 2.330 ns, skew 0.485 ns
   ECO round3  setup 0.174 ns, hold slow 0.194 ns, hold fast 0.065 ns, slew 0, capacitance 0, gclk 1.872 to 2.297 ns, skew 0.425 ns

The chain correction added 24 cells on 25 branches in the first round and 18 on 19 in the second
and removed one in each. The late u_list_reader registers of the Rev B build of commit 376bc1a
did not appear: the first round's registers spanned 1.724 to 2.216 ns.

The floorplan check on the final layout gave ``core 2772.5 x 1659.4 um, ratio 1.671,
utilization 55.8% (start 52.1%)``, lane channel 423.8 um, eight chains of 1013 and 285 flops in
the base's order, and ``CHECK PASS``. The views step ended ``VIEWS PASS`` (LEF 336 pins, Liberty
334 pins at each corner). Its LEF equals the committed one; its Liberty files are committed under
views/revb.

Sign-off
--------

The sign-off run (``signoff run signoff/erodium_bin_revb.toml -j 6 -D base=... --record``, the
base being the final layout above) ended as follows:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   PASS  frozen       1 of 1 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  lvs          13 of 13 items passed, 853 s
   PASS  drc          3 of 3 items passed, 3674 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_steps_per_lane_cycle=1 bench_entries_per_cycle=2 bench_cycles=8508 synth_cells=49684 die_area_um2=4.6975e+06 core_area_um2=4.6007e+06 cell_area_um2=1.0292e+06 wire_length_um=3.6646e+06 power_mw=43.819 period_ns=8.695 setup_slack_ns=0.26996 hold_slack_ns=0.051445 timed_endpoints=32527 exceptions=13 excepted_endpoints=874 max_delays_ns=8.695
   SIGNOFF FAIL erodium_bin_revb (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

``rebuilt`` failed because the committed Rev B Liberty files were still those of the Rev B build
of commit 376bc1a; the LEF matched. The files this run built replace them (commit 1ae5a39), and
the release run on the same build passed ``rebuilt`` 4 of 4 (runs/release-1.0.rst). Every other
check passed. frozen reported 0 changes of logic against the base's final netlist, and equiv
proved 104 of 104 outputs equal to the base's synthesized netlist. The IR drop was 0.075%
(0.905 mV) on VDD and 0.084% (1.01 mV) on VSS at 43.82 mW, with 289 and 296 feed points; 67,606
cells placed. The Rev B rows of runs/signoff.csv are the ones this run wrote.

timed_endpoints is 32,527 here against 32,529 in the base. The timing listings of the release
runs at slow differ in one pin in each mode, the enable of the clock-gate clone
u_append_even/u_queue_clock_gate.u_cell_nw, which the base has and Rev B does not: the tree
stage clones a gate once for each quadrant that holds its registers.

Clock report
------------

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  1.872  mean  2.111  max  2.297  skew  0.425
   CLOCK gclk func  slow srams     sinks    15  min  1.872  mean  1.972  max  2.185  skew  0.313
   CLOCK gclk func  typ  all       sinks  7106  min  1.191  mean  1.336  max  1.451  skew  0.260
   CLOCK gclk func  fast all       sinks  7106  min  0.804  mean  0.900  max  0.970  skew  0.166
   CLOCK fclk func  slow all       sinks   285  min  0.747  mean  0.768  max  0.791  skew  0.045
   CLOCK PASS

The shift mode gave the same figures. The target's exit status was 2, from the sign-off run's
``rebuilt`` failure alone. Density and the kit's stricter antenna deck were not checked.
