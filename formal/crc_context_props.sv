// ============================================================================
// crc_context_props.sv
// Expected-CRC register properties of the chunk datapath
// ============================================================================

module crc_context_props (
    input logic clk,
    input logic rst,
    input logic scan_en,

    // Requests into the expected-CRC pipeline
    input logic expect_valid,
    input logic expect_ctx,
    input logic stage0_valid,
    input logic stage0_ctx,
    input logic stage1_valid,
    input logic stage1_ctx,
    input logic stage2_valid,
    input logic stage2_ctx,

    // Window, tags and stamp state
    input logic main_valid,
    input logic main_start,
    input logic main_ctx,
    input logic slot_pending,
    input logic slot_start,
    input logic slot_ctx,
    input logic known,
    input logic tail_pending,
    input logic tail_valid,
    input logic tail_ctx,
    input logic active,

    // Beats and positions
    input logic        beat_valid,
    input logic [8:0]  beat_index,
    input logic        beat_first,
    input logic        beat_last,
    input logic [31:0] beat_keep,
    input logic        main_issue,
    input logic        slot_first,
    input logic        slot_last,
    input logic [4:0]  slot_phase,
    input logic        main_first,
    input logic        window_lost,
    input logic [4:0]  distance,
    input logic [4:0]  next_lane,
    input logic [13:0] next_position,

    // Writes of the context 1 register
    input logic direct,
    input logic shifted,

    // Records that read the compare, one per slot
    input logic [1:0] record_valid,
    input logic [1:0] record_ctx,
    input logic [3:0] record_kind,
    input logic [1:0] record_truncated
);

    // ------------------------------------------------------------------------
    // Start and held inputs
    // ------------------------------------------------------------------------

    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (rst);
        end
        assume (!scan_en);
    end

    // Segments as the stream may carry them: full beats but the last, whose
    // keep is contiguous from lane 0, and at most 9,216 bytes (288 beats).
    // The input register holds the stream's beat of the cycle before.
    always_comb begin
        if (beat_valid) begin
            assume (beat_last || beat_keep == '1);
            assume (beat_keep[0] && (beat_keep & (beat_keep + 32'd1)) == '0);
            assume (beat_last || beat_index < 9'd287);
        end
    end

    // ------------------------------------------------------------------------
    // Context 1 written since reset
    // ------------------------------------------------------------------------

    logic written = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            written <= 1'b0;
        end else if (direct | shifted) begin
            written <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Beat index and phase of the window slot and of the main word
    // ------------------------------------------------------------------------

    logic       issued = 1'b0;
    logic       loaded = 1'b0;
    logic [8:0] slot_index;
    logic [8:0] main_index;
    logic [4:0] main_phase;

    always_ff @(posedge clk) begin
        if (rst) begin
            loaded     <= 1'b0;
            issued     <= 1'b0;
            slot_index <= 9'd0;
            main_index <= 9'd0;
        end else begin
            if (beat_valid) begin
                loaded     <= 1'b1;
                slot_index <= beat_index;
            end
            if (main_issue) begin
                issued     <= 1'b1;
                main_index <= slot_index;
            end
        end
        if (main_issue) begin
            main_phase <= slot_phase;
        end
    end

    logic [13:0] slot_position;
    logic [13:0] main_position;
    logic [13:0] next_start;

    assign slot_position = {slot_index, slot_phase};
    assign main_position = {main_index, main_phase};
    assign next_start    = {slot_index + 9'(distance), next_lane};

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    logic [1:0] reads_context1;
    logic       idle;

    // No context 1 request since reset, written or on its way
    assign idle = ~written & ~(stage0_valid & stage0_ctx) & ~(stage1_valid & stage1_ctx) &
                  ~(stage2_valid & stage2_ctx);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign reads_context1[slot] = record_valid[slot] & record_ctx[slot] &
                                      (record_kind[2*slot +: 2] == 2'd0) & ~record_truncated[slot];
    end

    always_comb begin
        if (!first) begin
            // Alternation
            start_after_start : assert (!(main_valid && main_start && slot_pending && slot_start &&
                                          main_ctx == slot_ctx));
            alternate : assert (!(stage0_valid && expect_valid && expect_ctx == stage0_ctx));

            // Beat indices
            beat_bound : assert (beat_index < 9'd288);
            slot_bound : assert (slot_index < 9'd288);
            main_bound : assert (main_index < 9'd288);
            first_index : assert (!(beat_first && beat_index != 9'd0));
            slot_first_index : assert (!(slot_first && slot_index != 9'd0));
            next_index : assert (!(!beat_first && beat_index != slot_index + 9'd1));
            first_after_last : assert (!(loaded && beat_first != slot_last));

            // Window slot and chunk tracking
            empty_window : assert (!(!loaded && (slot_pending || slot_start || known || issued)));
            slot_first_start : assert (!(slot_first && (!slot_start || slot_phase != 5'd0)));
            start_not_lost : assert (!(slot_pending && slot_start && window_lost));
            pending_start_unknown : assert (!(slot_pending && slot_start && known));
            known_lost : assert (!(known && window_lost));
            known_distance : assert (!(known && !window_lost && distance == 5'd0));
            slot_context : assert (!(issued && !(slot_pending && slot_start) && slot_ctx != main_ctx));
            active_issued : assert (!(active && !issued));

            // Stamp positions against beat positions
            known_position : assert (!(known && !window_lost && next_position != next_start));
            slot_start_position : assert (!(slot_pending && slot_start && !slot_first &&
                                            next_position != slot_position));
            main_start_position : assert (!(main_valid && main_start && !main_first &&
                                            next_position != main_position));

            // Context 1 idle
            idle_active : assert (!(idle && active && main_ctx && !(main_valid && main_start)));
            idle_known : assert (!(idle && known && slot_ctx));
            idle_tail_pending : assert (!(idle && tail_pending && !slot_ctx));
            idle_tail : assert (!(idle && tail_valid && tail_ctx));

            // Read after write
            read_after_write : assert (reads_context1 == 2'b00 || written);

            // Reachability
            back_to_back : cover (stage0_valid && expect_valid);
            context1_read : cover (reads_context1 != 2'b00);
        end
    end

endmodule

bind chunk_datapath crc_context_props u_crc_context_props (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .expect_valid     (expect_valid),
    .expect_ctx       (expect_ctx),
    .stage0_valid     (u_crc.stage0_valid),
    .stage0_ctx       (u_crc.stage0_ctx),
    .main_valid       (main_valid),
    .main_start       (main_start),
    .main_ctx         (main_ctx),
    .slot_pending     (u_window.slot_pending),
    .slot_start       (u_window.slot_start),
    .slot_ctx         (u_window.slot_ctx),
    .stage1_valid     (u_crc.stage1_valid),
    .stage1_ctx       (u_crc.stage1_ctx),
    .stage2_valid     (u_crc.stage2_valid),
    .stage2_ctx       (u_crc.stage2_ctx),
    .known            (u_window.known),
    .tail_pending     (u_window.tail_pending),
    .tail_valid       (tail_valid),
    .tail_ctx         (tail_ctx),
    .active           (u_stamp.active),
    .beat_valid       (u_window.beat_valid),
    .beat_index       (u_ingress.index_q),
    .beat_first       (u_ingress.first_q),
    .beat_last        (u_ingress.last_q),
    .beat_keep        (u_ingress.keep_q),
    .main_issue       (u_window.main_issue),
    .slot_first       (u_window.low_first),
    .slot_last        (u_window.low_last),
    .slot_phase       (u_window.slot_phase),
    .main_first       (main_seg_first),
    .window_lost      (u_window.lost),
    .distance         (u_window.distance),
    .next_lane        (u_window.next_lane),
    .next_position    (u_stamp.next_position),
    .direct           (u_crc.g_expected[1].direct),
    .shifted          (u_crc.g_expected[1].shifted),
    .record_valid     ({u_stamp.held[1].occurrence.valid, u_stamp.held[0].occurrence.valid}),
    .record_ctx       ({u_stamp.held[1].occurrence.ctx, u_stamp.held[0].occurrence.ctx}),
    .record_kind      ({u_stamp.held[1].occurrence.kind, u_stamp.held[0].occurrence.kind}),
    .record_truncated ({u_stamp.held[1].occurrence.truncated, u_stamp.held[0].occurrence.truncated})
);
