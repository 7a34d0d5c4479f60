Clean make signoff of commit 1712385
====================================

``make signoff`` ran in a fresh clone of commit 1712385 with an empty build folder; its
synthesis database is dated 06:11 UTC. Commit 1712385 holds the flow of the Rev B fixes (trunk at minimum width,
delay cells out of the design repair, a fourth repair round, a plain repeat of the clock route
after GRT-0183). The commits after it up to the release change only documents, run records,
views and the Rev B sign-off configuration, so this build is the base layout of the present
flow.

The build, the views and the sign-off extraction ended. The sign-off run inside ``make signoff``
failed ``rebuilt`` (the committed Liberty came from the layout of commit 1b350f0, for example
the slow setup arc of ahb_hready 2.107 ns against 2.151 ns) and was stopped while its DRC ran,
when the machine's session ended, so it gave no verdict. The clone was then brought to commit
ee4222f with ``git pull`` (no flow file changed), the Liberty files that its views step had
built were copied to views/base, and the steps after the build were run again on the same build
folder with ``make -k signoff-run signoff-scan signoff-xcheck signoff-clock signoff-floorplan
JOBS=6``, from 08:22 to 09:24 UTC, with exit status 0. The flow stages were not run again.

Build
-----

The post-route repair stage ended in its second round:

.. code-block:: text

   ECO round1  setup -1.713 ns, hold slow 0.050 ns, hold fast -0.022 ns, slew 37, capacitance 26, gclk 1.811 to 2.308 ns, skew 0.496 ns
   ECO round2  setup 0.200 ns, hold slow 0.184 ns, hold fast 0.033 ns, slew 0, capacitance 0, gclk 1.955 to 2.337 ns, skew 0.382 ns

The chain correction of the first round added 98 cells and removed 2 on 99 branches; the design
repair of that round sized up 32 drivers and buffered 34. The views step ended ``VIEWS PASS``
(LEF 336 pins against 336 layout pins, Liberty 334 pins against 334 netlist ports at each
corner). Its LEF equals the committed one; its Liberty files are committed under views/base.

Sign-off
--------

The sign-off run (``signoff run signoff/erodium_bin.toml -j 6 --record``) ended as follows:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  lvs          13 of 13 items passed, 661 s
   PASS  drc          3 of 3 items passed, 2997 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_steps_per_lane_cycle=1 bench_entries_per_cycle=2 bench_cycles=8508 synth_cells=49684 die_area_um2=4.8981e+06 core_area_um2=4.7998e+06 cell_area_um2=1.0306e+06 wire_length_um=3.5789e+06 power_mw=43.724 period_ns=8.695 setup_slack_ns=0.18479 hold_slack_ns=0.036718 timed_endpoints=32529 exceptions=13 excepted_endpoints=874 max_delays_ns=8.695
   SIGNOFF PASS erodium_bin: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed as well. frozen, levels and faults had nothing to judge. The IR drop
was 0.133% (1.59 mV) on VDD and 0.151% (1.82 mV) on VSS at 43.72 mW, with 325 and 333 feed
points; 67,629 cells placed, 53.5% utilization by sign-off's count. DRC did not check density,
and the SRAMs are black boxes in DRC and LVS. The base rows of runs/signoff.csv are the ones
this run wrote.

Project scripts
---------------

.. code-block:: text

   SCAN PASS (93 s)
   xcheck: 2210 samples, 0 unknown
   XCHECK PASS
   CLOCK gclk func  slow all       sinks  7106  min  1.955  mean  2.096  max  2.337  skew  0.382
   CLOCK gclk func  slow srams     sinks    15  min  1.955  mean  2.043  max  2.198  skew  0.242
   CLOCK gclk func  typ  all       sinks  7106  min  1.234  mean  1.328  max  1.493  skew  0.260
   CLOCK gclk func  fast all       sinks  7106  min  0.824  mean  0.894  max  1.014  skew  0.190
   CLOCK fclk func  slow all       sinks   285  min  0.748  mean  0.769  max  0.789  skew  0.041
   CLOCK PASS
   core 2772.5 x 1731.2 um, ratio 1.601, utilization 53.5% (start 50.0%)
   lane channel 495.8 um
   CHECK PASS

The shift mode gave the same clock figures as func. runs/routed_base.png is the picture of this
run's GDS, written by ``make route-image``.

Not checked
-----------

The kit's stricter antenna deck and DRC density were not run.
