// ============================================================================
// axil_registers.sv
// AXI4-Lite register block across both clocks
// ============================================================================

module axil_registers
    import pv_pkg::*;
(
    // Register clock side
    input  logic                 axil_clk,
    input  logic                 axil_rst,
    input  logic                 axil_port_rst,
    input  logic                 scan_en,

    input  logic [15:0]          s_axil_awaddr,
    input  logic                 s_axil_awvalid,
    output logic                 s_axil_awready,
    input  logic [31:0]          s_axil_wdata,
    input  logic [3:0]           s_axil_wstrb,
    input  logic                 s_axil_wvalid,
    output logic                 s_axil_wready,
    output logic [1:0]           s_axil_bresp,
    output logic                 s_axil_bvalid,
    input  logic                 s_axil_bready,
    input  logic [15:0]          s_axil_araddr,
    input  logic                 s_axil_arvalid,
    output logic                 s_axil_arready,
    output logic [31:0]          s_axil_rdata,
    output logic [1:0]           s_axil_rresp,
    output logic                 s_axil_rvalid,
    input  logic                 s_axil_rready,

    // Core clock side
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 port_rst,

    input  logic                 reset_sweep,
    input  logic                 clearing,
    input  logic                 resync,
    input  logic                 record_built,
    input  logic                 segment_ended,
    output logic                 clear_request,

    output logic                 counter_read,
    output logic [CONN_BITS-1:0] counter_conn,
    output logic                 counter_word,
    input  logic                 counter_valid,
    input  logic [31:0]          counter_data
);

    // ------------------------------------------------------------------------
    // Transfers between the clocks
    // ------------------------------------------------------------------------

    // axil_clk is divided from clk with coincident rising edges, so these are
    // timed synchronous paths. Each side holds what it sends for at least a
    // whole axil_clk cycle.
    logic        read_request;
    logic [15:0] read_address;
    logic        read_ack;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic        write_request;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_ack;
    logic [1:0]  write_response;
    logic        core_busy;

    axil_slave u_slave (
        .axil_clk       (axil_clk),
        .rst            (axil_rst),
        .port_rst       (axil_port_rst),
        .scan_en        (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .read_request   (read_request),
        .read_address   (read_address),
        .read_ack       (read_ack),
        .read_data      (read_data),
        .read_response  (read_response),
        .write_request  (write_request),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_strobe   (write_strobe),
        .write_ack      (write_ack),
        .write_response (write_response),
        .core_busy      (core_busy)
    );

    core_registers u_core (
        .clk             (clk),
        .rst             (rst),
        .port_rst        (port_rst),
        .scan_en         (scan_en),
        .read_request    (read_request),
        .read_address    (read_address),
        .read_ack        (read_ack),
        .read_data       (read_data),
        .read_response   (read_response),
        .write_request   (write_request),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_ack       (write_ack),
        .write_response  (write_response),
        .core_busy       (core_busy),
        .reset_sweep     (reset_sweep),
        .clearing        (clearing),
        .resync          (resync),
        .record_built    (record_built),
        .segment_ended   (segment_ended),
        .clear_request   (clear_request),
        .counter_read    (counter_read),
        .counter_conn    (counter_conn),
        .counter_word    (counter_word),
        .counter_valid   (counter_valid),
        .counter_data    (counter_data)
    );

endmodule
