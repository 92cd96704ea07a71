// ============================================================================
// xcheck.sv
// Unknown control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    localparam realtime PERIOD      = 1.0;
    localparam int      CORE_RESET  = 8;
    localparam int      AXIL_RESET  = 5;
    localparam int      SWEEP_LIMIT = 300;
    localparam int      AXIL_WAIT   = 64;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         axil_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         axil_rst_n = 1'b1;
    logic [255:0] s_axis_tdata = '0;
    logic [31:0]  s_axis_tkeep = '0;
    logic         s_axis_tlast = 1'b0;
    logic [41:0]  s_axis_tuser = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [127:0] evt_data;
    logic         evt_valid;
    logic         evt_ready = 1'b1;
    logic [15:0]  s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready = 1'b1;
    logic [15:0]  s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b1;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    payload_verifier dut (.*);

    // Every axil_clk rising edge falls on a clk rising edge
    always #(PERIOD / 2) clk = ~clk;
    always @(posedge clk) axil_clk <= ~axil_clk;

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    // Checking starts at the edge from which the outputs are held low in reset
    bit core_checked;
    bit axil_checked;
    int unknown_count [string];
    int failures;
    int unknown_before_reset;

    task automatic count_unknown(string name, logic [1:0] value, bit checked);
        if (!checked || !$isunknown(value))
            return;
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            $display("%s is unknown at %0t", name, $realtime);
        end
        unknown_count[name]++;
        failures++;
    endtask

    // Sampled just before each clk edge
    always @(posedge clk) begin
        #(PERIOD * 0.9);
        if (!core_checked && $isunknown({s_axis_tready, evt_valid}))
            unknown_before_reset++;
        count_unknown("s_axis_tready", s_axis_tready, core_checked);
        count_unknown("evt_valid", evt_valid, core_checked);
        count_unknown("s_axil_awready", s_axil_awready, axil_checked);
        count_unknown("s_axil_wready", s_axil_wready, axil_checked);
        count_unknown("s_axil_bvalid", s_axil_bvalid, axil_checked);
        count_unknown("s_axil_arready", s_axil_arready, axil_checked);
        count_unknown("s_axil_rvalid", s_axil_rvalid, axil_checked);
        count_unknown("s_axil_bresp", s_axil_bresp, axil_checked && s_axil_bvalid === 1'b1);
        count_unknown("s_axil_rresp", s_axil_rresp, axil_checked && s_axil_rvalid === 1'b1);
    end

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    // Each task starts just after an axil_clk edge and samples the ready and
    // valid outputs just before the next one.
    task automatic axil_write(logic [15:0] address, logic [31:0] data);
        bit responded = 1'b0;
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
        for (int cycle = 0; cycle < AXIL_WAIT && !responded; cycle++) begin
            automatic bit address_taken;
            automatic bit data_taken;
            #(PERIOD * 1.8);
            address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
            data_taken    = s_axil_wvalid && s_axil_wready === 1'b1;
            if (s_axil_bvalid === 1'b1) begin
                responded = 1'b1;
                $display("write 0x%04h: bresp %b", address, s_axil_bresp);
            end
            @(posedge axil_clk);
            #(PERIOD * 0.1);
            if (address_taken) s_axil_awvalid = 1'b0;
            if (data_taken)    s_axil_wvalid = 1'b0;
        end
        if (!responded) begin
            $display("write of 0x%04h got no response", address);
            failures++;
            s_axil_awvalid = 1'b0;
            s_axil_wvalid  = 1'b0;
        end
    endtask

    task automatic axil_read(logic [15:0] address);
        bit responded = 1'b0;
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        for (int cycle = 0; cycle < AXIL_WAIT && !responded; cycle++) begin
            automatic bit address_taken;
            #(PERIOD * 1.8);
            address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
            if (s_axil_rvalid === 1'b1) begin
                responded = 1'b1;
                $display("read 0x%04h: rresp %b rdata %h", address, s_axil_rresp, s_axil_rdata);
            end
            @(posedge axil_clk);
            #(PERIOD * 0.1);
            if (address_taken) s_axil_arvalid = 1'b0;
        end
        if (!responded) begin
            $display("read of 0x%04h got no response", address);
            failures++;
            s_axil_arvalid = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset, sweep and accesses
    // ------------------------------------------------------------------------

    initial begin
        int waited;

        // Every flop and both synchronizers start unknown. The design's own
        // assertions are held off until both resets have ended, because their
        // disable conditions are unknown until then.
        $assertoff(0, dut);
        $timeformat(-9, 1, " ns", 0);
        repeat (4) @(posedge axil_clk);
        #(PERIOD * 0.1);
        rst_n      = 1'b0;
        axil_rst_n = 1'b0;

        fork
            begin
                repeat (3) @(posedge clk);
                #(PERIOD * 0.1);
                core_checked = 1'b1;
                repeat (CORE_RESET - 3) @(posedge clk);
                #(PERIOD * 0.1);
                rst_n = 1'b1;
            end
            begin
                repeat (3) @(posedge axil_clk);
                #(PERIOD * 0.1);
                axil_checked = 1'b1;
                repeat (AXIL_RESET - 3) @(posedge axil_clk);
                #(PERIOD * 0.1);
                axil_rst_n = 1'b1;
            end
        join
        $asserton(0, dut);

        // A core register read while the sweep runs
        @(posedge axil_clk);
        #(PERIOD * 0.1);
        axil_read(16'h000C);

        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < SWEEP_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        if (s_axis_tready !== 1'b1) begin
            $display("s_axis_tready still low %0d cycles after the core reset", SWEEP_LIMIT);
            failures++;
        end

        // Accesses after the sweep
        @(posedge axil_clk);
        #(PERIOD * 0.1);
        axil_write(16'h0000, 32'h0);
        axil_read(16'h0000);
        axil_read(16'h0008);
        axil_read(16'h1000);
        axil_read(16'h3000);
        repeat (32) @(posedge clk);

        // A run in which nothing was ever unknown has not tested anything
        if (unknown_before_reset == 0) begin
            $display("no output was unknown before the reset, so the run was not four-state");
            failures++;
        end

        // Summary
        $display("");
        foreach (unknown_count[name])
            $display("%s unknown in %0d samples", name, unknown_count[name]);
        if (failures != 0) begin
            $error("%0d unknown or missing outputs", failures);
            $display("XCHECK FAIL");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
