First clean sign-off run
========================

``make signoff`` ran from an empty work folder on commit 6804828 (RTL of commit 1d89285)
from 10:05 to about 12:45. It built the design to GDS, ran ``signoff run`` with every check in
both modes, then the scan flush, the four-state check, the clock report and the floorplan
check. The verdict is SIGNOFF FAIL, so the design is **not signed off**. Every miss is in
signoff/pending. An earlier start of the same target at 09:39 stopped at global route
because the overflow check in ``route.tcl`` read an intermediate report (1 overflow that the
stage itself rerouted). The check was rewritten, and the run was started again.

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, placement, grid, coverage,
         antenna, parasitics, corners, constrained, exceptions, clocks, sdc, power, gatesim,
         macros, routing, mutants, ir, lvs, drc, goals
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 12 pins over; worst u_edge_store/u_bank1/u_sram/A_ADDR[2]
              0.8751 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire28094/X 398.9 fF (at most 300)
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.57682 ns, u_list_reader/state[1]$_DFF_PN0_/Q to
              u_edge_store/u_bank2/u_sram/A_ADDR[2]; 1 of 15658 endpoints miss
   FAIL  rtl          5 of 6 items passed
         fail registers: 192 of 7357 registers' next states differ from the RTL:
              u_affine_transform.stage1_carry[0][10], ...
   ERROR record       runs/signoff.csv has no row for erodium_bin
   SIGNOFF FAIL erodium_bin (not signed off): 26 passed; failed: rtl, slack, electrical, record

The project's own scripts gave:

.. code-block:: text

   SCAN PASS (84 s)                 8 chains, 7 of 1013 flops and 1 of 287
   XCHECK PASS                      1796 samples, 0 unknown
   CHECK PASS                       floorplan check on 6_final.odb
   CLOCK FAIL                       see below

Figures
-------

The following table gives the run's main figures (sign-off's, unless the row says otherwise).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - -0.577 / +2.054 / +2.986
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.174 / +0.115 / +0.046
   * - Lane stage S0 to S1, worst setup slack at slow (ns)
     - +1.380 (s0_curve[92] to s1_curve[59])
   * - Synthesized cells, placed cells
     - 49,461 and 66,088
   * - Cell area, core area (um2)
     - 1,012,829 and 4,794,011
   * - Power on the workload (mW)
     - 46.47 (clock 15.27, SRAMs 4.23)
   * - IR drop
     - 0.24% (2.9 mV), at 325 VDD and 333 VSS feed points
   * - Wire length, vias
     - 3,519,992 um, 401,126
   * - Router violations, DRC, LVS
     - 0, pass, pass
   * - Mutants, control mutants
     - 93.3%, 95.0%
   * - Coverage, lines and branches
     - 99.38%, 98.65%
   * - Run time: synthesis to global route, detailed route with repair, sign-off run
     - 22 min, 44 min, 55 min for DRC alone

Causes
------

The setup miss and most slew and capacitance misses come from the second round of the
post-route repair (runs/route_eco.rst). The first round took setup from -0.870 to +0.186 ns
and hold from -0.127 to +0.060 ns at fast. The second round, on 15 cells, strung two
sg13g2_buf_1 repeaters along the 400 fF address net of bank 2 (0.72 and 2.0 ns), which the
resizer had sized without the net's wire. The same net carries two hold delay cells for the
bank's 0.72 ns address hold:

.. code-block:: text

   6  398.8966    2.5090    2.0061    8.6457 ^ wire28094/X (sg13g2_buf_1)
   1   16.7140    0.1295    0.7371   11.3258 v u_edge_store/u_bank2/hold27097/X (sg13g2_dlygate4sd3_1)
                                      -0.5768   slack (VIOLATED)

The repair now leaves out buf_1 and buf_2. A run of the route stage with that change started
from this build's global-route database, and its result was not known when this record was
written.

The ``rtl`` proof pairs registers by name. Synthesis writes the unpacked arrays of
affine_transform under flattened names (``assembly[0][32]`` for ``assembly[1][0]``), which
leaves 163 registers unmatched and 29 bits of ``stage1_carry[0]`` compared with the wrong
RTL bits. It has not yet been settled whether the netlist or the pairing is wrong. The bench
passes on the synthesized and the final netlist (``gatesim``), and the final netlist is
proved equal to the synthesized one (``equiv``).

The clock report first failed on antenna diodes on clock nets, which it took for sinks (a
skew of 2.018 ns from a diode at 0.434 ns, a fanout of 15 and a clock-pin slew of 0.430 ns).
With diodes left out, as sign-off counts them, it reads:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  1.720  mean  1.915  max  2.452  skew  0.732
   CLOCK gclk func  slow srams     sinks    15  min  1.817  mean  2.011  max  2.220  skew  0.403
   FAIL: func: gclk skew 0.732 ns at slow exceeds 0.600 ns

Insertion (2.452 ns) is within 3.0 ns, and skew is 0.13 ns over its limit. The late sinks
were not identified in this session.

Not checked
-----------

DRC density was not checked by the deck (sign-off's note). The strict antenna deck of the
kit was not run. The SRAMs are black boxes in DRC and LVS. The ``record`` check had no
earlier figures to compare with, and the target now writes them with ``--record``.
