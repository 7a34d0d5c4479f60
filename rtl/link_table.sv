// ============================================================================
// link_table.sv : 512x16 two-port block link table
// ============================================================================
module link_table (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  wr_valid,
    input  logic [17:0] wr_addr,
    input  logic [17:0] wr_next,

    input  logic        rd_enable,
    input  logic [8:0]  rd_addr,
    output logic [8:0]  rd_data
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    logic [8:0]  port_a_addr;
    logic [15:0] port_a_rdata;
    logic        read_pending;

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------
    // The even pipeline writes on port A and the odd one on port B. The reader
    // shares port A, which never sees a read and a write in one cycle, because
    // links are read only in READOUT and written only in BINNING and DRAIN.
    assign port_a_addr = rd_enable ? rd_addr : wr_addr[8:0];

    sram_2p_512x16 u_table (
        .clk      (clk),
        .a_enable (rd_enable | wr_valid[0]),
        .a_write  (~rd_enable),
        .a_addr   (port_a_addr),
        .a_wdata  ({7'd0, wr_next[8:0]}),
        .a_rdata  (port_a_rdata),
        .b_enable (wr_valid[1]),
        .b_addr   (wr_addr[17:9]),
        .b_wdata  ({7'd0, wr_next[17:9]})
    );

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------
    // Loaded only after a read, so it holds the link until the next read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= rd_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rd_data <= port_a_rdata[8:0];
        end
    end

endmodule
