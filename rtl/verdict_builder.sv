// ============================================================================
// verdict_builder.sv
// Verdict records and counter increments
// ============================================================================

module verdict_builder
    import pv_pkg::*;
(
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,

    // State seen by each segment of two beats or more
    input  logic          state_valid,
    input  logic          state_not_seen,
    input  logic          state_unconfirmed,
    input  logic [31:0]   state_lead,
    input  logic [31:0]   state_start,

    // Datapath reports
    input  logic          report_valid,
    input  chunk_report_t report,

    // Records to the event queue
    output logic          record_valid,
    output logic [127:0]  record,

    // Counter increments, one per segment with any
    output logic          update_valid,
    output count_update_t update,
    output logic          segment_finished,

    output logic          resync,
    output logic          idle
);

    localparam int STATE_DEPTH = 8;

    // State entry: not seen, unconfirmed base, d = P - E, P
    typedef struct packed {
        logic        not_seen;
        logic        unconfirmed;
        logic [31:0] lead;
        logic [31:0] start;
    } entry_t;

    entry_t state_in;

    assign state_in = '{not_seen: state_not_seen, unconfirmed: state_unconfirmed, lead: state_lead, start: state_start};

    // ------------------------------------------------------------------------
    // Segment state queue
    // ------------------------------------------------------------------------

    entry_t     state_entry [STATE_DEPTH];
    logic [2:0] state_read_pointer;
    logic [2:0] state_write_pointer;
    logic [3:0] state_count;
    logic       state_pop;
    entry_t     head;

    for (genvar i = 0; i < STATE_DEPTH; i++) begin : g_state
        logic   entry_clk;
        entry_t entry;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (state_valid & (state_write_pointer == i)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= state_in;
        end

        assign state_entry[i] = entry;
    end

    assign head = state_entry[state_read_pointer];

    always_ff @(posedge clk) begin
        if (rst) begin
            state_read_pointer  <= '0;
            state_write_pointer <= '0;
            state_count         <= '0;
        end else begin
            state_read_pointer  <= state_read_pointer + 3'(state_pop);
            state_write_pointer <= state_write_pointer + 3'(state_valid);
            state_count         <= state_count + 4'(state_valid) - 4'(state_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: report and segment state
    // ------------------------------------------------------------------------

    logic          stage1_valid;
    chunk_report_t stage1;
    logic          stage1_clk;
    logic          stage1_one_beat;
    logic          stage1_pass;
    logic          stage1_discard;
    logic          segment_discard;
    logic [14:0]   position_end;
    logic [31:0]   chunk_start;
    logic [31:0]   chunk_end;
    logic [31:0]   expected_offset;

    clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (report_valid),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1 <= report;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= report_valid;
        end
    end

    // A segment of one beat is at most 32 bytes and has no state entry
    assign stage1_one_beat = stage1.first & stage1.last & (stage1.seg_length <= POS_BITS'(32));
    assign state_pop       = stage1_valid & stage1.last & ~stage1_one_beat;

    // Resync ends at the first segment with an eligible chunk 0. A framed
    // chunk 0 implies a segment of 64 bytes or more.
    assign stage1_pass    = stage1.framed & ~stage1.err_magic & ~stage1.err_length & ~stage1.err_conn & ~stage1.err_seq;
    assign stage1_discard = stage1.first ? (resync & ~stage1_pass) : segment_discard;

    always_ff @(posedge clk) begin
        if (rst) begin
            resync          <= 1'b1;
            segment_discard <= 1'b0;
        end else if (stage1_valid & stage1.first) begin
            resync          <= resync & ~stage1_pass;
            segment_discard <= resync & ~stage1_pass;
        end
    end

    // Distances of the chunk's start and end from E, modulo 2^32 and signed
    assign position_end    = 15'(stage1.position) + 15'(stage1.length);
    assign chunk_start     = head.lead + 32'(stage1.position);
    assign chunk_end       = head.lead + 32'(position_end);
    assign expected_offset = head.start + 32'(stage1.position);

    // ------------------------------------------------------------------------
    // Stage 2: class, flags and record
    // ------------------------------------------------------------------------

    logic          stage2_valid;
    logic          stage2_finish;
    chunk_report_t stage2;
    logic          stage2_not_seen;
    logic          stage2_confirmed;
    logic          stage2_gap;
    logic          stage2_overlap;
    logic [31:0]   stage2_chunk_end;
    logic [31:0]   stage2_expected_offset;
    logic          stage2_clk;

    clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage1_valid),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2                 <= stage1;
        stage2_not_seen        <= head.not_seen;
        stage2_confirmed       <= ~head.not_seen & ~head.unconfirmed;
        stage2_gap             <= ~head.lead[31] & (head.lead != 32'd0);
        stage2_overlap         <= chunk_start[31];
        stage2_chunk_end       <= chunk_end;
        stage2_expected_offset <= expected_offset;
    end

    // Discarded segments still close their entry in the segment count
    always_ff @(posedge clk) begin
        if (rst) begin
            stage2_valid  <= 1'b0;
            stage2_finish <= 1'b0;
        end else begin
            stage2_valid  <= stage1_valid & ~stage1_discard;
            stage2_finish <= stage1_valid & stage1.last;
        end
    end

    logic [2:0]  record_class;
    logic        err_offset;
    logic        err_stamp;
    logic        err_corruption;
    logic [15:0] record_number;

    always_comb begin
        if (!stage2.framed) begin
            record_class = CLASS_NONE;
        end else if (stage2_not_seen) begin
            record_class = CLASS_FIRST;
        end else if (stage2_chunk_end[31] | (stage2_chunk_end == 32'd0)) begin
            record_class = CLASS_DUPLICATE;
        end else if (stage2_overlap) begin
            record_class = CLASS_OVERLAP;
        end else if (stage2_gap) begin
            record_class = CLASS_GAP;
        end else begin
            record_class = CLASS_IN_ORDER;
        end
    end

    // The offset is only checked against a confirmed base
    assign err_offset     = stage2.framed & stage2_confirmed & (stage2.offset != stage2_expected_offset);
    assign err_stamp      = stage2.err_magic | stage2.err_length | stage2.err_fit | stage2.err_short | stage2.err_conn | stage2.err_seq | err_offset;
    assign err_corruption = stage2.err_crc | stage2.err_pattern;

    // ------------------------------------------------------------------------
    // Segment totals
    // ------------------------------------------------------------------------

    logic [INCR_BITS-1:0] gap_total;
    logic [INCR_BITS-1:0] duplicate_total;
    logic [INCR_BITS-1:0] corruption_total;
    logic [INCR_BITS-1:0] stamp_total;
    logic [INCR_BITS-1:0] gap_sum;
    logic [INCR_BITS-1:0] duplicate_sum;
    logic [INCR_BITS-1:0] corruption_sum;
    logic [INCR_BITS-1:0] stamp_sum;
    logic                 any_increment;
    logic                 totals_clk;

    // A record adds to the totals of its segment, which restart at chunk 0
    assign gap_sum        = (stage2.first ? '0 : gap_total) + INCR_BITS'(record_class == CLASS_GAP);
    assign duplicate_sum  = (stage2.first ? '0 : duplicate_total) + INCR_BITS'((record_class == CLASS_DUPLICATE) | (record_class == CLASS_OVERLAP));
    assign corruption_sum = (stage2.first ? '0 : corruption_total) + INCR_BITS'(err_corruption);
    assign stamp_sum      = (stage2.first ? '0 : stamp_total) + INCR_BITS'(err_stamp);
    assign any_increment  = (gap_sum != '0) | (duplicate_sum != '0) | (corruption_sum != '0) | (stamp_sum != '0);

    clock_gate u_totals_gate (
        .clk       (clk),
        .enable    (stage2_valid),
        .scan_en   (scan_en),
        .gated_clk (totals_clk)
    );

    always_ff @(posedge totals_clk) begin
        gap_total        <= gap_sum;
        duplicate_total  <= duplicate_sum;
        corruption_total <= corruption_sum;
        stamp_total      <= stamp_sum;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    logic output_clk;

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (stage2_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        record[31:0]       <= stage2.seq;
        record[63:32]      <= stage2.offset;
        record[73:64]      <= stage2.conn;
        record[87:74]      <= stage2.length;
        record[90:88]      <= record_class;
        record[91]         <= stage2.err_magic;
        record[92]         <= stage2.err_length;
        record[93]         <= stage2.err_fit;
        record[94]         <= stage2.err_short;
        record[95]         <= stage2.err_conn;
        record[96]         <= stage2.err_seq;
        record[97]         <= err_offset;
        record[98]         <= stage2.err_crc;
        record[99]         <= stage2.err_pattern;
        record[109:100]    <= stage2.first_bad;
        record[111:110]    <= 2'b00;
        record[127:112]    <= record_number;
        update.conn        <= stage2.conn;
        update.gap         <= gap_sum;
        update.duplicate   <= duplicate_sum;
        update.corruption  <= corruption_sum;
        update.stamp       <= stamp_sum;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            record_valid     <= 1'b0;
            update_valid     <= 1'b0;
            segment_finished <= 1'b0;
            record_number    <= '0;
        end else begin
            record_valid     <= stage2_valid;
            update_valid     <= stage2_valid & stage2.last & any_increment;
            segment_finished <= stage2_finish;
            record_number    <= record_number + 16'(stage2_valid);
        end
    end

    assign idle = ~stage1_valid & ~stage2_finish & ~stage2_valid & ~record_valid & ~update_valid & (state_count == 4'd0);

endmodule
