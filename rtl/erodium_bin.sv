// ============================================================================
// erodium_bin.sv : curve flattener and tile edge binner, top level
// ============================================================================
module erodium_bin #(
    parameter int NUM_LANES = 1
) (
    // clocks, resets, test
    input  logic         gclk,
    input  logic         grst_n,
    input  logic         fclk,
    input  logic         frst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // segment stream
    input  logic         seg_valid,
    output logic         seg_ready,
    input  logic [143:0] seg_data,

    // list read port
    input  logic         rd_req_valid,
    output logic         rd_req_ready,
    input  logic [8:0]   rd_req_tile,
    output logic         rd_data_valid,
    input  logic         rd_data_ready,
    output logic [63:0]  rd_data,
    output logic         rd_data_last,

    // AHB-Lite
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    output logic         done,
    output logic         irq
);

    // ========================================================================
    // Signals
    // ========================================================================
    logic                       grst_n_sync;

    // segment_input to affine_transform
    logic                       accept_enable;
    logic                       point_valid;
    logic [15:0]                point_x;
    logic [15:0]                point_y;
    logic                       point_last;
    logic [1:0]                 point_kind;
    logic                       point_ready;
    logic                       transform_load;
    logic [95:0]                transform_coeff;
    logic                       end_of_frame;
    logic                       input_idle;

    // affine_transform to curve_dispatch
    logic                       curve_valid;
    logic [1:0]                 curve_kind;
    logic [127:0]               curve_points;
    logic                       curve_ready;
    logic                       transform_idle;

    // curve_dispatch to lanes
    logic [NUM_LANES-1:0]       new_valid;
    logic [1:0]                 new_kind;
    logic [127:0]               new_curve;
    logic [NUM_LANES-1:0]       new_ready;
    logic                       dispatch_idle;

    // lanes to line_binner
    logic [NUM_LANES-1:0]       line_valid;
    logic [NUM_LANES*64-1:0]    line_data;
    logic [NUM_LANES-1:0]       line_ready;
    logic [NUM_LANES-1:0]       lane_idle;
    logic [NUM_LANES-1:0]       lane_qualified;
    logic [NUM_LANES-1:0]       lane_step;

    // line_binner to tile_append
    logic [1:0]                 push_valid_even;
    logic [15:0]                push_addr_even;
    logic [3:0]                 push_delta_even;
    logic [127:0]               push_entry_even;
    logic                       push_space_even;
    logic [1:0]                 push_valid_odd;
    logic [15:0]                push_addr_odd;
    logic [3:0]                 push_delta_odd;
    logic [127:0]               push_entry_odd;
    logic                       push_space_odd;
    logic [143:0]               row_count;
    logic                       binner_idle;
    logic                       row_saturated;

    // tile_append to edge_store and link_table, index 0 even
    logic [1:0]                 edge_wr_enable;
    logic [15:0]                edge_wr_block;
    logic [5:0]                 edge_wr_slot;
    logic [127:0]               edge_wr_data;
    logic [1:0]                 link_wr_valid;
    logic [17:0]                link_wr_addr;
    logic [17:0]                link_wr_next;
    logic [1:0]                 append_idle;
    logic [1:0]                 append_overflow;
    logic [1:0]                 queue_busy;
    logic [1:0]                 append_issue;
    logic [8:0]                 blocks_even;
    logic [8:0]                 blocks_odd;

    // tile-table external ports
    logic [1:0]                 ext_rd_enable;
    logic [15:0]                ext_rd_addr;
    logic [63:0]                ext_rd_data;
    logic [1:0]                 ext_wr_enable;
    logic [15:0]                ext_wr_addr;
    logic [63:0]                ext_wr_data;

    // list_reader
    logic                       tt_rd_enable;
    logic                       tt_rd_parity;
    logic [7:0]                 tt_rd_addr;
    logic                       edge_rd_enable;
    logic [8:0]                 edge_rd_block;
    logic [2:0]                 edge_rd_slot;
    logic [63:0]                edge_rd_entry;
    logic                       link_rd_enable;
    logic [8:0]                 link_rd_addr;
    logic [8:0]                 link_rd_data;
    logic                       release_request;

    // frame_control
    logic [2:0]                 phase;
    logic                       readout;
    logic                       frame_start;
    logic                       config_request;
    logic                       config_done;
    logic                       frame_overflow;
    logic                       pend_done;
    logic                       pend_ovf;
    logic [31:0]                frame_count;

    // configuration, graphics copy
    logic [11:0]                config_tolerance;
    logic [4:0]                 config_columns;
    logic [3:0]                 config_rows;
    logic [1:0]                 irq_enable;
    logic                       irq_clear_done;
    logic                       irq_clear_ovf;

    // status counters
    logic [31:0]                lane_steps;
    logic [31:0]                lane_cycles;
    logic [31:0]                entry_count;
    logic [31:0]                entry_cycles;

    // fabric registers
    logic [11:0]                fabric_tolerance;
    logic [4:0]                 fabric_columns;
    logic [3:0]                 fabric_rows;
    logic [1:0]                 fabric_irq_enable;
    logic                       fabric_irq_clear_done;
    logic                       fabric_irq_clear_ovf;
    logic [2:0]                 status_phase;
    logic                       status_done;
    logic                       status_overflow;
    logic                       status_pend_done;
    logic                       status_pend_ovf;
    logic [31:0]                status_frame_count;
    logic [31:0]                status_lane_steps;
    logic [31:0]                status_lane_cycles;
    logic [31:0]                status_entry_count;
    logic [31:0]                status_entry_cycles;
    logic [8:0]                 status_blocks_even;
    logic [8:0]                 status_blocks_odd;

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // ========================================================================
    // Resets
    // ========================================================================
    reset_synchronizer u_graphics_reset_sync (
        .clk       (gclk),
        .rst_n_in  (grst_n),
        .test_mode (test_mode),
        .rst_n_out (grst_n_sync)
    );

    // frst_n resets the fabric flops directly, with no synchronizer. The system
    // releases it on an fclk edge, as AHB-Lite releases HRESETn, and the SDC
    // times that release, so the address phase at the next edge is served.

    // ========================================================================
    // Segment path
    // ========================================================================
    segment_input u_segment_input (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .seg_valid       (seg_valid),
        .seg_data        (seg_data),
        .seg_ready       (seg_ready),
        .accept_enable   (accept_enable),
        .point_valid     (point_valid),
        .point_x         (point_x),
        .point_y         (point_y),
        .point_last      (point_last),
        .point_kind      (point_kind),
        .transform_load  (transform_load),
        .transform_coeff (transform_coeff),
        .point_ready     (point_ready),
        .end_of_frame    (end_of_frame),
        .input_idle      (input_idle)
    );

    affine_transform u_affine_transform (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .point_valid     (point_valid),
        .point_x         (point_x),
        .point_y         (point_y),
        .point_last      (point_last),
        .point_kind      (point_kind),
        .transform_load  (transform_load),
        .transform_coeff (transform_coeff),
        .point_ready     (point_ready),
        .transform_reset (frame_start),
        .curve_valid     (curve_valid),
        .curve_kind      (curve_kind),
        .curve_points    (curve_points),
        .curve_ready     (curve_ready),
        .transform_idle  (transform_idle)
    );

    curve_dispatch #(
        .NUM_LANES (NUM_LANES)
    ) u_curve_dispatch (
        .clk           (gclk),
        .rst_n         (grst_n_sync),
        .curve_valid   (curve_valid),
        .curve_kind    (curve_kind),
        .curve_points  (curve_points),
        .curve_ready   (curve_ready),
        .new_valid     (new_valid),
        .new_kind      (new_kind),
        .new_curve     (new_curve),
        .new_ready     (new_ready),
        .dispatch_idle (dispatch_idle)
    );

    // ========================================================================
    // Flattener lanes
    // ========================================================================
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : u_lane
        flattener_lane u_flattener_lane (
            .clk            (gclk),
            .rst_n          (grst_n_sync),
            .scan_en        (scan_en),
            .tolerance      (config_tolerance),
            .new_valid      (new_valid[lane]),
            .new_kind       (new_kind),
            .new_curve      (new_curve),
            .new_ready      (new_ready[lane]),
            .line_valid     (line_valid[lane]),
            .line_data      (line_data[64*lane +: 64]),
            .line_ready     (line_ready[lane]),
            .lane_idle      (lane_idle[lane]),
            .lane_qualified (lane_qualified[lane]),
            .lane_step      (lane_step[lane])
        );
    end

    // ========================================================================
    // Binning
    // ========================================================================
    line_binner #(
        .NUM_LANES (NUM_LANES)
    ) u_line_binner (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .columns         (config_columns),
        .rows            (config_rows),
        .line_valid      (line_valid),
        .line_data       (line_data),
        .line_ready      (line_ready),
        .push_valid_even (push_valid_even),
        .push_addr_even  (push_addr_even),
        .push_delta_even (push_delta_even),
        .push_entry_even (push_entry_even),
        .push_space_even (push_space_even),
        .push_valid_odd  (push_valid_odd),
        .push_addr_odd   (push_addr_odd),
        .push_delta_odd  (push_delta_odd),
        .push_entry_odd  (push_entry_odd),
        .push_space_odd  (push_space_odd),
        .row_clear       (frame_start),
        .row_count       (row_count),
        .binner_idle     (binner_idle),
        .row_saturated   (row_saturated)
    );

    // ========================================================================
    // Append pipelines
    // ========================================================================
    tile_append #(
        .PARITY (1'b0)
    ) u_append_even (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .scan_en         (scan_en),
        .push_valid      (push_valid_even),
        .push_addr       (push_addr_even),
        .push_delta      (push_delta_even),
        .push_entry      (push_entry_even),
        .push_space      (push_space_even),
        .frame_start     (frame_start),
        .edge_wr_enable  (edge_wr_enable[0]),
        .edge_wr_block   (edge_wr_block[7:0]),
        .edge_wr_slot    (edge_wr_slot[2:0]),
        .edge_wr_data    (edge_wr_data[63:0]),
        .link_wr_valid   (link_wr_valid[0]),
        .link_wr_addr    (link_wr_addr[8:0]),
        .link_wr_next    (link_wr_next[8:0]),
        .ext_rd_enable   (ext_rd_enable[0]),
        .ext_rd_addr     (ext_rd_addr[7:0]),
        .ext_rd_data     (ext_rd_data[31:0]),
        .ext_wr_enable   (ext_wr_enable[0]),
        .ext_wr_addr     (ext_wr_addr[7:0]),
        .ext_wr_data     (ext_wr_data[31:0]),
        .append_idle     (append_idle[0]),
        .append_overflow (append_overflow[0]),
        .queue_busy      (queue_busy[0]),
        .append_issue    (append_issue[0]),
        .blocks_used     (blocks_even)
    );

    tile_append #(
        .PARITY (1'b1)
    ) u_append_odd (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .scan_en         (scan_en),
        .push_valid      (push_valid_odd),
        .push_addr       (push_addr_odd),
        .push_delta      (push_delta_odd),
        .push_entry      (push_entry_odd),
        .push_space      (push_space_odd),
        .frame_start     (frame_start),
        .edge_wr_enable  (edge_wr_enable[1]),
        .edge_wr_block   (edge_wr_block[15:8]),
        .edge_wr_slot    (edge_wr_slot[5:3]),
        .edge_wr_data    (edge_wr_data[127:64]),
        .link_wr_valid   (link_wr_valid[1]),
        .link_wr_addr    (link_wr_addr[17:9]),
        .link_wr_next    (link_wr_next[17:9]),
        .ext_rd_enable   (ext_rd_enable[1]),
        .ext_rd_addr     (ext_rd_addr[15:8]),
        .ext_rd_data     (ext_rd_data[63:32]),
        .ext_wr_enable   (ext_wr_enable[1]),
        .ext_wr_addr     (ext_wr_addr[15:8]),
        .ext_wr_data     (ext_wr_data[63:32]),
        .append_idle     (append_idle[1]),
        .append_overflow (append_overflow[1]),
        .queue_busy      (queue_busy[1]),
        .append_issue    (append_issue[1]),
        .blocks_used     (blocks_odd)
    );

    // ========================================================================
    // Edge store and link table
    // ========================================================================
    edge_store u_edge_store (
        .clk       (gclk),
        .rst_n     (grst_n_sync),
        .scan_en   (scan_en),
        .wr_enable (edge_wr_enable),
        .wr_block  (edge_wr_block),
        .wr_slot   (edge_wr_slot),
        .wr_data   (edge_wr_data),
        .rd_enable (edge_rd_enable),
        .rd_block  (edge_rd_block),
        .rd_slot   (edge_rd_slot),
        .rd_entry  (edge_rd_entry)
    );

    link_table u_link_table (
        .clk       (gclk),
        .rst_n     (grst_n_sync),
        .wr_valid  (link_wr_valid),
        .wr_addr   (link_wr_addr),
        .wr_next   (link_wr_next),
        .rd_enable (link_rd_enable),
        .rd_addr   (link_rd_addr),
        .rd_data   (link_rd_data)
    );

    // ========================================================================
    // List reader
    // ========================================================================
    list_reader u_list_reader (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .scan_en         (scan_en),
        .readout         (readout),
        .rd_req_valid    (rd_req_valid),
        .rd_req_tile     (rd_req_tile),
        .rd_req_ready    (rd_req_ready),
        .rd_data_valid   (rd_data_valid),
        .rd_data         (rd_data),
        .rd_data_last    (rd_data_last),
        .rd_data_ready   (rd_data_ready),
        .frame_overflow  (frame_overflow),
        .tt_rd_enable    (tt_rd_enable),
        .tt_rd_parity    (tt_rd_parity),
        .tt_rd_addr      (tt_rd_addr),
        .tt_rd_data_even (ext_rd_data[31:0]),
        .tt_rd_data_odd  (ext_rd_data[63:32]),
        .edge_rd_enable  (edge_rd_enable),
        .edge_rd_block   (edge_rd_block),
        .edge_rd_slot    (edge_rd_slot),
        .edge_rd_entry   (edge_rd_entry),
        .link_rd_enable  (link_rd_enable),
        .link_rd_addr    (link_rd_addr),
        .link_rd_data    (link_rd_data),
        .release_request (release_request),
        .reader_idle     ()
    );

    // ========================================================================
    // Frame control
    // ========================================================================
    frame_control #(
        .NUM_LANES (NUM_LANES)
    ) u_frame_control (
        .clk             (gclk),
        .rst_n           (grst_n_sync),
        .scan_en         (scan_en),
        .seg_valid       (seg_valid),
        .end_of_frame    (end_of_frame),
        .release_request (release_request),
        .input_idle      (input_idle),
        .transform_idle  (transform_idle),
        .dispatch_idle   (dispatch_idle),
        .lane_idle       (lane_idle),
        .binner_idle     (binner_idle),
        .append_idle     (append_idle),
        .phase           (phase),
        .accept_enable   (accept_enable),
        .readout         (readout),
        .frame_start     (frame_start),
        .config_request  (config_request),
        .config_done     (config_done),
        .row_count       (row_count),
        .append_overflow (append_overflow),
        .row_saturated   (row_saturated),
        .frame_overflow  (frame_overflow),
        .ext_rd_enable   (ext_rd_enable),
        .ext_rd_addr     (ext_rd_addr),
        .ext_wr_enable   (ext_wr_enable),
        .ext_wr_addr     (ext_wr_addr),
        .ext_wr_data     (ext_wr_data),
        .ext_rd_data     (ext_rd_data),
        .tt_rd_enable    (tt_rd_enable),
        .tt_rd_parity    (tt_rd_parity),
        .tt_rd_addr      (tt_rd_addr),
        .irq_enable      (irq_enable),
        .irq_clear_done  (irq_clear_done),
        .irq_clear_ovf   (irq_clear_ovf),
        .pend_done       (pend_done),
        .pend_ovf        (pend_ovf),
        .irq             (irq),
        .done            (done),
        .frame_count     (frame_count)
    );

    status_counters #(
        .NUM_LANES (NUM_LANES)
    ) u_status_counters (
        .clk            (gclk),
        .rst_n          (grst_n_sync),
        .scan_en        (scan_en),
        .frame_start    (frame_start),
        .lane_qualified (lane_qualified),
        .lane_step      (lane_step),
        .queue_busy     (queue_busy),
        .append_issue   (append_issue),
        .lane_steps     (lane_steps),
        .lane_cycles    (lane_cycles),
        .entry_count    (entry_count),
        .entry_cycles   (entry_cycles)
    );

    // ========================================================================
    // Clock crossing
    // ========================================================================
    clock_crossing u_clock_crossing (
        .gclk                  (gclk),
        .grst_n_sync           (grst_n_sync),
        .fclk                  (fclk),
        .grst_n                (grst_n),
        .frst_n                (frst_n),
        .config_request        (config_request),
        .config_done           (config_done),
        .config_tolerance      (config_tolerance),
        .config_columns        (config_columns),
        .config_rows           (config_rows),
        .phase                 (phase),
        .done                  (done),
        .overflow              (frame_overflow),
        .pend_done             (pend_done),
        .pend_ovf              (pend_ovf),
        .frame_count           (frame_count),
        .lane_steps            (lane_steps),
        .lane_cycles           (lane_cycles),
        .entry_count           (entry_count),
        .entry_cycles          (entry_cycles),
        .blocks_even           (blocks_even),
        .blocks_odd            (blocks_odd),
        .irq_clear_done        (irq_clear_done),
        .irq_clear_ovf         (irq_clear_ovf),
        .irq_enable            (irq_enable),
        .fabric_tolerance      (fabric_tolerance),
        .fabric_columns        (fabric_columns),
        .fabric_rows           (fabric_rows),
        .fabric_irq_enable     (fabric_irq_enable),
        .fabric_irq_clear_done (fabric_irq_clear_done),
        .fabric_irq_clear_ovf  (fabric_irq_clear_ovf),
        .status_phase          (status_phase),
        .status_done           (status_done),
        .status_overflow       (status_overflow),
        .status_pend_done      (status_pend_done),
        .status_pend_ovf       (status_pend_ovf),
        .status_frame_count    (status_frame_count),
        .status_lane_steps     (status_lane_steps),
        .status_lane_cycles    (status_lane_cycles),
        .status_entry_count    (status_entry_count),
        .status_entry_cycles   (status_entry_cycles),
        .status_blocks_even    (status_blocks_even),
        .status_blocks_odd     (status_blocks_odd)
    );

    // ========================================================================
    // AHB-Lite registers
    // ========================================================================
    ahb_registers u_ahb_registers (
        .clk                 (fclk),
        .rst_n               (frst_n),
        .hsel                (ahb_hsel),
        .haddr               (ahb_haddr),
        .htrans              (ahb_htrans),
        .hwrite              (ahb_hwrite),
        .hwdata              (ahb_hwdata),
        .hready              (ahb_hready),
        .hreadyout           (ahb_hreadyout),
        .hresp               (ahb_hresp),
        .hrdata              (ahb_hrdata),
        .tolerance           (fabric_tolerance),
        .columns             (fabric_columns),
        .rows                (fabric_rows),
        .irq_enable          (fabric_irq_enable),
        .irq_clear_done      (fabric_irq_clear_done),
        .irq_clear_ovf       (fabric_irq_clear_ovf),
        .status_phase        (status_phase),
        .status_done         (status_done),
        .status_overflow     (status_overflow),
        .status_pend_done    (status_pend_done),
        .status_pend_ovf     (status_pend_ovf),
        .status_frame_count  (status_frame_count),
        .status_lane_steps   (status_lane_steps),
        .status_lane_cycles  (status_lane_cycles),
        .status_entry_count  (status_entry_count),
        .status_entry_cycles (status_entry_cycles),
        .status_blocks_even  (status_blocks_even),
        .status_blocks_odd   (status_blocks_odd)
    );

endmodule
