// ============================================================================
// frame_control.sv : frame phases, tile-table clear and backdrop prefix
// ============================================================================
module frame_control #(
    parameter int NUM_LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // frame events
    input  logic                 seg_valid,
    input  logic                 end_of_frame,
    input  logic                 release_request,

    // idle flags
    input  logic                 input_idle,
    input  logic                 transform_idle,
    input  logic                 dispatch_idle,
    input  logic [NUM_LANES-1:0] lane_idle,
    input  logic                 binner_idle,
    input  logic [1:0]           append_idle,

    // phase
    output logic [2:0]           phase,
    output logic                 accept_enable,
    output logic                 readout,
    output logic                 frame_start,

    // configuration copy
    output logic                 config_request,
    input  logic                 config_done,

    // overflow sources
    input  logic [143:0]         row_count,
    input  logic [1:0]           append_overflow,
    input  logic                 row_saturated,
    output logic                 frame_overflow,

    // tile-table external ports, even [7:0] or [31:0], odd above
    output logic [1:0]           ext_rd_enable,
    output logic [15:0]          ext_rd_addr,
    output logic [1:0]           ext_wr_enable,
    output logic [15:0]          ext_wr_addr,
    output logic [63:0]          ext_wr_data,
    input  logic [63:0]          ext_rd_data,

    // list_reader tile-table reads
    input  logic                 tt_rd_enable,
    input  logic                 tt_rd_parity,
    input  logic [7:0]           tt_rd_addr,

    // interrupt
    input  logic [1:0]           irq_enable,
    input  logic                 irq_clear_done,
    input  logic                 irq_clear_ovf,
    output logic                 pend_done,
    output logic                 pend_ovf,
    output logic                 irq,

    output logic                 done,
    output logic [31:0]          frame_count
);

    // ========================================================================
    // Phase codes
    // ========================================================================
    localparam logic [2:0] PHASE_RESET   = 3'd0;
    localparam logic [2:0] PHASE_CLEAR   = 3'd1;
    localparam logic [2:0] PHASE_WAIT    = 3'd2;
    localparam logic [2:0] PHASE_CONFIG  = 3'd3;
    localparam logic [2:0] PHASE_BINNING = 3'd4;
    localparam logic [2:0] PHASE_DRAIN   = 3'd5;
    localparam logic [2:0] PHASE_PREFIX  = 3'd6;
    localparam logic [2:0] PHASE_READOUT = 3'd7;

    localparam logic [7:0] LAST_ADDRESS  = 8'd179;
    localparam logic [3:0] LAST_COLUMN   = 4'd14;

    logic [2:0]  phase_next;
    logic        phase_change;

    logic [7:0]  sweep_address;
    logic [3:0]  sweep_column;
    logic [3:0]  sweep_row;
    logic        prefix_reading;

    logic        all_idle;
    logic [1:0]  drain_count;
    logic        drained;

    logic        read_valid_d1;
    logic        read_first_d1;
    logic [3:0]  read_row_d1;
    logic [7:0]  read_address_d1;
    logic        read_valid_d2;
    logic        read_first_d2;
    logic [7:0]  read_address_d2;

    logic        write_valid;
    logic [7:0]  write_address;
    logic [31:0] write_data_even;
    logic [31:0] write_data_odd;

    logic signed [11:0] row_seed;
    logic signed [11:0] accumulator;
    logic signed [11:0] prefix_base;
    logic signed [11:0] delta_even;
    logic signed [11:0] delta_odd;
    logic signed [12:0] sum_even;
    logic signed [13:0] sum_pair;
    logic signed [11:0] backdrop_odd;
    logic signed [11:0] accumulator_next;
    logic               prefix_saturated;

    logic        overflow_event;
    logic        readout_entry;
    logic        datapath_enable;
    logic        datapath_clk;

    // ========================================================================
    // Phase machine
    // ========================================================================
    always_comb begin
        phase_next = phase;
        case (phase)
            PHASE_RESET: begin
                phase_next = PHASE_CLEAR;
            end
            PHASE_CLEAR: begin
                if (sweep_address == LAST_ADDRESS) begin
                    phase_next = PHASE_WAIT;
                end
            end
            PHASE_WAIT: begin
                if (seg_valid) begin
                    phase_next = PHASE_CONFIG;
                end
            end
            PHASE_CONFIG: begin
                if (frame_start) begin
                    phase_next = PHASE_BINNING;
                end
            end
            PHASE_BINNING: begin
                if (end_of_frame) begin
                    phase_next = PHASE_DRAIN;
                end
            end
            PHASE_DRAIN: begin
                if (drained) begin
                    phase_next = PHASE_PREFIX;
                end
            end
            PHASE_PREFIX: begin
                if (write_valid && write_address == LAST_ADDRESS) begin
                    phase_next = PHASE_READOUT;
                end
            end
            PHASE_READOUT: begin
                if (release_request) begin
                    phase_next = PHASE_CLEAR;
                end
            end
        endcase
    end

    assign phase_change  = (phase_next != phase);
    assign readout_entry = (phase == PHASE_PREFIX) && (phase_next == PHASE_READOUT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_RESET;
            done  <= 1'b0;
        end else begin
            phase <= phase_next;
            done  <= (phase_next == PHASE_READOUT);
        end
    end

    assign accept_enable = (phase == PHASE_BINNING);
    assign readout       = done;

    // ========================================================================
    // Configuration copy and frame start
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_request <= 1'b0;
            frame_start    <= 1'b0;
        end else begin
            config_request <= (phase == PHASE_WAIT && seg_valid) || (config_request && !config_done);
            frame_start    <= (phase == PHASE_CONFIG) && config_done;
        end
    end

    // ========================================================================
    // Drain detection
    // ========================================================================
    // The idle flags come from registers in several units, so the drain waits
    // for four quiet cycles in a row to cover a handoff between two of them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_idle    <= 1'b0;
            drain_count <= 2'd0;
        end else begin
            all_idle <= input_idle && transform_idle && dispatch_idle && (&lane_idle)
                        && binner_idle && (&append_idle);
            if (phase != PHASE_DRAIN || !all_idle) begin
                drain_count <= 2'd0;
            end else if (!drained) begin
                drain_count <= drain_count + 2'd1;
            end
        end
    end

    assign drained = all_idle && (drain_count == 2'd3);

    // ========================================================================
    // Address sweep for clear and prefix
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address  <= 8'd0;
            sweep_column   <= 4'd0;
            sweep_row      <= 4'd0;
            prefix_reading <= 1'b0;
        end else begin
            if (phase_change) begin
                sweep_address <= 8'd0;
                sweep_column  <= 4'd0;
                sweep_row     <= 4'd0;
            end else if (phase == PHASE_CLEAR || prefix_reading) begin
                sweep_address <= sweep_address + 8'd1;
                if (sweep_column == LAST_COLUMN) begin
                    sweep_column <= 4'd0;
                    sweep_row    <= sweep_row + 4'd1;
                end else begin
                    sweep_column <= sweep_column + 4'd1;
                end
            end

            if (phase == PHASE_DRAIN && drained) begin
                prefix_reading <= 1'b1;
            end else if (sweep_address == LAST_ADDRESS) begin
                prefix_reading <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Prefix read pipeline
    // ========================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_d1 <= 1'b0;
            read_valid_d2 <= 1'b0;
        end else begin
            read_valid_d1 <= prefix_reading;
            read_valid_d2 <= read_valid_d1;
        end
    end

    // ========================================================================
    // Gated datapath
    // ========================================================================
    assign datapath_enable = (phase == PHASE_CLEAR) || (phase == PHASE_PREFIX);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (datapath_enable),
        .scan_en   (scan_en),
        .gated_clk (datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
        read_first_d1   <= (sweep_column == 4'd0);
        read_row_d1     <= sweep_row;
        read_address_d1 <= sweep_address;
        read_first_d2   <= read_first_d1;
        read_address_d2 <= read_address_d1;
        if (read_valid_d1 && read_first_d1) begin
            row_seed <= row_count[12*read_row_d1 +: 12];
        end
    end

    // backdrop sums, saturated to 12 bits
    assign delta_even  = ext_rd_data[31:20];
    assign delta_odd   = ext_rd_data[63:52];
    assign prefix_base = read_first_d2 ? row_seed : accumulator;
    assign sum_even    = 13'(prefix_base) + 13'(delta_even);
    assign sum_pair    = 14'(prefix_base) + 14'(delta_even) + 14'(delta_odd);

    always_comb begin
        prefix_saturated = 1'b0;
        backdrop_odd     = sum_even[11:0];
        accumulator_next = sum_pair[11:0];
        if (sum_even > 13'sd2047) begin
            backdrop_odd     = 12'sd2047;
            prefix_saturated = 1'b1;
        end else if (sum_even < -13'sd2048) begin
            backdrop_odd     = -12'sd2048;
            prefix_saturated = 1'b1;
        end
        if (sum_pair > 14'sd2047) begin
            accumulator_next = 12'sd2047;
            prefix_saturated = 1'b1;
        end else if (sum_pair < -14'sd2048) begin
            accumulator_next = -12'sd2048;
            prefix_saturated = 1'b1;
        end
    end

    always_ff @(posedge datapath_clk) begin
        if (phase == PHASE_CLEAR) begin
            write_address   <= sweep_address;
            write_data_even <= 32'd0;
            write_data_odd  <= 32'd0;
        end else if (read_valid_d2) begin
            write_address   <= read_address_d2;
            write_data_even <= {prefix_base, ext_rd_data[19:0]};
            write_data_odd  <= {backdrop_odd, ext_rd_data[51:32]};
            accumulator     <= accumulator_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= (phase == PHASE_CLEAR) || (phase == PHASE_PREFIX && read_valid_d2);
        end
    end

    // ========================================================================
    // Tile-table ports
    // ========================================================================
    // In READOUT the reader's address goes straight to the macro, because its
    // request-to-header chain has no cycle to spare for a register here.
    always_comb begin
        if (readout) begin
            ext_rd_enable = {tt_rd_enable && tt_rd_parity, tt_rd_enable && !tt_rd_parity};
            ext_rd_addr   = {tt_rd_addr, tt_rd_addr};
        end else begin
            ext_rd_enable = {2{prefix_reading}};
            ext_rd_addr   = {sweep_address, sweep_address};
        end
    end

    assign ext_wr_enable = {2{write_valid}};
    assign ext_wr_addr   = {write_address, write_address};
    assign ext_wr_data   = {write_data_odd, write_data_even};

    // ========================================================================
    // Overflow, frame count, interrupt
    // ========================================================================
    assign overflow_event = (|append_overflow) || row_saturated || (read_valid_d2 && prefix_saturated);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_overflow <= 1'b0;
            frame_count    <= 32'd0;
            pend_done      <= 1'b0;
            pend_ovf       <= 1'b0;
            irq            <= 1'b0;
        end else begin
            if (frame_start) begin
                frame_overflow <= 1'b0;
            end else if (overflow_event) begin
                frame_overflow <= 1'b1;
            end

            if (readout_entry) begin
                frame_count <= frame_count + 32'd1;
            end

            // a new event wins over a clear in the same cycle
            if (readout_entry) begin
                pend_done <= 1'b1;
            end else if (irq_clear_done) begin
                pend_done <= 1'b0;
            end

            if (overflow_event && !frame_overflow) begin
                pend_ovf <= 1'b1;
            end else if (irq_clear_ovf) begin
                pend_ovf <= 1'b0;
            end

            irq <= (pend_done && irq_enable[0]) || (pend_ovf && irq_enable[1]);
        end
    end

endmodule
