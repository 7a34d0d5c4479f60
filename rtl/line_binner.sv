// ============================================================================
// line_binner.sv : tile appends and row-boundary winding for lines
// ============================================================================
module line_binner #(
    parameter int NUM_LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [4:0]             columns,
    input  logic [3:0]             rows,

    input  logic [NUM_LANES-1:0]   line_valid,
    input  logic [NUM_LANES*64-1:0] line_data,
    output logic [NUM_LANES-1:0]   line_ready,

    output logic [1:0]             push_valid_even,
    output logic [15:0]            push_addr_even,
    output logic [3:0]             push_delta_even,
    output logic [127:0]           push_entry_even,
    input  logic                   push_space_even,

    output logic [1:0]             push_valid_odd,
    output logic [15:0]            push_addr_odd,
    output logic [3:0]             push_delta_odd,
    output logic [127:0]           push_entry_odd,
    input  logic                   push_space_odd,

    input  logic                   row_clear,
    output logic [143:0]           row_count,

    output logic                   binner_idle,
    output logic                   row_saturated
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam int CROSS_WIDTH  = 24;
    localparam int ROW_COUNT    = 23;
    localparam int TREE_LEVELS  = 7;
    localparam int CARRY_LEVELS = 5;
    localparam int CARRY_LOW    = 4;
    localparam int CARRY_WIDTH  = CROSS_WIDTH - CARRY_LOW;
    localparam int APPEND_WIDTH = 74;
    localparam int TILE_ROWS    = 12;

    // Baugh-Wooley constant of both 11 x 12 products, 2 x (2^10 + 2^11 - 2^22)
    localparam logic [CROSS_WIDTH-1:0] BIAS = (CROSS_WIDTH'(1) << 11) + (CROSS_WIDTH'(1) << 12)
                                            - (CROSS_WIDTH'(1) << 23);

    function automatic int rows_after(input int levels);
        int count;
        count = ROW_COUNT;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Cross-lane signals (lane index 1 is tied off with one lane)
    // ------------------------------------------------------------------------
    logic                    advance;
    logic                    lane_pending    [2];
    logic [1:0]              lane_count      [2][2];
    logic [APPEND_WIDTH-1:0] lane_append     [2][2][2];
    logic                    product_pending [2];
    logic [1:0]              product_count   [2][2];
    logic                    row_update      [2];
    logic [3:0]              row_update_row  [2];
    logic                    row_update_up   [2];
    logic                    lane_busy       [2];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        if (lane < NUM_LANES) begin : g_used

            // ================================================================
            // Stage 1: input register
            // ================================================================
            logic        input_valid;
            logic [63:0] input_line;

            assign line_ready[lane] = advance;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    input_valid <= 1'b0;
                end else if (advance) begin
                    input_valid <= line_valid[lane];
                end
            end

            always_ff @(posedge clk) begin
                if (advance && line_valid[lane]) begin
                    input_line <= line_data[64*lane +: 64];
                end
            end

            // ================================================================
            // Stage 2: spans, clipping and multiplier operands
            // ================================================================
            logic [15:0] x0;
            logic [15:0] y0;
            logic [15:0] x1;
            logic [15:0] y1;
            logic        x_swap;
            logic        y_up;
            logic        horizontal;
            logic [15:0] y_min;
            logic [5:0]  last_row_y0;
            logic [5:0]  last_row_y1;
            logic [5:0]  column_first;
            logic [5:0]  column_second;
            logic [5:0]  row_first;
            logic [5:0]  row_last;
            logic        two_columns;
            logic        on_boundary;
            logic        crossing;
            logic [5:0]  row_cross;
            logic        first_column_ok;
            logic        second_column_ok;
            logic        first_row_ok;
            logic        last_row_ok;
            logic        cross_row_ok;
            logic [9:0]  y0_negated;

            assign x0 = input_line[15:0];
            assign y0 = input_line[31:16];
            assign x1 = input_line[47:32];
            assign y1 = input_line[63:48];

            assign x_swap     = $signed(x0) > $signed(x1);
            assign y_up       = $signed(y1) > $signed(y0);
            assign horizontal = (y0 == y1);

            assign y_min = y_up ? y0 : y1;

            // (y_max - 1) >>> 10 for either end, chosen after the compare
            assign last_row_y0 = y0[15:10] - 6'(y0[9:0] == 10'd0);
            assign last_row_y1 = y1[15:10] - 6'(y1[9:0] == 10'd0);

            assign column_first  = x_swap ? x1[15:10] : x0[15:10];
            assign column_second = x_swap ? x0[15:10] : x1[15:10];
            assign row_first     = y_min[15:10];
            assign row_last      = y_up ? last_row_y1 : last_row_y0;

            assign two_columns = (column_first != column_second);
            assign on_boundary = (y_min[9:0] == 10'd0);
            assign crossing    = on_boundary || (row_first != row_last);
            assign row_cross   = on_boundary ? row_first : row_last;

            assign first_column_ok  = !column_first[5] && column_first[4:0] < columns;
            assign second_column_ok = two_columns && !column_second[5] && column_second[4:0] < columns;
            assign first_row_ok     = !row_first[5] && row_first[4:0] < {1'b0, rows};
            assign last_row_ok      = (row_last != row_first) && !row_last[5] && row_last[4:0] < {1'b0, rows};
            assign cross_row_ok     = crossing && !row_cross[5] && row_cross[4:0] < {1'b0, rows};

            // Y - y0 is 1024 - y0[9:0] upward and -(y0[9:0] or 1024) downward,
            // which is {~y_up, -y0[9:0]} in 11 bits with no wide subtract.
            assign y0_negated = -y0[9:0];

            logic        decode_valid;
            logic [63:0] decode_line;
            logic [4:0]  decode_column     [2];
            logic        decode_column_ok  [2];
            logic [3:0]  decode_row        [2];
            logic        decode_row_ok     [2];
            logic        decode_cross_ok;
            logic        decode_cross_slot;
            logic        decode_up;
            logic        decode_two_columns;
            logic        decode_first_parity;
            logic        decode_first_negative;
            logic        decode_second_negative;
            logic        decode_first_ok;
            logic        decode_second_ok;
            logic [10:0] decode_x0_offset;
            logic [11:0] decode_dy;
            logic [10:0] decode_cross_dy;
            logic [11:0] decode_dx;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    decode_valid <= 1'b0;
                end else if (advance) begin
                    decode_valid <= input_valid && !horizontal;
                end
            end

            always_ff @(posedge clk) begin
                if (advance && input_valid) begin
                    decode_line <= input_line;

                    // column of each parity
                    decode_column[0]    <= column_first[0] ? column_second[4:0] : column_first[4:0];
                    decode_column[1]    <= column_first[0] ? column_first[4:0] : column_second[4:0];
                    decode_column_ok[0] <= column_first[0] ? second_column_ok : first_column_ok;
                    decode_column_ok[1] <= column_first[0] ? first_column_ok : second_column_ok;

                    // visible rows packed from slot 0
                    decode_row[0]    <= first_row_ok ? row_first[3:0] : row_last[3:0];
                    decode_row[1]    <= row_last[3:0];
                    decode_row_ok[0] <= first_row_ok || last_row_ok;
                    decode_row_ok[1] <= first_row_ok && last_row_ok;

                    // crossing
                    decode_cross_ok        <= cross_row_ok;
                    decode_cross_slot      <= !on_boundary && first_row_ok;
                    decode_up              <= y_up;
                    decode_two_columns     <= two_columns;
                    decode_first_parity    <= column_first[0];
                    decode_first_negative  <= column_first[5];
                    decode_second_negative <= column_second[5];
                    decode_first_ok        <= first_column_ok;
                    decode_second_ok       <= second_column_ok;

                    // D = (x0 - Xb)(y1 - y0) + (Y - y0)(x1 - x0), box at most 1024
                    decode_x0_offset <= {!x_swap, x0[9:0]};
                    decode_dy        <= y1[11:0] - y0[11:0];
                    decode_cross_dy  <= {!y_up, y0_negated};
                    decode_dx        <= x1[11:0] - x0[11:0];
                end
            end

            // ================================================================
            // Stage 3: crossing products in carry-save form
            // ================================================================
            logic [CROSS_WIDTH-1:0] partial [ROW_COUNT];

            for (genvar i = 0; i < 10; i++) begin : g_rows
                assign partial[i]      = CROSS_WIDTH'({~(decode_dy[11] & decode_x0_offset[i]),
                                                        decode_dy[10:0] & {11{decode_x0_offset[i]}}}) << i;
                assign partial[11 + i] = CROSS_WIDTH'({~(decode_dx[11] & decode_cross_dy[i]),
                                                        decode_dx[10:0] & {11{decode_cross_dy[i]}}}) << i;
            end

            assign partial[10] = CROSS_WIDTH'({decode_dy[11] & decode_x0_offset[10],
                                               ~(decode_dy[10:0] & {11{decode_x0_offset[10]}})}) << 10;
            assign partial[21] = CROSS_WIDTH'({decode_dx[11] & decode_cross_dy[10],
                                               ~(decode_dx[10:0] & {11{decode_cross_dy[10]}})}) << 10;
            assign partial[22] = BIAS;

            for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
                localparam int ROWS   = rows_after(level);
                localparam int GROUPS = ROWS / 3;

                logic [CROSS_WIDTH-1:0] current [ROWS];
                logic [CROSS_WIDTH-1:0] reduced [rows_after(level + 1)];

                if (level == 0) begin : g_first
                    assign current = partial;
                end else begin : g_later
                    assign current = g_level[level-1].reduced;
                end

                for (genvar group = 0; group < GROUPS; group++) begin : g_group
                    logic [CROSS_WIDTH-1:0] in0;
                    logic [CROSS_WIDTH-1:0] in1;
                    logic [CROSS_WIDTH-1:0] in2;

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

            logic                   cross_sum_valid;
            logic [CROSS_WIDTH-2:0] cross_sum;
            logic [CARRY_WIDTH-1:0] cross_carry;
            logic [63:0]            cross_line;
            logic [4:0]             cross_column     [2];
            logic                   cross_column_ok  [2];
            logic [3:0]             cross_row        [2];
            logic                   cross_row_valid  [2];
            logic                   cross_ok;
            logic                   cross_slot;
            logic                   cross_up;
            logic                   cross_two_columns;
            logic                   cross_first_parity;
            logic                   cross_first_negative;
            logic                   cross_second_negative;
            logic                   cross_first_ok;
            logic                   cross_second_ok;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cross_sum_valid <= 1'b0;
                end else if (advance) begin
                    cross_sum_valid <= decode_valid;
                end
            end

            // Sum bit 23 and carry bits 0 to 3 are not registered because the
            // sign terms and BIAS hold them at 1 and 0.
            always_ff @(posedge clk) begin
                if (advance && decode_valid) begin
                    cross_sum             <= g_level[TREE_LEVELS-1].reduced[0][CROSS_WIDTH-2:0];
                    cross_carry           <= g_level[TREE_LEVELS-1].reduced[1][CROSS_WIDTH-1:CARRY_LOW];
                    cross_line            <= decode_line;
                    for (int i = 0; i < 2; i++) begin
                        cross_column[i]    <= decode_column[i];
                        cross_column_ok[i] <= decode_column_ok[i];
                        cross_row[i]       <= decode_row[i];
                        cross_row_valid[i] <= decode_row_ok[i];
                    end
                    cross_ok              <= decode_cross_ok;
                    cross_slot            <= decode_cross_slot;
                    cross_up              <= decode_up;
                    cross_two_columns     <= decode_two_columns;
                    cross_first_parity    <= decode_first_parity;
                    cross_first_negative  <= decode_first_negative;
                    cross_second_negative <= decode_second_negative;
                    cross_first_ok        <= decode_first_ok;
                    cross_second_ok       <= decode_second_ok;
                end
            end

            // ================================================================
            // Stage 4: sign of D, delta target, addresses and local entries
            // ================================================================
            logic [CROSS_WIDTH-1:0] adder_sum;
            logic [CROSS_WIDTH-1:0] adder_carry;
            logic [CROSS_WIDTH-1:0] carry_generate  [CARRY_LEVELS+1];
            logic [CROSS_WIDTH-1:0] carry_propagate [CARRY_LEVELS+1];
            logic [CROSS_WIDTH-1:0] cross_value;

            assign adder_sum   = {1'b1, cross_sum};
            assign adder_carry = {cross_carry, CARRY_LOW'(0)};

            always_comb begin
                carry_generate[0]  = adder_sum & adder_carry;
                carry_propagate[0] = adder_sum ^ adder_carry;
                for (int level = 0; level < CARRY_LEVELS; level++) begin
                    carry_generate[level+1]  = carry_generate[level];
                    carry_propagate[level+1] = carry_propagate[level];
                    for (int i = 0; i < CROSS_WIDTH; i++) begin
                        if (i >= (1 << level)) begin
                            carry_generate[level+1][i]  = carry_generate[level][i]
                                                        | (carry_propagate[level][i] & carry_generate[level][i - (1 << level)]);
                            carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i - (1 << level)];
                        end
                    end
                end
            end

            assign cross_value = carry_propagate[0] ^ {carry_generate[CARRY_LEVELS][CROSS_WIDTH-2:0], 1'b0};

            logic cross_in_first;
            logic to_row;
            logic to_tile;
            logic has_append;

            // D * (y1 - y0) < 0 puts the crossing left of Xb, in the first column
            assign cross_in_first = !cross_two_columns
                                 || (cross_value != '0 && cross_value[CROSS_WIDTH-1] == cross_up);
            assign to_row  = cross_ok && (cross_in_first ? cross_first_negative : cross_second_negative);
            assign to_tile = cross_ok && (cross_in_first ? cross_first_ok : cross_second_ok);

            assign has_append = (cross_column_ok[0] || cross_column_ok[1]) && cross_row_valid[0];

            assign product_pending[lane] = cross_sum_valid && has_append;

            for (genvar parity = 0; parity < 2; parity++) begin : g_count
                assign product_count[lane][parity] = !cross_column_ok[parity] ? 2'd0
                                                   : 2'(cross_row_valid[0]) + 2'(cross_row_valid[1]);
            end

            // push register
            logic [7:0]  push_address      [2][2];
            logic [5:0]  push_x0_high      [2];
            logic [5:0]  push_x1_high      [2];
            logic [5:0]  push_y0_high      [2];
            logic [5:0]  push_y1_high      [2];
            logic [39:0] push_low_bits;
            logic        push_delta_enable;
            logic        push_delta_parity;
            logic        push_delta_slot;
            logic        push_up;
            logic [1:0]  push_count [2];

            always_ff @(posedge clk) begin
                if (advance && cross_sum_valid) begin
                    for (int parity = 0; parity < 2; parity++) begin
                        for (int slot = 0; slot < 2; slot++) begin
                            push_address[parity][slot] <= ({cross_row[slot], 4'd0} - 8'(cross_row[slot]))
                                                        + 8'(cross_column[parity][4:1]);
                        end
                        push_x0_high[parity] <= cross_line[15:10] - {1'b0, cross_column[parity]};
                        push_x1_high[parity] <= cross_line[47:42] - {1'b0, cross_column[parity]};
                    end
                    for (int slot = 0; slot < 2; slot++) begin
                        push_y0_high[slot] <= cross_line[31:26] - {2'b00, cross_row[slot]};
                        push_y1_high[slot] <= cross_line[63:58] - {2'b00, cross_row[slot]};
                    end
                    push_low_bits     <= {cross_line[57:48], cross_line[41:32], cross_line[25:16], cross_line[9:0]};
                    push_delta_enable <= to_tile;
                    push_delta_parity <= cross_in_first ? cross_first_parity : !cross_first_parity;
                    push_delta_slot   <= cross_slot;
                    push_up           <= cross_up;
                    push_count[0]     <= product_count[lane][0];
                    push_count[1]     <= product_count[lane][1];
                end
            end

            assign lane_count[lane][0] = push_count[0];
            assign lane_count[lane][1] = push_count[1];

            for (genvar parity = 0; parity < 2; parity++) begin : g_parity
                for (genvar slot = 0; slot < 2; slot++) begin : g_slot
                    logic [1:0]  delta;
                    logic [63:0] entry;

                    assign delta = (push_delta_enable && push_delta_parity == parity[0] && push_delta_slot == slot[0])
                                 ? (push_up ? 2'b01 : 2'b11) : 2'b00;

                    assign entry = {push_y1_high[slot], push_low_bits[39:30],
                                    push_x1_high[parity], push_low_bits[29:20],
                                    push_y0_high[slot], push_low_bits[19:10],
                                    push_x0_high[parity], push_low_bits[9:0]};

                    assign lane_append[lane][parity][slot] = {push_address[parity][slot], delta, entry};
                end
            end

            // row counter update, one cycle after the decision
            logic       update_valid;
            logic [3:0] update_row;
            logic       update_up;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    update_valid <= 1'b0;
                end else begin
                    update_valid <= advance && cross_sum_valid && to_row;
                end
            end

            always_ff @(posedge clk) begin
                if (advance && cross_sum_valid) begin
                    update_row <= cross_slot ? cross_row[1] : cross_row[0];
                    update_up  <= cross_up;
                end
            end

            assign row_update[lane]     = update_valid;
            assign row_update_row[lane] = update_row;
            assign row_update_up[lane]  = update_up;

            assign lane_busy[lane] = input_valid || decode_valid || cross_sum_valid
                                  || lane_pending[lane] || row_update[lane];

        end else begin : g_unused
            for (genvar parity = 0; parity < 2; parity++) begin : g_parity
                assign lane_count[lane][parity]       = 2'd0;
                assign product_count[lane][parity]    = 2'd0;
                assign lane_append[lane][parity][0]   = '0;
                assign lane_append[lane][parity][1]   = '0;
            end
            assign product_pending[lane] = 1'b0;
            assign row_update[lane]      = 1'b0;
            assign row_update_row[lane]  = 4'd0;
            assign row_update_up[lane]   = 1'b0;
            assign lane_busy[lane]       = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Push stage
    // ------------------------------------------------------------------------
    logic conflict;
    logic lane_fits [2];
    logic issue     [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_fit
        assign lane_fits[lane] = (lane_count[lane][0] == 2'd0 || push_space_even)
                              && (lane_count[lane][1] == 2'd0 || push_space_odd);
    end

    // Lane 1 never issues ahead of a waiting lane 0 line, so the slot order
    // below depends on registers only and not on the space inputs.
    assign issue[0] = lane_pending[0] && lane_fits[0];
    assign issue[1] = lane_pending[1] && lane_fits[1] && (!lane_pending[0] || (issue[0] && !conflict));
    assign advance  = (!lane_pending[0] || issue[0]) && (!lane_pending[1] || issue[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_pending[0] <= 1'b0;
            lane_pending[1] <= 1'b0;
            conflict        <= 1'b0;
        end else if (advance) begin
            lane_pending[0] <= product_pending[0];
            lane_pending[1] <= product_pending[1];
            conflict        <= product_pending[0] && product_pending[1]
                            && (product_count[0][0] + product_count[1][0] > 3'd2
                             || product_count[0][1] + product_count[1][1] > 3'd2);
        end else begin
            lane_pending[0] <= lane_pending[0] && !issue[0];
            lane_pending[1] <= lane_pending[1] && !issue[1];
        end
    end

    // slot packing per parity
    logic [1:0]              push_valid [2];
    logic [APPEND_WIDTH-1:0] push_slot  [2][2];

    for (genvar parity = 0; parity < 2; parity++) begin : g_pack
        logic [1:0] first_count;
        logic [2:0] issued;

        assign first_count = lane_pending[0] ? lane_count[0][parity] : 2'd0;
        assign issued      = (issue[0] ? 3'(lane_count[0][parity]) : 3'd0)
                           + (issue[1] ? 3'(lane_count[1][parity]) : 3'd0);

        assign push_valid[parity] = {issued >= 3'd2, issued >= 3'd1};

        assign push_slot[parity][0] = (first_count != 2'd0) ? lane_append[0][parity][0]
                                                            : lane_append[1][parity][0];
        assign push_slot[parity][1] = (first_count == 2'd2) ? lane_append[0][parity][1]
                                    : (first_count == 2'd1) ? lane_append[1][parity][0]
                                                            : lane_append[1][parity][1];
    end

    assign push_valid_even = push_valid[0];
    assign push_valid_odd  = push_valid[1];

    for (genvar slot = 0; slot < 2; slot++) begin : g_port
        assign push_addr_even[8*slot +: 8]   = push_slot[0][slot][73:66];
        assign push_delta_even[2*slot +: 2]  = push_slot[0][slot][65:64];
        assign push_entry_even[64*slot +: 64] = push_slot[0][slot][63:0];
        assign push_addr_odd[8*slot +: 8]    = push_slot[1][slot][73:66];
        assign push_delta_odd[2*slot +: 2]   = push_slot[1][slot][65:64];
        assign push_entry_odd[64*slot +: 64]  = push_slot[1][slot][63:0];
    end

    // ------------------------------------------------------------------------
    // Row counters
    // ------------------------------------------------------------------------
    logic [11:0]      row_counter [TILE_ROWS];
    logic [TILE_ROWS-1:0] row_clamped;

    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
        logic signed [1:0]  step [2];
        logic signed [13:0] total;

        for (genvar lane = 0; lane < 2; lane++) begin : g_step
            assign step[lane] = (row_update[lane] && row_update_row[lane] == 4'(row))
                              ? (row_update_up[lane] ? 2'sd1 : -2'sd1) : 2'sd0;
        end

        assign total = 14'($signed(row_counter[row])) + 14'(step[0]) + 14'(step[1]);

        // Both lanes' steps are added before the clamp.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_counter[row] <= 12'd0;
                row_clamped[row] <= 1'b0;
            end else if (row_clear) begin
                row_counter[row] <= 12'd0;
                row_clamped[row] <= 1'b0;
            end else if (total > 14'sd2047) begin
                row_counter[row] <= 12'h7ff;
                row_clamped[row] <= 1'b1;
            end else if (total < -14'sd2048) begin
                row_counter[row] <= 12'h800;
                row_clamped[row] <= 1'b1;
            end else begin
                row_counter[row] <= total[11:0];
                row_clamped[row] <= 1'b0;
            end
        end

        assign row_count[12*row +: 12] = row_counter[row];
    end

    assign row_saturated = |row_clamped;

    assign binner_idle = !lane_busy[0] && !lane_busy[1];

endmodule
