// ============================================================================
// pattern_context_props.sv
// Pattern state properties of the chunk datapath
// ============================================================================

module pattern_context_props (
    input logic clk,
    input logic scan_en,

    // Updates of the context states
    input logic load_valid,
    input logic load_ctx,
    input logic word_valid,
    input logic word_ctx,
    input logic end_valid,
    input logic end_ctx,

    // Context 0 state and the seed loaded into it
    input logic [30:0] load_state,
    input logic [30:0] state,

    // Input beat and window slot
    input logic beat_first,
    input logic slot_pending,
    input logic slot_start,
    input logic slot_ctx,
    input logic tail_pending
);

    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Context 0 state stale since its tail word
    // ------------------------------------------------------------------------

    // Set where a tail word of context 0 advances the state without a main
    // word of context 0, and from power-up, cleared by a load of context 0.
    // A reset leaves it, because the state itself has no reset.
    logic stale = 1'b1;

    always_ff @(posedge clk) begin
        if (load_valid && !load_ctx) begin
            stale <= 1'b0;
        end else if (end_valid && !end_ctx && !(word_valid && !word_ctx)) begin
            stale <= 1'b1;
        end
    end

    logic diverged = 1'b0;

    always_ff @(posedge clk) begin
        if (!first && end_valid && !end_ctx && !(word_valid && !word_ctx) && !(load_valid && !load_ctx)) begin
            diverged <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Context 0 state without the advance at a tail word
    // ------------------------------------------------------------------------

    // The shadow updates as the mutant's register does. It shows the state
    // in the first cycle and holds zero, so that in the miter, whose flops
    // show their start value in the first cycle only, it equals the
    // mutant's register in every cycle.
    function automatic logic [30:0][30:0] advance_masks();
        logic [30:0] sequence_table [287];
        for (int t = 0; t < 287; t++) begin
            sequence_table[t] = (t < 31) ? 31'd1 << t : sequence_table[t - 31] ^ sequence_table[t - 28];
        end
        for (int j = 0; j < 31; j++) begin
            advance_masks[j] = sequence_table[256 + j];
        end
    endfunction

    localparam logic [30:0][30:0] ADVANCE = advance_masks();

    logic [30:0] shadow_held = '0;
    logic [30:0] shadow;

    assign shadow = first ? state : shadow_held;

    always_ff @(posedge clk) begin
        if (load_valid && !load_ctx) begin
            shadow_held <= load_state;
        end else if ((word_valid && !word_ctx) || scan_en) begin
            for (int j = 0; j < 31; j++) begin
                shadow_held[j] <= ^(ADVANCE[j] & shadow);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    always_comb begin
        shadow_state : assert (stale || shadow == state);

        if (!first) begin
            // Reads of the state
            stale_word : assert (!(stale && word_valid && !word_ctx));
            stale_end : assert (!(stale && end_valid && !end_ctx));

            // No context 0 word on its way
            stale_tail_pending : assert (!(stale && tail_pending && slot_ctx));
            stale_slot : assert (!(stale && !slot_ctx && (slot_pending ? !slot_start : !beat_first)));
        end

        // Reachability
        stale_waits : cover (diverged && stale && slot_pending && slot_start && !slot_ctx);
        stale_reloaded : cover (diverged && !stale && word_valid && !word_ctx);
    end

endmodule

bind chunk_datapath pattern_context_props u_pattern_context_props (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_valid   (u_pattern.load_valid),
    .load_ctx     (u_pattern.load_ctx),
    .word_valid   (u_pattern.word_valid),
    .word_ctx     (u_pattern.word_ctx),
    .end_valid    (u_pattern.end_valid),
    .end_ctx      (u_pattern.end_ctx),
    .load_state   (u_pattern.load_state),
    .state        (u_pattern.g_context[0].value),
    .beat_first   (u_ingress.first_q),
    .slot_pending (u_window.slot_pending),
    .slot_start   (u_window.slot_start),
    .slot_ctx     (u_window.slot_ctx),
    .tail_pending (u_window.tail_pending)
);
