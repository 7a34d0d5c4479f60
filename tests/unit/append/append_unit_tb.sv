// ============================================================================
// append_unit_tb.sv : unit bench for append, link, edge and reader
// ============================================================================
`timescale 1ns/1ps

module append_unit_tb;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle count
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    longint cycle = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic [1:0]   push_valid  [2];
    logic [15:0]  push_addr   [2];
    logic [3:0]   push_delta  [2];
    logic [127:0] push_entry  [2];
    logic         push_space  [2];
    logic         frame_start;

    logic         edge_wr_enable [2];
    logic [7:0]   edge_wr_block  [2];
    logic [2:0]   edge_wr_slot   [2];
    logic [63:0]  edge_wr_data   [2];

    logic         link_wr_valid [2];
    logic [8:0]   link_wr_addr  [2];
    logic [8:0]   link_wr_next  [2];

    logic         ext_rd_enable [2];
    logic [31:0]  ext_rd_data   [2];
    logic         ext_wr_enable [2];
    logic [7:0]   clear_addr;
    logic         clearing;

    logic         append_idle     [2];
    logic         append_overflow [2];
    logic         queue_busy      [2];
    logic         append_issue    [2];
    logic [8:0]   blocks_used     [2];

    logic         link_rd_enable;
    logic [8:0]   link_rd_addr;
    logic [8:0]   link_rd_data;

    logic         edge_rd_enable;
    logic [8:0]   edge_rd_block;
    logic [2:0]   edge_rd_slot;
    logic [63:0]  edge_rd_entry;

    logic         readout;
    logic         rd_req_valid;
    logic [8:0]   rd_req_tile;
    logic         rd_req_ready;
    logic         rd_data_valid;
    logic [63:0]  rd_data;
    logic         rd_data_last;
    logic         rd_data_ready;
    logic         frame_overflow;
    logic         tt_rd_enable;
    logic         tt_rd_parity;
    logic [7:0]   tt_rd_addr;
    logic         release_request;
    logic         reader_idle;

    for (genvar p = 0; p < 2; p++) begin : gen_append
        assign ext_rd_enable[p] = readout & tt_rd_enable & (tt_rd_parity == 1'(p));
        assign ext_wr_enable[p] = clearing;

        tile_append #(.PARITY(1'(p))) u_append (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .push_valid      (push_valid[p]),
            .push_addr       (push_addr[p]),
            .push_delta      (push_delta[p]),
            .push_entry      (push_entry[p]),
            .push_space      (push_space[p]),
            .frame_start     (frame_start),
            .edge_wr_enable  (edge_wr_enable[p]),
            .edge_wr_block   (edge_wr_block[p]),
            .edge_wr_slot    (edge_wr_slot[p]),
            .edge_wr_data    (edge_wr_data[p]),
            .link_wr_valid   (link_wr_valid[p]),
            .link_wr_addr    (link_wr_addr[p]),
            .link_wr_next    (link_wr_next[p]),
            .ext_rd_enable   (ext_rd_enable[p]),
            .ext_rd_addr     (tt_rd_addr),
            .ext_rd_data     (ext_rd_data[p]),
            .ext_wr_enable   (ext_wr_enable[p]),
            .ext_wr_addr     (clear_addr),
            .ext_wr_data     (32'd0),
            .append_idle     (append_idle[p]),
            .append_overflow (append_overflow[p]),
            .queue_busy      (queue_busy[p]),
            .append_issue    (append_issue[p]),
            .blocks_used     (blocks_used[p])
        );
    end

    link_table u_link_table (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  ({link_wr_valid[1], link_wr_valid[0]}),
        .wr_addr   ({link_wr_addr[1], link_wr_addr[0]}),
        .wr_next   ({link_wr_next[1], link_wr_next[0]}),
        .rd_enable (link_rd_enable),
        .rd_addr   (link_rd_addr),
        .rd_data   (link_rd_data)
    );

    edge_store u_edge_store (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .wr_enable ({edge_wr_enable[1], edge_wr_enable[0]}),
        .wr_block  ({edge_wr_block[1], edge_wr_block[0]}),
        .wr_slot   ({edge_wr_slot[1], edge_wr_slot[0]}),
        .wr_data   ({edge_wr_data[1], edge_wr_data[0]}),
        .rd_enable (edge_rd_enable),
        .rd_block  (edge_rd_block),
        .rd_slot   (edge_rd_slot),
        .rd_entry  (edge_rd_entry)
    );

    list_reader u_list_reader (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .tt_rd_data_even (ext_rd_data[0]),
        .tt_rd_data_odd  (ext_rd_data[1]),
        .edge_rd_enable  (edge_rd_enable),
        .edge_rd_block   (edge_rd_block),
        .edge_rd_slot    (edge_rd_slot),
        .edge_rd_entry   (edge_rd_entry),
        .link_rd_enable  (link_rd_enable),
        .link_rd_addr    (link_rd_addr),
        .link_rd_data    (link_rd_data),
        .release_request (release_request),
        .reader_idle     (reader_idle)
    );

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    typedef struct {
        int  tile;
        int  delta;
        logic [63:0] entry;
    } append_t;

    append_t     pending  [2][$];
    int          expected_tile  [$];
    logic [63:0] expected_entry [$];
    int          backdrop [360];
    int          fill     [360];
    int          blocks   [2];
    int          model_overflow [2];
    int          seen_overflow  [2];
    int          link_writes;
    int          busy_cycles;
    int          busy_issues;
    int          errors = 0;
    longint      serial = 0;

    function automatic void model_reset();
        expected_tile.delete();
        expected_entry.delete();
        busy_cycles = 0;
        busy_issues = 0;
        for (int t = 0; t < 360; t++) begin
            backdrop[t] = 0;
            fill[t] = 0;
        end
        for (int p = 0; p < 2; p++) begin
            blocks[p] = 0;
            model_overflow[p] = 0;
            seen_overflow[p] = 0;
            pending[p].delete();
        end
    endfunction

    // One overflow pulse per append, for a dropped entry or a saturated
    // backdrop or both.
    function automatic void model_append(append_t a);
        int p = a.tile % 2;
        bit overflow = 1'b0;
        if (fill[a.tile] == 0 || fill[a.tile] == 8) begin
            if (blocks[p] < 256) begin
                blocks[p]++;
                fill[a.tile] = 1;
                expected_tile.push_back(a.tile);
                expected_entry.push_back(a.entry);
            end else begin
                overflow = 1'b1;
            end
        end else begin
            fill[a.tile]++;
            expected_tile.push_back(a.tile);
            expected_entry.push_back(a.entry);
        end
        if (backdrop[a.tile] + a.delta > 2047 || backdrop[a.tile] + a.delta < -2048) begin
            overflow = 1'b1;
        end else begin
            backdrop[a.tile] += a.delta;
        end
        model_overflow[p] += int'(overflow);
    endfunction

    function automatic void queue_append(int tile, int delta);
        append_t a;
        a.tile  = tile;
        a.delta = delta;
        serial++;
        a.entry = {16'(serial >> 16), 16'(tile), 16'(serial), 16'($urandom)};
        pending[tile % 2].push_back(a);
    endfunction

    function automatic int random_delta();
        int r = $urandom_range(0, 3);
        return r == 0 ? 1 : (r == 1 ? -1 : 0);
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // A hung handshake ends the run as a failure.
    always @(negedge clk) begin
        if (cycle > 400000) begin
            $display("FAIL time-out in cycle %0d", cycle);
            $finish;
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 2; p++) begin
                if (append_overflow[p]) begin
                    seen_overflow[p]++;
                end
                if (link_wr_valid[p]) begin
                    link_writes++;
                end
            end
            if (queue_busy[0] && queue_busy[1]) begin
                busy_cycles++;
                busy_issues += int'(append_issue[0]) + int'(append_issue[1]);
            end
            if (!readout && rd_req_ready) begin
                fail("rd_req_ready high outside readout");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame phases (stand-in for frame_control)
    // ------------------------------------------------------------------------
    task automatic clear_table();
        for (int a = 0; a < 180; a++) begin
            @(negedge clk);
            clearing   = 1'b1;
            clear_addr = 8'(a);
        end
        @(negedge clk);
        clearing = 1'b0;
    endtask

    task automatic bin_frame();
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        while (pending[0].size() != 0 || pending[1].size() != 0) begin
            for (int p = 0; p < 2; p++) begin
                int count;
                push_valid[p] = 2'b00;
                if (push_space[p]) begin
                    count = $urandom_range(0, 4);
                    count = count > 2 ? 2 : count;
                    for (int s = 0; s < count && pending[p].size() != 0; s++) begin
                        append_t a = pending[p].pop_front();
                        push_valid[p][s]          = 1'b1;
                        push_addr[p][8 * s +: 8]  = 8'(a.tile / 2);
                        push_delta[p][2 * s +: 2] = a.delta == 1 ? 2'b01 : (a.delta == -1 ? 2'b11 : 2'b00);
                        push_entry[p][64 * s +: 64] = a.entry;
                        model_append(a);
                    end
                end
            end
            @(negedge clk);
        end
        push_valid[0] = 2'b00;
        push_valid[1] = 2'b00;

        // drain
        while (!(append_idle[0] && append_idle[1])) begin
            @(negedge clk);
        end
        frame_overflow = (seen_overflow[0] + seen_overflow[1]) != 0;
        for (int p = 0; p < 2; p++) begin
            if (blocks_used[p] != 9'(blocks[p])) begin
                fail($sformatf("parity %0d blocks_used %0d, model %0d", p, blocks_used[p], blocks[p]));
            end
            if (seen_overflow[p] != model_overflow[p]) begin
                fail($sformatf("parity %0d overflow pulses %0d, model %0d", p, seen_overflow[p], model_overflow[p]));
            end
        end

        // Link writes never hold a pipeline, so both queues issue in every
        // cycle in which both are busy.
        if (busy_issues != 2 * busy_cycles) begin
            fail($sformatf("%0d issues in %0d cycles with both queues busy", busy_issues, busy_cycles));
        end
    endtask

    // ------------------------------------------------------------------------
    // Read one tile
    // ------------------------------------------------------------------------
    int words_read;
    int longest_list;

    task automatic read_tile(int code, bit toggle_ready, bit offer_during);
        longint      accepted;
        longint      header_cycle;
        int          index;
        bit          done;
        bit          ready_at_header;
        bit          header_seen;
        bit          entry_seen;
        logic [63:0] header;
        logic [63:0] got [$];
        logic [63:0] want [$];
        logic [63:0] want_header;
        bit          invalid;

        while (!rd_req_ready) begin
            @(negedge clk);
        end
        rd_req_valid  = 1'b1;
        rd_req_tile   = 9'(code);
        rd_data_ready = toggle_ready ? 1'($urandom_range(0, 1)) : 1'b1;
        accepted      = cycle;
        @(negedge clk);

        index           = 0;
        done            = 1'b0;
        header_seen     = 1'b0;
        entry_seen      = 1'b0;
        ready_at_header = 1'b0;
        while (!done) begin
            rd_req_valid  = offer_during ? 1'($urandom_range(0, 1)) : 1'b0;
            rd_req_tile   = $urandom_range(0, 1) ? 9'd511 : 9'($urandom_range(0, 359));
            rd_data_ready = toggle_ready ? 1'($urandom_range(0, 1)) : 1'b1;
            if (rd_req_ready) begin
                fail($sformatf("tile %0d: rd_req_ready high during the answer", code));
            end
            if (release_request) begin
                fail("release accepted during an answer");
            end
            if (cycle - accepted > 5000) begin
                fail($sformatf("tile %0d: answer never ends", code));
                done = 1'b1;
            end
            if (rd_data_valid && !header_seen) begin
                header_seen = 1'b1;
                if (cycle - accepted != 5) begin
                    fail($sformatf("tile %0d: header in cycle %0d", code, cycle - accepted));
                end
            end
            if (!rd_data_valid && cycle - accepted == 5) begin
                fail($sformatf("tile %0d: no header in cycle 5", code));
            end
            if (rd_data_valid && index == 1 && !entry_seen) begin
                entry_seen = 1'b1;
                if (ready_at_header && cycle - accepted != 6) begin
                    fail($sformatf("tile %0d: first entry in cycle %0d", code, cycle - accepted));
                end
            end
            if (rd_data_valid && !toggle_ready && cycle - accepted != longint'(5 + index)) begin
                fail($sformatf("tile %0d: word %0d in cycle %0d", code, index, cycle - accepted));
            end
            if (rd_data_valid && rd_data_ready) begin
                if (index == 0) begin
                    header = rd_data;
                    ready_at_header = cycle - accepted == 5;
                end else begin
                    got.push_back(rd_data);
                end
                index++;
                if (rd_data_last) begin
                    done = 1'b1;
                end
            end
            @(negedge clk);
        end
        rd_req_valid  = 1'b0;
        rd_data_ready = 1'b1;
        words_read += index;

        // compare
        invalid = code >= 360;
        if (!invalid) begin
            foreach (expected_tile[i]) begin
                if (expected_tile[i] == code) begin
                    want.push_back(expected_entry[i]);
                end
            end
        end
        want_header = {39'd0, 9'(code), 1'b0, frame_overflow, invalid,
                       invalid || want.size() == 0, invalid ? 12'd0 : 12'(backdrop[code])};
        if (header !== want_header) begin
            fail($sformatf("tile %0d: header %h, model %h", code, header, want_header));
        end
        got.sort();
        want.sort();
        if (got != want) begin
            fail($sformatf("tile %0d: %0d entries, model %0d, or contents differ", code, got.size(), want.size()));
        end
        if (want.size() > longest_list) begin
            longest_list = want.size();
        end
    endtask

    task automatic read_frame(bit toggle_ready);
        @(negedge clk);
        readout = 1'b1;
        for (int t = 0; t < 360; t++) begin
            read_tile(t, toggle_ready && $urandom_range(0, 1), $urandom_range(0, 1));
        end
        read_tile(360, toggle_ready, 1'b1);
        read_tile(400, toggle_ready, 1'b0);
        read_tile(510, toggle_ready, 1'b1);

        // release
        while (!rd_req_ready) begin
            @(negedge clk);
        end
        rd_req_valid = 1'b1;
        rd_req_tile  = 9'd511;
        @(negedge clk);
        rd_req_valid = 1'b0;
        if (!release_request) begin
            fail("no release pulse");
        end

        // frame_control leaves READOUT a few cycles later
        for (int i = 0; i < 4; i++) begin
            if (rd_req_ready) begin
                fail("rd_req_ready high after release");
            end
            readout = i < 2;
            @(negedge clk);
        end
        repeat (3) @(negedge clk);
        if (!reader_idle) begin
            fail("reader not idle after release");
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    task automatic scenario_mixed(int count);
        int hot [4];
        for (int i = 0; i < 4; i++) begin
            hot[i] = $urandom_range(0, 359);
        end
        while (count > 0) begin
            int tile = $urandom_range(0, 1) ? hot[$urandom_range(0, 3)] : $urandom_range(0, 359);
            int burst = $urandom_range(1, 12);
            for (int b = 0; b < burst; b++) begin
                queue_append(tile, random_delta());
                count--;
            end
        end
    endtask

    task automatic scenario_exhaust();
        // Even parity: one tile saturates its backdrop, many tiles fill blocks.
        for (int i = 0; i < 2100; i++) begin
            queue_append(0, 1);
            if (i % 3 == 0) begin
                queue_append(2 * $urandom_range(1, 179), random_delta());
            end
        end
        for (int i = 0; i < 700; i++) begin
            queue_append(2 * $urandom_range(0, 179) + 1, random_delta());
        end
        for (int i = 0; i < 30; i++) begin
            queue_append(359, -1);
        end
    endtask

    task automatic scenario_long_lists();
        for (int i = 0; i < 1500; i++) begin
            queue_append(2 * $urandom_range(0, 9) + 100, random_delta());
            queue_append(2 * $urandom_range(0, 9) + 201, random_delta());
        end
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("seed %0d", seed);

        push_valid[0]  = 2'b00;
        push_valid[1]  = 2'b00;
        frame_start    = 1'b0;
        clearing       = 1'b0;
        clear_addr     = 8'd0;
        readout        = 1'b0;
        rd_req_valid   = 1'b0;
        rd_req_tile    = 9'd0;
        rd_data_ready  = 1'b1;
        frame_overflow = 1'b0;
        link_writes    = 0;
        words_read     = 0;
        longest_list   = 0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        clear_table();

        // frame 1: mixed appends, ready held high
        model_reset();
        scenario_mixed(3000);
        bin_frame();
        read_frame(1'b0);
        $display("frame 1 mixed: blocks %0d/%0d, overflow %0d, entries per busy cycle %0d/%0d, errors %0d",
                 blocks[0], blocks[1], frame_overflow, busy_issues, busy_cycles, errors);
        clear_table();

        // frame 2: mixed appends, ready toggling
        model_reset();
        scenario_mixed(3000);
        bin_frame();
        read_frame(1'b1);
        $display("frame 2 mixed, ready toggling: blocks %0d/%0d, entries per busy cycle %0d/%0d, errors %0d",
                 blocks[0], blocks[1], busy_issues, busy_cycles, errors);
        clear_table();

        // frame 3: even blocks exhausted, backdrop saturated
        model_reset();
        scenario_exhaust();
        bin_frame();
        read_frame(1'b1);
        $display("frame 3 exhaustion: blocks %0d/%0d, overflow pulses %0d/%0d, errors %0d",
                 blocks[0], blocks[1], seen_overflow[0], seen_overflow[1], errors);
        clear_table();

        // frame 4: long lists over many blocks, links in long runs
        model_reset();
        scenario_long_lists();
        bin_frame();
        read_frame(1'b0);
        $display("frame 4 long lists: blocks %0d/%0d, longest list %0d, entries per busy cycle %0d/%0d, errors %0d",
                 blocks[0], blocks[1], longest_list, busy_issues, busy_cycles, errors);
        clear_table();

        // frame 5: empty frame
        model_reset();
        bin_frame();
        read_frame(1'b1);
        $display("frame 5 empty: errors %0d", errors);

        $display("words read %0d, link writes %0d", words_read, link_writes);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
