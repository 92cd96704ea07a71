// ============================================================================
// axil_slave.sv
// AXI4-Lite slave in the register clock domain
// ============================================================================

module axil_slave (
    input  logic        axil_clk,
    input  logic        rst,
    input  logic        port_rst,
    input  logic        scan_en,

    // AXI4-Lite slave
    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // Requests to the core clock domain
    output logic        read_request,
    output logic [15:0] read_address,
    input  logic        read_ack,
    input  logic [31:0] read_data,
    input  logic [1:0]  read_response,
    output logic        write_request,
    output logic [15:0] write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    input  logic        write_ack,
    input  logic [1:0]  write_response,
    input  logic        core_busy
);

    // ------------------------------------------------------------------------
    // Map
    // ------------------------------------------------------------------------

    localparam logic [31:0] ID_VALUE = 32'h4350_5601;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    typedef enum logic [1:0] {
        TARGET_ID,
        TARGET_CORE,
        TARGET_NONE
    } target_t;

    // ID is answered here, and so are unmapped addresses
    function automatic target_t decode(input logic [15:0] address);
        if (address[15:2] == 14'd0) begin
            return TARGET_ID;
        end else if ((address[15:2] >= 14'd1) & (address[15:2] <= 14'd4)) begin
            return TARGET_CORE;
        end else if ((address[15:12] == 4'h1) | (address[15:12] == 4'h2)) begin
            return TARGET_CORE;
        end
        return TARGET_NONE;
    endfunction

    // Requests cross to clk as levels held for whole axil_clk cycles. A new
    // request waits until the acknowledge of the last one has fallen, and
    // core_busy (core reset or its sweep) ends a request with SLVERR.
    typedef enum logic [1:0] {
        COLLECT,
        ISSUE,
        WAIT,
        RESPOND
    } step_t;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    step_t      write_step;
    step_t      write_step_next;
    logic       aw_held;
    logic       w_held;
    logic       aw_held_next;
    logic       w_held_next;
    logic       aw_fire;
    logic       w_fire;
    logic       b_fire;
    logic       awready_flop;
    logic       wready_flop;
    logic       bvalid_flop;
    logic       write_request_next;
    logic [1:0] bresp_next;
    target_t    write_target;

    assign s_axil_awready = awready_flop & ~port_rst;
    assign s_axil_wready  = wready_flop & ~port_rst;
    assign s_axil_bvalid  = bvalid_flop & ~port_rst;

    assign aw_fire      = s_axil_awvalid & s_axil_awready;
    assign w_fire       = s_axil_wvalid & s_axil_wready;
    assign b_fire       = s_axil_bvalid & s_axil_bready;
    assign write_target = decode(write_address);

    always_comb begin
        write_step_next    = write_step;
        write_request_next = write_request;
        bresp_next         = s_axil_bresp;

        case (write_step)
            COLLECT: begin
                if ((aw_held | aw_fire) & (w_held | w_fire)) begin
                    write_step_next = ISSUE;
                end
            end

            ISSUE: begin
                if (write_target == TARGET_ID) begin
                    bresp_next      = OKAY;
                    write_step_next = RESPOND;
                end else if (write_target == TARGET_NONE) begin
                    bresp_next      = DECERR;
                    write_step_next = RESPOND;
                end else if (core_busy) begin
                    bresp_next      = SLVERR;
                    write_step_next = RESPOND;
                end else if (!write_ack) begin
                    write_request_next = 1'b1;
                    write_step_next    = WAIT;
                end
            end

            WAIT: begin
                if (core_busy) begin
                    bresp_next         = SLVERR;
                    write_request_next = 1'b0;
                    write_step_next    = RESPOND;
                end else if (write_ack) begin
                    bresp_next         = write_response;
                    write_request_next = 1'b0;
                    write_step_next    = RESPOND;
                end
            end

            default: begin
                if (b_fire) begin
                    write_step_next = COLLECT;
                end
            end
        endcase
    end

    // Address and data are held from their handshakes until the response
    always_comb begin
        if (b_fire) begin
            aw_held_next = 1'b0;
            w_held_next  = 1'b0;
        end else begin
            aw_held_next = aw_held | aw_fire;
            w_held_next  = w_held | w_fire;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (rst) begin
            write_step    <= COLLECT;
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            awready_flop  <= 1'b0;
            wready_flop   <= 1'b0;
            bvalid_flop   <= 1'b0;
            write_request <= 1'b0;
        end else begin
            write_step    <= write_step_next;
            aw_held       <= aw_held_next;
            w_held        <= w_held_next;
            awready_flop  <= (write_step_next == COLLECT) & ~aw_held_next;
            wready_flop   <= (write_step_next == COLLECT) & ~w_held_next;
            bvalid_flop   <= (write_step_next == RESPOND);
            write_request <= write_request_next;
        end
    end

    // Held write fields
    logic write_clk;
    logic address_clk;
    logic bresp_clk;

    clock_gate u_address_gate (
        .clk       (axil_clk),
        .enable    (aw_fire),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
        write_address <= s_axil_awaddr;
    end

    clock_gate u_data_gate (
        .clk       (axil_clk),
        .enable    (w_fire),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
    end

    clock_gate u_bresp_gate (
        .clk       (axil_clk),
        .enable    (rst | ((write_step != RESPOND) & (write_step_next == RESPOND))),
        .scan_en   (scan_en),
        .gated_clk (bresp_clk)
    );

    always_ff @(posedge bresp_clk) begin
        s_axil_bresp <= rst ? OKAY : bresp_next;
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    step_t       read_step;
    step_t       read_step_next;
    logic        ar_fire;
    logic        r_fire;
    logic        arready_flop;
    logic        rvalid_flop;
    logic        read_request_next;
    logic [1:0]  rresp_next;
    logic [31:0] rdata_next;
    target_t     read_target;
    logic        read_address_clk;
    logic        rdata_clk;

    assign s_axil_arready = arready_flop & ~port_rst;
    assign s_axil_rvalid  = rvalid_flop & ~port_rst;

    assign ar_fire     = s_axil_arvalid & s_axil_arready;
    assign r_fire      = s_axil_rvalid & s_axil_rready;
    assign read_target = decode(read_address);

    always_comb begin
        read_step_next    = read_step;
        read_request_next = read_request;
        rresp_next        = s_axil_rresp;
        rdata_next        = 32'd0;

        case (read_step)
            COLLECT: begin
                if (ar_fire) begin
                    read_step_next = ISSUE;
                end
            end

            ISSUE: begin
                if (read_target == TARGET_ID) begin
                    rdata_next     = ID_VALUE;
                    rresp_next     = OKAY;
                    read_step_next = RESPOND;
                end else if (read_target == TARGET_NONE) begin
                    rresp_next     = DECERR;
                    read_step_next = RESPOND;
                end else if (core_busy) begin
                    rresp_next     = SLVERR;
                    read_step_next = RESPOND;
                end else if (!read_ack) begin
                    read_request_next = 1'b1;
                    read_step_next    = WAIT;
                end
            end

            WAIT: begin
                if (core_busy) begin
                    rresp_next        = SLVERR;
                    read_request_next = 1'b0;
                    read_step_next    = RESPOND;
                end else if (read_ack) begin
                    rdata_next        = read_data;
                    rresp_next        = read_response;
                    read_request_next = 1'b0;
                    read_step_next    = RESPOND;
                end
            end

            default: begin
                if (r_fire) begin
                    read_step_next = COLLECT;
                end
            end
        endcase
    end

    always_ff @(posedge axil_clk) begin
        if (rst) begin
            read_step    <= COLLECT;
            arready_flop <= 1'b0;
            rvalid_flop  <= 1'b0;
            read_request <= 1'b0;
        end else begin
            read_step    <= read_step_next;
            arready_flop <= (read_step_next == COLLECT);
            rvalid_flop  <= (read_step_next == RESPOND);
            read_request <= read_request_next;
        end
    end

    clock_gate u_read_address_gate (
        .clk       (axil_clk),
        .enable    (ar_fire),
        .scan_en   (scan_en),
        .gated_clk (read_address_clk)
    );

    always_ff @(posedge read_address_clk) begin
        read_address <= s_axil_araddr;
    end

    clock_gate u_rdata_gate (
        .clk       (axil_clk),
        .enable    (rst | ((read_step != RESPOND) & (read_step_next == RESPOND))),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        s_axil_rdata <= rst ? 32'd0 : rdata_next;
        s_axil_rresp <= rst ? OKAY : rresp_next;
    end

endmodule
