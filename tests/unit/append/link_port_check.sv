// ============================================================================
// link_port_check.sv : link table port A read and write never coincide
// ============================================================================
module link_port_check (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rd_enable,
    input  logic [8:0] rd_addr,
    input  logic [1:0] wr_valid
);

    // Port A serves both the reader and the even pipeline, and the macro has
    // no conflict handling, so a read would drop the write of the same cycle.
    always @(posedge clk) begin
        if (rst_n) begin
            link_port_exclusive : assert (!(rd_enable && wr_valid[0]))
                else $error("link_table port A: link read of block 0x%03h and an even link write in one cycle", rd_addr);
        end
    end

endmodule

bind link_table link_port_check u_link_port_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_enable (rd_enable),
    .rd_addr   (rd_addr),
    .wr_valid  (wr_valid)
);
