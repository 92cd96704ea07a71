// ============================================================================
// beat_window.sv
// Two-beat window, chunk phase and word issue
// ============================================================================

module beat_window #(
    parameter int XBAR_BYTES    = 32,
    parameter int SELECT_COPIES = 8
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,

    // Beat in the input register (beat k+1)
    input  logic                       beat_valid,
    input  logic [255:0]               beat_data,
    input  logic [31:0]                beat_lanes,
    input  logic                       beat_first,
    input  logic                       beat_last,
    input  logic [41:0]                beat_user,
    input  logic [13:0]                beat_length,

    // Stamp decode of the chunk started by the last start word
    input  logic                       decode_valid,
    input  logic                       decode_good,
    input  logic [9:0]                 decode_length,

    // Window to the rotator
    output logic [255:0]               low_data,
    output logic [31:0]                low_lanes,
    output logic [31:0]                high_lanes,
    output logic [SELECT_COPIES*5-1:0] main_select,
    output logic [SELECT_COPIES*5-1:0] tail_select,
    output logic [31:0]                main_mask,
    output logic [31:0]                tail_mask,
    output logic                       main_issue,
    output logic                       tail_issue,

    // Main word tags, aligned with the rotator output
    output logic                       main_valid,
    output logic                       main_start,
    output logic                       main_seg_first,
    output logic                       main_seg_last,
    output logic                       main_end,
    output logic                       main_ctx,
    output logic                       main_length_known,
    output logic [13:0]                main_seg_length,
    output logic [41:0]                main_user,
    output logic [4:0]                 main_start_lane,
    output logic [31:0]                main_head_lanes,
    output logic [31:0]                main_crc_lanes,
    output logic [31:0]                main_stamp_lanes,

    // Tail word tags
    output logic                       tail_valid,
    output logic                       tail_ctx,
    output logic                       tail_seg_last,
    output logic [13:0]                tail_seg_length,

    // Pattern seed of a starting chunk
    output logic                       seed_valid,
    output logic                       seed_ctx,
    output logic                       seed_from_segment,
    output logic [31:0]                seed_segment_seq,
    output logic [4:0]                 seed_phase,

    output logic                       busy
);

    localparam bit WIDE = (XBAR_BYTES == 32);

    function automatic logic [31:0] lanes_below(logic [4:0] count);
        logic [31:0] lanes;
        for (int lane = 0; lane < 32; lane++) begin
            lanes[lane] = (lane < count);
        end
        return lanes;
    endfunction

    // Lanes of chunk bytes [first, first + count) over beats k and k+1 for a
    // chunk starting at lane phase of beat k.
    function automatic logic [63:0] stamp_bytes(logic [4:0] phase, int first, int count);
        logic [63:0] lanes;
        for (int lane = 0; lane < 64; lane++) begin
            lanes[lane] = (lane >= int'(phase) + first) && (lane < int'(phase) + first + count);
        end
        return lanes;
    endfunction

    // ------------------------------------------------------------------------
    // Window register (beat k)
    // ------------------------------------------------------------------------

    logic        window_clk;
    logic [41:0] low_user;
    logic [13:0] low_length;
    logic        low_first;
    logic        low_last;

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (beat_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
        low_data   <= beat_data;
        low_lanes  <= beat_lanes;
        low_user   <= beat_user;
        low_length <= beat_length;
    end

    // ------------------------------------------------------------------------
    // Slot attributes, loaded with the beat
    // ------------------------------------------------------------------------

    logic        slot_start;
    logic [4:0]  slot_phase;
    logic        slot_needs_next;
    logic        slot_ctx;
    logic        slot_pending;

    logic        next_start;
    logic [4:0]  next_phase;
    logic        next_tail;
    logic        next_needs_next;
    logic        next_ctx;
    logic        next_pending;
    logic [31:0] next_main_mask;
    logic [31:0] next_tail_mask;
    logic        next_known;
    logic        next_lost;

    always_ff @(posedge window_clk) begin
        if (rst) begin
            low_first       <= 1'b0;
            low_last        <= 1'b0;
            slot_start      <= 1'b0;
            slot_phase      <= 5'd0;
            slot_needs_next <= 1'b0;
            slot_ctx        <= 1'b0;
        end else begin
            low_first       <= beat_first;
            low_last        <= beat_last;
            slot_start      <= next_start;
            slot_phase      <= next_phase;
            slot_needs_next <= next_needs_next;
            slot_ctx        <= next_ctx;
        end
    end

    // Rotator selects, one copy per group of output lanes
    always_ff @(posedge window_clk) begin
        main_mask   <= next_main_mask;
        tail_mask   <= next_tail_mask;
        main_select <= {SELECT_COPIES{next_phase}};
        tail_select <= {SELECT_COPIES{slot_phase}};
    end

    // ------------------------------------------------------------------------
    // Chunk tracking
    // ------------------------------------------------------------------------

    // The distance counts slots from the one in the window register to the
    // next chunk start. A decode that arrives this cycle is used at once,
    // because the next start can be only two slots after the stamp.
    logic        known;
    logic        lost;
    logic [4:0]  distance;
    logic [4:0]  next_lane;
    logic [4:0]  last_count;
    logic        next_is_tail;
    logic        advanced;

    logic [5:0]  lane_sum;
    logic [5:0]  chunk_slots;
    logic [4:0]  fresh_distance;
    logic        fresh_tail;

    logic        view_known;
    logic        view_lost;
    logic [4:0]  view_distance;
    logic [4:0]  view_lane;
    logic [4:0]  view_count;
    logic        view_tail;

    assign lane_sum       = {1'b0, slot_phase} + {1'b0, decode_length[4:0]};
    assign chunk_slots    = {1'b0, decode_length[9:5]} + {5'd0, lane_sum[5]} - {5'd0, advanced};
    assign fresh_distance = chunk_slots[4:0];
    assign fresh_tail     = WIDE ? (~lane_sum[5] & |decode_length[4:0]) : |lane_sum[4:0];

    assign view_known    = decode_valid ? decode_good    : known;
    assign view_lost     = decode_valid ? ~decode_good   : lost;
    assign view_distance = decode_valid ? fresh_distance : distance;
    assign view_lane     = decode_valid ? lane_sum[4:0]  : next_lane;
    assign view_count    = decode_valid ? decode_length[4:0] : last_count;
    assign view_tail     = decode_valid ? fresh_tail     : next_is_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            known        <= 1'b0;
            lost         <= 1'b0;
            distance     <= 5'd0;
            next_lane    <= 5'd0;
            last_count   <= 5'd0;
            next_is_tail <= 1'b0;
            advanced     <= 1'b0;
        end else begin
            known        <= beat_valid ? next_known : view_known;
            lost         <= beat_valid ? next_lost  : view_lost;
            distance     <= view_distance - {4'd0, beat_valid};
            next_lane    <= view_lane;
            last_count   <= view_count;
            next_is_tail <= view_tail;
            advanced     <= beat_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Next slot
    // ------------------------------------------------------------------------

    always_comb begin
        next_start      = 1'b0;
        next_phase      = slot_phase;
        next_tail       = 1'b0;
        next_needs_next = WIDE & |slot_phase & ~beat_last;
        next_ctx        = slot_ctx;
        next_pending    = 1'b1;
        next_main_mask  = '1;
        next_tail_mask  = '1;
        next_known      = view_known;
        next_lost       = view_lost;

        if (beat_first) begin
            next_start      = 1'b1;
            next_phase      = 5'd0;
            next_needs_next = 1'b0;
            next_ctx        = ~slot_ctx;
            next_known      = 1'b0;
            next_lost       = 1'b0;
        end else if (view_lost) begin
            next_needs_next = 1'b0;
            next_pending    = beat_last;
        end else if (view_known && view_distance == 5'd1) begin
            next_start      = 1'b1;
            next_phase      = view_lane;
            next_tail       = view_tail;
            next_ctx        = ~slot_ctx;
            next_known      = 1'b0;
            next_needs_next = ~beat_last & (WIDE ? |view_lane : (view_lane > 5'd16));
            next_tail_mask  = lanes_below(WIDE ? view_count : view_lane);
            next_main_mask  = WIDE ? '1 : ~lanes_below(view_lane);
        end else if (view_known && view_distance == 5'd2 && WIDE && !view_tail) begin
            next_main_mask  = lanes_below(view_count) | {32{view_count == 5'd0}};
            next_needs_next = ~beat_last & |view_lane;
        end
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic tail_pending;
    logic end_of_chunk;

    assign main_issue   = slot_pending & (~slot_needs_next | beat_valid);
    assign tail_issue   = tail_pending;
    assign end_of_chunk = ~slot_start & view_known & (view_distance == 5'd1) & ~view_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_pending <= 1'b0;
            tail_pending <= 1'b0;
        end else if (beat_valid) begin
            slot_pending <= next_pending;
            tail_pending <= next_tail;
        end else begin
            slot_pending <= slot_pending & ~main_issue;
            tail_pending <= 1'b0;
        end
    end

    assign high_lanes = (beat_valid & ~low_last) ? beat_lanes : '0;

    assign seed_valid        = main_issue & slot_start;
    assign seed_ctx          = slot_ctx;
    assign seed_from_segment = low_first;
    assign seed_segment_seq  = low_user[31:0];
    assign seed_phase        = slot_phase;

    assign busy = slot_pending | tail_pending;

    // ------------------------------------------------------------------------
    // Word tags
    // ------------------------------------------------------------------------

    logic main_tag_clk;
    logic tail_tag_clk;

    clock_gate u_main_tag_gate (
        .clk       (clk),
        .enable    (main_issue),
        .scan_en   (scan_en),
        .gated_clk (main_tag_clk)
    );

    clock_gate u_tail_tag_gate (
        .clk       (clk),
        .enable    (tail_issue),
        .scan_en   (scan_en),
        .gated_clk (tail_tag_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            main_valid <= main_issue;
            tail_valid <= tail_issue;
        end
    end

    always_ff @(posedge main_tag_clk) begin
        main_start        <= slot_start;
        main_seg_first    <= low_first;
        main_seg_last     <= low_last;
        main_end          <= end_of_chunk;
        main_ctx          <= slot_ctx;
        main_length_known <= low_last | (beat_valid & beat_last);
        main_seg_length   <= low_last ? low_length : beat_length;
        main_user         <= low_user;
    end

    always_ff @(posedge tail_tag_clk) begin
        tail_ctx        <= ~slot_ctx;
        tail_seg_last   <= low_last;
        tail_seg_length <= low_length;
    end

    // Stamp lanes: fixed after the rotator, else from the phase
    if (WIDE) begin : g_aligned_stamp
        assign main_start_lane  = 5'd0;
        assign main_head_lanes  = {28'd0, {4{main_start}}};
        assign main_crc_lanes   = {16'd0, {4{main_start}}, 12'd0};
        assign main_stamp_lanes = {16'd0, {16{main_start}}};
    end else begin : g_lane_stamp
        logic        slot_second;
        logic [63:0] head_bytes;
        logic [63:0] crc_bytes;
        logic [63:0] all_bytes;

        assign head_bytes = stamp_bytes(slot_phase, 0, 4);
        assign crc_bytes  = stamp_bytes(slot_phase, 12, 4);
        assign all_bytes  = stamp_bytes(slot_phase, 0, 16);

        always_ff @(posedge window_clk) begin
            if (rst) begin
                slot_second <= 1'b0;
            end else begin
                slot_second <= slot_start & ~next_start;
            end
        end

        always_ff @(posedge main_tag_clk) begin
            main_start_lane  <= slot_phase;
            main_head_lanes  <= slot_start ? head_bytes[31:0] : slot_second ? head_bytes[63:32] : '0;
            main_crc_lanes   <= slot_start ? crc_bytes[31:0]  : slot_second ? crc_bytes[63:32]  : '0;
            main_stamp_lanes <= slot_start ? all_bytes[31:0]  : slot_second ? all_bytes[63:32]  : '0;
        end
    end

endmodule
