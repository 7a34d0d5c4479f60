// ============================================================================
// erodium_bin_tb.sv : self-checking top-level testbench of erodium_bin
// ============================================================================
`timescale 1ns/1ps

module erodium_bin_tb;

    import erodium_bin_bench_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         gclk          = 1'b0;
    logic         fclk          = 1'b0;
    logic         grst_n        = 1'b1;
    logic         frst_n        = 1'b1;
    logic         test_mode     = 1'b0;
    logic         scan_en       = 1'b0;
    logic [7:0]   scan_in       = '0;
    logic [7:0]   scan_out;
    logic         seg_valid     = 1'b0;
    logic         seg_ready;
    logic [143:0] seg_data      = '0;
    logic         rd_req_valid  = 1'b0;
    logic         rd_req_ready;
    logic [8:0]   rd_req_tile   = '0;
    logic         rd_data_valid;
    logic         rd_data_ready = 1'b0;
    logic [63:0]  rd_data;
    logic         rd_data_last;
    logic         ahb_hsel      = 1'b0;
    logic [11:0]  ahb_haddr     = '0;
    logic [1:0]   ahb_htrans    = '0;
    logic         ahb_hwrite    = 1'b0;
    logic [2:0]   ahb_hsize     = 3'd2;
    logic [31:0]  ahb_hwdata    = '0;
    logic         ahb_hready    = 1'b1;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         done;
    logic         irq;

    erodium_bin dut (
        .gclk          (gclk),
        .grst_n        (grst_n),
        .fclk          (fclk),
        .frst_n        (frst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .seg_valid     (seg_valid),
        .seg_ready     (seg_ready),
        .seg_data      (seg_data),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_tile   (rd_req_tile),
        .rd_data_valid (rd_data_valid),
        .rd_data_ready (rd_data_ready),
        .rd_data       (rd_data),
        .rd_data_last  (rd_data_last),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .done          (done),
        .irq           (irq)
    );

    // ========================================================================
    // Input drivers
    // ========================================================================
    // The sequences write these copies, and only the processes below write the
    // design's inputs. Verilator orders combinational logic after its known
    // writers, and a class method is not one of them.
    logic         grst_n_drive        = 1'b1;
    logic         frst_n_drive        = 1'b1;
    logic         test_mode_drive     = 1'b0;
    logic         seg_valid_drive     = 1'b0;
    logic [143:0] seg_data_drive      = '0;
    logic         rd_req_valid_drive  = 1'b0;
    logic [8:0]   rd_req_tile_drive   = '0;
    logic         rd_data_ready_drive = 1'b0;
    logic         ahb_hsel_drive      = 1'b0;
    logic [11:0]  ahb_haddr_drive     = '0;
    logic [1:0]   ahb_htrans_drive    = '0;
    logic         ahb_hwrite_drive    = 1'b0;
    logic [2:0]   ahb_hsize_drive     = 3'd2;
    logic [31:0]  ahb_hwdata_drive    = '0;
    logic         ahb_hready_drive    = 1'b1;

    initial forever begin
        grst_n    = grst_n_drive;
        frst_n    = frst_n_drive;
        test_mode = test_mode_drive;
        @(grst_n_drive or frst_n_drive or test_mode_drive);
    end

    initial forever begin
        seg_valid = seg_valid_drive;
        seg_data  = seg_data_drive;
        @(seg_valid_drive or seg_data_drive);
    end

    initial forever begin
        rd_req_valid  = rd_req_valid_drive;
        rd_req_tile   = rd_req_tile_drive;
        rd_data_ready = rd_data_ready_drive;
        @(rd_req_valid_drive or rd_req_tile_drive or rd_data_ready_drive);
    end

    initial forever begin
        ahb_hsel   = ahb_hsel_drive;
        ahb_haddr  = ahb_haddr_drive;
        ahb_htrans = ahb_htrans_drive;
        ahb_hwrite = ahb_hwrite_drive;
        ahb_hsize  = ahb_hsize_drive;
        ahb_hwdata = ahb_hwdata_drive;
        ahb_hready = ahb_hready_drive;
        @(ahb_hsel_drive or ahb_haddr_drive or ahb_htrans_drive or ahb_hwrite_drive or
          ahb_hsize_drive or ahb_hwdata_drive or ahb_hready_drive);
    end

    // ========================================================================
    // Clocks
    // ========================================================================
    real gclk_period = 8.695;

    initial begin
        if (!$value$plusargs("period_ns=%f", gclk_period))
            gclk_period = 8.695;
        forever begin
            #(gclk_period / 2.0);
            gclk = ~gclk;
        end
    end

    // The fabric clock starts off the graphics edges and drifts against them.
    initial begin
        #(3.1);
        forever begin
            #(FCLK_PERIOD / 2.0);
            fclk = ~fclk;
        end
    end

    // ========================================================================
    // Failure reporting
    // ========================================================================
    string test_name   = "workload";
    int    fail_count  = 0;
    int    check_count = 0;

    task automatic finish_bench();
        if (fail_count == 0 && check_count > 0)
            $display("BENCH PASS");
        else if (fail_count == 0)
            $display("BENCH FAIL: test %s made no check", test_name);
        else
            $display("BENCH FAIL: test %s, %0d failed checks", test_name, fail_count);
        $finish;
    endtask

    function automatic void fail(string message);
        fail_count++;
        if (fail_count <= 40)
            $display("BENCH FAIL: [%0.1f ns] %s", $realtime, message);
    endfunction

    function automatic void pass_check();
        check_count++;
    endfunction

    function automatic void expect_equal(string what, logic [63:0] expected, logic [63:0] seen);
        if (expected !== seen)
            fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, seen));
        else
            pass_check();
    endfunction

    // Stop early once the log is full, because later failures usually follow
    // from the first ones.
    always @(posedge gclk)
        if (fail_count > 40)
            finish_bench();

    // ========================================================================
    // Watchdog
    // ========================================================================
    real watchdog_ns = 4000000.0;

    initial begin
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
    end

    // ========================================================================
    // Port monitor, graphics side (sampled at the rising edge)
    // ========================================================================
    bit          monitor_on         = 1'b0;
    int          gcycle             = 0;
    int          seg_accepts        = 0;
    bit          end_of_frame_taken = 1'b0;
    int          clear_age          = 1 << 20;
    int          request_accepts    = 0;
    int          answers_done       = 0;
    bit          answer_open        = 1'b0;
    int          answer_tile        = 0;
    int          answer_age         = 0;
    bit          answer_ready_always = 1'b0;
    bit          word_held          = 1'b0;
    logic [63:0] held_data;
    logic        held_last;
    logic [63:0] answer_words[$];
    logic [63:0] completed_words[$];
    bit          frame_closed       = 1'b0;
    int          closed_age         = 0;
    bit          accepted_outside   = 1'b0;
    bit          ready_without_done = 1'b0;
    logic        done_previous      = 1'b0;
    int          frames_done        = 0;
    int          done_rise_cycle    = 0;
    bit          binning_seen       = 1'b0;
    int          fabric_reset_age   = 0;
    int          mark_accept        = 0;
    int          mark_accept_cycle  = 0;
    int          end_frame_cycle    = 0;

    always @(posedge gclk) begin
        gcycle++;
        if (monitor_on) begin
            if (!grst_n) begin
                if (seg_ready)
                    fail("seg_ready high while grst_n is low");
                if (rd_req_ready)
                    fail("rd_req_ready high while grst_n is low");
                if (rd_data_valid)
                    fail("rd_data_valid high while grst_n is low");
                if (done)
                    fail("done high while grst_n is low");
                if (irq)
                    fail("irq high while grst_n is low");
                end_of_frame_taken = 1'b0;
                clear_age          = 0;
                answer_open        = 1'b0;
                word_held          = 1'b0;
                frame_closed       = 1'b0;
                accepted_outside   = 1'b0;
                ready_without_done = 1'b0;
                frames_done        = 0;
                binning_seen       = 1'b0;
            end else begin
                monitor_segment_port();
                monitor_read_port();
                monitor_done();
                clear_age++;
            end
        end
        fabric_reset_age = frst_n ? 0 : fabric_reset_age + 1;
        done_previous = done;
    end

    // Segment stream: nothing is accepted during CLEAR or between END_FRAME
    // and the release of that frame.
    function automatic void monitor_segment_port();
        if (seg_ready && clear_age < CLEAR_CYCLES)
            fail($sformatf("seg_ready high %0d cycles after a reset or release, the tile table clear takes %0d",
                           clear_age, CLEAR_CYCLES));
        if (seg_ready && end_of_frame_taken)
            fail("seg_ready high after END_FRAME was accepted and before the frame was released");

        // The configuration copy never commits while the fabric domain is in
        // reset, so the first seg_ready of a frame cannot rise deep inside one.
        if (seg_ready && !binning_seen) begin
            binning_seen = 1'b1;
            if (fabric_reset_age > 4)
                fail($sformatf("seg_ready rose with frst_n low for %0d cycles: configuration committed during a fabric reset",
                               fabric_reset_age));
        end
        if (seg_valid && seg_ready) begin
            seg_accepts++;
            if (seg_accepts == mark_accept)
                mark_accept_cycle = gcycle;
            if (seg_data[143:140] == OP_END_FRAME) begin
                end_of_frame_taken = 1'b1;
                end_frame_cycle    = gcycle;
            end
        end
    endfunction

    // Read port: header in cycle 5 exactly, words hold while stalled, no word
    // outside an answer, no request accepted during an answer or outside READOUT.
    function automatic void monitor_read_port();
        if (accepted_outside && !done)
            fail("a read request was accepted while done was low (outside READOUT)");
        accepted_outside = 1'b0;

        if (rd_req_ready && !done) begin
            if (ready_without_done)
                fail("rd_req_ready high for two cycles with done low (outside READOUT)");
            ready_without_done = 1'b1;
        end else begin
            ready_without_done = 1'b0;
        end

        if (frame_closed) begin
            closed_age++;
            if (rd_req_ready)
                fail("rd_req_ready high after the release request was accepted");
            if (done && closed_age > 4)
                fail($sformatf("done still high %0d cycles after the release request was accepted", closed_age));
        end

        if (answer_open) begin
            answer_age++;
            if (rd_req_ready)
                fail($sformatf("rd_req_ready high in cycle %0d of the answer for tile %0d, before its last word was taken",
                               answer_age, answer_tile));
            if (answer_age < HEADER_CYCLE && rd_data_valid)
                fail($sformatf("rd_data_valid in cycle %0d after acceptance of tile %0d, expected the header in cycle %0d",
                               answer_age, answer_tile, HEADER_CYCLE));
            if (answer_age == HEADER_CYCLE) begin
                if (!rd_data_valid)
                    fail($sformatf("no header in cycle %0d after acceptance of tile %0d (rd_data_valid low)",
                                   HEADER_CYCLE, answer_tile));
                else
                    pass_check();
            end
            if (word_held && (!rd_data_valid || rd_data !== held_data || rd_data_last !== held_last))
                fail($sformatf("tile %0d: word changed while rd_data_ready was low: expected valid, 0x%016h, last %0d, got valid %0d, 0x%016h, last %0d",
                               answer_tile, held_data, held_last, rd_data_valid, rd_data, rd_data_last));
            if (answer_age > HEADER_CYCLE && answer_ready_always && !rd_data_valid)
                fail($sformatf("tile %0d: no word in cycle %0d although rd_data_ready stayed high since the header",
                               answer_tile, answer_age));
            if (answer_age >= HEADER_CYCLE && !rd_data_ready)
                answer_ready_always = 1'b0;
            word_held = rd_data_valid && !rd_data_ready;
            held_data = rd_data;
            held_last = rd_data_last;
            if (rd_data_valid && rd_data_ready) begin
                answer_words.push_back(rd_data);
                if (rd_data_last) begin
                    answer_open     = 1'b0;
                    word_held       = 1'b0;
                    completed_words = answer_words;
                    answers_done++;
                end
            end
        end else if (rd_data_valid) begin
            fail($sformatf("rd_data_valid high with no answer in progress (data 0x%016h)", rd_data));
        end

        if (rd_req_valid && rd_req_ready) begin
            request_accepts++;
            if (!done)
                accepted_outside = 1'b1;
            if (rd_req_tile == 9'(RELEASE_TILE)) begin
                frame_closed       = 1'b1;
                closed_age         = 0;
                binning_seen       = 1'b0;
                end_of_frame_taken = 1'b0;
                clear_age          = 0;
            end else begin
                answer_open         = 1'b1;
                answer_tile         = rd_req_tile;
                answer_age          = 0;
                answer_ready_always = 1'b1;
                word_held           = 1'b0;
                answer_words.delete();
            end
        end
    endfunction

    function automatic void monitor_done();
        if (done && !done_previous) begin
            frames_done++;
            done_rise_cycle = gcycle;
            if (!end_of_frame_taken)
                fail("done rose without an END_FRAME beat accepted in this frame");
        end
        if (!done && done_previous && !frame_closed)
            fail("done fell without a release request");
        if (!done)
            frame_closed = 1'b0;
    endfunction

    // ========================================================================
    // Port monitor, fabric side
    // ========================================================================
    bit fabric_monitor_on    = 1'b0;
    int fabric_edges         = 0;
    int graphics_reset_edges = 0;

    always @(posedge fclk) begin
        fabric_edges         = frst_n ? fabric_edges + 1 : 0;
        graphics_reset_edges = grst_n ? 0 : graphics_reset_edges + 1;
        if (fabric_monitor_on) begin
            if (ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout low, expected 1 in every cycle");
            if (ahb_hresp !== 1'b0)
                fail("ahb_hresp high, expected OKAY in every cycle");
        end
    end

    // ========================================================================
    // Sequences
    // ========================================================================
    // The sequences live in a class so that Verilator compiles each task
    // once instead of inlining it at every call.
    class bench_sequences;

        // ====================================================================
        // Cycle waits
        // ====================================================================
        task automatic gcycles(input int count);
            repeat (count) @(negedge gclk);
        endtask

        task automatic fcycles(input int count);
            repeat (count) @(negedge fclk);
        endtask

        // ====================================================================
        // AHB-Lite master (drives at the falling edge, samples at the falling edge)
        // ====================================================================
        task automatic ahb_address(input logic [11:0] address, input bit write, input logic [2:0] size);
            ahb_hsel_drive   = 1'b1;
            ahb_htrans_drive = 2'b10;
            ahb_haddr_drive  = address;
            ahb_hwrite_drive = write;
            ahb_hsize_drive  = size;
            ahb_hready_drive = 1'b1;
        endtask

        task automatic ahb_idle();
            ahb_hsel_drive   = 1'b0;
            ahb_htrans_drive = 2'b00;
            ahb_hwrite_drive = 1'b0;
        endtask

        task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
            @(negedge fclk);
            ahb_address(address, 1'b1, size);
            @(negedge fclk);
            ahb_idle();
            ahb_hwdata_drive = data;
            @(negedge fclk);
        endtask

        task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
            @(negedge fclk);
            ahb_address(address, 1'b0, 3'd2);
            @(negedge fclk);
            ahb_idle();
            data = ahb_hrdata;
        endtask

        // Back-to-back transfers, the first address phase driven at once, so
        // call it at a falling edge. ahb_hready follows ahb_hreadyout as in a
        // system with this slave alone, and a low ahb_hreadyout holds the data
        // phase and the next address phase.
        task automatic ahb_pipeline(input logic [11:0] address[$], input bit write[$], input logic [31:0] write_data[$],
                                    output logic [31:0] read_data[$]);
            int waits;
            read_data.delete();
            ahb_address(address[0], write[0], 3'd2);
            for (int i = 0; i < address.size(); i++) begin
                @(negedge fclk);
                if (i + 1 < address.size())
                    ahb_address(address[i + 1], write[i + 1], 3'd2);
                else
                    ahb_idle();
                if (write[i])
                    ahb_hwdata_drive = write_data[i];
                waits = 0;
                while (ahb_hreadyout !== 1'b1 && waits < 16) begin
                    ahb_hready_drive = 1'b0;
                    @(negedge fclk);
                    waits++;
                end
                ahb_hready_drive = 1'b1;
                if (ahb_hreadyout !== 1'b1)
                    fail($sformatf("AHB 0x%03h: transfer still held with ahb_hreadyout low after %0d cycles", address[i], waits));
                read_data.push_back(write[i] ? 32'd0 : ahb_hrdata);
            end
        endtask

        task automatic ahb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
            logic [31:0] data;
            ahb_read(address, data);
            expect_equal($sformatf("%s (AHB 0x%03h)", what, address), expected & mask, data & mask);
        endtask

        task automatic program_config(input logic [31:0] tolerance, input logic [31:0] viewport);
            ahb_write(REG_TOLERANCE, tolerance);
            ahb_write(REG_VIEWPORT, viewport);
        endtask

        // Status values reach the fabric through a continuous snapshot, so a
        // check waits for the snapshot to catch up first.
        task automatic settle_status();
            fcycles(24);
        endtask

        task automatic check_status(input int phase, input bit overflow, input bit pend_done, input bit pend_overflow, input string what);
            logic [31:0] expected;
            expected = STATUS_MASK & {22'd0, pend_overflow, pend_done, 3'd0, overflow, (phase == PHASE_READOUT) ? 1'b1 : 1'b0, 3'(phase)};
            settle_status();
            ahb_check(REG_STATUS, STATUS_MASK, expected, $sformatf("STATUS %s", what));
        endtask

        // ====================================================================
        // Vector files
        // ====================================================================
        logic [143:0] file_beats   [MAX_BEATS];
        logic [63:0]  file_headers [TILES];
        logic [63:0]  file_entries [MAX_ENTRIES];
        logic [31:0]  file_config  [2];

        string case_directory = "tests/cases";

        function automatic bit file_present(string path);
            int fd;
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail($sformatf("vector file %s cannot be opened", path));
                return 1'b0;
            end
            $fclose(fd);
            return 1'b1;
        endfunction

        function automatic frame_case load_case(string name);
            frame_case fc;
            string     base;
            int        total;
            bit        found_end;
            fc      = new;
            fc.name = name;
            base    = {case_directory, "/", name};
            if (!file_present({base, ".seg"}) || !file_present({base, ".cfg"}) ||
                !file_present({base, ".hdr"}) || !file_present({base, ".ent"}))
                return null;

            foreach (file_beats[i])
                file_beats[i] = '1;
            foreach (file_headers[i])
                file_headers[i] = '1;
            foreach (file_entries[i])
                file_entries[i] = '1;
            file_config[0] = '1;
            file_config[1] = '1;
            $readmemh({base, ".seg"}, file_beats);
            $readmemh({base, ".cfg"}, file_config);
            $readmemh({base, ".hdr"}, file_headers);

            found_end = 1'b0;
            for (int i = 0; i < MAX_BEATS && file_beats[i] !== '1; i++) begin
                if (found_end) begin
                    fail($sformatf("%s.seg: beat %0d follows the END_FRAME beat", name, i));
                    return null;
                end
                fc.beats.push_back(file_beats[i]);
                if (file_beats[i][143:140] == OP_END_FRAME)
                    found_end = 1'b1;
            end
            if (!found_end) begin
                fail($sformatf("%s.seg: no END_FRAME beat", name));
                return null;
            end

            fc.tolerance = file_config[0];
            fc.viewport  = file_config[1];
            if (fc.tolerance === '1 || fc.viewport === '1) begin
                fail($sformatf("%s.cfg: two words expected", name));
                return null;
            end

            total = 0;
            for (int t = 0; t < TILES; t++) begin
                if (file_headers[t] === '1) begin
                    fail($sformatf("%s.hdr: %0d lines, expected %0d", name, t, TILES));
                    return null;
                end
                fc.header[t] = file_headers[t];
                fc.first[t]  = total;
                total += int'(file_headers[t][31:16]);
                if (file_headers[t][12] != (file_headers[t][31:16] == 0)) begin
                    fail($sformatf("%s.hdr: tile %0d empty flag disagrees with its count", name, t));
                    return null;
                end
            end
            fc.first[TILES] = total;
            fc.overflow     = file_headers[0][32];
            mark_exhausted(fc);
            if (total > MAX_ENTRIES) begin
                fail($sformatf("%s.hdr: %0d entries, more than the bench holds", name, total));
                return null;
            end

            $readmemh({base, ".ent"}, file_entries);
            for (int i = 0; i < total; i++) begin
                if (file_entries[i] === '1) begin
                    fail($sformatf("%s.ent: %0d entries, the headers count %0d", name, i, total));
                    return null;
                end
                fc.entries.push_back(file_entries[i]);
            end
            if (total == 0 && file_entries[0] === 64'd0)
                file_entries[0] = '1;
            if (total < MAX_ENTRIES && file_entries[total] !== '1) begin
                fail($sformatf("%s.ent: more entries than the headers count (%0d)", name, total));
                return null;
            end
            if ((fc.exhausted[0] || fc.exhausted[1]) && !fc.overflow) begin
                fail($sformatf("%s.hdr: blocks run out but no overflow is expected", name));
                return null;
            end
            $display("case %s: %0d beats, %0d entries, tolerance 0x%0h, viewport 0x%0h, overflow %0d, blocks %0d/%0d",
                     name, fc.beats.size(), total, fc.tolerance, fc.viewport, fc.overflow,
                     blocks_needed(fc, 0), blocks_needed(fc, 1));
            return fc;
        endfunction

        // ====================================================================
        // Segment stream driver
        // ====================================================================
        // A beat, once offered, is held until accepted, so gaps fall only between beats.
        bit stream_abort    = 1'b0;
        int stream_gap_pct  = 25;
        int stream_offer_cycle;

        int stream_index    = 0;

        task automatic stream_frame(frame_case fc, input int first_beat = 0, input int stop_beat = -1);
            int base;
            int stop;
            stop = (stop_beat < 0) ? fc.beats.size() : stop_beat;
            base = seg_accepts;
            stream_index = first_beat;
            stream_offer_cycle = gcycle;
            while (!stream_abort) begin
                stream_index = first_beat + (seg_accepts - base);
                if (stream_index >= stop) begin
                    seg_valid_drive = 1'b0;
                    break;
                end
                if (!seg_valid_drive && $urandom_range(99) < stream_gap_pct) begin
                    seg_valid_drive = 1'b0;
                end else begin
                    seg_valid_drive = 1'b1;
                    seg_data_drive  = fc.beats[stream_index];
                end
                @(negedge gclk);
            end
            if (stream_abort) begin
                seg_valid_drive = 1'b0;
                stream_index    = first_beat + (seg_accepts - base);
            end
        endtask

        // Offers the first beat of a frame without waiting for it to be taken.
        task automatic offer_first_beat(frame_case fc);
            seg_valid_drive = 1'b1;
            seg_data_drive  = fc.beats[0];
        endtask

        task automatic wait_done(input int limit, input string what);
            int waited;
            waited = 0;
            while (!done && waited < limit && !stream_abort) begin
                @(negedge gclk);
                waited++;
            end
            if (stream_abort)
                return;
            if (!done) begin
                fail($sformatf("%s: done did not rise within %0d cycles", what, limit));
            end else begin
                pass_check();
                // lets the monitor see the rise first
                @(negedge gclk);
            end
        endtask

        // Holds the first beat until it is taken or the wait ends.
        task automatic offer_first_beat_for(frame_case fc, input int cycles);
            int base;
            base = seg_accepts;
            offer_first_beat(fc);
            repeat (cycles) begin
                @(negedge gclk);
                if (seg_accepts != base)
                    seg_valid_drive = 1'b0;
            end
        endtask

        // ====================================================================
        // Read port driver
        // ====================================================================
        // ready_mode 0: rd_data_ready always high, 1: high three cycles in four,
        // 2: high one cycle in two, at random.
        int  read_ready_mode = 0;
        bit  read_abort      = 1'b0;
        logic [63:0] tile_answers[TILES][$];
        bit          tile_read   [TILES];

        function automatic logic next_data_ready();
            case (read_ready_mode)
                0:       return 1'b1;
                1:       return $urandom_range(3) != 0;
                default: return $urandom_range(1) != 0;
            endcase
        endfunction

        // Offers a request and returns once it is accepted (1) or after the limit (0).
        task automatic request_tile(input int tile, input int limit, output bit accepted);
            int base;
            int waited;
            base  = request_accepts;
            waited = 0;
            @(negedge gclk);
            rd_req_valid_drive = 1'b1;
            rd_req_tile_drive  = 9'(tile);
            while (request_accepts == base && waited < limit && !read_abort) begin
                @(negedge gclk);
                rd_data_ready_drive = next_data_ready();
                waited++;
            end
            accepted = request_accepts != base;
            if (accepted) begin
                rd_req_valid_drive = 1'b0;
            end else begin
                rd_req_valid_drive = 1'b0;
                if (!read_abort)
                    fail($sformatf("read request for tile %0d not accepted within %0d cycles", tile, limit));
            end
        endtask

        task automatic collect_answer(input int tile, output logic [63:0] words[$]);
            int base;
            int waited;
            base   = answers_done;
            waited = 0;
            while (answers_done == base && waited < 20000 && !read_abort) begin
                rd_data_ready_drive = next_data_ready();
                @(negedge gclk);
                waited++;
            end
            words = completed_words;
            if (answers_done == base && !read_abort) begin
                fail($sformatf("answer for tile %0d not complete after %0d cycles (%0d words so far)",
                               tile, waited, answer_words.size()));
                words.delete();
            end
        endtask

        task automatic read_tile(input int tile, output logic [63:0] words[$]);
            bit accepted;
            words.delete();
            request_tile(tile, 4000, accepted);
            if (accepted)
                collect_answer(tile, words);
        endtask

        task automatic release_frame();
            bit accepted;
            request_tile(RELEASE_TILE, 4000, accepted);
            gcycles(6);
            if (done)
                fail("done still high 6 cycles after the release request was accepted");
            else if (accepted)
                pass_check();
        endtask

        // Header-only answer for the codes between the last tile and the release code.
        task automatic check_invalid_code(input int code);
            logic [63:0] words[$];
            read_tile(code, words);
            if (words.size() != 1) begin
                fail($sformatf("tile code %0d: expected a header-only answer, got %0d words", code, words.size()));
                return;
            end
            expect_equal($sformatf("tile code %0d header invalid flag", code), 1, words[0][13]);
            expect_equal($sformatf("tile code %0d header tile code", code), code, words[0][24:16]);
            expect_equal($sformatf("tile code %0d header reserved bits", code), 0, {words[0][63:25], words[0][15]});
        endtask

        // Reads the listed tiles (in the given order) into tile_answers.
        task automatic read_tiles(input int order[$]);
            logic [63:0] words[$];
            foreach (tile_read[t])
                tile_read[t] = 1'b0;
            foreach (order[k]) begin
                if (read_abort)
                    break;
                read_tile(order[k], words);
                tile_answers[order[k]] = words;
                tile_read[order[k]]    = 1'b1;
            end
        endtask

        function automatic void shuffled_tiles(output int order[$]);
            int swap;
            int j;
            order.delete();
            for (int t = 0; t < TILES; t++)
                order.push_back(t);
            for (int i = TILES - 1; i > 0; i--) begin
                j        = $urandom_range(i);
                swap     = order[i];
                order[i] = order[j];
                order[j] = swap;
            end
        endfunction

        task automatic read_all_tiles();
            int order[$];
            shuffled_tiles(order);
            read_tiles(order);
        endtask

        // ====================================================================
        // Answer checks
        // ====================================================================
        // Returns the number of mismatches; prints them only with report set.
        // With subset set (blocks of the tile's parity exhausted), the list may
        // miss entries of the expected list but holds no other entry.
        function automatic int compare_tile(frame_case fc, int tile, logic [63:0] words[$], bit subset, bit report);
            int                errors;
            int                expected_count;
            int                counts[logic [63:0]];
            logic [63:0]       header;
            string             where;
            errors = 0;
            where  = $sformatf("%s tile %0d", fc.name, tile);
            if (words.size() == 0) begin
                if (report)
                    fail($sformatf("%s: no answer", where));
                return 1;
            end
            header         = words[0];
            expected_count = fc.count(tile);

            if (header[24:16] != 9'(tile) || header[13] || header[15] || header[63:25] != 0) begin
                errors++;
                if (report)
                    fail($sformatf("%s: header 0x%016h, expected tile code %0d, invalid flag 0 and reserved bits 0",
                                   where, header, tile));
            end
            if (header[11:0] != fc.header[tile][11:0]) begin
                errors++;
                if (report)
                    fail($sformatf("%s: backdrop expected %0d, got %0d", where,
                                   $signed(fc.header[tile][11:0]), $signed(header[11:0])));
            end
            if (header[14] != fc.overflow) begin
                errors++;
                if (report)
                    fail($sformatf("%s: header overflow flag expected %0d, got %0d", where, fc.overflow, header[14]));
            end
            if (header[12] != (words.size() == 1)) begin
                errors++;
                if (report)
                    fail($sformatf("%s: header empty flag %0d with %0d entries in the answer", where, header[12], words.size() - 1));
            end
            if (!subset && words.size() - 1 != expected_count) begin
                errors++;
                if (report)
                    fail($sformatf("%s: expected %0d entries, got %0d", where, expected_count, words.size() - 1));
            end
            if (subset && words.size() - 1 > expected_count) begin
                errors++;
                if (report)
                    fail($sformatf("%s: at most %0d entries expected under overflow, got %0d", where, expected_count, words.size() - 1));
            end

            for (int i = fc.first[tile]; i < fc.first[tile + 1]; i++)
                counts[fc.entries[i]]++;
            for (int i = 1; i < words.size(); i++) begin
                if (!counts.exists(words[i]) || counts[words[i]] == 0) begin
                    errors++;
                    if (report)
                        fail($sformatf("%s: entry 0x%016h (word %0d) is not in the expected list", where, words[i], i));
                end else begin
                    counts[words[i]]--;
                end
            end
            if (!subset) begin
                foreach (counts[entry]) begin
                    if (counts[entry] != 0) begin
                        errors++;
                        if (report)
                            fail($sformatf("%s: expected entry 0x%016h missing", where, entry));
                    end
                end
            end
            return errors;
        endfunction

        function automatic int compare_frame(frame_case fc, bit report);
            int errors;
            errors = 0;
            for (int t = 0; t < TILES; t++)
                if (tile_read[t])
                    errors += compare_tile(fc, t, tile_answers[t], fc.exhausted[(t % 30) & 1], report);
            if (report && errors == 0)
                pass_check();
            return errors;
        endfunction

        // Block use follows from the lists: every block but a tail is full, and
        // an exhausted parity has used all 256.
        task automatic check_blocks(frame_case fc);
            int          blocks[2];
            int          count;
            logic [31:0] data;
            blocks = '{0, 0};
            for (int t = 0; t < TILES; t++) begin
                count = tile_answers[t].size() - 1;
                blocks[(t % 30) & 1] += (count + 7) / 8;
            end
            settle_status();
            ahb_read(REG_BLOCKS, data);
            expect_equal($sformatf("%s: BLOCKS even blocks used, counted from the lists read", fc.name), blocks[0], 64'(data[8:0]));
            expect_equal($sformatf("%s: BLOCKS odd blocks used, counted from the lists read", fc.name), blocks[1], 64'(data[24:16]));
            for (int p = 0; p < 2; p++)
                expect_equal($sformatf("%s: %s blocks used, expected from the complete lists", fc.name, p ? "odd" : "even"),
                             fc.exhausted[p] ? 256 : blocks_needed(fc, p), blocks[p]);
        endtask

        // ====================================================================
        // Frame sequences
        // ====================================================================

        task automatic check_frame_end(frame_case fc, input string what);
            check_status(PHASE_READOUT, fc.overflow, 1'b1, fc.overflow, what);
            ahb_check(REG_FRAME_COUNT, '1, frames_done, {what, ": FRAME_COUNT"});
        endtask

        // Streams a frame, waits for done and checks every tile.
        task automatic run_frame(frame_case fc, input bit program_first, input bit release_after = 1'b1);
            if (program_first)
                program_config(fc.tolerance, fc.viewport);
            stream_frame(fc);
            wait_done(400000, fc.name);
            if (!done)
                return;
            check_frame_end(fc, fc.name);
            read_all_tiles();
            void'(compare_frame(fc, 1'b1));
            check_blocks(fc);
            if (release_after)
                release_frame();
        endtask

        // Reads every tile and returns the index of the candidate that matches
        // the frame exactly, or -1 after reporting the mismatches against the
        // first candidate.
        task automatic match_frame(input frame_case candidates[$], input string what, input bit all_tiles, output int found);
            int    order[$];
            string others;
            found = -1;
            if (all_tiles) begin
                shuffled_tiles(order);
            end else begin
                for (int t = 0; t < 30; t++)
                    order.push_back(t);
                for (int r = 1; r < 12; r++)
                    order.push_back(30 * r);
                repeat (6)
                    order.push_back($urandom_range(TILES - 1));
            end
            read_tiles(order);
            foreach (candidates[i]) begin
                if (compare_frame(candidates[i], 1'b0) == 0) begin
                    found = i;
                    break;
                end
            end
            if (found < 0) begin
                $display("%s: the frame matches no allowed configuration, mismatches against %s follow",
                         what, candidates[0].name);
                void'(compare_frame(candidates[0], 1'b1));
                // Both arms of a ?: on strings are evaluated by Verilator,
                // so the second name is read only when it exists.
                others = "";
                if (candidates.size() > 1)
                    others = $sformatf(" or %s", candidates[1].name);
                fail($sformatf("%s: frame does not match %s%s", what, candidates[0].name, others));
            end else begin
                pass_check();
            end
        endtask

        task automatic run_probe(frame_case expected, input string what, input bit all_tiles = 1'b1);
            frame_case candidates[$];
            int        found;
            candidates.push_back(expected);
            stream_frame(expected);
            wait_done(100000, what);
            if (!done)
                return;
            match_frame(candidates, what, all_tiles, found);
            release_frame();
        endtask

        // ====================================================================
        // Resets
        // ====================================================================
        task automatic graphics_reset(input real length_ns);
            grst_n_drive = 1'b0;
            #(length_ns);
            grst_n_drive = 1'b1;
        endtask

        // frst_n is released like HRESETn, just after a rising fclk edge, so a
        // fabric reset runs on to the first edge after its length.
        task automatic fabric_release();
            @(posedge fclk);
            #(RELEASE_DELAY_NS);
            frst_n_drive = 1'b1;
        endtask

        task automatic fabric_reset(input real length_ns);
            frst_n_drive = 1'b0;
            #(length_ns);
            fabric_release();
        endtask

        task automatic both_resets(input real length_ns);
            grst_n_drive = 1'b0;
            frst_n_drive = 1'b0;
            #(length_ns);
            grst_n_drive = 1'b1;
            fabric_release();
        endtask

        task automatic power_on_reset();
            #(1.0);
            grst_n_drive = 1'b0;
            frst_n_drive = 1'b0;
            #(100.0);
            monitor_on        = 1'b1;
            fabric_monitor_on = 1'b1;
            #(100.0 + $urandom_range(20));
            fabric_release();
            #($urandom_range(20));
            grst_n_drive = 1'b1;
            gcycles(4);
        endtask

        task automatic check_register_reset_values(input string what);
            ahb_check(REG_CONTROL, CONTROL_MASK, 32'd0, {what, ": CONTROL reset value"});
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, TOLERANCE_RESET, {what, ": TOLERANCE reset value"});
            ahb_check(REG_VIEWPORT, VIEWPORT_MASK, VIEWPORT_RESET, {what, ": VIEWPORT reset value"});
        endtask

        task automatic check_register_values(input logic [31:0] control, input logic [31:0] tolerance,
                                             input logic [31:0] viewport, input string what);
            ahb_check(REG_CONTROL, CONTROL_MASK, control, {what, ": CONTROL"});
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, tolerance, {what, ": TOLERANCE"});
            ahb_check(REG_VIEWPORT, VIEWPORT_MASK, viewport_stored(viewport), {what, ": VIEWPORT"});
        endtask

        task automatic test_workload();
            frame_case   fc;
            frame_case   curves;
            logic [31:0] lane_steps;
            logic [31:0] lane_cycles;
            logic [31:0] entry_count;
            logic [31:0] entry_cycles;
            int          frame_cycles;
            int          total_entries;
            fc = load_case("workload");
            if (fc == null)
                return;
            stream_gap_pct = 0;
            program_config(fc.tolerance, fc.viewport);
            stream_frame(fc);
            wait_done(400000, fc.name);
            if (!done)
                return;
            frame_cycles = done_rise_cycle - stream_offer_cycle;
            check_frame_end(fc, fc.name);

            // LANE_CYCLES counts the cycles in which all four contexts of the
            // lane are busy and the line queue has a free credit, and LANE_STEPS
            // the SPLIT and EMIT steps taken in them. ENTRY_CYCLES counts the
            // cycles in which both append queues hold an append, and ENTRY_COUNT
            // the appends that both pipelines issue in them.
            ahb_read(REG_LANE_STEPS, lane_steps);
            ahb_read(REG_LANE_CYCLES, lane_cycles);
            ahb_read(REG_ENTRY_COUNT, entry_count);
            ahb_read(REG_ENTRY_CYCLES, entry_cycles);
            $display("LANE_STEPS %0d LANE_CYCLES %0d ENTRY_COUNT %0d ENTRY_CYCLES %0d",
                     lane_steps, lane_cycles, entry_count, entry_cycles);
            if (lane_cycles == 0 || entry_cycles == 0) begin
                fail($sformatf("throughput counters empty: LANE_CYCLES %0d, ENTRY_CYCLES %0d", lane_cycles, entry_cycles));
            end else begin
                $display("FIGURE steps_per_lane_cycle %s", ratio(lane_steps, lane_cycles));
                $display("window of steps_per_lane_cycle: %0d qualifying lane cycles", lane_cycles);
                $display("FIGURE entries_per_cycle %s", ratio(entry_count, entry_cycles));
                $display("window of entries_per_cycle: %0d cycles with both append queues busy", entry_cycles);
            end
            $display("FIGURE cycles %0d", frame_cycles);
            if (lane_cycles < MIN_WINDOW_CYCLES)
                fail($sformatf("steps_per_lane_cycle rests on %0d qualifying lane cycles, fewer than %0d",
                               lane_cycles, MIN_WINDOW_CYCLES));
            else
                pass_check();
            if (entry_cycles < MIN_WINDOW_CYCLES)
                fail($sformatf("entries_per_cycle rests on %0d cycles with both append queues busy, fewer than %0d",
                               entry_cycles, MIN_WINDOW_CYCLES));
            else
                pass_check();
            if (lane_steps > lane_cycles)
                fail($sformatf("LANE_STEPS %0d exceeds LANE_CYCLES %0d (steps count only in qualifying cycles)",
                               lane_steps, lane_cycles));
            if (entry_count > 2 * entry_cycles)
                fail($sformatf("ENTRY_COUNT %0d exceeds two per cycle of ENTRY_CYCLES %0d", entry_count, entry_cycles));
            if (entry_cycles > frame_cycles)
                fail($sformatf("ENTRY_CYCLES %0d exceeds the frame's %0d cycles", entry_cycles, frame_cycles));

            read_all_tiles();
            void'(compare_frame(fc, 1'b1));
            check_blocks(fc);
            total_entries = 0;
            foreach (tile_answers[t])
                total_entries += tile_answers[t].size() - 1;
            if (entry_count > total_entries)
                fail($sformatf("ENTRY_COUNT %0d exceeds the %0d entries written in the frame", entry_count, total_entries));
            else
                pass_check();
            release_frame();

            // counters restart at CONFIG, so a repeated frame counts about the same;
            // the status registers are polled while it runs
            fork
                begin
                    stream_frame(fc);
                    wait_done(400000, fc.name);
                end
                begin
                    wait_beats(1);
                    settle_status();
                    poll_status(2);
                end
            join
            if (!done)
                return;
            settle_status();
            compare_counter(REG_LANE_CYCLES, "LANE_CYCLES", lane_cycles);
            compare_counter(REG_LANE_STEPS, "LANE_STEPS", lane_steps);
            compare_counter(REG_ENTRY_CYCLES, "ENTRY_CYCLES", entry_cycles);
            compare_counter(REG_ENTRY_COUNT, "ENTRY_COUNT", entry_count);
            ahb_check(REG_FRAME_COUNT, '1, 2, "FRAME_COUNT after two workload frames");
            release_frame();

            // curves under four transforms, binned inside the viewport
            curves = load_case("curve_load");
            if (curves == null)
                return;
            run_frame(curves, 1'b1, 1'b0);
            ahb_read(REG_LANE_STEPS, lane_steps);
            ahb_read(REG_LANE_CYCLES, lane_cycles);
            ahb_read(REG_ENTRY_COUNT, entry_count);
            ahb_read(REG_ENTRY_CYCLES, entry_cycles);
            $display("curve_load: LANE_STEPS %0d LANE_CYCLES %0d ENTRY_COUNT %0d ENTRY_CYCLES %0d",
                     lane_steps, lane_cycles, entry_count, entry_cycles);
            release_frame();
        endtask

        // Every read comes from a snapshot at least as new as the one before,
        // so the phase never goes back, counts never fall, a value read later
        // bounds one read earlier, and FRAME_COUNT and the phase agree. The
        // poll starts in BINNING and ends once READOUT and the new FRAME_COUNT
        // have been read.
        localparam int POLL_READS = 7;
        logic [11:0] poll_address [POLL_READS] = '{REG_FRAME_COUNT, REG_STATUS, REG_LANE_STEPS, REG_LANE_CYCLES,
                                                   REG_ENTRY_COUNT, REG_ENTRY_CYCLES, REG_BLOCKS};
        logic [31:0] poll_last [POLL_READS];
        bit          poll_readout_seen;
        bit          poll_counted_seen;

        // Returns 1 once READOUT and the new FRAME_COUNT have been read.
        function automatic bit check_poll(input logic [31:0] value [POLL_READS], input int frame_number);
            logic [31:0] status;
            logic [31:0] frame_count;
            frame_count = value[0];
            status      = value[1];
            if (frame_count < poll_last[0] || frame_count > 32'(frame_number))
                fail($sformatf("status poll: FRAME_COUNT %0d after %0d, expected %0d or %0d",
                               frame_count, poll_last[0], frame_number - 1, frame_number));
            if (poll_readout_seen && frame_count != 32'(frame_number))
                fail($sformatf("status poll: FRAME_COUNT %0d read after phase READOUT, expected %0d", frame_count, frame_number));
            if (frame_count == 32'(frame_number))
                poll_counted_seen = 1'b1;

            if (status[2:0] < poll_last[1][2:0])
                fail($sformatf("status poll: phase %0d read after phase %0d", status[2:0], poll_last[1][2:0]));
            if (status[3] != (status[2:0] == 3'(PHASE_READOUT)))
                fail($sformatf("status poll: STATUS 0x%03h has done %0d with phase %0d", status, status[3], status[2:0]));
            if (poll_counted_seen && status[2:0] != 3'(PHASE_READOUT))
                fail($sformatf("status poll: phase %0d read after FRAME_COUNT reached %0d", status[2:0], frame_number));
            if (status[2:0] == 3'(PHASE_READOUT))
                poll_readout_seen = 1'b1;

            for (int i = 2; i < 6; i++)
                if (value[i] < poll_last[i])
                    fail($sformatf("status poll: counter at 0x%03h fell from %0d to %0d", poll_address[i], poll_last[i], value[i]));
            if (value[2] > value[3])
                fail($sformatf("status poll: LANE_STEPS %0d above the LANE_CYCLES %0d read after it", value[2], value[3]));
            if (value[4] > 2 * value[5])
                fail($sformatf("status poll: ENTRY_COUNT %0d above twice the ENTRY_CYCLES %0d read after it", value[4], value[5]));
            if (value[6][8:0] < poll_last[6][8:0] || value[6][24:16] < poll_last[6][24:16])
                fail($sformatf("status poll: BLOCKS 0x%08h after 0x%08h", value[6], poll_last[6]));
            poll_last = value;
            return poll_readout_seen && poll_counted_seen;
        endfunction

        task automatic poll_status(input int frame_number);
            logic [31:0] value [POLL_READS];
            int          polls;
            bit          complete;
            foreach (poll_last[i])
                poll_last[i] = 0;
            poll_last[0]      = 32'(frame_number - 1);
            poll_last[1]      = 32'(PHASE_BINNING);
            poll_readout_seen = 1'b0;
            poll_counted_seen = 1'b0;
            polls             = 0;
            complete          = 1'b0;
            // The loop ends on the returned flag and not on the class flags,
            // which Verilator 5.046 read back stale after the AHB waits.
            while (polls < 20000 && !complete) begin
                foreach (poll_address[i])
                    ahb_read(poll_address[i], value[i]);
                complete = check_poll(value, frame_number);
                polls++;
            end
            if (!complete)
                fail($sformatf("status poll: READOUT and FRAME_COUNT %0d not seen after %0d polls", frame_number, polls));
            else
                pass_check();
            $display("status poll: %0d polls of frame %0d", polls, frame_number);
        endtask

        task automatic compare_counter(input logic [11:0] address, input string name, input logic [31:0] first_frame);
            logic [31:0] data;
            ahb_read(address, data);
            if (data > first_frame + first_frame / 4 || data + first_frame / 4 < first_frame)
                fail($sformatf("%s of a repeated frame is %0d, expected near the first frame's %0d (cleared at CONFIG)",
                               name, data, first_frame));
            else
                pass_check();
        endtask

        // ====================================================================
        // Test: multi_block
        // ====================================================================
        task automatic test_multi_block();
            frame_case   fc;
            int          long_tiles[$];
            logic [63:0] words[$];
            fc = load_case("multi_block");
            if (fc == null)
                return;
            for (int t = 0; t < TILES; t++)
                if (fc.count(t) > 16)
                    long_tiles.push_back(t);
            if (long_tiles.size() == 0) begin
                fail("multi_block: the case has no tile of three or more blocks");
                return;
            end
            $display("multi_block: %0d tiles of three or more blocks, first is tile %0d with %0d entries",
                     long_tiles.size(), long_tiles[0], fc.count(long_tiles[0]));

            // every word back to back with rd_data_ready high
            read_ready_mode = 0;
            run_frame(fc, 1'b1, 1'b0);
            foreach (long_tiles[i])
                if (tile_answers[long_tiles[i]].size() - 1 != fc.count(long_tiles[i]))
                    fail($sformatf("multi_block tile %0d: last flag after %0d entries, expected after %0d",
                                   long_tiles[i], tile_answers[long_tiles[i]].size() - 1, fc.count(long_tiles[i])));

            // the long tiles again, stalled at random
            read_ready_mode = 2;
            foreach (long_tiles[i]) begin
                read_tile(long_tiles[i], words);
                void'(compare_tile(fc, long_tiles[i], words, 1'b0, 1'b1));
            end
            read_ready_mode = 0;
            release_frame();

            // a second frame reuses the blocks from the start
            read_ready_mode = 1;
            run_frame(fc, 1'b0);
        endtask

        // ====================================================================
        // Test: exhaust
        // ====================================================================
        task automatic test_exhaust();
            frame_case fc;
            frame_case next;
            fc   = load_case("exhaust");
            next = load_case("multi_block");
            if (fc == null || next == null)
                return;
            if (!fc.overflow) begin
                fail("exhaust: the case does not expect an overflow");
                return;
            end
            ahb_write(REG_CONTROL, 32'h2);
            program_config(fc.tolerance, fc.viewport);
            stream_gap_pct = 10;
            stream_frame(fc);
            wait_done(400000, fc.name);
            if (!done)
                return;
            check_status(PHASE_READOUT, 1'b1, 1'b1, 1'b1, "exhaust");
            if (!irq)
                fail("exhaust: irq low with IE_OVF set and the overflow pending");
            else
                pass_check();

            read_ready_mode = 1;
            read_all_tiles();
            void'(compare_frame(fc, 1'b1));
            check_blocks(fc);

            // clearing pend_ovf drops irq while pend_done stays set
            ahb_write(REG_IRQ_CLEAR, 32'h2);
            gcycles(16);
            if (irq)
                fail("exhaust: irq still high 16 cycles after IRQ_CLEAR of pend_ovf");
            else
                pass_check();
            check_status(PHASE_READOUT, 1'b1, 1'b1, 1'b0, "exhaust after IRQ_CLEAR");
            release_frame();

            // the next frame starts clean
            ahb_write(REG_IRQ_CLEAR, 32'h3);
            run_frame(next, 1'b1);
            if (irq)
                fail("exhaust: irq high after a frame without overflow");
            else
                pass_check();
        endtask

        // ====================================================================
        // Test: shapes_edges, deep_pops and the small cases
        // ====================================================================
        task automatic test_single_case(input string name);
            frame_case fc;
            fc = load_case(name);
            if (fc == null)
                return;
            read_ready_mode = 1;
            run_frame(fc, 1'b1);
            stream_gap_pct = 0;
            read_ready_mode = 2;
            run_frame(fc, 1'b0);
        endtask

        task automatic test_registers();
            logic [31:0] data;
            logic [11:0] unmapped [5] = '{12'h01C, 12'h034, 12'h100, 12'h7FC, 12'hFFC};

            // reset values and identity
            ahb_check(REG_ID, '1, ID_VALUE, "ID");
            check_register_reset_values("after power-on reset");
            ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after power-on reset");
            ahb_check(REG_IRQ_CLEAR, '1, 0, "IRQ_CLEAR reads 0");
            ahb_check(REG_BLOCKS, '1, 0, "BLOCKS after power-on reset");
            gcycles(CLEAR_CYCLES + 20);
            check_status(PHASE_WAIT, 1'b0, 1'b0, 1'b0, "idle after reset");
            foreach (unmapped[i])
                ahb_check(unmapped[i], '1, 0, "unmapped address");

            // viewport clamping
            ahb_write(REG_VIEWPORT, 32'h0000_0000);
            ahb_check(REG_VIEWPORT, VIEWPORT_MASK, 32'h0000_0101, "VIEWPORT written 0 (stored as 1 x 1)");
            ahb_write(REG_VIEWPORT, 32'h0000_0F1F);
            ahb_check(REG_VIEWPORT, VIEWPORT_MASK, 32'h0000_0C1E, "VIEWPORT written 31 x 15 (stored as 30 x 12)");
            ahb_write(REG_VIEWPORT, 32'h0000_0D05);
            ahb_check(REG_VIEWPORT, VIEWPORT_MASK, 32'h0000_0C05, "VIEWPORT written 5 x 13");
            ahb_write(REG_VIEWPORT, 32'h0000_0714);
            ahb_check(REG_VIEWPORT, VIEWPORT_MASK, 32'h0000_0714, "VIEWPORT written 20 x 7");

            // writes to read-only and unmapped addresses change nothing
            ahb_write(REG_ID, 32'h1234_5678);
            ahb_check(REG_ID, '1, ID_VALUE, "ID after a write");
            ahb_write(12'h01C, 32'hFFFF_FFFF);
            ahb_check(12'h01C, '1, 0, "unmapped address after a write");
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, TOLERANCE_RESET, "TOLERANCE after unmapped writes");

            // byte and halfword writes act as word writes
            ahb_write(REG_TOLERANCE, 32'h0000_0ABC, 3'd0);
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, 32'h0000_0ABC, "TOLERANCE after a byte-size write");
            ahb_write(REG_TOLERANCE, 32'h0000_0123, 3'd1);
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, 32'h0000_0123, "TOLERANCE after a halfword-size write");

            // transfers that must be ignored: not selected, IDLE, BUSY, and a
            // write whose address phase waits for hready
            @(negedge fclk);
            ahb_address(REG_TOLERANCE, 1'b1, 3'd2);
            ahb_hsel_drive = 1'b0;
            @(negedge fclk);
            ahb_idle();
            ahb_hwdata_drive = 32'h0000_0555;
            @(negedge fclk);
            ahb_address(REG_TOLERANCE, 1'b1, 3'd2);
            ahb_htrans_drive = 2'b00;
            @(negedge fclk);
            ahb_idle();
            ahb_hwdata_drive = 32'h0000_0666;
            @(negedge fclk);
            ahb_address(REG_TOLERANCE, 1'b1, 3'd2);
            ahb_htrans_drive = 2'b01;
            @(negedge fclk);
            ahb_idle();
            ahb_hwdata_drive = 32'h0000_0777;
            @(negedge fclk);
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, 32'h0000_0123, "TOLERANCE after unselected, IDLE and BUSY transfers");

            @(negedge fclk);
            ahb_address(REG_TOLERANCE, 1'b1, 3'd2);
            ahb_hready_drive = 1'b0;
            ahb_hwdata_drive = 32'h0000_0999;
            @(negedge fclk);
            ahb_hready_drive = 1'b1;
            @(negedge fclk);
            ahb_idle();
            ahb_hwdata_drive = 32'h0000_0246;
            @(negedge fclk);
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, 32'h0000_0246, "TOLERANCE after a write held by hready low");

            // back-to-back write and read of one register
            @(negedge fclk);
            ahb_address(REG_TOLERANCE, 1'b1, 3'd2);
            @(negedge fclk);
            ahb_address(REG_TOLERANCE, 1'b0, 3'd2);
            ahb_hwdata_drive = 32'h0000_0357;
            @(negedge fclk);
            ahb_address(REG_CONTROL, 1'b1, 3'd2);
            data = ahb_hrdata;
            expect_equal("TOLERANCE read in the cycle after its write (pipelined)", 32'h357, data & TOLERANCE_MASK);
            @(negedge fclk);
            ahb_address(REG_CONTROL, 1'b0, 3'd2);
            ahb_hwdata_drive = 32'h0000_0003;
            @(negedge fclk);
            ahb_idle();
            data = ahb_hrdata;
            expect_equal("CONTROL read in the cycle after its write (pipelined)", 32'h3, data & CONTROL_MASK);
            @(negedge fclk);
            ahb_write(REG_CONTROL, 32'h0);
            ahb_write(REG_TOLERANCE, TOLERANCE_RESET);
            ahb_write(REG_VIEWPORT, VIEWPORT_RESET);
        endtask

        task automatic test_done_irq(frame_case fc);
            logic [31:0] data;
            int          codes [5] = '{360, 361, 400, 459, 510};
            ahb_write(REG_CONTROL, 32'h1);
            program_config(fc.tolerance, fc.viewport);
            stream_frame(fc);
            wait_done(400000, fc.name);
            if (!done)
                return;
            gcycles(16);
            if (!irq)
                fail("irq low after done with IE_DONE set");
            else
                pass_check();
            check_status(PHASE_READOUT, fc.overflow, 1'b1, fc.overflow, "with IE_DONE");
            ahb_write(REG_IRQ_CLEAR, 32'h1);
            gcycles(16);
            if (irq)
                fail("irq still high 16 cycles after IRQ_CLEAR of pend_done");
            else
                pass_check();
            check_status(PHASE_READOUT, fc.overflow, 1'b0, fc.overflow, "after IRQ_CLEAR");

            // codes past the last tile answer with an invalid header only
            foreach (codes[i])
                check_invalid_code(codes[i]);
            read_all_tiles();
            void'(compare_frame(fc, 1'b1));
            check_blocks(fc);
            release_frame();
            ahb_read(REG_CONTROL, data);
            ahb_write(REG_CONTROL, 32'h0);
        endtask

        task automatic test_cases();
            frame_case fc;
            string     names [2] = '{"small_viewport", "saturate_transform"};
            test_registers();
            fc = load_case("single_line");
            if (fc == null)
                return;
            test_done_irq(fc);
            ahb_check(REG_FRAME_COUNT, '1, 1, "FRAME_COUNT after one frame");
            foreach (names[i]) begin
                fc = load_case(names[i]);
                if (fc == null)
                    return;
                read_ready_mode = i;
                run_frame(fc, 1'b1);
            end
            ahb_check(REG_FRAME_COUNT, '1, 3, "FRAME_COUNT after three frames");
            transform_rate();
        endtask

        // 300 pairs of a one-step LINE and an identity TRANSFORM, offered in
        // every cycle: 2 cycles for each LINE, 1 for each TRANSFORM and 1 for
        // END_FRAME, counted from the first beat to the END_FRAME beat taken.
        task automatic transform_rate();
            frame_case fc;
            int        expected;
            int        taken;
            fc = load_case("transform_rate");
            if (fc == null)
                return;
            expected = 0;
            foreach (fc.beats[i])
                expected += (fc.beats[i][143:140] == OP_LINE) ? 2 : 1;
            program_config(fc.tolerance, fc.viewport);
            stream_gap_pct = 0;
            mark_accept    = seg_accepts + 1;
            read_ready_mode = 0;
            run_frame(fc, 1'b0);
            taken = end_frame_cycle - mark_accept_cycle + 1;
            $display("transform_rate: %0d beats taken in %0d cycles, expected %0d", fc.beats.size(), taken, expected);
            expect_equal("transform_rate: cycles from the first beat to END_FRAME", 64'(expected), 64'(taken));
        endtask

        // ====================================================================
        // Test: append_protocol
        // ====================================================================
        // Cases from the append protocol models, the stale-link pair as two
        // frames in a row, the binner_stall and binner_backpressure cases,
        // then the two saturation frames, a frame that must start from cleared
        // row counters and a cleared OVERFLOW, and last the link burst.
        task automatic test_append_protocol();
            frame_case fc;
            string     names [6] = '{"bypass_distance", "link_stall", "stale_link_a", "stale_link_b", "binner_stall", "binner_backpressure"};
            foreach (names[i]) begin
                fc = load_case(names[i]);
                if (fc == null)
                    return;
                read_ready_mode = i % 3;
                stream_gap_pct  = (names[i] inside {"link_stall", "binner_stall", "binner_backpressure"}) ? 0 : 20;
                run_frame(fc, 1'b1);
            end

            fc = saturate_case();
            ahb_write(REG_IRQ_CLEAR, 32'h3);
            stream_gap_pct  = 0;
            read_ready_mode = 0;
            run_frame(fc, 1'b1);

            fc = prefix_saturate_case();
            ahb_write(REG_IRQ_CLEAR, 32'h3);
            run_frame(fc, 1'b1);

            fc = load_case("single_line");
            if (fc == null)
                return;
            ahb_write(REG_IRQ_CLEAR, 32'h3);
            run_frame(fc, 1'b1);

            test_link_burst();
        endtask

        // ====================================================================
        // Test: release_during_answer
        // ====================================================================
        // While a long answer streams with rd_data_ready at random, a second
        // request or the release is offered. Neither may be taken before the last
        // word, and the answer must be the tile's exact list.
        task automatic request_during_answer(frame_case fc, input int tile, input int second, input int offer_delay);
            logic [63:0] words[$];
            bit          accepted;
            int          base_accepts;
            read_ready_mode = 2;
            request_tile(tile, 4000, accepted);
            if (!accepted)
                return;
            base_accepts = request_accepts;
            gcycles(offer_delay);
            fork
                collect_answer(tile, words);
                begin
                    rd_req_valid_drive = 1'b1;
                    rd_req_tile_drive  = 9'(second);
                end
            join
            if (request_accepts != base_accepts)
                fail($sformatf("request for tile %0d accepted before the last word of tile %0d", second, tile));
            void'(compare_tile(fc, tile, words, 1'b0, 1'b1));
            for (int waited = 0; request_accepts == base_accepts && waited < 200; waited++) begin
                @(negedge gclk);
                rd_data_ready_drive = next_data_ready();
            end
            rd_req_valid_drive = 1'b0;
            if (request_accepts == base_accepts) begin
                fail($sformatf("request for tile %0d not accepted within 200 cycles after the answer for tile %0d", second, tile));
                return;
            end
            if (second != RELEASE_TILE) begin
                collect_answer(second, words);
                if (second < TILES)
                    void'(compare_tile(fc, second, words, 1'b0, 1'b1));
            end
        endtask

        task automatic test_release_during_answer();
            frame_case fc;
            int        longest;
            int        second;
            fc = load_case("multi_block");
            if (fc == null)
                return;
            longest = 0;
            for (int t = 0; t < TILES; t++)
                if (fc.count(t) > fc.count(longest))
                    longest = t;
            $display("release_during_answer: tile %0d with %0d entries", longest, fc.count(longest));
            program_config(fc.tolerance, fc.viewport);
            for (int frame = 0; frame < 3; frame++) begin
                stream_frame(fc);
                wait_done(400000, fc.name);
                if (!done)
                    return;
                for (int i = 0; i < 6; i++) begin
                    second = (i % 3 == 2) ? 360 + $urandom_range(150) : $urandom_range(TILES - 1);
                    request_during_answer(fc, longest, second, $urandom_range(1, fc.count(longest)));
                end
                request_during_answer(fc, longest, RELEASE_TILE, $urandom_range(1, fc.count(longest)) + frame);
                gcycles(8);
                if (done)
                    fail("done still high after the release offered during an answer was accepted");
                else
                    pass_check();
            end
            run_frame(fc, 1'b0);
        endtask

        // ====================================================================
        // Test: config_midframe
        // ====================================================================
        localparam logic [31:0] CONFIG_A_TOLERANCE = 32'd40;
        localparam logic [31:0] CONFIG_A_VIEWPORT  = 32'h0000_0911;
        localparam logic [31:0] CONFIG_B_TOLERANCE = 32'd9;
        localparam logic [31:0] CONFIG_B_VIEWPORT  = 32'h0000_0514;

        task automatic wait_beats(input int count);
            int base;
            base = seg_accepts;
            while (seg_accepts - base < count && !stream_abort)
                @(negedge gclk);
        endtask

        task automatic expect_frame(frame_case expected, input string what);
            frame_case candidates[$];
            int        found;
            wait_done(400000, what);
            if (!done)
                return;
            candidates.push_back(expected);
            match_frame(candidates, what, 1'b1, found);
        endtask

        task automatic test_config_midframe();
            frame_case probe_a;
            frame_case probe_b;
            frame_case probe_reset;
            frame_case vector;
            frame_case other;
            probe_a     = probe_case(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            probe_b     = probe_case(CONFIG_B_TOLERANCE, CONFIG_B_VIEWPORT);
            probe_reset = probe_case(TOLERANCE_RESET, VIEWPORT_RESET);
            stream_gap_pct  = 60;
            read_ready_mode = 1;

            // a write during a frame takes effect at the next one
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            fork
                stream_frame(probe_a);
                begin
                    wait_beats(10);
                    program_config(CONFIG_B_TOLERANCE, CONFIG_B_VIEWPORT);
                end
            join
            expect_frame(probe_a, "frame with a mid-frame configuration write");
            release_frame();
            run_probe(probe_b, "frame after a mid-frame configuration write");

            // fabric reset alone during a frame
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            fork
                stream_frame(probe_a);
                begin
                    wait_beats(12);
                    #($urandom_range(12));
                    fabric_reset(RESET_MINIMUM_NS);
                end
            join
            expect_frame(probe_a, "frame with a fabric reset in mid-frame");
            check_register_reset_values("after a fabric reset in mid-frame");
            release_frame();
            run_probe(probe_reset, "frame after a fabric reset (reset values)");

            // graphics reset alone during a frame, then a frame at the programmed values
            program_config(CONFIG_B_TOLERANCE, CONFIG_B_VIEWPORT);
            fork
                stream_frame(probe_b);
                begin
                    wait_beats(20);
                    gcycles($urandom_range(20));
                    #($urandom_range(8));
                    stream_abort = 1'b1;
                    graphics_reset(RESET_MINIMUM_NS);
                    stream_abort = 1'b0;
                    offer_first_beat(probe_b);
                end
            join
            check_register_values(32'd0, CONFIG_B_TOLERANCE, CONFIG_B_VIEWPORT, "after a graphics reset in mid-frame");
            run_probe(probe_b, "frame after a graphics reset at the programmed values");

            // configuration written long after reset, just before the first beat
            gcycles(3000);
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            run_probe(probe_a, "frame after a late configuration write");

            // the same rule on vector cases
            vector = load_case("shapes_edges");
            other  = load_case("small_viewport");
            if (vector == null || other == null)
                return;
            program_config(vector.tolerance, vector.viewport);
            fork
                stream_frame(vector);
                begin
                    wait_beats(2);
                    program_config(other.tolerance, other.viewport);
                end
            join
            expect_frame(vector, "shapes_edges with a mid-frame configuration write");
            release_frame();
            run_frame(other, 1'b0);
        endtask

        // ====================================================================
        // Test: resets
        // ====================================================================
        task automatic clear_aborts();
            stream_abort = 1'b0;
            read_abort   = 1'b0;
            rd_req_valid_drive = 1'b0;
        endtask

        // Random traffic: part of a frame, or a whole frame and part of its
        // readout, with AHB reads alongside.
        task automatic random_traffic(frame_case fc);
            int order[$];
            if ($urandom_range(2) == 0) begin
                stream_frame(fc);
                wait_done(400000, "random traffic");
                shuffled_tiles(order);
                order = order[0:$urandom_range(20)];
                read_ready_mode = 2;
                fork
                    read_tiles(order);
                    begin
                        logic [31:0] data;
                        ahb_read(REG_STATUS, data);
                    end
                join
            end else begin
                fork
                    stream_frame(fc, 0, $urandom_range(fc.beats.size() - 1));
                    begin
                        logic [31:0] data;
                        repeat ($urandom_range(4))
                            ahb_read(12'($urandom_range(12) * 4), data);
                    end
                join
            end
        endtask

        // The drivers stop when the reset starts.
        task automatic reset_during(input int kind, input real length_ns, input int delay_cycles);
            gcycles(delay_cycles);
            #($urandom_range(9));
            stream_abort = 1'b1;
            read_abort   = 1'b1;
            case (kind)
                0:       graphics_reset(length_ns);
                1:       fabric_reset(length_ns);
                default: both_resets(length_ns);
            endcase
        endtask

        // After a fabric reset alone the graphics frame carries on: finish the
        // open answer, the stream and the frame, and check it.
        task automatic finish_open_frame(frame_case fc);
            logic [63:0] words[$];
            frame_case   candidates[$];
            int          found;
            if (answer_open)
                collect_answer(answer_tile, words);
            if (!done) begin
                if (stream_index == 0 && !seg_valid_drive && !end_of_frame_taken)
                    return;
                if (!end_of_frame_taken)
                    stream_frame(fc, stream_index);
                wait_done(400000, "frame continued after a fabric reset");
                if (!done)
                    return;
            end
            candidates.push_back(fc);
            match_frame(candidates, "frame continued after a fabric reset", 1'b1, found);
            release_frame();
        endtask

        // AHB access in the first cycle after the fabric reset ends. The address
        // phase is held through the reset, so the first edge after the release
        // samples it, and the access must be served.
        task automatic first_cycle_ahb_after_fabric_reset(input bit write, input logic [31:0] value);
            logic [31:0] data;
            @(negedge frst_n_drive);
            @(negedge fclk);
            ahb_address(write ? REG_TOLERANCE : REG_ID, write, 3'd2);
            @(posedge frst_n_drive);
            @(posedge fclk);
            #(1.0);
            ahb_idle();
            ahb_hwdata_drive = value;
            @(negedge fclk);
            data = ahb_hrdata;
            if (write) begin
                @(negedge fclk);
                ahb_read(REG_TOLERANCE, data);
                expect_equal("TOLERANCE written in the first cycle after a fabric reset",
                             value & TOLERANCE_MASK, data & TOLERANCE_MASK);
            end else begin
                expect_equal("ID read in the first cycle after a fabric reset", ID_VALUE, data);
            end

            // a second write, well after the release
            ahb_write(REG_TOLERANCE, value);
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, value, "TOLERANCE written after a fabric reset");
            ahb_write(REG_TOLERANCE, TOLERANCE_RESET);
        endtask

        // rd_data_ready is high for the header and the first entries, then
        // low long enough for the reader to fill its queue, and the reset
        // comes while it is still low.
        task automatic reset_during_stalled_answer(frame_case fc, input int tile);
            bit accepted;
            if (!done) begin
                fail("stalled answer: the frame is not in READOUT");
                return;
            end
            if (fc.count(tile) < 8) begin
                fail($sformatf("stalled answer: tile %0d has %0d entries, at least 8 needed", tile, fc.count(tile)));
                return;
            end
            request_tile(tile, 4000, accepted);
            if (!accepted)
                return;
            rd_data_ready_drive = 1'b1;
            gcycles(HEADER_CYCLE + 1);
            rd_data_ready_drive = 1'b0;
            gcycles(12);
            if (!rd_data_valid || !answer_open)
                fail($sformatf("stalled answer: no word of tile %0d waiting with rd_data_ready low", tile));
            else
                pass_check();
            #($urandom_range(7));
            graphics_reset(RESET_MINIMUM_NS);
            gcycles(4);
            rd_data_ready_drive = 1'b1;
            gcycles(CLEAR_CYCLES + 20);
            check_status(PHASE_WAIT, 1'b0, 1'b0, 1'b0, "after a graphics reset during a stalled answer");
            ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after a graphics reset during a stalled answer");
            run_frame(fc, 1'b0);
        endtask

        // ====================================================================
        // Status copies through a graphics reset
        // ====================================================================
        // A read whose address phase is sampled at the third rising fclk edge
        // after grst_n falls, or later, returns 0. The two edges before it
        // may still return the value from before the reset.
        localparam int STATUS_COPIES = 7;
        logic [11:0] copy_address [STATUS_COPIES] = '{REG_STATUS, REG_FRAME_COUNT, REG_LANE_STEPS, REG_LANE_CYCLES,
                                                     REG_ENTRY_COUNT, REG_ENTRY_CYCLES, REG_BLOCKS};
        string       copy_name    [STATUS_COPIES] = '{"STATUS", "FRAME_COUNT", "LANE_STEPS", "LANE_CYCLES",
                                                     "ENTRY_COUNT", "ENTRY_CYCLES", "BLOCKS"};
        int          copy_third_edge_reads [STATUS_COPIES];

        // The reset falls offset_ns after a falling fclk edge and the reads
        // run back to back from the next rising edge until one is sampled
        // after grst_n has risen again. The copy that lands on the third edge
        // moves on by one with every step.
        task automatic status_through_graphics_reset(frame_case fc, input int step);
            logic [31:0] earlier [STATUS_COPIES];
            int          copy [$];
            int          edges [$];
            logic [31:0] data [$];
            real         offset_ns;
            real         length_ns;
            int          third_read;
            int          first_copy;
            bit          fallen;
            int          wrong;
            string       wrong_reads;
            string       what;

            stream_frame(fc);
            wait_done(400000, "frame before a graphics reset over the status reads");
            if (!done)
                return;
            settle_status();
            foreach (copy_address[i]) begin
                ahb_read(copy_address[i], earlier[i]);
                if (earlier[i] == 0)
                    fail($sformatf("graphics reset %0d: %s reads 0 before the reset, so its check proves nothing",
                                   step, copy_name[i]));
            end

            // the step count spreads the fall over several snapshot periods
            fcycles(step);
            offset_ns  = 0.5 * (1 + (step * 7) % 24);
            length_ns  = RESET_MINIMUM_NS + 25.0 * (step % 4);
            third_read = (offset_ns < FCLK_PERIOD / 2.0) ? 2 : 3;
            first_copy = ((step - third_read) % STATUS_COPIES + STATUS_COPIES) % STATUS_COPIES;
            what       = $sformatf("graphics reset %0d (%0.1f ns after a falling fclk edge, %0.0f ns long)",
                                   step, offset_ns, length_ns);
            @(negedge fclk);
            fork
                begin
                    #(offset_ns);
                    grst_n_drive = 1'b0;
                    #(length_ns);
                    grst_n_drive = 1'b1;
                end
                begin
                    fallen = 1'b0;
                    for (int i = 0; i < 64; i++) begin
                        copy.push_back((first_copy + i) % STATUS_COPIES);
                        ahb_address(copy_address[copy[i]], 1'b0, 3'd2);
                        @(negedge fclk);
                        edges.push_back(graphics_reset_edges);
                        data.push_back(ahb_hrdata);
                        if (graphics_reset_edges > 0)
                            fallen = 1'b1;
                        else if (fallen)
                            break;
                    end
                    ahb_idle();
                end
            join
            $display("%s: %s at the third edge, reads up to edge %0d", what, copy_name[step % STATUS_COPIES],
                     edges[edges.size() - 2]);

            // the last read was sampled after the release
            wrong       = 0;
            wrong_reads = "";
            for (int i = 0; i + 1 < data.size(); i++) begin
                logic [31:0] expected;
                bit          good;
                expected = (edges[i] >= 3) ? 32'd0 : earlier[copy[i]];
                good     = data[i] == expected || (edges[i] >= 1 && data[i] == 32'd0);
                if (edges[i] == 3)
                    copy_third_edge_reads[copy[i]]++;
                if (good) begin
                    pass_check();
                end else begin
                    wrong++;
                    if (wrong <= 3)
                        wrong_reads = {wrong_reads, $sformatf(" %s at edge %0d 0x%0h (expected 0x%0h);",
                                                              copy_name[copy[i]], edges[i], data[i], expected)};
                end
            end
            if (edges[third_read] != 3)
                fail($sformatf("%s: bench timing, read %0d sampled at edge %0d, expected the third", what,
                               third_read, edges[third_read]));
            if (wrong > 0)
                fail($sformatf("%s: %0d status reads not 0 with grst_n low:%s", what, wrong, wrong_reads));
        endtask

        task automatic status_through_graphics_resets(frame_case fc, input int steps);
            foreach (copy_third_edge_reads[i])
                copy_third_edge_reads[i] = 0;
            stream_gap_pct  = 0;
            read_ready_mode = 0;
            program_config(fc.tolerance, fc.viewport);
            for (int step = 0; step < steps; step++)
                status_through_graphics_reset(fc, step);
            foreach (copy_third_edge_reads[i])
                if (copy_third_edge_reads[i] == 0)
                    fail($sformatf("graphics resets over the status reads: %s never read at the third edge", copy_name[i]));
        endtask

        // ====================================================================
        // Pending DONE through a fabric reset
        // ====================================================================
        // Every IRQ_CLEAR flips the fabric clear toggle, and a fabric reset
        // returns it to 0. After an odd number of clears that return is an
        // edge at the graphics side, which must not clear the next pend_done.
        task automatic pending_done_through_fabric_reset(frame_case fc, input int clears);
            string what;
            what = $sformatf("fabric reset after %0d IRQ_CLEAR writes", clears);

            // a graphics reset starts the toggle from 0
            graphics_reset(RESET_MINIMUM_NS);
            program_config(fc.tolerance, fc.viewport);
            ahb_write(REG_CONTROL, 32'h1);
            for (int i = 1; i <= clears; i++) begin
                stream_frame(fc);
                wait_done(400000, what);
                if (!done)
                    return;
                gcycles(8);
                if (!irq)
                    fail($sformatf("%s: irq low in frame %0d with IE_DONE set and pend_done pending", what, i));
                else
                    pass_check();
                ahb_write(REG_IRQ_CLEAR, 32'h1);
                gcycles(8);
                if (irq)
                    fail($sformatf("%s: irq still high 8 cycles after IRQ_CLEAR %0d", what, i));
                else
                    pass_check();
                check_status(PHASE_READOUT, fc.overflow, 1'b0, fc.overflow, $sformatf("%s: after IRQ_CLEAR %0d", what, i));
                release_frame();
            end

            stream_frame(fc);
            wait_done(400000, what);
            if (!done)
                return;
            check_status(PHASE_READOUT, fc.overflow, 1'b1, fc.overflow, {what, ": before the reset"});

            // minimum length, from just after a rising fclk edge to just after the fourth
            @(posedge fclk);
            #(RELEASE_DELAY_NS);
            frst_n_drive = 1'b0;
            repeat (4)
                @(posedge fclk);
            #(RELEASE_DELAY_NS);
            frst_n_drive = 1'b1;

            gcycles(8);
            if (irq)
                fail($sformatf("%s: irq high with CONTROL back at its reset value", what));
            else
                pass_check();
            check_status(PHASE_READOUT, fc.overflow, 1'b1, fc.overflow, {what, ": pend_done after the reset"});
            ahb_write(REG_CONTROL, 32'h1);
            gcycles(8);
            if (!irq)
                fail($sformatf("%s: irq low 8 cycles after IE_DONE was set again, pend_done lost", what));
            else
                pass_check();

            ahb_write(REG_IRQ_CLEAR, 32'h1);
            ahb_write(REG_CONTROL, 32'h0);
            release_frame();
        endtask

        task automatic test_resets();
            frame_case   traffic;
            frame_case   target;
            frame_case   single_line;
            frame_case   probe_a;
            frame_case   probe_reset;
            logic [63:0] words[$];
            bit          accepted;
            int          longest;
            int          kind;
            traffic     = load_case("saturate_transform");
            target      = load_case("shapes_edges");
            single_line = load_case("single_line");
            if (traffic == null || target == null || single_line == null)
                return;
            probe_a     = probe_case(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            probe_reset = probe_case(TOLERANCE_RESET, VIEWPORT_RESET);
            longest = 0;
            for (int t = 0; t < TILES; t++)
                if (target.count(t) > target.count(longest))
                    longest = t;

            // graphics reset in mid-stream; the next frame's first beat is offered
            // through the reset and must wait for the clear
            program_config(target.tolerance, target.viewport);
            stream_gap_pct = 50;
            fork
                stream_frame(target);
                begin
                    wait_beats(3);
                    reset_during(0, RESET_MINIMUM_NS + $urandom_range(40), $urandom_range(10));
                    clear_aborts();
                    offer_first_beat(target);
                end
            join
            check_register_values(32'd0, target.tolerance, target.viewport, "after a graphics reset in mid-stream");
            ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after a graphics reset");
            read_ready_mode = 1;
            run_frame(target, 1'b0, 1'b0);

            // graphics reset during a long answer; a read request and a beat are
            // offered through the reset and must be refused until READOUT and BINNING
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            read_ready_mode = 2;
            request_tile(longest, 4000, accepted);
            gcycles(8);
            #($urandom_range(7));
            grst_n_drive = 1'b0;
            rd_req_valid_drive = 1'b1;
            rd_req_tile_drive  = 9'(longest);
            offer_first_beat(probe_a);
            #(RESET_MINIMUM_NS);
            grst_n_drive = 1'b1;
            fork
                run_probe(probe_a, "frame after a graphics reset during an answer");
                begin
                    gcycles(CLEAR_CYCLES);
                    rd_req_valid_drive = 1'b0;
                end
            join

            // graphics reset during AHB traffic: the fabric registers keep working
            fork
                begin
                    gcycles(5);
                    graphics_reset(RESET_MINIMUM_NS * 2.0);
                end
                begin
                    for (int i = 0; i < 8; i++) begin
                        ahb_write(REG_TOLERANCE, 32'(100 + i));
                        ahb_check(REG_TOLERANCE, TOLERANCE_MASK, 32'(100 + i), "TOLERANCE written during a graphics reset");
                    end
                    program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
                end
            join
            gcycles(CLEAR_CYCLES + 20);
            check_status(PHASE_WAIT, 1'b0, 1'b0, 1'b0, "after a graphics reset");
            ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after a graphics reset");
            run_probe(probe_a, "frame after a graphics reset during AHB traffic");

            // fabric reset in mid-stream: the frame finishes on its configuration;
            // an AHB write is offered in the first cycle after the reset
            program_config(target.tolerance, target.viewport);
            fork
                stream_frame(target);
                begin
                    wait_beats(3);
                    #($urandom_range(11));
                    fabric_reset(RESET_MINIMUM_NS);
                end
                first_cycle_ahb_after_fabric_reset(1'b1, 32'h0000_0777);
            join
            expect_frame(target, "frame with a fabric reset in mid-stream");
            check_register_reset_values("after a fabric reset in mid-stream");

            // fabric reset during a long answer: the answer is not disturbed;
            // an AHB read is offered in the first cycle after the reset
            read_ready_mode = 2;
            fork
                read_tile(longest, words);
                begin
                    gcycles(10);
                    fabric_reset(RESET_MINIMUM_NS);
                end
                first_cycle_ahb_after_fabric_reset(1'b0, 32'h0000_0555);
            join
            void'(compare_tile(target, longest, words, 1'b0, 1'b1));

            // fabric reset during AHB writes: the registers hold their reset
            // values, and irq falls with IE_DONE
            ahb_write(REG_CONTROL, 32'h1);
            gcycles(12);
            if (!irq)
                fail("irq low with IE_DONE set and pend_done pending");
            else
                pass_check();
            fork
                begin
                    fcycles(1);
                    #(6.0);
                    fabric_reset(RESET_MINIMUM_NS * 4.0);
                end
                for (int i = 0; i < 3; i++)
                    ahb_write(REG_VIEWPORT, 32'h0000_0305);
            join
            fcycles(4);
            check_register_reset_values("after a fabric reset during AHB writes");
            gcycles(12);
            if (irq)
                fail("irq high after a fabric reset cleared IE_DONE");
            else
                pass_check();
            release_frame();

            // graphics reset while an answer is stalled with words queued
            // behind the read output register; no word of it may appear later
            program_config(target.tolerance, target.viewport);
            read_ready_mode = 0;
            run_frame(target, 1'b0, 1'b0);
            reset_during_stalled_answer(target, longest);

            // minimum-length resets from a random state, alone and together
            for (int i = 0; i < 6; i++) begin
                kind = i % 3;
                program_config(traffic.tolerance, traffic.viewport);
                stream_gap_pct = $urandom_range(40);
                fork
                    random_traffic(traffic);
                    reset_during(kind, RESET_MINIMUM_NS, $urandom_range((kind == 1) ? 60 : 10, 400));
                join
                clear_aborts();
                if (kind != 1)
                    seg_valid_drive = 1'b0;
                gcycles(4);
                if (kind == 0) begin
                    check_register_values(32'd0, traffic.tolerance, traffic.viewport, "after a minimum-length graphics reset");
                    ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after a minimum-length graphics reset");
                    program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
                    run_probe(probe_a, "frame after a minimum-length graphics reset");
                end else if (kind == 1) begin
                    check_register_reset_values("after a minimum-length fabric reset");
                    finish_open_frame(traffic);
                    run_probe(probe_reset, "frame after a minimum-length fabric reset");
                end else begin
                    check_register_reset_values("after minimum-length resets of both domains");
                    ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after minimum-length resets of both domains");
                    run_probe(probe_reset, "frame after minimum-length resets of both domains");
                end
            end

            // A frame in test mode, with a write in the first fabric cycle after
            // the release. test_mode changes only while both resets are held.
            grst_n_drive = 1'b0;
            frst_n_drive = 1'b0;
            #(RESET_MINIMUM_NS / 2.0);
            test_mode_drive = 1'b1;
            #(RESET_MINIMUM_NS);
            grst_n_drive = 1'b1;
            fabric_release();
            ahb_write(REG_TOLERANCE, CONFIG_A_TOLERANCE);
            ahb_write(REG_VIEWPORT, CONFIG_A_VIEWPORT);
            ahb_check(REG_TOLERANCE, TOLERANCE_MASK, CONFIG_A_TOLERANCE,
                      "TOLERANCE written in the first cycle after a fabric reset in test mode");
            run_probe(probe_a, "frame in test mode");

            grst_n_drive = 1'b0;
            frst_n_drive = 1'b0;
            #(RESET_MINIMUM_NS / 2.0);
            test_mode_drive = 1'b0;
            #(RESET_MINIMUM_NS);
            grst_n_drive = 1'b1;
            fabric_release();
            check_register_reset_values("after leaving test mode");
            run_probe(probe_reset, "frame after leaving test mode");

            // status reads through graphics resets, then pend_done through a
            // fabric reset with the clear toggle at 1 and at 0
            status_through_graphics_resets(target, 28);
            for (int clears = 1; clears <= 3; clears++)
                pending_done_through_fabric_reset(single_line, clears);

            status_after_fabric_reset(traffic, load_case("curve_load"));
        endtask

        // A frame is released and the next one enters BINNING. A fabric reset
        // of 1.17 us falls 12 ns after seg_ready rises while the lanes keep
        // stepping, then LANE_STEPS and STATUS are read in turn, one transfer
        // per fclk cycle from the first edge after frst_n rises. Each read must
        // be 0 or no older than 12 fclk cycles, so a nonzero STATUS shows
        // BINNING and the nonzero LANE_STEPS values lie within two steps per
        // gclk cycle of the window and the lag.
        task automatic status_after_fabric_reset(frame_case first, frame_case running);
            logic [11:0] address[$];
            bit          write[$];
            logic [31:0] write_data[$];
            logic [31:0] read_data[$];
            logic [31:0] first_steps;
            logic [31:0] lowest;
            logic [31:0] highest;
            int          window_start;
            int          spread_limit;
            if (running == null)
                return;
            run_frame(first, 1'b1, 1'b0);
            settle_status();
            ahb_read(REG_LANE_STEPS, first_steps);
            release_frame();

            program_config(running.tolerance, running.viewport);
            stream_gap_pct = 0;
            fork
                stream_frame(running);
                begin
                    while (!seg_ready)
                        @(negedge gclk);
                    #(12.0);
                    fabric_reset(1170.0);
                    @(negedge fclk);
                    for (int i = 0; i < 20; i++) begin
                        address.push_back((i % 2 == 0) ? REG_LANE_STEPS : REG_STATUS);
                        write.push_back(1'b0);
                        write_data.push_back(32'd0);
                    end
                    window_start = gcycle;
                    ahb_pipeline(address, write, write_data, read_data);
                    spread_limit = 2 * (gcycle - window_start + 18);
                    lowest  = '1;
                    highest = '0;
                    foreach (read_data[i]) begin
                        $display("status after a fabric reset: transfer %0d, %s 0x%08h", i,
                                 (i % 2 == 0) ? "LANE_STEPS" : "STATUS", read_data[i]);
                        if (i % 2 == 1 && read_data[i] != 32'd0 && read_data[i][2:0] != 3'(PHASE_BINNING))
                            fail($sformatf("STATUS 0x%08h in transfer %0d after a fabric reset, expected 0 or phase BINNING",
                                           read_data[i], i));
                        if (i % 2 == 0 && read_data[i] != 32'd0) begin
                            if (read_data[i] < lowest)
                                lowest = read_data[i];
                            if (read_data[i] > highest)
                                highest = read_data[i];
                        end
                    end
                    if (highest != 32'd0 && highest - lowest > 32'(spread_limit))
                        fail($sformatf("LANE_STEPS after a fabric reset spread from %0d to %0d, more than %0d steps: a stale snapshot (the frame before ended at %0d)",
                                       lowest, highest, spread_limit, first_steps));
                    else
                        pass_check();
                end
            join
            wait_done(400000, running.name);
            if (!done)
                return;
            read_all_tiles();
            void'(compare_frame(running, 1'b1));
            check_blocks(running);
            release_frame();
        endtask

        // ====================================================================
        // Test: reset_sweep
        // ====================================================================
        // The reset start is stepped one graphics cycle at a time over the
        // configuration copy, with the fabric phase drifting across the steps.
        // Kinds: graphics reset, fabric reset, both, and a fabric reset four
        // times the minimum that covers the whole copy.
        task automatic test_reset_sweep();
            frame_case probe_a;
            frame_case probe_reset;
            frame_case candidates[$];
            int        copy_cycles;
            int        start;
            int        found;
            int        base;
            real       phase;
            probe_a     = probe_case(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            probe_reset = probe_case(TOLERANCE_RESET, VIEWPORT_RESET);
            stream_gap_pct  = 0;
            read_ready_mode = 0;

            // length of the copy: from the first beat offered to seg_ready
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            gcycles(CLEAR_CYCLES + 20);
            offer_first_beat(probe_a);
            start = gcycle;
            while (!seg_ready && gcycle - start < 2000)
                @(negedge gclk);
            copy_cycles = gcycle - start;
            $display("reset_sweep: seg_ready rises %0d cycles after the first beat is offered", copy_cycles);
            if (!seg_ready) begin
                fail("seg_ready did not rise within 2000 cycles of the first beat");
                return;
            end
            run_probe(probe_a, "reference frame for the sweep", 1'b0);

            for (int offset = 0; offset <= copy_cycles + 3; offset++) begin
                for (int kind = 0; kind < 4; kind++) begin
                    program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
                    gcycles(CLEAR_CYCLES + 10);
                    phase = offset * 3.7 + kind * 4.1;
                    fork
                        stream_frame(probe_a);
                        begin
                            gcycles(offset);
                            #(phase - $floor(phase / 8.0) * 8.0);
                            case (kind)
                                0: begin
                                    stream_abort = 1'b1;
                                    graphics_reset(RESET_MINIMUM_NS);
                                end
                                1: fabric_reset(RESET_MINIMUM_NS);
                                3: fabric_reset(RESET_MINIMUM_NS * 4.0);
                                default: begin
                                    stream_abort = 1'b1;
                                    both_resets(RESET_MINIMUM_NS);
                                end
                            endcase
                        end
                    join
                    if (stream_abort) begin
                        stream_abort = 1'b0;
                        stream_frame(probe_a);
                    end
                    wait_done(100000, $sformatf("reset sweep offset %0d kind %0d", offset, kind));
                    if (!done)
                        return;
                    if (kind == 0)
                        candidates = '{probe_a};
                    else if (kind != 2)
                        candidates = '{probe_a, probe_reset};
                    else
                        candidates = '{probe_reset};
                    match_frame(candidates, $sformatf("reset sweep offset %0d kind %0d", offset, kind), 1'b0, found);
                    release_frame();
                end
            end

            // fabric resets over the status snapshot while a frame runs
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            stream_gap_pct = 95;
            fork
                stream_frame(probe_a);
                begin
                    logic [31:0] data;
                    wait_beats(1);
                    for (int step = 0; step < 16; step++) begin
                        fcycles(1 + step % 8);
                        #(step * 0.7);
                        fabric_reset(RESET_MINIMUM_NS);
                        settle_status();
                        ahb_read(REG_STATUS, data);
                        if (!end_of_frame_taken && data[2:0] != 3'(PHASE_BINNING))
                            fail($sformatf("STATUS phase %0d read during BINNING after a fabric reset, expected %0d",
                                           data[2:0], PHASE_BINNING));
                        else
                            pass_check();
                    end
                end
            join
            stream_gap_pct = 0;
            wait_done(100000, "frame under repeated fabric resets");
            if (!done)
                return;
            check_status(PHASE_READOUT, 1'b0, 1'b1, 1'b0, "after fabric resets over the snapshot");
            ahb_check(REG_FRAME_COUNT, '1, frames_done, "FRAME_COUNT after fabric resets over the snapshot");
            candidates = '{probe_a};
            match_frame(candidates, "frame under repeated fabric resets", 1'b1, found);
            release_frame();

            // graphics resets over the status snapshot
            for (int step = 0; step < 8; step++) begin
                gcycles(3 + step);
                #(step * 1.3);
                graphics_reset(RESET_MINIMUM_NS);
                gcycles(CLEAR_CYCLES + 20);
                check_status(PHASE_WAIT, 1'b0, 1'b0, 1'b0, $sformatf("after graphics reset %0d over the snapshot", step));
                ahb_check(REG_FRAME_COUNT, '1, 0, "FRAME_COUNT after a graphics reset over the snapshot");
            end
            program_config(CONFIG_A_TOLERANCE, CONFIG_A_VIEWPORT);
            run_probe(probe_a, "frame after graphics resets over the snapshot");
        endtask

        // ====================================================================
        // Test: reset_first_cycles
        // ====================================================================
        // Transfers start at the first to the fourth rising fclk edge after
        // frst_n rises, with frst_n alone and with grst_n released from three
        // gclk cycles before frst_n to three after, in half cycles.

        // The tolerances lie in four bands of the probe frame's bends, so every
        // first edge flattens tile (0,0) its own way.
        int first_tolerance_base [4] = '{17, 31, 61, 121};

        function automatic logic [31:0] first_cycles_tolerance(input int first_edge, input int step);
            return 32'(first_tolerance_base[first_edge - 1] + step % 13);
        endfunction

        function automatic logic [31:0] first_cycles_viewport(input int first_edge, input int step);
            int columns;
            int rows;
            columns = 4 * first_edge + step % 4 + 1;
            rows    = first_edge + 2 + step % 3;
            return {20'd0, 4'(rows), 3'd0, 5'(columns)};
        endfunction

        // Asserts frst_n (and grst_n with graphics set) at a random point,
        // releases frst_n just after a rising fclk edge and grst_n offset_ns
        // from it, and runs the transfers with the first address phase at
        // first_edge.
        task automatic first_cycles_reset(input int first_edge, input bit graphics, input real offset_ns,
                                          input logic [11:0] address[$], input bit write[$],
                                          input logic [31:0] write_data[$], output logic [31:0] read_data[$],
                                          input string what);
            gcycles($urandom_range(12));
            #($urandom_range(9));
            frst_n_drive = 1'b0;
            if (graphics)
                grst_n_drive = 1'b0;
            #(RESET_MINIMUM_NS + $urandom_range(10));

            // frst_n rises just after the third rising edge from here
            @(posedge fclk);
            fork
                begin
                    repeat (2)
                        @(posedge fclk);
                    fabric_release();
                    repeat (first_edge)
                        @(negedge fclk);
                    if (fabric_edges != first_edge - 1)
                        fail($sformatf("%s: bench timing, first address phase at edge %0d after the release",
                                       what, fabric_edges + 1));
                    ahb_pipeline(address, write, write_data, read_data);
                end
                if (graphics) begin
                    #(3.0 * FCLK_PERIOD + RELEASE_DELAY_NS + offset_ns);
                    grst_n_drive = 1'b1;
                end
            join
        endtask

        // ID and the reset values of TOLERANCE and VIEWPORT
        task automatic first_cycles_reads(input int first_edge, input string what);
            logic [11:0] address[$]    = '{REG_ID, REG_VIEWPORT, REG_TOLERANCE};
            bit          write[$]      = '{1'b0, 1'b0, 1'b0};
            logic [31:0] write_data[$] = '{32'd0, 32'd0, 32'd0};
            logic [31:0] read_data[$];
            first_cycles_reset(first_edge, 1'b0, 0.0, address, write, write_data, read_data, what);
            expect_equal($sformatf("%s: ID read at edge %0d", what, first_edge), ID_VALUE, read_data[0]);
            expect_equal($sformatf("%s: VIEWPORT read at edge %0d", what, first_edge + 1),
                         VIEWPORT_RESET, read_data[1] & VIEWPORT_MASK);
            expect_equal($sformatf("%s: TOLERANCE read at edge %0d", what, first_edge + 2),
                         TOLERANCE_RESET, read_data[2] & TOLERANCE_MASK);
        endtask

        // TOLERANCE and VIEWPORT written, then read back. The frame that follows
        // runs on the values read, so that a lost write is reported once.
        task automatic first_cycles_writes(input int first_edge, input logic [31:0] tolerance, input logic [31:0] viewport,
                                           input bit graphics, input real offset_ns, input string what,
                                           output frame_case probe);
            logic [11:0] address[$]    = '{REG_TOLERANCE, REG_VIEWPORT, REG_TOLERANCE, REG_VIEWPORT};
            bit          write[$]      = '{1'b1, 1'b1, 1'b0, 1'b0};
            logic [31:0] write_data[$];
            logic [31:0] read_data[$];
            write_data = '{tolerance, viewport, 32'd0, 32'd0};
            first_cycles_reset(first_edge, graphics, offset_ns, address, write, write_data, read_data, what);
            expect_equal($sformatf("%s: TOLERANCE written at edge %0d, read back", what, first_edge),
                         tolerance & TOLERANCE_MASK, read_data[2] & TOLERANCE_MASK);
            expect_equal($sformatf("%s: VIEWPORT written at edge %0d, read back", what, first_edge + 1),
                         viewport_stored(viewport) & VIEWPORT_MASK, read_data[3] & VIEWPORT_MASK);
            probe = probe_case(read_data[2] & TOLERANCE_MASK, read_data[3] & VIEWPORT_MASK);
        endtask

        task automatic test_reset_first_cycles();
            frame_case   probe;
            logic [31:0] tolerance;
            logic [31:0] viewport;
            real         offset_ns;
            string       what;
            int          step;
            stream_gap_pct  = 0;
            read_ready_mode = 0;

            // frst_n alone: the graphics side keeps its frame count and runs
            // a frame on the values written
            for (int first_edge = 1; first_edge <= 4; first_edge++) begin
                what      = $sformatf("frst_n alone, first edge %0d", first_edge);
                tolerance = first_cycles_tolerance(first_edge, 0);
                viewport  = first_cycles_viewport(first_edge, 0);
                first_cycles_reads(first_edge, what);
                first_cycles_writes(first_edge, tolerance, viewport, 1'b0, 0.0, what, probe);
                ahb_check(REG_FRAME_COUNT, '1, frames_done, {what, ": FRAME_COUNT"});
                run_probe(probe, {what, ": frame on the values written"}, 1'b0);
            end

            // both resets: the graphics side clears, counts from 0 again and
            // runs a frame on the values written
            step = 1;
            for (int first_edge = 1; first_edge <= 4; first_edge++) begin
                for (int half = -6; half <= 6; half++) begin
                    offset_ns = half * gclk_period / 2.0;
                    what      = $sformatf("grst_n %0.2f ns after frst_n, first edge %0d", offset_ns, first_edge);
                    tolerance = first_cycles_tolerance(first_edge, step);
                    viewport  = first_cycles_viewport(first_edge, step);
                    first_cycles_writes(first_edge, tolerance, viewport, 1'b1, offset_ns, what, probe);
                    gcycles(CLEAR_CYCLES + 20);
                    check_status(PHASE_WAIT, 1'b0, 1'b0, 1'b0, what);
                    ahb_check(REG_FRAME_COUNT, '1, 0, {what, ": FRAME_COUNT"});
                    run_probe(probe, {what, ": frame on the values written"}, 1'b0);
                    step++;
                end
            end
        endtask

        // ====================================================================
        // Test: link_burst
        // ====================================================================
        // Both pipelines write a link in 20 appends in a row, and the entry
        // rate must still reach two in every cycle with both queues busy.
        task automatic test_link_burst();
            frame_case   fc;
            logic [31:0] entry_count;
            logic [31:0] entry_cycles;
            fc = link_burst_case();
            stream_gap_pct  = 0;
            read_ready_mode = 0;
            run_frame(fc, 1'b1, 1'b0);
            if (!done)
                return;
            ahb_check(REG_BLOCKS, '1, 32'h0028_0028, "link_burst: BLOCKS");

            ahb_read(REG_ENTRY_COUNT, entry_count);
            ahb_read(REG_ENTRY_CYCLES, entry_cycles);
            $display("link_burst: ENTRY_COUNT %0d ENTRY_CYCLES %0d, entries_per_cycle %s",
                     entry_count, entry_cycles, ratio(entry_count, (entry_cycles == 0) ? 1 : entry_cycles));
            if (entry_cycles == 0 || entry_count < 2 * entry_cycles)
                fail($sformatf("link_burst: ENTRY_COUNT %0d over ENTRY_CYCLES %0d, below two entries per cycle",
                               entry_count, entry_cycles));
            else
                pass_check();

            // Each line brings two appends to each queue in one cycle, so the
            // queues run in step and all 360 appends fall in the window.
            expect_equal("link_burst: ENTRY_COUNT", 360, entry_count);
            release_frame();
        endtask

    endclass

    // ========================================================================
    // Test selection
    // ========================================================================
    initial begin
        bench_sequences sequences;
        int             seed;
        sequences = new;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", sequences.case_directory));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        sequences.power_on_reset();
        case (test_name)
            "workload":              sequences.test_workload();
            "multi_block":           sequences.test_multi_block();
            "exhaust":               sequences.test_exhaust();
            "shapes_edges":          sequences.test_single_case("shapes_edges");
            "deep_pops":             sequences.test_single_case("deep_pops");
            "cases":                 sequences.test_cases();
            "append_protocol":       sequences.test_append_protocol();
            "release_during_answer": sequences.test_release_during_answer();
            "config_midframe":       sequences.test_config_midframe();
            "resets":                sequences.test_resets();
            "reset_sweep":           sequences.test_reset_sweep();
            "reset_first_cycles":    sequences.test_reset_first_cycles();
            "link_burst":            sequences.test_link_burst();
            default:                 fail($sformatf("unknown test %s", test_name));
        endcase
        sequences.gcycles(20);
        finish_bench();
    end

endmodule
