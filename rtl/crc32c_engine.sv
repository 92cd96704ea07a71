// ============================================================================
// crc32c_engine.sv
// CRC-32C over 256-bit words, two chunk contexts
// ============================================================================

module crc32c_engine (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Main word
    input  logic         main_valid,
    input  logic         main_start,
    input  logic         main_ctx,
    input  logic [255:0] main_data,
    input  logic [31:0]  main_lanes,
    input  logic [31:0]  main_head_lanes,
    input  logic [31:0]  main_crc_lanes,

    // Tail word
    input  logic         tail_valid,
    input  logic         tail_ctx,
    input  logic [255:0] tail_data,
    input  logic [31:0]  tail_lanes,

    // Stamp CRC and trailing zero bytes of the last word
    input  logic         expect_valid,
    input  logic         expect_ctx,
    input  logic [31:0]  expect_value,
    input  logic [4:0]   expect_shift,

    output logic [1:0]   crc_bad,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Matrices
    // ------------------------------------------------------------------------

    // The register is kept with a zero start. A start of all ones is the same
    // as inverting the first four bytes, and leading zero bytes change
    // nothing, so only trailing zero bytes need a correction.
    localparam logic [31:0] POLY   = 32'h82F63B78;
    localparam int          GROUPS = 4;

    // Bit j of the register after one word: data bits 0 to 255 in stream
    // order, then register bits 256 to 287.
    function automatic logic [31:0][287:0] word_masks();
        logic [287:0] state [32];
        logic [287:0] feedback;
        for (int k = 0; k < 32; k++) begin
            state[k] = 288'd1 << (256 + k);
        end
        for (int i = 0; i < 256; i++) begin
            feedback = state[0] ^ (288'd1 << i);
            for (int k = 0; k < 31; k++) begin
                state[k] = state[k + 1] ^ (POLY[k] ? feedback : '0);
            end
            state[31] = POLY[31] ? feedback : '0;
        end
        for (int k = 0; k < 32; k++) begin
            word_masks[k] = state[k];
        end
    endfunction

    // Bit j of the register after a number of zero bytes.
    function automatic logic [31:0][31:0] zero_masks(int bytes);
        logic [31:0] state [32];
        logic [31:0] feedback;
        for (int k = 0; k < 32; k++) begin
            state[k] = 32'd1 << k;
        end
        for (int i = 0; i < 8 * bytes; i++) begin
            feedback = state[0];
            for (int k = 0; k < 31; k++) begin
                state[k] = state[k + 1] ^ (POLY[k] ? feedback : '0);
            end
            state[31] = POLY[31] ? feedback : '0;
        end
        for (int k = 0; k < 32; k++) begin
            zero_masks[k] = state[k];
        end
    endfunction

    localparam logic [31:0][287:0] WORD  = word_masks();
    localparam logic [31:0][31:0]  ZERO1  = zero_masks(1);
    localparam logic [31:0][31:0]  ZERO2  = zero_masks(2);
    localparam logic [31:0][31:0]  ZERO4  = zero_masks(4);
    localparam logic [31:0][31:0]  ZERO8  = zero_masks(8);
    localparam logic [31:0][31:0]  ZERO16 = zero_masks(16);

    function automatic logic [31:0] multiply(logic [31:0][31:0] matrix, logic [31:0] value);
        for (int k = 0; k < 32; k++) begin
            multiply[k] = ^(matrix[k] & value);
        end
    endfunction

    function automatic logic [31:0] advance(logic [31:0] value);
        for (int k = 0; k < 32; k++) begin
            advance[k] = ^(WORD[k][287:256] & value);
        end
    endfunction

    function automatic logic [255:0] expand(logic [31:0] lanes);
        for (int lane = 0; lane < 32; lane++) begin
            expand[8*lane +: 8] = {8{lanes[lane]}};
        end
    endfunction

    function automatic logic [GROUPS-1:0][31:0] partial(logic [255:0] data);
        for (int group = 0; group < GROUPS; group++) begin
            for (int k = 0; k < 32; k++) begin
                partial[group][k] = ^(data[64*group +: 64] & WORD[k][64*group +: 64]);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Tree, first stage
    // ------------------------------------------------------------------------

    logic [255:0]             main_word;
    logic [255:0]             tail_word;
    logic [GROUPS-1:0][31:0]  main_partial;
    logic [GROUPS-1:0][31:0]  tail_partial;
    logic                     main_partial_valid;
    logic                     main_partial_start;
    logic                     main_partial_ctx;
    logic                     tail_partial_valid;
    logic                     tail_partial_ctx;
    logic                     main_partial_clk;
    logic                     tail_partial_clk;

    assign main_word = (main_data & expand(main_lanes & ~main_crc_lanes)) ^ expand(main_head_lanes);
    assign tail_word = tail_data & expand(tail_lanes);

    clock_gate u_main_partial_gate (
        .clk       (clk),
        .enable    (main_valid),
        .scan_en   (scan_en),
        .gated_clk (main_partial_clk)
    );

    clock_gate u_tail_partial_gate (
        .clk       (clk),
        .enable    (tail_valid),
        .scan_en   (scan_en),
        .gated_clk (tail_partial_clk)
    );

    always_ff @(posedge main_partial_clk) begin
        main_partial       <= partial(main_word);
        main_partial_start <= main_start;
        main_partial_ctx   <= main_ctx;
    end

    always_ff @(posedge tail_partial_clk) begin
        tail_partial     <= partial(tail_word);
        tail_partial_ctx <= tail_ctx;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            main_partial_valid <= 1'b0;
            tail_partial_valid <= 1'b0;
        end else begin
            main_partial_valid <= main_valid;
            tail_partial_valid <= tail_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Tree, second stage and context registers
    // ------------------------------------------------------------------------

    logic [31:0] main_sum;
    logic [31:0] tail_sum;
    logic [31:0] remainder [2];

    always_comb begin
        main_sum = '0;
        tail_sum = '0;
        for (int group = 0; group < GROUPS; group++) begin
            main_sum = main_sum ^ main_partial[group];
            tail_sum = tail_sum ^ tail_partial[group];
        end
    end

    for (genvar ctx = 0; ctx < 2; ctx++) begin : g_context
        logic main_here;
        logic tail_here;
        logic context_clk;

        assign main_here = main_partial_valid & (main_partial_ctx == ctx);
        assign tail_here = tail_partial_valid & (tail_partial_ctx == ctx);

        clock_gate u_context_gate (
            .clk       (clk),
            .enable    (main_here | tail_here),
            .scan_en   (scan_en),
            .gated_clk (context_clk)
        );

        logic [31:0] value;

        always_ff @(posedge context_clk) begin
            if (main_here) begin
                value <= (main_partial_start ? 32'd0 : advance(value)) ^ main_sum;
            end else begin
                value <= advance(value) ^ tail_sum;
            end
        end

        assign remainder[ctx] = value;
    end

    // ------------------------------------------------------------------------
    // Expected remainder
    // ------------------------------------------------------------------------

    // The stamp CRC, without its final inversion, is carried through the
    // trailing zero bytes of the last word in three stages. A chunk whose
    // last word is its second has no trailing zeros and takes the value
    // directly, because its compare comes one cycle after that write. The
    // direct write wins: the shifted value that meets it belongs to an older
    // chunk of the same context, cut short at a segment end.
    logic        stage0_valid;
    logic        stage0_ctx;
    logic [31:0] stage0_value;
    logic [4:0]  stage0_shift;
    logic        stage1_valid;
    logic        stage1_ctx;
    logic [31:0] stage1_value;
    logic [2:0]  stage1_shift;
    logic        stage2_valid;
    logic        stage2_ctx;
    logic [31:0] stage2_value;
    logic        stage2_shift;
    logic [31:0] expected [2];

    logic        stage0_clk;
    logic        stage1_clk;
    logic        stage2_clk;
    logic [31:0] stage1_next;
    logic [31:0] stage2_next;
    logic [31:0] stage3_next;

    clock_gate u_stage0_gate (
        .clk       (clk),
        .enable    (expect_valid),
        .scan_en   (scan_en),
        .gated_clk (stage0_clk)
    );

    clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (stage0_valid),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage1_valid),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage0_valid <= expect_valid;
            stage1_valid <= stage0_valid & (stage0_shift != 5'd0);
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge stage0_clk) begin
        stage0_value <= ~expect_value;
        stage0_shift <= expect_shift;
        stage0_ctx   <= expect_ctx;
    end

    always_comb begin
        stage1_next = stage0_shift[4] ? multiply(ZERO16, stage0_value) : stage0_value;
        stage1_next = stage0_shift[3] ? multiply(ZERO8, stage1_next)   : stage1_next;
        stage2_next = stage1_shift[2] ? multiply(ZERO4, stage1_value)  : stage1_value;
        stage2_next = stage1_shift[1] ? multiply(ZERO2, stage2_next)   : stage2_next;
        stage3_next = stage2_shift    ? multiply(ZERO1, stage2_value)  : stage2_value;
    end

    always_ff @(posedge stage1_clk) begin
        stage1_value <= stage1_next;
        stage1_shift <= stage0_shift[2:0];
        stage1_ctx   <= stage0_ctx;
    end

    always_ff @(posedge stage2_clk) begin
        stage2_value <= stage2_next;
        stage2_shift <= stage1_shift[0];
        stage2_ctx   <= stage1_ctx;
    end

    for (genvar ctx = 0; ctx < 2; ctx++) begin : g_expected
        logic direct;
        logic shifted;
        logic expected_clk;

        assign direct  = stage0_valid & (stage0_shift == 5'd0) & (stage0_ctx == ctx);
        assign shifted = stage2_valid & (stage2_ctx == ctx);

        clock_gate u_expected_gate (
            .clk       (clk),
            .enable    (direct | shifted),
            .scan_en   (scan_en),
            .gated_clk (expected_clk)
        );

        logic [31:0] value;

        always_ff @(posedge expected_clk) begin
            value <= direct ? stage0_value : stage3_next;
        end

        assign expected[ctx] = value;
        assign crc_bad[ctx]  = (remainder[ctx] != value);
    end

    assign busy = main_partial_valid | tail_partial_valid | stage0_valid | stage1_valid | stage2_valid;

endmodule
