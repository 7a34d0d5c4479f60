Stage-split sign-off with the post-route repair as a stage of its own
====================================================================

This run is **not a clean make signoff**. It carries the stage-split run of commit 7ef9198
(runs/signoff_clean2.rst, trial A) on from its routed database before the post-route repair,
with the repair of commit 7df51d5 (``flow/route_eco.tcl``, ``flow/clock_route.tcl``), and signs
off the result with a copy of the sign-off configuration whose [files] point at this work
folder. Every stage before routing is the same as in the clean runs of commits 2ae11c6 and
c92509d: their first repair round printed exactly the figures of this one (setup 0.391 ns,
hold -0.196 / -0.245 ns, 44 slew and 21 capacitance misses, gclk 1.801 to 2.462 ns), and
both then stopped with signal 11 in the router (runs/route_clock_balance.rst).

Steps
-----

1. The repair: ``make run`` in the flow with a script that loads ``5_2_route_unrepaired.odb``
   and sources ``flow/route_eco.tcl`` (six threads; ``flow/route_eco_stage.tcl`` does the same
   in ``make route`` with eight).
2. ORFS ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` in the same folder.
3. ``signoff run`` with every check except drc and lvs (-j 7), and drc and lvs in a run of
   their own (-j 8), both on the copied configuration.
4. The project's scripts as ``make signoff`` runs them: ``signoff-clock``, ``signoff-floorplan``
   and ``scan-sim`` on the final database.

Repair
------

.. code-block:: text

   ECO round1  setup 0.391 ns, hold slow -0.196 ns, hold fast -0.245 ns, slew 44, capacitance 21, gclk 1.801 to 2.462 ns, skew 0.661 ns
   ECO round 1 drivers sized up 33, buffered 27
   ECO round2  setup -0.668 ns, hold slow 0.148 ns, hold fast -0.023 ns, slew 0, capacitance 2, gclk 1.902 to 2.354 ns, skew 0.452 ns
   ECO round 2 drivers sized up 0, buffered 1
   ECO round3  setup 0.174 ns, hold slow 0.100 ns, hold fast -0.025 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns
   [INFO DRT-0199]   Number of violations = 0.
   ECO after   setup 0.170 ns, hold slow 0.188 ns, hold fast 0.080 ns, slew 0, capacitance 0, gclk 2.011 to 2.410 ns, skew 0.400 ns

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 253 s
   FAIL  electrical   19 of 20 items passed, 251 s
           fail pending/capacitance/*: nothing fails under the pending row erodium_bin:electrical:capacitance/*: remove the row
   PASS  rtl          6 of 6 items passed, 370 s
   PASS  ir           2 of 2 items passed, 593 s
   SIGNOFF FAIL erodium_bin (not signed off): 26 passed; failed: electrical; not applicable: frozen; not run: drc, lvs, rebuilt, levels, faults, record

The only failure is the stale pending row of the six capacitance misses: no slew,
capacitance or fanout miss is left, and the row has been removed. Passing besides: lock,
design, size, structure, equiv, crossings, bench, placement, coverage, antenna, grid,
parasitics, corners, routing, macros, gatesim, constrained, clocks, exceptions, sdc, power,
mutants, goals. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, slow)
     - +0.261 ns (shift: +7.387 ns)
   * - Hold slack, worst (fast, both modes)
     - +0.072 ns
   * - Clock skew (sign-off's own figure), latency
     - 0.381 ns, 2.075 ns
   * - Placed cells, cell area, utilization with macros
     - 68,094; 1,037,690 um2; 53.7%
   * - Die
     - 2792.64 x 1753.92 um, 4,898,067 um2
   * - Power, IR drop
     - 43.90 mW, 0.16% (1.94 mV)
   * - Router violations
     - 0

The project's clock report on sign-off's parasitics (``signoff-clock``) ended ``CLOCK PASS``
in both modes:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  2.011  mean  2.179  max  2.410  skew  0.400
   CLOCK gclk func  slow srams     sinks    15  min  2.059  mean  2.157  max  2.317  skew  0.258
   CLOCK gclk func  typ  all       sinks  7106  min  1.275  mean  1.387  max  1.561  skew  0.286
   CLOCK gclk func  fast all       sinks  7106  min  0.839  mean  0.934  max  1.115  skew  0.275
   SLEW  gclk func  typ  clock pins worst 0.102 ns, tree pins worst 0.669 ns (gclk_sram_feed_7/A), limit 0.150 ns
   CLOCK fclk func  slow all       sinks   285  min  0.744  mean  0.766  max  0.793  skew  0.048
   CLOCK PASS

Shift mode gave the same gclk figures. The floorplan check on the final database ended
``CHECK PASS``, and the scan flush shifted all eight chains in order (seven gclk chains of
1,013 flops, one fclk chain of 285):

.. code-block:: text

   7          285   fclk    shifts in order
   SCAN PASS (86 s)

LVS, in the decks' run of its own:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 806 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

DRC, in the same run as LVS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3725 s
           note: density was not checked

Views
-----

``make views`` on this database (four jobs) built the GDS, LEF, netlist, Liberty and SPEF of
each corner, both SDCs and the clock table. Its read-back check ended ``VIEWS FAIL`` with one
failure: "the sign-off run in build/signoff/ecoT did not judge .../6_final.odb". The check
looks for the database's digest among the inputs of sign-off's report, and a configuration
that names the database by an absolute path outside the project, as this copy does, gets no
such entry. Every other item passed: LEF 336 pins against the layout's 336, obstructions on
Metal1 to Metal5 and TopMetal1; Liberty 334 pins against 334 netlist ports at each corner;
every sampled arc within 0.01% of the block's own timing. It also noted 526 drivers without
parasitics at each corner, which was not traced. The views were not committed: they must come
from the clean run.

Open and not done
-----------------

- This is a stage-split run, so runs/signoff.csv was not written and the design is not signed
  off. A clean ``make signoff`` of commit 7df51d5 was started and had not ended when this
  record was written.
- The slowest tree pin is still the input of gclk_sram_feed_7 (0.669 ns at typical), at the
  end of the east half buffer's long wire to the feed of edge banks 1 and 4. It is not a clock
  pin and is shown, not judged.
- The repair's first round adds 105 delay cells to the tree; the gclk insertion rose from
  2.450 ns to 2.410 ns at most (the latest sinks came down) while the earliest went from
  1.795 ns to 2.011 ns.
