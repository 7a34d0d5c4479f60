Repair after detailed routing
=============================

The first routed layout (runs/route_first.rst, runs/signoff_trial.rst) missed setup by
0.276 ns, hold by up to 0.094 ns and had 56 slew and 41 capacitance misses at sign-off,
although the flow's final report showed setup met. ``flow/route_eco.tcl`` was written as
the hook after detailed routing to repair those misses on extracted parasitics. Its trials
ran on a copy of that layout's routed database (``build/eco_test``), with the committed
script at each step.

Calibration
-----------

Sign-off extracts with the kit's nominal rules and scales the capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. OpenRCX in the flow, with the same scaling applied
by ``adjust_rc``, gave sign-off's figures on the first route, while the nominal extraction
read setup as met:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Slew misses
     - Capacitance misses
   * - OpenRCX, nominal
     - +0.295
     - -0.021
     - -0.136
     - 22
     - 21
   * - OpenRCX, scaled 1.12 and 0.88
     - -0.276
     - -0.016
     - -0.085
     - 56
     - 42
   * - Sign-off
     - -0.276
     - -0.016
     - -0.094
     - 56
     - 41

Trials
------

The first trial extracted in the repair session. Extraction changes the database's wires,
and the ECO's detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2219.62, 1551.37) end=(2220, 1550.64), layer Metal2 on net u_edge_store/u_bank2/net26215

Extraction now runs in a session of its own (``flow/extract.tcl``) on a database written
for it. The second trial put antenna diodes on the global route of the changed nets before
detailed routing. One diode took a neighbour's pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_edge_store/gen_input\[0\].data\[63\]$_DFFE_PP_/SCD does not have access point

The script now lets the detailed router repair antennas after its route, for up to five
rounds. The third trial ran one round of repair:

.. list-table::
   :header-rows: 1

   * - Figure (scaled parasitics)
     - Before
     - After one round
   * - Setup, slow (ns)
     - -0.276
     - +0.211
   * - Hold, slow and fast (ns)
     - -0.016, -0.085
     - +0.117, +0.028
   * - Slew and capacitance misses
     - 56, 42
     - 8, 11
   * - Cells added or resized
     -
     - 434 (350 hold buffers)
   * - Nets routed again
     -
     - 562
   * - Antenna nets after each detailed route
     -
     - 21, 3, 1, 0
   * - Run time
     -
     - 19 min (6 to 8 threads)

The misses left after one round are on new cells. A repeater (sg13g2_buf_1) that the
resizer placed 235 um south of bank 4 drives two of its data pins at 1.03 ns against the
SRAM's 0.60 ns limit, an o21ai_1 north of bank 4 drives an address pin on the bank's south
edge at 0.72 ns, and SRAM data outputs see 64 to 72 fF against their 60 fF limit. The
resizer estimates a new net without wires (EST-0027), so these became visible only in the
extraction after the route. The script therefore runs a second round of the same repair on
the new extraction whenever the first leaves a miss.

First clean build
-----------------

In the first clean ``make signoff`` run (runs/signoff_first.rst) the script ran two rounds:

.. code-block:: text

   ECO round1  setup -0.870 ns, hold slow -0.084 ns, hold fast -0.127 ns, slew 21, capacitance 15
   ECO round 1 new or resized cells 351
   ECO round2  setup 0.186 ns, hold slow 0.158 ns, hold fast 0.060 ns, slew 18, capacitance 8
   ECO round 2 new or resized cells 15
   ECO after   setup -0.577 ns, hold slow 0.174 ns, hold fast 0.080 ns, slew 12, capacitance 6

Its last extraction agreed with sign-off (setup -0.577 ns, 12 slew and 6 capacitance
misses). The second round made setup worse, because the resizer put sg13g2_buf_1 repeaters on
a long bank address net that it saw without wire. The weakest two buffers are now left out of
the repair. That change was not yet judged by a whole sign-off run when this record was
written.
