// ============================================================================
// counter_bank.sv
// Per-connection error counters and register reads
// ============================================================================

module counter_bank
    import pv_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // Segment increments
    input  logic                 update_valid,
    input  count_update_t        update,
    input  logic                 segment_started,
    input  logic                 segment_finished,
    output logic                 stop,

    // Sweep
    input  logic                 sweep,
    input  logic [7:0]           sweep_address,

    // Register reads
    input  logic                 read_request,
    input  logic [CONN_BITS-1:0] read_conn,
    input  logic                 read_word,
    output logic                 read_valid,
    output logic [31:0]          read_data,

    output logic                 idle
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // Every segment from the input register to the record stage may still
    // bring one update, and three more can reach the input register before
    // the stop lowers s_axis_tready. They take at least nine cycles to reach
    // the record stage, in which the queue pops at least three entries, so a
    // limit two below the depth never overflows.
    localparam int QUEUE_DEPTH = 16;
    localparam int QUEUE_LIMIT = QUEUE_DEPTH - 2;

    // Counter word: gap, duplicate, corruption, stamp from bit 0 up
    function automatic logic [63:0] add_counts(input logic [63:0] counts, input logic [4*INCR_BITS-1:0] increments);
        logic [63:0] result;
        logic [16:0] sum;
        for (int i = 0; i < 4; i++) begin
            sum = {1'b0, counts[16*i +: 16]} + 17'(increments[INCR_BITS*i +: INCR_BITS]);
            result[16*i +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Update queue
    // ------------------------------------------------------------------------

    logic [CONN_BITS-1:0]   queue_conn [QUEUE_DEPTH];
    logic [4*INCR_BITS-1:0] queue_increments [QUEUE_DEPTH];
    logic [3:0]             queue_read_pointer;
    logic [3:0]             queue_write_pointer;
    logic [4:0]             queue_count;
    logic                   queue_pop;
    logic [5:0]             segments_open;

    logic [CONN_BITS-1:0]   head_conn;
    logic [4*INCR_BITS-1:0] head_increments;
    logic [1:0]             head_bank;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        logic                   entry_clk;
        logic [CONN_BITS-1:0]   conn;
        logic [4*INCR_BITS-1:0] increments;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (update_valid & (queue_write_pointer == i)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            conn       <= update.conn;
            increments <= {update.stamp, update.corruption, update.duplicate, update.gap};
        end

        assign queue_conn[i]       = conn;
        assign queue_increments[i] = increments;
    end

    assign head_conn       = queue_conn[queue_read_pointer];
    assign head_increments = queue_increments[queue_read_pointer];
    assign head_bank       = head_conn[1:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            segments_open <= '0;
            stop          <= 1'b0;
        end else begin
            segments_open <= segments_open + 6'(segment_started) - 6'(segment_finished);
            stop          <= (6'(queue_count) + segments_open >= 6'(QUEUE_LIMIT));
        end
    end

    // A sweep drops any queued update along with the write-back registers
    always_ff @(posedge clk) begin
        if (rst | sweep) begin
            queue_read_pointer  <= '0;
            queue_write_pointer <= '0;
            queue_count         <= '0;
        end else begin
            queue_read_pointer  <= queue_read_pointer + 4'(queue_pop);
            queue_write_pointer <= queue_write_pointer + 4'(update_valid);
            queue_count         <= queue_count + 5'(update_valid) - 5'(queue_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Write-back registers and updater
    // ------------------------------------------------------------------------

    // Each bank keeps the counters of the connection it updated last. Updates
    // of that connection add into the register and take no port cycle. Any
    // other connection costs a read, a write of the old word and an add.
    logic [3:0]             wb_valid;
    logic [7:0]             wb_address [4];
    logic [63:0]            wb_counts [4];

    logic [3:0]             miss_write;
    logic [3:0]             miss_load;

    logic [3:0]             engine_idle;
    logic                   head_hit;
    logic                   hit_start;
    logic                   miss_start;
    logic [3:0]             bank_hit;
    logic [3:0]             bank_miss;

    logic [63:0]            bank_read_data [4];
    logic [63:0]            bank_data [4];
    logic [3:0]             bank_read_last;
    logic [3:0]             bank_enable;
    logic [3:0]             bank_write;
    logic [7:0]             bank_address [4];
    logic [63:0]            bank_write_data [4];
    logic [3:0]             bank_free;
    logic [3:0]             read_issue;

    logic                   read_active;
    logic                   read_pending;
    logic [CONN_BITS-1:0]   read_conn_held;
    logic                   read_word_held;
    logic [1:0]             read_bank;
    logic                   read_hit;
    logic [1:0]             read_stage;

    assign engine_idle = ~miss_write & ~miss_load;
    assign head_hit    = wb_valid[head_bank] & (wb_address[head_bank] == head_conn[9:2]);
    assign hit_start   = (queue_count != 5'd0) & engine_idle[head_bank] & head_hit;
    assign miss_start  = (queue_count != 5'd0) & engine_idle[head_bank] & ~head_hit;
    assign queue_pop   = hit_start | miss_start;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic                   data_clk;
        logic                   miss_clk;
        logic                   counts_clk;
        logic [63:0]            data;
        logic [7:0]             pending_address;
        logic [4*INCR_BITS-1:0] pending_increments;
        logic [63:0]            counts;
        logic [7:0]             address;

        assign bank_hit[b]  = hit_start & (head_bank == b);
        assign bank_miss[b] = miss_start & (head_bank == b);

        // Port: updater read, old word write, register read or sweep
        assign bank_free[b]       = ~bank_miss[b] & ~(miss_write[b] & wb_valid[b]) & ~sweep;
        assign read_issue[b]      = read_pending & ~read_hit & (read_bank == b) & bank_free[b];
        assign bank_enable[b]     = sweep | bank_miss[b] | (miss_write[b] & wb_valid[b]) | read_issue[b];
        assign bank_write[b]      = sweep | (miss_write[b] & wb_valid[b]);
        assign bank_write_data[b] = sweep ? 64'd0 : wb_counts[b];

        always_comb begin
            if (sweep) begin
                bank_address[b] = sweep_address;
            end else if (bank_miss[b]) begin
                bank_address[b] = head_conn[9:2];
            end else if (miss_write[b] & wb_valid[b]) begin
                bank_address[b] = wb_address[b];
            end else begin
                bank_address[b] = read_conn_held[9:2];
            end
        end

        sram_256x64 u_bank (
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

        // Update in flight
        clock_gate u_miss_gate (
            .clk       (clk),
            .enable    (bank_miss[b]),
            .scan_en   (scan_en),
            .gated_clk (miss_clk)
        );

        always_ff @(posedge miss_clk) begin
            pending_address    <= head_conn[9:2];
            pending_increments <= head_increments;
        end

        // Write-back register
        clock_gate u_counts_gate (
            .clk       (clk),
            .enable    (bank_hit[b] | miss_load[b]),
            .scan_en   (scan_en),
            .gated_clk (counts_clk)
        );

        always_ff @(posedge counts_clk) begin
            if (miss_load[b]) begin
                counts  <= add_counts(data, pending_increments);
                address <= pending_address;
            end else begin
                counts  <= add_counts(counts, head_increments);
            end
        end

        assign wb_counts[b]  = counts;
        assign wb_address[b] = address;
    end

    always_ff @(posedge clk) begin
        if (rst | sweep) begin
            bank_read_last <= '0;
            miss_write     <= '0;
            miss_load      <= '0;
            wb_valid       <= '0;
        end else begin
            bank_read_last <= bank_miss | read_issue;
            miss_write     <= bank_miss;
            miss_load      <= miss_write;
            wb_valid       <= wb_valid | miss_load;
        end
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // A read takes the first free port cycle of its bank. An update miss
    // leaves the port free in its add cycle, so a read waits two cycles at
    // most and never needs to hold the updater off.

    logic        read_clk;
    logic        response_clk;
    logic        respond_now;
    logic [63:0] response_counts;

    assign read_bank = read_conn_held[1:0];
    assign read_hit  = wb_valid[read_bank] & (wb_address[read_bank] == read_conn_held[9:2]);

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_request),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_conn_held <= read_conn;
        read_word_held <= read_word;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_active  <= 1'b0;
            read_pending <= 1'b0;
            read_stage   <= '0;
        end else if (read_request) begin
            read_active  <= 1'b1;
            read_pending <= 1'b1;
            read_stage   <= '0;
        end else begin
            read_stage <= {read_stage[0], |read_issue};
            if (read_hit | (|read_issue)) begin
                read_pending <= 1'b0;
            end
            if (respond_now) begin
                read_active <= 1'b0;
            end
        end
    end

    assign respond_now     = (read_pending & read_hit) | read_stage[1];
    assign response_counts = read_stage[1] ? bank_data[read_bank] : wb_counts[read_bank];

    clock_gate u_response_gate (
        .clk       (clk),
        .enable    (respond_now),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        read_data <= read_word_held ? response_counts[63:32] : response_counts[31:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= respond_now;
        end
    end

    assign idle = (queue_count == 5'd0) & (&engine_idle) & ~read_active;

endmodule
