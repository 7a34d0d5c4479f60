// ============================================================================
// crossing_tb.sv : enable and status crossings at awkward clock phases
// ============================================================================
`timescale 1ns/1ps

module crossing_tb;

    localparam real         GCLK_HALF_NS = 4.3475;
    localparam real         FCLK_HALF_NS = 6.25;
    localparam logic [11:0] REG_CONTROL  = 12'h004;
    localparam int          IRQ_CYCLES   = 8;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic         gclk          = 1'b0;
    logic         fclk          = 1'b0;
    logic         grst_n        = 1'b0;
    logic         frst_n        = 1'b0;
    logic         test_mode     = 1'b0;
    logic         scan_en       = 1'b0;
    logic [7:0]   scan_in       = 8'd0;
    logic [7:0]   scan_out;
    logic         seg_valid     = 1'b0;
    logic         seg_ready;
    logic [143:0] seg_data      = '0;
    logic         rd_req_valid  = 1'b0;
    logic         rd_req_ready;
    logic [8:0]   rd_req_tile   = 9'd0;
    logic         rd_data_valid;
    logic         rd_data_ready = 1'b1;
    logic [63:0]  rd_data;
    logic         rd_data_last;
    logic         ahb_hsel      = 1'b0;
    logic [11:0]  ahb_haddr     = 12'd0;
    logic [1:0]   ahb_htrans    = 2'b00;
    logic         ahb_hwrite    = 1'b0;
    logic [2:0]   ahb_hsize     = 3'd2;
    logic [31:0]  ahb_hwdata    = 32'd0;
    logic         ahb_hready    = 1'b1;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         done;
    logic         irq;

    erodium_bin dut (.*);

    always #(GCLK_HALF_NS) gclk = ~gclk;

    initial begin
        #(1.3);
        forever #(FCLK_HALF_NS) fclk = ~fclk;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int  failures    = 0;
    int  checks      = 0;
    bit  irq_held    = 1'b0;
    int  irq_low_at  = 0;
    int  gcycle      = 0;

    always @(posedge gclk) begin
        gcycle++;
        if (irq_held && irq !== 1'b1) begin
            failures++;
            irq_low_at = gcycle;
            $display("FAIL: irq low in gclk cycle %0d while both CONTROL values give irq = 1", gcycle);
        end
    end

    // ------------------------------------------------------------------------
    // Status snapshot held while announced
    // ------------------------------------------------------------------------
    // The fabric side copies the holding register at an fclk edge where its
    // synchronized request differs from its acknowledge. The register must
    // then still hold the value it had when the request toggled.
    logic [184:0] announced;
    int           copies       = 0;
    int           copy_changes = 0;

    always @(dut.u_clock_crossing.status_req) begin
        if (dut.u_clock_crossing.grst_n_sync === 1'b1) begin
            #(0.01);
            announced = dut.u_clock_crossing.status_hold;
        end
    end

    always @(posedge fclk) begin
        if (frst_n && dut.u_clock_crossing.graphics_running === 1'b1
                && dut.u_clock_crossing.status_req_sync !== dut.u_clock_crossing.status_ack) begin
            copies++;
            if (dut.u_clock_crossing.status_hold !== announced) begin
                copy_changes++;
                failures++;
                $display("FAIL: status copied at %0t while the holding register differs from the value announced",
                         $realtime);
            end
        end
    end

    // A graphics reset that starts a given time after a request toggle
    task automatic reset_after_toggle(input real delay_ns);
        @(dut.u_clock_crossing.status_req);
        #(delay_ns);
        grst_n = 1'b0;
        #(60.0);
        grst_n = 1'b1;
        repeat (40) @(posedge gclk);
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite writes, driven at the falling fclk edge
    // ------------------------------------------------------------------------
    // Returns at the rising edge that ends the last data phase.
    task automatic control_writes(input logic [1:0] values[$]);
        @(negedge fclk);
        foreach (values[i]) begin
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr  = REG_CONTROL;
            ahb_hwrite = 1'b1;
            if (i > 0)
                ahb_hwdata = {30'd0, values[i - 1]};
            @(negedge fclk);
        end
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = {30'd0, values[values.size() - 1]};
        @(posedge fclk);
    endtask

    // The first stage of one enable bit keeps its old value for one gclk
    // cycle after the synchronizer input changes, as a late-resolving sample
    // would.
    task automatic late_bit(input int bit_index);
        logic [1:0] previous;
        logic [1:0] mixed;
        previous = dut.u_clock_crossing.u_irq_enable_sync.d;
        @(dut.u_clock_crossing.u_irq_enable_sync.d);
        @(posedge gclk);
        #(0.1);
        mixed            = dut.u_clock_crossing.u_irq_enable_sync.sync_stage1;
        mixed[bit_index] = previous[bit_index];
        force dut.u_clock_crossing.u_irq_enable_sync.sync_stage1 = mixed;
        @(negedge gclk);
        release dut.u_clock_crossing.u_irq_enable_sync.sync_stage1;
    endtask

    // A swap between two enables that both give irq = 1, with the named bit
    // late, then the irq rule of 8 gclk cycles for the final value.
    task automatic swap(input logic [1:0] values[$], input int bit_index, input real offset_ns);
        realtime written;
        @(posedge gclk);
        #(offset_ns);
        irq_held = 1'b1;
        fork
            control_writes(values);
            late_bit(bit_index);
        join
        written = $realtime;
        repeat (IRQ_CYCLES + 4) @(posedge gclk);
        irq_held = 1'b0;
        checks++;
        if (dut.u_frame_control.irq_enable !== values[values.size() - 1]) begin
            failures++;
            $display("FAIL: enables %b after writing %p, expected %b", dut.u_frame_control.irq_enable,
                     values, values[values.size() - 1]);
        end
    endtask

    task automatic irq_falls_within_rule(input real offset_ns);
        realtime written;
        logic [1:0] values[$];
        @(posedge gclk);
        #(offset_ns);
        values = '{2'b00};
        control_writes(values);
        written = $realtime;
        while (irq === 1'b1 && $realtime - written < 2.0 * IRQ_CYCLES * 2.0 * GCLK_HALF_NS)
            @(posedge gclk);
        checks++;
        if (irq !== 1'b0 || $realtime - written > IRQ_CYCLES * 2.0 * GCLK_HALF_NS + 0.01) begin
            failures++;
            $display("FAIL: irq fell %0.2f ns after CONTROL = 0, the rule allows %0.2f ns",
                     $realtime - written, IRQ_CYCLES * 2.0 * GCLK_HALF_NS);
        end
    endtask

    // From CONTROL = 0, a train of writes that alternate between 0x1 and 0x2,
    // one per fclk cycle. Every value raises irq, so irq must rise within 8
    // gclk cycles of the end of the first data phase.
    task automatic train_from_zero(input real offset_ns);
        logic [1:0] values[$];
        realtime    first_end;
        realtime    risen;
        values = '{2'b00};
        control_writes(values);
        repeat (IRQ_CYCLES + 2) @(posedge gclk);
        @(posedge gclk);
        #(offset_ns);
        values = '{2'b01, 2'b10, 2'b01, 2'b10, 2'b01, 2'b10, 2'b01, 2'b10, 2'b01};
        fork
            control_writes(values);
            begin
                @(dut.u_ahb_registers.irq_enable);
                first_end = $realtime;
                while (irq !== 1'b1 && $realtime - first_end < 400.0)
                    @(posedge gclk);
                risen = $realtime;
            end
        join
        repeat (IRQ_CYCLES + 2) @(posedge gclk);
        checks++;
        if (risen - first_end > IRQ_CYCLES * 2.0 * GCLK_HALF_NS + 0.01) begin
            failures++;
            $display("FAIL: irq rose %0.2f ns after the first write of a train, the rule allows %0.2f ns",
                     risen - first_end, IRQ_CYCLES * 2.0 * GCLK_HALF_NS);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [1:0] values[$];
        #(100.0);
        @(posedge fclk);
        #(1.0);
        frst_n = 1'b1;
        #(7.0);
        grst_n = 1'b1;
        repeat (8) @(posedge gclk);

        // both events pending, as after a frame that overflowed and reached READOUT
        force dut.u_frame_control.pend_done = 1'b1;
        force dut.u_frame_control.pend_ovf  = 1'b1;
        values = '{2'b01};
        control_writes(values);
        repeat (IRQ_CYCLES + 2) @(posedge gclk);
        checks++;
        if (irq !== 1'b1) begin
            failures++;
            $display("FAIL: irq %b with CONTROL = 1 and both events pending", irq);
        end

        for (int step = 0; step < 8; step++) begin
            values = '{2'b10};
            swap(values, 1, step * 1.1);
            values = '{2'b01};
            swap(values, 0, step * 1.1);
            values = '{2'b10, 2'b01};
            swap(values, 1, step * 1.1);
            values = '{2'b10};
            swap(values, 0, step * 1.1);
            values = '{2'b01};
            swap(values, 1, step * 1.1);
            values = '{2'b10, 2'b01, 2'b10, 2'b01, 2'b10, 2'b01, 2'b10, 2'b01};
            swap(values, step % 2, step * 1.1);
        end

        for (int step = 0; step < 8; step++) begin
            irq_falls_within_rule(step * 1.1);
            values = '{2'b01};
            control_writes(values);
            repeat (IRQ_CYCLES + 2) @(posedge gclk);
        end

        for (int step = 0; step < 8; step++)
            train_from_zero(step * 1.1);

        release dut.u_frame_control.pend_done;
        release dut.u_frame_control.pend_ovf;
        for (int step = 0; step < 48; step++)
            reset_after_toggle(step * 0.9);
        checks++;
        $display("status copies checked: %0d, copied while changed: %0d", copies, copy_changes);
        if (copies == 0) begin
            failures++;
            $display("FAIL: no status copy seen");
        end

        if (failures == 0 && checks > 0)
            $display("PASS");
        else
            $display("FAIL: %0d of %0d checks", failures, checks);
        $finish;
    end

    initial begin
        #(200000.0);
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
