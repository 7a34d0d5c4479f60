=========================
Erodium-BIN Specification
=========================

.. sectnum::
   :suffix: .

Design
======

Erodium-BIN turns the path segments of the vector GPU into tile lists for the rasterizer. It
applies the current path transform to every point, flattens quadratic and cubic curves into
short lines in a flattener lane, and appends each line to the lists of the tiles it touches in a
1920 x 720 pixel viewport of 30 x 12 tiles of 64 x 64 pixels. At the end of a frame each tile
also receives its backdrop, the winding number at its top-left corner. The rasterizer then reads
the lists one tile at a time.

The block is one flat partition in IHP SG13G2 with 13 SRAMs, and it runs at 115 MHz on the
graphics clock (gclk). Configuration and status sit behind an AHB-Lite port on the fabric clock
(fclk, 80 MHz), which is asynchronous to gclk. Rev B is the same netlist fitted to an outline at
least 4% lower (section 12.2).

The top module erodium_bin has one parameter, NUM_LANES, the number of flattener lanes (1 or 2,
default 1). One lane is built, because one lane already comes to about 50,000 cells (section
1.1). Each lane makes one subdivision step per cycle. The entry rate of two entries per cycle is
a property of the two append pipelines and does not depend on the number of lanes. This document
describes the block as built and notes where a second lane changes it.

The ports, the register map and the rules seen at the ports are given in the Erodium-BIN
Interface. This document gives the units, formats, arithmetic and physical plan behind them.

Size
----

The size planned before synthesis, about 32,000 cells with scan, is corrected here from the
synthesized netlists. With one lane the block comes to about 50,000 cells: 49,461 in the first
clean build (run record First clean sign-off run) and 49,064 at commit a26b530, whose link table
is a two-port SRAM without a link queue (run record Four RTL faults after release 1.1). The first
synthesis of the full top, with two lanes, gave 69,032 cells, of which 63,724 count against the
ceiling of 64,000 cells, so two lanes leave no margin (run record First synthesis of the full
top). A second lane adds its two stack SRAMs and about 10,000 cells (9,584 and 9,765 for the two
lanes of that synthesis), and line_binner grows by its second cross-product path.

The unit sizes in the following table come from the synthesis of commit a26b530 in its layout
build (run record Four RTL faults after release 1.1), which gave 49,064 cells and 7,223 flops.
curve_dispatch, the link table's read register and the reset synchronizer are below the size at
which synthesis keeps a module and are counted in the top level.

====================  ======  =====  ==========================================================
Unit                  Cells   Flops  Main contents
====================  ======  =====  ==========================================================
flattener_lane        10,108  1,401  Carry-save flatness, tile-fit and halving trees on 128-bit
                                     curves in stage S0, state of four contexts
affine_transform      9,948   445    Four 16 x 16 products in 3:2 compressor trees, two
                                     prefix-tree adders
line_binner           6,381   625    Cross product in carry-save form with a prefix-tree adder,
                                     tile and row arithmetic, row counters
tile_append (even)    4,657   996    Eight-entry append queue of 64-bit entries, bypass of three
                                     appends, block counter
tile_append (odd)     4,623   996    As the even pipeline
edge_store            4,988   1,120  Input and output registers of eight banks, read address
                                     multiplexer
clock_crossing        1,898   477    Snapshot and staging registers, synchronizers
list_reader           1,646   327    Request and output registers, word FIFO, link follow
segment_input         1,542   308    Skid buffer of two 144-bit beats
frame_control         1,331   183    Phases, address sweep, prefix pass
status_counters       669     134    Four 32-bit saturating counters
ahb_registers         574     68     AHB-Lite slave and registers
Top level             616     143    curve_dispatch, link table read register, reset
                                     synchronizer, glue
SRAM wrappers         83      0      The 13 macros and their tie cells
Total                 49,064  7,223
====================  ======  =====  ==========================================================

The plan gave each lane 6,000 cells, the affine multipliers 5,000 and the flops 7,500. The flop
count was close, so the difference lies in the logic between the flops. The units come out
larger on this kit for the following reasons.

* The library has no full-adder or half-adder cell. Every bit of a 3:2 compressor maps to two
  XOR or XNOR cells and a majority function of several gates. The compressor trees of
  affine_transform, the lane and line_binner are therefore large (affine_transform alone holds
  1,254 XOR and XNOR cells).
* The carry-propagate adders at the end of the trees of affine_transform and line_binner are
  written as Kogge-Stone prefix trees to meet the period, because a plain adder of that width
  maps to a near-ripple chain of about 6 ns. The prefix tree grows with n log2 n for n bits,
  where a ripple adder grows with n.
* Synthesis maps for area (ABC_AREA), which favours the smallest cells over complex ones. The
  nand2_1, inv_1, o21ai_1, nor2_1 and a21oi_1 cells alone make 26,633 of the 49,064 cells.
* Every flop of the kit has a reset pin, scan flops included. A flop without a reset in the RTL
  has its reset pin tied, and the floorplan gives every tied pin a tie cell of its own. The
  final base netlist holds 9,024 tie cells, the SRAM ties included (run record Rev B flow on a
  stand-in base). They count in the placed design, not in the synthesized one.
* Every flop becomes a scan flop at the floorplan. This adds no cell but about 19% to the
  standard-cell area (run record First synthesis of the full top).

Tie cells, the clock tree, hold delay cells and the repair buffers take the first clean build
from 49,461 synthesized cells to 66,088 placed cells.

Units
=====

Data enters at the west edge and leaves at the north edge. The units are listed in the
following table in the order that a segment passes through them.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Function
     - Rate
   * - segment_input
     - Skid buffer on the 144-bit stream and opcode decode
     - one point per cycle
   * - affine_transform
     - Applies the path transform, assembles a 128-bit curve
     - one point per cycle
   * - curve_dispatch
     - Holds one curve and gives it to a lane (with two lanes, taken in turn)
     - one curve per cycle
   * - flattener_lane (x NUM_LANES)
     - Four interleaved contexts, flatness and tile-fit tests, halving, stack in two 64x64
       SRAMs, line queue
     - one step per cycle
   * - line_binner
     - Finds the tiles a line touches and the row boundary it crosses, queues appends by
       tile-column parity, keeps 12 row counters
     - one line per lane per cycle
   * - tile_append (x2)
     - Read-modify-write of its tile-table bank with bypass, block allocation, entry and link
       writes
     - one append per cycle each
   * - edge_store
     - Eight 512x64 banks, two write ports, one read port
     - two writes or one read per cycle
   * - link_table
     - Next-block pointer of each of the 512 blocks, one 512x16 two-port SRAM with a write port
       for each pipeline
     - two writes or one read per cycle
   * - list_reader
     - Read port, header then entries, walks the block links
     - one word per cycle
   * - frame_control
     - Frame phases, tile-table clear, prefix pass, done and irq, frame count
     - one tile-table address per cycle
   * - status_counters
     - Throughput counters of the lanes and append pipelines
     - every cycle
   * - ahb_registers
     - AHB-Lite slave in the fabric domain, configuration and status registers
     - one transfer per fclk cycle
   * - clock_crossing
     - Running flags, configuration copy, status snapshot, interrupt enables and clears
     - one configuration copy per frame, status refreshed continuously

segment_input
-------------

segment_input accepts beats into a two-entry skid buffer, so seg_ready comes from a register.
It takes beats only in the BINNING phase. A segment beat is held for as many cycles as it has
points and sent on as one point per cycle, P0 first, with the curve kind and a last flag. A
TRANSFORM beat becomes a transform load in stream order, an END_FRAME beat a pulse to
frame_control, and a beat with any other opcode is consumed and ignored (section 3.2). A
TRANSFORM or END_FRAME beat at the head of the buffer is passed on at the edge that takes the
last point ahead of it into affine_transform, so it takes one cycle. The opcode of a beat is
decoded as it enters the buffer, and seg_ready falls in the cycle after an END_FRAME beat is
taken and stays low until the phase has left BINNING.

affine_transform
----------------

affine_transform holds the coefficients a, b, c, d, tx and ty, which are reset to the identity
when a frame starts. It maps one point per cycle in two pipeline stages (section 4.1) and
assembles the points of a segment into a curve (section 3.4). The first stage computes a
point's products with the coefficients of the cycle in which it takes the point, so a transform
loaded at the edge that takes the last point of a segment applies from the next segment beat on.

curve_dispatch
--------------

curve_dispatch holds one curve in a register and offers it to the lane. The lane takes it into
the context that enters its stage S3 next (section 5). With two lanes the curve is offered to
one lane at a time, after a lane takes a curve the other lane has priority, and every curve goes
to exactly one lane.

flattener_lane
--------------

Each lane runs four contexts in a four-stage loop and makes one subdivision step per cycle. The
loop, the stack and the line queue are given in section 5.

line_binner
-----------

line_binner takes one line from each lane per cycle. It drops horizontal lines, finds the
tiles that each line touches (at most 2 x 2) and the tile-row boundary that it crosses, and
sends the appends to the tile_append of the tile's column parity. Crossings left of the
viewport go to its 12 row counters. The rules are given in section 6. The cross-product
multiply has its own pipeline stage.

tile_append
-----------

There are two tile_append pipelines, one for even and one for odd tile columns. Each owns one
tile-table bank, four edge banks and 256 blocks. It takes up to two appends per cycle into an
eight-entry queue and issues one append per cycle into a four-stage read-modify-write pipeline
(section 7).

edge_store
----------

edge_store holds the entries in eight 512x64 single-port banks. Banks 0 to 3 are written only
by the even pipeline and banks 4 to 7 only by the odd one, so the two write ports never meet on
one bank. Every bank has a register at its input and at its output. The read address is the
exception and reaches the bank through the read address multiplexer without a register, to meet
the read chain of section 9. Writes happen in BINNING and DRAIN and reads only in READOUT, so a
read never meets a write.

Link table
----------

The link table holds the next block of every block in one 512x16 two-port SRAM, addressed by the
global block number {parity, b}, with the next block in bits [8:0]. The even pipeline writes its
links through port A and the odd pipeline through port B, so both can write in the same cycle and
their addresses differ in the parity bit. list_reader reads through port A in READOUT with a
latency of two cycles. Links are written only in BINNING and DRAIN, so a read and a write never
meet on port A.

list_reader
-----------

list_reader accepts read requests in READOUT, reads the tile-table word, sends the header and
then the entries of the tile, one word per cycle, following the block links up to the tail
block. The register chain is given in section 9.

frame_control
-------------

frame_control runs the frame phases of section 8. It clears the tile table, starts the
configuration copy, waits for the drain, runs the prefix pass that turns deltas into backdrops
and opens the read port. It drives done and irq, collects the OVERFLOW events and counts the
frames. It reaches the tile table through the external port of each tile_append, which is used
only while the append pipelines are idle.

status_counters
---------------

status_counters counts the lane and append events that give the two throughput figures
(sections 5.5 and 7.5). Its four 32-bit counters saturate and are cleared when a frame starts.

ahb_registers
-------------

ahb_registers is a zero-wait-state AHB-Lite slave in the fabric domain. It holds CONTROL,
TOLERANCE and VIEWPORT and returns the status values that clock_crossing copies from the
graphics domain. The register map is given in the Erodium-BIN Interface, section 6.

Clock crossing
--------------

clock_crossing carries every signal between the two domains. Each crossing goes through a
two-flop synchronizer wrapper, and a multi-bit value crosses only as a register that is held
still while a synchronized request or toggle announces it. The crossings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Crossing
     - Direction
     - Method
   * - Running flags
     - both
     - Each domain has a flag that the other's reset port clears asynchronously, released by
       two flops of its own clock and registered once more. It gates the other crossings and
       resets no flop (section 10.1)
   * - Configuration copy
     - fabric to graphics
     - Four-phase request and acknowledge with snapshot and staging registers, once per frame
       (section 8.2)
   * - Status snapshot
     - graphics to fabric
     - Toggle handshake, refreshed continuously (section 8.4)
   * - Interrupt enables
     - fabric to graphics
     - Two-flop synchronizer per bit, fed by a copy of CONTROL's enables that changes one bit
       per fclk cycle (section 8.3)
   * - Interrupt clears
     - fabric to graphics
     - Toggle per pending bit, edges ignored while the fabric domain is in reset

Formats
=======

Coordinates
-----------

Every coordinate is a signed 16-bit Q12.4 value, in 1/16 pixel. A pixel is 16 units and a tile
1024 units. In this document sat16(v) clamps v to [-32768, 32767], and ``>>>`` is an arithmetic
shift right, which floors.

Stream beat
-----------

A stream beat has 144 bits, laid out as in the following table.

=========  ===========================================
Bits       Field
=========  ===========================================
[143:140]  Opcode
[139:128]  Reserved, ignored
[127:0]    Payload
=========  ===========================================

The opcodes are given in the following table. A beat that segment_input holds for several
cycles blocks the stream for that time.

=========  ============  ================  =====================
Opcode     Beat          Points used       Cycles
=========  ============  ================  =====================
1          LINE          P0, P1            2
2          QUAD          P0 to P2          3
3          CUBIC         P0 to P3          4
4          TRANSFORM                       1
5          END_FRAME                       1
0, 6-15    ignored                         1
=========  ============  ================  =====================

The segment payload holds four points. Point Pn has x in bits [32n+15:32n] and y in bits
[32n+31:32n+16], so P0.x lies in [15:0] and P3.y in [127:112]. Points that the kind does not use
are ignored.

Transform coefficients
----------------------

The TRANSFORM payload holds the coefficients in the following table.

=========  ========  ==================
Bits       Field     Format
=========  ========  ==================
[15:0]     a         signed Q4.12
[31:16]    b         signed Q4.12
[47:32]    c         signed Q4.12
[63:48]    d         signed Q4.12
[79:64]    tx        signed Q12.4
[95:80]    ty        signed Q12.4
[127:96]   ignored
=========  ========  ==================

The transform applies to every segment after it in the same frame. At the start of every frame
the transform is the identity (a = d = 0x1000, b = c = tx = ty = 0).

Curve
-----

A curve is 128 bits in the layout of the segment payload, with the transformed points, plus a
kind[1:0] (1 line, 2 quadratic, 3 cubic). Unused point slots are zero. The lane stack keeps a
curve in two halves, P0 and P1 (bits [63:0]) in one 64x64 SRAM and P2 and P3 (bits [127:64])
in the other.

Line
----

A line leaves a lane as 64 bits {y1, x1, y0, x0}, with x0 in [15:0], y0 in [31:16], x1 in
[47:32] and y1 in [63:48]. (x0, y0) is P0 of the emitted curve and (x1, y1) is its last point.

Tile-local entry
----------------

An entry in a tile list is 64 bits {y1l, x1l, y0l, x0l}, in the field positions of a line. Each
field is the line's coordinate minus the tile origin, x - 1024c and y - 1024r for the tile in
column c and row r. A binned line spans at most 1024 units in x and in y (section 4.3), so
every local coordinate lies in [-1024, 2048] and fits the signed 16-bit field.

Tile-table word
---------------

Each tile has one 32-bit word in the tile-table bank of its column parity, laid out as in the
following table.

=========  ==============  ==================================================================
Bits       Field           Meaning
=========  ==============  ==================================================================
[7:0]      head            First block of the list (the parity is the bank's)
[15:8]     tail            Last block of the list
[19:16]    fill            Entries in the tail block, 0 to 8 (0 is an empty list)
[31:20]    backdrop        Signed, sum of the tile's deltas while BINNING, backdrop after the
                           prefix pass
=========  ==============  ==================================================================

Read header
-----------

The first word of every answer on the read port is a 64-bit header, laid out as in the
following table. The entry count is stored nowhere and is not part of the header.

=========  ==================  =============================================================
Bits       Field               Meaning
=========  ==================  =============================================================
[11:0]     backdrop            Signed backdrop of the tile, 0 for an invalid tile code
[12]       empty               The list has no entry (also set for an invalid tile code)
[13]       invalid             Tile code 360 to 510
[14]       overflow            OVERFLOW of the frame
[15]                           0
[24:16]    tile                Tile code of the request
[63:25]                        0
=========  ==================  =============================================================

Arithmetic
==========

Transform
---------

The transform maps every point (x, y) of a segment as follows.

::

   x' = sat16((a*x + b*y + (tx <<< 12) + 2048) >>> 12)
   y' = sat16((c*x + d*y + (ty <<< 12) + 2048) >>> 12)

The products are full 32-bit signed values and the sum is exact, which needs at least 35 bits.
Adding 2^11 before the floor rounds to the nearest unit with halves upward. Stage 1 sums the two
products, the shifted offset and the rounding constant of each axis in a carry-save tree and
registers its two rows, and stage 2 adds them and registers the rounded and saturated result.

Flatness test
-------------

A line is always flat. A quadratic is flat when its second difference is within the tolerance
in x and in y, and a cubic when both of its second differences are.

::

   QUAD:   |P0 - 2*P1 + P2| <= TOL
   CUBIC:  |P0 - 2*P1 + P2| <= TOL  and  |P1 - 2*P2 + P3| <= TOL

TOL is TOLERANCE[11:0] as an unsigned number of Q12.4 units. The differences are exact in 18
bits.

Tile-fit test
-------------

A curve fits when every pair i < j of its used points satisfies ``|xi - xj| <= 1024`` and
``|yi - yj| <= 1024``. The test uses the pairwise differences (one pair for a line, three for a
quadratic, six for a cubic) rather than a minimum and maximum followed by a subtraction, which
would be about twice as deep and would not fit stage S0 in the period.

Halving
-------

A curve that is split gives a left half L and a right half R by de Casteljau halving at
t = 1/2. With rnd(v, k) = (v + 2^(k-1)) >>> k, computed per coordinate on exact sums, the
halves are given in the following table.

========  ==========================================  =====================  ====================
Kind      New points                                  L                      R
========  ==========================================  =====================  ====================
LINE      M = rnd(P0+P1, 1)                           (P0, M)                (M, P1)
QUAD      A = rnd(P0+P1, 1), M = rnd(P0+2P1+P2, 2),   (P0, A, M)             (M, B, P2)
          B = rnd(P1+P2, 1)
CUBIC     A = rnd(P0+P1, 1), B = rnd(P0+2P1+P2, 2),   (P0, A, B, M)          (M, C, D, P3)
          M = rnd(P0+3P1+3P2+P3, 3),
          C = rnd(P1+2P2+P3, 2), D = rnd(P2+P3, 1)
========  ==========================================  =====================  ====================

The results are rounded averages of 16-bit values and stay in 16-bit range. Unused point slots
of a half are zero.

Emit decision and depth limit
-----------------------------

A curve carries a depth d, 0 for a new curve. At each step it is emitted as the line from P0 to
its last point when it is flat and fits, or when d = 16. Otherwise it is split, and both halves
get depth d + 1. The depth limit bounds the stack at 16 entries per context and ends every
curve, whatever its tolerance. A zero-length line (P0 equal to the last point) is emitted like
any other and dropped by line_binner as horizontal.

A depth-16 curve has been halved 16 times, so it spans a few units at most. Every emitted line
therefore spans at most 1024 units in x and in y, which line_binner relies on.

Flattener lane
==============

Loop
----

A lane holds four contexts. A free-running two-bit phase counter puts context c in stage S0 in
every cycle t with t mod 4 = c, so each stage holds one context in every cycle. The step of one
context, from its decision at cycle t to its next decision at t + 4, is given in the following
table.

=====  =====  ==================================================================================
Stage  Cycle  Work
=====  =====  ==================================================================================
S0     t      Flatness and tile-fit tests, halves L and R, decision (SPLIT, EMIT, REPEAT, IDLE)
              registered with L and R
S1     t+1    SPLIT writes R to stack address {c, d} and sets mask bit d. EMIT pushes the line
              into the line queue and, if the mask is not empty, reads address {c, top} and
              clears bit top
S2     t+2    Stack read data captured in a register straight from the SRAM pins
S3     t+3    Next curve: L at depth d + 1 (SPLIT), the popped curve at depth top + 1, a new
              curve from curve_dispatch at depth 0 (EMIT with an empty mask, or IDLE), or the
              same curve (REPEAT)
=====  =====  ==================================================================================

The loop never stalls. A context that has no curve and is offered none stays IDLE.

Stack
-----

Each context keeps a 16-bit occupancy mask, its kind, depth and a busy flag. The stack of a lane
is two 64x64 single-port SRAMs at address {context[1:0], index[3:0]}. A split at depth d writes
index d. A pop reads the highest set bit of the mask (top), and the popped curve resumes at
depth top + 1. A plain stack pointer would fail here, because after index i is popped a split
at depth i + 1 writes index i + 1 and leaves index i empty below it. A split and a pop never
fall in the same step, so the lane needs one SRAM access per cycle at most.

Line queue and credits
----------------------

Each lane has an eight-entry line queue that line_binner pops. A context may EMIT only while
the queue occupancy plus the slots reserved is below 8. The reservation is taken in S0 and the
line is pushed in S1. Without a credit the decision is REPEAT, and the context repeats the same
step, unchanged, four cycles later. lane_idle is high when no context is busy and the queue is
empty.

New curves
----------

new_ready is registered and is high when the context entering S3 in the next cycle can take a
curve. A curve moves from curve_dispatch when new_valid and new_ready are both high.

Step rate
---------

A lane-cycle qualifies when all four contexts of the lane are busy and the queue occupancy plus
reserved slots is below 8. A step counts when the cycle qualifies and the context in S0 takes a
SPLIT or an EMIT. The figure steps_per_lane_cycle is the sum of the counted steps of all lanes
divided by the sum of their qualifying cycles (LANE_STEPS / LANE_CYCLES), and it must be at
least 1.0 in every frame. A frame without a qualifying cycle has LANE_CYCLES 0 and no figure.

Clock gate
----------

One clock gate drives the datapath registers of a lane. Its enable is high while any context
is busy, a new curve is offered or the line queue is not empty. Every context keeps its phase
under gating, because the phase counter and the control state are not gated.

Binning and backdrop
====================

Tiles
-----

The tile grid is fixed at 30 columns and 12 rows. Tile t = 30 * row + col lies in tile-table
bank col[0] at address t >> 1 (15 * row + (col >> 1), 0 to 179). The active viewport is COLS
columns (1 to 30) and ROWS rows (1 to 12) from the left and top. Tiles outside it receive no
appends and no deltas.

Tiles touched
-------------

A horizontal line (y0 = y1) is dropped entirely, with no append and no winding. For any other
line, with xmin, xmax, ymin and ymax taken over its two end points, the columns and rows are
given below.

::

   c0 = xmin >>> 10        c1 = xmax >>> 10
   r0 = ymin >>> 10        r1 = (ymax - 1) >>> 10

Columns are closed in x, so a line that ends on a column boundary also touches the column to
its right. Rows are half-open in y, so a line that ends on a row boundary does not touch the
row below it. A line spans at most 1024 units, so it touches at most two columns and two rows.

Row crossing
------------

The line crosses the row boundary Y = 1024 * rc when ymin <= Y < ymax, with
rc = (ymin + 1023) >>> 10. A vertex on a boundary is therefore counted for the edge that leaves
it downward and not for the edge that ends on it. At most one boundary is crossed. The sign of
the crossing is s = +1 if y1 > y0 and s = -1 otherwise.

The crossing column cc is c0 when c0 = c1. Otherwise the crossing x is compared with the
column boundary Xb = 1024 * c1 without a division.

::

   D  = (x0 - Xb) * (y1 - y0) + (Y - y0) * (x1 - x0)
   cc = c0  if D * (y1 - y0) < 0,  else c1

D = 0 means the crossing lies exactly on Xb, and it then belongs to column c1, so columns are
half-open in x for the crossing. The tile (cc, rc) is always one of the tiles the line touches.

Deltas and row counters
-----------------------

The winding delta s goes to one place, chosen as follows when the line crosses a boundary with
0 <= rc < ROWS:

* cc < 0 adds s to row_counter[rc];
* 0 <= cc < COLS puts s on the append to tile (cc, rc);
* cc >= COLS drops the delta, because no viewport tile lies to its right.

A crossing above or below the viewport rows is dropped. The twelve row counters are 12-bit
signed, saturate at -2048 and 2047, and set OVERFLOW when they saturate. They are cleared when a
frame starts.

Appends
-------

For every column c in {c0, c1} with 0 <= c < COLS and every row r in {r0, r1} with
0 <= r < ROWS, the line makes one append to tile (c, r). The entry is the line in the local
coordinates of that tile (section 3.6), and only the append to (cc, rc) carries a delta. A
column or row that appears twice counts once. A line makes at most four appends, at most two
for each parity, and never an append that carries a delta alone.

The crossing rule holds also for a line that is only partly visible. A crossing at x < 0 moves
only the winding to the row counter, and the line is still appended, without a delta, to each
viewport tile that it touches. For example, the line from (-10, 60) to (20, 80) pixels, which
is (-160, 960) to (320, 1280) in units, crosses Y = 1024 at x = -64 (-4 pixels). Its crossing
column is -1, so row_counter[1] gets +1. It touches columns -1 and 0 and rows 0 and 1, and it is
appended without a delta to tile 0 and tile 30. The entry in tile 30 is (-160, -64, 320, 256).

Lane pairing
------------

line_binner takes one line from each lane per cycle, and each parity queue accepts up to two
appends per cycle, which is as many as one line can bring to a parity. With two lanes, when the
two lines together bring more than two appends to one parity, the line from lane 1 waits one
cycle. The order of appends is free.

Backdrop
--------

While BINNING, bits [31:20] of a tile-table word sum the deltas of the tile, saturating at -2048
and 2047. After the drain the prefix pass walks each row from left to right, both banks in
step, 15 column pairs per row and 180 steps in all. For the pair of columns 2k and 2k + 1 it
does the following, where acc starts at row_counter[r] for each row, d_even and d_odd are the
delta sums of the two tiles, and sat12 clamps to [-2048, 2047]:

::

   backdrop(2k)   = acc
   backdrop(2k+1) = sat12(acc + d_even)
   acc            = sat12(acc + d_even + d_odd)

The sums are exact before each clamp, and a clamp that changes a value sets OVERFLOW. Each tile
then holds the winding number at its top-left corner, which is the signed count of boundary
crossings on its row boundary strictly left of the corner. Tiles in columns at or right of COLS
carry the sum of their whole row, and tiles in rows at or below ROWS carry 0.

Tile lists
==========

Blocks
------

A list is a chain of blocks of eight entries. Each parity has 256 blocks with local index b (0
to 255), and the global block number is {parity, b}. Block b of parity p lies in edge bank
{p, b[1:0]} (banks 0 to 3 even, 4 to 7 odd), in rows {b[7:2], slot[2:0]}. Each pipeline
allocates its blocks with its own 9-bit counter, which starts at 0 when a frame starts and stops
at 256, never wrapping. No free list is needed within a frame.

Append
------

An append carries the tile-table address t >> 1, a delta (00 none, 01 +1, 11 -1) and the 64-bit
entry. Its effect on the tile-table word depends on the fill count, as given in the following
table.

=============  ===============================================================================
Fill           Action
=============  ===============================================================================
0 (empty)      Takes a new block. head = tail = new block, fill = 1, entry in slot 0
1 to 7         Entry in (tail, slot = fill), fill + 1
8 (full)       Takes a new block. link[{p, tail}] = {p, new}, tail = new block, fill = 1, entry
               in slot 0
=============  ===============================================================================

When the counter has reached 256 and the append needs a new block, the entry is dropped, the
word keeps its head, tail and fill, the delta is still applied and OVERFLOW is set. The
backdrop field adds the delta with saturation at -2048 and 2047, and a saturation sets
OVERFLOW.

Append pipeline
---------------

Each pipeline issues one append per cycle from its queue into the stages given in the following
table.

=====  ==============================================================================================
Stage  Work
=====  ==============================================================================================
A0     Tile-table address to port A (read), latched by the macro at the end of the cycle
A1     Read data captured in the tile-table data register at the macro
A2     Word selected from the read data or the bypass, new word computed, block allocated
A3     Word written through port B, entry sent to the edge_store write port, link written
       through the pipeline's own port of the link table
=====  ==============================================================================================

Appends to one tile may follow each other in consecutive cycles, and each must see the word left
by the one before it. The read in A0 reflects only writes made before the edge that latched it,
and the two-port macro has no conflict handling, so a port B write to the same address at that
same edge gives undefined read data. A2 therefore takes the word of the youngest append to the
same address among the three ahead of it: the one in A3, and the two that wrote at the two
edges before (the older of these at the same edge as its own read). The pipeline never stalls,
because no write of A3 can be refused.

The tile_append queue holds eight appends, takes up to two per cycle and raises its registered
space signal when at least two places are free. The external tile-table port (section 9.1) is
used only while the queue and the pipeline are empty.

Link writes
-----------

A link write {addr[8:0], next[8:0]} is needed when a tail block is full, once in eight appends to
a tile. Many tails can fill in consecutive appends, so both pipelines can need a link write in
every cycle, for up to 128 cycles in a frame. Each pipeline therefore writes its link in A3
through its own port of the link table, and no link write waits.

Entry rate
----------

An append is counted when it is issued into A0, including an append that A2 later drops for
lack of a block. The figure entries_per_cycle is the number of appends issued by both pipelines
in cycles in which both queues are busy, divided by the number of such cycles (ENTRY_COUNT /
ENTRY_CYCLES), so it counts the append slots used per cycle with both queues busy. A pipeline
with a busy queue issues in every cycle, so the figure is 2.0 in every frame that has such a
cycle. It must be at least 2.0. A frame whose appends all fall in one column parity has no such
cycle, and its ENTRY_CYCLES is 0.

Overflow
--------

OVERFLOW is one sticky bit per frame, cleared when a frame starts. It is set when a pipeline
runs out of blocks, or when a backdrop field, a row counter or a prefix sum saturates. While it
is set the lists are incomplete but well formed, because the reader ends every list at its tail
block and fill count and never follows a link beyond the tail. A dropped append still applies
its delta, so backdrops stay exact as long as nothing saturates. Which appends are dropped
depends on their order, which is free.

Frame phases
============

Phases
------

frame_control runs every frame through the phases in the following table. The phase code is
STATUS[2:0].

====  =========  ==========================================================  ==========================
Code  Phase      Work                                                        Leaves when
====  =========  ==========================================================  ==========================
0     RESET      Graphics domain in reset                                    reset released
1     CLEAR      Writes 0 to the 180 addresses of both tile-table banks      180 cycles done
2     WAIT       No frame yet                                                seg_valid high
3     CONFIG     Configuration copy (section 8.2). Transform to identity,    copy committed
                 OVERFLOW, row counters, block counters and status counters
                 cleared
4     BINNING    Beats accepted (seg_ready may be high)                      END_FRAME passed on by
                                                                             segment_input, after the
                                                                             beats ahead of it
5     DRAIN      Remaining work runs out                                     every unit idle
6     PREFIX     Prefix pass, 180 steps (section 6.7)                        pass done
7     READOUT    Read port open, done high                                   release (tile 511)
                                                                             accepted
====  =========  ==========================================================  ==========================

After READOUT the phase returns to CLEAR. CLEAR takes the 180 cycles after the gclk edge at
which the graphics logic leaves reset, or cycles 2 to 181 after a release taken at the end of
cycle 0. DRAIN waits until segment_input, affine_transform, curve_dispatch, every lane,
line_binner and both append queues and pipelines have been idle in four consecutive cycles. The
idle flags come from registers in several units, and the four cycles cover a handoff between
two of them. FRAME_COUNT counts entries into
READOUT since the last graphics reset. It is 32 bits wide and wraps to 0 after 0xFFFF_FFFF.

Configuration copy
------------------

The graphics domain runs every frame on its own copy of TOLERANCE and VIEWPORT. The copy is
taken in CONFIG, which starts when the first beat of a frame is waiting (seg_valid high in
WAIT). This holds after a reset and after a release alike, so any configuration written before
the first beat is offered takes effect for that frame. seg_ready rises only after the copy has
been committed. The copy runs in the following steps.

1. The graphics side raises copy_req, a level.
2. The fabric side sees copy_req through its synchronizer, loads a snapshot register from
   TOLERANCE and VIEWPORT and raises copy_ack.
3. The graphics side sees copy_ack through its synchronizer, loads a staging register from the
   snapshot and holds for four gclk cycles.
4. If fabric_running, the graphics copy of the fabric reset, was high in each of the four hold
   cycles, the staging register is committed to the active configuration. If not, it is
   discarded, and the copy is repeated from step 1 once copy_ack has fallen and fabric_running
   is high again.
5. The graphics side drops copy_req at the end of the hold, and the fabric side then drops
   copy_ack.

A fabric reset during the capture can leave a mix of old, reset and metastable bits in the
snapshot and so in the staging register. fabric_running is the output of a two-flop
synchronizer followed by one more flop, which gives the graphics logic a copy that changes only
at a clock edge. The hold therefore spans the two synchronizer flops, the extra flop and the
capture cycle, so every fabric reset that overlaps the capture shows in the check (section
10.4), and such a capture is never committed. A graphics reset aborts the handshake, because
graphics_running falls and holds copy_ack low. A fabric reset alone leaves the running frame on
its committed configuration. Nothing else changes the configuration.

The timing of a copy without resets is given in the following table. Cycle 0 is the cycle in
which seg_valid is first seen high in WAIT, E0 is the gclk edge that ends it, and G1 is the
first gclk edge after the fabric side raises copy_ack.

==========  ========================================================================  ============
Edge        Event                                                                     Ends cycle
==========  ========================================================================  ============
E0          Phase CONFIG, config_request set                                          0
E1          copy_req set                                                              1
f3          Third fclk edge after E1, 25 to 37.5 ns after it. Snapshot loaded,
            copy_ack set
G1          First gclk edge after f3, one of E4, E5 and E6                            4 to 6
G3          copy_ack seen, staging register loaded, hold begins                       6 to 8
G7          Hold ends, configuration committed, config_done set                       10 to 12
G8          frame_start set for one cycle                                             11 to 13
G9          Phase BINNING                                                             12 to 14
G10         seg_ready set                                                             13 to 15
==========  ========================================================================  ============

frame_start is therefore high in cycle 12, 13 or 14, about 13 gclk cycles after seg_valid is
first seen, depending on the phase of fclk, and the first beat can be taken two cycles later. A
synchronizer whose first sample resolves late adds at most one cycle on each side of the
handshake, so frame_start is high in cycle 16 at the latest.

Done and interrupt
------------------

done is high while the phase is READOUT. The pending bit pend_done is set when READOUT is
entered and pend_ovf when OVERFLOW rises. Both are cleared by an IRQ_CLEAR write and by a
graphics reset, and irq combines them with the enables of CONTROL. The port rules are given in
the Erodium-BIN Interface, section 7.

An IRQ_CLEAR write sets a one-cycle clear pulse at the fclk edge that ends its data phase, and
the pulse flips a clear toggle at the next fclk edge. The graphics side sees the toggle after its
two synchronizer flops, registers the clear pulse at the third gclk edge, clears the pending bit
at the fourth and updates irq at the fifth. irq therefore falls at most 12.5 ns plus five gclk
cycles after the data phase, 56.0 ns, or 64.7 ns when the first sample resolves late. A CONTROL
write changes the fabric enables at the end of its data phase. The two bits reach the graphics
side through separate synchronizers and can be sampled in different gclk cycles, so the fabric
side sends a copy of the enables that changes one bit per fclk cycle. At each fclk edge the copy
takes the enables when they differ from it in one bit. When they differ in both, a rising bit
moves first (bit 0 if both rise), and from 11 to 00 bit 0 falls first, so the copy passes
through 11 between 01 and 10, through 01 from 00 to 11 and through 10 from 11 to 00. The two
bits arrive less than one gclk cycle apart and each step lasts at least one fclk cycle, so
every sample is a value the copy held, and irq moves only between the levels that the old and
the new CONTROL value give. It never falls while both raise it. A write that changes one bit
reaches irq within 12.5 ns plus three gclk cycles, 38.6 ns, and one that changes both within
25 ns plus three gclk cycles, 51.1 ns, or 59.8 ns when a first sample resolves late.

Status snapshot
---------------

The graphics side loads a holding register with the phase, done, OVERFLOW, the pending bits,
FRAME_COUNT, the four status counters and the block counts, and toggles a request. The fabric
side loads its copy when it sees the toggle and toggles its acknowledge back, and the graphics
side then loads the next snapshot. While graphics_running is low the fabric copy is held at the
graphics reset values, which are all 0 (section 10.2).

A graphics reset clears the request while the fabric side may still be about to copy the
snapshot, before graphics_running falls. The holding register therefore keeps its value from
the moment the graphics reset is asserted until the first gclk edge after it ends.

A fabric reset clears the fabric copy and returns the acknowledge to 0. While fabric_running is
low, the graphics side holds the request at 0 and reloads the holding register in every cycle.
At the first gclk edge with fabric_running high it toggles the request with a snapshot taken at
that edge, so the first refresh after the release is no older than the lag below, and the copy
reads 0 until then.

The fabric side loads the copy at the third fclk edge after the request toggles, at most
37.5 ns later, and the graphics side loads the next snapshot at the third gclk edge after the
acknowledge toggles, at most 26.1 ns later. A change in the graphics domain just after a load
waits for the next load and its transfer, so it reaches the fabric copy within
37.5 + 26.1 + 37.5 = 101.1 ns, or 134.8 ns when every first sample resolves late. A read whose
address phase is sampled one fclk cycle after that returns the new value, which gives the lag
of at most 12 fclk cycles (150 ns) stated in the Erodium-BIN Interface, section 6.3.

List read chain
===============

Chain
-----

A request is accepted at the edge that ends cycle 0, and cycle n is n clock periods later. The
chain from the request to the first entry is given in the following table. list_reader adds no
register to it.

=====  =============================================================================================
Cycle  Work
=====  =============================================================================================
1      Tile-table read address (t >> 1, bank t[0]) from the request register at the macro, latched
       at the end of the cycle
2      Tile-table word captured in the tile-table data register in tile_append
3      Head block address from that register through the edge_store read address multiplexer to
       the edge bank, latched at the end of the cycle. Link table read of the head block issued
4      Bank data captured in the bank output register. Header loaded into the read output register
5      Header on the port (rd_data_valid high). Read combine from the bank output registers into
       the read output register at the end of the cycle
6      First entry on the port
=====  =============================================================================================

The tile table is reached through the external port of each tile_append, with the address in
cycle k and the word visible in cycle k + 2. The edge_store read port has the same latency from
its address to the entry. The first entry needs the tile-table read, the bank read
and the bank output register, so it cannot come before cycle 6, and the header leaves at cycle 5.

The path in cycle 3 runs from the tile-table data register in the middle of the block to the
address pins of the edge banks in the north band without a register. It is the longest wire of
the read chain and is checked in the placed timing report. The even or odd tile-table word is
selected by a copy of the tile parity that list_reader loads in cycle 2, because the request
register's bit 0 also drives the tile-table enables, the bank select and the header, and its
buffer tree cost 2.1 ns of that cycle on the first routed layout.

Later entries
-------------

Later entries follow one per cycle while rd_data_ready is high. list_reader issues a bank read
only when there is room for its data, and words that the port does not take wait in a small FIFO
behind the read output register. The link table is read for every block as soon as the block is
known, two cycles ahead of need, so crossing a block boundary costs no cycle. The list ends at
the tail block and its fill count. An empty list and an invalid tile code give a header only,
with rd_data_last set on it, and a release (tile 511) gives no answer.

Resets
======

Structure
---------

grst_n resets the graphics domain and frst_n the fabric domain. Both are active low and asserted
asynchronously. grst_n may be released at any time and reaches the graphics flops through
u_graphics_reset_sync, a two-flop reset synchronizer on gclk. frst_n is the HRESETn of the
AHB-Lite port and follows its rule. The system's reset controller releases it synchronously to
fclk, within the AHB-Lite input budget (Erodium-BIN Interface, section 3.1), and the release is
timed by recovery and removal checks at the fabric flops, so frst_n resets the fabric flops
directly. A synchronizer releases at the second rising edge of its own clock after the port
rises, or at the third when its first sample resolves late. Every control flop (valid bits,
counters, pointers, state machines) has an asynchronous reset. Wide datapath registers without
reset are guarded by valid bits, and the SRAMs keep their contents.

The reset pins are driven by the three nets in the following table, and by no other net.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Net
     - Source
     - Flops reset
   * - grst_n_sync
     - u_graphics_reset_sync, or grst_n itself in test mode
     - Every graphics flop with a reset, including fabric_running and the graphics-side
       synchronizers of the crossings
   * - frst_n
     - Port
     - Every fabric flop with a reset (ahb_registers and the fabric side of clock_crossing,
       including graphics_running), and the two flops of u_fabric_running_sync on gclk
   * - grst_n
     - Port
     - The two flops of u_graphics_reset_sync, and the two flops of u_graphics_running_sync
       on fclk

Each domain sees the other's reset only through a running flag in clock_crossing. The flag is
the output of a two-flop synchronizer whose input is tied to 1 and whose flops the other
domain's reset port clears asynchronously, registered once more so that the logic sees a value
that changes only at its own clock edge. The flag is data. It gates the crossings and resets no
flop, so the domain that holds it keeps running. The two flags are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 22 32

   * - Flag
     - Clock
     - Low from
     - High again from
     - Acts while low
   * - graphics_running
     - fclk
     - The first fclk edge after grst_n falls, or the second
     - The third fclk edge after grst_n rises, or the fourth
     - The fabric status copies, status_ack and the clear toggles are set to 0 at every fclk
       edge, and copy_ack is held low
   * - fabric_running
     - gclk
     - The first gclk edge after frst_n falls, or the second
     - The third gclk edge after frst_n rises, or the fourth
     - No configuration copy starts or restarts, a capture in its hold is discarded, and an
       edge of a clear toggle gives no clear pulse

The later edge on the fall applies when the port falls so close before the first edge that the
flag's last flop misses it, and the later edge on the rise when the first synchronizer sample
resolves late.

Graphics reset alone
--------------------

Every graphics unit returns to its reset state at once. The phase becomes RESET, and seg_ready,
rd_req_ready, rd_data_valid, done, irq and the pending bits fall. An answer in progress stops
without rd_data_last, a configuration copy in progress is aborted and the frame's lists are
lost. FRAME_COUNT and the status counters return to 0. After the release frame_control clears
the tile table (CLEAR), waits for the first beat (WAIT) and takes a new configuration copy.

The fabric registers keep their values. The fabric copies of the status are cleared by
graphics_running and not by the status handshake, so the state of the status toggles does not
matter. They are 0 from the second fclk edge after grst_n falls, or from the third when
graphics_running misses the first. A read whose address phase is sampled at the third fclk edge
after grst_n falls or later therefore returns 0 for STATUS, FRAME_COUNT, the counters and
BLOCKS, or from the fourth edge in the late case. The copies stay at 0 until graphics_running
rises after the release, and the status snapshot then restarts with both toggles at 0. An
IRQ_CLEAR written while graphics_running is low leaves the clear toggles at 0 and has no
effect, since the reset has already cleared the pending bits.

Fabric reset alone
------------------

The fabric registers return to their reset values (CONTROL 0, TOLERANCE 4, VIEWPORT 30 x 12),
and the fabric copies of the status read 0 until the snapshot restarts after the release. The
graphics frame continues on its committed configuration, because fabric_running acts only on
the configuration copy, the status snapshot request and the interrupt clears. Because the enables in CONTROL are 0, irq
falls, while the pending bits keep their values. A configuration copy that overlaps the fabric
reset is discarded and repeated after the release, and it then takes the registers as they are
at that time.

The reset returns both clear toggles to 0, so a toggle that an odd number of clears had left at 1
changes, which the graphics side would read as a clear. The graphics side turns a toggle edge into a
clear pulse no earlier than the third gclk edge after it. fabric_running has fallen by then, at the
first or second gclk edge after frst_n falls, so the pulse is masked and the reset itself never
clears a pending bit. The edge is taken into the graphics side's record of the toggle long before
fabric_running rises again, and nothing follows from it after the release. An IRQ_CLEAR whose clear
pulse has not been registered on the graphics side by the time fabric_running falls is lost. An
IRQ_CLEAR written after the release is never lost. Its toggle changes at the third fclk edge after
frst_n rises at the earliest, at least 31.25 ns later, and the graphics side registers its pulse
more than two gclk cycles after that, while fabric_running is high from the fourth gclk edge after
frst_n rises at the latest (34.8 ns).

Minimum length
--------------

Each reset must be held low at its port for at least 4 fclk cycles (50 ns), and both clocks
must run while it is low. The reasons are given below.

Assertion needs no clock. grst_n clears the graphics reset synchronizer, whose output resets
every graphics control flop, and frst_n resets every fabric control flop, both asynchronously.
All valid bits, queue pointers and state machines of the domain clear together, so no pipeline
needs a clock edge to empty, and every register without reset is ignored because its valid bit
is clear. The other domain is not reset. It sees the reset when its running flag falls, at the
first or second edge of its own clock.

Release needs clocks. The fabric domain leaves reset at the first rising fclk edge after frst_n
rises, so every AHB-Lite transfer whose address phase is sampled at that edge or later is served.
The graphics reset synchronizer holds its output low until the second rising gclk edge after
grst_n rises, so the graphics domain stays in reset one to two gclk cycles longer than the port.
Each running flag rises one edge after its synchronizer, at the third or fourth edge of its own
clock.

The handshakes set the length. A reset changes at an arbitrary time what one side of a crossing
shows the other (copy_req, copy_ack, the status toggles and the clear toggles). The side in
reset must hold its reset values still until the other side has taken them in, so that both
sides are at rest and agree when the reset ends. A change seen through a two-flop synchronizer
is acted on at the third edge of the receiving clock, or at the fourth when the first sample
resolves the wrong way, which happens only when the change came just before the first edge.
Either way the receiving side acts within three of its clock periods, 3 x 12.5 = 37.5 ns on the
fabric side and 3 x 8.695 = 26.1 ns on the graphics side. For a graphics reset the fabric side
does not wait for the toggles. It sets its copies, status_ack and the clear toggles to the
graphics reset values, all 0, at the edge after graphics_running falls, which is within two
fclk periods. 50 ns covers the slower 37.5 ns with one fclk cycle of margin. At gclk it spans
5.75 cycles against the 3 that a graphics synchronizer needs. Because no synchronizer stretches
the fabric reset, the fabric domain is in reset exactly as long as frst_n is low, and the fabric
side holds its reset values for only the 4 fclk cycles of the port. They still cover the 26.1 ns
in which the graphics side takes them in, so the minimum stays at 4 fclk cycles for both ports.

The configuration check follows from the same figures. A fabric reset can disturb a capture
only until the staging register is loaded, at the third gclk edge after the fabric snapshot or
at the fourth when the first sample resolves late, within 26.1 ns either way. fabric_running
falls at most two gclk edges after frst_n falls and rises no earlier than the third edge after
frst_n rises, so a reset of 50 ns keeps it low for more than 50 ns, which is at least 6 gclk
cycles (52.2 ns). The hold samples fabric_running in each of the four cycles after the load. A
fabric reset that starts anywhere between the snapshot and the load therefore shows as a low
flag in at least the last three samples, and the capture is discarded.

The status request needs the same margin. fabric_running falls at most two gclk edges after
frst_n falls, and the request is 0 from the next edge, within 26.1 ns. The fabric synchronizer
of the request stays in reset for the 50 ns of the port, so the fabric side leaves reset with
request and acknowledge both 0 and copies nothing until the graphics side toggles the request
with a fresh snapshot (section 8.4).

Both clocks must run because neither a synchronizer nor the stages of a crossing change without
edges of their own clock. A reset given while one clock is stopped leaves that domain with stale
synchronizer stages and can release it before the handshakes are at rest.

Modes, scan and clock gating
============================

The block has two modes, given in the following table.

=====  =========  =======  ====================================================================
Mode   test_mode  scan_en  Use
=====  =========  =======  ====================================================================
func   0          0        Normal operation at 115 MHz (gclk) and 80 MHz (fclk)
shift  1          1        Scan shift at 25 MHz on both clocks, graphics reset synchronizer
                           bypassed, clock gates open, grst_n and frst_n held high
=====  =========  =======  ====================================================================

Scan is full, and every flop is a scan flop. The flow stitches eight chains by placement. Chains
0 to 6 hold the graphics-domain flops and chain 7 the fabric-domain flops, so no chain crosses
clocks. scan_out is tied to 0 in the RTL until the flow stitches the chains.

The tester holds grst_n and frst_n high while the chains shift, as the shift constraints assume, so
no reset pin moves during shift. The only flop that drives a reset pin is the second flop of the
graphics reset synchronizer, and test_mode bypasses it. The flops of the two running-flag
synchronizers are reset by the ports, and a value shifted through them reaches no reset pin. In test
mode grst_n reaches the graphics flops without synchronization, so the tester releases it with the
input timing of shift mode, at most half the shift period (20 ns) after a rising gclk edge, and
frst_n likewise on fclk.

Clock gates are sg13g2_slgcp_1 cells behind the clock_gate wrapper, with the test enable on
scan_en, so every gated clock runs in shift. The gated units are each flattener lane, each
tile_append, the edge_store bank groups, list_reader, frame_control and status_counters.
segment_input, affine_transform, curve_dispatch, line_binner, the link table and the fabric
domain have no clock gate.

Floorplan
=========

Macros
------

All 13 SRAMs sit behind wrappers that tie the BIST inputs low and the DLY inputs high, and drive
the memory enable only on an access. Their sizes are given in the following table.

=======================  ================================  =====  =================  =============
Instance group           Macro                             Count  Size (um)          Area (mm2)
=======================  ================================  =====  =================  =============
u_edge_store/u_bank*     RM_IHPSG13_1P_512x64_c2_bm_bist   8      784.48 x 191.34    1.2008
u_lane*/u_stack_*        RM_IHPSG13_1P_64x64_c2_bm_bist    2      784.48 x 64.36     0.1010
u_link_table             RM_IHPSG13_2P_512x16_c2_bm_bist   1      402.61 x 219.77    0.0885
u_tile_table (x2)        RM_IHPSG13_2P_256x32_c2_bm_bist   2      702.83 x 136.97    0.1925
Total                                                      13                        1.583
=======================  ================================  =====  =================  =============

A second lane would add two more stack SRAMs, 0.101 mm2. All SRAM pins lie on the bottom edge in
Metal2, and the macros obstruct Metal1 to Metal4. Every macro therefore faces its pins to the
logic that uses them, and the pins of two macro rows share one channel.

Outlines
--------

The base core is computed from the synthesized area, not from the plan's estimate. The floorplan
script takes the area of the synthesized cells with scan flops (C) and of the macros
(M = 1.583 mm2), sets the core area to (C + M) / 0.5015, and makes the core 1.6 times as wide
as it is high, rounded to whole sites of 0.48 um and rows of 3.78 um. With C = 0.847 mm2 this
gives a starting utilization of 50.2%. At 0.50 the die would be 4,957,697 um2, over the bar of
4,950,000 um2 in the sign-off limits, and 0.5015 is the lowest setting in steps of 0.05% whose
rounded outline fits.
The core margin of 10 um is rounded the same way, to 10.08 um (21 sites) at the sides and
11.34 um (3 rows) at the top and bottom. The origin is the south-west corner of the die. The
base width follows the synthesized area, so it moves by a few sites with each synthesis. It is
2,784.00 um for the netlist of commit b283087.

Rev B is built with the final core size of the base, so that its width and south edge equal the
base's exactly. The rasterizer takes 4% of the height along the north edge. The Rev B core
height is therefore 96% of the base core height rounded down to whole rows, so that at least 4%
is given. For the base core of 460 rows this is 0.96 x 460 = 441.6, so 441 rows are kept and
19 rows (71.82 um) are removed, 4.13% of the core height and 4.08% of the die height. Rounding to
the nearest row would keep 442 rows and remove only 3.91%. The Rev B flow passes the base core
size of 2,784.00 x 1,738.80 um and a height factor of 0.96 to the floorplan script, which rounds
down. The Rev B pin check requires this rounding and fails a core that is one row higher.

The outlines are given in the following table. The base figures were read from the floorplan of
the build of commit b283087 (run record Four RTL faults after release 1.1), and the Rev B
figures follow from them by the rule above. A full row holds 5,800 sites of 0.48 um in both
outlines.

=========  ===================  ===================  ================  ===================
Outline    Die (um)             Core (um)            Core origin (um)  Rows x sites
=========  ===================  ===================  ================  ===================
Base       2804.16 x 1761.48    2784.00 x 1738.80    (10.08, 11.34)    460 x 5800
Rev B      2804.16 x 1689.66    2784.00 x 1666.98    (10.08, 11.34)    441 x 5800
=========  ===================  ===================  ================  ===================

Clock tree, hold, SRAM pin and repair buffers add 15 to 20% to the cell area on this kit, so the
base lands at (M + 1.20 C) / (2 (C + M)), which lies between 50% and 60% and rises with the share
of the cells. The final base layout of the layout build of commit a26b530 holds 54.4%, 53.7%
without the spare cells. Rev B, with 0.9587 of the base's core area, would start at 50.2% /
0.9587 = 52.4%. It starts higher, at 53.5% in the floorplan of that build's Rev B, because its
start netlist already holds the tie and spare cells. If Rev B adds what the base added, it lands
at the base figure divided by 0.9587, 56.7%; that layout holds 56.8%. The measured utilization
of both outlines is given in section 13.5.

Placement
---------

Data flows from the west edge to the north edge, and the units are placed along it as given in
the following table. Both outlines use the same arrangement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Contents
   * - Row N1, at the north core edge
     - Banks 0, 1 and 2, orientation R0, pins down
   * - Channel N1/N2, at least 160 um
     - Bank input and output registers of banks 0 to 5, read combine tree, read output
       registers under the rd_* pins
   * - Row N2
     - Banks 3, 4 and 5, orientation MX, pins up
   * - Row N3
     - Banks 6 and 7 and the link table, orientation R0, pins down
   * - Middle
     - line_binner, both tile_append pipelines, list_reader, registers of banks 6 and 7
   * - West strip, 420 um
     - segment_input and affine_transform beside the seg_* pins
   * - West of middle
     - The lane, with its two 64x64 SRAMs facing each other across a channel that holds the
       lane loop (upper SRAM R0, lower SRAM MX)
   * - South
     - Tile-table banks (MX, pins up) left and right of the gclk pin, ahb_registers and the
       fabric side of clock_crossing near the ahb_* pins

The macro placement script (flow/macros.tcl) places every macro from the core size, so it
serves both outlines without a case of its own for Rev B. Rev B differs only in the core height
that flow/floorplan.tcl gives it, and the x positions of all macros are the same in both
outlines. The rows of Rev B are removed along the north edge, where the rasterizer lies, and the
edge banks feed the read port on that edge. Row N1 is therefore placed flush with the north core
edge, and rows N2 and N3 follow it down with the same channel and halo, so that the whole north
band moves down with the edge and keeps its short paths to the rd_* pins. The tile tables stay
on the south core edge beside the gclk and ahb_* pins, and the lower stack SRAM stays on their
pin channel. The upper stack SRAM keeps its reserve below row N3 for the wiring between the
middle and the north gaps. The lane channel between the two stack SRAMs thus takes the whole
loss of height, and no other channel narrows.

The macro positions are given in the following table, as the lower left corner of each macro
measured from the south-west corner of the core. They were read from the final base database and
the Rev B floorplan database of the layout build of commit a26b530. Rows N2 and N3, the link
table and the upper stack SRAM move down by 72.00 um in Rev B, and row N1 by the 71.82 um
removed. The difference of 0.18 um is the rounding of the pin edges to the route grid (section
12.4). The link table is 28.43 um higher than a bank, so its top is placed at the top of row N3
and its lower edge, with its pins, lies 28.80 um below the row's, on the route grid.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 15 15

   * - Macros
     - Orientation
     - x (um)
     - Base y (um)
     - Rev B y (um)
   * - Row N1, banks 0, 1 and 2
     - R0
     - 107.52, 999.84, 1891.68
     - 1547.46
     - 1475.64
   * - Row N2, banks 3, 4 and 5
     - MX
     - 107.52, 999.84, 1891.68
     - 1194.62
     - 1122.62
   * - Row N3, banks 6 and 7
     - R0
     - 107.52, 999.84
     - 988.96
     - 916.96
   * - Link table
     - R0
     - 1891.68
     - 960.16
     - 888.16
   * - Upper stack SRAM
     - R0
     - 420.00
     - 765.76
     - 693.76
   * - Lower stack SRAM
     - MX
     - 420.00
     - 198.40
     - 198.40
   * - Tile tables, even and odd
     - MX
     - 659.04, 1422.24
     - 0.00
     - 0.00

Pins are placed by script from port queries. seg_* go on the west edge, rd_* on the north edge
over the gaps of row N1, ahb_*, the clocks and the resets on the south edge with gclk at its
middle, and done, irq and the test ports on the east edge. In Rev B the west, south and east
pins keep their layer and position. The north pins keep their layer, order and x position on
the lower north edge. A pin check compares every Rev B pin with the base's.

North band
----------

The north band holds rows N1, N2 and N3. Row N1 faces its pins down into the N1/N2 channel and
row N2 faces its pins up into the same channel. Rows N2 and N3 turn their backs to each other
and abut with a 14.32 um halo. The band height of the base is derived below.

::

   N1 + channel + N2 + halo + N3
   = 191.34 + 161.50 + 191.34 + 14.32 + 191.34 = 749.84 um

The plan's 100 um channel and 10 um halo gave 343 global-route overflows across the channel at
the mouths of the inner gaps, since Metal3 keeps only part of its tracks there. The channel is
therefore at least 160 um and both figures are rounded up to the route grid of 7.2 um (run
record Route-ready placement). Every macro pin edge ends 0.5 um into a route cell, so that no
pin's route cell is half macro. Because row N1 follows the north edge, the rounding differs
between the outlines. The channel is 161.68 um in Rev B, and the halo stays at 14.32 um.

Row N1 holds 3 x 784.48 = 2,353.44 um of macros, and the rest of the core width, 430.56 um, is
left in four gaps of 107.64 um each in the plan. The banks are placed on whole sites, so the gaps
measure 107.52, 107.84, 107.36 and 107.84 um from west to east, the same in both outlines. The
78 rd_* pins lie over the two inner gaps. Row N3 holds 2 x 784.48 + 402.61 = 1,971.57 um.

Channels
--------

Every channel that macro pins face is at least 40 um wide, with soft placement blockages at its
mouths. 40 um is about ten cell rows of 3.78 um, enough for a row of registers at the 128 data
pins of one macro (128 scan flops of 63.5 um2 fill about a quarter of a 784 um x 40 um channel)
and the Metal2 pin escapes.

The N1/N2 channel holds the registers of six banks (about 840 scan flops, 0.053 mm2), the read
combine tree and the read output registers, about 0.072 mm2 in 161 um x 2,353 um. This is about
19% cell density, which leaves room to route the pins of two macro rows.

The lane area holds one lane. It lies in a column that runs from the north band to the south
edge, and the fixed parts of that column are given below.

::

   north band                                  749.5
   pin channel under N3 and reserve, 60 + 100  160.0
   two stack SRAMs, 2 x 64.36                  128.7
   pin channel of the tile tables               60.0
   tile-table row                              137.0
   total                                     1,235.2 um

With a core height H, the lane channel takes the remaining H - 1,235.2 um less the rounding of
the macro positions to the route grid. This gives 503.0 um in the base and 431.0 um in Rev B
of the layout build of commit a26b530.
The floorplan check script (flow/check_floorplan.tcl) holds the lane channel to at least
150 um. flow/revb_channels.tcl measures every channel of the plan and the cell density of the
lane channel, counted inside the 10 um halo of the stack SRAMs and across their width.

The channel widths are given in the following table, measured by flow/revb_channels.tcl
between the macro outlines on the final databases of both revisions of the layout build of
commit a26b530 (run record Four RTL faults after release 1.1). The macros are fixed at the
floorplan, so every stage has these widths. The lane channel densities are given in section 13.5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Channel
     - Base (um)
     - Rev B (um)
     - Change (um)
   * - North gap between banks 0 and 1
     - 107.84
     - 107.84
     - 0
   * - N1/N2 channel, bank 0 to bank 3
     - 161.50
     - 161.68
     - +0.18
   * - N2/N3 halo, bank 3 to bank 6
     - 14.32
     - 14.32
     - 0
   * - Row N3 to the upper stack SRAM
     - 158.84
     - 158.84
     - 0
   * - Lane channel, between the stack SRAMs
     - 503.00
     - 431.00
     - -72.00
   * - Lower stack SRAM to the tile tables
     - 61.43
     - 61.43
     - 0

Rev B
-----

Rev B starts from the final netlist of the signed-off base, and only buffering and sizing change.
The start netlist keeps the base's scan flops, scan chain order, tie cells and clock gates. The
tree, hold and repair buffers of the base, its fill and antenna cells and the clock gate clones
are removed, and the Rev B flow builds them again in the lower outline with the base's own
stages. The chains are checked against the base instead of being stitched again.

The sign-off configuration of Rev B includes the same limits as the base. It names the base's
final netlist as the frozen start, keeps the logic, and proves the Rev B netlist equivalent to
the base's synthesized netlist. The Rev B pin check compares the signal pins and the outline with
the base's, and it passed on the floorplan of ``make signoff-revb`` at commit 1b350f0 with all
334 signal pins compared. The frozen and equivalence checks passed on the final layout of that
first Rev B build (run record First Rev B build from the signed-off base), and the pin, frozen
and equivalence checks passed again on the Rev B layouts of release 1.0 and release 1.1 (run
record Release 1.1) and on the Rev B of the layout build of commit a26b530 (run record Four RTL
faults after release 1.1).

Clocking and power
==================

Clock tree
----------

The gclk tree starts at the pin in the middle of the south edge. A trunk runs to the core centre,
splits into a west and an east half and ends in one tap for each quadrant, placed at the centre
of the quadrant's registers. The longest route, to a north corner bank, runs H / 2 up to the
centre, W / 2 across and H / 2 up again, H + W / 2 in all for a core of W x H. This is 3.1 mm in
the base and 3.0 mm in Rev B. The requirement is an insertion delay of at most 3.0 ns at the
slow corner, SRAM clock pins included, and a skew within 0.6 ns, in both outlines.

With the platform's default clock-wire RC a route of 3.1 mm models at 3.06 ns, over the cap.
With Metal4 and Metal5 RC it models at 2.25 ns, so every clock net above the leaves is routed on
Metal4 and Metal5. The trunk buffers are sg13g2_buf_16, and the trunk nets are routed at minimum
width. A rule of double width and spacing on them stopped global routing with GRT-0183 in the
base, and in the first Rev B build the router left the gclk pin open under it. The parts of the
tree are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Construction
   * - Trunk
     - Buffers at the pin, at the core centre, one for each half midway between its two taps,
       and the four quadrant taps
   * - Clock gates
     - A gate whose registers lie in several quadrants is cloned once for each quadrant, next to
       its registers. The gates of a quadrant hang below gate feeds of eight gates at most on the
       centre net, one level above the taps, because a gate adds about a buffer delay of its own
   * - Leaves
     - Built by the tree builder below each tap and each gated net, in clusters of eight sinks
       within 60 um, which keeps every net within the kit's fanout limit of 8. A register more
       than 80 um from its driver gets a local buffer, so that long wires drive only buffers
   * - SRAM clocks
     - Each SRAM clock pin has a buffer of its own beside the pin. SRAMs on the free gclk hang
       on SRAM feeds below the half buffer above their nearest tap, one feed for each group of
       eight SRAMs at most within 300 um. An SRAM behind a clock gate hangs below the first
       buffer of the nearest clone of its gate
   * - Branches
     - Every gclk net that drives only buffers and clock gates takes a rule of double spacing on
       Metal2 to Metal5. The leaf nets keep minimum spacing and are 80 um long at most
   * - Balance
     - Each branch is measured at the slow corner, and an early one gets a chain of sg13g2_buf_1
       delay cells in front of its clock input, first at the taps and gated roots, then at the
       leaf buffers, last at the SRAM buffers. The chains are corrected once more on a global
       route, in two passes, and again on the extracted parasitics of the routed layout in each
       round of the post-route repair

The SRAM feed groups and the branch spacing were added after the routed layouts showed two
shifts. One feed for each half had driven 4.0 mm of wire to seven SRAMs, and its far banks were clocked 0.42 ns later on the routed layout
than at global route. The branch nets in the north band, routed at minimum spacing through the
channels between the SRAM rows, extracted at about 0.2 fF/um against 0.12 fF/um in the south,
while global routing estimates both alike. This moved the north registers 0.1 to 0.2 ns later
and the south ones 0.1 ns earlier than the tree was balanced for (run record gclk skew on the
routed layout).

The clock nets and clock buffers are held during the post-route repair, so that it neither
buffers, resizes nor reroutes them. Registers and clock gates keep their size through dont_use of
their cell families, because hold repair refuses a dont_touch load. Only the delay chains change
after routing: each round of the repair first measures every branch on that round's extraction
and lengthens or shortens the chains in one step, with the targets of the tree stage (an SRAM at
most 0.4 ns before the latest register), and the clock nets that this changes are routed again.
Global routing cannot see the coupling that made the north band later, so the stage-split run of
commit 7ef9198 went from 0.454 ns of skew at global route to 0.655 ns on the final layout; on that
run's routed database the correction predicted 0.386 ns.

A register or clock gate whose extracted load is over the repair's capacitance margin gets a
buffer beside it that drives its net, since it may not be resized and the resizer's own estimate
of such a net can miss a detour around the SRAMs (six write-data nets of u_append_odd at
0.38 pF against 0.3 pF on that run).

fclk drives only the fabric domain, 285 flops next to the ahb_* pins. Its tree starts from one
sg13g2_buf_8 at its south pin, and the tree builder adds the leaves.

The clocks, periods and uncertainties are given in the Erodium-BIN Interface, section 2. The
measured insertion delay and skew are given in section 13.5.

SRAM read paths
---------------

Every SRAM data output drives only an sg13g2_buf_4 placed at its pin, in the first cell row past
the halo, and the buffer drives the register and any other load. A data output that drove a load
230 to 262 um away had exceeded the 64 fF limit of the pin on the routed layout, and an SRAM
output cannot be resized (run record SRAM pin buffers at placement). The time left for the
buffer, the wire and setup after the slow-corner clock-to-output, with the setup uncertainty of
0.26 ns and a 5% derate on the macro, is given in the following table.

================  ====================  =================  ================================
Macro             Clock to DOUT (ns)    Derated (ns)       Left of 8.695 ns (ns)
================  ====================  =================  ================================
1P 512x64         6.42                  6.74               1.69
2P 512x16         6.36                  6.68               1.76
2P 256x32         5.25                  5.51               2.92
1P 64x64          5.15                  5.41               3.03
================  ====================  =================  ================================

OCV on the unshared clock branches takes a further 0.15 ns or so, which leaves about 1.5 ns at
the 512-word macros and 3 ns at the stacks. An SRAM whose read paths have less than 1.5 ns of
slack before the tree is therefore clocked 0.20 ns before the mean of the registers, and every
other SRAM at that mean. The SRAM views carry no clock-tree latency of their own, so the tree
balances the arrivals at the SRAM clock pins themselves.

SRAM input hold
---------------

The data input hold of the SRAMs is about 1.05 ns, against about 0.39 ns clock-to-output of a
flop, so every timed SRAM input needs delay cells. An SRAM clocked early widens this window by
its offset. There are about 900 such inputs (8 x 76 on the edge banks, 2 x 73 on the stacks,
2 x 54 on the tile tables and those of both ports of the link table; the layout build of commit
a26b530 buffers 891 of them), and the area plan counts their delay cells in the landed
utilization.

Every SRAM input net has one sg13g2_buf_2 for each SRAM that it feeds, placed at the pin row and
driving only that SRAM's pins. Other loads of the net, scan inputs among them, stay on the
original driver. The short net from the buffer to the pins is held, so that the hold delay cells
go in front of the buffer and the pin sees the slew of the buffer. An address select had driven
bank address pins from up to 78 um away beyond their 0.595 ns slew limit. Clock pins and pins
tied to a constant get no buffer.

Power grid
----------

The grid has Metal1 rails along the cell rows, Metal5 straps and TopMetal1 straps, and the
block's supply pins are on TopMetal1. TopMetal2 is left to the top level. The Metal5 straps
cross the Metal4 supply pins of every SRAM. The TopMetal1 straps keep their x positions in Rev B
and end at the lower north edge. Static IR drop is held within 3% on each supply net, with the
block fed from the TopMetal2 straps assumed in the Erodium-BIN Integration, section 2.2.

Layout figures
--------------

The figures of the layouts are given in the following table, each with the run that made it.
Both columns come from the layout build of commit a26b530 (run record Four RTL faults after
release 1.1): its sign-off runs, its project scripts, and queries of its stage databases. The
base places the spare cells with the design from placement on; Rev B starts from the base's
final netlist and holds them from its floorplan on. Utilization is the area of all cells and
SRAMs over the core, by the formula of flow/check_floorplan.tcl, and the lane channel density
comes from flow/revb_channels.tcl.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - Base
     - Rev B
     - Run
   * - Utilization at floorplan, at placement, after the tree
     - 51.5%, 52.6%, 54.1% (without spares 51.9% and 53.4% after placement and the tree)
     - 53.5%, 54.9%, 56.4% (without spares 52.8%, 54.2% and 55.7%)
     - Stage databases of the layout build of a26b530
   * - Utilization, final, with and without the spare cells
     - 54.4%, 53.7%
     - 56.8%, 56.1%
     - Floorplan check on the final layouts
   * - Lane channel density at placement, after the tree
     - 48.1%, 50.8%
     - 50.9%, 54.0%
     - Stage databases of the layout build of a26b530, spare cells included
   * - Lane channel density, final, spare cells included
     - 51.2%
     - 54.4%
     - flow/revb_channels.tcl on the final layouts
   * - gclk insertion min / mean / max at slow, SRAM pins included (ns)
     - 1.871 / 2.100 / 2.311
     - 2.222 / 2.394 / 2.633
     - Clock report on sign-off's extraction of the final layouts
   * - gclk skew at slow, typical and fast, SRAM pins included (ns)
     - 0.440, 0.306, 0.212
     - 0.411, 0.320, 0.261
     - As above
   * - SRAM feeds, nets with a non-default rule
     - 8, 461
     - 8, 471
     - Final databases, read by query
   * - Hold buffers
     - 2,143
     - 1,885
     - Cells named holdN in the final databases
   * - SRAM pin buffers, outputs and inputs
     - 712 and 891
     - 712 and 891
     - Placement databases of the layout build of a26b530
   * - Static IR drop, worst net
     - 0.18% (2.13 mV) on VDD at 42.83 mW
     - 0.12% (1.46 mV) on VSS at 43.66 mW
     - Sign-off runs of the final layouts
   * - Spare groups, largest distance from a design cell to a complete group
     - 105, 174.3 um
     - 105, 175.8 um
     - Spare cover script on the final layouts
   * - Feed points, VDD and VSS together
     - 666
     - 592
     - flow/feed_points.tcl on the floorplans, as in the sign-off configurations

With 4.13% less core height, Rev B stands 2.3 points of utilization above the base at placement
and after the tree, its lane channel about 3 points denser, and the final layouts keep the gap:
56.8% against 54.4%, and 54.4% against 51.2% in the lane channel, spare cells included. In
release 1.1 the gap was the same (56.6% against 54.3%). An earlier Rev B trial in an outline of 440 rows, built before the SRAM feed groups and the branch
spacing, is described in the run record Rev B flow on a stand-in base. Its figures belong to
that outline and are not repeated here.

Spare cells
===========

Groups of spare cells are placed over the core so that a register-level fix after tapeout can be
made in the metal layers alone. Every group holds the cells given in the following table, which
follow what such a fix needs and what the synthesized netlist uses most (NAND2, flops, inverters,
OAI21, NOR2 and AOI21 lead its cell count). The gates are of drive 2 or 4 and the buffers of
drive 4, so that a spare can drive a few hundred micrometres of wire.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Cell
     - Count
     - Use
     - Inputs
   * - sg13g2_sdfrbpq_1
     - 2
     - Scan flop with reset, the design's own flop
     - CLK, D, SCD and SCE low, RESET_B high
   * - sg13g2_mux2_2
     - 1
     - 2:1 mux
     - Low
   * - sg13g2_xor2_1
     - 1
     - XOR2
     - Low
   * - sg13g2_a21oi_2
     - 1
     - AND-OR
     - Low
   * - sg13g2_o21ai_1
     - 1
     - OR-AND
     - Low
   * - sg13g2_nand2_2
     - 3
     - NAND2
     - High
   * - sg13g2_nor2_2
     - 2
     - NOR2
     - Low
   * - sg13g2_inv_4
     - 2
     - Inverter
     - Low
   * - sg13g2_buf_4
     - 2
     - Buffer, or a hold delay
     - Low
   * - sg13g2_tielo, sg13g2_tiehi
     - 4, 1
     - Tie cells of the group
     - None

The 27 low inputs share four sg13g2_tielo cells and the 8 high inputs one sg13g2_tiehi cell, so
no tie net has more than eight loads, the fanout limit of the Liberty. Outputs are left open. A
spare flop has its clock pin tied low and its reset inactive, so it never toggles, never joins the
clock tree and lies on no scan chain. A group is 20 cells and 326.6 um2 in three rows of at most
34 um. Every spare and its tie cells are named with the group's prefix, ``spare_g000_`` to the last
group, followed by the role (flop0, mux0, nand2, tielo3 and so on), and the tie nets
spare_g000_lo0 and spare_g000_hi0 likewise.

The gates, the tie cells and the tie nets are dont_touch, so that no repair resizes, buffers or
removes them. One change is made to them after routing: if the extraction of the post-route
repair splits a spare tie net (its resistors do not join all its pins) and the net keeps the same
wire when routed again, as spare_g046_lo2 did in the Rev B build of the first 1.1 release build,
the repair moves the load whose pin lies nearest to the net's tie cell to the tie cell of the same
group and level with the fewest loads, below eight, and routes both nets again
(flow/route_eco.tcl). The tie counts above are those that the spare stage places; the final
netlist may differ by such a move, which the spare cover script's tie rules still judge. The flops are left free, because the clock tree builder stops on a dont_touch flop
that it meets, and no later step touches a flop that drives nothing. The spares count as cells of
the design in every figure of utilization, and the floorplan check reports the utilization without
them as well.

Placement
---------

The groups are placed by flow/spares.tcl after global placement and after the scan stitch, whose
trace of each flop's clock would stop on a spare flop, and before the tree, the repair and
routing. The rule is the following.

1. Candidate centres form a checkerboard with a pitch of 170 um, which keeps every point of the
   core within 170 um (Manhattan) of a centre.
2. Each centre moves to the nearest free place within 85 um, or is dropped. A place is free when
   the group lies 20 um inside the core edge, off each SRAM and its 10 um halo, off the SRAM pin
   row 20 um beyond the halo on the pin edge, off hard placement blockages and at least 30 um
   from the trunk buffers, whose wires run on Metal4 and Metal5 above the cells. Soft blockages
   only steer global placement and may hold a group.
3. While a place where a standard cell can stand (the core off the SRAMs, their halo and hard
   blockages, in bins of 10 um) lies more than 170 um from every centre, a group is added at
   the free place nearest to the centroid of the uncovered places around the farthest one.

The requirement is 200 um from every standard cell of the design to a complete group, on the
final layout. The 30 um between the rule and the requirement covers legalization and the cells
that the tree, the repair and routing add. The rule covers the placeable area, not the cells of
global placement, because the repair later puts buffers where global placement left none (a
wire buffer of u_edge_store stood 353 um from the nearest group in a trial that covered only the
placed cells). The checkerboard alone would leave the N1/N2 channel, the north gaps and the
strips beside the SRAMs out of reach, so step 3 adds groups there.

The spare cover script (flow/check_spares.tcl) measures the final layout of each revision. It
finds the groups by prefix, requires each to hold the whole mix within 40 um of its centre, off
the SRAM halos and blockages, with at most eight inputs on each tie net and every spare input
tied, and reports the largest distance from a standard cell of the design to the centre of the
nearest complete group, which must not exceed 200 um. It runs in make signoff and make
signoff-revb.

Rev B
-----

Rev B starts from the base's final netlist, spares included, and keeps the base's groups. The
Rev B netlist step leaves every spare in place when it removes the flow's buffers and holds them
dont_touch, and the floorplan stage holds them again before its dead-logic removal, tie fanout
repair and buffer removal. After global placement and the chain check, flow/spares.tcl applies the
same rule to the Rev B outline and moves the existing groups to the new centres. Groups beyond
what the lower outline needs go to the cells farthest from a group. The cover script then
requires the same group count and the same count of each spare cell as in the base.

Verification models
===================

Reference model
---------------

The reference model is written in Python from this specification and is bit-exact. For a
segment stream and a configuration it computes the transform, the flattening of every curve with
the occupancy-mask stack, the binning of every line and the prefix pass. It gives for every tile
the entries as a multiset, the backdrop and the empty flag, and for the frame OVERFLOW, the
blocks used by each parity and the event counts (curves, steps, lines, appends, horizontal lines,
row deltas, maximum depth and depth-16 lines). It checks its own backdrops against the winding
number at every viewport tile corner, computed directly from the lines.

The model is not cycle-level. It gives neither the order of entries within a list, which is
free, nor which appends are dropped once a parity runs out of blocks, which depends on that
order. For such a parity the testbench checks that every list read back is a sub-multiset of the
model's and that the parity used 256 blocks. Port timing, throughput figures, resets and clock
crossings are checked by the testbench against the Erodium-BIN Interface, not through the model.

Murphi models
-------------

The append protocol (tile table, bypass, block allocation, link writes and reader) is
model-checked in Murphi. The models, their sizes, what they leave out and their results are
described in Erodium-BIN append protocol, Murphi models. append_protocol follows the messages of
both pipelines and the reader over repeated frames, and append_pipeline follows one pipeline
cycle by cycle. Their results are given in the following table.

================  ==========  ========  ======
Model             States      Time (s)  Result
================  ==========  ========  ======
append_protocol   544,625     9         pass
append_pipeline   1,676,573   19        pass
================  ==========  ========  ======

Two counterexamples shape the design. A bypass of two appends loses an entry and its delta, so
the bypass covers three appends ahead (section 7.3). A counterexample found with the reader
changed to follow the link of a full tail block shows why the reader stops at the tail (section
9.2), because that link is stale from an earlier frame. Each is a frame case that the testbench
runs: bypass_distance, and stale_link_a followed by stale_link_b in consecutive frames without a
reset. The frame cases link_stall and link_burst are bursts of appends that each need a link
write, in which both pipelines must still issue in every cycle.
