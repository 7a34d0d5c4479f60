Second clean sign-off run and the clock route fault
===================================================

The second clean ``make signoff`` started from an empty build folder at commit 1c1b584,
which holds every fix of the closure work: frst_n as the AHB-Lite reset, the narrowed
carry-save registers and the register naming of synthesis, the SRAM pin buffers, the new
clock tree and the post-route repair that holds clock nets. Synthesis gave 49,697 cells and
the floorplan a core of 2772.48 x 1731.24 um. Placement passed its checks. The tree stage
then stopped in the global route that flow/post_cts.tcl runs to balance the branches:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_u_edge_store\/u_clock_gate_odd.gated_clk
   [ERROR GRT-0183] Net gclk_trunk_east_net: heap underflow during 3D maze routing.
   Error: cts.tcl, 90 GRT-0183

Every later step of ``make signoff`` ran and failed for want of a database, as it should:
sign-off ended SIGNOFF FAIL with lock, design, size, bench, coverage and mutants passing, and
the clock report and scan flush each failed on the missing database.

Cause and fix
-------------

GRT-0183 is a fault of the global router on a net with a non-default rule, after congestion
has made it drop the rule of other nets. It came with the 425 branch nets that now carry the
double-spacing rule, on a placement that also holds the 1,587 SRAM pin buffers. Both were
tried from the run's own placement, each with the tree stage and global route in a work
folder of its own (4 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage
     - gclk at global route, slow (ns)
   * - A: route repeated without the trunk rule once GRT-0183 stops it
     - passes, ``FLW-0929 ... rule clock_trunk taken off 9 nets, route repeated``
     - insertion 2.347, skew 0.454 (func), 0.493 (shift)
   * - B: no branch rule
     - passes at the first try
     - insertion 2.361, skew 0.747 (func), SRAM pins from 1.614 ns

B misses the skew limit at global route already, so the branch rule stays. flow/post_cts.tcl
now catches GRT-0183 in its clock route, takes the trunk rule off and routes again, and if the
fault comes back takes the branch rule off as well (commit 7ef9198). The run of trial A is
the committed flow.

Route, finish and sign-off of trial A
-------------------------------------

Trial A went on through detailed routing, the post-route repair and the finish stage with the
committed scripts (ORFS do-route, do-finish and do-gds in its work folder), then through
sign-off with a copy of the configuration that names its work folder. The build is therefore
split in stages and is not a clean ``make signoff``; no run record was written from it.

.. code-block:: text

   ECO clock nets held 2099, buffers 2489, fixed sizes sg13g2_slgcp_* sg13g2_sdfrbpq_*
   ECO round1  setup 0.391 ns, hold slow -0.196 ns, hold fast -0.245 ns, slew 44, capacitance 21
   ECO round2  setup -0.546 ns, hold slow 0.175 ns, hold fast 0.060 ns, slew 0, capacitance 6
   ECO after   setup 0.369 ns, hold slow 0.164 ns, hold fast 0.080 ns, slew 0, capacitance 6

Sign-off, checks other than the decks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv, gatesim, crossings, structure, placement, routing, antenna, grid, macros,
         parasitics, corners, clocks, sdc, constrained, exceptions, power, size, bench,
         coverage, mutants, goals, lock, design
   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_append_odd/edge_wr_data[10]$_DFF_P_/Q 379.9 fF (at most 300)
   ERROR ir           error drop/VDD: power.sources: ['TopMetal1', 1394.54, 100.0] lies on no wire of VDD

The core is 3.36 um wider than in the first clean run, so the short VDD pin piece above gclk
moved and one feed point of the table missed it. ``make feed-points`` was run on this
floorplan, the table in the configuration replaced, and ``ir`` and ``power`` run again: both
pass, with an IR drop of 0.16% (1.92 mV) at 43.75 mW. The decks ran on the GDS: ``PASS  drc  3 of 3 items passed, 3768 s`` and
``PASS  lvs  13 of 13 items passed, 824 s``.

The project's scripts on the final database: scan flush ``SCAN PASS (93 s)``, floorplan check
``CHECK PASS``, four-state check passed in CI. The clock report failed on skew:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  1.795  mean  2.063  max  2.450  skew  0.655
   SLEW  gclk func  typ  clock pins worst 0.106 ns, tree pins worst 0.745 ns (gclk_sram_feed_7/A), limit 0.150 ns
   FAIL: func: gclk skew 0.655 ns at slow exceeds 0.600 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout (runs/route_rerun.rst)
     - Trial A
   * - Setup and hold, sign-off (ns)
     - met, hold +0.046 fast
     - +0.369, hold +0.056
   * - Slew and capacitance misses at slow
     - 4 and 4, on SRAM pins
     - 0 and 6, on write-data flops of u_append_odd
   * - gclk insertion and skew at slow (ns)
     - 2.437 and 0.719
     - 2.450 and 0.655
   * - Power and IR drop
     - 46.5 mW, 0.24%
     - 43.75 mW, 0.16%
   * - rtl proof
     - 192 registers unproved
     - pass

Open after this run
-------------------

The SRAM pin misses are gone, but the buffers moved the load onto the odd append pipeline's
write-data flops, each of which now drives one buffer at each of four banks, and the repair
left six of those nets over 300 fF. The skew fell from 0.719 to 0.655 ns but still misses
0.6 ns. It grew from 0.454 ns at global route, the trunk ran at minimum width after the
workaround, and the feed of the east SRAM group has a 0.745 ns input slew. Neither cause has
been traced further. Not run: a clean ``make signoff`` of this commit, and the record.
