// ============================================================================
// payload_ingress.sv
// Input register, segment framing and stream ready
// ============================================================================

module payload_ingress (
    input  logic                clk,
    input  logic                rst,
    input  logic                port_rst,

    // Payload stream
    input  logic [255:0]        s_axis_tdata,
    input  logic [31:0]         s_axis_tkeep,
    input  logic                s_axis_tlast,
    input  logic [41:0]         s_axis_tuser,
    input  logic                s_axis_tvalid,
    output logic                s_axis_tready,

    // Flow control
    input  logic                stop_now,
    input  logic                stop_at_boundary,

    // Beat in the input register
    output logic                beat_valid,
    output logic [255:0]        beat_data,
    output logic [31:0]         beat_lanes,
    output logic                beat_first,
    output logic                beat_last,
    output logic [41:0]         beat_user,
    output logic [13:0]         beat_length,
    output logic                segment_open,

    // Segment events
    output logic                seg_start_valid,
    output pv_pkg::seg_start_t  seg_start,
    output logic                seg_end_valid,
    output pv_pkg::seg_end_t    seg_end
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic [255:0] data_q;
    logic [31:0]  keep_q;
    logic         last_q;
    logic [41:0]  user_q;
    logic         valid_q;
    logic         first_q;
    logic [8:0]   index_q;
    logic         ready_q;

    logic         accept;

    assign s_axis_tready = ready_q & ~port_rst;
    assign accept        = s_axis_tvalid & s_axis_tready;

    // No enable: a load enable would arrive with the data.
    always_ff @(posedge clk) begin
        data_q <= s_axis_tdata;
        keep_q <= s_axis_tkeep;
        last_q <= s_axis_tlast;
        user_q <= s_axis_tuser;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= accept;
        end
    end

    // ------------------------------------------------------------------------
    // Segment position
    // ------------------------------------------------------------------------

    logic first_next;

    assign first_next   = valid_q ? last_q : first_q;
    assign segment_open = ~first_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_q <= 1'b1;
            index_q <= 9'd0;
        end else begin
            first_q <= first_next;
            if (valid_q) begin
                index_q <= last_q ? 9'd0 : index_q + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream ready
    // ------------------------------------------------------------------------

    // The tlast of the beat being accepted selects between values prepared
    // from registers, so the input ports see only this last mux.
    logic ready_after_last;
    logic ready_after_beat;
    logic ready_when_idle;
    logic ready_next;

    assign ready_after_last = ~stop_now & ~stop_at_boundary;
    assign ready_after_beat = ~stop_now;
    assign ready_when_idle  = ~stop_now & ~(stop_at_boundary & ~segment_open);
    assign ready_next       = accept ? (s_axis_tlast ? ready_after_last : ready_after_beat)
                                     : ready_when_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Segment length
    // ------------------------------------------------------------------------

    // tkeep is contiguous from lane 0, so its one falling edge gives the count.
    logic [31:1] keep_edge;
    logic [4:0]  keep_count;

    always_comb begin
        for (int lane = 1; lane < 32; lane++) begin
            keep_edge[lane] = keep_q[lane - 1] & ~keep_q[lane];
        end
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            keep_count[bit_index] = 1'b0;
            for (int lane = 1; lane < 32; lane++) begin
                if (lane[bit_index]) begin
                    keep_count[bit_index] = keep_count[bit_index] | keep_edge[lane];
                end
            end
        end
    end

    assign beat_length = keep_q[31] ? {index_q + 9'd1, 5'd0} : {index_q, keep_count};

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign beat_valid = valid_q;
    assign beat_data  = data_q;
    assign beat_lanes = last_q ? keep_q : '1;
    assign beat_first = first_q;
    assign beat_last  = last_q;
    assign beat_user  = user_q;

    assign seg_start_valid    = valid_q & first_q;
    assign seg_start = '{conn:         user_q[41:32],
                         seq:          user_q[31:0],
                         one_beat:     last_q,
                         stamp_word:   data_q[31:0],
                         stamp_offset: data_q[63:32],
                         stamp_seq:    data_q[95:64]};

    assign seg_end_valid  = valid_q & last_q;
    assign seg_end = '{length: beat_length};

endmodule
