// ============================================================================
// clock_gate_box.v
// Clock gate cell as a black box for the miter
// ============================================================================

(* blackbox *)
module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);
endmodule
