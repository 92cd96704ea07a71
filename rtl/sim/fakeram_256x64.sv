// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 single-port SRAM
// ============================================================================

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] words [256];

    // A write returns the old word on rd_out
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= words[addr_in];
            if (we_in) begin
                words[addr_in] <= wd_in;
            end
        end
    end

endmodule
