SRAM pin buffers at placement
=============================

Cause
-----

The routed base layout (``build/flow3``) ended sign-off with four slew misses at slow,
all on edge-bank address inputs, and four capacitance misses at slow (one of them also at
typical), all on SRAM data outputs. Its placement, clock tree and global route are those
of the first clean build, so the misses were read on its own 3_place, 5_1_grt and
6_final databases.

Every failing address pin is driven straight by the bank's address select, an
sg13g2_o21ai_1 in the first cell rows past the halo. The gate has stayed at the same place
since detailed placement, 29 to 78 um (half perimeter) from its pin, and the library has
no larger o21ai. The resizer therefore can neither upsize it nor, as the logs show, does it
buffer the net. The first clean build's global route already had five of these pins over
the SRAM's 0.595 ns limit after its own repair, and the post-route repair left four.

Every failing data output drives one load far from the macro. Bank 3's A_DOUT[33] drives
the A1 input of a read-data mux2_1 262 um away, and A_DOUT[3], [10] and [11] of lane 0's
lower stack SRAM drive the D inputs of its stage-3 flops 230 to 250 um away. Global
routing estimated the worst of these at 54.3 fF against the 64 fF limit of the pin, and the
routed wire took it to 72.8 fF. A macro output cannot be resized.

.. list-table:: Failing pins of the base layout (sign-off, slow corner)
   :header-rows: 1

   * - Pin
     - Driver or load
     - Distance (um)
     - Sign-off
   * - u_edge_store/u_bank3/u_sram/A_ADDR[2]
     - _4814_ (sg13g2_o21ai_1)
     - 59
     - 0.704 ns
   * - u_edge_store/u_bank7/u_sram/A_ADDR[5]
     - _4772_ (sg13g2_o21ai_1)
     - 29
     - 0.640 ns
   * - u_edge_store/u_bank1/u_sram/A_ADDR[2]
     - _3759_ (sg13g2_o21ai_1)
     - 74
     - 0.620 ns
   * - u_edge_store/u_bank3/u_sram/A_ADDR[6]
     - _4806_ (sg13g2_o21ai_1)
     - 40
     - 0.598 ns
   * - u_edge_store/u_bank3/u_sram/A_DOUT[33]
     - _5026_ (sg13g2_mux2_1)
     - 262
     - 72.7 fF
   * - u_lane[0].u_flattener_lane/u_stack_lo/u_sram/A_DOUT[3]
     - s3_stack_data[3] (sg13g2_sdfrbpq_1)
     - 252
     - 66.5 fF
   * - u_lane[0].u_flattener_lane/u_stack_lo/u_sram/A_DOUT[10]
     - s3_stack_data[10] (sg13g2_sdfrbpq_1)
     - 232
     - 65.2 fF
   * - u_lane[0].u_flattener_lane/u_stack_lo/u_sram/A_DOUT[11]
     - s3_stack_data[11] (sg13g2_sdfrbpq_1)
     - 243
     - 65.0 fF

Fix
---

flow/sram_pins.tcl runs at the start of flow/place_repair.tcl, after resizing and ahead of
setup repair, so that repair sees the new delays. It finds the macros and their signal
pins by query, leaves out clock pins and pins tied to a constant, and puts a buffer at
every remaining pin:

- An output drives only an sg13g2_buf_4, which takes over all of the output's loads.
- An input net gets one sg13g2_buf_2 for each SRAM, driving only that SRAM's pins on the
  net. Other loads of the net, scan inputs among them, stay on the original driver.

Each buffer is placed 11 um out from the macro edge that holds its pin, just past the
halo, and detailed placement moves it into the first row. The short net between pin and
buffer is marked dont_touch, so that later repairs neither remove the buffer nor put hold
buffers between it and the pin. The script added 712 output and 875 input buffers. In the
new placement bank 3's A_ADDR[2] is driven from 30 um away by its buffer, and the o21ai
now drives the buffer instead.

Run
---

The placement, clock tree and route stages ran in a work folder of their own, seeded with
the base layout's results through global placement (3_3_place_gp), with
``make place``, ``make cts`` and ``make route`` at ``NUM_CORES=4``. Both placement checks
passed (``CHECK PASS`` from check_placement.tcl and check_floorplan.tcl).

At global route, after the stage's own repair, no pin is over its slew or capacitance
limit. The smallest capacitance slack of any pin is 51.5 fF, on an SRAM output that carries
12.5 fF of its 64 fF (before, 54.3 fF), and the five address pins that the base layout's global route left over 0.595 ns are driven
from their buffers. The stage's repair found fewer misses to start with:

.. code-block:: text

   base layout   [INFO RSZ-0034] Found 36 slew violations.
                 [INFO RSZ-0036] Found 56 capacitance violations.
   SRAM buffers  [INFO RSZ-0034] Found 20 slew violations.
                 [INFO RSZ-0036] Found 43 capacitance violations.

The route stage then ran with the unchanged route_eco.tcl (20 % slew and capacitance
margins). Its first count, on the extracted parasitics of the detailed route and before
any repair, covers every pin of the design:

.. code-block:: text

   base layout   ECO round1  setup -0.870 ns, hold slow -0.084 ns, hold fast -0.127 ns, slew 21, capacitance 15
                 ECO round2  setup 0.119 ns, hold slow 0.174 ns, hold fast 0.064 ns, slew 4, capacitance 4
   SRAM buffers  ECO round1  setup -0.043 ns, hold slow 0.008 ns, hold fast -0.022 ns, slew 19, capacitance 12
                 ECO round2  setup 0.203 ns, hold slow 0.156 ns, hold fast 0.064 ns, slew 0, capacitance 1

The second round's repair changed 5 cells (hold buffers) and found nothing it could repair
for the one remaining capacitance miss, so that miss will most likely stay to sign-off. It
is not known yet which pin it is.

The table compares the stages' own reports. The base layout's figures up to global route
are the first clean build's, whose databases the base layout shares.

.. list-table:: Base layout and SRAM pin buffers
   :header-rows: 1

   * - Figure
     - Base layout
     - SRAM pin buffers
   * - Setup slack after placement repair, slow (ns)
     - 0.057
     - 0.057
   * - Average displacement in detailed placement (um)
     - 2.7
     - 2.8
   * - Setup and hold slack after the clock tree, slow (ns)
     - 0.098 and 0.050
     - 0.042 and 0.050
   * - Global route, setup slack (ns)
     - -0.50
     - -0.01
   * - Global route, slew and capacitance misses
     - 5 and 0
     - 0 and 0
   * - Global route, worst SRAM output load (fF)
     - 54.3
     - 12.5
   * - Route ECO round 1, slew and capacitance misses
     - 21 and 15
     - 19 and 12
   * - Route ECO round 2, slew and capacitance misses
     - 4 and 4
     - 0 and 1
   * - Route ECO round 2, setup slack, slow (ns)
     - 0.119
     - 0.203

What was not checked
--------------------

The route stage had not finished when this record was written. Its last step (detailed
routing of the second round's changes, antenna rounds and the final extraction, which
prints the ``ECO after`` line) was still running, so the final counts are not given here.

Sign-off was not run on the new layout, so neither its electrical and slack checks nor the
equivalence check (which accepts added buffers) have judged it. The scan flush, the clock
report, DRC and LVS were not run either. The shift mode was seen only through the flow's
own repairs, which work in the functional mode.

The one capacitance miss left after the first round was not traced to its pin. The route
stage's counts cover every pin, and no per-pin list was written.
