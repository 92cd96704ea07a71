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

            // Read after write
            active_slot : assert (!(active && slot_pending && !slot_start && slot_ctx != main_ctx));
            idle_active : assert (!(idle && active && main_ctx && !(main_valid && main_start)));
            idle_known : assert (!(idle && known && slot_ctx));
            idle_tail_pending : assert (!(idle && tail_pending && !slot_ctx));
            idle_tail : assert (!(idle && tail_valid && tail_ctx));
            read_after_write : assert (reads_context1 == 2'b00 || written);

            back_to_back : cover (stage0_valid && expect_valid);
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
    .direct           (u_crc.g_expected[1].direct),
    .shifted          (u_crc.g_expected[1].shifted),
    .record_valid     ({u_stamp.held[1].occurrence.valid, u_stamp.held[0].occurrence.valid}),
    .record_ctx       ({u_stamp.held[1].occurrence.ctx, u_stamp.held[0].occurrence.ctx}),
    .record_kind      ({u_stamp.held[1].occurrence.kind, u_stamp.held[0].occurrence.kind}),
    .record_truncated ({u_stamp.held[1].occurrence.truncated, u_stamp.held[0].occurrence.truncated})
);
