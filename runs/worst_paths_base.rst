Worst paths of the base layout
==============================

The tables were written by ``make worst-paths REVISION=base PATHS_PARASITICS=build/signoff/erodium_bin_parasitics/parasitics`` from the following inputs, with one OpenROAD session for each mode and corner and the project's SDC of the mode.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - File
   * - Database
     - ``/work/rel12/build/flow/results/ihp-sg13g2/erodium_bin/base/6_final.odb``
   * - Parasitics, slow corner
     - ``/work/rel12/build/signoff/erodium_bin_parasitics/parasitics/slow_1p08V_125C.spef``
   * - Parasitics, fast corner
     - ``/work/rel12/build/signoff/erodium_bin_parasitics/parasitics/fast_1p32V_m40C.spef``

This record holds the report of ``make worst-paths`` on the base layout of release 1.1, the clean
``make signoff`` of the release build in a fresh clone brought to commit 3278e5a
(runs/release-1.1.rst); it was run with the parasitics of that build's sign-off extraction (the
parasitics-only run of the make signoff target, the same extraction as its sign-off run).
Sections 1 to 4 are the report as the target wrote it (build/paths/base/worst_paths.rst),
unchanged, as are the title and the table of inputs. The report of the first release build of
1.1 (commit 5e16209), from which this summary was first written, has sections 1 to 4 equal to
these character for character, since the base layout is the same. This section was written from
the report and from a timing report of the worst path read in an OpenROAD session on the first
release build's database, constraints and slow SPEF.

Summary
-------

Setup. The worst setup path of the func mode at slow, +0.078 ns, is the sign-off figure. It is a
register-to-SRAM path: u_list_reader/table_odd, the copy of the tile parity that selects the
tile-table word, reaches the memory enable of u_edge_store/u_bank2/u_sram through the word
select, the empty-list test and the edge-store read enable (14 cells), and the same start
point also ends the next seven paths of the list (the write and read enables of banks 2, 5 and
7 and u_link_table/wr_ready). Two things set its margin.

* The data path takes 7.57 ns of the 8.695 ns period, and about 3.4 ns of that are four weak
  drivers on long wires from u_list_reader to u_edge_store: u_list_reader/_1446_
  (sg13g2_nor2b_1, 0.070 pF, 0.774 ns), _1482_ (sg13g2_nand2_2, 0.193 pF, 1.072 ns), _1468_
  (sg13g2_nand2_2, 0.197 pF, 0.524 ns) and u_edge_store/place20372 (sg13g2_buf_1, 0.194 pF,
  0.999 ns, 1.23 ns slew).
* The clock skew of the pair is -0.490 ns: table_odd hangs below the clock-gate clone
  u_list_reader/u_clock_gate.u_cell_se at 2.401 ns, while the SRAM clock pin of bank 2 takes
  1.911 ns through gclk_sram_feed_8.

What would be tried next: size those four drivers up (sg13g2_buf_4 or an sg13g2_nand2_4 and a
buffer at the middle of the wire) in the post-route repair, which in this build ended its fourth
round at -0.043 ns on its own extraction without touching them; or place table_odd nearer the
edge store. A later SRAM clock on bank 2 would take margin from the SRAM read paths of that bank
(+0.69 ns). The SRAM read paths (+0.69 ns and more) and the lane loop are not near the limit.

Clock-gate enable. The worst setup path from an input port is rd_req_valid to the enable of
u_list_reader/u_clock_gate.u_cell at +0.201 ns (+0.185 ns in release 1.0, where it was the worst
path of all). Its margin is set by the gate's early clock, not by the budget's reference: the
gate is clocked at 0.802 ns, 1.486 ns before the reference register
u_append_odd/queue_entry[1][19] (2.288 ns), and were it clocked with the reference the slack
would be +1.687 ns. The gate hangs directly on the gate feed gclk_gate_feed_ne_0, and the
tree below its output (u_list_reader/reader_clk) brings its registers to the common arrival, so
its enable sees the early clock; its clone u_cell_se, by contrast, takes a delay chain before
the gate and is clocked at 2.240 ns. The margin would be gained by moving delay from below the
gate to above it, as the tree already does for the clone, which keeps the registers' arrival and
gives the enable up to about 1.4 ns; the RTL is frozen, so registering rd_req_valid before the
gate is not open.

Hold. The worst hold path at fast, +0.079 ns in both modes, is a scan shift path between
neighbouring flops of a chain (u_append_odd/queue_entry[2][3] to the scan data pin of
u_append_even/queue_entry[3][34]); release 1.0's worst, seg_data into u_segment_input/entry[0]
(+0.037 ns), is not in the list. The layout holds 1,971 hold cells (1,999 in release 1.0), all
sg13g2_dlygate4sd3_1: 249 on scan shift paths, 260 on functional paths within one branch, 1,329
across branches and 133 at ports. Of the largest class, 1,323 cells serve SRAM inputs, mostly
the data and address inputs of the edge-store banks, launched from registers below the edge
store's clock gates and captured at the SRAM clock pins of the feeds gclk_sram_feed_*. The cause
is the SRAM's hold time, a median of +0.398 ns on these paths against a median skew of +0.072
ns, where the data path from the input register is three cells: without their cells these paths
would miss hold by a median of 0.29 ns at fast and 0.60 ns at slow, so each bit takes about two
delay cells. A later area and power job could clock those input registers later than the SRAM
pins, or launch the SRAM inputs from registers nearer the pins; neither was tried.


1 Worst paths
-------------

Setup is timed at the slow corner and hold at the fast corner. Each row is the worst path of one pair of startpoint and endpoint, with bit indices dropped from both names, so that the bits of one bus share a row. Bits gives the number of further endpoints of the pair. Recovery and removal checks are left out.

Skew is the capture clock arrival less the launch clock arrival, as the path is timed. A path from an input port is launched at the arrival of its budget's reference register, and a path to an output port is captured there. A crossing is bounded with clock latency ignored, so it has no skew. Depth counts the cells that the data passes between the launch and the capture pin, buffers and delay cells included, and the launching register or SRAM left out.

The class is the first of these that applies: scan (a path to a scan data pin, from scan_in or to scan_out, which the func mode times as well), crossing (launch and capture clocks differ), port, SRAM read (launched at an SRAM output), SRAM write (captured at an SRAM input), lane loop (start and end inside the flattener lane, u_lane[0].u_flattener_lane), and register for every other path.

1.1 Setup, func mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the 10 worst setup paths of the func mode at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 6 10 4

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Skew (ns)
     - Depth
     - Class
     - Bits
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_MEN``
     - +0.078
     - -0.490
     - 14
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_WEN``
     - +0.140
     - -0.490
     - 15
     - SRAM write
     -  
   * - ``rd_req_valid``
     - ``u_list_reader/u_clock_gate.u_cell/GATE``
     - +0.201
     - -1.486
     - 5
     - port
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_REN``
     - +0.337
     - -0.490
     - 16
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_WEN``
     - +0.494
     - -0.439
     - 16
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_link_table/wr_ready[0]$_DFF_PN0_/D``
     - +0.515
     - -0.278
     - 18
     - register
     - 1
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank5/u_sram/A_WEN``
     - +0.580
     - -0.499
     - 15
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_MEN``
     - +0.585
     - -0.439
     - 14
     - SRAM write
     -  
   * - ``rd_data_ready``
     - ``u_list_reader/rd_data[27]$_DFFE_PP_/D``
     - +0.665
     - -0.241
     - 8
     - port
     - 45
   * - ``rd_req_valid``
     - ``u_list_reader/u_clock_gate.u_cell_nw/GATE``
     - +0.668
     - -0.978
     - 5
     - port
     -  

1.2 Hold, func mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the 10 worst hold paths of the func mode at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 6 10 4

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Skew (ns)
     - Depth
     - Class
     - Bits
   * - ``u_append_odd/queue_entry[2][3]$_DFFE_PP_/Q``
     - ``u_append_even/queue_entry[3][34]$_DFFE_PP_/SCD``
     - +0.079
     - +0.135
     - 0
     - scan
     - 2
   * - ``u_lane[0].u_flattener_lane/s1_curve[124]$_DFF_P_/Q``
     - ``u_lane[0].u_flattener_lane/s2_curve[124]$_DFF_P_/D``
     - +0.080
     - +0.180
     - 0
     - lane loop
     - 3
   * - ``u_status_counters/lane_steps[18]$_DFF_PN0_/Q``
     - ``u_clock_crossing/status_hold[132]$_DFFE_PP_/D``
     - +0.081
     - +0.198
     - 1
     - register
     - 20
   * - ``u_lane[0].u_flattener_lane/s1_right[69]$_DFF_P_/Q``
     - ``u_segment_input/entry[1][123]$_DFFE_PP_/SCD``
     - +0.081
     - +0.170
     - 0
     - scan
     -  
   * - ``u_lane[0].u_flattener_lane/queue_entry[6][9]$_DFFE_PP_/Q``
     - ``u_lane[0].u_flattener_lane/queue_entry[7][9]$_DFFE_PP_/SCD``
     - +0.082
     - +0.123
     - 0
     - scan
     - 8
   * - ``u_status_counters/lane_cycles[5]$_DFF_PN0_/Q``
     - ``u_clock_crossing/status_hold[21]$_DFFE_PP_/SCD``
     - +0.082
     - +0.139
     - 0
     - scan
     - 4
   * - ``u_append_even/queue_entry[5][62]$_DFFE_PP_/Q``
     - ``u_line_binner/g_lane[0].g_used.cross_line[33]$_DFFE_PP_/SCD``
     - +0.083
     - +0.121
     - 0
     - scan
     - 1
   * - ``u_append_odd/a2_addr[1]$_DFF_P_/Q``
     - ``u_line_binner/row_count[79]$_DFF_PN0_/SCD``
     - +0.083
     - +0.175
     - 0
     - scan
     -  
   * - ``u_edge_store/gen_input[0].row[3]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank0/u_sram/A_ADDR[3]``
     - +0.083
     - +0.111
     - 5
     - SRAM write
     - 3
   * - ``u_append_even/queue_addr[4][3]$_DFFE_PP_/Q``
     - ``u_link_table/queue_next[4][5]$_DFFE_PP_/SCD``
     - +0.084
     - +0.114
     - 0
     - scan
     -  

1.3 Setup, shift mode, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the 5 worst setup paths of the shift mode at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 6 10 4

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Skew (ns)
     - Depth
     - Class
     - Bits
   * - ``u_clock_crossing/status_hold[44]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_entry_cycles[26]$_DFFE_PN0P_/D``
     - +7.342
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[69]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_entry_count[19]$_DFFE_PN0P_/D``
     - +7.408
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[176]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_frame_count[30]$_DFFE_PN0P_/D``
     - +7.413
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[141]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_lane_steps[27]$_DFFE_PN0P_/D``
     - +7.444
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[88]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_lane_cycles[6]$_DFFE_PN0P_/D``
     - +7.448
     - n/a
     - 2
     - crossing
     - 31

1.4 Hold, shift mode, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the 5 worst hold paths of the shift mode at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 6 10 4

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Skew (ns)
     - Depth
     - Class
     - Bits
   * - ``u_append_odd/queue_entry[2][3]$_DFFE_PP_/Q``
     - ``u_append_even/queue_entry[3][34]$_DFFE_PP_/SCD``
     - +0.079
     - +0.135
     - 0
     - scan
     - 2
   * - ``u_lane[0].u_flattener_lane/s1_curve[124]$_DFF_P_/Q``
     - ``u_lane[0].u_flattener_lane/s2_curve[124]$_DFF_P_/D``
     - +0.080
     - +0.180
     - 0
     - lane loop
     - 3
   * - ``u_status_counters/lane_steps[18]$_DFF_PN0_/Q``
     - ``u_clock_crossing/status_hold[132]$_DFFE_PP_/D``
     - +0.081
     - +0.198
     - 1
     - register
     - 20
   * - ``u_lane[0].u_flattener_lane/s1_right[69]$_DFF_P_/Q``
     - ``u_segment_input/entry[1][123]$_DFFE_PP_/SCD``
     - +0.081
     - +0.170
     - 0
     - scan
     -  
   * - ``u_lane[0].u_flattener_lane/queue_entry[6][9]$_DFFE_PP_/Q``
     - ``u_lane[0].u_flattener_lane/queue_entry[7][9]$_DFFE_PP_/SCD``
     - +0.082
     - +0.123
     - 0
     - scan
     - 8

2 Register-to-register paths of gclk
------------------------------------

These paths start at a register or SRAM clocked by gclk and end at one, in the func mode. Ports, crossings and scan paths are left out, and the rows follow the rules of section 1.

2.1 Setup, slow corner
~~~~~~~~~~~~~~~~~~~~~~

The following table gives the 10 worst gclk register setup paths at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 6 10 4

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Skew (ns)
     - Depth
     - Class
     - Bits
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_MEN``
     - +0.078
     - -0.490
     - 14
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_WEN``
     - +0.140
     - -0.490
     - 15
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_REN``
     - +0.337
     - -0.490
     - 16
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_WEN``
     - +0.494
     - -0.439
     - 16
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_link_table/wr_ready[0]$_DFF_PN0_/D``
     - +0.515
     - -0.278
     - 18
     - register
     - 1
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank5/u_sram/A_WEN``
     - +0.580
     - -0.499
     - 15
     - SRAM write
     -  
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_MEN``
     - +0.585
     - -0.439
     - 14
     - SRAM write
     -  
   * - ``u_edge_store/u_bank0/u_sram/A_DOUT[1]``
     - ``u_edge_store/gen_output[0].data[1]$_DFFE_PP_/D``
     - +0.692
     - -0.124
     - 3
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank6/u_sram/A_DOUT[1]``
     - ``u_edge_store/gen_output[6].data[1]$_DFFE_PP_/D``
     - +0.694
     - -0.068
     - 3
     - SRAM read
     - 63
   * - ``u_list_reader/table_odd$_DFF_P_/Q``
     - ``u_edge_store/u_bank5/u_sram/A_MEN``
     - +0.695
     - -0.499
     - 13
     - SRAM write
     -  

2.2 Hold, fast corner
~~~~~~~~~~~~~~~~~~~~~

The following table gives the 10 worst gclk register hold paths at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 8 6 10 4

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Skew (ns)
     - Depth
     - Class
     - Bits
   * - ``u_lane[0].u_flattener_lane/s1_curve[124]$_DFF_P_/Q``
     - ``u_lane[0].u_flattener_lane/s2_curve[124]$_DFF_P_/D``
     - +0.080
     - +0.180
     - 0
     - lane loop
     - 3
   * - ``u_status_counters/lane_steps[18]$_DFF_PN0_/Q``
     - ``u_clock_crossing/status_hold[132]$_DFFE_PP_/D``
     - +0.081
     - +0.198
     - 1
     - register
     - 20
   * - ``u_edge_store/gen_input[0].row[3]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank0/u_sram/A_ADDR[3]``
     - +0.083
     - +0.111
     - 5
     - SRAM write
     - 3
   * - ``u_edge_store/gen_input[0].data[40]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank0/u_sram/A_DIN[40]``
     - +0.084
     - +0.148
     - 3
     - SRAM write
     - 52
   * - ``u_frame_control/write_data_even[14]$_SDFFE_PP0P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[14]``
     - +0.085
     - +0.143
     - 5
     - SRAM write
     - 3
   * - ``u_append_even/a2_entry[9]$_DFF_P_/Q``
     - ``u_append_even/edge_wr_data[9]$_DFF_P_/D``
     - +0.089
     - +0.105
     - 0
     - register
     - 8
   * - ``u_link_table/queue_next[0][0]$_DFFE_PP_/Q``
     - ``u_link_table/u_table/u_sram/A_DIN[0]``
     - +0.090
     - -0.002
     - 4
     - SRAM write
     - 8
   * - ``u_lane[0].u_flattener_lane/s1_right[25]$_DFF_P_/Q``
     - ``u_lane[0].u_flattener_lane/u_stack_lo/u_sram/A_DIN[25]``
     - +0.095
     - +0.066
     - 3
     - SRAM write
     - 11
   * - ``u_edge_store/gen_input[3].data[61]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank3/u_sram/A_DIN[61]``
     - +0.097
     - +0.136
     - 3
     - SRAM write
     - 53
   * - ``u_append_even/a3_word[7]$_DFFE_PP_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[7]``
     - +0.098
     - +0.149
     - 5
     - SRAM write
     - 3

3 Worst setup path from an input port
-------------------------------------

The worst func setup path from an input port at the slow corner runs from ``rd_req_valid`` to ``u_list_reader/u_clock_gate.u_cell/GATE``. The worst setup path of the func mode is ``u_list_reader/table_odd$_DFF_P_/Q`` to ``u_edge_store/u_bank2/u_sram/A_MEN`` at +0.078 ns. The port's input delay counts from the clock arrival at the budget's reference register ``u_append_odd/queue_entry[1][19]$_DFFE_PP_/CLK``, chosen by at_mean_arrival as the register nearest the mean arrival of the clock. The following table splits its slack into clock and data terms.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Capture clock arrival at ``u_list_reader/u_clock_gate.u_cell/CLK``
     - +0.802
   * - Clock arrival at the reference ``u_append_odd/queue_entry[1][19]$_DFFE_PP_/CLK``
     - +2.288
   * - Capture less reference arrival
     - -1.486
   * - Input delay of ``rd_req_valid``
     - +3.899
   * - Data path delay (5 cells)
     - +2.317
   * - Clock period
     - +8.695
   * - Setup time of the endpoint
     - +0.531
   * - Setup uncertainty
     - +0.260
   * - Clock reconvergence credit
     - +0.000
   * - Slack
     - +0.201

The slack is the period, plus the capture clock arrival and the reconvergence credit, less the reference arrival, the input delay, the data path delay, the setup time and the uncertainty. Were the capture clock to arrive with the reference register, the slack would be +1.687 ns.

4 Hold cells
------------

The resizer names the cells of repair_timing -hold holdN, at the clock tree stage (post_cts.tcl) and in each round after routing (route_eco.tcl). The database holds 1971 of them (1971 sg13g2_dlygate4sd3_1). It holds 1971 delay cells in all, 0 of them under other names.

Each cell is counted once, under the class of the worst hold path through it. The paths are timed as the flow's hold repair saw them, func with test_mode and scan_en left free, at the slow and at the fast corner, and the path of the corner with the smaller slack, cells in place, is taken. A path to a scan data pin, from scan_in or to scan_out is scan shift, and any other path from or to a port is ports. The others are functional, within one branch when the launch and the capture clock pin hang below the same tree branch (a quadrant tap gclk_tap_*, an SRAM feed gclk_sram_feed_*, a clock gate with its clones, or fclk_root), and across branches otherwise.

The following table counts the hold cells by class. Skew and hold time are medians over the class's cells, taken on the worst path through each cell: the capture less the launch clock arrival, and the hold time of the endpoint.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 14 16 10 10

   * - Class
     - Cells
     - Endpoints
     - Cells before SRAM inputs
     - Corner of least slack (slow / fast)
     - Skew (ns)
     - Hold time (ns)
   * - scan shift
     - 249
     - 249
     - 0
     - 0 / 249
     - +0.152
     - -0.095
   * - functional, one branch
     - 260
     - 132
     - 260
     - 0 / 260
     - +0.103
     - +0.399
   * - functional, across branches
     - 1329
     - 679
     - 1323
     - 0 / 1329
     - +0.072
     - +0.398
   * - ports
     - 133
     - 132
     - 0
     - 0 / 133
     - +0.167
     - -0.096
   * - All
     - 1971
     - 1192
     - 1583
     - 0 / 1971
     -  
     -  

4.1 Largest class
~~~~~~~~~~~~~~~~~

The largest class is functional, across branches, with 1329 cells. Of these, 1323 serve SRAM inputs, whose hold time has a median of +0.398 ns on their paths, against a median skew of +0.072 ns. Without their cells these paths would have a median hold slack of -0.603 ns at the slow corner and -0.293 ns at the fast corner. The following table gives the branch pairs that hold most of its cells.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Launch branch
     - Capture branch
     - Cells
   * - ``u_edge_store/u_clock_gate_even.u_cell``
     - ``gclk_sram_feed_3``
     - 287
   * - ``u_edge_store/u_clock_gate_odd.u_cell_ne``
     - ``gclk_sram_feed_8``
     - 135
   * - ``u_edge_store/u_clock_gate_even.u_cell_ne``
     - ``gclk_sram_feed_8``
     - 128
   * - ``u_edge_store/u_clock_gate_odd.u_cell``
     - ``gclk_sram_feed_2``
     - 114
   * - ``u_edge_store/u_clock_gate_odd.u_cell``
     - ``gclk_sram_feed_5``
     - 74

The following table gives five paths of the class around its median number of hold cells on a path, each at its corner of least slack. The slack without the cells adds their delay back, which ignores the change of load that removing them would bring.

.. list-table::
   :header-rows: 1
   :widths: 22 26 6 8 8 6 8 8 8

   * - Startpoint
     - Endpoint
     - Corner
     - Skew (ns)
     - Hold time (ns)
     - Hold cells
     - Their delay (ns)
     - Slack (ns)
     - Slack without (ns)
   * - ``u_edge_store/gen_input[3].data[26]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank3/u_sram/A_DIN[26]``
     - fast
     - +0.107
     - +0.400
     - 2
     - 0.486
     - +0.127
     - -0.359
   * - ``u_edge_store/gen_input[5].data[21]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank5/u_sram/A_DIN[21]``
     - fast
     - +0.045
     - +0.401
     - 2
     - 0.492
     - +0.208
     - -0.284
   * - ``u_edge_store/gen_input[2].data[29]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank2/u_sram/A_DIN[29]``
     - fast
     - +0.041
     - +0.398
     - 2
     - 0.478
     - +0.193
     - -0.285
   * - ``u_edge_store/gen_input[7].data[27]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_DIN[27]``
     - fast
     - +0.061
     - +0.400
     - 2
     - 0.482
     - +0.175
     - -0.307
   * - ``u_edge_store/gen_input[6].data[38]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank6/u_sram/A_DIN[38]``
     - fast
     - +0.072
     - +0.399
     - 2
     - 0.503
     - +0.188
     - -0.315
