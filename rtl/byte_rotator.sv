// ============================================================================
// byte_rotator.sv
// Chunk-aligned byte crossbar and tail path
// ============================================================================

module byte_rotator #(
    parameter int XBAR_BYTES    = 32,
    parameter int SELECT_COPIES = 8
) (
    input  logic                       clk,
    input  logic                       scan_en,

    // Window, beat k low and beat k+1 high
    input  logic [255:0]               low_data,
    input  logic [255:0]               high_data,
    input  logic [31:0]                low_lanes,
    input  logic [31:0]                high_lanes,

    // Registered selects and masks of the slot
    input  logic [SELECT_COPIES*5-1:0] main_select,
    input  logic [SELECT_COPIES*5-1:0] tail_select,
    input  logic [31:0]                main_mask,
    input  logic [31:0]                tail_mask,
    input  logic                       main_issue,
    input  logic                       tail_issue,

    // Rotator output register
    output logic [255:0]               main_data,
    output logic [31:0]                main_lanes,
    output logic [255:0]               tail_data,
    output logic [31:0]                tail_lanes,
    output logic [127:0]               stamp_data,
    output logic [15:0]                stamp_lanes
);

    localparam bit WIDE = (XBAR_BYTES == 32);

    // ------------------------------------------------------------------------
    // Barrel shift by bytes
    // ------------------------------------------------------------------------

    // Output byte j takes window byte j + select. Each stage uses the select
    // copy that belongs to its byte, which keeps every copy near 64 loads.
    function automatic logic [255:0] rotate_bytes(logic [511:0] window,
                                                  logic [SELECT_COPIES*5-1:0] select);
        logic [7:0] level [6][64];
        int         shift;
        int         width;
        int         copy;
        for (int j = 0; j < 64; j++) begin
            level[0][j] = window[8*j +: 8];
        end
        for (int stage = 0; stage < 5; stage++) begin
            shift = 16 >> stage;
            width = 32 + shift - 1;
            for (int j = 0; j < 64; j++) begin
                copy = (j * SELECT_COPIES) / width;
                if (j < width) begin
                    level[stage + 1][j] = select[copy*5 + 4 - stage] ? level[stage][j + shift]
                                                                     : level[stage][j];
                end else begin
                    level[stage + 1][j] = 8'd0;
                end
            end
        end
        for (int j = 0; j < 32; j++) begin
            rotate_bytes[8*j +: 8] = level[5][j];
        end
    endfunction

    function automatic logic [31:0] rotate_lanes(logic [63:0] window,
                                                 logic [SELECT_COPIES*5-1:0] select);
        logic [63:0] level [6];
        int          shift;
        int          width;
        int          copy;
        level[0] = window;
        for (int stage = 0; stage < 5; stage++) begin
            shift = 16 >> stage;
            width = 32 + shift - 1;
            level[stage + 1] = '0;
            for (int j = 0; j < width; j++) begin
                copy = (j * SELECT_COPIES) / width;
                level[stage + 1][j] = select[copy*5 + 4 - stage] ? level[stage][j + shift]
                                                                 : level[stage][j];
            end
        end
        return level[5][31:0];
    endfunction

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    logic main_clk;
    logic tail_clk;

    clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_issue),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    clock_gate u_tail_gate (
        .clk       (clk),
        .enable    (tail_issue),
        .scan_en   (scan_en),
        .gated_clk (tail_clk)
    );

    if (WIDE) begin : g_aligned

        // Main path: stream bytes [32k + p, 32k + p + 32)
        always_ff @(posedge main_clk) begin
            main_data  <= rotate_bytes({high_data, low_data}, main_select);
            main_lanes <= rotate_lanes({high_lanes, low_lanes}, main_select) & main_mask;
        end

        // Tail path: the end of the old chunk, from beat k alone
        always_ff @(posedge tail_clk) begin
            tail_data  <= rotate_bytes({256'd0, low_data}, tail_select);
            tail_lanes <= rotate_lanes({32'd0, low_lanes}, tail_select) & tail_mask;
        end

        assign stamp_data  = main_data[127:0];
        assign stamp_lanes = main_lanes[15:0];

    end else begin : g_lane_order

        // Both contexts take beat k in lane order, so one register serves.
        logic        beat_clk;
        logic [31:0] stamp_rotated;
        logic [255:0] stamp_bytes;

        clock_gate u_beat_gate (
            .clk       (clk),
            .enable    (main_issue | tail_issue),
            .scan_en   (scan_en),
            .gated_clk (beat_clk)
        );

        assign stamp_bytes   = rotate_bytes({high_data, low_data}, main_select);
        assign stamp_rotated = rotate_lanes({high_lanes, low_lanes}, main_select);

        always_ff @(posedge beat_clk) begin
            main_data <= low_data;
        end

        always_ff @(posedge main_clk) begin
            main_lanes  <= low_lanes & main_mask;
            stamp_data  <= stamp_bytes[127:0];
            stamp_lanes <= stamp_rotated[15:0];
        end

        always_ff @(posedge tail_clk) begin
            tail_lanes <= low_lanes & tail_mask;
        end

        assign tail_data = main_data;

    end

endmodule
