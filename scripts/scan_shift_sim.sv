// ============================================================================
// scan_shift_sim.sv
// Shift-mode flush of every scan chain
// ============================================================================

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import scan_chain_pkg::*;

    localparam realtime PERIOD = 10.0;

    // ------------------------------------------------------------------------
    // Stimulus sizes
    // ------------------------------------------------------------------------

    function automatic int longest_chain();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain])
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        return longest;
    endfunction

    localparam int LONGEST       = longest_chain();
    localparam int SEGMENT       = LONGEST + 16;
    localparam int SEGMENT_COUNT = 5;
    localparam int STREAM        = SEGMENT * SEGMENT_COUNT;
    localparam int CYCLES        = STREAM + LONGEST + 2;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         axil_clk;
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
    logic         evt_ready = 1'b0;
    logic [15:0]  s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready = 1'b0;
    logic [15:0]  s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    payload_verifier dut (.*);

    // Both clocks run in phase at the shift period
    always #(PERIOD / 2) clk = ~clk;
    assign axil_clk = clk;

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    bit stream [CHAIN_COUNT][STREAM];

    // Each chain gets its own random part, so that two swapped or shorted
    // chains of one length still differ.
    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            automatic bit [31:0] state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
            for (int cycle = 0; cycle < STREAM; cycle++) begin
                automatic int place = cycle % SEGMENT;
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                case (cycle / SEGMENT)
                    0: stream[chain][cycle] = place[0];
                    1: stream[chain][cycle] = place[1];
                    2: stream[chain][cycle] = (place == chain + 8);
                    3: stream[chain][cycle] = (place != chain + 8);
                    default: stream[chain][cycle] = state[0];
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    int compared   [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int unknowns   [CHAIN_COUNT];
    int first_bad  [CHAIN_COUNT];
    bit failed;

    initial begin
        foreach (first_bad[chain])
            first_bad[chain] = -1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);
            #(PERIOD * 0.1);
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                scan_in[chain] = cycle < STREAM ? stream[chain][cycle] : 1'b0;

            #(PERIOD * 0.8);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                automatic int source = cycle - CHAIN_LENGTH[chain];
                automatic logic expected;
                if (source < 0 || source >= STREAM)
                    continue;
                expected = stream[chain][source] ^ CHAIN_INVERTS[chain];
                compared[chain]++;
                if ($isunknown(scan_out[chain])) begin
                    unknowns[chain]++;
                end else if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                end else begin
                    continue;
                end
                if (first_bad[chain] < 0) begin
                    first_bad[chain] = cycle;
                    $display("scan_out[%0d] is %b in cycle %0d, expected %b", chain,
                             scan_out[chain], cycle, expected);
                end
            end
        end

        // Summary
        $display("");
        $display("chain  length  inverts  compared  mismatches  unknown  first bad cycle");
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("%5d  %6d  %7d  %8d  %10d  %7d  %15d", chain, CHAIN_LENGTH[chain],
                     CHAIN_INVERTS[chain], compared[chain], mismatches[chain], unknowns[chain],
                     first_bad[chain]);
            if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] != STREAM)
                failed = 1'b1;
        end
        $display("");

        if (failed) begin
            $error("scan shift failed");
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
