Four RTL faults after release 1.1
=================================

Four faults of the RTL of release 1.1 were mended at their causes in commit b283087. A review of
those changes, given the requirements and the changed plan only, then found that the enable
crossing of b283087 could skip CONTROL values and that the status snapshot could change while the
fabric side copied it during a graphics reset (design review findings S and T). Commit a26b530
mends both, and the RTL freeze was declared again at a26b530. Each fault has a test that fails on
the RTL of release 1.1 and passes on the RTL of a26b530. The runs below were made with private
builds of the bench (Verilator 5.046, the same sources as sign-off's bench) and of the unit
benches.

Stale status after a fabric reset
---------------------------------

A fabric reset returned the acknowledge of the status snapshot to 0, while the graphics side
stopped toggling with its request at 1 and kept the snapshot of the moment the reset began. The
first refresh after the release brought that snapshot. The graphics side now holds the request
at 0 and reloads the holding register while fabric_running is low. The resets run ends with a
frame released, the next one in BINNING, a fabric reset of 1.17 us 12 ns after seg_ready rises,
and LANE_STEPS and STATUS read in turn from the first fclk edge after frst_n rises.

.. code-block:: text

   release 1.1 RTL: STATUS 0x00000103 in transfer 3 after a fabric reset, expected 0 or phase BINNING
                    STATUS 0x00000103 in transfer 5 after a fabric reset, expected 0 or phase BINNING
                    LANE_STEPS after a fabric reset spread from 111 to 776, more than 94 steps:
                    a stale snapshot (the frame before ended at 776)
   mended RTL:      transfers 0 to 4 read 0, then STATUS 0x104 and LANE_STEPS 0x6c to 0x79

Interrupt enables
-----------------

The two enables crossed bit by bit, so a CONTROL write from 0x1 to 0x2 could give frame_control
the pair 00 for one gclk cycle and drop irq. Commit b283087 took a pair only when two consecutive
synchronized samples agreed. The review showed that this skips every value of a train of writes
one fclk cycle apart when the two bit paths differ by more than about 3.8 ns, and that irq then
misses the 8-cycle rule. In a26b530 the fabric side sends a copy of the enables that changes one
bit per fclk cycle, rising bit first, and the graphics side synchronizes it without a filter, so
every sample is a value the copy held. A write reaches irq within 51.1 ns, or 59.8 ns when a
first sample resolves late.

The unit bench tests/unit/crossing runs the whole design with both events pending, forces one
first-stage flop to keep its old value for one cycle after the synchronizer input changes, and
swaps the enables both ways, in back-to-back writes and in a train of nine writes from
CONTROL = 0, at eight gclk phases. It is a unit bench because the sign-off bench may not reach
inside the design. A zero-delay simulation gives both bits the same path delay, so the train
passes on b283087 too; the review's case needs the two paths 5 ns apart.

.. code-block:: text

   release 1.1 RTL: FAIL: irq low in gclk cycle 41 while both CONTROL values give irq = 1
                    ... 28 such cycles
   a26b530:         PASS (irq never low, final enables as written, irq falls within 69.6 ns
                    after CONTROL = 0 and rises within it after the first write of a train)

Status snapshot through a graphics reset
----------------------------------------

During a graphics reset the request and its synchronized acknowledge are both 0, so the holding
register reloaded in every cycle, while the fabric side, not yet seeing graphics_running fall,
could still copy it after a request toggle. This was so in release 1.1 as well. In a26b530 the
flop status_live keeps the register still from the assertion of the graphics reset to the first
edge after it. The crossing bench starts 48 graphics resets 0 to 42.3 ns after a request toggle
and compares the holding register at every fabric copy with the value announced.

.. code-block:: text

   release 1.1 RTL: status copies checked: 594, copied while changed: 12
   b283087:         status copies checked: 586, copied while changed: 10
   a26b530:         status copies checked: 593, copied while changed: 0
   release 1.1 RTL: FAIL: 40 of 66 checks   b283087: FAIL: 10 of 66 checks   a26b530: PASS

TRANSFORM rate
--------------

transform_load waited until the point register was empty, one cycle after the last point had
been taken, so a TRANSFORM right after a segment beat took two cycles. It now loads at the edge
that takes the last point, whose products still use the old coefficients. END_FRAME had the same
condition and got the same change. The cases run streams the frame case transform_rate, 300 pairs
of a one-step LINE and an identity TRANSFORM, with seg_valid high throughout.

.. code-block:: text

   release 1.1 RTL: transform_rate: 601 beats taken in 1200 cycles, expected 901
   mended RTL:      transform_rate: 601 beats taken in 901 cycles, expected 901

The unit bench front_tb flagged any transform load while a point was in the point register and
now flags one only while that point is not taken. With the mended RTL it checks 6,338 curves
without error.

Entry rate under link bursts
----------------------------

One link write per cycle from an eight-entry queue could not keep up with two pipelines that each
need a link write in consecutive appends, and a pipeline stalled while its link write was refused.
A queue deep enough for the worst burst, 128 link writes per pipeline, would need about 2,000
flops. The link table is now the two-port RM_IHPSG13_2P_512x16_c2_bm_bist, with a write port for
each pipeline, and the queue and the stall are gone. The append_protocol run ends with the frame
link_burst, nine rounds of ten lines through tile corners.

.. code-block:: text

   release 1.1 RTL: link_burst: ENTRY_COUNT 358 over ENTRY_CYCLES 189, below two entries per cycle
   mended RTL:      link_burst: ENTRY_COUNT 360 ENTRY_CYCLES 180, entries_per_cycle 2.000

The Murphi models follow the protocol without the queue, and both pass (append_protocol 544,625
states in 9 s, append_pipeline 1,676,573 states in 19 s). The assertion that a link read and an
even link write never meet on port A is bound in the unit build, where it held through the
append unit bench and the top bench's append_protocol run, and it fired on a probe that forced
both together.

No bench run makes line_binner wait for append queue space any more, because that happened only
behind link stalls. Its back-pressure branches are no longer reached, and mutants 98 and 106 of
the sign-off mutation check, both on the decode register enable of line_binner, survive.

Outline
-------

The two-port macro adds 43,200 um2 of macro area. At 50% starting utilization the floorplan of
the netlist of b283087 came to a die over the specification's bar.

.. code-block:: text

   [INFO FLW-0903] cells 846552 um2, macros 1582812 um2, core 2788.32 x 1742.58 um, starting utilization 50.0%
   die (2788.32 + 20.16) x (1742.58 + 22.68) = 4,957,697 um2 against at most 4,950,000 um2

BLOCK_UTILIZATION is therefore 0.5015, the lowest setting in steps of 0.05% whose rounded outline
fits. The place-check stage of the flow at 0.50 passed the floorplan check (north gaps 108.7 um,
N1/N2 channel 165.28 um, N2/N3 halo 14.32 um, lane channel 503.0 um).

Layout build
------------

The layout of the RTL of a26b530 was built once, in a fresh clone (/work/rel13) with an empty
build folder, on the machine's 15 cores with four threads a flow run. A first build from b283087
was stopped during placement, 12 minutes in, when the review's two faults were mended, and the
clone was made again at a26b530. ``make signoff`` was started at 18:11 UTC. To let the sign-off
run judge this build's views in its rebuilt check, the make processes were stopped during the
tree stage, which ran on, and its steps were then run one by one: finish, views, views-install,
the sign-off run with ``--record``, scan flush, four-state check, clock report, floorplan check
and spare cover. The clone was brought to commit efc2a55 before the sign-off run, for the feed
points of the new outline in both sign-off configurations; no flow file changed.

.. code-block:: text

   [INFO FLW-0903] cells 846231 um2, macros 1582812 um2, core 2784.00 x 1738.80 um, starting utilization 50.2%
   [INFO FLW-0917] north gaps 107.6 um, N1/N2 channel 161.50 um, N2/N3 halo 14.32 um, lane channel 503.0 um
   worst slack max 0.190, worst slack min 0.045                  (after the tree stage)
   ECO round1  setup -1.229 ns, hold slow 0.012 ns, hold fast -0.075 ns, slew 22, capacitance 24, ...
   ECO round2  setup 0.096 ns, hold slow 0.201 ns, hold fast 0.066 ns, slew 0, capacitance 0,
               gclk 1.871 to 2.311 ns, skew 0.440 ns
   SIGNOFF PASS erodium_bin: 30 passed; not applicable: frozen, levels, faults, record

The base reached its GDS at 20:15 UTC, 2 h 4 min after the start. Its sign-off run passed every
check (DRC with the kit's 862 rules in 4,292 s, LVS, rebuilt 10 of 10), and the views check
(VIEWS PASS), scan flush (SCAN PASS), four-state check (XCHECK PASS), clock report (CLOCK PASS),
floorplan check and spare cover (CHECK PASS) passed. The figures against release 1.1's base are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base of release 1.1
     - Base of a26b530
   * - Worst setup slack, slow (ns)
     - +0.078
     - +0.096
   * - Worst hold slack, fast (ns)
     - +0.079
     - +0.067
   * - Synthesized cells (sign-off's count)
     - 49,684
     - 49,051
   * - Placed cells
     - 70,021
     - 69,086
   * - Die (um2)
     - 4,898,067
     - 4,939,472
   * - Utilization, final, with and without spares
     - 54.3%, 53.6%
     - 54.4%, 53.7%
   * - gclk insertion and skew at slow (ns)
     - 2.101 to 2.525, 0.424
     - 1.871 to 2.311, 0.440
   * - fclk skew at slow (ns)
     - 0.038
     - 0.162
   * - Static IR drop, worst rail
     - 0.16% (1.96 mV) at 44.02 mW
     - 0.18% (2.13 mV) at 42.83 mW
   * - Wire length (m)
     - 3.591
     - 3.615
   * - Timed endpoints
     - 32,529
     - 31,933
   * - Spare cover (um)
     - 172.5
     - 174.3

The worst setup path runs from u_list_reader/table_odd to the write enable of edge bank 6, as in
release 1.1's base it ran to the memory enable of bank 2. 596 fewer endpoints are timed; the
link queue alone held 167 flops, and the rest of the difference was not traced.

Rev B
-----

The steps of ``make signoff-revb`` started from that base in the same clone at 20:15 UTC. Build,
pin check (334 pins) and floorplan check passed, but the post-route repair ended its fourth and
last round with misses, and sign-off's timing checks, run on that layout with
``--only parasitics,slack,electrical,clocks`` in a folder of their own, failed on the same
figures.

.. code-block:: text

   worst slack max 0.390, worst slack min 0.048                  (after the tree stage)
   ECO round1  setup -0.029 ns, hold slow 0.020 ns, hold fast -0.081 ns, slew 15, capacitance 9, ...
   ECO round2  setup -0.109 ns, hold slow 0.046 ns, hold fast -0.088 ns, slew 5, capacitance 0, ...
   ECO round3  setup -0.037 ns, hold slow 0.204 ns, hold fast 0.057 ns, slew 5, capacitance 0, ...
   ECO round4  setup -0.042 ns, hold slow 0.239 ns, hold fast 0.080 ns, slew 5, capacitance 0, ...
   ECO after   setup -0.048 ns, hold slow 0.239 ns, hold fast 0.034 ns, slew 5, capacitance 0,
               gclk 2.218 to 2.635 ns, skew 0.417 ns
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_edge_store/_6581_/B
                      2.613 ns (at most 2.507), u_edge_store/_6580_/Y 2.609 ns (at most 2.507)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.047955 ns (at least 0),
                      u_list_reader/table_odd$_DFF_P_/Q to u_edge_store/u_bank6/u_sram/A_WEN;
                      2 of 15359 endpoints miss, by 0.04893 ns in all

The failing path was read in a timing session on the flow's extraction, which gave the same
-0.048 ns. Of its 7.7 ns of data delay, 1.06 ns lay in a nand2_2 driving 0.282 pF, 1.11 ns in a
nand2_2 driving 0.176 pF and 0.74 ns in a placement buf_2 driving 0.404 pF, with input slews up to
1.43 ns at the next gates. The five slew pins sit on two nets, each driven by a sg13g2_nand3_1
of u_edge_store whose loads lie about 490 um further north (0.19 pF). The repair log shows why
its rounds left them: once the extracted parasitics are read, every net that the resizer
changes is timed by wire-load models (EST-0027, "no estimated parasitics. Using wire load
models"), and the header of the kit's Liberty names no default model. Its design repair counted
the five slew misses as repaired without a change, and its last timing repair made one pin swap
that it judged to give +0.165 ns, where the next extraction read -0.048 ns. That a changed net is
then timed without its wire is inferred from these figures; it was not traced inside the tool.

The stage flow/route_fix.tcl (commit af675ce) was written for this: it starts from the post-route
repair's result, chooses every change from the extracted timing and judges it by a new
extraction only. Its rule and its reason are given in the script. It was copied with
flow/signoff.mk into the clone, and ``make revb-route`` then ran the new stage and the fill step
only, since every earlier stage was up to date. One round of six changes met every limit:

.. code-block:: text

   FIX round 1 u_edge_store\/_6580_/Y 0.192 pF (-max_slew at u_edge_store/_6580_/Y): sg13g2_buf_4 beside it
   FIX round 1 u_edge_store\/_7551_/Y 0.186 pF (-max_slew at u_edge_store/_7551_/Y): sg13g2_buf_4 beside it
   FIX round 1 place22785/X 0.404 pF (slew 1.286 ns on the path to ...A_WEN ...): sg13g2_buf_2 to sg13g2_buf_8
   FIX round 1 u_list_reader\/_1482_/Y 0.176 pF (slew 0.952 ns ...): sg13g2_buf_4 beside it
   FIX round 1 u_list_reader\/_1468_/Y 0.283 pF (slew 1.397 ns ...): sg13g2_buf_4 beside it
   FIX round 1 place23934/X 0.100 pF (slew 0.633 ns ...): sg13g2_buf_1 to sg13g2_buf_2
   FIX round 1 new or resized cells 6
   FIX round 1 nets routed again 8
   FIX round2  setup 0.166 ns, hold slow 0.241 ns, hold fast 0.023 ns, slew 0, capacitance 0,
               gclk 2.222 to 2.633 ns, skew 0.411 ns

The stage's log printed each path slack of this run as "-0.000 ns", a value in seconds; commit
094a779 converts it, and commit 823c508 corrects a comment; neither changes what the stage does. On a copy of the base's routed database the
stage's first extraction met every limit (setup +0.096 ns, hold at fast +0.066 ns), and it
changed nothing. ``make route-fix-fault`` ran the stage on Rev B's start with every instance set
dont_touch: it chose the same six drivers, could change none, failed with "misses remain" and
wrote no database (FAULT caught).

The Rev B steps then ran from the build on, in the same clone: GDS at 23:36 UTC, pin check and
floorplan check, views (VIEWS PASS), views-install, the sign-off run with ``--record``, clock
report and spare cover.

.. code-block:: text

   VIEWS PASS                                                    (make views REVISION=revb)
   PASS  electrical   19 of 19 items passed; worst slew u_edge_store/_6578_/B 2.306 ns (at most 2.507)
   PASS  slack        36 of 36 items passed
   PASS  drc          ran 862 KLayout rules, 5,121 s
   SIGNOFF PASS erodium_bin_revb: 31 passed; not applicable: levels, faults, record
   CLOCK PASS                                                    (clock report)
   largest distance to a complete group (um)         175.8  <= 200.0     pass

The sign-off run passed every check that applies (rebuilt 10 of 10, frozen with 0 logic changes,
equiv 104 of 104 outputs and 7,223 of 7,223 registers, DRC and LVS) and wrote the Rev B rows of
runs/signoff.csv. It read setup +0.120 ns at slow, where the stage's own extraction had read
+0.166 ns, and hold +0.034 ns at fast, where it had read +0.023 ns. The figures against release
1.1's Rev B are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Rev B of release 1.1
     - Rev B of a26b530
   * - Worst setup slack, slow (ns)
     - +0.198
     - +0.120
   * - Worst hold slack, fast (ns)
     - +0.042
     - +0.034
   * - Placed cells
     - 69,743
     - 69,908
   * - Die (um2)
     - 4,697,500
     - 4,738,077
   * - Core (um), rows
     - 2772.48 x 1659.42, 439
     - 2784.00 x 1666.98, 441
   * - Utilization, final, with and without spares
     - 56.6%, 55.9%
     - 56.8%, 56.1%
   * - gclk insertion and skew at slow (ns)
     - 1.988 to 2.449, 0.461
     - 2.222 to 2.633, 0.411
   * - fclk skew at slow (ns)
     - 0.165
     - 0.032
   * - Static IR drop, worst rail
     - 0.11% (1.33 mV) at 43.73 mW
     - 0.12% (1.46 mV) at 43.66 mW
   * - Wire length (m)
     - 3.637
     - 3.709
   * - Timed endpoints
     - 32,527
     - 31,931
   * - Spare cover (um)
     - 173.8
     - 175.8
   * - Hold cells
     - 1,946
     - 1,885

The worst setup path of the signed-off Rev B runs from the port rd_req_valid to the enable of the
list reader's clock gate (u_list_reader/u_clock_gate.u_cell/GATE), with 1.45 ns in a nand2_2
driving 0.382 pF (sign-off report setup.rpt at slow); the stage left it, since it acts only below
+0.05 ns. The slowest slew left in the design, 2.306 ns at u_edge_store/_6578_/B, is 92% of the
limit, since the stage mends only what misses. The Rev B views, its rows of runs/signoff.csv and
runs/routed_revb.png (``make route-image-revb`` on this GDS) were copied from the clone.
