Route stage again with the stronger repair buffers
==================================================

The post-route repair of the first clean sign-off run (runs/signoff_first.rst) left one setup
miss of -0.577 ns, made by sg13g2_buf_1 repeaters that its second round put on a bank address
net. flow/route_eco.tcl now leaves out sg13g2_buf_1 and buf_2 (commit 5457435). The route
and finish stages ran again from that run's global-route database, in a copy of its work
folder (``build/flow3``), with the committed scripts. Everything before detailed routing is
the first run's, so this is not a clean build.

.. code-block:: text

   ECO round1  setup -0.870 ns, hold slow -0.084 ns, hold fast -0.127 ns, slew 21, capacitance 15
   ECO round 1 new or resized cells 350
   ECO round2  setup 0.119 ns, hold slow 0.174 ns, hold fast 0.064 ns, slew 4, capacitance 4
   ECO round 2 new or resized cells 10
   ECO after   setup 0.097 ns, hold slow 0.174 ns, hold fast 0.080 ns, slew 4, capacitance 4

``signoff run`` was given a copy of the configuration that names this work folder, with the
checks that the layout decides, then the decks in a second run:

.. code-block:: text

   PASS  placement, structure, equiv, antenna, grid, parasitics, corners, gatesim, routing,
         power, clocks, ir
   OPEN  electrical   slew: 4 pins over at slow; worst u_edge_store/u_bank3/u_sram/A_ADDR[2]
                      0.7036 ns (at most 0.5952); capacitance: 4 pins over at slow, 1 at typical
   FAIL  slack        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row

Setup and hold are met in both modes at every corner, so the pending row for setup was
removed. The table compares the two layouts (sign-off's figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - First clean run
     - Route stage again
   * - Setup, func, slow (ns)
     - -0.577
     - met
   * - Slew and capacitance misses at slow
     - 12 and 6
     - 4 and 4
   * - gclk insertion and skew at slow (ns), clock report
     - 2.452 and 0.732
     - 2.437 and 0.719

The scan flush passed on this layout's final database (``SCAN PASS (73 s)``, eight chains
shifting in order), and the clock report failed on skew only:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  1.718  mean  1.914  max  2.437  skew  0.719
   FAIL: func: gclk skew 0.719 ns at slow exceeds 0.600 ns

The second run, on the decks and the netlist checks, ended as follows:

.. code-block:: text

   PASS  size, crossings, macros, constrained, exceptions, sdc
   OPEN  rtl          fail registers: 192 of 7357 registers' next states differ from the RTL
   PASS  lvs          13 of 13 items passed, 675 s
   PASS  drc          3 of 3 items passed, 3409 s (density was not checked)

Not run on this layout: lock, design, bench, coverage, mutants and the run record, which do
not depend on it.
