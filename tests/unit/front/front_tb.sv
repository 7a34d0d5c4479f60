// ============================================================================
// front_tb.sv : segment_input and affine_transform against a point model
// ============================================================================
module front_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam int FRAMES          = 6;
    localparam int BEATS_PER_FRAME = 1500;

    int seed = 1;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         seg_valid = 1'b0;
    logic [143:0] seg_data = '0;
    logic         seg_ready;
    logic         accept_enable = 1'b0;
    logic         point_valid;
    logic [15:0]  point_x;
    logic [15:0]  point_y;
    logic         point_last;
    logic [1:0]   point_kind;
    logic         transform_load;
    logic [95:0]  transform_coeff;
    logic         point_ready;
    logic         end_of_frame;
    logic         input_idle;
    logic         transform_reset = 1'b0;
    logic         curve_valid;
    logic [1:0]   curve_kind;
    logic [127:0] curve_points;
    logic         curve_ready = 1'b0;
    logic         transform_idle;

    always #5 clk = ~clk;

    segment_input u_segment_input (.*);
    affine_transform u_affine_transform (.*);

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [1:0]   kind;
        logic [127:0] points;
    } curve_t;

    curve_t      expected [$];
    logic [15:0] model_a;
    logic [15:0] model_b;
    logic [15:0] model_c;
    logic [15:0] model_d;
    logic [15:0] model_tx;
    logic [15:0] model_ty;
    int          errors = 0;
    int          curves_checked = 0;
    int          saturated_coords = 0;
    int          plain_coords = 0;
    int          frame_points = 0;
    int          points_sent = 0;
    int          ends_seen = 0;

    function automatic logic [15:0] transform_coord(logic [15:0] m0, logic [15:0] v0, logic [15:0] m1,
                                                    logic [15:0] v1, logic [15:0] offset);
        longint sum;
        sum = longint'($signed(m0)) * longint'($signed(v0)) + longint'($signed(m1)) * longint'($signed(v1))
            + longint'($signed(offset)) * 4096 + 2048;
        sum = sum >>> 12;
        if (sum > 32767) begin
            saturated_coords++;
            return 16'h7fff;
        end
        if (sum < -32768) begin
            saturated_coords++;
            return 16'h8000;
        end
        plain_coords++;
        return sum[15:0];
    endfunction

    task automatic model_identity();
        model_a  = 16'h1000;
        model_b  = 16'h0000;
        model_c  = 16'h0000;
        model_d  = 16'h1000;
        model_tx = 16'h0000;
        model_ty = 16'h0000;
    endtask

    task automatic model_beat(logic [143:0] beat);
        curve_t curve;
        int     kind;
        kind = 0;
        case (beat[143:140])
            4'd1: kind = 1;
            4'd2: kind = 2;
            4'd3: kind = 3;
            4'd4: begin
                model_a  = beat[15:0];
                model_b  = beat[31:16];
                model_c  = beat[47:32];
                model_d  = beat[63:48];
                model_tx = beat[79:64];
                model_ty = beat[95:80];
            end
            default: ;
        endcase
        if (kind != 0) begin
            curve.kind   = 2'(kind);
            curve.points = '0;
            for (int p = 0; p <= kind; p++) begin
                logic [15:0] x;
                logic [15:0] y;
                x = beat[32*p +: 16];
                y = beat[32*p + 16 +: 16];
                curve.points[32*p +: 16]      = transform_coord(model_a, x, model_b, y, model_tx);
                curve.points[32*p + 16 +: 16] = transform_coord(model_c, x, model_d, y, model_ty);
            end
            expected.push_back(curve);
            frame_points += kind + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // style 0: point, 1: coefficient, 2: offset
    function automatic logic [15:0] random_value(int style);
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 12) begin
            case ($urandom_range(0, 5))
                0: return 16'h7fff;
                1: return 16'h8000;
                2: return 16'h0000;
                3: return 16'hffff;
                4: return 16'h8001;
                default: return 16'h1000;
            endcase
        end
        if (pick < 55) begin
            case (style)
                0: return 16'($urandom_range(0, 8191)) - 16'd4096;
                1: return 16'h1000 + 16'($urandom_range(0, 1023)) - 16'd512;
                default: return 16'($urandom_range(0, 2047)) - 16'd1024;
            endcase
        end
        if (pick < 80 && style == 1) begin
            return 16'($urandom_range(0, 8191)) - 16'd4096;
        end
        return 16'($urandom());
    endfunction

    function automatic logic [143:0] random_beat();
        logic [143:0] beat;
        int           pick;
        beat = 144'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
        pick = $urandom_range(0, 99);
        if (pick < 70) begin
            beat[143:140] = 4'($urandom_range(1, 3));
            for (int i = 0; i < 8; i++) begin
                beat[16*i +: 16] = random_value(0);
            end
        end else if (pick < 85) begin
            beat[143:140] = 4'd4;
            for (int i = 0; i < 6; i++) begin
                beat[16*i +: 16] = random_value(i < 4 ? 1 : 2);
            end
        end else begin
            case ($urandom_range(0, 3))
                0: beat[143:140] = 4'd0;
                1: beat[143:140] = 4'd6;
                2: beat[143:140] = 4'd15;
                default: beat[143:140] = 4'($urandom_range(7, 14));
            endcase
        end
        return beat;
    endfunction

    // Inputs change on the falling edge, so seg_ready is stable when read.
    task automatic send_beat(logic [143:0] beat);
        logic accepted;
        while ($urandom_range(0, 99) < 20) begin
            @(negedge clk);
        end
        seg_valid = 1'b1;
        seg_data  = beat;
        do begin
            accepted = seg_ready;
            @(negedge clk);
        end while (!accepted);
        model_beat(beat);
        seg_valid = 1'b0;
        seg_data  = 144'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------
    int ready_percent = 70;

    always @(posedge clk) begin
        curve_ready <= ($urandom_range(0, 99) < ready_percent);
    end

    always @(posedge clk) begin
        if (rst_n && curve_valid && curve_ready) begin
            if (expected.size() == 0) begin
                $display("ERROR: unexpected curve %h", curve_points);
                errors++;
            end else begin
                curve_t want;
                want = expected.pop_front();
                if (want.kind != curve_kind || want.points != curve_points) begin
                    if (errors < 10) begin
                        $display("ERROR: curve %0d kind %0d points %h, expected kind %0d points %h",
                                 curves_checked, curve_kind, curve_points, want.kind, want.points);
                    end
                    errors++;
                end
                curves_checked++;
            end
        end
        if (rst_n && point_valid && point_ready) begin
            points_sent++;
        end
        if (rst_n && end_of_frame) begin
            ends_seen++;
            if (points_sent != frame_points) begin
                $display("ERROR: end_of_frame after %0d of %0d points", points_sent, frame_points);
                errors++;
            end
        end
        if (rst_n && transform_load && point_valid && !point_ready) begin
            $display("ERROR: transform_load with a point waiting");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        model_identity();

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (seg_ready) begin
            $display("ERROR: seg_ready high before BINNING");
            errors++;
        end

        for (int frame = 0; frame < FRAMES; frame++) begin
            logic [143:0] end_beat;

            ready_percent = (frame % 3 == 0) ? 100 : (frame % 3 == 1) ? 70 : 25;

            // CONFIG: identity transform
            transform_reset = 1'b1;
            @(negedge clk);
            transform_reset = 1'b0;
            model_identity();
            frame_points = 0;
            points_sent  = 0;
            accept_enable = 1'b1;

            for (int beat = 0; beat < BEATS_PER_FRAME; beat++) begin
                send_beat(random_beat());
            end
            end_beat = random_beat();
            end_beat[143:140] = 4'd5;
            send_beat(end_beat);

            // beats after END_FRAME must wait for the next frame
            seg_valid = 1'b1;
            seg_data  = random_beat();
            repeat (20) begin
                @(negedge clk);
                if (seg_ready) begin
                    $display("ERROR: seg_ready high after END_FRAME");
                    errors++;
                end
            end
            seg_valid = 1'b0;

            wait (ends_seen == frame + 1);
            @(negedge clk);
            accept_enable = 1'b0;

            // drain
            repeat (200) @(negedge clk);
            if (!input_idle || !transform_idle || expected.size() != 0) begin
                $display("ERROR: not idle after frame %0d (input %0b transform %0b, %0d curves left)",
                         frame, input_idle, transform_idle, expected.size());
                errors++;
            end
        end

        if (ends_seen != FRAMES) begin
            $display("ERROR: %0d end_of_frame pulses for %0d frames", ends_seen, FRAMES);
            errors++;
        end
        if (saturated_coords < 1000 || plain_coords < 1000) begin
            $display("ERROR: too few saturated (%0d) or plain (%0d) coordinates", saturated_coords, plain_coords);
            errors++;
        end

        $display("front_tb seed %0d: %0d curves checked, %0d plain and %0d saturated coordinates, %0d errors",
                 seed, curves_checked, plain_coords, saturated_coords, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
