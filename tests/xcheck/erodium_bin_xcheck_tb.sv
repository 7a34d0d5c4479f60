// ============================================================================
// erodium_bin_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module erodium_bin_xcheck_tb;

    // ========================================================================
    // Timing
    // ========================================================================
    localparam real GCLK_HALF      = 4.3475;
    localparam real FCLK_HALF      = 6.25;
    localparam int  RESET_FCLKS    = 4;
    localparam int  WATCH_GCLKS    = 150;
    localparam real RELEASE_LATEST = 6.25;

    logic         gclk;
    logic         fclk;
    logic         grst_n;
    logic         frst_n;
    logic         test_mode;
    logic         scan_en;
    logic         watching;
    logic         bus_known;
    int           failures;
    int           samples;

    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic         ahb_hready;

    wire  [7:0]   scan_out;
    wire          seg_ready;
    wire          rd_req_ready;
    wire          rd_data_valid;
    wire  [63:0]  rd_data;
    wire          rd_data_last;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          done;
    wire          irq;

    // ========================================================================
    // Design, every data input unknown
    // ========================================================================
    erodium_bin dut (
        .gclk          (gclk),
        .grst_n        (grst_n),
        .fclk          (fclk),
        .frst_n        (frst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (8'bx),
        .scan_out      (scan_out),
        .seg_valid     (1'bx),
        .seg_ready     (seg_ready),
        .seg_data      (144'bx),
        .rd_req_valid  (1'bx),
        .rd_req_ready  (rd_req_ready),
        .rd_req_tile   (9'bx),
        .rd_data_valid (rd_data_valid),
        .rd_data_ready (1'bx),
        .rd_data       (rd_data),
        .rd_data_last  (rd_data_last),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'bx),
        .ahb_hwdata    (32'bx),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .done          (done),
        .irq           (irq)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        gclk = 1'b0;
        forever #(GCLK_HALF) gclk = ~gclk;
    end

    initial begin
        fclk = 1'b0;
        #1.7;
        forever #(FCLK_HALF) fclk = ~fclk;
    end

    // ========================================================================
    // Checks
    // ========================================================================
    // Icarus mishandles $isunknown on a concatenation of nets, so each output
    // is tested alone through its reduction.
    task automatic check_output(input string name, input logic value);
        samples++;
        if ((^value) === 1'bx) begin
            failures++;
            if (failures <= 10) begin
                $display("XCHECK FAIL: %s is %b at %t", name, value, $realtime);
            end
        end
    endtask

    task automatic check_graphics_outputs();
        check_output("seg_ready", seg_ready);
        check_output("rd_req_ready", rd_req_ready);
        check_output("rd_data_valid", rd_data_valid);
        check_output("rd_data_last", rd_data_last);
        check_output("done", done);
        check_output("irq", irq);
    endtask

    task automatic check_fabric_outputs();
        check_output("ahb_hreadyout", ahb_hreadyout);
        check_output("ahb_hresp", ahb_hresp);
    endtask

    always @(negedge gclk) begin
        if (watching) begin
            check_graphics_outputs();
        end
    end

    always @(negedge fclk) begin
        if (watching) begin
            check_fabric_outputs();
        end
        if (watching && bus_known) begin
            check_output("ahb_hrdata", ^ahb_hrdata);
        end
    end

    // ========================================================================
    // Reset sequences
    // ========================================================================
    task automatic wait_fclks(input int count);
        repeat (count) @(posedge fclk);
    endtask

    task automatic wait_gclks(input int count);
        repeat (count) @(posedge gclk);
    endtask

    task automatic bus_unknown();
        ahb_hsel   = 1'bx;
        ahb_haddr  = 12'bx;
        ahb_htrans = 2'bx;
        ahb_hwrite = 1'bx;
        ahb_hready = 1'bx;
    endtask

    task automatic bus_idle();
        ahb_hsel   = 1'b0;
        ahb_haddr  = 12'h000;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hready = 1'b1;
    endtask

    // A read of TOLERANCE in the address phase at the first fclk edge after
    // the release, then idle. The data phase must give a known word.
    task automatic first_read_after_release();
        ahb_hsel   <= 1'b1;
        ahb_haddr  <= 12'h008;
        ahb_htrans <= 2'b10;
        @(posedge fclk);
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
    endtask

    // Released as the system's reset controller does it, a delay after an fclk
    // edge. With no delay the release is a nonblocking update of that edge, so
    // the edge itself still sees the reset.
    task automatic fabric_reset_released_at(input real delay);
        frst_n = 1'b0;
        wait_fclks(RESET_FCLKS);
        if (delay == 0.0) begin
            frst_n <= 1'b1;
        end else begin
            #(delay);
            frst_n = 1'b1;
        end
        first_read_after_release();
        wait_fclks(6);
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        failures  = 0;
        samples   = 0;
        watching  = 1'b0;
        bus_known = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        grst_n    = 1'b0;
        frst_n    = 1'b0;
        bus_unknown();

        // both resets at the minimum length, outputs watched from the second fclk
        wait_fclks(2);
        watching = 1'b1;
        wait_fclks(RESET_FCLKS - 2);
        #0.9;
        grst_n = 1'b1;
        #2.3;
        frst_n = 1'b1;
        wait_gclks(20);

        // fabric reset alone, while the graphics domain clears its tile table
        #3.3;
        frst_n = 1'b0;
        wait_fclks(RESET_FCLKS);
        #0.6;
        frst_n = 1'b1;
        wait_gclks(60);

        // fabric resets released on an fclk edge, at the earliest and latest
        // times of the port budget, with the bus known from the assertion on
        @(negedge fclk);
        bus_idle();
        @(posedge fclk);
        #0.8;
        bus_known = 1'b1;
        fabric_reset_released_at(0.0);
        fabric_reset_released_at(RELEASE_LATEST);
        bus_known = 1'b0;
        @(negedge fclk);
        bus_unknown();
        wait_gclks(20);

        // graphics reset alone
        #1.1;
        grst_n = 1'b0;
        wait_fclks(RESET_FCLKS);
        #0.4;
        grst_n = 1'b1;
        wait_gclks(WATCH_GCLKS);

        watching = 1'b0;
        if (samples == 0) begin
            $display("XCHECK FAIL: no output was sampled");
            failures++;
        end
        $display("xcheck: %0d samples, %0d unknown", samples, failures);
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
