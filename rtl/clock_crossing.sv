// ============================================================================
// clock_crossing.sv : graphics and fabric domain handshakes
// ============================================================================
module clock_crossing (
    input  logic        gclk,
    input  logic        grst_n_sync,
    input  logic        fclk,
    input  logic        grst_n,
    input  logic        frst_n,

    // graphics side, configuration
    input  logic        config_request,
    output logic        config_done,
    output logic [11:0] config_tolerance,
    output logic [4:0]  config_columns,
    output logic [3:0]  config_rows,

    // graphics side, status
    input  logic [2:0]  phase,
    input  logic        done,
    input  logic        overflow,
    input  logic        pend_done,
    input  logic        pend_ovf,
    input  logic [31:0] frame_count,
    input  logic [31:0] lane_steps,
    input  logic [31:0] lane_cycles,
    input  logic [31:0] entry_count,
    input  logic [31:0] entry_cycles,
    input  logic [8:0]  blocks_even,
    input  logic [8:0]  blocks_odd,

    // graphics side, interrupt
    output logic        irq_clear_done,
    output logic        irq_clear_ovf,
    output logic [1:0]  irq_enable,

    // fabric side, configuration and interrupt
    input  logic [11:0] fabric_tolerance,
    input  logic [4:0]  fabric_columns,
    input  logic [3:0]  fabric_rows,
    input  logic [1:0]  fabric_irq_enable,
    input  logic        fabric_irq_clear_done,
    input  logic        fabric_irq_clear_ovf,

    // fabric side, status
    output logic [2:0]  status_phase,
    output logic        status_done,
    output logic        status_overflow,
    output logic        status_pend_done,
    output logic        status_pend_ovf,
    output logic [31:0] status_frame_count,
    output logic [31:0] status_lane_steps,
    output logic [31:0] status_lane_cycles,
    output logic [31:0] status_entry_count,
    output logic [31:0] status_entry_cycles,
    output logic [8:0]  status_blocks_even,
    output logic [8:0]  status_blocks_odd
);

    localparam int CONFIG_WIDTH = 21;
    localparam int STATUS_WIDTH = 185;

    localparam logic [11:0] TOLERANCE_DEFAULT = 12'd4;
    localparam logic [4:0]  COLUMNS_DEFAULT   = 5'd30;
    localparam logic [3:0]  ROWS_DEFAULT      = 4'd12;

    localparam logic [2:0] COPY_IDLE    = 3'd0;
    localparam logic [2:0] COPY_REQUEST = 3'd1;
    localparam logic [2:0] COPY_HOLD    = 3'd2;
    localparam logic [2:0] COPY_RELEASE = 3'd3;
    localparam logic [2:0] COPY_RETRY   = 3'd4;

    // ========================================================================
    // Reset copies
    // ========================================================================
    // Each copy is asserted asynchronously by the other domain's reset port
    // and released through two flops of its own clock. One more flop gives
    // the logic a copy that changes only at a clock edge, so an assertion
    // close to an edge cannot leave a state machine half updated.
    logic fabric_running_sync;
    logic graphics_running_sync;
    logic fabric_running;
    logic graphics_running;

    synchronizer #(
        .WIDTH (1)
    ) u_fabric_running_sync (
        .clk   (gclk),
        .rst_n (frst_n),
        .d     (1'b1),
        .q     (fabric_running_sync)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_graphics_running_sync (
        .clk   (fclk),
        .rst_n (grst_n),
        .d     (1'b1),
        .q     (graphics_running_sync)
    );

    always_ff @(posedge gclk or negedge grst_n_sync) begin
        if (!grst_n_sync) begin
            fabric_running <= 1'b0;
        end else begin
            fabric_running <= fabric_running_sync;
        end
    end

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            graphics_running <= 1'b0;
        end else begin
            graphics_running <= graphics_running_sync;
        end
    end

    // ========================================================================
    // Configuration copy, graphics side
    // ========================================================================
    logic [2:0]              copy_state;
    logic                    copy_req;
    logic                    copy_ack;
    logic                    copy_ack_sync;
    logic [1:0]              hold_count;
    logic                    hold_clean;
    logic [CONFIG_WIDTH-1:0] config_snapshot;
    logic [CONFIG_WIDTH-1:0] config_staging;

    synchronizer #(
        .WIDTH (1)
    ) u_copy_ack_sync (
        .clk   (gclk),
        .rst_n (grst_n_sync),
        .d     (copy_ack),
        .q     (copy_ack_sync)
    );

    // The staging register is committed only when the fabric stayed out of
    // reset from the capture through three more cycles. A fabric reset near
    // the capture can leave the snapshot half loaded. The samples taken in
    // HOLD see the fabric one cycle late, so HOLD lasts four cycles.
    always_ff @(posedge gclk or negedge grst_n_sync) begin
        if (!grst_n_sync) begin
            copy_state       <= COPY_IDLE;
            copy_req         <= 1'b0;
            hold_count       <= 2'd0;
            hold_clean       <= 1'b0;
            config_done      <= 1'b0;
            config_tolerance <= TOLERANCE_DEFAULT;
            config_columns   <= COLUMNS_DEFAULT;
            config_rows      <= ROWS_DEFAULT;
        end else begin
            config_done <= 1'b0;
            case (copy_state)
                COPY_IDLE: begin
                    if (config_request && fabric_running && !copy_ack_sync) begin
                        copy_req   <= 1'b1;
                        copy_state <= COPY_REQUEST;
                    end
                end
                COPY_REQUEST: begin
                    if (copy_ack_sync) begin
                        hold_count <= 2'd0;
                        hold_clean <= 1'b1;
                        copy_state <= COPY_HOLD;
                    end
                end
                COPY_HOLD: begin
                    hold_count <= hold_count + 2'd1;
                    hold_clean <= hold_clean && fabric_running;
                    if (hold_count == 2'd3) begin
                        copy_req <= 1'b0;
                        if (hold_clean && fabric_running) begin
                            {config_tolerance, config_columns, config_rows} <= config_staging;
                            config_done <= 1'b1;
                            copy_state  <= COPY_RELEASE;
                        end else begin
                            copy_state  <= COPY_RETRY;
                        end
                    end
                end
                COPY_RELEASE: begin
                    if (!copy_ack_sync) begin
                        copy_state <= COPY_IDLE;
                    end
                end
                COPY_RETRY: begin
                    if (!copy_ack_sync && fabric_running) begin
                        copy_req   <= 1'b1;
                        copy_state <= COPY_REQUEST;
                    end
                end
                default: begin
                    copy_req   <= 1'b0;
                    copy_state <= COPY_IDLE;
                end
            endcase
        end
    end

    // snapshot is stable while copy_ack is high
    always_ff @(posedge gclk) begin
        if (copy_state == COPY_REQUEST && copy_ack_sync) begin
            config_staging <= config_snapshot;
        end
    end

    // ========================================================================
    // Configuration copy, fabric side
    // ========================================================================
    logic copy_req_sync;

    synchronizer #(
        .WIDTH (1)
    ) u_copy_req_sync (
        .clk   (fclk),
        .rst_n (frst_n),
        .d     (copy_req),
        .q     (copy_req_sync)
    );

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            copy_ack <= 1'b0;
        end else begin
            copy_ack <= copy_req_sync && graphics_running;
        end
    end

    always_ff @(posedge fclk) begin
        if (copy_req_sync && !copy_ack) begin
            config_snapshot <= {fabric_tolerance, fabric_columns, fabric_rows};
        end
    end

    // ========================================================================
    // Status snapshot, graphics side
    // ========================================================================
    logic                    status_req;
    logic                    status_ack;
    logic                    status_ack_sync;
    logic                    status_live;
    logic [STATUS_WIDTH-1:0] status_hold;

    synchronizer #(
        .WIDTH (1)
    ) u_status_ack_sync (
        .clk   (gclk),
        .rst_n (grst_n_sync),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // A fabric reset returns the acknowledge to 0. The request is held at 0
    // and the snapshot kept fresh until the fabric runs again, so the first
    // request after the release announces a snapshot taken after it.
    always_ff @(posedge gclk or negedge grst_n_sync) begin
        if (!grst_n_sync) begin
            status_req <= 1'b0;
        end else if (!fabric_running) begin
            status_req <= 1'b0;
        end else if (status_ack_sync == status_req) begin
            status_req <= !status_req;
        end
    end

    // A graphics reset clears the request while the fabric may still be
    // about to copy the snapshot, so the holding register keeps its value
    // until the first edge after the release.
    always_ff @(posedge gclk or negedge grst_n_sync) begin
        if (!grst_n_sync) begin
            status_live <= 1'b0;
        end else begin
            status_live <= 1'b1;
        end
    end

    always_ff @(posedge gclk) begin
        if (status_live && (!fabric_running || status_ack_sync == status_req)) begin
            status_hold <= {phase, done, overflow, pend_done, pend_ovf, frame_count,
                            lane_steps, lane_cycles, entry_count, entry_cycles,
                            blocks_even, blocks_odd};
        end
    end

    // ========================================================================
    // Status snapshot, fabric side
    // ========================================================================
    // While the graphics domain is in reset the status reads as its reset
    // values, and the acknowledge toggle returns to the reset value of the
    // request toggle so that no refresh is lost after the release.
    logic status_req_sync;

    synchronizer #(
        .WIDTH (1)
    ) u_status_req_sync (
        .clk   (fclk),
        .rst_n (frst_n),
        .d     (status_req),
        .q     (status_req_sync)
    );

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            status_ack <= 1'b0;
            {status_phase, status_done, status_overflow, status_pend_done, status_pend_ovf,
             status_frame_count, status_lane_steps, status_lane_cycles, status_entry_count,
             status_entry_cycles, status_blocks_even, status_blocks_odd} <= '0;
        end else if (!graphics_running) begin
            status_ack <= 1'b0;
            {status_phase, status_done, status_overflow, status_pend_done, status_pend_ovf,
             status_frame_count, status_lane_steps, status_lane_cycles, status_entry_count,
             status_entry_cycles, status_blocks_even, status_blocks_odd} <= '0;
        end else if (status_req_sync != status_ack) begin
            status_ack <= status_req_sync;
            {status_phase, status_done, status_overflow, status_pend_done, status_pend_ovf,
             status_frame_count, status_lane_steps, status_lane_cycles, status_entry_count,
             status_entry_cycles, status_blocks_even, status_blocks_odd} <= status_hold;
        end
    end

    // ========================================================================
    // Interrupt clear pulses, fabric to graphics
    // ========================================================================
    logic [1:0] clear_toggle;
    logic [1:0] clear_sync;
    logic [1:0] clear_seen;

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            clear_toggle <= 2'b00;
        end else if (!graphics_running) begin
            clear_toggle <= 2'b00;
        end else begin
            clear_toggle <= clear_toggle ^ {fabric_irq_clear_ovf, fabric_irq_clear_done};
        end
    end

    synchronizer #(
        .WIDTH (2)
    ) u_clear_sync (
        .clk   (gclk),
        .rst_n (grst_n_sync),
        .d     (clear_toggle),
        .q     (clear_sync)
    );

    // A fabric reset returns the toggles to zero, which must not read as a
    // clear, so edges are ignored until the fabric is running again.
    always_ff @(posedge gclk or negedge grst_n_sync) begin
        if (!grst_n_sync) begin
            clear_seen     <= 2'b00;
            irq_clear_done <= 1'b0;
            irq_clear_ovf  <= 1'b0;
        end else begin
            clear_seen     <= clear_sync;
            irq_clear_done <= (clear_sync[0] ^ clear_seen[0]) && fabric_running;
            irq_clear_ovf  <= (clear_sync[1] ^ clear_seen[1]) && fabric_running;
        end
    end

    // ========================================================================
    // Interrupt enables
    // ========================================================================
    // The two bits reach the graphics side through separate synchronizers,
    // so the copy sent across changes one bit per fclk cycle and every
    // sample is a value that it held. When both bits of CONTROL change, a
    // rising bit moves first (bit 0 if both rise), and from 11 bit 0 falls
    // first, so irq moves only between the levels of the old and new value.
    logic [1:0] enable_step;

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            enable_step <= 2'b00;
        end else if ((enable_step ^ fabric_irq_enable) != 2'b11) begin
            enable_step <= fabric_irq_enable;
        end else if (fabric_irq_enable[0]) begin
            enable_step[0] <= 1'b1;
        end else if (fabric_irq_enable[1]) begin
            enable_step[1] <= 1'b1;
        end else begin
            enable_step[0] <= 1'b0;
        end
    end

    synchronizer #(
        .WIDTH (2)
    ) u_irq_enable_sync (
        .clk   (gclk),
        .rst_n (grst_n_sync),
        .d     (enable_step),
        .q     (irq_enable)
    );

endmodule
