// ============================================================================
// pattern_checker.sv
// PRBS-31 pattern compare, two chunk contexts
// ============================================================================

module pattern_checker #(
    parameter int XBAR_BYTES = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Seed of a starting chunk
    input  logic         seed_valid,
    input  logic         seed_ctx,
    input  logic         seed_from_segment,
    input  logic [31:0]  seed_segment_seq,
    input  logic [31:0]  seed_next_seq,
    input  logic [4:0]   seed_phase,

    // Main word
    input  logic         main_valid,
    input  logic         main_start,
    input  logic         main_ctx,
    input  logic [4:0]   main_start_lane,
    input  logic [255:0] main_data,
    input  logic [31:0]  main_lanes,
    input  logic [31:0]  main_stamp_lanes,

    // Tail word
    input  logic         tail_valid,
    input  logic         tail_ctx,
    input  logic [255:0] tail_data,
    input  logic [31:0]  tail_lanes,

    // Result per context
    output logic [1:0]   pattern_bad,
    output logic [19:0]  first_bad,
    output logic         busy
);

    localparam bit WIDE = (XBAR_BYTES == 32);

    // ------------------------------------------------------------------------
    // Matrices
    // ------------------------------------------------------------------------

    // The state holds 31 consecutive bits of the sequence, bit j being
    // b(r + j). Entry t of the table selects the state bits whose sum is
    // b(r + t), found by running the recurrence forwards and backwards.
    localparam int TABLE_BASE = 300;

    function automatic logic [30:0][30:0] shift_masks(int bits);
        logic [30:0] sequence_table [600];
        for (int t = 0; t < 31; t++) begin
            sequence_table[TABLE_BASE + t] = 31'd1 << t;
        end
        for (int t = 31; t < bits + 31; t++) begin
            sequence_table[TABLE_BASE + t] = sequence_table[TABLE_BASE + t - 31] ^
                                             sequence_table[TABLE_BASE + t - 28];
        end
        for (int t = -1; t >= bits; t--) begin
            sequence_table[TABLE_BASE + t] = sequence_table[TABLE_BASE + t + 31] ^
                                             sequence_table[TABLE_BASE + t + 3];
        end
        for (int j = 0; j < 31; j++) begin
            shift_masks[j] = sequence_table[TABLE_BASE + bits + j];
        end
    endfunction

    function automatic logic [255:0][30:0] word_masks();
        logic [30:0] sequence_table [256];
        for (int t = 0; t < 256; t++) begin
            if (t < 31) begin
                sequence_table[t] = 31'd1 << t;
            end else begin
                sequence_table[t] = sequence_table[t - 31] ^ sequence_table[t - 28];
            end
            word_masks[t] = sequence_table[t];
        end
    endfunction

    localparam logic [255:0][30:0] WORD    = word_masks();
    localparam logic [30:0][30:0]  ADVANCE = shift_masks(256);
    localparam logic [30:0][30:0]  BACK256 = shift_masks(-256);
    localparam logic [30:0][30:0]  BACK128 = shift_masks(-128);
    localparam logic [30:0][30:0]  BACK64  = shift_masks(-64);
    localparam logic [30:0][30:0]  BACK32  = shift_masks(-32);
    localparam logic [30:0][30:0]  BACK16  = shift_masks(-16);
    localparam logic [30:0][30:0]  BACK8   = shift_masks(-8);

    function automatic logic [30:0] multiply(logic [30:0][30:0] matrix, logic [30:0] state);
        for (int j = 0; j < 31; j++) begin
            multiply[j] = ^(matrix[j] & state);
        end
    endfunction

    function automatic logic [255:0] expected_word(logic [30:0] state);
        for (int t = 0; t < 256; t++) begin
            expected_word[t] = ^(WORD[t] & state);
        end
    endfunction

    function automatic logic [31:0] bad_lanes(logic [255:0] data, logic [255:0] expected,
                                              logic [31:0] lanes);
        logic [255:0] difference;
        difference = data ^ expected;
        for (int lane = 0; lane < 32; lane++) begin
            bad_lanes[lane] = lanes[lane] & |difference[8*lane +: 8];
        end
    endfunction

    // Lowest set lane, as a tree of halves
    function automatic logic [4:0] lowest_lane(logic [31:0] lanes);
        logic [15:0] half;
        logic [7:0]  quarter;
        logic [3:0]  eighth;
        logic [1:0]  pair;
        lowest_lane[4] = ~|lanes[15:0];
        half           = lowest_lane[4] ? lanes[31:16] : lanes[15:0];
        lowest_lane[3] = ~|half[7:0];
        quarter        = lowest_lane[3] ? half[15:8] : half[7:0];
        lowest_lane[2] = ~|quarter[3:0];
        eighth         = lowest_lane[2] ? quarter[7:4] : quarter[3:0];
        lowest_lane[1] = ~|eighth[1:0];
        pair           = lowest_lane[1] ? eighth[3:2] : eighth[1:0];
        lowest_lane[0] = ~pair[0];
    endfunction

    // ------------------------------------------------------------------------
    // Seed
    // ------------------------------------------------------------------------

    logic [31:0] seed_seq;
    logic [30:0] seed;

    assign seed_seq = seed_from_segment ? seed_segment_seq : seed_next_seq;
    assign seed     = (seed_seq[30:0] == 31'd0) ? 31'h7FFFFFFF : seed_seq[30:0];

    // Context states and the words that reach them
    logic [30:0]  state [2];
    logic         load_valid;
    logic         load_ctx;
    logic [30:0]  load_state;

    logic         word_valid;
    logic         word_start;
    logic         word_ctx;
    logic [4:0]   word_phase;
    logic [255:0] word_data;
    logic [31:0]  word_lanes;
    logic         end_valid;
    logic         end_ctx;
    logic [255:0] end_data;
    logic [31:0]  end_lanes;

    if (WIDE) begin : g_aligned

        // Word 0 holds the stamp in lanes 0 to 15, so the seed is taken back
        // by those 128 bits and every word is compared alike.
        assign load_valid = seed_valid;
        assign load_ctx   = seed_ctx;
        assign load_state = multiply(BACK128, seed);

        assign word_valid = main_valid;
        assign word_start = main_start;
        assign word_ctx   = main_ctx;
        assign word_phase = 5'd0;
        assign word_data  = main_data;
        assign word_lanes = main_lanes & ~main_stamp_lanes;
        assign end_valid  = tail_valid;
        assign end_ctx    = tail_ctx;
        assign end_data   = tail_data;
        assign end_lanes  = tail_lanes;

    end else begin : g_lane_order

        // The seed is taken back by 128 bits and by the start lane, in three
        // stages, and the words wait two cycles for it. Both words are the
        // same beat in lane order.
        logic         rewind_clk;
        logic         delay_clk;
        logic [1:0]   rewind_valid;
        logic [1:0]   rewind_ctx;
        logic [30:0]  rewind_state [2];
        logic [1:0]   rewind_high;
        logic [1:0]   rewind_low [2];
        logic [30:0]  first_step;
        logic [30:0]  second_step;
        logic [30:0]  third_step;

        logic [1:0]   delay_main_valid;
        logic [1:0]   delay_main_start;
        logic [1:0]   delay_main_ctx;
        logic [4:0]   delay_main_phase [2];
        logic [1:0]   delay_tail_valid;
        logic [1:0]   delay_tail_ctx;
        logic [255:0] delay_data [2];
        logic [31:0]  delay_main_lanes [2];
        logic [31:0]  delay_tail_lanes [2];

        clock_gate u_rewind_gate (
            .clk       (clk),
            .enable    (seed_valid | rewind_valid[0]),
            .scan_en   (scan_en),
            .gated_clk (rewind_clk)
        );

        always_comb begin
            first_step  = seed_phase[4] ? multiply(BACK256, seed) : multiply(BACK128, seed);
            second_step = rewind_high[1] ? multiply(BACK64, rewind_state[0]) : rewind_state[0];
            second_step = rewind_high[0] ? multiply(BACK32, second_step) : second_step;
            third_step  = rewind_low[1][1] ? multiply(BACK16, rewind_state[1]) : rewind_state[1];
            third_step  = rewind_low[1][0] ? multiply(BACK8, third_step) : third_step;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                rewind_valid <= '0;
            end else begin
                rewind_valid <= {rewind_valid[0], seed_valid};
            end
        end

        always_ff @(posedge rewind_clk) begin
            rewind_ctx      <= {rewind_ctx[0], seed_ctx};
            rewind_state[0] <= first_step;
            rewind_state[1] <= second_step;
            rewind_high     <= seed_phase[3:2];
            rewind_low[0]   <= seed_phase[1:0];
            rewind_low[1]   <= rewind_low[0];
        end

        assign load_valid = rewind_valid[1];
        assign load_ctx   = rewind_ctx[1];
        assign load_state = third_step;

        clock_gate u_delay_gate (
            .clk       (clk),
            .enable    (main_valid | tail_valid | delay_main_valid[0] | delay_tail_valid[0]),
            .scan_en   (scan_en),
            .gated_clk (delay_clk)
        );

        always_ff @(posedge clk) begin
            if (rst) begin
                delay_main_valid <= '0;
                delay_tail_valid <= '0;
            end else begin
                delay_main_valid <= {delay_main_valid[0], main_valid};
                delay_tail_valid <= {delay_tail_valid[0], tail_valid};
            end
        end

        always_ff @(posedge delay_clk) begin
            delay_main_start    <= {delay_main_start[0], main_start};
            delay_main_ctx      <= {delay_main_ctx[0], main_ctx};
            delay_main_phase[0] <= main_start_lane;
            delay_main_phase[1] <= delay_main_phase[0];
            delay_tail_ctx      <= {delay_tail_ctx[0], tail_ctx};
            delay_data[0]       <= main_data;
            delay_data[1]       <= delay_data[0];
            delay_main_lanes[0] <= main_lanes & ~main_stamp_lanes;
            delay_main_lanes[1] <= delay_main_lanes[0];
            delay_tail_lanes[0] <= tail_lanes;
            delay_tail_lanes[1] <= delay_tail_lanes[0];
        end

        assign word_valid = delay_main_valid[1];
        assign word_start = delay_main_start[1];
        assign word_ctx   = delay_main_ctx[1];
        assign word_phase = delay_main_phase[1];
        assign word_data  = delay_data[1];
        assign word_lanes = delay_main_lanes[1];
        assign end_valid  = delay_tail_valid[1];
        assign end_ctx    = delay_tail_ctx[1];
        assign end_data   = delay_data[1];
        assign end_lanes  = delay_tail_lanes[1];

    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    logic [31:0] word_bad;
    logic [31:0] end_bad;
    logic        word_bad_valid;
    logic        word_bad_start;
    logic        word_bad_ctx;
    logic [4:0]  word_bad_phase;
    logic        end_bad_valid;
    logic        end_bad_ctx;
    logic        word_bad_clk;
    logic        end_bad_clk;

    clock_gate u_word_bad_gate (
        .clk       (clk),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .gated_clk (word_bad_clk)
    );

    clock_gate u_end_bad_gate (
        .clk       (clk),
        .enable    (end_valid),
        .scan_en   (scan_en),
        .gated_clk (end_bad_clk)
    );

    always_ff @(posedge word_bad_clk) begin
        word_bad       <= bad_lanes(word_data, expected_word(state[word_ctx]), word_lanes);
        word_bad_start <= word_start;
        word_bad_ctx   <= word_ctx;
        word_bad_phase <= word_phase;
    end

    always_ff @(posedge end_bad_clk) begin
        end_bad     <= bad_lanes(end_data, expected_word(state[end_ctx]), end_lanes);
        end_bad_ctx <= end_ctx;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_bad_valid <= 1'b0;
            end_bad_valid  <= 1'b0;
        end else begin
            word_bad_valid <= word_valid;
            end_bad_valid  <= end_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    logic [4:0] word_lane;
    logic [4:0] end_lane;

    assign word_lane = lowest_lane(word_bad);
    assign end_lane  = lowest_lane(end_bad);

    for (genvar ctx = 0; ctx < 2; ctx++) begin : g_context
        logic        load_here;
        logic        word_here;
        logic        end_here;
        logic        state_clk;
        logic        result_clk;
        logic        bad;
        logic [4:0]  words;
        logic [9:0]  first;
        logic        hit;
        logic        fresh;
        logic [4:0]  lane;
        logic [10:0] index;
        logic [4:0]  phase;

        assign load_here = load_valid & (load_ctx == ctx);
        assign word_here = word_valid & (word_ctx == ctx);
        assign end_here  = end_valid & (end_ctx == ctx);

        clock_gate u_state_gate (
            .clk       (clk),
            .enable    (load_here | word_here | end_here),
            .scan_en   (scan_en),
            .gated_clk (state_clk)
        );

        logic [30:0] value;

        always_ff @(posedge state_clk) begin
            if (load_here) begin
                value <= load_state;
            end else begin
                value <= multiply(ADVANCE, value);
            end
        end

        assign state[ctx] = value;

        // Lane of chunk byte 0 in lane order, taken from the chunk's first
        // word. A seed cannot carry it, because the next chunk of the
        // context may be seeded before this one's last word is counted.
        if (WIDE) begin : g_no_phase
            assign phase = 5'd0;
        end else begin : g_phase
            logic [4:0] chunk_phase;

            assign phase = fresh ? word_bad_phase : chunk_phase;

            always_ff @(posedge result_clk) begin
                chunk_phase <= phase;
            end
        end

        // First bad byte of the chunk, as its byte index
        assign fresh = word_bad_valid & (word_bad_ctx == ctx) & word_bad_start;
        assign hit   = word_bad_valid & (word_bad_ctx == ctx) ? |word_bad : |end_bad;
        assign lane  = word_bad_valid & (word_bad_ctx == ctx) ? word_lane : end_lane;
        assign index = {1'b0, fresh ? 5'd0 : words, 5'd0} + 11'(lane) - 11'(phase);

        clock_gate u_result_gate (
            .clk       (clk),
            .enable    ((word_bad_valid & (word_bad_ctx == ctx)) | (end_bad_valid & (end_bad_ctx == ctx))),
            .scan_en   (scan_en),
            .gated_clk (result_clk)
        );

        always_ff @(posedge result_clk) begin
            words <= (fresh ? 5'd0 : words) + 5'd1;
            if (fresh | ~bad) begin
                bad   <= hit;
                first <= index[9:0];
            end
        end

        assign pattern_bad[ctx]        = bad;
        assign first_bad[10*ctx +: 10] = first;
    end

    assign busy = word_bad_valid | end_bad_valid;

endmodule
