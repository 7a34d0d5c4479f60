Rev B flow on a stand-in base
=============================

Rev B is the base netlist of erodium_bin fitted to an outline of the same width and a core
4% lower, with only buffering and sizing changed. ``make revb-route`` (``flow/revb.mk``)
built it from the latest routed base layout (``build/flow3``, not signed off), given as
``REVB_BASE``, in the work folder ``build/flow_revb``. Floorplan, placement, global route,
detailed routing and finishing passed, and sign-off's logic, layout and slack checks passed
on the final database. The clock report failed on skew (0.66 ns, limit 0.6 ns), and sign-off
failed on electrical (4 slew and 7 capacitance misses).

1. Flow
-------

The Rev B targets run the project's own stages with the Rev B settings, so every hook and
check of the base applies. The targets are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``revb-synth``
     - start netlist from ``$(REVB_BASE)/6_final.odb`` (``flow/revb_netlist.tcl``), copied in by
       ``SYNTH_NETLIST_FILES``
   * - ``revb-floorplan``
     - floorplan at ``BLOCK_HEIGHT_SCALE=0.96`` and the base core size, then the pin check
   * - ``revb-place``
     - placement with ``flow/revb_chains.tcl`` in place of ``flow/scan_stitch.tcl``, then the
       placement and floorplan checks
   * - ``revb-cts``, ``revb-route``, ``revb-finish``
     - the base's tree, route, ECO and finishing stages
   * - ``revb-pins``, ``revb-pins-faults``
     - pin check against the base, and the same check on two faulted layouts
   * - ``revb-clock``
     - ``flow/clock_report.tcl`` on the global route
   * - ``signoff-revb``
     - clean build, pin, floorplan and clock checks, and ``signoff run`` of
       ``signoff/erodium_bin_revb.toml``

The start netlist keeps the base's scan flops, tie cells, clock gates and chain order.
Fill and antenna cells, the tree's dummy loads and every buffer or delay cell with a flow
name were removed, and the 14 clock gate clones of the base tree were merged back into
their gates:

.. code-block:: text

   [INFO RSZ-0026] Removed 10531 buffers.
   [INFO FLW-0951] base 247423 cells: 181532 physical, 432 dummy loads, 14 gate clones, 10531 buffers removed, 54914 left; 7378 scan flops in 8 chains, 9024 tie cells; 10 tree nets renamed

Three faults were found and mended on the way (commits 1405c35, b04c4da and e376bee):

1. A netlist read back from Verilog keeps ``u_a/b`` as one escaped name (``u_a\/b`` in the
   database). The chain hook compared database names and failed on the first flop. Chains
   are now compared by their Verilog names, and ``[frozen]`` starts from the base's
   ``6_final.v``, whose names equal Rev B's.
2. Removing a buffer keeps one of its nets, so ten gated roots kept names such as
   ``clock_local_1_net``, which ``post_cts.tcl`` creates again for its own buffers. These
   nets now take the suffix ``_base``.
3. The scan enables are connected from the start, unlike in the base, where they are
   stitched after global placement. Timing-driven global placement therefore buffered
   ``scan_en`` in every round and left chains of up to 94 buffers to a flop, against 4 to 11
   in the base. The chain hook removes that tree (1,131 buffers), and ``repair_design`` builds
   it again, 4 to 11 levels deep as in the base.

2. Floorplan and placement
--------------------------

The floorplan kept the base width and took 440 rows instead of 458. That removes 3.93% of
the height, short of the 4% that Rev B gives up, because floorplan.tcl rounded to the nearest
row. It now rounds Rev B's height down (439 rows, 4.15%), and the pin check holds it to that;
the trial below predates the change:

.. code-block:: text

   [INFO FLW-0903] cells 877885 um2, macros 1539640 um2, core 2769.12 x 1663.20 um, starting utilization 52.5%
   [INFO FLW-0917] north gaps 103.9 um, N1/N2 channel 165.10 um, N2/N3 halo 14.32 um, lane channel 423.8 um
   [INFO FLW-0963] scan chain 0: 1013 flops as in the base
   [INFO FLW-0965] 1131 scan enable buffers removed below net17995

The north band (rows N1 to N3) moved down with the north edge, since the edge banks feed
the north read port where the rows were removed, and the upper stack SRAM kept its distance
to N3. The tile tables and the lower stack SRAM kept their places, so the lane channel takes
the 68.04 um of height and the 3.96 um that the N1/N2 channel gained on the route grid. The table compares the channels and the utilization of the two layouts, measured
with ``flow/revb_channels.tcl`` and with the formula of ``flow/check_floorplan.tcl`` (cells,
tree and repair buffers and SRAMs over the core). Lane channel density is the cell area
between the two stack SRAMs, inside their halo and across their width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``build/flow3``)
     - Rev B
   * - Core (um)
     - 2,769.12 x 1,731.24
     - 2,769.12 x 1,663.20
   * - North gaps (um)
     - 104.00
     - 104.00
   * - N1/N2 channel, N2/N3 halo (um)
     - 161.14, 14.32
     - 165.10, 14.32
   * - N3 to upper stack SRAM, lower stack SRAM to tile tables (um)
     - 158.84, 61.43
     - 158.84, 61.43
   * - Lane channel (um)
     - 495.80
     - 423.80
   * - Lane channel density, placement / after the tree
     - 48.4% / 51.5%
     - 49.9% / 53.1%
   * - Utilization, placement / after the tree / global route
     - 51.4% / 52.8% / 53.1%
     - 53.5% / 55.0% / 55.1%

Rev B's utilization is the base's divided by 0.96 within 0.3 points, and lands at 55.1% at
global route. Both placement checks passed (``check_floorplan.tcl``: ``core 2769.1 x
1663.2 um, ratio 1.665, utilization 53.5% (start 52.1%)``, ``CHECK PASS``). Setup slack
after placement repair was +0.415 ns.

3. Pins
-------

``flow/check_pins_revb.tcl`` compares the Rev B database with the base's: the same signal
ports, each on the same edge and layer, west, south and east pins in the same place, north
pins at the same x and size on the new edge and in the same order, and the outline
(origin, width and north margin equal, core height 96% of the base's to the nearest row).
On the Rev B floorplan it printed:

.. code-block:: text

   core height 1663.20 um, base 1731.24 um, planned 1661.99 um
   pins compared: south 90, east 20, north 78, west 146
   CHECK PASS

``make revb-pins-faults`` writes two faulted copies of the Rev B floorplan with
``flow/revb_bad_pins.tcl`` and runs the check on each. It failed on both:

.. code-block:: text

   north_order (rd_data[0] and rd_data[1] swapped)
   FAIL: north port rd_data[0] at x 911.420 um, base 909.500 um
   FAIL: north port rd_data[1] at x 909.500 um, base 911.420 um
   FAIL: north pin 0 from the west is rd_data[1], base rd_data[0]
   CHECK FAIL (3)

   west_moved (seg_data[0] 2.1 um north)
   FAIL: west port seg_data[0] at (0.000, 261.980) um, base (0.000, 259.880) um
   CHECK FAIL (1)

The chain hook was seen to fail on a chain list with two flops swapped and on a layout
with one scan enable moved to a logic net (``FLW-0962``, ``FLW-0964``).

4. Clock tree and global route
------------------------------

The tree stage measured the registers at global route in its own session, and global
routing ended without overflow before and after antenna repair:

.. code-block:: text

   [INFO FLW-0928] global route pass 2: root target 2.047 ns, registers 1.897 to 2.197 ns, mean 2.061 ns, 25 buffers added and 12 removed on 36 branches
   [INFO RSZ-0032] Inserted 1411 hold buffers.
   ROUTE overflow global 0 in 0 gcells
   ROUTE overflow antenna 0 in 0 gcells

Setup slack at global route was +0.05 ns after repair. ``make revb-clock`` ran
``flow/clock_report.tcl`` on ``5_1_grt.odb`` (placement parasitics, since no SPEF was given)
and failed on skew. The base's global route gave, with the same script and parasitics:

.. list-table::
   :header-rows: 1

   * - gclk at slow, func (ns)
     - Base (``build/flow3``)
     - Rev B
   * - Insertion min / mean / max, all sinks
     - 1.988 / 2.292 / 2.554
     - 2.051 / 2.384 / 2.711
   * - Skew, all sinks / registers / SRAMs
     - 0.566 / 0.443 / 0.408
     - 0.660 / 0.578 / 0.542
   * - Verdict
     - ``CLOCK PASS``
     - ``CLOCK FAIL``

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  2.051  mean  2.384  max  2.711  skew  0.660
   FAIL: func: gclk skew 0.660 ns at slow exceeds 0.600 ns
   SLEW  gclk func  typ  clock pins worst 0.050 ns, tree pins worst 0.577 ns (clock_delay_145/A), limit 0.150 ns

The insertion cap of 3.0 ns holds, but the skew limit of 0.6 ns does not, so Rev B does not
yet meet every target of the base at this stage. The cause was not investigated.

Detailed routing with the post-route ECO of ``flow/route_eco.tcl`` took 55:45 on four
threads and ended clean after two ECO rounds. Its figures are the flow's, read on
extracted parasitics:

.. code-block:: text

   ECO round1  setup -0.411 ns, hold slow -0.100 ns, hold fast -0.070 ns, slew 14, capacitance 17
   ECO round2  setup 0.093 ns, hold slow 0.121 ns, hold fast 0.058 ns, slew 4, capacitance 8
   ECO after   setup 0.093 ns, hold slow 0.121 ns, hold fast 0.020 ns, slew 4, capacitance 7

The routed database (``5_route.odb``) has 55.2% utilization by the same formula, against
53.3% for the stand-in base, and the pin check passed on it as on the floorplan.

5. Sign-off trial
-----------------

``signoff/erodium_bin_revb.toml`` includes the locked limits, names the Rev B work folder
in ``[files]``, the base's synthesized netlist as ``files.synth`` and its final netlist as
the ``[frozen]`` start with ``keep = ["logic"]``, and carries the base's modes, macros,
crossings and structure entries. Its ``[power]`` feed points were written by ``make
feed-points-revb`` on the Rev B floorplan (586 points, against 659 on the base outline).
``signoff validate`` accepted it. ``signoff run -j 4 --only frozen,equiv`` passed on the
global route (``-D stage=5_1_grt``, ``build/signoff/revb_grt_trial``) and on the routed
database (``-D stage=5_route``, ``build/signoff/revb_route_trial``):

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 34 s
   SIGNOFF PARTIAL erodium_bin_revb (not signed off): 2 passed

On the routed database ``frozen`` counted 17,672 cells added, 18,419 removed and 351
resized against the base's final netlist, and ``equiv`` proved 7,379 registers and 104
outputs against the base's synthesized netlist.

On the final database (``6_final.odb``, finished with ORFS's ``finish`` target), the pin
check and ``check_floorplan.tcl`` passed (``utilization 55.2% (start 52.1%)``,
``CHECK PASS``). ``signoff run -j 4`` with the checks below (``build/signoff/revb_final_trial``)
ended as follows:

.. code-block:: text

   PASS  placement, frozen, equiv, antenna, parasitics, slack, corners, routing, clocks
   FAIL  electrical   slew: 4 pins over at slow; worst u_edge_store/u_bank0/u_sram/A_ADDR[8]
                      0.7223 ns (at most 0.5952); capacitance: 7 pins over at slow, worst
                      u_append_even/edge_wr_data[47]$_DFF_P_/Q 314.1 fF (at most 300)
   figures: setup_slack_ns=0.093308 hold_slack_ns=0.036472 die_area_um2=4.7024e+06

The base's layout has 4 slew and 4 capacitance misses of the same kind on its pending list.
``make signoff-revb-clock`` on that run's parasitics also failed on skew:

.. code-block:: text

   CLOCK gclk func  slow all       sinks  7106  min  1.846  mean  2.061  max  2.508  skew  0.662
   CLOCK gclk func  slow registers sinks  7091  min  1.874  mean  2.061  max  2.508  skew  0.635
   FAIL: func: gclk skew 0.662 ns at slow exceeds 0.600 ns

The base's final layout read 0.719 ns with the same script, so Rev B is no worse than the
base but does not meet the skew limit either.

6. Not run
----------

The run stopped before the end of the flow, and the following were not checked:

- ``make signoff-revb`` as a whole, and the sign-off checks not listed above (among them
  DRC, LVS, power, drop, structure, crossings, sdc and gatesim)
- the finishing stage ran from ORFS's own target, not from ``make revb-finish``, because the
  last change to the chain hook (a guard that adds no step) came after placement and would
  have rebuilt the layout
- the scan flush (``make scan-sim``) on a Rev B database
- the real base, which will come from a clean build; the stand-in base is not signed off
