=======================
Erodium-BIN Integration
=======================

.. sectnum::
   :suffix: .

Block
=====

Erodium-BIN (module erodium_bin) is the curve flattener and tile edge binner of the vector GPU.
It takes path segments from the path decoder at its west edge, gives tile lists to the
rasterizer at its north edge and is configured over AHB-Lite at its south edge. It is one flat
block in IHP SG13G2 with 13 SRAMs, clocked at 115 MHz on the graphics clock gclk and at 80 MHz on
the asynchronous fabric clock fclk. Its function, ports and registers are given in the
Erodium-BIN Specification and the Erodium-BIN Interface.

The main properties of the block are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Module
     - erodium_bin, NUM_LANES = 1
   * - Revisions
     - Base, and Rev B with the same netlist in an outline at least 4% lower
   * - Kit and supply
     - IHP SG13G2, VDD 1.20 V nominal (corners 1.08 V slow, 1.32 V fast)
   * - Clocks
     - gclk 8.695 ns, fclk 12.5 ns, both 25 MHz in scan shift
   * - Macros
     - 13 SRAMs: 8 of 512x64 and 2 of 64x64 single-port, 2 of 256x32 and 1 of 512x16 two-port
   * - Metal
     - Signals on Metal2 to Metal5, supply pins on TopMetal1, TopMetal2 free for the top level
   * - Signal pins
     - 334, Metal3 on the west and east edges, Metal4 on the north and south edges

Outline
-------

The origin is the south-west corner of the die in both revisions. The core margin of 10 um is
rounded to whole sites (21 x 0.48 um) and whole rows (3 x 3.78 um). Rev B keeps the base's
width and its south edge and removes at least 4% of the core height along the north edge. Its
height is rounded down to whole rows, as the Erodium-BIN Specification requires in section 12.2,
so the 460 rows of the base give 0.96 x 460 = 441.6 and thus 441 rows of 3.78 um. Rev B must
be built with the base's final core size, so that its width equals the base's exactly.

The outlines are given in the following table, read by flow/pin_table.tcl from the databases
named in section 1.2. The Rev B floorplan holds 441 rows, and its core of 2784.00 x 1666.98 um is
as wide as the base's and 71.82 um (4.13%) lower. Its die measures 2804.16 x 1689.66 um.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Revision
     - Die (um)
     - Core (um)
     - Core lower left (um)
     - Core upper right (um)
   * - Base
     - 2804.16 x 1761.48
     - 2784.00 x 1738.80
     - (10.08, 11.34)
     - (2794.08, 1750.14)
   * - Rev B
     - 2804.16 x 1689.66
     - 2784.00 x 1666.98
     - (10.08, 11.34)
     - (2794.08, 1678.32)

Pins
----

Pins are placed by the flow from port queries, by interface. Every signal pin is 0.2 um wide and
reaches 1.0 um into the die across its edge. Positions are pin centres, in x along the north and
south edges and in y along the west and east edges. Pins snap to the routing tracks, so the
steps between neighbouring bits vary slightly, and the pitch column gives their mean. A bus is in
bit order along its edge, from bit 0 at the lowest position. The read port lies over the two
inner gaps of the north bank row, so rd_data is split between them.

In Rev B the west, south and east pins keep their layer and position. The north pins keep their
layer, order and x position and move down with the north edge. Their shapes span y = 1688.66 to
1689.66 um in Rev B, with the centre at y = 1689.16 um, against 1760.48 to 1761.48 um in the
base.

The pin map of both revisions is given in the following table. It was written by flow/pin_table.tcl
from two databases of the layout build of commit a26b530 (run record Four RTL faults after release
1.1): the base figures come from its final base database, and the Rev B figures from the final
database of its Rev B, made from the netlist of that base with BLOCK_HEIGHT_SCALE = 0.96 and
BLOCK_CORE_SIZE = 2784.00 1738.80. Written from the Rev B floorplan database instead, the tables
are the same.
The outline and the pins are fixed at the floorplan and do not change in the later stages. The
script compares every pin of Rev B with the base and lists any pin that breaks the rule above in
the Rev B column. No pin does.

.. list-table::
   :header-rows: 1
   :widths: 14 16 6 7 9 28 8 12

   * - Interface
     - Port
     - Direction
     - Edge
     - Layer
     - Base position (um)
     - Pitch (um)
     - Rev B
   * - Segment stream
     - seg_data[143:0]
     - in
     - west
     - Metal3
     - 259.98 to 860.58
     - 4.20
     - same
   * -
     - seg_ready
     - out
     - west
     - Metal3
     - 864.78
     -
     - same
   * -
     - seg_valid
     - in
     - west
     - Metal3
     - 868.98
     -
     - same
   * - Read port
     - rd_data[63:0]
     - out
     - north
     - Metal4
     - 913.44 to 998.88 (bits 0 to 38), 1805.28 to 1859.52 (bits 39 to 63)
     - 2.25, 2.26
     - same x, on the new edge
   * -
     - rd_data_last
     - out
     - north
     - Metal4
     - 1861.44
     -
     - same x, on the new edge
   * -
     - rd_data_ready
     - in
     - north
     - Metal4
     - 1863.84
     -
     - same x, on the new edge
   * -
     - rd_data_valid
     - out
     - north
     - Metal4
     - 1866.24
     -
     - same x, on the new edge
   * -
     - rd_req_ready
     - out
     - north
     - Metal4
     - 1868.16
     -
     - same x, on the new edge
   * -
     - rd_req_tile[8:0]
     - in
     - north
     - Metal4
     - 1870.56 to 1888.80
     - 2.28
     - same x, on the new edge
   * -
     - rd_req_valid
     - in
     - north
     - Metal4
     - 1890.72
     -
     - same x, on the new edge
   * - AHB-Lite
     - ahb_haddr[11:0]
     - in
     - south
     - Metal4
     - 2186.88 to 2253.12
     - 6.02
     - same
   * -
     - ahb_hrdata[31:0]
     - out
     - south
     - Metal4
     - 2258.88 to 2445.12
     - 6.01
     - same
   * -
     - ahb_hready
     - in
     - south
     - Metal4
     - 2450.88
     -
     - same
   * -
     - ahb_hreadyout
     - out
     - south
     - Metal4
     - 2457.12
     -
     - same
   * -
     - ahb_hresp
     - out
     - south
     - Metal4
     - 2462.88
     -
     - same
   * -
     - ahb_hsel
     - in
     - south
     - Metal4
     - 2469.12
     -
     - same
   * -
     - ahb_hsize[2:0]
     - in
     - south
     - Metal4
     - 2474.88 to 2486.88
     - 6.00
     - same
   * -
     - ahb_htrans[1:0]
     - in
     - south
     - Metal4
     - 2493.12 to 2498.88
     - 5.76
     - same
   * -
     - ahb_hwdata[31:0]
     - in
     - south
     - Metal4
     - 2505.12 to 2690.88
     - 5.99
     - same
   * -
     - ahb_hwrite
     - in
     - south
     - Metal4
     - 2697.12
     -
     - same
   * - Done and interrupt
     - done
     - out
     - east
     - Metal3
     - 259.98
     -
     - same
   * -
     - irq
     - out
     - east
     - Metal3
     - 268.38
     -
     - same
   * - Clocks and resets
     - gclk
     - in
     - south
     - Metal4
     - 1402.08
     -
     - same
   * -
     - grst_n
     - in
     - south
     - Metal4
     - 1414.08
     -
     - same
   * -
     - fclk
     - in
     - south
     - Metal4
     - 2174.88
     -
     - same
   * -
     - frst_n
     - in
     - south
     - Metal4
     - 2181.12
     -
     - same
   * - Test
     - scan_en
     - in
     - east
     - Metal3
     - 276.78
     -
     - same
   * -
     - scan_in[7:0]
     - in
     - east
     - Metal3
     - 285.18 to 343.98
     - 8.40
     - same
   * -
     - scan_out[7:0]
     - out
     - east
     - Metal3
     - 352.38 to 411.18
     - 8.40
     - same
   * -
     - test_mode
     - in
     - east
     - Metal3
     - 419.58
     -
     - same

The script is run as follows, and its output replaces the three generated tables of this
document.

::

   PIN_TABLE_BASE=<base 6_final.odb> PIN_TABLE_REVB=<Rev B database> \
   PIN_TABLE_OUT=<file.rst> openroad -no_init -exit flow/pin_table.tcl

Power
=====

Supply pins
-----------

The block's grid has Metal1 rails along the cell rows, Metal5 straps over the SRAMs and vertical
TopMetal1 straps over the whole core. The TopMetal1 straps are the supply pins VDD and VSS, and
TopMetal2 is left to the top level. The supply pins are given in the following table, from the
same script and databases as the pin map.

.. list-table::
   :header-rows: 1
   :widths: 6 8 10 7 8 18 8 16 19

   * - Net
     - Revision
     - Layer
     - Straps
     - Width (um)
     - Strap x (um)
     - Pitch (um)
     - Strap y (um)
     - Other pieces
   * - VDD
     - Base
     - TopMetal1
     - 37
     - 2.20
     - 61.48 to 2783.08
     - 75.60
     - 11.12 to 1750.36
     - none
   * - VDD
     - Rev B
     - TopMetal1
     - 37
     - 2.20
     - 61.48 to 2783.08
     - 75.60
     - 11.12 to 1678.95
     - none
   * - VSS
     - Base
     - TopMetal1
     - 37
     - 2.20
     - 23.68 to 2745.28
     - 75.60
     - 10.71 to 1750.77
     - none
   * - VSS
     - Rev B
     - TopMetal1
     - 37
     - 2.20
     - 23.68 to 2745.28
     - 75.60
     - 10.71 to 1678.54
     - none

The straps of the net whose Metal1 rail runs along the north core edge end 0.63 um above that
edge, and those of the other net end at the top of that rail. In the base this rail is VSS. Rev B
has an odd number of rows, so its north rail is VDD, and the two strap ends change places.

Feed points and IR drop
-----------------------

The IR-drop figure assumes that the top level feeds the block from horizontal TopMetal2 straps of
VDD and VSS every 200 um from y = 100 um, with a via to every TopMetal1 supply pin that they cross.
Each crossing is one ideal source, 333 for each net in the base. flow/feed_points.tcl
computes these points for the [power] section of the sign-off configuration. The model puts both
nets on the same lines, so the VDD and VSS straps of each pair must lie close together. The top
level must meet this pitch and offset or feed the block more densely. In Rev B the same lines give
eight rows of feed points, from y = 100 to 1500 um, 296 for each net.

The 3% limit of the specification is the block's share of the static drop, from the feed points
to the cells. The drop of the top-level grid up to the feed points is outside it. The figures are
given in the following table, from the sign-off runs of both revisions of the layout build of
commit a26b530 (run record Four RTL faults after release 1.1). Both layouts hold the spare
cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 12

   * - Figure
     - Base
     - Rev B
     - Limit
   * - Power on the workload, func, typical
     - 42.8 mW
     - 43.7 mW
     -
   * - Static IR drop, VDD
     - 0.18% (2.13 mV)
     - 0.11% (1.34 mV)
     - 3%
   * - Static IR drop, VSS
     - 0.14% (1.62 mV)
     - 0.12% (1.46 mV)
     - 3%
   * - Feed points, VDD and VSS
     - 333 and 333
     - 296 and 296
     -

Clocks
======

Clock sources
-------------

Each clock tree starts at its clock pin on the south edge, and the top level drives nothing else
of the tree. The clock pins are given in the following table.

=====  ==========  ======  ================  =========================================
Clock  Pin         Layer   x (um)            Tree
=====  ==========  ======  ================  =========================================
gclk   gclk        Metal4  1396.32           Trunk to the core centre, four quadrants
fclk   fclk        Metal4  2169.12           Local tree of the fabric domain
=====  ==========  ======  ================  =========================================

The SDC models each clock pin as driven by an sg13g2_buf_4, with a 50% duty cycle. The two
clocks are asynchronous to each other, and every crossing between them is synchronized inside the
block.

Clock table
-----------

The insertion delay is the late arrival of the rising edge at every clock sink, counted from the
clock pin, and the skew is the maximum less the minimum. The sinks are the register clock pins
and the 16 SRAM clock pins (the two tile-table SRAMs and the two-port link table have two each).
The following table comes from flow/clock_report.tcl with sign-off's parasitics on the final
databases of both revisions of the layout build of commit a26b530 (run record Four RTL faults
after release 1.1). The same figures are in the clock table of each revision's views (section
8). The func and shift modes give the same figures.

========  =====  =======  =========  =====  ============  =========  ============  =========
Revision  Clock  Corner   Sinks      Count  Minimum (ns)  Mean (ns)  Maximum (ns)  Skew (ns)
========  =====  =======  =========  =====  ============  =========  ============  =========
Base      gclk   slow     all        6951   1.871         2.100      2.311         0.440
Base      gclk   slow     SRAM pins  16     1.871         1.960      2.077         0.206
Base      gclk   typical  all        6951   1.170         1.331      1.477         0.306
Base      gclk   typical  SRAM pins  16     1.170         1.245      1.357         0.186
Base      gclk   fast     all        6951   0.790         0.895      1.002         0.212
Base      gclk   fast     SRAM pins  16     0.790         0.847      0.940         0.150
Base      fclk   slow     all        287    0.627         0.767      0.789         0.162
Base      fclk   typical  all        287    0.389         0.477      0.491         0.102
Base      fclk   fast     all        287    0.259         0.318      0.327         0.068
Rev B     gclk   slow     all        6951   2.222         2.394      2.633         0.411
Rev B     gclk   slow     SRAM pins  16     2.222         2.296      2.381         0.160
Rev B     gclk   typical  all        6951   1.404         1.513      1.724         0.320
Rev B     gclk   typical  SRAM pins  16     1.404         1.457      1.502         0.098
Rev B     gclk   fast     all        6951   0.935         1.016      1.196         0.261
Rev B     gclk   fast     SRAM pins  16     0.941         0.990      1.039         0.098
Rev B     fclk   slow     all        287    0.642         0.663      0.675         0.032
Rev B     fclk   typical  all        287    0.402         0.416      0.425         0.023
Rev B     fclk   fast     all        287    0.267         0.277      0.285         0.018
========  =====  =======  =========  =====  ============  =========  ============  =========

The specification limits the gclk tree at the slow corner to 3.0 ns of insertion and 0.6 ns of
skew; both are met, and the project's clock report passes in both modes. The tree's delay
chains are corrected once more on the extracted parasitics after routing (Erodium-BIN
Specification, section 13.1). The worst clock-pin slew at the typical corner is 0.065 ns on
gclk and 0.058 ns on fclk in the base, and 0.098 ns and 0.037 ns in Rev B. The fclk skew of
0.162 ns at slow in the base comes from two registers whose clock pins hang on the nets of
level-3 buffers of the fclk tree instead of leaf buffers: u_ahb_registers/hrdata[7] on
clknet_3_4__leaf_fclk_root_net (0.627 ns) and u_clock_crossing/status_lane_cycles[2] on
clknet_3_3__leaf_fclk_root_net (0.634 ns), against 0.748 to 0.789 ns for the other 285 (read in a
timing session at the slow corner on sign-off's extraction). In the Rev B of release 1.1 one
register, u_ahb_registers/tolerance[3], hung on such a net (clknet_3_0__leaf_fclk_root_net) and
was clocked 0.113 ns before the next fclk register. In the Rev B of a26b530 no fclk register
stands apart, and its fclk skew is 0.032 ns at slow. The flow does not prevent such a placement,
and the 0.6 ns limit holds.

Port budgets
============

Budgets
-------

Every port budget is an input or output delay outside the block, counted from the mean arrival
of its clock at the block's registers (section 4.3), not from the clock pin. The func budgets are
given in the following table, from the func constraints. The minimum delay is 0 ns everywhere.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 30 26 12

   * - Interface
     - Edge
     - Clock
     - Inputs
     - Outputs
     - Maximum (ns)
   * - Segment stream
     - west
     - gclk
     - seg_valid, seg_data
     - seg_ready
     - 3.5
   * - Read port
     - north
     - gclk
     - rd_req_valid, rd_req_tile, rd_data_ready
     - rd_req_ready, rd_data_valid, rd_data, rd_data_last
     - 3.9
   * - AHB-Lite
     - south
     - fclk
     - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, frst_n
     - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - 6.25
   * - Done and interrupt
     - east
     - gclk
     -
     - done, irq
     - 4.3
   * - Test, chains 0 to 6
     - east
     - gclk
     - test_mode, scan_en, scan_in[6:0]
     - scan_out[6:0]
     - 4.35
   * - Test, chain 7
     - east
     - fclk
     - scan_in[7]
     - scan_out[7]
     - 6.25
   * - Graphics reset
     - south
     - none
     - grst_n
     -
     - asynchronous

For an input, the other side's path from its clock to the pin must take at most the maximum and
at least 0 ns. For an output, the path from the pin to the receiving register, with its setup
time, must take at most the maximum, and the receiver's hold time must be covered by that path's
own delay. In shift every port has half the shift period, 20 ns, with the resets held at 1.

Environment
-----------

The block is closed with the clock margins and port loads given in the following table, and the
top level must stay within them.

==================  ============================================================
Item                Value
==================  ============================================================
Setup uncertainty   0.26 ns on gclk, 0.38 ns on fclk
Hold uncertainty    0.05 ns on both clocks
Derate              5% early and late, on cells and nets
Input driver        sg13g2_buf_4 on every input, clock pins included
Output load         20 fF on every output
==================  ============================================================

Clock jitter beyond the setup uncertainty is not covered by the block's timing. A driver weaker than
an sg13g2_buf_4 or a load above 20 fF slows the port's transition beyond what was timed.

Reference arrival
-----------------

The budgets count from the mean arrival of each clock at the block's registers, SRAM pins
excluded, taken midway between early and late arrival. The path decoder's, the rasterizer's and
the fabric's interface registers must therefore be clocked with the same insertion from the
common source as the block's mean, which is the arrival at the block's clock pin plus the figure
in the following table. Any difference between the two adds to or takes from the budget, and the
top level must time it. The spread is the largest distance of a register at a port from the mean,
which sign-off holds within 0.5 ns. The figures are sign-off's clocks check in the func mode, on
both revisions of the layout build of commit a26b530 (run record Four RTL faults after release
1.1).
The mean at each corner is the one that the hand-off SDC of that corner gives in its header
(section 8.4).

========  =======  ==============  ================  ==============  ================
Revision  Corner   gclk mean (ns)  gclk spread (ns)  fclk mean (ns)  fclk spread (ns)
========  =======  ==============  ================  ==============  ================
Base      slow     2.000           0.201             0.730           0.133
Base      typical  1.267           0.139             0.454           0.084
Base      fast     0.853           0.101             0.303           0.056
Rev B     slow     2.280           0.227             0.632           0.011
Rev B     typical  1.441           0.200             0.396           0.009
Rev B     fast     0.968           0.171             0.264           0.008
========  =======  ==============  ================  ==============  ================

Resets
======

Rules
-----

The block has one reset for each clock domain. Both are active low and may be asserted at any
time. Their release rules differ, as given in the following table. frst_n follows the AHB-Lite
rule for HRESETn.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Reset
     - Domain
     - Release
     - Timing at the pin
   * - grst_n
     - gclk
     - Asynchronous. The output of a two-flop synchronizer inside the block rises at the second
       or third rising gclk edge after grst_n rises
     - None. The release needs no relation to any clock
   * - frst_n
     - fclk
     - Synchronous to fclk, by the system's reset controller. The fabric logic uses frst_n
       directly, without a synchronizer
     - A synchronous input of the AHB-Lite interface, 6.25 ns maximum and 0 ns minimum against
       fclk (section 4.1)

Each reset also reaches the other domain through a two-flop synchronizer there, which resets
that domain's side of the clock crossings.

Length and order
----------------

Each reset must be held low for at least 4 fclk cycles (50 ns) with both clocks running. The
reason is given in the Erodium-BIN Specification, section 10.4. The resets may be asserted
together, one at a time or overlapping in any way, and one domain may be reset while the other
runs. At power-on both resets must stay low until both clocks run, and then for at least 50 ns.

What each reset clears
----------------------

The state that each reset clears and keeps is given in the following table. The SRAMs keep their
contents through either reset.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - Clears
     - Keeps
   * - grst_n
     - Every graphics unit. The phase returns to RESET, seg_ready, rd_req_ready, rd_data_valid,
       done, irq and both pending bits fall, an answer in progress stops without rd_data_last, a
       configuration copy in progress is aborted, and FRAME_COUNT and the status counters return
       to 0. The lists of the frame are lost
     - The fabric registers (CONTROL, TOLERANCE, VIEWPORT). AHB-Lite transfers are served
       throughout
   * - frst_n
     - The fabric registers, to CONTROL 0, TOLERANCE 4 and VIEWPORT 30 x 12. irq falls because
       the enables are 0, and the fabric copies of the status read 0 until the snapshot restarts.
       A configuration copy that overlaps the reset is discarded and repeated after the release,
       with seg_ready low until then, and an IRQ_CLEAR on its way to the graphics domain can be lost
     - The graphics frame, which continues on its configuration, and both pending bits

While frst_n is low no AHB-Lite transfer is accepted. ahb_hreadyout stays 1 and ahb_hresp OKAY,
writes are ignored and reads return 0.

After the release
-----------------

After grst_n rises the graphics logic leaves reset at the third or fourth rising gclk edge. It
then clears the tile table for 180 cycles, waits for the first beat and takes a new
configuration copy, so seg_ready stays low until then. After frst_n rises every AHB-Lite transfer
is served, from the address phase sampled at the first rising fclk edge after the release on.

Test
====

Scan
----

Scan is full, and every flop is a scan flop. The flow stitches eight chains in placement order after
global placement. Chains 0 to 6 hold the graphics flops and chain 7 the fabric flops, so no chain
crosses clocks. The RTL ties scan_out to 0, and the sign-off configuration declares the chains as
inserted by the layout, so the RTL is compared with the layout at scan_en = 0 and test_mode = 0. The
test ports are given in the following table.

=============  =========  ===================================================================
Port           Direction  Function
=============  =========  ===================================================================
test_mode      in         1 in shift. grst_n then bypasses its reset synchronizer
scan_en        in         1 in shift. Scan enable of every flop and test enable of every clock
                          gate, so every gated clock runs
scan_in[7:0]   in         Chain inputs, bit n to chain n
scan_out[7:0]  out        Chain outputs, bit n from chain n
=============  =========  ===================================================================

Shift runs at 25 MHz on both clocks with grst_n and frst_n held at 1. The chain lengths of the
base of the layout build of commit a26b530, read by its floorplan check and its scan flush, are
given in the following table; the floorplan check of its Rev B read the same chains. They change
with the netlist (the layouts of release 1.1 had 1,013 gclk flops in each of chains 0 to 6 and
285 fclk flops). The longest chain sets the shift to 991 cycles, 39.6 us at 25 MHz. The flow
writes the order of every chain to scan_chains.txt in its reports. The spare flops lie on no
chain and are not counted in the table.

=======  =====  ====================================
Chain    Clock  Flops
=======  =====  ====================================
0 to 6   gclk   990 in chains 0 and 3, 991 in the rest
7        fclk   287
=======  =====  ====================================

SRAM test pins
--------------

The SRAM wrappers tie the test pins of all 13 macros to constants, as given in the following
table. No BIST pin of an SRAM reaches a block port, so the arrays can be tested only through the
block's function, and scan does not reach them.

=============================================================  ==========
SRAM pins                                                      Tie
=============================================================  ==========
BIST_EN, BIST_CLK, BIST_MEN, BIST_WEN, BIST_REN                0
BIST_ADDR, BIST_DIN, BIST_BM                                   All zeros
DLY                                                            1
BM of a write port                                             All ones
BM, DIN and WEN of a tile-table SRAM's read port               0
REN of a two-port SRAM's write-only port                       0
=============================================================  ==========

Spare cells
===========

The layout holds groups of spare cells for changes that keep the base layers, one group within
200 um (Manhattan) of every standard cell of the design in both revisions. Each group holds two
scan flops with reset, a 2:1 mux, an XOR2, an AOI21, an OAI21, three NAND2, two NOR2, two
inverters and two buffers, with their own tie cells. The mix, the names and the placement rule
are given in the Erodium-BIN Specification, section 14. Every spare is named ``spare_gNNN_ROLE``, so
a script finds the groups by that prefix, and the group count and the largest distance of each
release are given in its run record.

Metal-only changes
------------------

A change after tapeout may change the signal wiring on Metal1 to Metal5 and the vias between
them. The base layers up to Cont, the cells themselves, every cell's position and orientation,
the power grid, the pins and the outline stay as released. No cell can
be added, so every new function, delay or buffer comes from spares. A change is made as follows.

1. Synthesize the corrected RTL and compare it with the released netlist to find the changed
   registers and their input cones.
2. Choose spares from the nearest groups. A spare gate is taken by disconnecting its inputs from
   the group's tie nets and connecting them to design nets. A spare flop also takes its clock from
   the nearest leaf net of its domain, its reset from the domain's reset net, and keeps SCD and
   SCE tied unless it is to join a chain, in which case it is inserted between two neighbouring
   flops of one chain.
3. On the final database: global_route -start_incremental, the connections, odb::dbWire_destroy
   on each net whose pins changed, global_route -end_incremental and detailed_route. The result is
   written as the finished database of a new flow variant and the GDS is merged from it.
4. Run the sign-off configuration of the revision with a [frozen] table against the released
   netlist that lists the changed cells, and the project's scripts, as for a release.

A removed function leaves its cells in place, with their inputs tied through a spare tie cell if
they would otherwise float. Antenna faults of rerouted nets must be fixed by moving the wire to
a higher layer, since no diode can be added. Hold fixes use the spare buffers and inverter pairs.
A tie cell serves at most eight inputs.

Views
=====

Targets
-------

The hand-off views of a revision are written from its final database and its sign-off run by
the make targets in the following table. Each target takes REVISION=base, the default, or
REVISION=revb.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Work
   * - ``make views``
     - Writes every view to build/views/<REVISION>/ and then runs the view check
   * - ``make views-check``
     - Reads the views back against the final database and the sign-off run, and fails unless
       its last line is VIEWS PASS
   * - ``make views-check-faults``
     - Runs the view check on damaged copies of the views, each of which it must fail
   * - ``make views-install``
     - Runs ``make views`` and copies the LEF, the three Liberty files and the six hand-off SDC
       files to views/<REVISION>/

The base takes the flow's work folder (build/flow) and the output folder of ``make signoff``
(build/signoff/erodium_bin). Rev B takes build/flow_revb and build/signoff/erodium_bin_revb.
Either can be given on the command line as VIEWS_WORK and VIEWS_SIGNOFF. The LEF, Liberty and
hand-off SDC files are committed under views/<REVISION>/ after a clean build and its sign-off
run, and the other views stay in the build folder.

Files
-----

The files that ``make views`` writes to build/views/<REVISION>/ are given in the following
table. The logs of each step go to its logs folder.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - File
     - Contents
     - Source
   * - erodium_bin.gds
     - Final layout with the SRAM layouts merged
     - Copy of the flow's 6_final.gds
   * - erodium_bin.lef
     - Abstract with the die size, signal and supply pins, and obstructions over the whole
       outline on Metal1 to Metal5 and TopMetal1. TopMetal2 is free
     - Written from 6_final.odb by flow/views.tcl
   * - erodium_bin.v
     - Final netlist without fill cells. Antenna diodes stay, because the SPEF names their pins
     - Written from 6_final.odb by flow/views.tcl
   * - erodium_bin_slow.lib, erodium_bin_typ.lib, erodium_bin_fast.lib
     - Timing model of the func mode at one corner each, with the supply pins as pg_pin groups
     - Written by flow/timing_model.tcl (section 8.3)
   * - erodium_bin_slow.spef, erodium_bin_typ.spef, erodium_bin_fast.spef
     - Parasitics of sign-off's extraction, with via resistance and the capacitance scaled by
       1.12 at slow and 0.88 at fast
     - Copies of the sign-off run's parasitics
   * - erodium_bin_<mode>_<corner>.sdc, six files (func and shift at slow, typ and fast)
     - Hand-off constraints of one mode at one corner, in plain SDC (section 8.4)
     - Written from 6_final.odb, the corner's SPEF and the mode's constraint file by
       flow/handoff_sdc.tcl
   * - erodium_bin_clocks.csv
     - Insertion delay (minimum, mean, maximum) and skew of gclk and fclk in both modes at the
       three corners, over all sinks, the registers and the SRAM clock pins
     - flow/clock_report.tcl on the view SPEFs, tabled by flow/clock_table.py

The LEF names its generator in its first line and each Liberty file in its comment attribute.
The header of each hand-off SDC names its generator, the revision, the mode and the corner.
The clock table is written even when the clock report fails its own limits, which the sign-off
target of the clock report judges. Only a missing row fails here.

The top level uses the views as given in the following table. A timing session of the top level
must load one corner only, with the Liberty, SPEF and SDC views of that corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Use
     - Views
   * - Floorplan, routing and power grid of the top level
     - erodium_bin.lef
   * - Layout merge and chip-level layout checks
     - erodium_bin.gds
   * - Top-level timing with the block as one cell
     - erodium_bin_<corner>.lib, with propagated clocks (section 8.3)
   * - Timing of the block's own paths within the top level
     - erodium_bin.v with erodium_bin_<corner>.spef and erodium_bin_<mode>_<corner>.sdc of the
       same corner (section 8.4)
   * - Gate-level simulation of the block
     - erodium_bin.v
   * - Balancing the top-level clock tree against the block's insertion delay
     - erodium_bin_clocks.csv, with the reference arrivals of section 4.3

The view check fails on any of the following:

* A view is missing or empty.
* A hand-off SDC names another generator, revision, mode or corner in its header, or refers to
  a file, to the sign-off helper or to the environment outside its comments.
* A hand-off SDC gives a warning or an error when it is read on the netlist view, or a worst
  slack that it gives differs by more than 1 ps from that of the block's own constraints
  (section 8.4).
* The sign-off run's report does not list the checksum of this final database, so that its
  parasitics could belong to another layout, or a SPEF is of another design.
* The clock table lacks a row for a clock, mode or corner.
* The LEF differs from the layout in size, pins, pin shapes or directions, its obstructions are
  not exactly Metal1 to Metal5 and TopMetal1, or it has a TopMetal2 shape.
* The GDS has another top cell or extends beyond the LEF outline.
* A Liberty file holds another cell than erodium_bin, lacks a pin for a netlist port, or has
  other supply pins than the layout.
* An arc of a Liberty model lies more than 2% (or 1 ps) from the same arc timed on the netlist
  with its SPEF. The arcs compared at each corner are setup and hold of seg_valid on gclk and
  of ahb_hwrite on fclk, and clock-to-output of rd_data_valid on gclk and of ahb_hrdata[0] on
  fclk.

Timing models
-------------

Each Liberty file is written in an OpenROAD session of its own, with the libraries of its corner
only. With several corners loaded, the model would take the worst arrival of each path over all
of them, so the fast view would carry the slow clock-to-output and hide hold misses at the top
level. The session reads the final database, the corner's SPEF and the func constraints. The
shift mode has no model.

The constraints are read with set_driving_cell and set_load ignored. The model would otherwise
count the port's driving cell and the output's external load into its arcs, the driver of the
clock ports included, and the top level adds its own drivers and loads again.

The clocks are propagated when the model is written, so its arcs carry the block's clock tree
delay from the clock pin to each register and SRAM. The top level must time the model with
propagated clocks, because with an ideal clock the model's tree delay drops out of every check.

Constraints
-----------

Each hand-off SDC holds the constraints of one mode as the timer evaluated them on the final
layout at one corner. It sets the clocks with their uncertainty as propagated clocks, the
derates, the case analysis of the mode, the port drivers and loads of section 4.2, every port
delay and the exceptions, all as numbers, and it reads no other file. flow/handoff_sdc.tcl
writes it with the timer's write_sdc in an OpenROAD session that loads the libraries of its
corner only, the final database, the corner's SPEF and the block's func or shift constraints.

The block's constraints count every port budget from the mean clock arrival of section 4.3. At
each corner they take the register clock pin nearest that mean as the reference, and the
hand-off SDC gives every port delay with that pin as its -reference_pin. A budget therefore
counts from the clock's arrival at the pin, as the top level's timer computes it from the SPEF.
The pin can differ between corners, so a file serves its own corner only. Read at the fast
corner, the slow func file of the base build of commit d8f66dd moved every gclk port slack by
about 8 ps. The header of each file lists its reference pins with their early and late arrival
and the mean arrival of the clock's registers at that corner. The pins are named as in
erodium_bin.v, with which the file must be read.

The reference pins are given in the following table, from the headers of the hand-off SDC files
under views/base and views/revb, written by make views in the layout build of commit a26b530
(run record Four RTL faults after release 1.1). Both modes take the same pins.

========  =======  =====  ==============================================================  ==========  =========  =========
Revision  Corner   Clock  Reference pin                                                   Early (ns)  Late (ns)  Mean (ns)
========  =======  =====  ==============================================================  ==========  =========  =========
Base      slow     gclk   u_affine_transform/stage1_carry[1][26]$_DFFE_PP_/CLK            1.900       2.101      2.001
Base      slow     fclk   u_clock_crossing/status_lane_cycles[6]$_DFFE_PN0P_/CLK          0.694       0.767      0.730
Base      typical  gclk   u_lane[0].u_flattener_lane/s1_empty$_DFF_P_/CLK                 1.204       1.331      1.268
Base      typical  fclk   u_clock_crossing/status_entry_count[27]$_DFFE_PN0P_/CLK         0.432       0.477      0.454
Base      fast     gclk   u_lane[0].u_flattener_lane/s0_curve[12]$_DFF_P_/CLK             0.810       0.895      0.853
Base      fast     fclk   u_clock_crossing/status_lane_cycles[27]$_DFFE_PN0P_/CLK         0.288       0.318      0.303
Rev B     slow     gclk   u_line_binner/g_lane[0].g_used.push_low_bits[33]$_DFFE_PP_/CLK  2.166       2.394      2.280
Rev B     slow     fclk   u_clock_crossing/status_frame_count[17]$_DFFE_PN0P_/CLK         0.600       0.663      0.632
Rev B     typical  gclk   u_lane[0].u_flattener_lane/s1_kind[1]$_DFF_P_/CLK               1.369       1.514      1.442
Rev B     typical  fclk   u_ahb_registers/irq_clear_ovf$_DFF_PN0_/CLK                     0.376       0.416      0.396
Rev B     fast     gclk   u_lane[0].u_flattener_lane/queue_entry[4][7]$_DFFE_PP_/CLK      0.919       1.016      0.968
Rev B     fast     fclk   u_clock_crossing/status_entry_count[31]$_DFFE_PN0P_/CLK         0.251       0.277      0.264
========  =======  =====  ==============================================================  ==========  =========  =========

The view check reads each hand-off SDC with OpenSTA on the netlist view, the libraries of its
corner and the SPEF of that corner. It then compares the worst setup and hold slack with those
of the block's own constraints, which are read as sign-off reads them, on the final database at
the same corner. The slacks are taken from or to the ports of each group in the following table,
and over the register-to-register paths of each clock, by the clock that captures them. Where
the table gives a reason, both sides must find no path. Any other group or clock without a timed
path on either side fails the check.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 46 12

   * - Mode
     - Group
     - Direction
     - Ports
     - No path
   * - func
     - segment_inputs
     - in
     - seg_valid, seg_data
     -
   * - func
     - seg_ready
     - out
     - seg_ready
     -
   * - func
     - read_inputs
     - in
     - rd_req_valid, rd_req_tile, rd_data_ready
     -
   * - func
     - read_outputs
     - out
     - rd_req_ready, rd_data_valid, rd_data, rd_data_last
     -
   * - func
     - done_irq
     - out
     - done, irq
     -
   * - func
     - ahb_inputs
     - in
     - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     -
   * - func
     - ahb_outputs
     - out
     - ahb_hreadyout, ahb_hresp, ahb_hrdata
     -
   * - func
     - frst_n
     - in
     - frst_n
     -
   * - func
     - graphics_test_inputs
     - in
     - test_mode, scan_en, scan_in[6:0]
     -
   * - func
     - graphics_test_outputs
     - out
     - scan_out[6:0]
     -
   * - func
     - fabric_test_input
     - in
     - scan_in[7]
     -
   * - func
     - fabric_test_output
     - out
     - scan_out[7]
     -
   * - func
     - grst_n
     - in
     - grst_n
     - Hold, false path
   * - shift
     - graphics_inputs
     - in
     - The gclk inputs of func, without grst_n
     -
   * - shift
     - graphics_outputs
     - out
     - The gclk outputs of func
     -
   * - shift
     - fabric_inputs
     - in
     - The fclk inputs of func, without frst_n
     -
   * - shift
     - fabric_outputs
     - out
     - The fclk outputs of func
     -
   * - shift
     - resets
     - in
     - grst_n, frst_n
     - Setup and hold, held at 1

Layout figures
--------------

The outline and the pins of both revisions come from the databases named in section 1.2. The
other figures of this document that depend on the layout (clock table, reference arrival, IR
drop, chain lengths) come from the runs named with them. The clock table view of each revision
(erodium_bin_clocks.csv, written by make views) gives the figures of section 3.2 for the build
that wrote it.
