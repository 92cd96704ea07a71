// ============================================================================
// event_queue.sv
// Verdict record queue and event port
// ============================================================================

module event_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_rst,
    input  logic         scan_en,

    // Records from the verdict builder
    input  logic         record_valid,
    input  logic [127:0] record,

    // Event port
    output logic [127:0] evt_data,
    output logic         evt_valid,
    input  logic         evt_ready,

    output logic         stop
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // Room is kept for two records per beat over the 14 stages from the
    // input register to this queue, and for the two beats that can still be
    // accepted after the stop.
    localparam int STORE_DEPTH = 128;
    localparam int RESERVE     = 32;

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    logic [6:0]   store_read_pointer;
    logic [6:0]   store_write_pointer;
    logic [7:0]   store_count;
    logic         store_write;
    logic         store_read;
    logic         commit;
    logic         arrival;
    logic [127:0] store_data;

    // The read port reads the oldest entry every cycle. The entry counts as
    // taken (commit) only when the output buffer is sure to have room for it
    // at the next edge, so evt_ready reaches flops only and no macro pin.
    assign store_read = (store_count != 8'd0);

    regfile_128x64 u_bank_lo (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (store_read),
        .read_address  (store_read_pointer),
        .read_data     (store_data[63:0]),
        .write_enable  (store_write),
        .write_address (store_write_pointer),
        .write_data    (record[63:0])
    );

    regfile_128x64 u_bank_hi (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (store_read),
        .read_address  (store_read_pointer),
        .read_data     (store_data[127:64]),
        .write_enable  (store_write),
        .write_address (store_write_pointer),
        .write_data    (record[127:64])
    );

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    logic         head_valid;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         bypass;
    logic         push;
    logic         pop;
    logic [127:0] push_data;
    logic [1:0]   occupancy_next;
    logic         head_clk;
    logic         skid_clk;

    // An empty store with nothing on its read port lets the record straight
    // into the output buffer, which keeps the latency of an idle queue.
    assign bypass      = record_valid & (store_count == 8'd0) & ~arrival & ~(head_valid & skid_valid);
    assign store_write = record_valid & ~bypass;
    assign push        = bypass | arrival;
    assign push_data   = arrival ? store_data : record;

    // evt_ready enables the pop directly, because a registered copy would
    // be a cycle late and send a record twice or lose it.
    assign evt_valid      = head_valid & ~port_rst;
    assign pop            = evt_valid & evt_ready;
    assign occupancy_next = 2'(head_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);
    assign commit         = store_read & (occupancy_next <= 2'd1);

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (pop | ~head_valid),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        evt_data <= skid_valid ? skid_data : push_data;
    end

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (pop | ~skid_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= push_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid          <= 1'b0;
            skid_valid          <= 1'b0;
            arrival             <= 1'b0;
            store_read_pointer  <= '0;
            store_write_pointer <= '0;
            store_count         <= '0;
            stop                <= 1'b0;
        end else begin
            if (pop) begin
                head_valid <= skid_valid | push;
                skid_valid <= skid_valid & push;
            end else begin
                head_valid <= head_valid | push;
                skid_valid <= skid_valid | (head_valid & push);
            end
            arrival             <= commit;
            store_read_pointer  <= store_read_pointer + 7'(commit);
            store_write_pointer <= store_write_pointer + 7'(store_write);
            store_count         <= store_count + 8'(store_write) - 8'(commit);
            stop                <= (store_count >= 8'(STORE_DEPTH - RESERVE));
        end
    end

endmodule
