// ============================================================================
// chunk_datapath.sv
// Chunk datapath, stream input to chunk reports
// ============================================================================

module chunk_datapath #(
    parameter int XBAR_BYTES = 32
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  port_rst,
    input  logic                  scan_en,

    // Payload stream
    input  logic [255:0]          s_axis_tdata,
    input  logic [31:0]           s_axis_tkeep,
    input  logic                  s_axis_tlast,
    input  logic [41:0]           s_axis_tuser,
    input  logic                  s_axis_tvalid,
    output logic                  s_axis_tready,

    // Flow control
    input  logic                  stop_now,
    input  logic                  stop_at_boundary,

    // Segment events
    output logic                  seg_start_valid,
    output pv_pkg::seg_start_t    seg_start,
    output logic                  seg_end_valid,
    output pv_pkg::seg_end_t      seg_end,

    // Chunk reports
    output logic                  report_valid,
    output pv_pkg::chunk_report_t report,

    output logic                  idle
);

    localparam int SELECT_COPIES = (XBAR_BYTES == 32) ? 8 : 2;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    // Input register
    logic                       beat_valid;
    logic [255:0]               beat_data;
    logic [31:0]                beat_lanes;
    logic                       beat_first;
    logic                       beat_last;
    logic [41:0]                beat_user;
    logic [13:0]                beat_length;
    logic                       segment_open;

    // Window
    logic [255:0]               low_data;
    logic [31:0]                low_lanes;
    logic [31:0]                high_lanes;
    logic [SELECT_COPIES*5-1:0] main_select;
    logic [SELECT_COPIES*5-1:0] tail_select;
    logic [31:0]                main_mask;
    logic [31:0]                tail_mask;
    logic                       main_issue;
    logic                       tail_issue;
    logic                       window_busy;

    // Rotator output and word tags
    logic [255:0]               main_data;
    logic [31:0]                main_lanes;
    logic [255:0]               tail_data;
    logic [31:0]                tail_lanes;
    logic [127:0]               stamp_data;
    logic [15:0]                stamp_lanes;
    logic                       main_valid;
    logic                       main_start;
    logic                       main_seg_first;
    logic                       main_seg_last;
    logic                       main_end;
    logic                       main_ctx;
    logic                       main_length_known;
    logic [13:0]                main_seg_length;
    logic [41:0]                main_user;
    logic [4:0]                 main_start_lane;
    logic [31:0]                main_head_lanes;
    logic [31:0]                main_crc_lanes;
    logic [31:0]                main_stamp_lanes;
    logic                       tail_valid;
    logic                       tail_ctx;
    logic                       tail_seg_last;
    logic [13:0]                tail_seg_length;

    // Stamp decode
    logic                       decode_valid;
    logic                       decode_good;
    logic [9:0]                 decode_length;
    logic                       expect_valid;
    logic                       expect_ctx;
    logic [31:0]                expect_value;
    logic [4:0]                 expect_shift;
    logic [31:0]                next_seq;
    logic                       stamp_busy;

    // Pattern seed
    logic                       seed_valid;
    logic                       seed_ctx;
    logic                       seed_from_segment;
    logic [31:0]                seed_segment_seq;
    logic [4:0]                 seed_phase;

    // Check results
    logic [1:0]                 crc_bad;
    logic [1:0]                 pattern_bad;
    logic [19:0]                first_bad;
    logic                       crc_busy;
    logic                       pattern_busy;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    payload_ingress u_ingress (
        .clk              (clk),
        .rst              (rst),
        .port_rst         (port_rst),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .stop_now         (stop_now),
        .stop_at_boundary (stop_at_boundary),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_lanes       (beat_lanes),
        .beat_first       (beat_first),
        .beat_last        (beat_last),
        .beat_user        (beat_user),
        .beat_length      (beat_length),
        .segment_open     (segment_open),
        .seg_start_valid  (seg_start_valid),
        .seg_start        (seg_start),
        .seg_end_valid    (seg_end_valid),
        .seg_end          (seg_end)
    );

    beat_window #(
        .XBAR_BYTES    (XBAR_BYTES),
        .SELECT_COPIES (SELECT_COPIES)
    ) u_window (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_lanes        (beat_lanes),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .beat_user         (beat_user),
        .beat_length       (beat_length),
        .decode_valid      (decode_valid),
        .decode_good       (decode_good),
        .decode_length     (decode_length),
        .low_data          (low_data),
        .low_lanes         (low_lanes),
        .high_lanes        (high_lanes),
        .main_select       (main_select),
        .tail_select       (tail_select),
        .main_mask         (main_mask),
        .tail_mask         (tail_mask),
        .main_issue        (main_issue),
        .tail_issue        (tail_issue),
        .main_valid        (main_valid),
        .main_start        (main_start),
        .main_seg_first    (main_seg_first),
        .main_seg_last     (main_seg_last),
        .main_end          (main_end),
        .main_ctx          (main_ctx),
        .main_length_known (main_length_known),
        .main_seg_length   (main_seg_length),
        .main_user         (main_user),
        .main_start_lane   (main_start_lane),
        .main_head_lanes   (main_head_lanes),
        .main_crc_lanes    (main_crc_lanes),
        .main_stamp_lanes  (main_stamp_lanes),
        .tail_valid        (tail_valid),
        .tail_ctx          (tail_ctx),
        .tail_seg_last     (tail_seg_last),
        .tail_seg_length   (tail_seg_length),
        .seed_valid        (seed_valid),
        .seed_ctx          (seed_ctx),
        .seed_from_segment (seed_from_segment),
        .seed_segment_seq  (seed_segment_seq),
        .seed_phase        (seed_phase),
        .busy              (window_busy)
    );

    byte_rotator #(
        .XBAR_BYTES    (XBAR_BYTES),
        .SELECT_COPIES (SELECT_COPIES)
    ) u_rotator (
        .clk         (clk),
        .scan_en     (scan_en),
        .low_data    (low_data),
        .high_data   (beat_data),
        .low_lanes   (low_lanes),
        .high_lanes  (high_lanes),
        .main_select (main_select),
        .tail_select (tail_select),
        .main_mask   (main_mask),
        .tail_mask   (tail_mask),
        .main_issue  (main_issue),
        .tail_issue  (tail_issue),
        .main_data   (main_data),
        .main_lanes  (main_lanes),
        .tail_data   (tail_data),
        .tail_lanes  (tail_lanes),
        .stamp_data  (stamp_data),
        .stamp_lanes (stamp_lanes)
    );

    stamp_checker #(
        .XBAR_BYTES (XBAR_BYTES)
    ) u_stamp (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .main_valid        (main_valid),
        .main_start        (main_start),
        .main_seg_first    (main_seg_first),
        .main_seg_last     (main_seg_last),
        .main_end          (main_end),
        .main_ctx          (main_ctx),
        .main_length_known (main_length_known),
        .main_seg_length   (main_seg_length),
        .main_user         (main_user),
        .main_start_lane   (main_start_lane),
        .stamp_data        (stamp_data),
        .stamp_lanes       (stamp_lanes),
        .tail_valid        (tail_valid),
        .tail_ctx          (tail_ctx),
        .tail_seg_last     (tail_seg_last),
        .tail_seg_length   (tail_seg_length),
        .decode_valid      (decode_valid),
        .decode_good       (decode_good),
        .decode_length     (decode_length),
        .expect_valid      (expect_valid),
        .expect_ctx        (expect_ctx),
        .expect_value      (expect_value),
        .expect_shift      (expect_shift),
        .next_seq          (next_seq),
        .crc_bad           (crc_bad),
        .pattern_bad       (pattern_bad),
        .first_bad         (first_bad),
        .report_valid      (report_valid),
        .report            (report),
        .busy              (stamp_busy)
    );

    crc32c_engine u_crc (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .main_valid      (main_valid),
        .main_start      (main_start),
        .main_ctx        (main_ctx),
        .main_data       (main_data),
        .main_lanes      (main_lanes),
        .main_head_lanes (main_head_lanes),
        .main_crc_lanes  (main_crc_lanes),
        .tail_valid      (tail_valid),
        .tail_ctx        (tail_ctx),
        .tail_data       (tail_data),
        .tail_lanes      (tail_lanes),
        .expect_valid    (expect_valid),
        .expect_ctx      (expect_ctx),
        .expect_value    (expect_value),
        .expect_shift    (expect_shift),
        .crc_bad         (crc_bad),
        .busy            (crc_busy)
    );

    pattern_checker #(
        .XBAR_BYTES (XBAR_BYTES)
    ) u_pattern (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .seed_valid        (seed_valid),
        .seed_ctx          (seed_ctx),
        .seed_from_segment (seed_from_segment),
        .seed_segment_seq  (seed_segment_seq),
        .seed_next_seq     (next_seq),
        .seed_phase        (seed_phase),
        .main_valid        (main_valid),
        .main_start        (main_start),
        .main_ctx          (main_ctx),
        .main_start_lane   (main_start_lane),
        .main_data         (main_data),
        .main_lanes        (main_lanes),
        .main_stamp_lanes  (main_stamp_lanes),
        .tail_valid        (tail_valid),
        .tail_ctx          (tail_ctx),
        .tail_data         (tail_data),
        .tail_lanes        (tail_lanes),
        .pattern_bad       (pattern_bad),
        .first_bad         (first_bad),
        .busy              (pattern_busy)
    );

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    assign idle = ~segment_open & ~beat_valid & ~window_busy & ~main_valid & ~tail_valid &
                  ~stamp_busy & ~crc_busy & ~pattern_busy;

endmodule
