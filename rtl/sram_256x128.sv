// ============================================================================
// sram_256x128.sv
// Connection state SRAM wrapper
// ============================================================================

module sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    logic chip_enable;
    logic write_enable;

    // Scan shift must not disturb the array
    assign chip_enable  = enable & ~scan_en;
    assign write_enable = write & ~scan_en;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
