// ============================================================================
// regfile_128x64.sv
// Event queue register file wrapper
// ============================================================================

module regfile_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    logic        macro_read;
    logic        macro_write;
    logic [63:0] write_mask;

    // Scan shift must not disturb the array
    assign macro_read  = read_enable & ~scan_en;
    assign macro_write = write_enable & ~scan_en;
    assign write_mask  = '1;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (macro_write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
