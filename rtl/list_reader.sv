// ============================================================================
// list_reader.sv : tile list read port and block walk
// ============================================================================
module list_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        readout,

    input  logic        rd_req_valid,
    input  logic [8:0]  rd_req_tile,
    output logic        rd_req_ready,

    output logic        rd_data_valid,
    output logic [63:0] rd_data,
    output logic        rd_data_last,
    input  logic        rd_data_ready,

    input  logic        frame_overflow,

    output logic        tt_rd_enable,
    output logic        tt_rd_parity,
    output logic [7:0]  tt_rd_addr,
    input  logic [31:0] tt_rd_data_even,
    input  logic [31:0] tt_rd_data_odd,

    output logic        edge_rd_enable,
    output logic [8:0]  edge_rd_block,
    output logic [2:0]  edge_rd_slot,
    input  logic [63:0] edge_rd_entry,

    output logic        link_rd_enable,
    output logic [8:0]  link_rd_addr,
    input  logic [8:0]  link_rd_data,

    output logic        release_request,
    output logic        reader_idle
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    localparam logic [8:0] RELEASE_CODE = 9'd511;
    localparam logic [8:0] TILE_COUNT   = 9'd360;
    localparam int         FIFO_DEPTH   = 3;

    typedef enum logic [2:0] {
        IDLE,
        TABLE_READ,
        TABLE_WAIT,
        HEAD,
        WALK,
        ANSWER,
        RELEASE
    } state_t;

    state_t       state;
    state_t       state_next;

    logic         reader_clk;
    logic         reader_active;
    logic         accept;

    logic [8:0]   tile;
    logic         invalid;

    logic         table_odd;
    logic [31:0]  table_word;
    logic [7:0]   head;
    logic [3:0]   fill;
    logic         list_empty;
    logic [7:0]   tail;
    logic [2:0]   last_slot;
    logic [11:0]  backdrop;
    logic         header_load;
    logic         header_empty;

    logic [7:0]   block;
    logic [2:0]   slot;
    logic         at_tail;
    logic         walk_issue;
    logic         issue_last;
    logic         block_end;
    logic         next_at_tail;

    logic [2:0]   occupancy;
    logic         entry_valid_1;
    logic         entry_last_1;
    logic         entry_valid_2;
    logic         entry_last_2;

    logic         word_valid;
    logic [63:0]  word_data;
    logic         word_last;
    logic         take;
    logic         output_free;
    logic [63:0]  fifo_data [FIFO_DEPTH];
    logic         fifo_last [FIFO_DEPTH];
    logic [1:0]   fifo_count;
    logic [1:0]   fifo_write_pointer;
    logic [1:0]   fifo_read_pointer;
    logic         fifo_empty;
    logic         fifo_push;
    logic         fifo_pop;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    assign reader_active = (state != IDLE) | accept;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (reader_active),
        .scan_en   (scan_en),
        .gated_clk (reader_clk)
    );

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------
    assign accept = rd_req_valid & rd_req_ready;

    always_ff @(posedge reader_clk) begin
        if (accept) begin
            tile    <= rd_req_tile;
            invalid <= rd_req_tile >= TILE_COUNT;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_request <= 1'b0;
        end else begin
            release_request <= accept && rd_req_tile == RELEASE_CODE;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // A release stays in its state until readout falls, so the request port
    // does not reopen in the cycles before frame_control leaves READOUT.
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (accept && rd_req_tile == RELEASE_CODE) begin
                    state_next = RELEASE;
                end else if (accept) begin
                    state_next = TABLE_READ;
                end
            end
            TABLE_READ: begin
                state_next = TABLE_WAIT;
            end
            TABLE_WAIT: begin
                state_next = HEAD;
            end
            HEAD: begin
                if (list_empty || issue_last) begin
                    state_next = ANSWER;
                end else begin
                    state_next = WALK;
                end
            end
            WALK: begin
                if (walk_issue && issue_last) begin
                    state_next = ANSWER;
                end
            end
            ANSWER: begin
                if (take && rd_data_last) begin
                    state_next = IDLE;
                end
            end
            RELEASE: begin
                if (!readout) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            rd_req_ready <= 1'b0;
            header_load  <= 1'b0;
        end else begin
            state        <= state_next;
            rd_req_ready <= readout && state_next == IDLE;
            header_load  <= state == HEAD;
        end
    end

    assign reader_idle = state == IDLE;

    // ------------------------------------------------------------------------
    // Tile-table read
    // ------------------------------------------------------------------------
    assign tt_rd_enable = state == TABLE_READ && !invalid;
    assign tt_rd_parity = tile[0];
    assign tt_rd_addr   = tile[8:1];

    // The word select is a copy of the tile parity, so that the request
    // register's fan-out stays off the cycle-3 path to the edge banks.
    always_ff @(posedge reader_clk) begin
        table_odd <= tile[0];
    end

    assign table_word = table_odd ? tt_rd_data_odd : tt_rd_data_even;
    assign head       = table_word[7:0];
    assign fill       = table_word[19:16];
    assign list_empty = invalid || fill == 4'd0;

    always_ff @(posedge reader_clk) begin
        if (state == HEAD) begin
            tail         <= table_word[15:8];
            last_slot    <= fill[2:0] - 3'd1;
            backdrop     <= invalid ? 12'd0 : table_word[31:20];
            header_empty <= list_empty;
        end
    end

    // ------------------------------------------------------------------------
    // Block walk
    // ------------------------------------------------------------------------
    // The first entry is read in HEAD straight from the tile-table data
    // register. A read is issued only while the output side has room for it.
    assign walk_issue = state == WALK && occupancy < 3'(FIFO_DEPTH + 1);

    always_comb begin
        if (state == HEAD) begin
            edge_rd_enable = !list_empty;
            edge_rd_block  = {tile[0], head};
            edge_rd_slot   = 3'd0;
            issue_last     = head == table_word[15:8] && fill == 4'd1;
            link_rd_enable = !list_empty && head != table_word[15:8];
            link_rd_addr   = {tile[0], head};
        end else begin
            edge_rd_enable = walk_issue;
            edge_rd_block  = {tile[0], block};
            edge_rd_slot   = slot;
            issue_last     = at_tail && slot == last_slot;
            link_rd_enable = walk_issue && block_end && !at_tail && !next_at_tail;
            link_rd_addr   = {tile[0], link_rd_data[7:0]};
        end
    end

    // The link of the current block was read when the block became current,
    // and the link table holds that data until the next link read.
    assign block_end    = slot == 3'd7;
    assign next_at_tail = link_rd_data[7:0] == tail;

    always_ff @(posedge reader_clk) begin
        if (state == HEAD) begin
            block   <= head;
            slot    <= 3'd1;
            at_tail <= head == table_word[15:8];
        end else if (walk_issue) begin
            slot <= slot + 3'd1;
            if (block_end) begin
                block   <= link_rd_data[7:0];
                at_tail <= next_at_tail;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Words in flight
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy     <= 3'd0;
            entry_valid_1 <= 1'b0;
            entry_valid_2 <= 1'b0;
        end else begin
            occupancy     <= occupancy + {2'd0, edge_rd_enable} + {2'd0, header_load} - {2'd0, take};
            entry_valid_1 <= edge_rd_enable;
            entry_valid_2 <= entry_valid_1;
        end
    end

    always_ff @(posedge reader_clk) begin
        entry_last_1 <= issue_last;
        entry_last_2 <= entry_last_1;
    end

    // ------------------------------------------------------------------------
    // Output register and FIFO
    // ------------------------------------------------------------------------
    always_comb begin
        word_valid = header_load | entry_valid_2;
        word_last  = header_load ? header_empty : entry_last_2;
        if (header_load) begin
            word_data = {39'd0, tile, 1'b0, frame_overflow, invalid, header_empty, backdrop};
        end else begin
            word_data = edge_rd_entry;
        end
    end

    assign take        = rd_data_valid & rd_data_ready;
    assign output_free = ~rd_data_valid | rd_data_ready;
    assign fifo_empty  = fifo_count == 2'd0;
    assign fifo_pop    = output_free & ~fifo_empty;
    assign fifo_push   = word_valid & ~(output_free & fifo_empty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_valid      <= 1'b0;
            rd_data_last       <= 1'b0;
            fifo_count         <= 2'd0;
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer  <= 2'd0;
        end else begin
            if (output_free) begin
                rd_data_valid <= word_valid | ~fifo_empty;
                rd_data_last  <= fifo_empty ? (word_valid & word_last) : fifo_last[fifo_read_pointer];
            end
            fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
            if (fifo_push) begin
                fifo_write_pointer <= fifo_write_pointer == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_write_pointer + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= fifo_read_pointer == 2'(FIFO_DEPTH - 1) ? 2'd0 : fifo_read_pointer + 2'd1;
            end
        end
    end

    always_ff @(posedge reader_clk) begin
        if (output_free) begin
            rd_data <= fifo_empty ? word_data : fifo_data[fifo_read_pointer];
        end
    end

    // Every word is written at the FIFO write pointer, also when it goes
    // straight to the output register, so that rd_data_ready only steers the
    // output register and the pointers.
    always_ff @(posedge reader_clk) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
            if (word_valid && fifo_write_pointer == 2'(i)) begin
                fifo_data[i] <= word_data;
                fifo_last[i] <= word_last;
            end
        end
    end

endmodule
