// ============================================================================
// affine_transform.sv : point transform and curve assembly
// ============================================================================
module affine_transform (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         point_valid,
    input  logic [15:0]  point_x,
    input  logic [15:0]  point_y,
    input  logic         point_last,
    input  logic [1:0]   point_kind,
    input  logic         transform_load,
    input  logic [95:0]  transform_coeff,
    output logic         point_ready,

    input  logic         transform_reset,

    output logic         curve_valid,
    output logic [1:0]   curve_kind,
    output logic [127:0] curve_points,
    input  logic         curve_ready,

    output logic         transform_idle
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int          SUM_WIDTH    = 34;
    localparam int          ROW_COUNT    = 34;
    localparam int          TREE_LEVELS  = 8;
    localparam int          CARRY_LEVELS = 6;
    localparam int          KEPT_LOW     = 4;
    localparam int          KEPT_WIDTH   = SUM_WIDTH - KEPT_LOW - 1;
    localparam logic [15:0] UNITY        = 16'h1000;

    // Baugh-Wooley constant of both products (2 x (2^16 - 2^31)), sign
    // correction of the offset (-2^27) and rounding (2^11)
    localparam logic [SUM_WIDTH-1:0] BIAS = (SUM_WIDTH'(1) << 17) - (SUM_WIDTH'(1) << 32)
                                          - (SUM_WIDTH'(1) << 27) + (SUM_WIDTH'(1) << 11);

    function automatic int rows_after(input int levels);
        int rows;
        rows = ROW_COUNT;
        for (int level = 0; level < levels; level++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    // ------------------------------------------------------------------------
    // Current transform
    // ------------------------------------------------------------------------
    logic [15:0] coeff_a;
    logic [15:0] coeff_b;
    logic [15:0] coeff_c;
    logic [15:0] coeff_d;
    logic [15:0] offset_x;
    logic [15:0] offset_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coeff_a  <= UNITY;
            coeff_b  <= 16'd0;
            coeff_c  <= 16'd0;
            coeff_d  <= UNITY;
            offset_x <= 16'd0;
            offset_y <= 16'd0;
        end else if (transform_reset) begin
            coeff_a  <= UNITY;
            coeff_b  <= 16'd0;
            coeff_c  <= 16'd0;
            coeff_d  <= UNITY;
            offset_x <= 16'd0;
            offset_y <= 16'd0;
        end else if (transform_load) begin
            coeff_a  <= transform_coeff[15:0];
            coeff_b  <= transform_coeff[31:16];
            coeff_c  <= transform_coeff[47:32];
            coeff_d  <= transform_coeff[63:48];
            offset_x <= transform_coeff[79:64];
            offset_y <= transform_coeff[95:80];
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------
    logic       stage1_valid;
    logic       stage1_last;
    logic [1:0] stage1_kind;
    logic       stall;
    logic       stage1_load;
    logic       stage1_move;

    // Only a finished curve can be blocked, by a full output register.
    assign stall       = stage1_valid && stage1_last && curve_valid && !curve_ready;
    assign point_ready = !stall;
    assign stage1_load = point_valid && !stall;
    assign stage1_move = stage1_valid && !stall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else if (!stall) begin
            stage1_valid <= point_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_load) begin
            stage1_last <= point_last;
            stage1_kind <= point_kind;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: partial products reduced to carry-save form
    // ------------------------------------------------------------------------
    // Each axis sums 16 rows of m0*x, 16 rows of m1*y and one offset row in a
    // tree of 3:2 compressors. The carry-propagate add is left to stage 2 so
    // that neither stage holds a full multiplier plus an adder.
    logic [KEPT_WIDTH-1:0] stage1_sum   [2];
    logic [KEPT_WIDTH-1:0] stage1_carry [2];
    logic [SUM_WIDTH-1:0] result_sum   [2];
    logic [15:0]          result       [2];

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
        logic [15:0]          factor_x;
        logic [15:0]          factor_y;
        logic [15:0]          offset;
        logic [SUM_WIDTH-1:0] partial [ROW_COUNT];

        assign factor_x = (axis == 0) ? coeff_a : coeff_c;
        assign factor_y = (axis == 0) ? coeff_b : coeff_d;
        assign offset   = (axis == 0) ? offset_x : offset_y;

        // Baugh-Wooley partial products, sign terms inverted
        for (genvar i = 0; i < 15; i++) begin : g_rows
            assign partial[i]      = SUM_WIDTH'({~(factor_x[15] & point_x[i]), factor_x[14:0] & {15{point_x[i]}}}) << i;
            assign partial[16 + i] = SUM_WIDTH'({~(factor_y[15] & point_y[i]), factor_y[14:0] & {15{point_y[i]}}}) << i;
        end

        assign partial[15] = SUM_WIDTH'({factor_x[15] & point_x[15], ~(factor_x[14:0] & {15{point_x[15]}})}) << 15;
        assign partial[31] = SUM_WIDTH'({factor_y[15] & point_y[15], ~(factor_y[14:0] & {15{point_y[15]}})}) << 15;

        // offset with its sign bit inverted, then the constant
        assign partial[32] = SUM_WIDTH'({~offset[15], offset[14:0]}) << 12;
        assign partial[33] = BIAS;

        // 3:2 compressor tree
        for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
            localparam int ROWS   = rows_after(level);
            localparam int GROUPS = ROWS / 3;

            logic [SUM_WIDTH-1:0] current [ROWS];
            logic [SUM_WIDTH-1:0] reduced [rows_after(level + 1)];

            if (level == 0) begin : g_first
                assign current = partial;
            end else begin : g_later
                assign current = g_level[level-1].reduced;
            end

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [SUM_WIDTH-1:0] in0;
                logic [SUM_WIDTH-1:0] in1;
                logic [SUM_WIDTH-1:0] in2;

                assign in0 = current[3*group];
                assign in1 = current[3*group + 1];
                assign in2 = current[3*group + 2];

                assign reduced[2*group]     = in0 ^ in1 ^ in2;
                assign reduced[2*group + 1] = ((in0 & in1) | (in0 & in2) | (in1 & in2)) << 1;
            end

            for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_pass
                assign reduced[2*GROUPS + rest] = current[3*GROUPS + rest];
            end
        end

        // Only bits 4 to 32 of both rows are registered. The sign terms and
        // BIAS leave sum bit 33 always 1 and carry bits 0 to 3 and 33 always
        // 0, and sum bits 0 to 3 cannot carry into the result without them.
        always_ff @(posedge clk) begin
            if (stage1_load) begin
                stage1_sum[axis]   <= g_level[TREE_LEVELS-1].reduced[0][SUM_WIDTH-2:KEPT_LOW];
                stage1_carry[axis] <= g_level[TREE_LEVELS-1].reduced[1][SUM_WIDTH-2:KEPT_LOW];
            end
        end

        // --------------------------------------------------------------------
        // Stage 2: add, shift by 12, saturate
        // --------------------------------------------------------------------
        // The adder is written as a Kogge-Stone prefix tree because a plain
        // '+' of this width maps to a near-ripple chain of about 6 ns.
        logic [SUM_WIDTH-1:0] adder_sum;
        logic [SUM_WIDTH-1:0] adder_carry;
        logic [SUM_WIDTH-1:0] carry_generate  [CARRY_LEVELS+1];
        logic [SUM_WIDTH-1:0] carry_propagate [CARRY_LEVELS+1];

        assign adder_sum   = {1'b1, stage1_sum[axis], KEPT_LOW'(0)};
        assign adder_carry = {1'b0, stage1_carry[axis], KEPT_LOW'(0)};

        always_comb begin
            carry_generate[0]  = adder_sum & adder_carry;
            carry_propagate[0] = adder_sum ^ adder_carry;
            for (int level = 0; level < CARRY_LEVELS; level++) begin
                carry_generate[level+1]  = carry_generate[level];
                carry_propagate[level+1] = carry_propagate[level];
                for (int i = 0; i < SUM_WIDTH; i++) begin
                    if (i >= (1 << level)) begin
                        carry_generate[level+1][i]  = carry_generate[level][i]
                                                    | (carry_propagate[level][i] & carry_generate[level][i - (1 << level)]);
                        carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i - (1 << level)];
                    end
                end
            end
        end

        assign result_sum[axis] = carry_propagate[0] ^ {carry_generate[CARRY_LEVELS][SUM_WIDTH-2:0], 1'b0};

        always_comb begin
            if (result_sum[axis][SUM_WIDTH-1:27] == {(SUM_WIDTH-27){result_sum[axis][27]}}) begin
                result[axis] = result_sum[axis][27:12];
            end else if (result_sum[axis][SUM_WIDTH-1]) begin
                result[axis] = 16'h8000;
            end else begin
                result[axis] = 16'h7fff;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Curve assembly
    // ------------------------------------------------------------------------
    logic [31:0]  point_word;
    logic [1:0]   slot_index;
    logic [31:0]  assembly [3];
    logic [127:0] curve_next;
    logic         curve_load;

    assign point_word = {result[1], result[0]};
    assign curve_load = stage1_move && stage1_last;

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            if (slot < int'(slot_index)) begin
                curve_next[32*slot +: 32] = assembly[slot];
            end else if (slot == int'(slot_index)) begin
                curve_next[32*slot +: 32] = point_word;
            end else begin
                curve_next[32*slot +: 32] = 32'd0;
            end
        end
        curve_next[127:96] = (slot_index == 2'd3) ? point_word : 32'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_index <= 2'd0;
        end else if (stage1_move) begin
            slot_index <= stage1_last ? 2'd0 : slot_index + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_move && !stage1_last) begin
            case (slot_index)
                2'd0:    assembly[0] <= point_word;
                2'd1:    assembly[1] <= point_word;
                default: assembly[2] <= point_word;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            curve_valid <= 1'b0;
        end else if (curve_load) begin
            curve_valid <= 1'b1;
        end else if (curve_ready) begin
            curve_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (curve_load) begin
            curve_points <= curve_next;
            curve_kind   <= stage1_kind;
        end
    end

    assign transform_idle = !stage1_valid && !curve_valid && slot_index == 2'd0;

endmodule
