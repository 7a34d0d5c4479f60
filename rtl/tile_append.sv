// ============================================================================
// tile_append.sv : append queue and tile-table update pipeline
// ============================================================================
module tile_append #(
    parameter logic PARITY = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [1:0]   push_valid,
    input  logic [15:0]  push_addr,
    input  logic [3:0]   push_delta,
    input  logic [127:0] push_entry,
    output logic         push_space,

    input  logic         frame_start,

    output logic         edge_wr_enable,
    output logic [7:0]   edge_wr_block,
    output logic [2:0]   edge_wr_slot,
    output logic [63:0]  edge_wr_data,

    output logic         link_wr_valid,
    output logic [8:0]   link_wr_addr,
    output logic [8:0]   link_wr_next,

    input  logic         ext_rd_enable,
    input  logic [7:0]   ext_rd_addr,
    output logic [31:0]  ext_rd_data,
    input  logic         ext_wr_enable,
    input  logic [7:0]   ext_wr_addr,
    input  logic [31:0]  ext_wr_data,

    output logic         append_idle,
    output logic         append_overflow,
    output logic         queue_busy,
    output logic         append_issue,
    output logic [8:0]   blocks_used
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    localparam int QUEUE_DEPTH = 8;

    logic         queue_clk;
    logic         stage_clk;
    logic         stage_active;

    logic [7:0]   queue_addr  [QUEUE_DEPTH];
    logic [1:0]   queue_delta [QUEUE_DEPTH];
    logic [63:0]  queue_entry [QUEUE_DEPTH];
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [3:0]   queue_count;
    logic [3:0]   queue_count_next;
    logic         push_first;
    logic         push_second;
    logic [2:0]   write_pointer_second;
    logic         second_half;
    logic [7:0]   half_addr  [2];
    logic [1:0]   half_delta [2];
    logic [63:0]  half_entry [2];

    logic         issue;

    logic         read_enable;
    logic [7:0]   read_addr;
    logic [31:0]  macro_rd_data;
    logic         read_pending;
    logic [31:0]  table_data;

    logic         a1_valid;
    logic [7:0]   a1_addr;
    logic [1:0]   a1_delta;
    logic [63:0]  a1_entry;

    logic         a2_valid;
    logic [7:0]   a2_addr;
    logic [1:0]   a2_delta;
    logic [63:0]  a2_entry;

    logic         a3_valid;
    logic [7:0]   a3_addr;
    logic [31:0]  a3_word;
    logic [63:0]  a3_entry;
    logic         a3_store;
    logic [7:0]   a3_block;
    logic [2:0]   a3_slot;
    logic         a3_link;
    logic [7:0]   a3_link_addr;

    logic         h1_valid;
    logic [7:0]   h1_addr;
    logic [31:0]  h1_word;
    logic         h2_valid;
    logic [7:0]   h2_addr;
    logic [31:0]  h2_word;

    logic [31:0]  current_word;
    logic [7:0]   current_head;
    logic [7:0]   current_tail;
    logic [3:0]   current_fill;
    logic [11:0]  current_backdrop;
    logic         list_empty;
    logic         block_full;
    logic         need_block;
    logic         block_available;
    logic         allocate;
    logic         drop;
    logic [7:0]   new_block;
    logic [7:0]   next_head;
    logic [7:0]   next_tail;
    logic [3:0]   next_fill;
    logic [11:0]  next_backdrop;
    logic         backdrop_saturated;
    logic [8:0]   block_count;

    logic         write_enable;
    logic [7:0]   write_addr;
    logic [31:0]  write_data;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    // The stage registers take no enable. Their clock runs only while an
    // append or a port A read is in flight.
    assign stage_active = queue_busy | a1_valid | a2_valid | a3_valid | h1_valid | read_pending;

    clock_gate u_queue_clock_gate (
        .clk       (clk),
        .enable    (push_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    clock_gate u_stage_clock_gate (
        .clk       (clk),
        .enable    (stage_active),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    // ------------------------------------------------------------------------
    // Append queue
    // ------------------------------------------------------------------------
    assign push_first           = push_valid[0] & push_space;
    assign push_second          = push_valid[1] & push_space;
    assign write_pointer_second = write_pointer + 3'd1;
    assign queue_busy           = queue_count != 4'd0;
    assign queue_count_next     = queue_count + {3'd0, push_first} + {3'd0, push_second} - {3'd0, issue};

    // The two pushes always land in entries of opposite index parity, so
    // each half of the queue needs one shared slot select, not one per entry.
    assign second_half = ~write_pointer[0];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            if (second_half == 1'(h)) begin
                half_addr[h]  = push_addr[15:8];
                half_delta[h] = push_delta[3:2];
                half_entry[h] = push_entry[127:64];
            end else begin
                half_addr[h]  = push_addr[7:0];
                half_delta[h] = push_delta[1:0];
                half_entry[h] = push_entry[63:0];
            end
        end
    end

    always_ff @(posedge queue_clk) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if ((push_first && write_pointer == 3'(i)) || (push_second && write_pointer_second == 3'(i))) begin
                queue_addr[i]  <= half_addr[i % 2];
                queue_delta[i] <= half_delta[i % 2];
                queue_entry[i] <= half_entry[i % 2];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queue_count   <= 4'd0;
            push_space    <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {2'd0, push_first} + {2'd0, push_second};
            read_pointer  <= read_pointer + {2'd0, issue};
            queue_count   <= queue_count_next;
            push_space    <= queue_count_next <= 4'(QUEUE_DEPTH - 2);
        end
    end

    // ------------------------------------------------------------------------
    // A0: issue to port A
    // ------------------------------------------------------------------------
    assign issue = queue_busy;

    assign read_enable = issue | ext_rd_enable;
    assign read_addr   = ext_rd_enable ? ext_rd_addr : queue_addr[read_pointer];

    // ------------------------------------------------------------------------
    // Tile table
    // ------------------------------------------------------------------------
    assign write_enable = a3_valid | ext_wr_enable;
    assign write_addr   = ext_wr_enable ? ext_wr_addr : a3_addr;
    assign write_data   = ext_wr_enable ? ext_wr_data : a3_word;

    sram_2p_256x32 u_tile_table (
        .clk       (clk),
        .rd_enable (read_enable),
        .rd_addr   (read_addr),
        .rd_data   (macro_rd_data),
        .wr_enable (write_enable),
        .wr_addr   (write_addr),
        .wr_data   (write_data)
    );

    // ------------------------------------------------------------------------
    // A1: read data register
    // ------------------------------------------------------------------------
    // The macro output holds the last read, so loading it on every stage
    // clock edge keeps the register equal to the latest completed read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    always_ff @(posedge stage_clk) begin
        table_data <= macro_rd_data;
    end

    assign ext_rd_data = table_data;

    // ------------------------------------------------------------------------
    // A2: modify with bypass
    // ------------------------------------------------------------------------
    // The append in A3 and the two written before it are not yet in the word
    // read for A2, the oldest because its write and that read share one edge.
    always_comb begin
        if (a3_valid && a3_addr == a2_addr) begin
            current_word = a3_word;
        end else if (h1_valid && h1_addr == a2_addr) begin
            current_word = h1_word;
        end else if (h2_valid && h2_addr == a2_addr) begin
            current_word = h2_word;
        end else begin
            current_word = table_data;
        end
    end

    assign current_head     = current_word[7:0];
    assign current_tail     = current_word[15:8];
    assign current_fill     = current_word[19:16];
    assign current_backdrop = current_word[31:20];

    // block allocation
    assign list_empty      = current_fill == 4'd0;
    assign block_full      = current_fill[3];
    assign need_block      = list_empty | block_full;
    assign block_available = ~block_count[8];
    assign allocate        = need_block & block_available;
    assign drop            = need_block & ~block_available;
    assign new_block       = block_count[7:0];

    assign next_head = (list_empty & block_available) ? new_block : current_head;
    assign next_tail = allocate ? new_block : current_tail;

    always_comb begin
        if (drop) begin
            next_fill = current_fill;
        end else if (need_block) begin
            next_fill = 4'd1;
        end else begin
            next_fill = current_fill + 4'd1;
        end
    end

    // backdrop accumulation
    always_comb begin
        backdrop_saturated = 1'b0;
        next_backdrop      = current_backdrop;
        if (a2_delta == 2'b01) begin
            if (current_backdrop == 12'h7ff) begin
                backdrop_saturated = 1'b1;
            end else begin
                next_backdrop = current_backdrop + 12'd1;
            end
        end else if (a2_delta == 2'b11) begin
            if (current_backdrop == 12'h800) begin
                backdrop_saturated = 1'b1;
            end else begin
                next_backdrop = current_backdrop - 12'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 9'd0;
        end else if (frame_start) begin
            block_count <= 9'd0;
        end else if (a2_valid && allocate) begin
            block_count <= block_count + 9'd1;
        end
    end

    assign blocks_used = block_count;

    // ------------------------------------------------------------------------
    // Stage valid bits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_valid        <= 1'b0;
            a2_valid        <= 1'b0;
            a3_valid        <= 1'b0;
            h1_valid        <= 1'b0;
            h2_valid        <= 1'b0;
            append_overflow <= 1'b0;
        end else begin
            a1_valid        <= issue;
            a2_valid        <= a1_valid;
            a3_valid        <= a2_valid;
            h1_valid        <= a3_valid;
            h2_valid        <= h1_valid;
            append_overflow <= a2_valid & (drop | backdrop_saturated);
        end
    end

    // ------------------------------------------------------------------------
    // Stage data
    // ------------------------------------------------------------------------
    always_ff @(posedge stage_clk) begin
        a1_addr  <= queue_addr[read_pointer];
        a1_delta <= queue_delta[read_pointer];
        a1_entry <= queue_entry[read_pointer];

        a2_addr  <= a1_addr;
        a2_delta <= a1_delta;
        a2_entry <= a1_entry;

        a3_addr      <= a2_addr;
        a3_word      <= {next_backdrop, next_fill, next_tail, next_head};
        a3_entry     <= a2_entry;
        a3_store     <= ~drop;
        a3_block     <= allocate ? new_block : current_tail;
        a3_slot      <= need_block ? 3'd0 : current_fill[2:0];
        a3_link      <= block_full & block_available;
        a3_link_addr <= current_tail;

        h1_addr <= a3_addr;
        h1_word <= a3_word;
        h2_addr <= h1_addr;
        h2_word <= h1_word;
    end

    // ------------------------------------------------------------------------
    // A3: entry and link writes
    // ------------------------------------------------------------------------
    assign edge_wr_enable = a3_valid & a3_store;
    assign edge_wr_block  = a3_block;
    assign edge_wr_slot   = a3_slot;
    assign edge_wr_data   = a3_entry;

    assign link_wr_valid = a3_valid & a3_link;
    assign link_wr_addr  = {PARITY, a3_link_addr};
    assign link_wr_next  = {PARITY, a3_block};

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    // Counted at issue, so the pulse lines up with queue_busy for the
    // entry-rate figure. An append dropped later in A2 is still counted.
    assign append_issue = issue;
    assign append_idle  = ~queue_busy & ~a1_valid & ~a2_valid & ~a3_valid & ~h1_valid & ~h2_valid;

endmodule
