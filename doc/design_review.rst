=========================
Erodium-BIN Design Review
=========================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed against the Erodium-BIN requirements before any design work, by working
concrete cases through it, and the fixed plan was reviewed a second time in the same way. A
finding of high severity gives wrong data or a hang at the ports. One of medium severity misses a
target or would fail a check unless the plan changes. The findings of the first review (1 to 12)
and of the second (A to C) are given in the following table, with the fix adopted and the
testbench run or the flow run that covers each. Finding D was raised after the RTL freeze, when
the first fclk cycles after a fabric reset were held against the rule that no port accepts a
transfer while the logic behind it is in reset. Findings E to K came from a review of the reset
sections of the specification and the interface against the requirements after finding D. Each
was a fault of the text, which described the copies of each reset in the other domain as
asynchronous resets of control flops. The RTL uses them as running flags that gate the
crossings, and it already behaves as the corrected text describes, so none of them changed the
design. Findings L to P came from the review of the plan for release 1.1, which adds spare cells
and hand-off constraints that stand alone. They concern the flow, the project's checks and the
release order, not the RTL. Findings Q to V came from the review of four RTL changes after
release 1.1 (the two-port link table, the status snapshot after a fabric reset, the interrupt
enables and the TRANSFORM timing), given the requirements and the changed plan only.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The read header was to carry the entry count, which is stored nowhere. A tile in blocks 3,
       40 and 97 has the same tile-table word as one in blocks 3 and 97, so the count needs a
       link walk of 2 cycles per block and misses the 5-cycle header for any list of more than
       two blocks.
     - high
     - The header holds the backdrop and an empty flag and no count, and rd_data_last ends the
       list at the tail block's fill count. The register chain is fixed with the header at cycle
       5 and the first entry at cycle 6.
     - multi_block
   * - 2
     - A line_binner that takes one line per cycle cannot keep up with two lanes. Depth-3 cubics
       give 8 lines in 15 steps, so two lanes emit 1.07 lines per cycle and each lane settles
       near 0.94 steps per cycle.
     - high
     - line_binner takes one line from each lane per cycle, and each parity queue takes up to
       two appends per cycle. The step rate counts only cycles in which the lane's line queue,
       reserved slots included, is not full. NUM_LANES is 1 as built, so the two-lane case is not
       built.
     - workload (steps_per_lane_cycle 1.000 with one lane, entries_per_cycle 2.000)
   * - 3
     - An 8-bit block counter wraps after 256 blocks of one parity, which can come after about
       800 entries with 180 tails open. A reused block overwrites another tile's entries, stale
       links make the reader run on, rd_data_last never comes and READOUT never ends.
     - high
     - The counter stops at 256. An append that needs a block then is dropped, its delta is
       still applied and OVERFLOW is set, which can raise irq. A saturated backdrop sets the
       same bit. The reader never follows a link beyond the tail.
     - exhaust
   * - 4
     - A bar from x = -100 to 100 px crosses tile-row boundaries at x = -100, where it touches no
       tile, so clipping drops its crossings. Rows 2 to 4 then get a backdrop of 0 instead of the
       bar's winding in columns 0 and 1, and a wrong one in the 28 tiles to the right.
     - high
     - Twelve row counters take the crossings at x < 0 and seed the prefix pass. A crossing
       inside the viewport rides on the append to the tile that contains it, so no append
       carries a delta alone.
     - shapes_edges
   * - 5
     - A release taken while an answer streams. The rasterizer asks for a 400-entry tile and
       sends the release in the next cycle. The tile table is cleared, the next frame rewrites
       blocks from 0, and the rest of the answer carries new-frame entries. A second request
       during a long answer also misses the 5-cycle header.
     - high
     - rd_req_ready is low from the acceptance of a request until the last word of its answer
       has been taken.
     - release_during_answer
   * - 6
     - The configuration lived only in the fabric domain. A TOLERANCE write or a fabric reset
       in mid-frame changes the tolerance in stage S0 asynchronously, and a mix of old and new
       bits can give tolerance 0, which drives every curve to depth 16 and exhausts the blocks.
       A graphics copy alone would hold reset values after a graphics reset.
     - medium
     - The graphics domain copies TOLERANCE and VIEWPORT by one handshake for every frame, and
       seg_ready rises only after the copy. A write takes effect at the next frame. Cases B
       and C refine the copy.
     - config_midframe, resets
   * - 7
     - With the width fixed and the height 4% lower, a 50% start in Rev B gives 52%, not 55%,
       so a check at 55% on the starting netlist would fail.
     - medium
     - 50% is the starting utilization of the synthesized netlist. Near 55% is Rev B as landed
       with tree and repair buffers, which is the base's landed figure divided by 0.96.
     - floorplan check script on both outlines, Rev B run record
   * - 8
     - Three rows of 191.34 um, a 100 um channel and a 40 um channel make a north band of
       714 um rather than 684 um, which leaves Rev B 227 um lane channels at 68% local density.
     - medium
     - Rows N2 and N3 abut back to back with a halo (14.32 um after rounding to the route grid).
       The 40 um minimum applies only to channels that pins face. Global route later widened the
       N1/N2 channel to at least 160 um, and the stack SRAMs were moved so that the lane channel
       is 495.8 um in the base and 423.8 um in Rev B.
     - floorplan check script (channel widths by pin side, macro orientation, lane channel
       density in both outlines)
   * - 9
     - A stack addressed by depth with a plain stack pointer pops a slot that was already
       popped, after a pop followed by a split.
     - medium
     - Each context keeps a 16-bit occupancy mask, and a pop takes the highest occupied index.
     - deep_pops
   * - 10
     - A tile-fit test by minimum, maximum and subtraction is about 32 gate levels (8 ns) in
       stage S0, against about 7.3 ns available.
     - medium
     - S0 tests the pairwise coordinate differences, about 14 levels.
     - placed timing report of the lane loop at the slow corner with scan, OCV and uncertainty
   * - 11
     - The clock insertion delay is marginal. A 3.1 mm route with buf_16 repeaters models at
       3.06 ns with the platform's clock-wire RC, against the 3.0 ns cap, and at 2.25 ns with
       Metal4 and Metal5 RC.
     - medium
     - The trunk is routed on Metal4 and Metal5, and gates are cloned at the leaves where
       needed.
     - clock insertion script on the routed layout, SRAM clock pins included, at every corner
   * - 12
     - The SRAM data input hold is about 1.05 ns against 0.39 ns clock-to-output of a flop, so
       about 1,000 delay cells are needed that the cell estimate left out.
     - medium
     - The delay cells are counted in the area plan, in the landed utilization.
     - sign-off hold at the fast and slow corners, cell count in the run table
   * - A
     - A line that crosses a row boundary left of the viewport lost its visible part. The line
       from (-10, 60) to (20, 80) px crosses y = 64 px at x = -4 px and then enters tile 30,
       but the rule sent only its winding to the row counter and appended it nowhere.
     - high
     - The crossing moves only the winding delta to the row counter. The line is still
       appended, without a delta, to every viewport tile that it touches.
     - shapes_edges
   * - B
     - A configuration written after a reset or a release missed the frame that followed,
       because the copy was taken right after the clear, long before software wrote.
     - medium
     - The copy is taken when the first beat of the frame is waiting, and seg_ready rises only
       after it.
     - config_midframe (configuration written just before the first beat)
   * - C
     - A fabric reset during the configuration copy could leave a corrupted configuration for a
       whole frame, because the capture can take a mix of old, reset and metastable bits before
       the synchronized fabric reset arrives.
     - medium
     - The capture goes into a staging register. It is committed only if the synchronized
       fabric reset stays inactive for the synchronizer's full latency after the capture, and
       otherwise it is discarded and the copy repeated after the fabric reset ends.
     - reset_sweep (each kind of reset started in each cycle of the copy)
   * - D
     - A write of TOLERANCE whose address phase was sampled at the first or second rising fclk
       edge after frst_n rose completed with ahb_hreadyout 1 and OKAY but changed no register,
       because the fabric registers were still held by their two-flop reset synchronizer. The
       next frame then ran on the old tolerance.
     - high
     - frst_n follows the AHB-Lite rule for HRESETn. It is asserted asynchronously and released
       synchronously to fclk, and it resets the fabric registers directly. Its release is timed
       as an AHB-Lite input, with recovery and removal checks at the fabric flops. Only the
       graphics copy of the fabric reset keeps a two-flop synchronizer, so the capture check of
       finding C is unchanged.
     - reset_first_cycles (first address phase at the first to the fourth fclk edge after
       frst_n rises, alone and with grst_n released around it)
   * - E
     - The copies of grst_n in the fabric domain and of frst_n in the graphics domain were
       described as asynchronous resets of control flops, and shift mode bypasses only the
       graphics reset synchronizer. Read so, a 0 shifted into the second flop of the fabric copy
       of grst_n would reset the fabric flops for one shift cycle and corrupt chain 7.
     - high
     - Text corrected to the RTL. The copies are the running flags graphics_running and
       fabric_running, which gate the crossings as data and reset no flop. Only grst_n_sync,
       frst_n and grst_n drive reset pins, the one flop among their sources is bypassed in test
       mode, and the tester holds both resets high while shifting (specification, sections 10.1
       and 11).
     - Scan flush (tests/scan) with both resets held high, resets (test mode)
   * - F
     - STATUS, FRAME_COUNT, the counters and BLOCKS were to read 0 from the third fclk edge after
       grst_n falls, but the only mechanism given was the status toggle changing at the reset.
       With the toggle already at its reset value nothing is loaded, and stale values are read
       for the whole reset.
     - medium
     - Text corrected to the RTL. While graphics_running is low the fabric side sets its status
       copies to 0 at every fclk edge, whatever the toggles. The flag falls at the first fclk
       edge after grst_n falls, so the copies are 0 from the second edge and a read sampled at the
       third returns 0, one edge later when grst_n falls just before the first edge.
     - resets (status read from the stated fclk edge during a graphics reset, with the status
       toggle in either state)
   * - G
     - After an odd number of IRQ_CLEAR writes the fabric clear toggle is 1. A fabric reset
       returns it to 0, which the graphics side would take as a clear, so pend_done would fall
       and an interrupt would be lost.
     - medium
     - Text corrected to the RTL. The graphics side gives a clear pulse only while fabric_running
       is high. The flag falls at the first or second gclk edge after frst_n falls, before the
       toggle edge can give a pulse at the third, and the edge is absorbed before the flag rises
       again. An IRQ_CLEAR written after the release is never masked.
     - resets (pend_done kept across a fabric reset after an odd number of IRQ_CLEAR writes)
   * - H
     - The third-edge figure of finding F rested on the toggle, whose first synchronizer sample
       can resolve late. The specification also allowed three periods for a late sample in one
       place and counted four edges in another.
     - low
     - Edge counts restated from the running flag, as in finding F. A change through a two-flop
       synchronizer is acted on at the third edge, or the fourth when the first sample resolves
       late, within three periods either way, and the staging load is given the same way.
     - resets, reset_sweep (resets over the status snapshot)
   * - I
     - The graphics copy of frst_n was said to assert asynchronously in one place, and in another
       to fall at the first gclk edge after frst_n falls and stay low for at least 58.7 ns. An
       asynchronous fall is not sure to be seen at the first edge, and the figure did not follow
       from the description.
     - low
     - Text corrected to the RTL. fabric_running falls at the first or second gclk edge after
       frst_n falls and rises at the third or fourth after frst_n rises, so a 50 ns reset keeps
       it low for at least 6 gclk cycles (52.2 ns). That still covers at least the last three of
       the four hold samples of the configuration copy, so the check of finding C stands.
     - reset_sweep (each kind of reset started in each gclk cycle of the configuration copy)
   * - J
     - The cross copies were said to reset every control flop. Read so, a fabric reset would
       abort the graphics frame, against the rule that the frame continues on its configuration.
     - low
     - The specification now gives the flops that each reset net drives and what each running
       flag acts on. fabric_running acts only on the configuration copy and the clear pulses,
       and graphics_running only on the status copies, the clear toggles and copy_ack.
     - config_midframe (a reset of either domain during a frame), resets
   * - K
     - In test mode grst_n bypasses its synchronizer, and a release at an arbitrary time can miss
       the recovery time of the graphics flops at 25 MHz. The clock gates were also not stated to
       pass the clock in shift.
     - low
     - The tester holds both resets high while shifting, as the shift constraints assume, and in
       test mode releases grst_n at most 20 ns after a rising gclk edge, the shift-mode input
       timing. The clock gates already had their test enable on scan_en in section 11, and the
       mode table now says that they are open in shift.
     - Scan flush (tests/scan, clock gates opened by scan_en), resets (test mode)
   * - L
     - Spare flops are scan flops. The scan stitch traces every scan flop's clock to a port and
       stops on one whose clock is tied, and the floorplan check and the scan flush would count the
       spare flops as design flops that lie on no chain.
     - medium
     - The spares are placed after the stitch. The floorplan check and the scan flush count the
       spare flops apart, keep the chain lengths of the design's flops, and fail if a spare flop
       lies on a chain or a design flop lies on none.
     - Floorplan check and scan flush of make signoff and make signoff-revb
   * - M
     - Three Rev B steps would lose the spares. The netlist step cleared dont_touch and removed
       every buffer that synthesis had not named, the floorplan stage's dead-logic removal deletes
       every cell without fanout, and the chain step replaced the post-placement hook that would
       place them.
     - medium
     - The netlist step leaves ``spare_*`` out of its buffer list and holds them, the floorplan hook
       holds them before the dead-logic removal, and the chain step runs the spare stage, which
       only moves the base's groups.
     - Spare cover script on the Rev B layout, with the base's counts
   * - N
     - The hand-off SDC sourced a script of the sign-off installation for the port budgets, so it
       did not load outside this machine. One file per mode cannot serve every corner, because
       the budget's reference register is chosen in each one-corner session.
     - medium
     - make views writes one SDC per mode and corner from a timing session of that corner alone,
       as plain SDC. The views check loads each in a fresh session and compares the worst slack
       per port group and per clock with the project's constraints.
     - Views check of make signoff and make signoff-revb
   * - O
     - A single tie cell for the inputs of a spare group would drive 35 inputs, over the
       Liberty's fanout limit of 8, and the repair would then buffer the tie net.
     - low
     - Each tie cell serves at most eight spare inputs, and the tie nets are held.
     - Spare cover script (tie fanout), electrical check of sign-off
   * - P
     - The committed views and runs/signoff.csv are compared by the rebuilt and record checks, so
       a release run before they are committed from the release build fails or judges stale
       files.
     - low
     - The views of both revisions and the record rows are committed from the release build
       first, and the release runs then judge that commit on the same build.
     - Release runs of both revisions at the release commit of 1.1, on the release build, after
       its views and rows were committed (run record Release 1.1): ``rebuilt`` 10 of 10 and
       ``record`` 18 of 18 in each
   * - Q
     - The plan still gave the single-port link table and its place in row N3. The two-port
       macro is 219.77 um high, 28.43 um more than a bank, and at the row's y it overlaps bank 5
       above it by 14.11 um.
     - medium
     - The macro table, the outline and M = 1.583 mm2 follow the two-port macro. The link table
       is placed with its top at the top of row N3 and extends downward, with its pin edge on the
       route grid.
     - Floorplan check of make signoff and make signoff-revb
   * - R
     - A frame whose appends all fall in one column parity has no cycle with both queues busy, so
       entries_per_cycle is 0/0 while the text said it is 2.0 in every frame.
     - low
     - The figure is stated for frames that have such a cycle, and ENTRY_CYCLES is 0 otherwise.
       The step rate is stated the same way.
     - None needed (text)
   * - S
     - During a graphics reset the holding register of the status snapshot reloaded in every
       cycle, while the fabric side, not yet seeing graphics_running fall, could still copy it
       after a request toggle, and a read could return a mix of two values.
     - low
     - status_live keeps the holding register still from the assertion of the graphics reset to
       the first gclk edge after it.
     - Clock crossing unit bench (48 graphics resets after a request toggle, every fabric copy
       compared with the value announced)
   * - T
     - A pair of interrupt enables taken only when two consecutive samples agree can skip every
       value of a train of CONTROL writes one fclk cycle apart. From CONTROL = 0, writes of 0x1,
       0x2 and 0x1 with bit paths 5 ns apart raised irq 73.975 ns after the first data phase,
       over the 8-cycle rule, and a longer train delays it further.
     - medium
     - The fabric side sends a copy of the enables that changes one bit per fclk cycle, rising
       bit first, and the graphics side synchronizes it without a filter. Every sample is a value
       the copy held, and a write reaches irq within 51.1 ns (59.8 ns late).
     - Clock crossing unit bench (late samples on either bit, a train of nine writes from
       CONTROL = 0 against the 8-cycle rule)
   * - U
     - The plan said that stage 1 registers only the products and stage 2 adds the offsets, so a
       transform loaded with the last point of a segment would move that point by the new tx and
       ty.
     - high
     - Text corrected to the RTL. Stage 1 sums the products, the shifted offsets and the rounding
       constant in its carry-save tree, so the point keeps the coefficients and offsets of the
       cycle in which stage 1 takes it.
     - Unit bench front_tb (6,338 curves with transforms, no error), cases (transform_rate,
       saturate_transform)
   * - V
     - Nothing in the plan lowered seg_ready after an END_FRAME beat was taken, so with TRANSFORM
       and END_FRAME taking one cycle a beat of the next frame could be taken behind END_FRAME.
     - high
     - Text corrected to the RTL. segment_input decodes the opcode as a beat enters its buffer,
       and seg_ready falls in the next cycle and stays low until the phase has left BINNING.
     - The bench's port monitor in every run (seg_ready high after END_FRAME fails the run)

Coverage status
===============

The covering runs of findings 1 to 6, 9 and A to K are runs of the top-level testbench, which
compares every frame with the reference model. The twelve runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - What it drives
     - Findings
   * - workload
     - The workload case twice, with the throughput counters and FRAME_COUNT
     - 2
   * - multi_block
     - Tiles of three or more blocks, read back to back and with rd_data_ready low at random,
       and a second frame that reuses the blocks
     - 1
   * - exhaust
     - A parity out of blocks, OVERFLOW, irq and its clear, then a clean frame
     - 3
   * - shapes_edges
     - Closed shapes through all four viewport edges, among them the bar of finding 4 and the
       line of finding A
     - 4, A
   * - deep_pops
     - Pops and splits alternating at many depths, depth 16 reached
     - 9
   * - cases
     - Register map, reset values and clamping, done and irq, tile codes 360 to 510, the
       single_line, small_viewport and saturate_transform cases, and the transform_rate case
       with its beat timing
     -
   * - append_protocol
     - The cases bypass_distance, link_stall, and stale_link_a and stale_link_b in consecutive
       frames, then saturation and a frame after it, then the link burst frame with its entry
       rate
     -
   * - release_during_answer
     - A second request or the release offered while a long answer streams
     - 5
   * - config_midframe
     - Configuration writes during a frame and just before the first beat, and a reset of
       either domain during a frame
     - 6, B, J
   * - resets
     - Resets of either domain and both in mid-stream, during answers and during AHB traffic,
       at the minimum length from a random state, an access in the first cycle after each
       reset, and test mode. Status reads during a graphics reset with the status toggle in
       either state, a fabric reset after an odd number of IRQ_CLEAR writes, and status reads
       from the first fclk cycle after a fabric reset in BINNING
     - 6, E to H, J, K
   * - reset_sweep
     - Each kind of reset started in each gclk cycle of the configuration copy, and resets over
       the status snapshot
     - C, H, I
   * - reset_first_cycles
     - Reads and writes with the first address phase at the first to the fourth fclk edge after
       frst_n rises, with frst_n alone and with grst_n released from three gclk cycles before
       frst_n to three after, and a frame on the values written
     - D

The twelve runs pass on the RTL as it stands, and the sign-off bench check that runs them reports
PASS. The sign-off coverage and mutation checks of the same sign-off run (commit 0c951d8) also
pass, with 99.37% of lines and 98.62% of branches covered, and with 28 of 30 mutants (93.3%) and
20 of 20 control mutants (100%) caught. The two survivors are given in the following list, each
with the reason that no legal test kills it.

- Mutant 20 (clock_crossing.sv) holds bit 28 of the fabric copy of FRAME_COUNT at 0, and 2^28
  frames are out of reach.
- Mutant 27 (list_reader.sv) drops the reset of the read FIFO count, which the minimum reset
  length always clears, so no legal test shows it.

Findings S and T, and the fault of the interrupt enables that led to T, are covered by the clock
crossing unit bench (tests/unit/crossing, run by make unit), because the sign-off bench may not
reach inside the design to make a synchronizer sample resolve late or to compare the holding
register at each copy.

Findings E and K are also covered by the scan flush, which shifts every chain with test_mode and
scan_en high and both resets held high. It passed on the routed base layout of the route stage
run again, whose RTL predates the release of frst_n on fclk but has the same running flags, and
it passed on the base layouts of release 1.0 and release 1.1, built from the current RTL (run
records Release 1.0 and Release 1.1).

Findings 7, 8, 10, 11 and 12 are covered by runs on the layout. The following table gives the
run of each and what it showed in the first clean sign-off run (runs/signoff_first.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Finding
     - Run
     - Result
   * - 7
     - Floorplan check script on the final base layout, Rev B floorplan and global placement
     - Base passes (50.0% start, 53.2% of the core with macros once routed). Rev B passes its
       checks through global placement (52.1% start, 53.2% placed); its landed utilization
       is not yet measured, because Rev B has not been routed.
   * - 8
     - Floorplan check script (channel widths by pin side, macro orientation, lane channel)
     - Passes on the final base layout. The lane channel is 495.8 um in the base and 423.8 um
       in the Rev B floorplan.
   * - 10
     - Sign-off setup at the slow corner with scan, OCV and uncertainty
     - The worst lane path from stage S0 to S1 has +1.380 ns of slack.
   * - 11
     - Clock report on the routed layout at every corner, SRAM pins included
     - gclk insertion is at most 2.452 ns at slow, within 3.0 ns. Skew is 0.732 ns, over the
       0.6 ns limit, and stands in signoff/pending.
   * - 12
     - Sign-off hold at every corner, hold cells in the run table
     - Hold is met at every corner (+0.046 ns at fast). The flow put in 1,338 hold cells at the
       clock tree, 149 at global route and about 300 after routing.

The same runs on the layouts of release 1.1 (run record Release 1.1) give: for finding 7, 54.3%
(base) and 56.6% (Rev B) of the core with macros and spare cells once routed; for finding 8, a
lane channel of 495.8 um in the base and 423.8 um in Rev B, with the floorplan check passing on
both; for finding 11, gclk insertion at most 2.525 ns (base) and 2.449 ns (Rev B) at slow, with
skews of 0.424 ns and 0.461 ns within the 0.6 ns limit, nothing pending; for finding 12, hold met
at every corner (+0.079 ns and +0.042 ns), with 1,971 and 1,946 hold cells in the final layouts.
The lane path of finding 10 was not read again in these layouts; the worst setup slack is +0.078
ns (base) and +0.198 ns (Rev B).
