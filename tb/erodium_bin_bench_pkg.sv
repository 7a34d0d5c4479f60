// ============================================================================
// erodium_bin_bench_pkg.sv : bench constants, expected frames, probe reference
// ============================================================================
package erodium_bin_bench_pkg;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int          TILES             = 360;
    localparam int          RELEASE_TILE      = 511;
    localparam int          CLEAR_CYCLES      = 180;
    localparam int          HEADER_CYCLE      = 5;
    localparam int          MAX_BEATS         = 16384;
    localparam int          MAX_ENTRIES       = 65536;
    localparam real         FCLK_PERIOD       = 12.5;
    localparam real         RESET_MINIMUM_NS  = 50.0;
    localparam real         RELEASE_DELAY_NS  = 1.0;
    localparam int          MIN_WINDOW_CYCLES = 2000;

    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CONTROL       = 12'h004;
    localparam logic [11:0] REG_TOLERANCE     = 12'h008;
    localparam logic [11:0] REG_VIEWPORT      = 12'h00C;
    localparam logic [11:0] REG_STATUS        = 12'h010;
    localparam logic [11:0] REG_IRQ_CLEAR     = 12'h014;
    localparam logic [11:0] REG_FRAME_COUNT   = 12'h018;
    localparam logic [11:0] REG_LANE_STEPS    = 12'h020;
    localparam logic [11:0] REG_LANE_CYCLES   = 12'h024;
    localparam logic [11:0] REG_ENTRY_COUNT   = 12'h028;
    localparam logic [11:0] REG_ENTRY_CYCLES  = 12'h02C;
    localparam logic [11:0] REG_BLOCKS        = 12'h030;

    localparam logic [31:0] ID_VALUE          = 32'h4542_0100;
    localparam logic [31:0] TOLERANCE_RESET   = 32'h0000_0004;
    localparam logic [31:0] VIEWPORT_RESET    = 32'h0000_0C1E;
    localparam logic [31:0] TOLERANCE_MASK    = 32'h0000_0FFF;
    localparam logic [31:0] VIEWPORT_MASK     = 32'h0000_0F1F;
    localparam logic [31:0] CONTROL_MASK      = 32'h0000_0003;
    localparam logic [31:0] STATUS_MASK       = 32'h0000_031F;

    localparam int          PHASE_WAIT        = 2;
    localparam int          PHASE_BINNING     = 4;
    localparam int          PHASE_READOUT     = 7;

    localparam logic [3:0]  OP_LINE           = 4'd1;
    localparam logic [3:0]  OP_QUAD           = 4'd2;
    localparam logic [3:0]  OP_END_FRAME      = 4'd5;

    // ========================================================================
    // Expected frame
    // ========================================================================
    // Header word of the vector files: [11:0] backdrop, [12] empty,
    // [31:16] entry count, [32] frame overflow expected.
    class frame_case;
        string        name;
        logic [143:0] beats[$];
        logic [31:0]  tolerance;
        logic [31:0]  viewport;
        logic [63:0]  header[TILES];
        int           first[TILES + 1];
        logic [63:0]  entries[$];
        bit           overflow;
        bit           exhausted[2];

        function int count(int tile);
            return first[tile + 1] - first[tile];
        endfunction
    endclass

    // ========================================================================
    // Configuration and block counts
    // ========================================================================
    function automatic logic [31:0] viewport_stored(input logic [31:0] written);
        logic [4:0] columns;
        logic [3:0] rows;
        columns = written[4:0];
        rows    = written[11:8];
        if (columns == 0)
            columns = 1;
        if (columns > 30)
            columns = 30;
        if (rows == 0)
            rows = 1;
        if (rows > 12)
            rows = 12;
        return {20'd0, rows, 3'd0, columns};
    endfunction

    // A parity whose complete lists need more than its 256 blocks drops
    // appends, and which ones depends on the order of service.
    function automatic int blocks_needed(frame_case fc, int parity);
        int blocks;
        blocks = 0;
        for (int t = 0; t < TILES; t++)
            if (((t % 30) & 1) == parity)
                blocks += (fc.count(t) + 7) / 8;
        return blocks;
    endfunction

    function automatic void mark_exhausted(frame_case fc);
        for (int p = 0; p < 2; p++)
            fc.exhausted[p] = blocks_needed(fc, p) > 256;
    endfunction

    // Decimal with three digits, for the throughput figures
    function automatic string ratio(longint numerator, longint denominator);
        longint scaled;
        scaled = (numerator * 1000 + denominator / 2) / denominator;
        return $sformatf("%0d.%03d", scaled / 1000, scaled % 1000);
    endfunction

    // ========================================================================
    // Probe frame (own reference for configuration checks)
    // ========================================================================
    // Tile (0,0) holds quadratics whose flattening depends on TOLERANCE, the
    // other tiles of row 0 and column 0 hold one line each, present only
    // inside the viewport. No line touches a row boundary, so every backdrop
    // is zero and the expected lists follow from the flattening rules alone.
    localparam int PROBE_QUADS = 6;
    int probe_bend [PROBE_QUADS] = '{3, 8, 15, 30, 60, 110};

    function automatic int round_shift(int value, int shift);
        return (value + (1 << (shift - 1))) >>> shift;
    endfunction

    function automatic int magnitude(int value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic void split_curve(input int kind, input int x[4], input int y[4],
                                        output int left_x[4], output int left_y[4],
                                        output int right_x[4], output int right_y[4]);
        int a_x, a_y, b_x, b_y, m_x, m_y, c_x, c_y, d_x, d_y;
        left_x  = '{0, 0, 0, 0};
        left_y  = '{0, 0, 0, 0};
        right_x = '{0, 0, 0, 0};
        right_y = '{0, 0, 0, 0};
        if (kind == 1) begin
            m_x = round_shift(x[0] + x[1], 1);
            m_y = round_shift(y[0] + y[1], 1);
            left_x  = '{x[0], m_x, 0, 0};
            left_y  = '{y[0], m_y, 0, 0};
            right_x = '{m_x, x[1], 0, 0};
            right_y = '{m_y, y[1], 0, 0};
        end else if (kind == 2) begin
            a_x = round_shift(x[0] + x[1], 1);
            a_y = round_shift(y[0] + y[1], 1);
            m_x = round_shift(x[0] + 2 * x[1] + x[2], 2);
            m_y = round_shift(y[0] + 2 * y[1] + y[2], 2);
            b_x = round_shift(x[1] + x[2], 1);
            b_y = round_shift(y[1] + y[2], 1);
            left_x  = '{x[0], a_x, m_x, 0};
            left_y  = '{y[0], a_y, m_y, 0};
            right_x = '{m_x, b_x, x[2], 0};
            right_y = '{m_y, b_y, y[2], 0};
        end else begin
            a_x = round_shift(x[0] + x[1], 1);
            a_y = round_shift(y[0] + y[1], 1);
            b_x = round_shift(x[0] + 2 * x[1] + x[2], 2);
            b_y = round_shift(y[0] + 2 * y[1] + y[2], 2);
            m_x = round_shift(x[0] + 3 * x[1] + 3 * x[2] + x[3], 3);
            m_y = round_shift(y[0] + 3 * y[1] + 3 * y[2] + y[3], 3);
            c_x = round_shift(x[1] + 2 * x[2] + x[3], 2);
            c_y = round_shift(y[1] + 2 * y[2] + y[3], 2);
            d_x = round_shift(x[2] + x[3], 1);
            d_y = round_shift(y[2] + y[3], 1);
            left_x  = '{x[0], a_x, b_x, m_x};
            left_y  = '{y[0], a_y, b_y, m_y};
            right_x = '{m_x, c_x, d_x, x[3]};
            right_y = '{m_y, c_y, d_y, y[3]};
        end
    endfunction

    // Lines come out as {y1, x1, y0, x0} in frame coordinates.
    function automatic void flatten_curve(input int kind, input int x_in[4], input int y_in[4],
                                          input int tolerance, ref logic [63:0] lines[$]);
        int stack_x[20][4];
        int stack_y[20][4];
        int stack_depth[20];
        int top;
        int x[4];
        int y[4];
        int left_x[4];
        int left_y[4];
        int right_x[4];
        int right_y[4];
        int depth;
        bit flat;
        bit fits;
        x     = x_in;
        y     = y_in;
        depth = 0;
        top   = 0;
        forever begin
            flat = 1'b1;
            for (int i = 0; i + 2 <= kind; i++) begin
                if (magnitude(x[i] - 2 * x[i + 1] + x[i + 2]) > tolerance)
                    flat = 1'b0;
                if (magnitude(y[i] - 2 * y[i + 1] + y[i + 2]) > tolerance)
                    flat = 1'b0;
            end
            fits = 1'b1;
            for (int i = 0; i <= kind; i++)
                for (int j = i + 1; j <= kind; j++)
                    if (magnitude(x[i] - x[j]) > 1024 || magnitude(y[i] - y[j]) > 1024)
                        fits = 1'b0;
            if ((flat && fits) || depth == 16) begin
                lines.push_back({16'(y[kind]), 16'(x[kind]), 16'(y[0]), 16'(x[0])});
                if (top == 0)
                    break;
                top--;
                x     = stack_x[top];
                y     = stack_y[top];
                depth = stack_depth[top];
            end else begin
                split_curve(kind, x, y, left_x, left_y, right_x, right_y);
                stack_x[top]     = right_x;
                stack_y[top]     = right_y;
                stack_depth[top] = depth + 1;
                top++;
                x     = left_x;
                y     = left_y;
                depth = depth + 1;
            end
        end
    endfunction

    function automatic logic [143:0] segment_beat(logic [3:0] opcode, int x[4], int y[4]);
        logic [143:0] beat;
        beat = '0;
        beat[143:140] = opcode;
        for (int i = 0; i < 4; i++) begin
            beat[32 * i +: 16]      = 16'(x[i]);
            beat[32 * i + 16 +: 16] = 16'(y[i]);
        end
        return beat;
    endfunction

    function automatic logic [63:0] tile_entry(logic [63:0] line, int column, int row);
        return {16'(int'($signed(line[63:48])) - 1024 * row), 16'(int'($signed(line[47:32])) - 1024 * column),
                16'(int'($signed(line[31:16])) - 1024 * row), 16'(int'($signed(line[15:0])) - 1024 * column)};
    endfunction

    function automatic frame_case probe_case(logic [31:0] tolerance_word, logic [31:0] viewport_word);
        frame_case   fc;
        logic [31:0] viewport;
        int          columns;
        int          rows;
        logic [63:0] lines[$];
        int          counts[TILES];
        int          x[4];
        int          y[4];
        int          total;
        fc       = new;
        viewport = viewport_stored(viewport_word);
        columns  = viewport[4:0];
        rows     = viewport[11:8];
        fc.name      = $sformatf("probe(tolerance %0d, %0d x %0d tiles)", tolerance_word[11:0], columns, rows);
        fc.tolerance = tolerance_word;
        fc.viewport  = viewport_word;
        fc.overflow  = 1'b0;
        foreach (counts[t])
            counts[t] = 0;

        // entries are generated in tile order: tile 0, row 0, then column 0
        for (int i = 0; i < PROBE_QUADS; i++) begin
            x = '{100 + 140 * i, 100 + 140 * i + probe_bend[i], 100 + 140 * i, 0};
            y = '{150, 500, 850, 0};
            fc.beats.push_back(segment_beat(OP_QUAD, x, y));
            lines.delete();
            flatten_curve(2, x, y, int'(tolerance_word[11:0]), lines);
            foreach (lines[k])
                fc.entries.push_back(tile_entry(lines[k], 0, 0));
            counts[0] += lines.size();
        end
        for (int c = 1; c < 30; c++) begin
            x = '{1024 * c + 300, 1024 * c + 600 + 5 * c, 0, 0};
            y = '{200, 800, 0, 0};
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
            if (c < columns) begin
                fc.entries.push_back(tile_entry({16'(y[1]), 16'(x[1]), 16'(y[0]), 16'(x[0])}, c, 0));
                counts[c] = 1;
            end
        end
        for (int r = 1; r < 12; r++) begin
            x = '{300 + 7 * r, 600, 0, 0};
            y = '{1024 * r + 200, 1024 * r + 800, 0, 0};
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
            if (r < rows) begin
                fc.entries.push_back(tile_entry({16'(y[1]), 16'(x[1]), 16'(y[0]), 16'(x[0])}, 0, r));
                counts[30 * r] = 1;
            end
        end
        fc.beats.push_back({OP_END_FRAME, 140'd0});

        total = 0;
        for (int t = 0; t < TILES; t++) begin
            fc.first[t]  = total;
            fc.header[t] = {31'd0, 1'b0, 16'(counts[t]), 3'd0, counts[t] == 0, 12'd0};
            total += counts[t];
        end
        fc.first[TILES] = total;
        return fc;
    endfunction

    // ========================================================================
    // Saturation frame (own reference)
    // ========================================================================
    // Crossings left of the viewport drive row counter 1 past +2047 and row
    // counter 2 past -2048. In tile 90, 2,048 appends with a delta drive the
    // backdrop sum past +2047 and fill the even blocks exactly. One more
    // crossing in tile 31 makes the prefix sum of row 1 saturate.
    localparam int SATURATE_LINES = 2100;

    function automatic frame_case saturate_case();
        frame_case   fc;
        logic [63:0] tile_1_entry;
        logic [63:0] tile_31_entry;
        logic [63:0] tile_90_entry;
        int          x[4];
        int          y[4];
        int          total;
        logic [11:0] backdrop;
        int          count;
        fc           = new;
        fc.name      = "saturation";
        fc.tolerance = TOLERANCE_RESET;
        fc.viewport  = VIEWPORT_RESET;
        fc.overflow  = 1'b1;

        x = '{-500, -480, 0, 0};
        y = '{900, 1100, 0, 0};
        repeat (SATURATE_LINES)
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
        y = '{2148, 1948, 0, 0};
        repeat (SATURATE_LINES)
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
        x = '{300, 320, 0, 0};
        y = '{3072, 3148, 0, 0};
        repeat (2048)
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
        x = '{1324, 1344, 0, 0};
        y = '{900, 1100, 0, 0};
        fc.beats.push_back(segment_beat(OP_LINE, x, y));
        fc.beats.push_back({OP_END_FRAME, 140'd0});

        tile_1_entry  = {16'sd1100, 16'sd320, 16'sd900, 16'sd300};
        tile_31_entry = {16'sd76, 16'sd320, -16'sd124, 16'sd300};
        tile_90_entry = {16'sd76, 16'sd320, 16'sd0, 16'sd300};
        total = 0;
        for (int t = 0; t < TILES; t++) begin
            case (t / 30)
                1:       backdrop = 12'sd2047;
                2:       backdrop = -12'sd2048;
                3:       backdrop = (t == 90) ? 12'sd0 : 12'sd2047;
                default: backdrop = 12'sd0;
            endcase
            count = 0;
            if (t == 1) begin
                fc.entries.push_back(tile_1_entry);
                count = 1;
            end else if (t == 31) begin
                fc.entries.push_back(tile_31_entry);
                count = 1;
            end else if (t == 90) begin
                repeat (2048)
                    fc.entries.push_back(tile_90_entry);
                count = 2048;
            end
            fc.first[t]  = total;
            fc.header[t] = {31'd0, 1'b1, 16'(count), 3'd0, count == 0, backdrop};
            total += count;
        end
        fc.first[TILES] = total;
        mark_exhausted(fc);
        return fc;
    endfunction

    // ========================================================================
    // Prefix saturation frame (own reference)
    // ========================================================================
    // Row counter 1 is driven to +2047 and row counter 2 to -2048 as in the
    // saturation frame. A crossing with delta +1 in tile 30 and one with
    // delta -1 in tile 60 then take the odd tile of the first column pair past
    // the limits in the prefix pass. In tile 93, 2,049 appends with delta -1
    // fill the odd blocks, drive the tile's sum below -2048 and lose one entry.
    localparam int PREFIX_TILE_LINES = 2049;

    function automatic frame_case prefix_saturate_case();
        frame_case   fc;
        logic [63:0] tile_93_entry;
        int          x[4];
        int          y[4];
        int          total;
        int          count;
        logic [11:0] backdrop;
        fc           = new;
        fc.name      = "prefix saturation";
        fc.tolerance = TOLERANCE_RESET;
        fc.viewport  = VIEWPORT_RESET;
        fc.overflow  = 1'b1;

        x = '{-500, -480, 0, 0};
        y = '{900, 1100, 0, 0};
        repeat (SATURATE_LINES)
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
        y = '{2148, 1948, 0, 0};
        repeat (SATURATE_LINES)
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
        x = '{300, 320, 0, 0};
        y = '{900, 1100, 0, 0};
        fc.beats.push_back(segment_beat(OP_LINE, x, y));
        y = '{2148, 1948, 0, 0};
        fc.beats.push_back(segment_beat(OP_LINE, x, y));
        x = '{3400, 3420, 0, 0};
        y = '{3148, 3072, 0, 0};
        repeat (PREFIX_TILE_LINES)
            fc.beats.push_back(segment_beat(OP_LINE, x, y));
        fc.beats.push_back({OP_END_FRAME, 140'd0});

        tile_93_entry = {16'sd0, 16'sd348, 16'sd76, 16'sd328};
        total = 0;
        for (int t = 0; t < TILES; t++) begin
            case (t / 30)
                1:       backdrop = 12'sd2047;
                2:       backdrop = -12'sd2048;
                3:       backdrop = (t % 30 >= 4) ? -12'sd2048 : 12'sd0;
                default: backdrop = 12'sd0;
            endcase
            fc.first[t] = total;
            count = 0;
            case (t)
                0: begin
                    fc.entries.push_back({16'sd1100, 16'sd320, 16'sd900, 16'sd300});
                    count = 1;
                end
                30: begin
                    fc.entries.push_back({16'sd76, 16'sd320, -16'sd124, 16'sd300});
                    fc.entries.push_back({16'sd924, 16'sd320, 16'sd1124, 16'sd300});
                    count = 2;
                end
                60: begin
                    fc.entries.push_back({-16'sd100, 16'sd320, 16'sd100, 16'sd300});
                    count = 1;
                end
                93: begin
                    repeat (PREFIX_TILE_LINES)
                        fc.entries.push_back(tile_93_entry);
                    count = PREFIX_TILE_LINES;
                end
                default: ;
            endcase
            fc.header[t] = {31'd0, 1'b1, 16'(count), 3'd0, count == 0, backdrop};
            total += count;
        end
        fc.first[TILES] = total;
        mark_exhausted(fc);
        return fc;
    endfunction

    // ========================================================================
    // Link burst frame (own reference)
    // ========================================================================
    // Line k of every round runs from (1024 (2k + 1) - 5, 3067) to
    // (1024 (2k + 1) + 5, 3077) through the corner of columns 2k and 2k + 1
    // between rows 2 and 3. Its crossing lies exactly on the column boundary
    // and counts to column 2k + 1. Each of the 40 tiles takes nine entries in
    // two blocks, so in the last round both pipelines need a link in 20
    // appends in a row.
    localparam int BURST_ROUNDS = 9;
    localparam int BURST_LINES  = 10;

    function automatic frame_case link_burst_case();
        frame_case   fc;
        logic [63:0] line;
        int          x[4];
        int          y[4];
        int          column;
        int          row;
        int          count;
        int          total;
        logic [11:0] backdrop;
        fc           = new;
        fc.name      = "link_burst";
        fc.tolerance = TOLERANCE_RESET;
        fc.viewport  = VIEWPORT_RESET;
        fc.overflow  = 1'b0;

        for (int round = 0; round < BURST_ROUNDS; round++) begin
            for (int k = 0; k < BURST_LINES; k++) begin
                x = '{1024 * (2 * k + 1) - 5, 1024 * (2 * k + 1) + 5, 0, 0};
                y = '{3067, 3077, 0, 0};
                fc.beats.push_back(segment_beat(OP_LINE, x, y));
            end
        end
        fc.beats.push_back({OP_END_FRAME, 140'd0});

        // Row 3 carries nine crossings in every odd column below 20.
        total = 0;
        for (int t = 0; t < TILES; t++) begin
            column = t % 30;
            row    = t / 30;
            count  = 0;
            if ((row == 2 || row == 3) && column < 2 * BURST_LINES) begin
                line = {16'(3077), 16'(1024 * (column | 1) + 5), 16'(3067), 16'(1024 * (column | 1) - 5)};
                repeat (BURST_ROUNDS)
                    fc.entries.push_back(tile_entry(line, column, row));
                count = BURST_ROUNDS;
            end
            backdrop = 12'd0;
            if (row == 3)
                backdrop = 12'(BURST_ROUNDS * ((column < 2 * BURST_LINES) ? column / 2 : BURST_LINES));
            fc.first[t]  = total;
            fc.header[t] = {31'd0, 1'b0, 16'(count), 3'd0, count == 0, backdrop};
            total += count;
        end
        fc.first[TILES] = total;
        mark_exhausted(fc);
        return fc;
    endfunction

endpackage
