// ============================================================================
// sram_2p_512x16.sv : 512x16 two-port SRAM wrapper, B writes only
// ============================================================================
module sram_2p_512x16 (
    input  logic        clk,
    input  logic        a_enable,
    input  logic        a_write,
    input  logic [8:0]  a_addr,
    input  logic [15:0] a_wdata,
    output logic [15:0] a_rdata,
    input  logic        b_enable,
    input  logic [8:0]  b_addr,
    input  logic [15:0] b_wdata
);

    logic [15:0] unused_b_dout;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
        // read and write port
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_enable & a_write),
        .A_REN       (a_enable & ~a_write),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        // write port
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_enable),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_b_dout),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

endmodule
