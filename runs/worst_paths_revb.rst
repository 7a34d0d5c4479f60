Worst paths of the Rev B layout
===============================

The tables were written by ``make worst-paths REVISION=revb PATHS_PARASITICS=build/signoff/erodium_bin_revb_parasitics/parasitics`` from the following inputs, with one OpenROAD session for each mode and corner and the project's SDC of the mode.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - File
   * - Database
     - ``/work/rel12/build/flow_revb/results/ihp-sg13g2/erodium_bin/base/6_final.odb``
   * - Parasitics, slow corner
     - ``/work/rel12/build/signoff/erodium_bin_revb_parasitics/parasitics/slow_1p08V_125C.spef``
   * - Parasitics, fast corner
     - ``/work/rel12/build/signoff/erodium_bin_revb_parasitics/parasitics/fast_1p32V_m40C.spef``

This record holds the report of ``make worst-paths REVISION=revb`` on the Rev B layout of the
second release build of release 1.1, the ``make signoff-revb`` built in the same clone as that
build's base (runs/release-1.1-build2.rst); it was run with the parasitics of that build's
sign-off extraction (the parasitics-only run of the views step, whose ``parasitics`` check
passed). When it was written, the ``--record`` sign-off run of this layout was still running, so
the layout had not yet been judged by the whole sign-off. That run later passed every check but
``rebuilt`` (against release 1.0's Rev B views) and gave the same worst setup and hold slack,
+0.198 and +0.042 ns (runs/release-1.1.rst), and the layout is that of release 1.1. Sections 1 to 4 are the report as the
target wrote it (build/paths/revb/worst_paths.rst), unchanged, as are the title and the table of
inputs; this section was written from the report alone. No cell of the worst paths was read one
by one.

Summary
-------

Setup. The worst setup path of the func mode at slow, +0.198 ns, is a register path:
u_link_table/wr_ready[1] to the input registers of edge-store bank 4 (gen_input[4].data and
.row, 182 endpoints), through 14 cells, with a clock skew of -0.254 ns. The base's worst path,
u_list_reader/table_odd to the memory enable of bank 2 (+0.078 ns there), is not among the ten
worst here. The SRAM read paths start at +0.417 ns (bank 6) and the lane loop is not in the list.
What would be tried next, as in the base: read the drivers of this path and size up the weak ones
on long wires in the post-route repair, which ended its third round with this layout.

Clock-gate enable. The worst setup path from an input port is rd_req_valid to the enable of
u_list_reader/u_clock_gate.u_cell at +0.315 ns. As in the base, its margin is set by the gate's
early clock, not by the budget's reference: the gate is clocked at 1.032 ns, 1.184 ns before the
reference register u_edge_store/gen_output[6].data[28] (2.216 ns), and were it clocked with the
reference the slack would be +1.498 ns. Moving delay from below the gate to above it would gain
the margin, as in the base.

Hold. The worst hold path at fast, +0.042 ns, is an SRAM write path from
u_frame_control/write_data_even[11] to the B_DIN[11] pin of the tile-table SRAM of u_append_even,
5 cells with a skew of +0.194 ns. The layout holds 1,946 hold cells (1,835 in release 1.0's Rev B,
1,971 in the base of 1.1), all sg13g2_dlygate4sd3_1: 225 on scan shift paths, 259 on functional
paths within one branch, 1,346 across branches and 116 at ports. Of the largest class, 1,315
cells serve SRAM inputs, whose hold time has a median of +0.398 ns against a median skew of
+0.084 ns; without their cells these paths would miss hold by a median of 0.289 ns at fast and
0.598 ns at slow. The cause is the one read in the base: the SRAM's hold time on short paths from
the input registers.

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
   * - ``u_link_table/wr_ready[1]$_DFF_PN0_/Q``
     - ``u_edge_store/gen_input[4].data[27]$_DFFE_PP_/D``
     - +0.198
     - -0.254
     - 14
     - register
     - 163
   * - ``u_link_table/wr_ready[1]$_DFF_PN0_/Q``
     - ``u_edge_store/gen_input[4].row[0]$_DFFE_PP_/D``
     - +0.204
     - -0.259
     - 14
     - register
     - 17
   * - ``rd_req_valid``
     - ``u_list_reader/u_clock_gate.u_cell/GATE``
     - +0.315
     - -1.184
     - 4
     - port
     -  
   * - ``rd_data_ready``
     - ``u_list_reader/rd_data[6]$_DFFE_PP_/D``
     - +0.350
     - -0.299
     - 9
     - port
     - 56
   * - ``u_edge_store/u_bank6/u_sram/A_DOUT[20]``
     - ``u_edge_store/gen_output[6].data[20]$_DFFE_PP_/D``
     - +0.417
     - -0.124
     - 4
     - SRAM read
     - 63
   * - ``rd_req_valid``
     - ``u_list_reader/u_clock_gate.u_cell_nw/GATE``
     - +0.567
     - -0.946
     - 4
     - port
     -  
   * - ``seg_valid``
     - ``u_frame_control/sweep_address[7]$_DFFE_PN0P_/D``
     - +0.656
     - -0.146
     - 21
     - port
     - 6
   * - ``u_edge_store/u_bank2/u_sram/A_DOUT[60]``
     - ``u_edge_store/gen_output[2].data[60]$_DFFE_PP_/D``
     - +0.718
     - -0.111
     - 3
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank3/u_sram/A_DOUT[1]``
     - ``u_edge_store/gen_output[3].data[1]$_DFFE_PP_/D``
     - +0.790
     - -0.073
     - 3
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank0/u_sram/A_DOUT[1]``
     - ``u_edge_store/gen_output[0].data[1]$_DFFE_PP_/D``
     - +0.825
     - -0.010
     - 3
     - SRAM read
     - 63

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
   * - ``u_frame_control/write_data_even[11]$_SDFFE_PP0P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[11]``
     - +0.042
     - +0.194
     - 5
     - SRAM write
     - 14
   * - ``u_append_even/a3_word[4]$_DFFE_PP_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[4]``
     - +0.053
     - +0.210
     - 5
     - SRAM write
     - 2
   * - ``u_lane[0].u_flattener_lane/s3_curve[17]$_DFF_P_/Q``
     - ``u_curve_dispatch.new_valid$_DFFE_PN0P_/SCD``
     - +0.055
     - +0.140
     - 0
     - scan
     -  
   * - ``u_append_even/a3_addr[4]$_DFF_P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_ADDR[4]``
     - +0.057
     - +0.232
     - 4
     - SRAM write
     - 3
   * - ``u_lane[0].u_flattener_lane/s3_curve[124]$_DFF_P_/Q``
     - ``u_clock_crossing/config_tolerance[10]$_DFFE_PN0P_/SCD``
     - +0.057
     - +0.155
     - 0
     - scan
     - 1
   * - ``u_append_even/a1_entry[10]$_DFF_P_/Q``
     - ``u_append_even/a1_entry[42]$_DFF_P_/SCD``
     - +0.060
     - +0.135
     - 0
     - scan
     -  
   * - ``u_append_even/a2_entry[10]$_DFF_P_/Q``
     - ``u_append_even/edge_wr_data[10]$_DFF_P_/D``
     - +0.060
     - +0.131
     - 0
     - register
     - 6
   * - ``seg_data[102]``
     - ``u_segment_input/entry[1][102]$_DFFE_PP_/D``
     - +0.060
     - +0.111
     - 3
     - port
     - 26
   * - ``u_lane[0].u_flattener_lane/queue_entry[0][13]$_DFFE_PP_/Q``
     - ``u_clock_crossing/config_tolerance[9]$_DFFE_PN0P_/SCD``
     - +0.063
     - +0.144
     - 0
     - scan
     - 8
   * - ``u_list_reader/fifo_data[2][58]$_DFFE_PP_/Q``
     - ``u_edge_store/gen_input[5].row[3]$_DFFE_PP_/SCD``
     - +0.065
     - +0.160
     - 0
     - scan
     - 1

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
   * - ``u_clock_crossing/status_hold[102]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_lane_cycles[20]$_DFFE_PN0P_/D``
     - +7.107
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[38]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_entry_cycles[20]$_DFFE_PN0P_/D``
     - +7.108
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[158]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_frame_count[12]$_DFFE_PN0P_/D``
     - +7.113
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[67]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_entry_count[17]$_DFFE_PN0P_/D``
     - +7.168
     - n/a
     - 2
     - crossing
     - 31
   * - ``u_clock_crossing/status_hold[143]$_DFFE_PP_/Q``
     - ``u_clock_crossing/status_lane_steps[29]$_DFFE_PN0P_/D``
     - +7.226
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
   * - ``u_frame_control/write_data_even[11]$_SDFFE_PP0P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[11]``
     - +0.042
     - +0.194
     - 5
     - SRAM write
     - 14
   * - ``u_append_even/a3_word[4]$_DFFE_PP_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[4]``
     - +0.053
     - +0.210
     - 5
     - SRAM write
     - 2
   * - ``u_lane[0].u_flattener_lane/s3_curve[17]$_DFF_P_/Q``
     - ``u_curve_dispatch.new_valid$_DFFE_PN0P_/SCD``
     - +0.055
     - +0.140
     - 0
     - scan
     -  
   * - ``u_append_even/a3_addr[4]$_DFF_P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_ADDR[4]``
     - +0.057
     - +0.232
     - 4
     - SRAM write
     - 3
   * - ``u_lane[0].u_flattener_lane/s3_curve[124]$_DFF_P_/Q``
     - ``u_clock_crossing/config_tolerance[10]$_DFFE_PN0P_/SCD``
     - +0.057
     - +0.155
     - 0
     - scan
     - 1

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
   * - ``u_link_table/wr_ready[1]$_DFF_PN0_/Q``
     - ``u_edge_store/gen_input[4].data[27]$_DFFE_PP_/D``
     - +0.198
     - -0.254
     - 14
     - register
     - 171
   * - ``u_link_table/wr_ready[1]$_DFF_PN0_/Q``
     - ``u_edge_store/gen_input[4].row[0]$_DFFE_PP_/D``
     - +0.204
     - -0.259
     - 14
     - register
     - 25
   * - ``u_edge_store/u_bank6/u_sram/A_DOUT[20]``
     - ``u_edge_store/gen_output[6].data[20]$_DFFE_PP_/D``
     - +0.417
     - -0.124
     - 4
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank2/u_sram/A_DOUT[60]``
     - ``u_edge_store/gen_output[2].data[60]$_DFFE_PP_/D``
     - +0.718
     - -0.111
     - 3
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank3/u_sram/A_DOUT[1]``
     - ``u_edge_store/gen_output[3].data[1]$_DFFE_PP_/D``
     - +0.790
     - -0.073
     - 3
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank0/u_sram/A_DOUT[1]``
     - ``u_edge_store/gen_output[0].data[1]$_DFFE_PP_/D``
     - +0.825
     - -0.010
     - 3
     - SRAM read
     - 63
   * - ``u_edge_store/u_bank1/u_sram/A_DOUT[34]``
     - ``u_edge_store/gen_output[1].data[34]$_DFFE_PP_/D``
     - +0.858
     - -0.211
     - 2
     - SRAM read
     - 63
   * - ``u_status_counters/both_busy$_DFF_PN0_/Q``
     - ``u_status_counters/entry_cycles[0]$_DFF_PN0_/D``
     - +0.905
     - -0.293
     - 17
     - register
     - 28
   * - ``u_edge_store/u_bank5/u_sram/A_DOUT[61]``
     - ``u_edge_store/gen_output[5].data[61]$_DFFE_PP_/D``
     - +0.912
     - -0.115
     - 2
     - SRAM read
     - 63
   * - ``u_status_counters/issue_increment[0]$_DFF_PN0_/Q``
     - ``u_status_counters/entry_count[0]$_DFF_PN0_/D``
     - +0.922
     - -0.293
     - 16
     - register
     - 28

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
   * - ``u_frame_control/write_data_even[11]$_SDFFE_PP0P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[11]``
     - +0.042
     - +0.194
     - 5
     - SRAM write
     - 14
   * - ``u_append_even/a3_word[4]$_DFFE_PP_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_DIN[4]``
     - +0.053
     - +0.210
     - 5
     - SRAM write
     - 2
   * - ``u_append_even/a3_addr[4]$_DFF_P_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_ADDR[4]``
     - +0.057
     - +0.232
     - 4
     - SRAM write
     - 3
   * - ``u_append_even/a2_entry[10]$_DFF_P_/Q``
     - ``u_append_even/edge_wr_data[10]$_DFF_P_/D``
     - +0.060
     - +0.131
     - 0
     - register
     - 6
   * - ``u_append_even/a1_entry[18]$_DFF_P_/Q``
     - ``u_append_even/a2_entry[18]$_DFF_P_/D``
     - +0.068
     - +0.127
     - 0
     - register
     - 5
   * - ``u_frame_control/write_address[5]$_DFFE_PP_/Q``
     - ``u_append_even/u_tile_table/u_sram/B_ADDR[5]``
     - +0.079
     - +0.145
     - 4
     - SRAM write
     - 1
   * - ``u_edge_store/gen_input[1].data[53]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank1/u_sram/A_DIN[53]``
     - +0.086
     - +0.159
     - 3
     - SRAM write
     - 54
   * - ``u_append_even/h1_word[3]$_DFF_P_/Q``
     - ``u_append_even/h2_word[3]$_DFF_P_/D``
     - +0.094
     - +0.121
     - 0
     - register
     - 9
   * - ``u_frame_control/write_data_odd[26]$_SDFFE_PP0P_/Q``
     - ``u_append_odd/u_tile_table/u_sram/B_DIN[26]``
     - +0.095
     - +0.081
     - 5
     - SRAM write
     - 3
   * - ``u_edge_store/gen_input[3].row[1]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank3/u_sram/A_ADDR[1]``
     - +0.096
     - +0.060
     - 4
     - SRAM write
     -  

3 Worst setup path from an input port
-------------------------------------

The worst func setup path from an input port at the slow corner runs from ``rd_req_valid`` to ``u_list_reader/u_clock_gate.u_cell/GATE``. The worst setup path of the func mode is ``u_link_table/wr_ready[1]$_DFF_PN0_/Q`` to ``u_edge_store/gen_input[4].data[27]$_DFFE_PP_/D`` at +0.198 ns. The port's input delay counts from the clock arrival at the budget's reference register ``u_edge_store/gen_output[6].data[28]$_DFFE_PP_/CLK``, chosen by at_mean_arrival as the register nearest the mean arrival of the clock. The following table splits its slack into clock and data terms.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Capture clock arrival at ``u_list_reader/u_clock_gate.u_cell/CLK``
     - +1.032
   * - Clock arrival at the reference ``u_edge_store/gen_output[6].data[28]$_DFFE_PP_/CLK``
     - +2.216
   * - Capture less reference arrival
     - -1.184
   * - Input delay of ``rd_req_valid``
     - +3.900
   * - Data path delay (4 cells)
     - +2.469
   * - Clock period
     - +8.695
   * - Setup time of the endpoint
     - +0.567
   * - Setup uncertainty
     - +0.260
   * - Clock reconvergence credit
     - +0.000
   * - Slack
     - +0.315

The slack is the period, plus the capture clock arrival and the reconvergence credit, less the reference arrival, the input delay, the data path delay, the setup time and the uncertainty. Were the capture clock to arrive with the reference register, the slack would be +1.498 ns.

4 Hold cells
------------

The resizer names the cells of repair_timing -hold holdN, at the clock tree stage (post_cts.tcl) and in each round after routing (route_eco.tcl). The database holds 1946 of them (1946 sg13g2_dlygate4sd3_1). It holds 1946 delay cells in all, 0 of them under other names.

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
     - 225
     - 225
     - 0
     - 0 / 225
     - +0.144
     - -0.095
   * - functional, one branch
     - 259
     - 131
     - 259
     - 0 / 259
     - +0.087
     - +0.399
   * - functional, across branches
     - 1346
     - 707
     - 1315
     - 0 / 1346
     - +0.085
     - +0.398
   * - ports
     - 116
     - 116
     - 0
     - 0 / 116
     - +0.116
     - -0.096
   * - All
     - 1946
     - 1179
     - 1574
     - 0 / 1946
     -  
     -  

4.1 Largest class
~~~~~~~~~~~~~~~~~

The largest class is functional, across branches, with 1346 cells. Of these, 1315 serve SRAM inputs, whose hold time has a median of +0.398 ns on their paths, against a median skew of +0.084 ns. Without their cells these paths would have a median hold slack of -0.598 ns at the slow corner and -0.289 ns at the fast corner. The following table gives the branch pairs that hold most of its cells.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Launch branch
     - Capture branch
     - Cells
   * - ``u_edge_store/u_clock_gate_even.u_cell``
     - ``gclk_sram_feed_3``
     - 279
   * - ``u_edge_store/u_clock_gate_odd.u_cell_ne``
     - ``gclk_sram_feed_8``
     - 135
   * - ``u_edge_store/u_clock_gate_even.u_cell_ne``
     - ``gclk_sram_feed_8``
     - 130
   * - ``u_edge_store/u_clock_gate_odd.u_cell``
     - ``gclk_sram_feed_2``
     - 107
   * - ``u_edge_store/u_clock_gate_even.u_cell``
     - ``gclk_sram_feed_7``
     - 75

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
   * - ``u_edge_store/gen_input[7].data[42]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_DIN[42]``
     - fast
     - +0.016
     - +0.401
     - 2
     - 0.488
     - +0.223
     - -0.265
   * - ``u_edge_store/gen_input[7].data[41]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank7/u_sram/A_DIN[41]``
     - fast
     - +0.017
     - +0.400
     - 2
     - 0.485
     - +0.220
     - -0.265
   * - ``u_edge_store/gen_input[6].data[62]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank6/u_sram/A_DIN[62]``
     - fast
     - +0.032
     - +0.398
     - 2
     - 0.510
     - +0.244
     - -0.267
   * - ``u_edge_store/gen_input[4].data[55]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank4/u_sram/A_DIN[55]``
     - fast
     - +0.112
     - +0.400
     - 2
     - 0.480
     - +0.123
     - -0.357
   * - ``u_edge_store/gen_input[3].data[57]$_DFFE_PP_/Q``
     - ``u_edge_store/u_bank3/u_sram/A_DIN[57]``
     - fast
     - +0.103
     - +0.400
     - 2
     - 0.490
     - +0.144
     - -0.346
