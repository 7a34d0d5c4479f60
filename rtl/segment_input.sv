// ============================================================================
// segment_input.sv : segment stream skid buffer and point sequencer
// ============================================================================
module segment_input (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         seg_valid,
    input  logic [143:0] seg_data,
    output logic         seg_ready,

    input  logic         accept_enable,

    output logic         point_valid,
    output logic [15:0]  point_x,
    output logic [15:0]  point_y,
    output logic         point_last,
    output logic [1:0]   point_kind,
    output logic         transform_load,
    output logic [95:0]  transform_coeff,
    input  logic         point_ready,

    output logic         end_of_frame,
    output logic         input_idle
);

    // ------------------------------------------------------------------------
    // Opcodes
    // ------------------------------------------------------------------------
    localparam logic [3:0] OP_LINE      = 4'd1;
    localparam logic [3:0] OP_QUAD      = 4'd2;
    localparam logic [3:0] OP_CUBIC     = 4'd3;
    localparam logic [3:0] OP_TRANSFORM = 4'd4;
    localparam logic [3:0] OP_END_FRAME = 4'd5;

    // Buffered beat: {is_end, is_transform, kind[1:0], payload[127:0]}
    localparam int ENTRY_WIDTH = 132;

    logic [3:0]             in_opcode;
    logic [1:0]             in_kind;
    logic                   in_transform;
    logic                   in_end;
    logic [ENTRY_WIDTH-1:0] in_entry;

    logic [1:0]             count;
    logic [1:0]             count_next;
    logic [ENTRY_WIDTH-1:0] entry [2];
    logic [ENTRY_WIDTH-1:0] head;
    logic                   write_pointer;
    logic                   read_pointer;
    logic                   push;
    logic                   pop;

    logic                   head_valid;
    logic [127:0]           head_payload;
    logic [1:0]             head_kind;
    logic                   head_segment;
    logic                   head_transform;
    logic                   head_end;
    logic                   head_ignored;

    logic [1:0]             point_index;
    logic                   point_free;
    logic                   send_point;
    logic                   send_last;
    logic                   frame_ended;
    logic                   frame_ended_next;

    // ------------------------------------------------------------------------
    // Opcode decode at the port
    // ------------------------------------------------------------------------
    assign in_opcode    = seg_data[143:140];
    assign in_transform = (in_opcode == OP_TRANSFORM);
    assign in_end       = (in_opcode == OP_END_FRAME);

    always_comb begin
        case (in_opcode)
            OP_LINE:  in_kind = 2'd1;
            OP_QUAD:  in_kind = 2'd2;
            OP_CUBIC: in_kind = 2'd3;
            default:  in_kind = 2'd0;
        endcase
    end

    assign in_entry = {in_end, in_transform, in_kind, seg_data[127:0]};

    // ------------------------------------------------------------------------
    // Two-entry skid buffer
    // ------------------------------------------------------------------------
    // Entries are written by pointer so that their load enables do not depend
    // on point_ready, which arrives late from the transform pipeline.
    assign push = seg_valid && seg_ready;

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 2'd1;
        end else if (pop && !push) begin
            count_next = count - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count         <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            count         <= count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ pop;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= in_entry;
        end
    end

    assign head = entry[read_pointer];

    // seg_ready closes after an END_FRAME beat and stays low until the phase
    // has left BINNING, so no beat of the next frame enters early.
    assign frame_ended_next = accept_enable && (frame_ended || (push && in_end));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ended <= 1'b0;
            seg_ready   <= 1'b0;
        end else begin
            frame_ended <= frame_ended_next;
            seg_ready   <= accept_enable && !frame_ended_next && count_next != 2'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Head decode
    // ------------------------------------------------------------------------
    assign head_valid     = (count != 2'd0);
    assign head_payload   = head[127:0];
    assign head_kind      = head[129:128];
    assign head_segment   = head_valid && head_kind != 2'd0;
    assign head_transform = head_valid && head[130];
    assign head_end       = head_valid && head[131];
    assign head_ignored   = head_valid && head_kind == 2'd0 && !head[130] && !head[131];

    // ------------------------------------------------------------------------
    // Point sequencing
    // ------------------------------------------------------------------------
    assign point_free = !point_valid || point_ready;
    assign send_point = head_segment && point_free;
    assign send_last  = (point_index == head_kind);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_index <= 2'd0;
        end else if (send_point) begin
            point_index <= send_last ? 2'd0 : point_index + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else if (point_free) begin
            point_valid <= send_point;
        end
    end

    always_ff @(posedge clk) begin
        if (send_point) begin
            point_x    <= head_payload[32*point_index +: 16];
            point_y    <= head_payload[32*point_index + 16 +: 16];
            point_last <= send_last;
            point_kind <= head_kind;
        end
    end

    // Transform and end of frame go at the edge that takes the last point
    // ahead of them. That point's products use the coefficients of this cycle,
    // so a transform loaded at the same edge applies only to later points.
    assign transform_load  = head_transform && point_free;
    assign transform_coeff = head_payload[95:0];
    assign end_of_frame    = head_end && point_free;

    assign pop = (send_point && send_last) || transform_load || end_of_frame || head_ignored;

    assign input_idle = !head_valid && !point_valid;

endmodule
