// ============================================================================
// core_registers.sv
// Register map in the core clock domain
// ============================================================================

module core_registers
    import pv_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 port_rst,
    input  logic                 scan_en,

    // Requests from the register clock domain
    input  logic                 read_request,
    input  logic [15:0]          read_address,
    output logic                 read_ack,
    output logic [31:0]          read_data,
    output logic [1:0]           read_response,
    input  logic                 write_request,
    input  logic [15:0]          write_address,
    input  logic [31:0]          write_data,
    input  logic [3:0]           write_strobe,
    output logic                 write_ack,
    output logic [1:0]           write_response,
    output logic                 core_busy,

    // Status and events
    input  logic                 reset_sweep,
    input  logic                 clearing,
    input  logic                 resync,
    input  logic                 record_built,
    input  logic                 segment_ended,
    output logic                 clear_request,

    // Counter reads
    output logic                 counter_read,
    output logic [CONN_BITS-1:0] counter_conn,
    output logic                 counter_word,
    input  logic                 counter_valid,
    input  logic [31:0]          counter_data
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    localparam logic [13:0] WORD_CONTROL  = 14'd1;
    localparam logic [13:0] WORD_STATUS   = 14'd2;
    localparam logic [13:0] WORD_RECORDS  = 14'd3;
    localparam logic [13:0] WORD_SEGMENTS = 14'd4;

    function automatic logic is_counter(input logic [15:0] address);
        return (address[15:12] == 4'h1) | (address[15:12] == 4'h2);
    endfunction

    // The register clock side stops issuing while this is high, and ends
    // any request that is waiting with SLVERR.
    assign core_busy = reset_sweep | rst | port_rst;

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    logic [31:0] records;
    logic [31:0] segments;
    logic        records_clk;
    logic        segments_clk;

    clock_gate u_records_gate (
        .clk       (clk),
        .enable    (rst | record_built),
        .scan_en   (scan_en),
        .gated_clk (records_clk)
    );

    always_ff @(posedge records_clk) begin
        records <= rst ? 32'd0 : records + 32'd1;
    end

    clock_gate u_segments_gate (
        .clk       (clk),
        .enable    (rst | segment_ended),
        .scan_en   (scan_en),
        .gated_clk (segments_clk)
    );

    always_ff @(posedge segments_clk) begin
        segments <= rst ? 32'd0 : segments + 32'd1;
    end

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_COUNTER,
        READ_ACK
    } read_step_t;

    read_step_t  read_step;
    logic        read_take;
    logic        read_abandoned;
    logic [13:0] read_word;
    logic        read_load;
    logic [31:0] read_value;
    logic [1:0]  read_code;
    logic        read_clk;

    assign read_take = (read_step == READ_IDLE) & read_request & ~reset_sweep;
    assign read_word = read_address[15:2];

    // Counter n sits at 0x1000 + 8n, so n is address bits 12:3 less 0x200
    assign counter_read = read_take & is_counter(read_address) & ~clearing;
    assign counter_conn = {~read_address[12], read_address[11:3]};
    assign counter_word = read_address[2];

    always_comb begin
        read_value = 32'd0;
        read_code  = OKAY;
        read_load  = 1'b0;
        if (read_step == READ_COUNTER) begin
            read_value = counter_data;
            read_load  = counter_valid;
        end else if (read_take) begin
            read_load = ~counter_read;
            if (read_word == WORD_CONTROL) begin
                read_value = {31'd0, clearing};
            end else if (read_word == WORD_STATUS) begin
                read_value = {30'd0, resync, clearing};
            end else if (read_word == WORD_RECORDS) begin
                read_value = records;
            end else if (read_word == WORD_SEGMENTS) begin
                read_value = segments;
            end else if (is_counter(read_address)) begin
                read_code = SLVERR;
            end else begin
                read_code = DECERR;
            end
        end
    end

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (rst | read_load),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data     <= rst ? 32'd0 : read_value;
        read_response <= rst ? OKAY : read_code;
    end

    // A request dropped by a register clock reset while its counter read
    // is in flight gets no acknowledge, so a later request never takes it.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_step      <= READ_IDLE;
            read_abandoned <= 1'b0;
        end else begin
            case (read_step)
                READ_IDLE: begin
                    read_abandoned <= 1'b0;
                    if (counter_read) begin
                        read_step <= READ_COUNTER;
                    end else if (read_take) begin
                        read_step <= READ_ACK;
                    end
                end

                READ_COUNTER: begin
                    if (!read_request) begin
                        read_abandoned <= 1'b1;
                    end
                    if (counter_valid) begin
                        read_step <= (read_abandoned | ~read_request) ? READ_IDLE : READ_ACK;
                    end
                end

                default: begin
                    if (!read_request) begin
                        read_step <= READ_IDLE;
                    end
                end
            endcase
        end
    end

    assign read_ack = (read_step == READ_ACK);

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    logic       write_take;
    logic       write_acked;
    logic [1:0] write_code;
    logic       write_clk;

    assign write_take    = ~write_acked & write_request & ~reset_sweep;
    assign clear_request = write_take & (write_address[15:2] == WORD_CONTROL) & write_strobe[0] & write_data[0];

    always_comb begin
        if ((write_address[15:2] >= WORD_CONTROL) & (write_address[15:2] <= WORD_SEGMENTS)) begin
            write_code = OKAY;
        end else if (is_counter(write_address)) begin
            write_code = clearing ? SLVERR : OKAY;
        end else begin
            write_code = DECERR;
        end
    end

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (rst | write_take),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_response <= rst ? OKAY : write_code;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_acked <= 1'b0;
        end else if (write_take) begin
            write_acked <= 1'b1;
        end else if (!write_request) begin
            write_acked <= 1'b0;
        end
    end

    assign write_ack = write_acked;

endmodule
