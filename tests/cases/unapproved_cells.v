// ============================================================================
// unapproved_cells.v
// Netlist with cells off the approved list
// ============================================================================

module unapproved_cells (
    input  wire clk,
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    output wire y
);
    wire n1;
    wire n2;
    wire n3;

    AOI31xp33_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .A3(c), .B(d), .Y(n1));
    NAND4xp75_ASAP7_75t_L u_nand (.A(a), .B(b), .C(c), .D(n1), .Y(n2));
    DLLx1_ASAP7_75t_R u_latch (.CLK(clk), .D(n2), .Q(n3));
    DFFLQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
    BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());
endmodule
