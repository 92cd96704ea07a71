// ============================================================================
// clear_controller.sv
// Clear command and sweep of state and counters
// ============================================================================

module clear_controller (
    input  logic       clk,
    input  logic       rst,

    input  logic       clear_request,
    input  logic       drained,

    output logic       stop_at_boundary,
    output logic       sweep,
    output logic [7:0] sweep_address,
    output logic       clearing,
    output logic       reset_sweep
);

    // The stream can still take a beat or two after stop_at_boundary rises,
    // so the drained flag is trusted only after a few cycles.
    localparam int SETTLE_CYCLES = 4;

    logic       clear_pending;
    logic [2:0] settle;

    // A sweep follows every core reset
    always_ff @(posedge clk) begin
        if (rst) begin
            clear_pending <= 1'b0;
            settle        <= '0;
            sweep         <= 1'b1;
            sweep_address <= '0;
            reset_sweep   <= 1'b1;
        end else if (sweep) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'hFF) begin
                sweep         <= 1'b0;
                reset_sweep   <= 1'b0;
                clear_pending <= 1'b0;
            end
        end else if (clear_pending) begin
            if (settle != 3'(SETTLE_CYCLES)) begin
                settle <= settle + 3'd1;
            end else if (drained) begin
                sweep <= 1'b1;
            end
        end else if (clear_request) begin
            clear_pending <= 1'b1;
            settle        <= '0;
        end
    end

    assign stop_at_boundary = clear_pending;
    assign clearing         = clear_pending;

endmodule
