=====================
Erodium-BIN Interface
=====================

.. sectnum::
   :suffix: .

Overview
========

Erodium-BIN receives path segments from the path decoder on a 144-bit valid/ready stream, bins
them into tile lists and gives the lists to the rasterizer on a 64-bit valid/ready read port.
Software configures it and reads its status over AHB-Lite. done and irq mark the end of the
binning of a frame. The stream, the read port, done and irq are timed on the graphics clock
gclk, and AHB-Lite on the fabric clock fclk. The formats, arithmetic and binning rules behind
the read data are given in the Erodium-BIN Specification, sections 3 to 8, and the contents
read back must match them exactly, except for the order of entries within a list, which is
free, and for the entries dropped once a column parity has run out of blocks.

Clocks and modes
================

The two clocks are asynchronous to each other. Both run without stopping in func, also outside a
reset. They are given in the following table, under their SDC names, which are the same in both
modes.

=====  =====  ==================  ==================  ===============================
Clock  Port   func                shift               Setup / hold uncertainty (ns)
=====  =====  ==================  ==================  ===============================
gclk   gclk   115 MHz (8.695 ns)  25 MHz (40 ns)      0.26 / 0.05
fclk   fclk   80 MHz (12.5 ns)    25 MHz (40 ns)      0.38 / 0.05
=====  =====  ==================  ==================  ===============================

The modes are func (test_mode = 0, scan_en = 0) and shift (test_mode = 1, scan_en = 1). The
rest of this document describes func.

Ports
=====

Timing
------

The budgets in the following table are the input and output delays outside the block, against
the mean clock arrival at the port registers, in func. The last column is what remains inside
the block after the setup uncertainty. In shift every port has half the shift period (20 ns),
and the scan ports have half their clock's period in both modes. Every input is driven by an
sg13g2_buf_4 and every output is loaded with 20 fF.

=========================  ======  =====  ===========  ===========  ==================
Interface                  Edge    Clock  Input (ns)   Output (ns)  Left inside (ns)
=========================  ======  =====  ===========  ===========  ==================
Segment stream (seg_*)     west    gclk   3.5          3.5          4.94
Read port (rd_*)           north   gclk   3.9          3.9          4.54
AHB-Lite (ahb_*, frst_n)   south   fclk   6.25         6.25         5.87
done, irq                  east    gclk                4.3          4.14
scan_in, scan_out          east    both   50%          50%
=========================  ======  =====  ===========  ===========  ==================

Every output comes from a register (seg_ready, rd_req_ready, rd_data_valid, rd_data,
rd_data_last, done, irq, ahb_hreadyout, ahb_hresp, ahb_hrdata). Every data input goes to a
register next to the port. The valid and ready inputs of the two streams reach their control
logic through short paths, and seg_valid also reaches frame_control, where it starts the
configuration copy.

Stream ports
------------

The segment stream ports are given in the following table.

==========  =========  =====  ===============================================================
Port        Direction  Width  Description
==========  =========  =====  ===============================================================
seg_valid   in         1      A beat is offered on seg_data
seg_ready   out        1      The block takes the beat at the end of a cycle with both high
seg_data    in         144    Beat (Erodium-BIN Specification, section 3.2)
==========  =========  =====  ===============================================================

Read ports
----------

The read port signals are given in the following table.

=============  =========  =====  ============================================================
Port           Direction  Width  Description
=============  =========  =====  ============================================================
rd_req_valid   in         1      A request is offered on rd_req_tile
rd_req_ready   out        1      The block takes the request at the end of a cycle with both
                                 high
rd_req_tile    in         9      Tile code (section 5.1)
rd_data_valid  out        1      A word of the answer is on rd_data
rd_data_ready  in         1      The rasterizer takes the word at the end of a cycle with both
                                 high
rd_data        out        64     Header or entry
rd_data_last   out        1      The word is the last of the answer
=============  =========  =====  ============================================================

AHB-Lite ports
--------------

The AHB-Lite ports are given in the following table.

=============  =========  =====  ============================================================
Port           Direction  Width  Description
=============  =========  =====  ============================================================
ahb_hsel       in         1      Slave select
ahb_haddr      in         12     Byte address, bits [11:2] select the register
ahb_htrans     in         2      Transfer type, bit 1 marks NONSEQ or SEQ
ahb_hwrite     in         1      Write transfer
ahb_hsize      in         3      Ignored
ahb_hwdata     in         32     Write data, in the data phase
ahb_hready     in         1      Previous transfer complete
ahb_hreadyout  out        1      Always 1, also in reset
ahb_hresp      out        1      Always 0 (OKAY)
ahb_hrdata     out        32     Read data, in the data phase
=============  =========  =====  ============================================================

Status outputs
--------------

The two status outputs are given in the following table.

=====  =========  =====  ===================================================================
Port   Direction  Width  Description
=====  =========  =====  ===================================================================
done   out        1      The frame is in READOUT (section 7)
irq    out        1      Interrupt, active high (section 7)
=====  =========  =====  ===================================================================

Clock, reset and test ports
---------------------------

The clock, reset and test ports are given in the following table.

=========  =========  =====  ======  ========================================================
Port       Direction  Width  Edge    Description
=========  =========  =====  ======  ========================================================
gclk       in         1      south   Graphics clock, pin at the middle of the edge
grst_n     in         1      south   Graphics reset, active low, asynchronous assertion
fclk       in         1      south   Fabric clock
frst_n     in         1      south   Fabric reset (HRESETn), active low, released on fclk
test_mode  in         1      east    1 in shift, bypasses the graphics reset synchronizer
scan_en    in         1      east    1 in shift, scan enable and clock-gate test enable
scan_in    in         8      east    Chains 0 to 6 on gclk, chain 7 on fclk
scan_out   out        8      east    Chains 0 to 6 on gclk, chain 7 on fclk
=========  =========  =====  ======  ========================================================

Segment stream
==============

A beat is taken at the end of every cycle in which seg_valid and seg_ready are both high. The
decoder must hold seg_data stable while seg_valid is high and seg_ready is low. Beats are taken
in order, and the opcodes and payloads follow the Erodium-BIN Specification, section 3.2.

seg_ready is high only in the BINNING phase of a frame. It stays low in reset, in CLEAR, in WAIT
and during the configuration copy, and from the END_FRAME beat on until the next frame's
BINNING. A frame starts when the first beat is offered in WAIT. The block then takes the
configuration copy and raises seg_ready afterwards. A segment beat occupies the block for as
many cycles as it has points, so the highest rates are one LINE beat in two cycles, one QUAD
beat in three and one CUBIC beat in four. TRANSFORM, END_FRAME and ignored beats take one cycle.
seg_ready can also fall while the lanes or the binner are busy.

A TRANSFORM beat applies to every segment beat that follows it in the same frame. The transform
returns to the identity at the start of every frame.

List read port
==============

Requests
--------

A request is taken at the end of a cycle in which rd_req_valid and rd_req_ready are both high.
rd_req_ready is high only in READOUT and only while no answer is in progress. It first rises in
the cycle after done rises. It falls in the cycle after a request is taken and rises again in the
cycle after the last word of the answer has been taken. The tile codes are given in the following
table.

===========  ====================================================================================
Tile code    Answer
===========  ====================================================================================
0 to 359     Header, then the entries of tile t = 30 * row + column, the last word marked
360 to 510   Header only, with invalid = 1, empty = 1, backdrop 0 and rd_data_last = 1
511          No answer. Closes READOUT, and the block clears the tile table for the next frame
===========  ====================================================================================

A tile can be read any number of times in READOUT, and every read gives the same header and the
same set of entries. Tiles outside the viewport are read like the others. They have no entries
and carry the backdrop given in the Erodium-BIN Specification, section 6.7.

Answer
------

The header and entry formats are given in the Erodium-BIN Specification, sections 3.6 and 3.8.
The header carries the backdrop, the empty flag, the invalid flag, the frame's OVERFLOW and the
tile code, but no count. The entries follow with rd_data_last on the final one, or on the header
when the list is empty. When OVERFLOW is set, a list may lack entries that were dropped, but it
is still terminated and holds no entry of another tile.

rd_data_valid, rd_data and rd_data_last stay unchanged while rd_data_valid is high and
rd_data_ready is low. From cycle 5 until the last word is taken, rd_data_valid stays high, so the
words follow one per cycle whenever rd_data_ready is high.

Cycle by cycle
--------------

A request taken at the end of cycle 0 is answered as given in the following table, where cycle n
is n gclk periods later and rd_data_ready is high throughout.

=====  ============  =============  =============================================================
Cycle  rd_req_ready  rd_data_valid  rd_data
=====  ============  =============  =============================================================
0      1             0              Request taken at the end of the cycle
1-4    0             0
5      0             1              Header (rd_data_last = 1 for an empty list or invalid code)
6      0             1              First entry
6+k    0             1              Entry k + 1, rd_data_last on the final entry
=====  ============  =============  =============================================================

The header is on the port in cycle 5 for every request except a release, and the first entry
is in cycle 6 at the earliest. rd_req_ready rises in the cycle after the last word is taken.

AHB-Lite registers
==================

Transfers
---------

The slave samples an address phase at the end of a cycle in which ahb_hsel, ahb_htrans[1] and
ahb_hready are all high. The data phase is the next cycle. A write takes ahb_hwdata in the data
phase, and the register holds the new value from the next cycle on. A read returns ahb_hrdata in
the data phase. There are no wait states, and ahb_hreadyout is 1 and ahb_hresp is OKAY for
every transfer. Every access is a word access. ahb_haddr[1:0] and ahb_hsize are ignored, and a
byte or halfword write writes the whole register from ahb_hwdata. A read whose address phase falls
in the data phase of a write to the same register returns the value that the write stores. Unmapped addresses read 0
and ignore writes, and writes to read-only registers are ignored.

Register map
------------

The registers are given in the following table. Bits not listed read 0.

======  ============  ======  ===========  ======================================================
Offset  Name          Access  Reset        Fields
======  ============  ======  ===========  ======================================================
0x000   ID            RO      0x4542_0100  Block identifier
0x004   CONTROL       RW      0x0000_0000  [0] IE_DONE, [1] IE_OVF
0x008   TOLERANCE     RW      0x0000_0004  [11:0] flatness tolerance in Q12.4 units
0x00C   VIEWPORT      RW      0x0000_0C1E  [4:0] COLS, [11:8] ROWS, in tiles
0x010   STATUS        RO      0            [2:0] phase, [3] done, [4] overflow, [8] pend_done,
                                           [9] pend_ovf
0x014   IRQ_CLEAR     WO      0            [0] clears pend_done, [1] clears pend_ovf, reads 0
0x018   FRAME_COUNT   RO      0            Frames that reached READOUT since the graphics reset
0x020   LANE_STEPS    RO      0            Qualifying steps of all lanes, this frame
0x024   LANE_CYCLES   RO      0            Qualifying lane-cycles of all lanes, this frame
0x028   ENTRY_COUNT   RO      0            Appends issued, dropped ones included, in cycles with
                                           both append queues busy, this frame
0x02C   ENTRY_CYCLES  RO      0            Cycles with both append queues busy, this frame
0x030   BLOCKS        RO      0            [8:0] even blocks used, [24:16] odd blocks used
======  ============  ======  ===========  ======================================================

Fields
------

A VIEWPORT write stores a COLS of 0 as 1 and a COLS above 30 as 30, and a ROWS of 0 as 1 and a
ROWS above 12 as 12. A read returns the stored value. TOLERANCE and VIEWPORT take effect at the
next configuration copy (section 9).

The phase codes in STATUS[2:0] are 0 RESET, 1 CLEAR, 2 WAIT, 3 CONFIG, 4 BINNING, 5 DRAIN,
6 PREFIX and 7 READOUT. STATUS[4] is the frame's OVERFLOW, which is sticky until the next frame
starts.

The four counters are 32 bits wide, saturate, are cleared when a frame starts and keep their
values after the frame until the next one starts. Their definitions are given in the
Erodium-BIN Specification, sections 5.5 and 7.5. The throughput figures are
steps_per_lane_cycle = LANE_STEPS / LANE_CYCLES and
entries_per_cycle = ENTRY_COUNT / ENTRY_CYCLES. FRAME_COUNT is also 32 bits wide, but it wraps
to 0 after 0xFFFF_FFFF and is cleared only by a graphics reset. BLOCKS gives the block counters
of the two append pipelines, 0 to 256 each.

STATUS, FRAME_COUNT, the counters and BLOCKS are read from a copy that the graphics domain
refreshes continuously, so a read is never stalled. The copy lags the graphics domain. A read
whose address phase is sampled 12 fclk cycles (150 ns) or more after a change in the graphics
domain returns the new value or a later one.

Done and interrupt
==================

done is high exactly while the phase is READOUT. It rises when the prefix pass ends. A release
taken at the end of cycle 0 leaves done high in cycle 1, and done is low from cycle 2 on.

irq is registered and follows the rule below.

::

   irq = (pend_done & IE_DONE) | (pend_ovf & IE_OVF)

pend_done is set when READOUT is entered and pend_ovf when OVERFLOW rises in a frame. Each is
cleared by an IRQ_CLEAR write with its bit set and by a graphics reset. A set and a clear that
reach a pending bit in the same gclk cycle leave it set, so no event is lost. irq reflects an
IRQ_CLEAR or CONTROL write within 8 gclk cycles after the end of the write's data phase.

Resets
======

Length
------

grst_n and frst_n are active low and asserted asynchronously. grst_n may also be released at any
time. frst_n follows the AHB-Lite rule for HRESETn and is released synchronously to fclk by the
system's reset controller. Its rising edge is timed like the other AHB-Lite inputs (section 3.1),
so it must arrive at most 6.25 ns after the rising fclk edge that launches it and must not change
before that edge. Each reset must be held low for at least 4 fclk cycles (50 ns), with both
clocks running. The reasons are given in the Erodium-BIN Specification, section 10.4. A reset of
one domain leaves the other domain running, and the two may also be asserted together or overlap
in any way.

In shift both resets are held high. Func operation after shift begins with a reset of both
domains in func. In test mode grst_n reaches the graphics flops without its synchronizer, so it
is released like a shift-mode input, at most 20 ns after a rising gclk edge (section 3.1), and
frst_n at most 20 ns after a rising fclk edge.

During a reset
--------------

No port accepts a transfer while the logic behind it is in reset. The ports behave as given in
the following table while each reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - grst_n low
     - frst_n low
   * - Segment stream
     - seg_ready low
     - Unchanged. A frame in progress continues on its configuration. A configuration copy
       that is in progress, or that a first beat asks for during the reset, is taken after the
       fabric reset ends, so seg_ready stays low until then
   * - Read port
     - rd_req_ready and rd_data_valid low. An answer in progress stops without rd_data_last
     - Unchanged
   * - done, irq
     - Low
     - done unchanged. irq falls because CONTROL returns to 0, and the pending bits keep their
       values
   * - AHB-Lite
     - Transfers served. STATUS, FRAME_COUNT, the counters and BLOCKS read 0 in every read
       whose address phase is sampled at the third rising fclk edge after grst_n falls or later,
       whatever the status transfer was doing. When grst_n falls just before a rising fclk edge,
       that edge may be missed, and 0 is then read from the fourth edge on. An IRQ_CLEAR has no
       effect
     - No transfer accepted. Writes are ignored, reads return 0, ahb_hreadyout stays 1 and
       ahb_hresp OKAY. The registers return to their reset values

After a graphics reset the block clears the tile table, waits for the first beat and takes a new
configuration copy, as after a release. The lists of the interrupted frame are lost, and
FRAME_COUNT starts again from 0. After a fabric reset the status copies refresh within the lag
of section 6.3.

First cycle after a reset
-------------------------

grst_n reaches the graphics logic through a two-flop reset synchronizer. Its output rises just
after the second rising gclk edge after grst_n rises, or just after the third when the first flop
samples the port edge late, so the graphics logic first leaves its reset state at the third or the
fourth rising edge. frst_n resets the fabric logic directly, which therefore leaves its reset
state at the first rising fclk edge after frst_n rises. The behaviour of each port for an access
offered in the first cycle after the port rises is given in the following table. A stream beat or
read request is held until it is taken. An AHB-Lite transfer is not held, because ahb_hreadyout
is 1 throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - After grst_n rises
     - After frst_n rises
   * - Segment stream
     - seg_ready stays low through the release, the 180 cycles of CLEAR and the configuration
       copy. The beat held on seg_valid starts the copy, and it is the first beat taken
     - Unchanged
   * - Read port
     - rd_req_ready stays low until the READOUT of the next frame, where the request is taken
     - Unchanged
   * - done, irq
     - Low until the next frame reaches READOUT
     - irq stays low until IE_DONE or IE_OVF is set again
   * - AHB-Lite
     - Transfers served. STATUS shows phase RESET or CLEAR within the lag of section 6.3
     - Every transfer whose address phase is sampled at or after the first rising fclk edge
       after frst_n rises is served. The registers read their reset values until written, and
       STATUS, FRAME_COUNT, the counters and BLOCKS read 0 until the first refresh of their copy
       (section 6.3)

Requests that meet
==================

The following table gives the outcome wherever two requests can meet on one address or one
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two appends to one tile, from one line pair or from lines in consecutive cycles
     - Both entries land in the list, in either order. Their deltas add to the backdrop, with
       saturation at -2048 and 2047 setting OVERFLOW
   * - Two lane lines that bring more than two appends to one column parity (NUM_LANES = 2
       only)
     - The line of lane 1 waits one cycle. The set of entries is unchanged and the order free
   * - Link writes from both append pipelines in one cycle
     - Both written in that cycle, each pipeline through its own port of the link table. Every
       link is written before READOUT
   * - Entry writes from both append pipelines in one cycle
     - Never meet, because each pipeline writes only its own four edge banks
   * - Appends after a parity's 256 blocks are used
     - Which appends are dropped depends on their order, which is free. Every list stays
       terminated, and every delta is applied
   * - A release or a second request offered while an answer is in progress
     - Not accepted before the last word of the answer has been taken, whatever rd_data_ready
       does. No word of the answer changes
   * - A request offered in the cycle after the last word is taken
     - Taken in that cycle if rd_req_valid is high, since rd_req_ready is high again
   * - A write to TOLERANCE or VIEWPORT during a frame
     - Takes effect at the next frame's configuration copy
   * - A write between a release or reset and the first beat of the next frame
     - Takes effect for that frame, because the copy is taken when the first beat is waiting.
       Every write whose data phase ended before seg_valid rose is included
   * - A write while the configuration copy runs
     - Each register is copied whole, with either its old or its new value
   * - A read whose address phase falls in the data phase of a write to the same register
     - Returns the value that the write stores
   * - An IRQ_CLEAR and a new event on one pending bit in the same gclk cycle
     - The bit stays set
   * - A graphics reset during the configuration copy
     - The handshake aborts. A new copy is taken when the next first beat waits
   * - A fabric reset during the configuration copy
     - The capture is discarded and the copy repeated after the fabric reset ends, with the
       register values of that time
   * - A reset of either domain during a status transfer
     - The transfer is abandoned and the snapshot restarts after the reset. Status reads follow
       the rules of section 8.2
   * - A fabric reset while an IRQ_CLEAR is on its way to the graphics domain
     - The clear may be lost. The reset never clears a pending bit, whatever number of
       IRQ_CLEAR writes came before it, and an IRQ_CLEAR written after frst_n rises takes effect
   * - A beat offered after END_FRAME
     - Held until the next frame's BINNING, after the read port has been released and the
       next configuration copy has been taken
