// ============================================================================
// payload_verifier.sv
// Receive payload verifier, top level
// ============================================================================

module payload_verifier #(
    parameter int XBAR_BYTES = 32
) (
    // Core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // Register clock and reset
    input  logic         axil_clk,
    input  logic         axil_rst_n,

    // Payload stream
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [41:0]  s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // Verdict records
    output logic [127:0] evt_data,
    output logic         evt_valid,
    input  logic         evt_ready,

    // AXI4-Lite slave
    input  logic [15:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [15:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    // Scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The ready and valid flops are reset by the three-stage chains. The
    // two-stage chains only force the ports low, one edge earlier, so that no
    // port takes a transfer while the logic behind it is entering reset.
    logic core_rst;
    logic core_port_rst;
    logic axil_rst;
    logic axil_port_rst;

    reset_sync #(.STAGES(3)) u_rst_sync_core (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst)
    );

    reset_sync #(.STAGES(2)) u_rst_sync_core_port (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_port_rst)
    );

    reset_sync #(.STAGES(3)) u_rst_sync_axil (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .rst   (axil_rst)
    );

    reset_sync #(.STAGES(2)) u_rst_sync_axil_port (
        .clk   (axil_clk),
        .rst_n (axil_rst_n),
        .rst   (axil_port_rst)
    );

    // ------------------------------------------------------------------------
    // Chunk datapath
    // ------------------------------------------------------------------------

    logic                   stop_now;
    logic                   stop_at_boundary;
    logic                   seg_start_valid;
    pv_pkg::seg_start_t     seg_start;
    logic                   seg_end_valid;
    pv_pkg::seg_end_t       seg_end;
    logic                   report_valid;
    pv_pkg::chunk_report_t  report;
    logic                   datapath_idle;

    chunk_datapath #(.XBAR_BYTES(XBAR_BYTES)) u_datapath (
        .clk              (clk),
        .rst              (core_rst),
        .port_rst         (core_port_rst),
        .scan_en          (scan_en),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .stop_now         (stop_now),
        .stop_at_boundary (stop_at_boundary),
        .seg_start_valid  (seg_start_valid),
        .seg_start        (seg_start),
        .seg_end_valid    (seg_end_valid),
        .seg_end          (seg_end),
        .report_valid     (report_valid),
        .report           (report),
        .idle             (datapath_idle)
    );

    // ------------------------------------------------------------------------
    // Connection state
    // ------------------------------------------------------------------------

    logic                   state_valid;
    logic                   state_not_seen;
    logic                   state_unconfirmed;
    logic [31:0]            state_lead;
    logic [31:0]            state_start;
    logic                   sweep;
    logic [7:0]             sweep_address;
    logic                   state_idle;

    connection_state u_state (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .seg_start_valid (seg_start_valid),
        .seg_start       (seg_start),
        .seg_end_valid   (seg_end_valid),
        .seg_end         (seg_end),
        .state_valid       (state_valid),
        .state_not_seen    (state_not_seen),
        .state_unconfirmed (state_unconfirmed),
        .state_lead        (state_lead),
        .state_start       (state_start),
        .sweep             (sweep),
        .sweep_address     (sweep_address),
        .idle              (state_idle)
    );

    // ------------------------------------------------------------------------
    // Verdict builder
    // ------------------------------------------------------------------------

    logic                   record_valid;
    logic [127:0]           record;
    logic                   update_valid;
    pv_pkg::count_update_t  update;
    logic                   segment_finished;
    logic                   resync;
    logic                   verdict_idle;

    verdict_builder u_verdict (
        .clk               (clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .state_valid       (state_valid),
        .state_not_seen    (state_not_seen),
        .state_unconfirmed (state_unconfirmed),
        .state_lead        (state_lead),
        .state_start       (state_start),
        .report_valid      (report_valid),
        .report            (report),
        .record_valid      (record_valid),
        .record            (record),
        .update_valid      (update_valid),
        .update            (update),
        .segment_finished  (segment_finished),
        .resync            (resync),
        .idle              (verdict_idle)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic                   counter_stop;
    logic                   counter_read;
    logic [9:0]             counter_conn;
    logic                   counter_word;
    logic                   counter_valid;
    logic [31:0]            counter_data;
    logic                   counter_idle;

    counter_bank u_counters (
        .clk              (clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .update_valid     (update_valid),
        .update           (update),
        .segment_started  (seg_start_valid),
        .segment_finished (segment_finished),
        .stop             (counter_stop),
        .sweep            (sweep),
        .sweep_address    (sweep_address),
        .read_request     (counter_read),
        .read_conn        (counter_conn),
        .read_word        (counter_word),
        .read_valid       (counter_valid),
        .read_data        (counter_data),
        .idle             (counter_idle)
    );

    // ------------------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------------------

    logic                   event_stop;

    event_queue u_events (
        .clk          (clk),
        .rst          (core_rst),
        .port_rst     (core_port_rst),
        .scan_en      (scan_en),
        .record_valid (record_valid),
        .record       (record),
        .evt_data     (evt_data),
        .evt_valid    (evt_valid),
        .evt_ready    (evt_ready),
        .stop         (event_stop)
    );

    // ------------------------------------------------------------------------
    // Clear and sweep
    // ------------------------------------------------------------------------

    logic                   clear_request;
    logic                   clearing;
    logic                   reset_sweep;
    logic                   drained;

    assign drained  = datapath_idle & verdict_idle & state_idle & counter_idle;
    assign stop_now = sweep | event_stop | counter_stop;

    clear_controller u_clear (
        .clk              (clk),
        .rst              (core_rst),
        .clear_request    (clear_request),
        .drained          (drained),
        .stop_at_boundary (stop_at_boundary),
        .sweep            (sweep),
        .sweep_address    (sweep_address),
        .clearing         (clearing),
        .reset_sweep      (reset_sweep)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    axil_registers u_regs (
        .axil_clk        (axil_clk),
        .axil_rst        (axil_rst),
        .axil_port_rst   (axil_port_rst),
        .scan_en         (scan_en),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .clk             (clk),
        .rst             (core_rst),
        .port_rst        (core_port_rst),
        .reset_sweep     (reset_sweep),
        .clearing        (clearing),
        .resync          (resync),
        .record_built    (record_valid),
        .segment_ended   (seg_end_valid),
        .clear_request   (clear_request),
        .counter_read    (counter_read),
        .counter_conn    (counter_conn),
        .counter_word    (counter_word),
        .counter_valid   (counter_valid),
        .counter_data    (counter_data)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement, which replaces this tie
    assign scan_out = '0;

endmodule
