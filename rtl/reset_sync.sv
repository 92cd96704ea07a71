// ============================================================================
// reset_sync.sv
// Reset synchronizer, active-high output
// ============================================================================

module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic [STAGES-1:0] chain;

    // Assertion also passes through the chain, because no scan flop of the
    // library has an asynchronous reset and the chain stays off scan.
    always_ff @(posedge clk) begin
        chain <= {chain[STAGES-2:0], ~rst_n};
    end

    assign rst = chain[STAGES-1];

endmodule
