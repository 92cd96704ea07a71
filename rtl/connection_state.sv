// ============================================================================
// connection_state.sv
// Connection state banks, segment update and write-back
// ============================================================================

module connection_state
    import pv_pkg::*;
(
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,

    // Segment events
    input  logic          seg_start_valid,
    input  seg_start_t    seg_start,
    input  logic          seg_end_valid,
    input  seg_end_t      seg_end,

    // State seen by each segment, to the verdict builder
    output logic          state_valid,
    output logic          state_not_seen,
    output logic          state_unconfirmed,
    output logic [31:0]   state_lead,
    output logic [31:0]   state_start,

    // Sweep
    input  logic          sweep,
    input  logic [7:0]    sweep_address,

    output logic          idle
);

    // ------------------------------------------------------------------------
    // State word
    // ------------------------------------------------------------------------

    // The word holds S, the base (E - S), R - E and H - E, so that S2 works
    // on distances from E and E itself is never stored. Holes are given up
    // at 2^30 bytes, so both distances fit in 31 bits. H - E = 0 with
    // R - E != 0 marks a connection not seen.
    localparam int WORD_S           = 0;
    localparam int WORD_BASE        = 32;
    localparam int WORD_RANGE       = 64;
    localparam int WORD_HIGH        = 95;
    localparam int WORD_UNCONFIRMED = 126;

    // S = 0, base 0, R - E = 1, H - E = 0, base confirmed
    localparam logic [127:0] NOT_SEEN_WORD = 128'd1 << WORD_RANGE;

    function automatic logic at_most_zero(input logic [31:0] value);
        return value[31] | (value == 32'd0);
    endfunction

    // ------------------------------------------------------------------------
    // Segment start
    // ------------------------------------------------------------------------

    logic                 read_request;
    logic [1:0]           read_bank;
    logic                 bypass_now;
    logic                 start_eligible;

    logic                 stage1_fresh;
    logic [CONN_BITS-1:0] stage1_conn;
    logic [31:0]          stage1_seq;
    logic                 stage1_bypass;
    logic                 stage1_eligible;
    logic [31:0]          stage1_base;
    logic                 stage1_clk;

    logic                 stage2_fresh;
    logic [CONN_BITS-1:0] stage2_conn;
    logic [31:0]          stage2_seq;
    logic                 stage2_bypass;
    logic                 stage2_eligible;
    logic [31:0]          stage2_base;
    logic                 stage2_clk;

    logic                 s2_fire;
    logic                 wb_pending;
    logic [CONN_BITS-1:0] wb_conn;
    logic [127:0]         wb_word;

    // One-beat segments are shorter than 64 bytes and read nothing
    assign read_request = seg_start_valid & ~seg_start.one_beat;
    assign read_bank    = seg_start.conn[1:0];

    // The read misses an update still in the S2 stage or in the write-back
    // register, so the segment takes its state from the write-back register.
    assign bypass_now = (s2_fire & (stage2_conn == seg_start.conn)) | (wb_pending & (wb_conn == seg_start.conn));

    // Chunk 0's stamp in lanes 0 to 15: framed, with matching connection and
    // sequence number, once the segment turns out 64 bytes or more
    assign start_eligible = (seg_start.stamp_word[31:20] == STAMP_MAGIC)
                          & (seg_start.stamp_word[19:10] >= 10'(CHUNK_MIN))
                          & (seg_start.stamp_word[19:10] <= 10'(CHUNK_MAX))
                          & (seg_start.stamp_word[9:0] == seg_start.conn)
                          & (seg_start.stamp_seq == seg_start.seq);

    clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (read_request),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_conn     <= seg_start.conn;
        stage1_seq      <= seg_start.seq;
        stage1_bypass   <= bypass_now;
        stage1_eligible <= start_eligible;
        stage1_base     <= seg_start.stamp_offset - seg_start.seq;
    end

    clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage1_fresh),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2_conn     <= stage1_conn;
        stage2_seq      <= stage1_seq;
        stage2_bypass   <= stage1_bypass;
        stage2_eligible <= stage1_eligible;
        stage2_base     <= stage1_base;
    end

    always_ff @(posedge clk) begin
        if (rst | sweep) begin
            stage1_fresh <= 1'b0;
            stage2_fresh <= 1'b0;
        end else begin
            stage1_fresh <= read_request;
            stage2_fresh <= stage1_fresh;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [7:0]   bank_address [4];
    logic [127:0] bank_write_data [4];
    logic [127:0] bank_read_data [4];
    logic [127:0] bank_data [4];
    logic [3:0]   bank_read_last;
    logic [3:0]   bank_read;
    logic [3:0]   bank_wb;
    logic         wb_write;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic         data_clk;
        logic [127:0] data;

        assign bank_read[b]   = read_request & (read_bank == b);
        assign bank_wb[b]     = wb_write & (wb_conn[1:0] == b);
        assign bank_enable[b] = sweep | bank_read[b] | bank_wb[b];
        assign bank_write[b]  = sweep | bank_wb[b];

        always_comb begin
            if (sweep) begin
                bank_address[b]    = sweep_address;
                bank_write_data[b] = NOT_SEEN_WORD;
            end else if (bank_read[b]) begin
                bank_address[b]    = seg_start.conn[9:2];
                bank_write_data[b] = wb_word;
            end else begin
                bank_address[b]    = wb_conn[9:2];
                bank_write_data[b] = wb_word;
            end
        end

        sram_256x128 u_bank (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_enable[b]),
            .write      (bank_write[b]),
            .address    (bank_address[b]),
            .write_data (bank_write_data[b]),
            .read_data  (bank_read_data[b])
        );

        // Read data is registered before any logic
        clock_gate u_data_gate (
            .clk       (clk),
            .enable    (bank_read_last[b]),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data <= bank_read_data[b];
        end

        assign bank_data[b] = data;
    end

    always_ff @(posedge clk) begin
        if (rst | sweep) begin
            bank_read_last <= '0;
        end else begin
            bank_read_last <= bank_read;
        end
    end

    // ------------------------------------------------------------------------
    // State seen by the segment
    // ------------------------------------------------------------------------

    logic [127:0] state_word;
    logic [31:0]  state_s;
    logic [31:0]  state_base;
    logic [31:0]  state_range;
    logic [31:0]  state_high;
    logic         unconfirmed;
    logic         not_seen;

    assign state_word  = stage2_bypass ? wb_word : bank_data[stage2_conn[1:0]];
    assign state_s     = state_word[WORD_S +: 32];
    assign state_base  = state_word[WORD_BASE +: 32];
    assign state_range = {1'b0, state_word[WORD_RANGE +: 31]};
    assign state_high  = {1'b0, state_word[WORD_HIGH +: 31]};
    assign unconfirmed = state_word[WORD_UNCONFIRMED];
    assign not_seen    = (state_high == 32'd0) & (state_range != 32'd0);

    assign state_valid       = stage2_fresh;
    assign state_not_seen    = not_seen;
    assign state_unconfirmed = unconfirmed;
    assign state_lead        = stage2_seq - state_s;
    assign state_start       = state_base + stage2_seq;

    // ------------------------------------------------------------------------
    // Segment end
    // ------------------------------------------------------------------------

    logic        end_go;
    logic [31:0] end_seq;
    logic        end_clk;

    clock_gate u_end_gate (
        .clk       (clk),
        .enable    (seg_end_valid),
        .scan_en   (scan_en),
        .gated_clk (end_clk)
    );

    // Sequence number just past the segment
    always_ff @(posedge end_clk) begin
        end_seq <= stage1_seq + 32'(seg_end.length);
    end

    always_ff @(posedge clk) begin
        if (rst | sweep) begin
            end_go <= 1'b0;
        end else begin
            end_go <= seg_end_valid & (seg_end.length >= POS_BITS'(CHUNK_MIN));
        end
    end

    // ------------------------------------------------------------------------
    // S2 update
    // ------------------------------------------------------------------------

    // Distances from E: d = P - E, q = Q - E, and R - Q, H - Q, R - P, H - P.
    // The first row catches d of 2^30 or more, so below it none of these
    // overflows 32 bits.
    logic [31:0]  lead;
    logic [31:0]  trail;
    logic [31:0]  range_past_end;
    logic [31:0]  high_past_end;
    logic [31:0]  range_past_start;
    logic [31:0]  high_past_start;
    logic [31:0]  high_seq;
    logic         has_range;
    logic         far_ahead;
    logic         duplicate;
    logic         advance;
    logic         range_after_end;
    logic         high_after_end;
    logic         base_agrees;
    logic [31:0]  next_s;
    logic [31:0]  next_base;
    logic [31:0]  next_range;
    logic [31:0]  next_high;
    logic         next_unconfirmed;
    logic [127:0] s2_word;

    assign s2_fire = end_go & (~not_seen | stage2_eligible);

    assign lead             = stage2_seq - state_s;
    assign trail            = end_seq - state_s;
    assign range_past_end   = state_range + state_s - end_seq;
    assign high_past_end    = state_high + state_s - end_seq;
    assign range_past_start = state_range + state_s - stage2_seq;
    assign high_past_start  = state_high + state_s - stage2_seq;
    assign high_seq         = state_s + state_high;

    assign has_range       = (state_range != 32'd0);
    assign far_ahead       = ~lead[31] & lead[30];
    assign duplicate       = at_most_zero(trail);
    assign advance         = at_most_zero(lead);
    assign range_after_end = ~at_most_zero(range_past_end);
    assign high_after_end  = ~at_most_zero(high_past_end);
    assign base_agrees     = (state_base == stage2_base);

    // Rows of the update table, in their order. A duplicate (Q <= E) keeps
    // the state, and a duplicate always has d <= 0.
    always_comb begin
        next_s     = state_s;
        next_range = state_range;
        next_high  = state_high;

        if (not_seen | far_ahead) begin
            next_s     = end_seq;
            next_range = 32'd0;
            next_high  = 32'd0;
        end else if (advance & ~duplicate) begin
            if (!has_range) begin
                next_s     = end_seq;
                next_range = 32'd0;
                next_high  = 32'd0;
            end else if (range_after_end) begin
                next_s     = end_seq;
                next_range = range_past_end;
                next_high  = high_past_end;
            end else begin
                next_s     = high_after_end ? high_seq : end_seq;
                next_range = 32'd0;
                next_high  = 32'd0;
            end
        end else if (!advance) begin
            if (!has_range) begin
                next_range = lead;
                next_high  = trail;
            end else if (!high_past_start[31] & !range_after_end) begin
                next_range = at_most_zero(range_past_start) ? state_range : lead;
                next_high  = high_after_end ? state_high : trail;
            end else if (range_after_end) begin
                next_range = lead;
                next_high  = trail;
            end
        end
    end

    // A new connection starts from chunk 0's base, unconfirmed. An eligible
    // chunk 0 later confirms the base or replaces it.
    always_comb begin
        next_base        = state_base;
        next_unconfirmed = unconfirmed;
        if (not_seen) begin
            next_base        = stage2_base;
            next_unconfirmed = 1'b1;
        end else if (unconfirmed & stage2_eligible) begin
            next_base        = stage2_base;
            next_unconfirmed = ~base_agrees;
        end
    end

    assign s2_word = {1'b0, next_unconfirmed, next_high[30:0], next_range[30:0], next_base, next_s};

    // ------------------------------------------------------------------------
    // Write-back register
    // ------------------------------------------------------------------------

    logic wb_clk;

    // Reads win the port. Reads of all banks come at most every other cycle,
    // so the write waits one cycle at most and lands before the next S2.
    assign wb_write = wb_pending & ~(read_request & (read_bank == wb_conn[1:0]));

    clock_gate u_wb_gate (
        .clk       (clk),
        .enable    (s2_fire),
        .scan_en   (scan_en),
        .gated_clk (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
        wb_conn <= stage2_conn;
        wb_word <= s2_word;
    end

    // A sweep drops any pending write-back, so that no segment after a clear
    // is given pre-clear state through the bypass.
    always_ff @(posedge clk) begin
        if (rst | sweep) begin
            wb_pending <= 1'b0;
        end else if (s2_fire) begin
            wb_pending <= 1'b1;
        end else if (wb_write) begin
            wb_pending <= 1'b0;
        end
    end

    assign idle = ~wb_pending & ~end_go;

endmodule
