// ============================================================================
// stamp_checker.sv
// Stamp fields, framing, chunk boundaries and reports
// ============================================================================

module stamp_checker #(
    parameter int XBAR_BYTES = 32
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // Main word
    input  logic                  main_valid,
    input  logic                  main_start,
    input  logic                  main_seg_first,
    input  logic                  main_seg_last,
    input  logic                  main_end,
    input  logic                  main_ctx,
    input  logic                  main_length_known,
    input  logic [13:0]           main_seg_length,
    input  logic [41:0]           main_user,
    input  logic [4:0]            main_start_lane,
    input  logic [127:0]          stamp_data,
    input  logic [15:0]           stamp_lanes,

    // Tail word
    input  logic                  tail_valid,
    input  logic                  tail_ctx,
    input  logic                  tail_seg_last,
    input  logic [13:0]           tail_seg_length,

    // Decode, to the window
    output logic                  decode_valid,
    output logic                  decode_good,
    output logic [9:0]            decode_length,

    // Expected CRC, to the CRC engine
    output logic                  expect_valid,
    output logic                  expect_ctx,
    output logic [31:0]           expect_value,
    output logic [4:0]            expect_shift,

    // Sequence number of the next chunk, for its pattern seed
    output logic [31:0]           next_seq,

    // Check results per context
    input  logic [1:0]            crc_bad,
    input  logic [1:0]            pattern_bad,
    input  logic [19:0]           first_bad,

    // Reports
    output logic                  report_valid,
    output pv_pkg::chunk_report_t report,

    output logic                  busy
);

    import pv_pkg::*;

    // The pattern result of a lane-order datapath comes two cycles after
    // its CRC result.
    localparam int RESULT_DELAY = (XBAR_BYTES == 32) ? 0 : 2;

    localparam logic [1:0] KIND_CHUNK    = 2'd0;
    localparam logic [1:0] KIND_UNFRAMED = 2'd1;
    localparam logic [1:0] KIND_SHORT    = 2'd2;

    typedef struct packed {
        logic [13:0] position;
        logic [13:0] finish;
        logic [31:0] seq;
        logic [9:0]  conn;
        logic [31:0] offset;
        logic [9:0]  length;
        logic        magic_bad;
        logic        length_bad;
        logic        fit_bad;
        logic        conn_bad;
        logic        seq_bad;
    } chunk_t;

    typedef struct packed {
        logic        valid;
        logic [1:0]  kind;
        logic        ctx;
        logic        truncated;
        logic        last;
        logic [13:0] seg_length;
    } event_t;

    typedef struct packed {
        event_t      occurrence;
        chunk_t      chunk;
        logic        crc_bad;
    } record_t;

    // ------------------------------------------------------------------------
    // Stamp fields
    // ------------------------------------------------------------------------

    logic [11:0] stamp_magic;
    logic [9:0]  stamp_length;
    logic [9:0]  stamp_conn;
    logic [31:0] stamp_offset;
    logic [31:0] stamp_seq;
    logic [31:0] stamp_crc;

    assign stamp_magic  = stamp_data[31:20];
    assign stamp_length = stamp_data[19:10];
    assign stamp_conn   = stamp_data[9:0];
    assign stamp_offset = stamp_data[63:32];
    assign stamp_seq    = stamp_data[95:64];
    assign stamp_crc    = stamp_data[127:96];

    // ------------------------------------------------------------------------
    // Chunk start
    // ------------------------------------------------------------------------

    logic [13:0] next_position;
    logic [31:0] next_seq_q;
    logic [9:0]  segment_conn;
    logic        active;
    logic        lost;

    logic        decode;
    logic [13:0] start_position;
    logic [31:0] start_seq;
    logic [9:0]  start_conn;
    logic        whole;
    logic        magic_ok;
    logic        length_ok;
    logic        void_start;
    logic        framed;
    logic        short_segment;

    assign decode         = main_valid & main_start;
    assign start_position = main_seg_first ? 14'd0 : next_position;
    assign start_seq      = main_seg_first ? main_user[31:0] : next_seq_q;
    assign start_conn     = main_seg_first ? main_user[41:32] : segment_conn;

    assign whole         = &stamp_lanes;
    assign magic_ok      = (stamp_magic == STAMP_MAGIC);
    assign length_ok     = (stamp_length >= 10'(CHUNK_MIN)) && (stamp_length <= 10'(CHUNK_MAX));
    assign void_start    = main_length_known & (start_position >= main_seg_length);
    assign framed        = whole & magic_ok & length_ok & ~void_start;
    assign short_segment = main_length_known & (main_seg_length < 14'(CHUNK_MIN));

    // A decode in the last slot of a segment is of no use to the window,
    // which has moved on to the next segment.
    assign decode_valid  = decode & ~main_seg_last;
    assign decode_good   = framed;
    assign decode_length = stamp_length;

    assign expect_valid = decode & framed;
    assign expect_ctx   = main_ctx;
    assign expect_value = stamp_crc;
    assign expect_shift = 5'd0 - (main_start_lane + stamp_length[4:0]);

    assign next_seq = next_seq_q;

    // ------------------------------------------------------------------------
    // Chunk contexts
    // ------------------------------------------------------------------------

    chunk_t chunks [2];
    chunk_t decoded;

    assign decoded.position   = start_position;
    assign decoded.finish     = start_position + 14'(stamp_length);
    assign decoded.seq        = start_seq;
    assign decoded.conn       = start_conn;
    assign decoded.offset     = stamp_offset;
    assign decoded.length     = stamp_length;
    assign decoded.magic_bad  = whole & ~magic_ok;
    assign decoded.length_bad = whole & ~length_ok;
    assign decoded.fit_bad    = ~whole;
    assign decoded.conn_bad   = (stamp_conn != start_conn);
    assign decoded.seq_bad    = (stamp_seq != start_seq);

    logic decode_clk;

    clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (decode),
        .scan_en   (scan_en),
        .gated_clk (decode_clk)
    );

    always_ff @(posedge decode_clk) begin
        next_position <= start_position + 14'(stamp_length);
        next_seq_q    <= start_seq + 32'(stamp_length);
        segment_conn  <= start_conn;
    end

    for (genvar ctx = 0; ctx < 2; ctx++) begin : g_context
        logic context_clk;

        clock_gate u_context_gate (
            .clk       (clk),
            .enable    (decode & (main_ctx == ctx)),
            .scan_en   (scan_en),
            .gated_clk (context_clk)
        );

        chunk_t fields;

        always_ff @(posedge context_clk) begin
            fields <= decoded;
        end

        assign chunks[ctx] = fields;
    end

    // ------------------------------------------------------------------------
    // Record events
    // ------------------------------------------------------------------------

    event_t      tail_event;
    event_t      main_event;
    logic [13:0] main_finish;
    logic [13:0] tail_finish;

    assign tail_finish = chunks[tail_ctx].finish;
    assign main_finish = chunks[main_ctx].finish;

    always_comb begin
        tail_event.valid      = tail_valid;
        tail_event.kind       = KIND_CHUNK;
        tail_event.ctx        = tail_ctx;
        tail_event.truncated  = tail_seg_last & (tail_finish > tail_seg_length);
        tail_event.last       = tail_seg_last & (tail_finish >= tail_seg_length);
        tail_event.seg_length = tail_seg_length;
    end

    always_comb begin
        main_event.valid      = 1'b0;
        main_event.kind       = KIND_CHUNK;
        main_event.ctx        = main_ctx;
        main_event.truncated  = 1'b0;
        main_event.last       = 1'b0;
        main_event.seg_length = main_seg_length;

        if (main_valid) begin
            if (main_seg_last && short_segment) begin
                main_event.valid = 1'b1;
                main_event.kind  = KIND_SHORT;
                main_event.last  = 1'b1;
            end else if (decode) begin
                if (main_seg_last && !void_start) begin
                    main_event.valid     = 1'b1;
                    main_event.kind      = framed ? KIND_CHUNK : KIND_UNFRAMED;
                    main_event.truncated = framed;
                    main_event.last      = 1'b1;
                end
            end else if (lost) begin
                main_event.valid = main_seg_last;
                main_event.kind  = KIND_UNFRAMED;
                main_event.last  = 1'b1;
            end else if (active && (main_end || main_seg_last)) begin
                main_event.valid     = 1'b1;
                main_event.truncated = main_length_known & (main_finish > main_seg_length);
                main_event.last      = main_length_known & (main_finish >= main_seg_length);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            lost   <= 1'b0;
        end else if (decode) begin
            active <= framed;
            lost   <= ~framed & ~void_start;
        end else if (main_event.valid) begin
            active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Record pipeline
    // ------------------------------------------------------------------------

    // Events come in stream order, the tail word's first. Context fields are
    // taken one cycle after the event, before the next chunk of the same
    // context can be decoded, and the check results later, as they arrive.
    event_t  events [2];
    record_t held [2];
    record_t late [2];

    always_ff @(posedge clk) begin
        events[0] <= tail_event;
        events[1] <= main_event;
        held[0]   <= '{occurrence: events[0], chunk: chunks[events[0].ctx], crc_bad: 1'b0};
        held[1]   <= '{occurrence: events[1], chunk: chunks[events[1].ctx], crc_bad: 1'b0};
        if (rst) begin
            events[0].valid <= 1'b0;
            events[1].valid <= 1'b0;
            held[0].occurrence.valid <= 1'b0;
            held[1].occurrence.valid <= 1'b0;
        end
    end

    if (RESULT_DELAY == 0) begin : g_results_together
        always_comb begin
            for (int i = 0; i < 2; i++) begin
                late[i]         = held[i];
                late[i].crc_bad = crc_bad[held[i].occurrence.ctx];
            end
        end
    end else begin : g_pattern_later
        record_t chain [RESULT_DELAY][2];

        always_ff @(posedge clk) begin
            for (int i = 0; i < 2; i++) begin
                chain[0][i]         <= held[i];
                chain[0][i].crc_bad <= crc_bad[held[i].occurrence.ctx];
                for (int step = 1; step < RESULT_DELAY; step++) begin
                    chain[step][i] <= chain[step - 1][i];
                end
                if (rst) begin
                    for (int step = 0; step < RESULT_DELAY; step++) begin
                        chain[step][i].occurrence.valid <= 1'b0;
                    end
                end
            end
        end

        assign late = chain[RESULT_DELAY - 1];
    end

    // ------------------------------------------------------------------------
    // Report fields
    // ------------------------------------------------------------------------

    function automatic chunk_report_t build(record_t record, logic pattern_error, logic [9:0] pattern_first);
        chunk_report_t result;
        logic          is_chunk;
        logic          is_unframed;
        is_chunk    = (record.occurrence.kind == KIND_CHUNK);
        is_unframed = (record.occurrence.kind == KIND_UNFRAMED);

        result.first       = (record.chunk.position == 14'd0);
        result.last        = record.occurrence.last;
        result.framed      = is_chunk;
        result.conn        = record.chunk.conn;
        result.seq         = record.chunk.seq;
        result.position    = record.chunk.position;
        result.length      = is_chunk ? 14'(record.chunk.length)
                                      : record.occurrence.seg_length - record.chunk.position;
        result.seg_length  = record.occurrence.last ? record.occurrence.seg_length : 14'd0;
        result.offset      = is_chunk ? record.chunk.offset : 32'd0;
        result.err_magic   = is_unframed & record.chunk.magic_bad;
        result.err_length  = is_unframed & record.chunk.length_bad;
        result.err_fit     = (is_chunk & record.occurrence.truncated) | (is_unframed & record.chunk.fit_bad);
        result.err_short   = (record.occurrence.kind == KIND_SHORT);
        result.err_conn    = is_chunk & record.chunk.conn_bad;
        result.err_seq     = is_chunk & record.chunk.seq_bad;
        result.err_crc     = is_chunk & ~record.occurrence.truncated & record.crc_bad;
        result.err_pattern = is_chunk & pattern_error;
        result.first_bad   = (is_chunk & pattern_error) ? pattern_first : 10'd0;
        return result;
    endfunction

    chunk_report_t built [2];
    logic [1:0]    built_valid;

    for (genvar i = 0; i < 2; i++) begin : g_build
        assign built[i] = build(late[i], pattern_bad[late[i].occurrence.ctx],
                                first_bad[10*late[i].occurrence.ctx +: 10]);
        assign built_valid[i] = late[i].occurrence.valid;
    end

    // ------------------------------------------------------------------------
    // Report output
    // ------------------------------------------------------------------------

    // Only the last slot of a segment gives two records, and the first slot
    // of a segment of two or more beats gives none, so one spare entry is
    // enough to send every record at one a cycle.
    chunk_report_t spare;
    logic          spare_valid;
    logic          head_load;
    logic          spare_load;
    logic          head_clk;
    logic          spare_clk;

    assign head_load  = spare_valid | built_valid[0] | built_valid[1];
    assign spare_load = built_valid[1] & (spare_valid | built_valid[0]) | built_valid[0] & spare_valid;

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        report <= spare_valid ? spare : built_valid[0] ? built[0] : built[1];
    end

    always_ff @(posedge spare_clk) begin
        spare <= (spare_valid & built_valid[0]) ? built[0] : built[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            report_valid <= 1'b0;
            spare_valid  <= 1'b0;
        end else begin
            report_valid <= head_load;
            spare_valid  <= spare_load;
        end
    end

    // Disabled until the reset has acted, because rst and the valid flags
    // are unknown before the first reset edges in four-state simulation.
    spare_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(spare_valid && built_valid[0] && built_valid[1]));

    assign busy = events[0].valid | events[1].valid | held[0].occurrence.valid |
                  held[1].occurrence.valid | late[0].occurrence.valid |
                  late[1].occurrence.valid | spare_valid | report_valid;

endmodule
