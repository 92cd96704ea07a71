// ============================================================================
// payload_verifier_tb.sv
// Self-checking top-level testbench of the payload verifier
// ============================================================================

module payload_verifier_tb;

    import pv_ref_pkg::*;
    import pv_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic         axil_clk      = 1'b0;
    logic         axil_rst_n    = 1'b0;
    logic [255:0] s_axis_tdata  = '0;
    logic [31:0]  s_axis_tkeep  = '0;
    logic         s_axis_tlast  = 1'b0;
    logic [41:0]  s_axis_tuser  = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic [127:0] evt_data;
    logic         evt_valid;
    logic         evt_ready      = 1'b0;
    logic [15:0]  s_axil_awaddr  = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata  = '0;
    logic [3:0]   s_axil_wstrb  = '0;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready  = 1'b0;
    logic [15:0]  s_axil_araddr  = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    logic         scan_en       = 1'b0;
    logic [15:0]  scan_in       = '0;
    logic [15:0]  scan_out;

    payload_verifier dut (.*);

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    real    period_ns  = 1.0;
    string  test_name  = "workload";
    int     seed       = 1;
    bit     verbose    = 0;
    longint max_cycles = 0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // axil_clk toggles on every clk rise, so its rising edges fall on
    // alternate clk rising edges.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        #(period_ns / 2.0);
        forever begin
            axil_clk = ~axil_clk;
            clk      = 1'b1;
            #(period_ns / 2.0);
            clk      = 1'b0;
            #(period_ns / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Checking state
    // ------------------------------------------------------------------------
    longint cycle     = 0;
    bit     axil_edge = 0;
    int     errors    = 0;
    bit     finished  = 0;

    pv_model model = new();

    function automatic void fail(string section, string text);
        errors++;
        $display("BENCH ERROR %0t cycle %0d [section %s] %s", $time, cycle, section, text);
        if (errors >= 25) begin
            $display("BENCH too many errors, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stream driver
    // ------------------------------------------------------------------------
    stream_item send_queue[$];
    stream_item sending;
    int         beat_index       = 0;
    int         idle_left        = 0;
    bit         presenting       = 0;
    bit         stream_accepted  = 0;
    longint     offered_cycles   = 0;
    longint     accepted_beats   = 0;
    bit         measure_rate     = 0;
    bit         expect_full_rate = 0;
    longint     quiet_since      = 0;
    bit         quiet_reported   = 0;

    // Stream stalls seen while a model case runs
    bit         case_watch         = 0;
    int         case_offered       = 0;
    int         case_stalled       = 0;
    int         case_stall_run     = 0;
    int         case_longest_stall = 0;

    function automatic bit stream_busy();
        return send_queue.size() > 0 || sending != null;
    endfunction

    function automatic void drive_stream();
        if (presenting && stream_accepted) begin
            presenting = 0;
            beat_index++;
            if (beat_index == sending.beats()) begin
                sending = null;
            end else begin
                idle_left = sending.gaps[beat_index];
            end
        end
        if (sending == null && send_queue.size() > 0) begin
            sending    = send_queue.pop_front();
            beat_index = 0;
            idle_left  = sending.gaps[0];
        end
        if (!presenting && sending != null) begin
            if (idle_left > 0)
                idle_left--;
            else
                presenting = 1;
        end

        if (presenting) begin
            int rest = sending.data.size() - 32 * beat_index;
            for (int lane = 0; lane < 32; lane++)
                s_axis_tdata[8*lane +: 8] = (lane < rest) ? sending.data[32*beat_index + lane] : 8'($urandom);
            s_axis_tlast  = rest <= 32;
            s_axis_tkeep  = (rest >= 32) ? (rest == 32 ? 32'hFFFFFFFF : $urandom) : ((32'd1 << rest) - 1);
            s_axis_tuser  = (beat_index == 0 || sending.hold_tuser) ? {sending.connection, sending.sequence_number}
                                                                    : {10'($urandom), 32'($urandom)};
            s_axis_tvalid = 1'b1;
        end else begin
            for (int word = 0; word < 8; word++)
                s_axis_tdata[32*word +: 32] = $urandom;
            s_axis_tkeep  = $urandom;
            s_axis_tlast  = $urandom;
            s_axis_tuser  = {10'($urandom), 32'($urandom)};
            s_axis_tvalid = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Event ready
    // ------------------------------------------------------------------------
    typedef enum { READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_LOW } ready_mode_t;
    ready_mode_t ready_mode    = READY_HIGH;
    int          ready_percent = 50;

    function automatic void drive_event_ready();
        case (ready_mode)
            READY_HIGH:   evt_ready = 1'b1;
            READY_TOGGLE: evt_ready = ~evt_ready;
            READY_RANDOM: evt_ready = ($urandom_range(99) < ready_percent);
            READY_LOW:    evt_ready = 1'b0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reset bookkeeping
    // ------------------------------------------------------------------------
    reset_epoch resets[$];
    count_epoch epochs[$];
    clear_event clears[$];
    bit         last_rst_n      = 1'b1;
    bit         last_axil_rst_n = 1'b1;
    longint     core_fall_cycle = -1000;
    longint     core_rise_cycle = -1000;
    longint     axil_fall_cycle = -1000;
    longint     axil_rise_cycle = -1000;
    bit         core_in_reset   = 0;
    bit         sweeping        = 0;
    bit         flush_pending   = 0;
    bit         outputs_judged  = 0;
    bit         axil_judged     = 0;

    typedef enum { CLEAR_IDLE, CLEAR_PENDING, CLEAR_RUNNING } clear_state_t;
    clear_state_t clear_state      = CLEAR_IDLE;
    longint       tready_low_since = -1;

    function automatic reset_epoch current_reset();
        return resets[resets.size() - 1];
    endfunction

    function automatic void open_count_epoch(longint start);
        count_epoch epoch = new();
        epoch.start_edge = start;
        epoch.reset_index = resets.size() - 1;
        epochs.push_back(epoch);
    endfunction

    function automatic void close_count_epoch(longint stop);
        if (epochs.size() > 0 && epochs[epochs.size() - 1].end_edge > stop)
            epochs[epochs.size() - 1].end_edge = stop;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    pending_segment pending[$];
    expected_record expected_queue[$];
    actual_record   actual_queue[$];
    segment_log     segments[$];
    bit             used_connection [CONNECTIONS] = '{default: 0};
    int             update_rows     [9]           = '{default: 0};
    int             rebases                       = 0;
    int             confirms                      = 0;
    int             latency_max                   = 0;
    int             latency_count                 = 0;
    longint         ready_low_before              = -1000;
    bit             previous_contended            = 0;
    longint         previous_transfer             = 0;
    int             records_checked               = 0;
    int             counters_checked              = 0;
    bit             keep_pairs                    = 0;
    record_match    record_pairs[$];

    // Acceptance edges of beats and records
    longint         last_beat_edge   = -1;
    longint         last_appear_edge = -1;
    bit             log_beats        = 0;
    longint         beat_log[$];

    // Monitor view of the segment in progress
    logic [7:0]     beat_bytes[$];
    longint         beat_edges[$];
    logic [41:0]    first_tuser   = '0;
    int             partial_beats = 0;

    // Segments wait here until their records are due, behind any clear
    // marker that was queued before them.
    function automatic void complete_segment(logic [7:0] data[], logic [9:0] connection,
                                             logic [31:0] sequence_number, longint edges[$], bit complete);
        pending_segment entry = new();
        entry.data            = data;
        entry.connection      = connection;
        entry.sequence_number = sequence_number;
        entry.edges           = edges;
        entry.complete        = complete;
        entry.reset_index     = resets.size() - (flush_pending ? 2 : 1);
        entry.epoch_index     = epochs.size() - 1;
        pending.push_back(entry);
        compare_records();
    endfunction

    function automatic void predict_all();
        while (pending.size() > 0)
            predict_next();
    endfunction

    function automatic void predict_next();
        pending_segment segment = pending.pop_front();
        pv_outcome      outcome;
        segment_log     entry;
        logic [9:0]     connection = segment.connection;
        bit             was_confirmed;

        if (segment.is_clear) begin
            if (verbose)
                $display("BENCH clear");
            model.clear();
            return;
        end

        entry = new();
        entry.reset_index = segment.reset_index;
        entry.epoch_index = segment.epoch_index;
        entry.connection  = connection;
        entry.first_edge  = segment.edges[0];
        entry.last_edge   = segment.edges[segment.edges.size() - 1];
        entry.complete    = segment.complete;

        outcome         = model.predict(segment.data, connection, segment.sequence_number, segment.complete);
        was_confirmed   = model.confirmed[connection];
        entry.discarded = outcome.discarded;
        entry.records   = outcome.records.size();
        for (int i = 0; i < 4; i++)
            entry.increments[i] = segment.complete ? outcome.increments[i] : 0;
        if (segment.complete && !outcome.discarded && outcome.update_row >= 0)
            update_rows[outcome.update_row]++;
        if (segment.complete && !outcome.discarded && model.seen(connection) && !was_confirmed) begin
            rebases  += outcome.rebases;
            confirms += outcome.confirmed;
        end
        segments.push_back(entry);
        used_connection[connection] = 1;

        for (int i = 0; i < outcome.records.size(); i++) begin
            expected_record item = new();
            item.record          = outcome.records[i];
            item.last_beat_edge  = segment.edges[outcome.last_byte[i] / BEAT_BYTES];
            item.segment_index   = segments.size() - 1;
            expected_queue.push_back(item);
        end

        if (verbose) begin
            $display("BENCH segment conn %0d seq %08h length %0d beats %0d-%0d seen %0d%s%s", connection,
                     segment.sequence_number, segment.data.size(), entry.first_edge, entry.last_edge,
                     model.seen(connection), outcome.discarded ? " discarded" : "",
                     segment.complete ? "" : " cut");
            foreach (outcome.records[i])
                $display("BENCH   %s", record_text(outcome.records[i]));
        end
        if (!segment.complete)
            return;
        if (outcome.leaves_resync) begin
            reset_epoch epoch = resets[segment.reset_index];
            epoch.resync_first_edge = entry.first_edge;
            epoch.resync_last_edge  = entry.last_edge;
        end
        model.commit(outcome, connection);
    endfunction

    function automatic void compare_records();
        forever begin
            expected_record item;
            actual_record   actual;
            string          text;
            int             latency;
            bit             contended;

            if (expected_queue.size() == 0 && actual_queue.size() > 0 && pending.size() > 0) begin
                predict_next();
                continue;
            end
            if (expected_queue.size() == 0 || actual_queue.size() == 0)
                break;
            item   = expected_queue.pop_front();
            actual = actual_queue.pop_front();
            text   = record_diff(item.record, actual.record);
            records_checked++;
            if (keep_pairs) begin
                record_match pair = new();
                pair.segment_index = item.segment_index;
                pair.expected      = item.record;
                pair.actual        = actual.record;
                record_pairs.push_back(pair);
            end
            if (text != "")
                fail(item.record.err_short || item.record.kind == CLASS_NONE ? "5.1/7.1" : "5.2/6.3/7.1",
                     $sformatf("record mismatch (expected/actual):%s\n    expected %s\n    actual   %s",
                               text, record_text(item.record), record_text(actual.record)));

            // Latency of an uncontended record: evt_ready high from the last
            // beat on, and no earlier record still queued at that beat
            latency = int'(actual.appear_edge - item.last_beat_edge);
            contended = actual.ready_low_before >= item.last_beat_edge - 1 ||
                        (previous_contended && previous_transfer > item.last_beat_edge);
            previous_contended = contended;
            previous_transfer  = actual.transfer_edge;
            if (!contended) begin
                latency_count++;
                if (latency > latency_max)
                    latency_max = latency;
                if (latency > LATENCY_MAX)
                    fail("7.2", $sformatf("record %s took %0d cycles from its last beat", record_text(actual.record), latency));
            end
            if (latency < 1)
                fail("7.2", $sformatf("record %s appeared %0d cycles after its last beat", record_text(actual.record), latency));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stream and event monitors
    // ------------------------------------------------------------------------
    logic [127:0] held_data         = '0;
    bit           held_stall        = 0;
    longint       appear_edge       = 0;
    bit           presenting_record = 0;

    function automatic void finish_segment(bit complete);
        logic [7:0] data[];
        int         length   = beat_bytes.size();
        longint     edges[$] = beat_edges;
        data = new[length];
        foreach (data[i])
            data[i] = beat_bytes[i];
        if (length > 0)
            complete_segment(data, first_tuser[41:32], first_tuser[31:0], edges, complete);
        beat_bytes.delete();
        beat_edges.delete();
        partial_beats = 0;
    endfunction

    function automatic void monitor_stream();
        if (!s_axis_tvalid || !s_axis_tready)
            return;
        accepted_beats += measure_rate;
        last_beat_edge = cycle + 1;
        if (log_beats)
            beat_log.push_back(cycle + 1);
        if (partial_beats == 0) begin
            first_tuser = s_axis_tuser;
            if (clear_state == CLEAR_PENDING) begin
                clear_event pending_clear = clears[clears.size() - 1];
                if (pending_clear.response_edge >= 0 && cycle + 1 > pending_clear.response_edge + 8)
                    fail("11", "a segment started more than 8 cycles after the CLEAR response");
            end
        end
        partial_beats++;
        beat_edges.push_back(cycle + 1);
        if (s_axis_tlast) begin
            int keep = 0;
            for (int lane = 0; lane < 32; lane++)
                keep += s_axis_tkeep[lane];
            for (int lane = 0; lane < keep; lane++)
                beat_bytes.push_back(s_axis_tdata[8*lane +: 8]);
            finish_segment(1);
        end else begin
            for (int lane = 0; lane < 32; lane++)
                beat_bytes.push_back(s_axis_tdata[8*lane +: 8]);
        end
    endfunction

    function automatic void monitor_events();
        // Records held while stalled
        if (held_stall && !flush_pending && core_in_reset == 0) begin
            if (evt_valid !== 1'b1)
                fail("2", "evt_valid fell while evt_ready was low");
            else if (evt_data !== held_data)
                fail("2", "evt_data changed while evt_valid was high and evt_ready low");
        end

        if (evt_valid === 1'b1) begin
            if (!presenting_record) begin
                presenting_record = 1;
                appear_edge       = cycle;
            end
            if (evt_ready) begin
                actual_record actual = new();
                actual.record        = evt_data;
                actual.appear_edge   = appear_edge;
                actual.transfer_edge = cycle + 1;
                actual.ready_low_before = ready_low_before;
                last_appear_edge     = appear_edge;
                actual_queue.push_back(actual);
                presenting_record = 0;
                compare_records();
                if (actual_queue.size() > 0 && partial_beats == 0) begin
                    fail("7.2", $sformatf("record with no segment behind it: %s", record_text(evt_data)));
                    actual_queue.delete();
                end
            end
        end else begin
            presenting_record = 0;
        end
        held_stall = (evt_valid === 1'b1) && !evt_ready;
        held_data  = evt_data;
    endfunction

    // ------------------------------------------------------------------------
    // Reset monitor
    // ------------------------------------------------------------------------
    function automatic void monitor_resets();
        // Core reset
        if (rst_n != last_rst_n) begin
            if (!rst_n) begin
                reset_epoch epoch = new();
                core_fall_cycle = cycle;
                core_in_reset   = 1;
                flush_pending   = 1;
                close_count_epoch(cycle);
                epoch.fall_cycle = cycle;
                resets.push_back(epoch);
                if (clear_state != CLEAR_IDLE) begin
                    clears[clears.size() - 1].end_edge = cycle;
                    clear_state = CLEAR_IDLE;
                end
            end else begin
                core_rise_cycle = cycle;
                resets[resets.size() - 1].rise_cycle = cycle;
                sweeping = 1;
            end
            last_rst_n = rst_n;
        end

        if (!rst_n && cycle >= core_fall_cycle + 3) begin
            if (s_axis_tready !== 1'b0)
                fail("3.2", "s_axis_tready is not low from the 3rd clk edge of the core reset");
            if (evt_valid !== 1'b0)
                fail("3.2", "evt_valid is not low from the 3rd clk edge of the core reset");
            outputs_judged = 1;
        end

        // Cut segment and lost records
        if (flush_pending && cycle >= core_fall_cycle + 3) begin
            if (partial_beats > 0)
                finish_segment(0);
            compare_records();
            predict_all();
            compare_records();
            if (actual_queue.size() > 0) begin
                fail("3.2", $sformatf("%0d records delivered around the core reset match no accepted chunk",
                                      actual_queue.size()));
                actual_queue.delete();
            end
            expected_queue.delete();
            model.core_reset();
            held_stall         = 0;
            presenting_record  = 0;
            previous_contended = 0;
            flush_pending      = 0;
        end

        // Sweep after the core reset
        if (sweeping) begin
            if (s_axis_tready === 1'b1) begin
                longint wait_cycles = cycle - core_rise_cycle;
                sweeping      = 0;
                core_in_reset = 0;
                resets[resets.size() - 1].sweep_end = cycle;
                open_count_epoch(cycle);
                if (wait_cycles < SWEEP_CYCLES)
                    fail("3.2/11", $sformatf("s_axis_tready rose %0d cycles after rst_n, before a whole sweep", wait_cycles));
            end else if (cycle - core_rise_cycle > 301) begin
                fail("3.2", "s_axis_tready not high 300 cycles after rst_n rose");
                sweeping = 0;
                core_in_reset = 0;
                resets[resets.size() - 1].sweep_end = cycle;
                open_count_epoch(cycle);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clear monitor
    // ------------------------------------------------------------------------
    function automatic void cancel_clear();
        clears.pop_back();
        clear_state = CLEAR_IDLE;
        if (epochs.size() > 0)
            epochs[epochs.size() - 1].end_edge = 64'h7FFFFFFFFFFFFFFF;
    endfunction

    function automatic void monitor_clear();
        if (s_axis_tready === 1'b1) begin
            if (clear_state == CLEAR_PENDING) begin
                clear_event pending_clear = clears[clears.size() - 1];
                if (pending_clear.optional && cycle - pending_clear.dropped_edge > 100)
                    cancel_clear();
            end
            if (clear_state == CLEAR_RUNNING) begin
                clear_event event_now = clears[clears.size() - 1];
                event_now.end_edge = cycle;
                if (cycle - tready_low_since < SWEEP_CYCLES)
                    fail("11", $sformatf("clear held s_axis_tready low for only %0d cycles", cycle - tready_low_since));
                open_count_epoch(cycle);
                clear_state = CLEAR_IDLE;
            end
            tready_low_since = -1;
            return;
        end
        if (tready_low_since < 0)
            tready_low_since = cycle;
        if (core_in_reset || sweeping)
            return;
        if (clear_state == CLEAR_PENDING && cycle - tready_low_since >= 200) begin
            if (partial_beats > 0)
                fail("11", "clear taken inside a segment");
            clears[clears.size() - 1].taken_edge = tready_low_since;
            clears[clears.size() - 1].last_beat  = last_beat_edge;
            clear_state = CLEAR_RUNNING;
            begin
                pending_segment marker = new();
                marker.is_clear = 1;
                pending.push_back(marker);
            end
        end
        if (clear_state == CLEAR_PENDING) begin
            clear_event pending_clear = clears[clears.size() - 1];
            if (!pending_clear.optional && cycle - pending_clear.request_edge > 4000) begin
                fail("11", "clear never taken");
                clear_state = CLEAR_IDLE;
            end
        end
    endfunction

    function automatic clear_event request_clear(longint at_edge);
        clear_event event_now;
        if (clear_state != CLEAR_IDLE || core_in_reset)
            return null;
        event_now = new();
        event_now.request_edge = at_edge;
        clears.push_back(event_now);
        clear_state = CLEAR_PENDING;
        close_count_epoch(at_edge);
        return event_now;
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------
    axi_request read_queue[$];
    axi_request write_queue[$];
    axi_request read_now;
    axi_request write_now;
    axi_request finished_reads[$];
    axi_request finished_writes[$];
    int         read_wait           = 0;
    int         write_aw_wait       = 0;
    int         write_w_wait        = 0;
    int         read_resp_wait      = 0;
    int         write_resp_wait     = 0;
    bit         read_address_done   = 0;
    bit         write_address_done  = 0;
    bit         write_data_done     = 0;
    bit         read_response_seen  = 0;
    bit         write_response_seen = 0;
    bit         rvalid_stall        = 0;
    bit         bvalid_stall        = 0;
    logic [33:0] rvalid_held        = '0;
    logic [1:0]  bvalid_held        = '0;

    function automatic void drop_axi();
        if (read_now != null) begin
            read_now.dropped = 1;
            read_now.done    = 1;
            read_now = null;
        end
        if (write_now != null) begin
            if (write_now.clear != null && clear_state == CLEAR_PENDING && clears[clears.size() - 1] == write_now.clear) begin
                write_now.clear.optional     = 1;
                write_now.clear.dropped_edge = cycle;
            end
            write_now.dropped = 1;
            write_now.done    = 1;
            write_now = null;
        end
        while (read_queue.size() > 0) begin
            axi_request request = read_queue.pop_front();
            request.dropped = 1;
            request.done    = 1;
        end
        while (write_queue.size() > 0) begin
            axi_request request = write_queue.pop_front();
            request.dropped = 1;
            request.done    = 1;
        end
        s_axil_arvalid = 0;
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        s_axil_rready  = 0;
        s_axil_bready  = 0;
    endfunction

    function automatic void drive_axi();
        if (!axil_rst_n) begin
            drop_axi();
            return;
        end

        // Read channel
        if (read_now == null && read_queue.size() > 0) begin
            read_now           = read_queue.pop_front();
            read_wait          = read_now.address_delay;
            read_address_done  = 0;
            read_response_seen = 0;
            read_resp_wait     = read_now.ready_delay;
            read_now.start_edge = cycle;
        end
        if (read_now != null && !read_address_done) begin
            if (read_wait > 0) begin
                read_wait--;
                s_axil_arvalid = 0;
            end else begin
                s_axil_arvalid = 1;
                s_axil_araddr  = read_now.address;
            end
        end else begin
            s_axil_arvalid = 0;
        end
        if (!s_axil_arvalid)
            s_axil_araddr = $urandom;
        s_axil_rready = read_now != null && read_address_done && read_resp_wait == 0;
        if (read_now != null && read_address_done && read_response_seen && read_resp_wait > 0)
            read_resp_wait--;

        // Write channel
        if (write_now == null && write_queue.size() > 0) begin
            write_now           = write_queue.pop_front();
            write_aw_wait       = write_now.address_delay;
            write_w_wait        = write_now.data_delay;
            write_address_done  = 0;
            write_data_done     = 0;
            write_response_seen = 0;
            write_resp_wait     = write_now.ready_delay;
            write_now.start_edge = cycle;
        end
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        if (write_now != null && !write_address_done) begin
            if (write_aw_wait > 0)
                write_aw_wait--;
            else begin
                s_axil_awvalid = 1;
                s_axil_awaddr  = write_now.address;
            end
        end
        if (write_now != null && !write_data_done) begin
            if (write_w_wait > 0)
                write_w_wait--;
            else begin
                s_axil_wvalid = 1;
                s_axil_wdata  = write_now.data;
                s_axil_wstrb  = write_now.strobe;
            end
        end
        if (!s_axil_awvalid)
            s_axil_awaddr = $urandom;
        if (!s_axil_wvalid) begin
            s_axil_wdata = $urandom;
            s_axil_wstrb = $urandom;
        end
        s_axil_bready = write_now != null && write_address_done && write_data_done && write_resp_wait == 0;
        if (write_now != null && write_address_done && write_data_done && write_response_seen && write_resp_wait > 0)
            write_resp_wait--;
    endfunction

    function automatic void monitor_axi();
        longint at_edge = cycle + 1;

        // AXI reset
        if (axil_rst_n != last_axil_rst_n) begin
            if (!axil_rst_n)
                axil_fall_cycle = cycle;
            else
                axil_rise_cycle = cycle;
            last_axil_rst_n = axil_rst_n;
            rvalid_stall = 0;
            bvalid_stall = 0;
        end
        if (!axil_rst_n && cycle >= axil_fall_cycle + 5) begin
            if (s_axil_arready !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)
                fail("3.2", "AXI ready outputs not low from the 3rd axil_clk edge of the AXI reset");
            if (s_axil_rvalid !== 1'b0 || s_axil_bvalid !== 1'b0)
                fail("3.2", "AXI response valid during the AXI reset");
            axil_judged = 1;
            return;
        end
        if (!axil_rst_n)
            return;

        // Response stability
        if (rvalid_stall && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== rvalid_held))
            fail("9.2", "read response changed before rready");
        if (bvalid_stall && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bvalid_held))
            fail("9.2", "write response changed before bready");
        rvalid_stall = s_axil_rvalid === 1'b1 && !s_axil_rready;
        bvalid_stall = s_axil_bvalid === 1'b1 && !s_axil_bready;
        rvalid_held  = {s_axil_rresp, s_axil_rdata};
        bvalid_held  = s_axil_bresp;

        // Read channel
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
            read_address_done    = 1;
            read_now.address_edge = at_edge;
        end
        if (s_axil_rvalid === 1'b1) begin
            if (read_now == null || !read_address_done) begin
                if (cycle > axil_rise_cycle + 2)
                    fail("9.2", "rvalid with no read outstanding");
            end else begin
                if (!read_response_seen)
                    read_now.response_edge = cycle;
                read_response_seen = 1;
                if (s_axil_rready) begin
                    read_now.read_data = s_axil_rdata;
                    read_now.response  = s_axil_rresp;
                    read_now.done_edge = at_edge;
                    read_now.done      = 1;
                    if (verbose)
                        $display("BENCH read %04h: %08h resp %0d, AR at %0d", read_now.address, s_axil_rdata,
                                 s_axil_rresp, read_now.address_edge);
                    finished_reads.push_back(read_now);
                    read_now = null;
                end
            end
        end

        // Write channel
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
            write_address_done = 1;
            write_now.address_edge = at_edge;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
            write_data_done = 1;
            write_now.data_edge = at_edge;
        end
        if (write_now != null && write_address_done && write_data_done) begin
            if (!write_now.accepted) begin
                write_now.accepted = 1;
                if ((write_now.address & 16'hFFFC) == ADDR_CONTROL && write_now.strobe[0] && write_now.data[0])
                    write_now.clear = request_clear(write_now.address_edge > write_now.data_edge ?
                                                    write_now.address_edge : write_now.data_edge);
            end
        end
        if (s_axil_bvalid === 1'b1) begin
            if (write_now == null || !write_address_done || !write_data_done) begin
                if (cycle > axil_rise_cycle + 2)
                    fail("9.2", "bvalid with no write outstanding");
            end else begin
                if (!write_response_seen)
                    write_now.response_edge = cycle;
                write_response_seen = 1;
                if (s_axil_bready) begin
                    write_now.response  = s_axil_bresp;
                    write_now.done_edge = at_edge;
                    write_now.done      = 1;
                    if (write_now.clear != null) begin
                        write_now.clear.response_edge = at_edge;
                        if (s_axil_bresp != RESP_OKAY && clear_state == CLEAR_PENDING &&
                            clears[clears.size() - 1] == write_now.clear)
                            cancel_clear();
                    end
                    finished_writes.push_back(write_now);
                    write_now = null;
                end
            end
        end

        // Request watchdog
        if (read_now != null) begin
            if (cycle - read_now.start_edge > 4000) begin
                fail("9.2", $sformatf("read of %04h got no response", read_now.address));
                read_now.done = 1;
                read_now.dropped = 1;
                read_now = null;
            end
        end
        if (write_now != null) begin
            if (cycle - write_now.start_edge > 4000) begin
                fail("9.2", $sformatf("write of %04h got no response", write_now.address));
                write_now.done = 1;
                write_now.dropped = 1;
                write_now = null;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------------
    function automatic void check_known();
        if (!outputs_judged)
            return;
        if (!core_in_reset || cycle >= core_fall_cycle + 3) begin
            if ($isunknown(s_axis_tready) || $isunknown(evt_valid))
                fail("2", $sformatf("stream ready or event valid is unknown (%b %b)", s_axis_tready, evt_valid));
            if (evt_valid === 1'b1 && $isunknown(evt_data))
                fail("2", "evt_data is unknown while evt_valid is high");
        end
        if (axil_judged && axil_rst_n && !axil_edge) begin
            if ($isunknown({s_axil_arready, s_axil_awready, s_axil_wready, s_axil_rvalid, s_axil_bvalid}))
                fail("2", "AXI handshake output is unknown");
            if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
                fail("2", "read data is unknown while rvalid is high");
            if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
                fail("2", "bresp is unknown while bvalid is high");
        end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle loop
    // ------------------------------------------------------------------------
    initial begin
        forever begin
            @(posedge clk);
            cycle++;
            axil_edge = axil_clk;
            #(period_ns * 0.1);
            drive_stream();
            drive_event_ready();
            if (axil_edge)
                drive_axi();
            scan_in = $urandom;
            #(period_ns * 0.8);
            stream_accepted = s_axis_tvalid && (s_axis_tready === 1'b1);
            if (case_watch && s_axis_tvalid) begin
                case_offered++;
                if (s_axis_tready !== 1'b1) begin
                    case_stalled++;
                    case_stall_run++;
                    if (case_stall_run > case_longest_stall)
                        case_longest_stall = case_stall_run;
                end else begin
                    case_stall_run = 0;
                end
            end
            if (measure_rate && s_axis_tvalid)
                offered_cycles++;
            if (expect_full_rate && s_axis_tvalid && s_axis_tready !== 1'b1 && !core_in_reset)
                fail("10", "s_axis_tready low under traffic that must run at full rate");

            // Ready when nothing holds it low
            if (s_axis_tvalid || !evt_ready || core_in_reset || !rst_n || clear_state != CLEAR_IDLE)
                quiet_since = cycle;
            else if (cycle - quiet_since > 300 && s_axis_tready !== 1'b1 && !quiet_reported) begin
                fail("10", "s_axis_tready low on an idle stream with evt_ready high");
                quiet_reported = 1;
            end
            monitor_resets();
            if (outputs_judged) begin
                monitor_stream();
                monitor_events();
            end
            if (!evt_ready)
                ready_low_before = cycle;
            monitor_clear();
            if (!axil_edge)
                monitor_axi();
            check_known();
            if (cycle >= max_cycles && !finished) begin
                fail("watchdog", $sformatf("run not finished after %0d cycles", max_cycles));
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register read checks
    // ------------------------------------------------------------------------
    // Reads are judged at the end of the run, when every segment, record and
    // reset they overlap is known. Edges near a reset or clear allow either
    // outcome, and those reads are checked for a response only.
    function automatic int reset_index_at(longint at_edge);
        for (int i = resets.size() - 1; i >= 0; i--)
            if (resets[i].fall_cycle <= at_edge)
                return i;
        return 0;
    endfunction

    // 0 unsure, 1 core register in reset, 2 core register usable
    function automatic int core_phase(axi_request request);
        for (int i = 0; i < resets.size(); i++) begin
            reset_epoch epoch     = resets[i];
            longint     sweep_end = epoch.sweep_end < 0 ? 64'h7FFFFFFFFFFFFFFF : epoch.sweep_end;
            if (request.done_edge >= epoch.fall_cycle - 4 && request.start_edge <= sweep_end + 8) begin
                if (request.address_edge >= epoch.fall_cycle + 8 && request.address_edge <= sweep_end - 8)
                    return 1;
                if (request.address_edge <= epoch.fall_cycle - 8 && request.response_edge >= epoch.fall_cycle + 12)
                    return 1;
                return 0;
            end
        end
        return 2;
    endfunction

    function automatic int count_epoch_at(axi_request request);
        for (int i = 0; i < epochs.size(); i++)
            if (request.address_edge >= epochs[i].start_edge + 8 &&
                request.response_edge < epochs[i].end_edge - 2)
                return i;
        return -1;
    endfunction

    // 0 unsure, 1 clear running, 2 no clear. A read accepted after the
    // CLEAR write's B handshake sees the clear, an earlier one may or may not.
    function automatic int clear_phase(axi_request request);
        foreach (clears[i]) begin
            longint stop = clears[i].end_edge < 0 ? 64'h7FFFFFFFFFFFFFFF : clears[i].end_edge;
            if (request.done_edge >= clears[i].request_edge - 12 && request.address_edge <= stop + 8) begin
                if (clears[i].response_edge >= 0 && request.address_edge > clears[i].response_edge &&
                    request.response_edge <= stop - 8)
                    return 1;
                return 0;
            end
        end
        return 2;
    endfunction

    function automatic void check_counter(axi_request request, int connection, bit upper);
        int         epoch_index = count_epoch_at(request);
        int         low [4];
        int         high[4];
        if (epoch_index < 0)
            return;
        counters_checked++;
        for (int i = 0; i < 4; i++) begin
            low[i] = 0;
            high[i] = 0;
        end
        foreach (segments[s]) begin
            segment_log entry = segments[s];
            if (entry.epoch_index != epoch_index || entry.connection != connection || !entry.complete)
                continue;
            for (int i = 0; i < 4; i++) begin
                if (entry.first_edge <= request.response_edge)
                    high[i] += entry.increments[i];
                if (entry.last_edge <= request.address_edge - 64)
                    low[i] += entry.increments[i];
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (low[i] > 16'hFFFF) low[i] = 16'hFFFF;
            if (high[i] > 16'hFFFF) high[i] = 16'hFFFF;
        end
        for (int half = 0; half < 2; half++) begin
            int index = upper ? (half ? COUNT_STAMP : COUNT_CORRUPTION) : (half ? COUNT_DUPLICATE : COUNT_GAP);
            int value = request.read_data[16*half +: 16];
            if (value < low[index] || value > high[index])
                fail("8", $sformatf("COUNT%0d(%0d) %s reads %0d, expected %0d to %0d (AR at %0d)",
                                    upper, connection, counter_name(index), value, low[index], high[index],
                                    request.address_edge));
        end
    endfunction

    function automatic void check_read(axi_request request);
        logic [15:0] address = request.address & 16'hFFFC;
        int          phase   = core_phase(request);
        bit          counter = address >= ADDR_COUNT && address < ADDR_COUNT_END;
        bit          mapped  = address <= ADDR_SEGMENTS || counter;
        string       name    = $sformatf("read of %04h", request.address);

        if (request.dropped)
            return;
        if (request.response == RESP_SLVERR && request.read_data != 0)
            fail("9.2", $sformatf("%s: SLVERR with rdata %08h", name, request.read_data));
        if (!mapped) begin
            if (request.response != RESP_DECERR || request.read_data != 0)
                fail("9.1", $sformatf("%s: unmapped, got %08h resp %0d", name, request.read_data, request.response));
            return;
        end
        if (address == ADDR_ID) begin
            if (request.response != RESP_OKAY || request.read_data != ID_VALUE)
                fail("9.1", $sformatf("%s: ID, got %08h resp %0d", name, request.read_data, request.response));
            return;
        end
        if (phase == 1) begin
            if (request.response != RESP_SLVERR)
                fail("9.2", $sformatf("%s in core reset or sweep: resp %0d, expected SLVERR", name, request.response));
            return;
        end
        if (phase == 0) begin
            if (request.response != RESP_SLVERR && request.response != RESP_OKAY)
                fail("9.2", $sformatf("%s near a core reset: resp %0d", name, request.response));
            return;
        end

        if (counter) begin
            int cphase = clear_phase(request);
            if (cphase == 1 && request.response != RESP_SLVERR)
                fail("9.2", $sformatf("%s during a clear: resp %0d, expected SLVERR", name, request.response));
            if (cphase == 2 && request.response != RESP_OKAY)
                fail("9.2", $sformatf("%s: resp %0d, expected OKAY", name, request.response));
            if (cphase == 2 && request.response == RESP_OKAY)
                check_counter(request, (address - ADDR_COUNT) >> 3, address[2]);
            return;
        end

        if (request.response != RESP_OKAY) begin
            fail("9.2", $sformatf("%s: resp %0d, expected OKAY", name, request.response));
            return;
        end
        case (address)
            ADDR_CONTROL, ADDR_STATUS: begin
                int   cphase = clear_phase(request);
                int   resync = status_resync(request);
                if (request.read_data[31:2] != 0 || (address == ADDR_CONTROL && request.read_data[1]))
                    fail("9.1", $sformatf("%s: unused bits set, %08h", name, request.read_data));
                if (cphase != 0 && request.read_data[0] != (cphase == 1))
                    fail("9.1/11", $sformatf("%s: CLEAR/CLEARING reads %0d, expected %0d", name,
                                             request.read_data[0], cphase == 1));
                if (address == ADDR_STATUS && resync >= 0 && request.read_data[1] != resync)
                    fail("6.5/9.1", $sformatf("%s: RESYNC reads %0d, expected %0d", name, request.read_data[1], resync));
            end
            ADDR_RECORDS:  check_totals(request, 1);
            ADDR_SEGMENTS: check_totals(request, 0);
            default: ;
        endcase
    endfunction

    // -1 when either value is allowed
    function automatic int status_resync(axi_request request);
        reset_epoch epoch = resets[reset_index_at(request.address_edge)];
        if (epoch.sweep_end < 0 || request.address_edge < epoch.sweep_end + 8)
            return -1;
        if (epoch.resync_first_edge < 0 || request.response_edge < epoch.resync_first_edge - 8)
            return 1;
        if (request.address_edge > epoch.resync_last_edge + 64)
            return 0;
        return -1;
    endfunction

    // RECORDS and SEGMENTS are held to the counter bounds: every segment whose
    // last beat came 64 cycles before AR, none that started after rvalid.
    function automatic void check_totals(axi_request request, bit records);
        int         index = reset_index_at(request.address_edge);
        reset_epoch epoch = resets[index];
        longint     low   = 0, high = 0;
        if (epoch.sweep_end < 0 || request.address_edge < epoch.sweep_end + 8)
            return;
        if (index + 1 < resets.size() && request.done_edge >= resets[index + 1].fall_cycle - 4)
            return;
        foreach (segments[s]) begin
            segment_log entry = segments[s];
            if (entry.reset_index != index || !entry.complete)
                continue;
            if (entry.first_edge <= request.response_edge)
                high += records ? entry.records : 1;
            if (entry.last_edge <= request.address_edge - 64)
                low += records ? entry.records : 1;
        end
        if (request.read_data < low || request.read_data > high)
            fail("9.1", $sformatf("%s reads %0d, expected %0d to %0d (AR at %0d)", records ? "RECORDS" : "SEGMENTS",
                                  request.read_data, low, high, request.address_edge));
    endfunction

    function automatic void check_write(axi_request request);
        logic [15:0] address = request.address & 16'hFFFC;
        bit          counter = address >= ADDR_COUNT && address < ADDR_COUNT_END;
        bit          mapped  = address <= ADDR_SEGMENTS || counter;
        int          phase   = core_phase(request);
        if (request.dropped)
            return;
        if (!mapped) begin
            if (request.response != RESP_DECERR)
                fail("9.1", $sformatf("write of %04h: unmapped, resp %0d", request.address, request.response));
        end else if (address == ADDR_ID || phase == 2 && !counter) begin
            if (request.response != RESP_OKAY)
                fail("9.1", $sformatf("write of %04h: resp %0d, expected OKAY", request.address, request.response));
        end else if (phase == 1 && request.response != RESP_SLVERR) begin
            fail("9.2", $sformatf("write of %04h in core reset: resp %0d, expected SLVERR", request.address, request.response));
        end else if (counter && phase == 2 && clear_phase(request) == 2 && request.response != RESP_OKAY) begin
            fail("9.1", $sformatf("write of %04h: resp %0d, expected OKAY", request.address, request.response));
        end else if (counter && phase == 2 && clear_phase(request) == 1 && request.response != RESP_SLVERR) begin
            fail("9.2", $sformatf("write of %04h during a clear: resp %0d, expected SLVERR", request.address,
                                  request.response));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------------
    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic send(stream_item item);
        send_queue.push_back(item);
    endtask

    task automatic send_and_wait(stream_item item);
        send_queue.push_back(item);
        wait_stream();
    endtask

    task automatic wait_stream();
        while (stream_busy())
            @(posedge clk);
    endtask

    task automatic keep_fed(int depth);
        while (send_queue.size() >= depth)
            @(posedge clk);
    endtask

    // Stream idle, every expected record delivered, then the given idle time
    task automatic drain(int idle = 80);
        longint start = cycle;
        wait_stream();
        while ((expected_queue.size() > 0 || partial_beats > 0 || actual_queue.size() > 0) && cycle - start < 20000)
            @(posedge clk);
        cycles(40);
        predict_all();
        while (expected_queue.size() > 0 && cycle - start < 20000)
            @(posedge clk);
        cycles(idle);
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int ready_delay = 0, input int address_delay = 0);
        axi_request request = new();
        request.address       = address;
        request.ready_delay   = ready_delay;
        request.address_delay = address_delay;
        read_queue.push_back(request);
        while (!request.done)
            @(posedge clk);
        data     = request.read_data;
        response = request.dropped ? 2'bxx : request.response;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                             input int ready_delay = 0);
        axi_request request = new();
        request.write         = 1;
        request.address       = address;
        request.data          = data;
        request.strobe        = strobe;
        request.address_delay = address_delay;
        request.data_delay    = data_delay;
        request.ready_delay   = ready_delay;
        write_queue.push_back(request);
        while (!request.done)
            @(posedge clk);
        response = request.dropped ? 2'bxx : request.response;
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                              input string section);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        if (response !== expected_response || data !== expected)
            fail(section, $sformatf("read of %04h: %08h resp %0d, expected %08h resp %0d", address, data, response,
                                    expected, expected_response));
    endtask

    task automatic read_count_check(int connection, bit upper, logic [31:0] expected);
        read_check(ADDR_COUNT + 8 * connection + 4 * upper, expected, RESP_OKAY, "8");
    endtask

    // Background register polling
    bit            polling = 0;
    int            poll_connections[$];

    task automatic poll_registers();
        logic [31:0] data;
        logic [1:0]  response;
        while (polling) begin
            int          pick = $urandom_range(99);
            logic [15:0] address;
            if (pick < 60 && poll_connections.size() > 0)
                address = ADDR_COUNT + 8 * poll_connections[$urandom_range(poll_connections.size() - 1)] + 4 * $urandom_range(1);
            else if (pick < 75)
                address = ADDR_STATUS;
            else if (pick < 85)
                address = ADDR_RECORDS;
            else if (pick < 95)
                address = ADDR_SEGMENTS;
            else
                address = ADDR_ID;
            axi_read(address, data, response, $urandom_range(3) == 0 ? $urandom_range(4) : 0);
        end
    endtask

    task automatic core_reset(int length = 8);
        @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
    endtask

    task automatic axil_reset(int length = 5);
        @(posedge axil_clk);
        #(period_ns * 0.1);
        axil_rst_n = 1'b0;
        repeat (length) @(posedge axil_clk);
        #(period_ns * 0.1);
        axil_rst_n = 1'b1;
    endtask

    task automatic wait_sweep();
        longint start = cycle;
        cycles(4);
        while ((sweeping || core_in_reset) && cycle - start < 2000)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------
    connection_stream streams[CONNECTIONS];

    function automatic connection_stream stream_of(int connection);
        if (streams[connection] == null) begin
            streams[connection] = new();
            streams[connection].index         = connection;
            streams[connection].offset_base   = $urandom;
            streams[connection].sequence_base = $urandom;
        end
        return streams[connection];
    endfunction

    // Random good segment of new data on one connection
    function automatic stream_item next_segment(connection_stream stream, int max_chunks = 18);
        int          lengths[$] = random_lengths(max_chunks);
        stream_item  item = build_segment(stream, stream.next, lengths);
        stream.next += item.data.size();
        return item;
    endfunction

    function automatic void corrupt_random(stream_item item);
        int kind = $urandom_range(6);
        int at;
        case (kind)
            0, 1: begin
                at = STAMP_BYTES + $urandom_range(item.data.size() - STAMP_BYTES - 1);
                flip_byte(item, at, 8'(1 << $urandom_range(7)));
            end
            2: flip_byte(item, 12 + $urandom_range(3), 8'(1 << $urandom_range(7)));
            3: flip_byte(item, 4 + $urandom_range(3), 8'(1 << $urandom_range(7)));
            4: flip_byte(item, 8 + $urandom_range(3), 8'(1 << $urandom_range(7)));
            5: flip_byte(item, $urandom_range(1), 8'(1 << $urandom_range(7)));
            6: flip_byte(item, 3, 8'h10);
        endcase
    endfunction

    // Mixed traffic: ordering events and rare errors, spread over connections
    task automatic mixed_traffic(int beats, int connection_list[$], int event_percent, int error_percent,
                                 int max_chunks = 18, bit idle_gaps = 0);
        int sent = 0;
        while (sent < beats) begin
            int               connection = connection_list[$urandom_range(connection_list.size() - 1)];
            connection_stream stream     = stream_of(connection);
            stream_item       item;
            int               pick       = $urandom_range(99);

            if (!stream.started) begin
                item = next_segment(stream, max_chunks);
                stream.started = 1;
            end else if (pick < event_percent) begin
                int lengths[$] = random_lengths($urandom_range(4, 1));
                int total      = 0;
                foreach (lengths[i]) total += lengths[i];
                case ($urandom_range(3))
                    0: begin
                        // gap ahead, hole filled later
                        int skip = 64 * $urandom_range(1, 30);
                        if (!stream.hole_pending) begin
                            stream.hole_pending = 1;
                            stream.hole_start   = stream.next;
                            stream.hole_length  = skip;
                        end
                        item = build_segment(stream, stream.next + skip, lengths);
                        stream.next += skip + total;
                    end
                    1: begin
                        if (stream.hole_pending) begin
                            int fill[$] = split_length(stream.hole_length);
                            item = build_segment(stream, stream.hole_start, fill);
                            stream.hole_pending = 0;
                        end else begin
                            item = build_segment(stream, stream.next - total, lengths);
                        end
                    end
                    2: item = build_segment(stream, stream.next - $urandom_range(total + 2000, 1), lengths);
                    3: item = build_segment(stream, stream.next - total - $urandom_range(4000), lengths);
                endcase
            end else begin
                item = next_segment(stream, max_chunks);
            end
            if ($urandom_range(99) < error_percent)
                corrupt_random(item);
            if (idle_gaps)
                random_gaps(item, 10, 6);
            sent += item.beats();
            keep_fed(4);
            send(item);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    // Reference model against known values
    function automatic void check_model();
        string       text     = "123456789";
        logic [31:0] crc      = 32'hFFFFFFFF;
        logic [30:0] seeds[3] = '{31'h0000_0001, 31'h5A5A_1234, 31'h7FFF_FFFF};
        logic [7:0]  data[];
        pv_model     scratch = new();
        pv_outcome   outcome;

        foreach (text[i])
            crc = crc32c_byte(crc, text[i]);
        if ((crc ^ 32'hFFFFFFFF) != 32'hE3069283)
            fail("4.2", $sformatf("model CRC-32C check value %08h", crc ^ 32'hFFFFFFFF));

        // Byte-wise PRBS-31 against the bit recurrence
        foreach (seeds[s]) begin
            bit          bits[$];
            logic [30:0] state = prbs_seed({1'b0, seeds[s]});
            for (int n = 0; n < 31; n++)
                bits.push_back(seeds[s][n]);
            for (int n = 31; n < 8 * 600; n++)
                bits.push_back(bits[n - 31] ^ bits[n - 28]);
            for (int k = 0; k < 600; k++) begin
                logic [7:0] expected;
                for (int i = 0; i < 8; i++)
                    expected[i] = bits[8 * k + i];
                if (state[7:0] != expected) begin
                    fail("4.3", $sformatf("model PRBS-31 byte %0d of seed %08h", k, seeds[s]));
                    break;
                end
                state = prbs_advance(state);
            end
        end
        if (prbs_seed(32'h80000000) != 31'h7FFFFFFF)
            fail("4.3", "model seed of zero");

        // A built chunk passes every check
        data = new[192];
        build_chunk(data, 0, 192, 10'd5, 32'h1234, 32'h80000000);
        outcome = scratch.predict(data, 10'd5, 32'h80000000);
        if (outcome.records.size() != 1 || record_flagged(outcome.records[0]))
            fail("5.2", "model flags a good chunk");
        data[100] ^= 8'h04;
        outcome = scratch.predict(data, 10'd5, 32'h80000000);
        if (!outcome.records[0].err_pattern || !outcome.records[0].err_crc || outcome.records[0].first_bad != 100)
            fail("5.2", "model misses a pattern fault");

        // Corrupted first offset: CRC only, then a new base, then confirmed
        scratch.resync = 0;
        outcome = model_step(scratch, 32'h00100000, 32'h5000, '{128, 128, 128}, 6);
        if (!outcome.initializes || outcome.records[0].kind != CLASS_FIRST || !outcome.records[0].err_crc ||
            outcome.records[0].err_offset || record_flagged(outcome.records[1]) || record_flagged(outcome.records[2]))
            fail("6.4", "model on a corrupted first offset");
        outcome = model_step(scratch, 32'h00100180, 32'h5180, '{128, 128});
        if (!outcome.rebases || outcome.records[0].kind != CLASS_IN_ORDER || record_flagged(outcome.records[0]) ||
            record_flagged(outcome.records[1]))
            fail("6.4", "model does not move an unconfirmed base");
        outcome = model_step(scratch, 32'h00100280, 32'h5280, '{64});
        if (!outcome.confirmed || outcome.rebases || record_flagged(outcome.records[0]))
            fail("6.4", "model does not confirm a base");
        outcome = model_step(scratch, 32'h001002C0, 32'h52C0, '{128, 128}, 134);
        if (!outcome.records[1].err_offset || outcome.records[0].err_offset)
            fail("6.3", "model misses OFFSET on a confirmed base");

        // Distances of exactly 2^31 behind and 2^30 ahead
        outcome = model_step(scratch, 32'h003C0, 32'h800053C0, '{64});
        if (outcome.update_row != 1 || outcome.records[0].kind != CLASS_DUPLICATE)
            fail("6.2", "model at a distance of 2^31");
        outcome = model_step(scratch, 32'h401003C0, 32'h400053C0, '{64});
        if (outcome.update_row != 0 || outcome.records[0].kind != CLASS_GAP || outcome.expected != 32'h40100400)
            fail("6.2", "model at a distance of 2^30");
    endfunction

    // One segment of good chunks on connection 9 of a scratch model,
    // with one byte of it flipped when flip is given
    function automatic pv_outcome model_step(pv_model scratch, logic [31:0] offset, logic [31:0] sequence_number,
                                             int lengths[$], int flip = -1);
        logic [7:0] data[];
        pv_outcome  outcome;
        int         total = 0;
        int         at    = 0;
        foreach (lengths[i])
            total += lengths[i];
        data = new[total];
        foreach (lengths[i]) begin
            build_chunk(data, at, lengths[i], 10'd9, offset + at, sequence_number + at);
            at += lengths[i];
        end
        if (flip >= 0)
            data[flip] ^= 8'h40;
        outcome = scratch.predict(data, 10'd9, sequence_number);
        scratch.commit(outcome, 10'd9);
        return outcome;
    endfunction

    task automatic start_up();
        int delay = $urandom_range(3);
        cycles(12 + delay);
        #(period_ns * 0.1);
        axil_rst_n = 1'b1;
        cycles(2);
        #(period_ns * 0.1);
        rst_n = 1'b1;
        wait_sweep();
        axil_judged = 1;
        cycles(4);
    endtask

    task automatic test_workload();
        int connection_list[$];
        for (int i = 0; i < 48; i++)
            connection_list.push_back($urandom_range(CONNECTIONS - 1));
        for (int i = 0; i < 8; i++) begin
            connection_stream stream = stream_of(connection_list[i]);
            stream.offset_base   = 32'hFFFFFFFF - $urandom_range(30000);
            stream.sequence_base = 32'hFFFFFFFF - $urandom_range(30000);
        end
        poll_connections = connection_list;
        polling = 1;
        fork
            poll_registers();
        join_none
        keep_fed(1);
        mixed_traffic(400, connection_list, 0, 0, 4);
        wait_stream();
        measure_rate = 1;
        expect_full_rate = 1;
        mixed_traffic(26000, connection_list, 6, 3);
        wait_stream();
        measure_rate = 0;
        expect_full_rate = 0;
        polling = 0;
        drain();
        $display("FIGURE throughput_gbps %0.1f", offered_cycles == 0 ? 0.0 : 256.0 * accepted_beats / offered_cycles);
        if (offered_cycles == 0 || accepted_beats != offered_cycles)
            fail("10", $sformatf("%0d beats accepted in %0d offered cycles", accepted_beats, offered_cycles));
    endtask

    // Every chunk phase and the listed lengths, idle after chunk ends and tlast
    task automatic test_boundaries();
        int               lengths_list[$] = '{64, 65, 95, 96, 97, 127, 128, 511, 512};
        connection_stream stream = stream_of(17);
        stream_item       item;
        int               variant = 0;

        item = next_segment(stream, 1);
        send_and_wait(item);
        cycles(40);
        expect_full_rate = 1;

        foreach (lengths_list[l]) begin
            for (int phase = 0; phase < 32; phase++) begin
                int lengths[$] = '{64 + phase, lengths_list[l]};
                int tail       = 0;
                variant++;
                case (variant % 4)
                    0: lengths.push_back(64 + $urandom_range(448));
                    1: ;
                    2: tail = $urandom_range(15, 1);
                    3: tail = 16 + $urandom_range(200);
                endcase
                item = build_segment(stream, stream.next, lengths, tail, variant % 2);
                stream.next += item.data.size();
                if (variant % 3 != 2)
                    idle_after_chunk_ends(item, 20);
                else
                    random_gaps(item, 30, 8);
                item.gaps[0] = (variant % 5 == 0) ? 0 : $urandom_range(20);
                keep_fed(2);
                send(item);
            end
        end

        // Lengths at random phases, back to back
        for (int i = 0; i < 120; i++) begin
            int lengths[$];
            int count = $urandom_range(6, 1);
            for (int c = 0; c < count; c++)
                lengths.push_back(lengths_list[$urandom_range(lengths_list.size() - 1)]);
            item = build_segment(stream, stream.next, lengths, $urandom_range(3) == 0 ? $urandom_range(40, 1) : 0,
                                 $urandom_range(1));
            stream.next += item.data.size();
            if (i % 2)
                random_gaps(item, 20, 3);
            keep_fed(2);
            send(item);
        end
        wait_stream();
        expect_full_rate = 0;

        // Any length, a bubble after half the beats, CRC and pattern faults
        for (int i = 0; i < 300; i++) begin
            int lengths[$];
            int at = 0;
            repeat ($urandom_range(5, 1))
                lengths.push_back($urandom_range(CHUNK_MAX, CHUNK_MIN));
            item = build_segment(stream, stream.next, lengths);
            stream.next += item.data.size();
            foreach (lengths[c]) begin
                case ($urandom_range(5))
                    0: flip_byte(item, at + 12 + $urandom_range(3), 8'(1 << $urandom_range(7)));
                    1: flip_byte(item, at + STAMP_BYTES + $urandom_range(lengths[c] - STAMP_BYTES - 1), 8'h10);
                    default: ;
                endcase
                at += lengths[c];
            end
            random_gaps(item, 50, 2);
            keep_fed(2);
            send(item);
        end
        drain();
    endtask

    // Segments of 9,216 bytes, each record checked for latency
    task automatic test_long();
        int               chunk_sizes[$] = '{64, 65, 100, 300, 512};
        connection_stream stream = stream_of(300);
        stream_item       item;

        send_and_wait(next_segment(stream, 2));
        cycles(40);
        expect_full_rate = 1;
        foreach (chunk_sizes[c]) begin
            int lengths[$];
            int total = 0;
            while (total + chunk_sizes[c] <= SEGMENT_MAX) begin
                lengths.push_back(chunk_sizes[c]);
                total += chunk_sizes[c];
            end
            item = build_segment(stream, stream.next, lengths);
            stream.next += item.data.size();
            send(item);
        end

        // Mixed lengths filling the segment exactly
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            int pattern[4] = '{65, 100, 300, 512};
            int lengths[$];
            int total = 0;
            int k     = 0;
            while (SEGMENT_MAX - total >= 64 + 512) begin
                lengths.push_back(pattern[k % 4]);
                total += pattern[k % 4];
                k++;
            end
            lengths.push_back(SEGMENT_MAX - total - 64 * (SEGMENT_MAX - total > 512));
            if (SEGMENT_MAX - total > 512)
                lengths.push_back(64);
            item = build_segment(stream, stream.next, lengths);
            stream.next += item.data.size();
            if (repeat_index == 1) begin
                corrupt_random(item);
                idle_after_chunk_ends(item, 6);
            end
            send(item);
        end

        // A second connection right behind
        begin
            connection_stream other = stream_of(301);
            int lengths[$];
            for (int i = 0; i < 144; i++)
                lengths.push_back(64);
            send(next_segment(other, 1));
            wait_stream();
            cycles(40);
            item = build_segment(other, other.next, lengths);
            other.next += item.data.size();
            send(item);
            item = build_segment(stream, stream.next, lengths);
            stream.next += item.data.size();
            send(item);
        end
        wait_stream();
        expect_full_rate = 0;
        drain();
    endtask

    // One segment at a given stream position, relative to the connection start
    task automatic send_at(connection_stream stream, logic [31:0] position, int lengths[$], int idle_before = 0);
        stream_item item = build_segment(stream, position, lengths);
        item.gaps[0] = idle_before;
        send(item);
    endtask

    task automatic test_ordering();
        connection_stream stream;
        logic [31:0]      position;

        // Every row of the update table, one connection
        stream = stream_of(5);
        send_at(stream, 0,    '{128, 128});
        send_at(stream, 256,  '{256});                 // in order, no range
        send_at(stream, 0,    '{128});                 // duplicate
        send_at(stream, 384,  '{64, 128, 128});        // duplicate, overlap, in order
        send_at(stream, 1024, '{128, 128});            // gap, no range
        send_at(stream, 704,  '{128});                 // in order, range beyond
        send_at(stream, 960,  '{128});                 // range widened
        send_at(stream, 864,  '{64});                  // nearer range replaces it
        send_at(stream, 2000, '{64});                  // beyond the range, ignored
        send_at(stream, 832,  '{64});                  // fill reaches the range
        send_at(stream, 928,  '{96, 64});              // in order
        send_at(stream, 1216, '{64});                  // gap
        send_at(stream, 1088, '{64, 64});              // hole filled up to the range
        send_at(stream, 1150, '{64});                  // duplicate
        send_at(stream, 1088, '{512, 512});            // overlap, then in order
        wait_stream();

        // Offsets and sequence numbers crossing 2^32
        stream = stream_of(6);
        stream.offset_base   = 32'hFFFFFE00;
        stream.sequence_base = 32'hFFFFFF40;
        send_at(stream, 0, '{128, 128});
        send_at(stream, 256, '{512, 64});
        send_at(stream, 2048, '{128});
        send_at(stream, 832, '{512, 512, 192});
        send_at(stream, 100, '{128});
        send_at(stream, 2176, '{256});
        wait_stream();

        // Hole never filled, far-ahead row and distances of 2^31
        stream = stream_of(7);
        send_at(stream, 0,    '{64});
        send_at(stream, 64,   '{64});
        send_at(stream, 1024, '{128});                          // hole at 128
        send_at(stream, 128 + FAR_AHEAD - 64, '{64});           // beyond the range, ignored
        send_at(stream, 128 + FAR_AHEAD - 1, '{64});            // still ignored
        send_at(stream, 128 + FAR_AHEAD, '{64});                // far ahead, hole given up
        position = 128 + FAR_AHEAD + 64;
        send_at(stream, 1024, '{128});                          // duplicate
        send_at(stream, position, '{64, 64});
        position += 128;
        send_at(stream, position - 32'h80000000, '{64});        // exactly 2^31 behind
        send_at(stream, position - 32'h80000000 + 64, '{128});
        send_at(stream, position - 32'h7FFFFFC0, '{64, 128});
        send_at(stream, position + FAR_AHEAD - 1, '{64});       // range 2^30 - 1 ahead
        send_at(stream, position + FAR_AHEAD - 65, '{64});      // range widened
        send_at(stream, position - 64, '{128});                 // in order, range beyond
        position += 64;
        send_at(stream, position + 32'h7FFF0000, '{64});        // far ahead, range given up
        position += 32'h7FFF0000 + 64;
        send_at(stream, position, '{64});
        send_at(stream, position + 32'h40000000, '{64, 64});    // exactly 2^30 ahead
        wait_stream();

        // Back-to-back minimum segments of one connection
        stream = stream_of(9);
        send_at(stream, 0, '{64});
        wait_stream();
        cycles(40);
        stream.next = 64;
        expect_full_rate = 1;
        for (int i = 0; i < 200; i++) begin
            send(build_segment(stream, stream.next, '{64}));
            stream.next += 64;
        end
        for (int i = 0; i < 300; i++) begin
            int pick = $urandom_range(9);
            logic [31:0] position;
            case (pick)
                0, 1:    position = stream.next - 64 * $urandom_range(6, 1);
                2:       position = stream.next + 64 * $urandom_range(4, 1);
                3:       position = stream.next - 32;
                default: position = stream.next;
            endcase
            send(build_segment(stream, position, $urandom_range(3) ? '{64} : '{96}));
            if (pick >= 3)
                stream.next = position + ($urandom_range(1) ? 64 : 0);
            keep_fed(4);
        end

        // One idle cycle between them, so that each read meets the last
        // segment's state write still waiting for its bank
        stream = stream_of(10);
        send(next_segment(stream, 1));
        wait_stream();
        for (int i = 0; i < 100; i++) begin
            stream_item item = build_segment(stream, stream.next, '{64});
            item.gaps[0] = (i % 8 == 7) ? 2 : 1;
            send(item);
            stream.next += 64;
            keep_fed(4);
        end
        wait_stream();
        expect_full_rate = 0;

        // One bank: connections 8, 12, 16 and 20 alternate
        for (int c = 0; c < 4; c++) begin
            send(next_segment(stream_of(8 + 4 * c), 1));
            cycles(1);
        end
        wait_stream();
        cycles(40);
        expect_full_rate = 1;
        for (int i = 0; i < 400; i++) begin
            stream = stream_of(8 + 4 * (i % 4));
            send(build_segment(stream, stream.next, '{64}));
            stream.next += 64;
            keep_fed(4);
        end
        for (int i = 0; i < 200; i++) begin
            stream = stream_of(8 + 4 * $urandom_range(3));
            send(build_segment(stream, stream.next, '{64}));
            stream.next += 64;
            keep_fed(4);
        end
        wait_stream();
        expect_full_rate = 0;

        // New connections, back to back at the minimum size
        expect_full_rate = 1;
        for (int c = 0; c < 24; c++) begin
            stream = stream_of(600 + 7 * c);
            for (int k = 0; k < 2 + c % 3; k++) begin
                send(build_segment(stream, stream.next, '{64}));
                stream.next += 64;
            end
            if (c % 4 == 3)
                send(next_segment(stream, 2));
            keep_fed(4);
        end
        wait_stream();
        expect_full_rate = 0;

        // Interleaved first segments of new connections
        for (int k = 0; k < 3; k++)
            for (int c = 0; c < 6; c++) begin
                stream = stream_of(800 + c);
                send(build_segment(stream, stream.next, k == 1 && c % 2 ? '{96} : '{64}));
                stream.next += k == 1 && c % 2 ? 96 : 64;
            end
        drain();
        for (int row = 0; row < 9; row++)
            if (update_rows[row] == 0)
                fail("6.2", $sformatf("bench coverage: update row %0d never taken", row));
    endtask

    task automatic test_corruption();
        connection_stream stream = stream_of(40);
        stream_item       item;

        send_and_wait(next_segment(stream, 1));
        cycles(40);
        expect_full_rate = 1;

        // First bad byte at every pattern position
        for (int at = STAMP_BYTES; at < 512; at++) begin
            int lengths[$];
            int lead = 64 + (at * 7) % 32;
            lengths = '{lead, 512};
            item = build_segment(stream, stream.next, lengths);
            stream.next += item.data.size();
            flip_byte(item, lead + at, 8'(1 << (at % 8)));
            if (at % 5 == 0 && at + 1 < 512)
                flip_byte(item, lead + at + 1 + $urandom_range(510 - at), 8'h81);
            if (at % 4 == 0)
                idle_after_chunk_ends(item, 2);
            keep_fed(3);
            send(item);
        end

        // CRC field alone, and pattern faults in short chunks
        for (int i = 0; i < 40; i++) begin
            item = build_segment(stream, stream.next, '{64 + $urandom_range(448)});
            stream.next += item.data.size();
            if (i % 2)
                flip_byte(item, 12 + i % 4, 8'(1 << (i % 8)));
            else
                flip_byte(item, STAMP_BYTES + $urandom_range(47), 8'hFF);
            keep_fed(3);
            send(item);
        end

        // Stamp fields of single-chunk segments, good segments after each
        for (int i = 0; i < 60; i++) begin
            int length = 64 + 32 * $urandom_range(14);
            item = build_segment(stream, stream.next, '{length});
            stream.next += length;
            case (i % 5)
                0: flip_byte(item, 4 + $urandom_range(3), 8'(1 << $urandom_range(7)));
                1: flip_byte(item, 6, 8'h10);
                2: flip_byte(item, 8 + $urandom_range(3), 8'(1 << $urandom_range(7)));
                3: flip_byte(item, 1 + $urandom_range(1), 8'(1 << $urandom_range(7)));
                4: flip_byte(item, 0, 8'(1 << $urandom_range(1)));
            endcase
            send(item);
            for (int k = 0; k < 2; k++)
                send(next_segment(stream, 3));
            keep_fed(3);
        end

        // Corrupted first stamp of connections not seen, followed at once
        wait_stream();
        expect_full_rate = 0;
        for (int c = 0; c < 18; c++) begin
            connection_stream fresh = stream_of(700 + c);
            item = build_segment(fresh, fresh.next, '{128, 128});
            fresh.next += item.data.size();
            case (c % 6)
                0: flip_byte(item, 8, 8'h01);
                1: flip_byte(item, 0, 8'h04);
                2: flip_byte(item, 40, 8'h20);
                3: flip_byte(item, 13, 8'h02);
                4: flip_byte(item, 6, 8'h40);
                5: begin
                    flip_byte(item, 4, 8'h80);
                    flip_byte(item, 128 + 5, 8'h01);
                end
            endcase
            send(item);
            send(next_segment(fresh, 2));
            if (c % 2)
                send(next_segment(fresh, 1));
        end
        wait_stream();
        for (int c = 0; c < 18; c++)
            send(next_segment(stream_of(700 + c), 2));

        // Offset bit 22 of a first stamp: only its CRC flag, the next
        // segment moves the base and the one after confirms it
        begin
            connection_stream fresh = stream_of(730);
            item = build_segment(fresh, fresh.next, '{128, 128, 128});
            fresh.next += item.data.size();
            flip_byte(item, 6, 8'h40);
            send(item);
            send(next_segment(fresh, 3));
            send(next_segment(fresh, 3));
            item = build_segment(fresh, fresh.next, '{128, 128});
            fresh.next += item.data.size();
            flip_byte(item, 128 + 6, 8'h40);
            send(item);
            send(next_segment(fresh, 3));
            drain();
            read_count_check(730, 0, 32'h0000_0000);
            read_count_check(730, 1, 32'h0001_0002);
        end

        // Pattern seeds of zero
        begin
            connection_stream zero = stream_of(41);
            zero.sequence_base = 32'h7FFFFF00;
            send(build_segment(zero, 0, '{256}));
            wait_stream();
            cycles(40);
            send(build_segment(zero, 256, '{128}));
            item = build_segment(zero, 384, '{256});
            flip_byte(item, STAMP_BYTES + 200, 8'h40);
            send(item);
            zero.sequence_base = 32'hFFFFFF00;
            send(build_segment(zero, 32'h80000000 + 640, '{256, 128}));
        end

        // Random faults anywhere
        for (int i = 0; i < 150; i++) begin
            item = next_segment(stream, 6);
            repeat ($urandom_range(3, 1))
                flip_byte(item, $urandom_range(item.data.size() - 1), 8'(1 << $urandom_range(7)));
            keep_fed(3);
            send(item);
        end
        drain();
        if (rebases == 0 || confirms == 0)
            fail("6.4", $sformatf("bench coverage: %0d bases replaced, %0d confirmed", rebases, confirms));
    endtask

    task automatic test_framing();
        connection_stream stream = stream_of(50);
        stream_item       item;

        send_and_wait(next_segment(stream, 1));
        cycles(40);

        // Magic and length at chunk 0 and later chunks
        for (int i = 0; i < 48; i++) begin
            int lengths[$] = random_lengths(4);
            int at         = 0;
            int victim     = $urandom_range(lengths.size() - 1);
            item = build_segment(stream, stream.next, lengths);
            stream.next += item.data.size();
            for (int c = 0; c < victim; c++)
                at += lengths[c];
            case (i % 6)
                0: flip_byte(item, at + 3, 8'(1 << $urandom_range(7)));
                1: put_length(item, at, $urandom_range(63));
                2: put_length(item, at, 513 + $urandom_range(510));
                3: begin
                    put_length(item, at, 1023);
                    flip_byte(item, at + 3, 8'h80);
                end
                4: put_length(item, at, 63 + 450 * $urandom_range(1));
                5: put_length(item, at, 64 + $urandom_range(448));
            endcase
            if (i % 3 == 0)
                idle_after_chunk_ends(item, 3);
            send(item);
        end

        // Chunks that do not fit and short remainders
        for (int i = 0; i < 60; i++) begin
            int lengths[$] = random_lengths(3);
            item = build_segment(stream, stream.next, lengths, (i % 3 == 0) ? $urandom_range(15, 1) :
                                 (i % 3 == 1) ? 16 + $urandom_range(60) : 16 + $urandom_range(495),
                                 i % 3 != 0);
            stream.next += item.data.size();
            if (i % 7 == 0)
                flip_byte(item, item.data.size() - 1, 8'h01);
            send(item);
            keep_fed(3);
        end

        // Exact lengths around the limits
        send(build_segment(stream, stream.next, '{64}));
        stream.next += 64;
        item = build_segment(stream, stream.next, '{64}, 16, 1);
        stream.next += item.data.size();
        send(item);

        // Short segments
        for (int length = 1; length < 64; length++) begin
            item = build_segment(stream, stream.next, '{}, length, length % 2);
            stream.next += length;
            item.gaps[0] = length % 3;
            send(item);
            keep_fed(4);
        end
        wait_stream();

        // Back-to-back one-beat segments on one bank
        for (int i = 0; i < 600; i++) begin
            stream = stream_of(4 * (i % 5) + 64 * (i % 3));
            item = build_segment(stream, stream.next, '{}, 1 + $urandom_range(31), $urandom_range(1));
            stream.next += item.data.size();
            send(item);
            keep_fed(8);
        end
        wait_stream();
        cycles(20);
        for (int i = 0; i < 200; i++) begin
            item = build_segment(stream_of(4), 0, '{}, 1 + $urandom_range(31), 1);
            send(item);
            keep_fed(8);
        end
        drain();

        // One-beat segments cycling over three connections of one bank
        for (int i = 0; i < 900; i++) begin
            send(build_segment(stream_of(100 + 4 * (i % 3)), 0, '{}, 1 + i % 32));
            keep_fed(8);
        end
        drain();
        for (int c = 0; c < 3; c++) begin
            read_count_check(100 + 4 * c, 0, 32'd0);
            read_count_check(100 + 4 * c, 1, 32'd300 << 16);
        end

        // Stamp counter saturation and record number wrap
        stream = stream_of(1000);
        for (int i = 0; i < 65600; i++) begin
            item = build_segment(stream, 0, '{}, 1 + i % 32);
            send(item);
            keep_fed(8);
        end
        drain();
    endtask

    task automatic test_backpressure();
        int connection_list[$] = '{1, 2, 3, 4, 5, 100, 101, 102, 103, 500, 501, 502};
        poll_connections = connection_list;
        polling = 1;
        fork
            poll_registers();
        join_none

        // Event ready toggling every cycle and at random
        ready_mode = READY_TOGGLE;
        mixed_traffic(3000, connection_list, 10, 10, 3);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        mixed_traffic(3000, connection_list, 10, 10, 3);
        ready_percent = 85;
        mixed_traffic(2000, connection_list, 10, 10, 3, 1);
        wait_stream();

        // Queue full
        fork
            mixed_traffic(2500, connection_list, 5, 5, 2);
            begin
                longint stalled = 0;
                ready_mode = READY_LOW;
                repeat (1500) begin
                    @(posedge clk);
                    stalled += (s_axis_tready !== 1'b1);
                end
                if (stalled < 100)
                    fail("10", "s_axis_tready stayed high with the event queue full");
                ready_mode = READY_RANDOM;
                ready_percent = 5;
                cycles(1500);
                ready_mode = READY_HIGH;
            end
        join
        drain();

        // Sustained errors on one connection with polling
        begin
            connection_stream stream = stream_of(77);
            send_and_wait(next_segment(stream, 1));
            cycles(40);
            poll_connections = '{77};
            expect_full_rate = 1;
            for (int i = 0; i < 600; i++) begin
                stream_item item;
                if (i < 300) begin
                    item = build_segment(stream, stream.next - 64, '{64});
                end else begin
                    item = build_segment(stream, stream.next, '{64});
                    stream.next += 64;
                    flip_byte(item, STAMP_BYTES + $urandom_range(47), 8'h08);
                end
                send(item);
                keep_fed(4);
            end
            wait_stream();
            expect_full_rate = 0;
        end

        // Errors on several connections of one bank, polled
        poll_connections = '{8, 12, 16, 20};
        for (int i = 0; i < 400; i++) begin
            connection_stream stream = stream_of(8 + 4 * (i % 4));
            stream_item item;
            if (!stream.started) begin
                item = next_segment(stream, 1);
                stream.started = 1;
            end else begin
                item = build_segment(stream, stream.next, '{64});
                stream.next += 64;
                flip_byte(item, 20, 8'h01);
            end
            send(item);
            keep_fed(4);
        end
        wait_stream();
        polling = 0;
        drain();
    endtask

    // Counter read with a core or AXI reset at each offset
    task automatic reset_in_read(bit core, int offset, int connection, int address_delay = 0);
        logic [31:0] data;
        logic [1:0]  response;
        axi_request  request = new();
        request.address       = ADDR_COUNT + 8 * connection + 4 * (offset % 2);
        request.address_delay = address_delay;
        read_queue.push_back(request);
        if (core) begin
            cycles(offset);
            core_reset(8);
        end else begin
            repeat (offset) @(posedge axil_clk);
            axil_reset(5);
        end
        while (!request.done)
            @(posedge clk);
        if (!core) begin
            // Read from the first axil_clk edge after the AXI reset. The 5th
            // edge after the rise is 10 clk cycles on, and the transfer one
            // axil_clk edge later.
            axi_request next = new();
            next.address = ADDR_COUNT + 8 * connection;
            read_queue.push_back(next);
            while (!next.done)
                @(posedge clk);
            if (next.dropped || next.address_edge - axil_rise_cycle > 11)
                fail("3.2", $sformatf("arready took %0d clk cycles after the AXI reset", next.address_edge - axil_rise_cycle));
        end else begin
            wait_sweep();
        end
    endtask

    task automatic test_resets();
        int connection_list[$] = '{10, 11, 12, 13, 200, 201, 202, 203};
        logic [31:0] data;
        logic [1:0]  response;

        poll_connections = connection_list;
        polling = 1;
        fork
            poll_registers();
        join_none

        // Each reset alone in mid-traffic, then both
        for (int round = 0; round < 3; round++) begin
            fork
                mixed_traffic(1500, connection_list, 8, 5, 4);
                begin
                    cycles(400 + $urandom_range(300));
                    if (round != 1)
                        core_reset(8 + $urandom_range(1) * $urandom_range(20));
                    if (round == 1)
                        axil_reset(5);
                    if (round == 2) begin
                        cycles($urandom_range(5));
                        axil_reset(5 + $urandom_range(3));
                    end
                end
            join
            wait_stream();
            wait_sweep();
            polling = 0;
            cycles(60);
            polling = 1;
            fork
                poll_registers();
            join_none
        end
        polling = 0;
        drain();

        // Status in resync, and a read in the first cycle after the reset
        fork
            core_reset(8);
            begin
                cycles(9);
                read_check(ADDR_ID, ID_VALUE, RESP_OKAY, "3.2/9.2");
            end
            begin
                cycles(10);
                @(posedge axil_clk);
                read_check(ADDR_STATUS, 32'h0, RESP_SLVERR, "3.2/9.2");
            end
        join
        wait_sweep();
        cycles(20);
        read_check(ADDR_STATUS, 32'h2, RESP_OKAY, "6.5");
        read_check(ADDR_RECORDS, 32'h0, RESP_OKAY, "9.1");
        send(next_segment(stream_of(10), 2));
        drain();
        read_check(ADDR_STATUS, 32'h0, RESP_OKAY, "6.5");

        // Core reset in mid-segment with tuser held, at a chunk boundary
        // and inside a chunk, then other segments that resync discards
        for (int cut = 0; cut < 2; cut++) begin
            connection_stream stream = stream_of(connection_list[cut]);
            connection_stream other  = stream_of(connection_list[cut + 2]);
            stream_item       item   = build_segment(stream, stream.next, '{320, 320});
            int               beat   = cut ? 5 : 10;
            stream.next += item.data.size();
            item.hold_tuser = 1;
            item.gaps[beat] = 40;
            send(item);
            while (!(sending == item && beat_index == beat))
                @(posedge clk);
            core_reset(8);
            wait_sweep();
            cycles(20);
            read_check(ADDR_STATUS, 32'h2, RESP_OKAY, "6.5");
            wait_stream();
            send(build_segment(other, other.next, '{}, 40));
            item = build_segment(other, other.next, '{128});
            item.connection = connection_list[cut + 4];
            send(item);
            item = build_segment(other, other.next, '{128});
            flip_byte(item, 9, 8'h01);
            send(item);
            drain();
            read_check(ADDR_STATUS, 32'h2, RESP_OKAY, "6.5");
            read_check(ADDR_SEGMENTS, 32'd4, RESP_OKAY, "6.5/9.1");
            read_check(ADDR_RECORDS, 32'd0, RESP_OKAY, "6.5/9.1");

            // A clear neither enters nor ends resync
            axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
            cycles(400);
            read_check(ADDR_STATUS, 32'h2, RESP_OKAY, "6.5");
            send(next_segment(other, 2));
            drain();
            read_check(ADDR_STATUS, 32'h0, RESP_OKAY, "6.5");
            read_check(ADDR_SEGMENTS, 32'd5, RESP_OKAY, "9.1");
        end

        // CLEAR written in the sweep is refused and not carried out
        core_reset(8);
        cycles(60);
        axi_write(ADDR_CONTROL, 32'h1, 4'hF, response);
        if (response !== RESP_SLVERR)
            fail("9.2", $sformatf("CLEAR in the sweep: resp %0d, expected SLVERR", response));
        wait_sweep();
        repeat (300) begin
            @(posedge clk);
            if (s_axis_tready !== 1'b1) begin
                fail("9.2", "CLEAR written in the sweep was carried out");
                break;
            end
        end
        read_check(ADDR_STATUS, 32'h2, RESP_OKAY, "9.2");
        read_check(ADDR_CONTROL, 32'h0, RESP_OKAY, "9.2");
        send(next_segment(stream_of(10), 2));
        drain();

        // Requests in the first cycle after each reset at its minimum length
        fork
            core_reset(8);
            begin
                @(posedge rst_n);
                read_check(ADDR_COUNT + 8 * 10, 32'h0, RESP_SLVERR, "3.2/9.2");
            end
            begin
                @(posedge rst_n);
                read_check(ADDR_ID, ID_VALUE, RESP_OKAY, "3.2");
            end
        join
        wait_sweep();
        fork
            axil_reset(5);
            begin
                @(posedge axil_rst_n);
                axi_write(ADDR_ID, 32'h0, 4'hF, response);
                if (response !== RESP_OKAY)
                    fail("3.2", $sformatf("write in the first cycle after the AXI reset: resp %0d", response));
            end
            begin
                @(posedge axil_rst_n);
                read_check(ADDR_RECORDS, 32'h0, RESP_OKAY, "3.2");
            end
        join

        // CLEAR cut by an AXI reset after its handshakes may or may not happen
        send(next_segment(stream_of(11), 2));
        drain();
        for (int round = 0; round < 2; round++) begin
            axi_request request = new();
            request.write   = 1;
            request.address = ADDR_CONTROL;
            request.data    = 32'h1;
            request.strobe  = 4'h1;
            request.ready_delay = 3;
            write_queue.push_back(request);
            while (!request.accepted)
                @(posedge clk);
            if (round)
                cycles(2);
            axil_reset(5);
            cycles(600);
            send(next_segment(stream_of(11), 2));
            drain();
            read_check(ADDR_CONTROL, 32'h0, RESP_OKAY, "9.2");
        end

        // Core reset at every cycle of a counter read
        for (int connection = 0; connection < 2; connection++)
            send(next_segment(stream_of(connection_list[connection]), 2));
        drain();
        for (int offset = 0; offset < 24; offset++) begin
            reset_in_read(1, offset, connection_list[offset % 2]);
            send(next_segment(stream_of(connection_list[offset % 2]), 2));
            drain(70);
        end

        // AXI reset at every axil_clk cycle of a counter read
        for (int offset = 0; offset < 12; offset++) begin
            int connection = connection_list[offset % 4];
            stream_item item = next_segment(stream_of(connection), 3);
            corrupt_random(item);
            send(item);
            drain(70);
            reset_in_read(0, offset, connection);
        end

        // Core reset at every cycle of a core register write. The next write
        // after the sweep must get its own response.
        for (int offset = 0; offset < 16; offset++) begin
            axi_request request = new();
            request.write   = 1;
            request.address = offset % 2 ? ADDR_RECORDS : ADDR_CONTROL;
            request.strobe  = 4'hF;
            write_queue.push_back(request);
            cycles(offset);
            core_reset(8);
            while (!request.done)
                @(posedge clk);
            wait_sweep();
            axi_write(ADDR_CONTROL, 32'h0, 4'h1, response);
            if (response !== RESP_OKAY)
                fail("3.2/9.2", $sformatf("write after a core reset that cut a write: resp %0d", response));
            send(next_segment(stream_of(connection_list[offset % 2]), 2));
            drain(70);
        end

        // AXI reset while a counter read waits in the core clock domain for
        // a bank busy with updates. One-beat segments alternate between
        // connections 0 and 4, and every update of bank 0 misses its
        // write-back register. The reset follows the read by zero or one
        // axil_clk cycle and AR is held back by zero to three, which moves
        // the reset across the read's wait.
        for (int round = 0; round < 8; round++) begin
            fork
                for (int i = 0; i < 40; i++) begin
                    send(build_segment(stream_of(4 * (i % 2)), 0, '{}, 32));
                    keep_fed(4);
                end
                begin
                    cycles(30);
                    reset_in_read(0, round / 4, 4 * (round % 2), round % 4);
                end
            join
            drain();
            for (int connection = 0; connection < 8; connection += 4)
                for (int upper = 0; upper < 2; upper++)
                    read_count_check(connection, upper, model.count_word(connection, upper));
        end

        // Core reset at every beat of a segment
        for (int offset = 0; offset < 12; offset++) begin
            connection_stream stream = stream_of(connection_list[offset % 8]);
            stream_item       item = build_segment(stream, stream.next, '{64, 96, 64, 96});
            stream.next += item.data.size();
            send(item);
            send(next_segment(stream, 2));
            while (!presenting)
                @(posedge clk);
            cycles(offset);
            core_reset(8 + offset % 3);
            wait_stream();
            wait_sweep();
            send(next_segment(stream, 2));
            drain(70);
        end

        // Both resets together at minimum length, during traffic
        fork
            mixed_traffic(800, connection_list, 5, 5, 3);
            begin
                cycles(300);
                fork
                    core_reset(8);
                    axil_reset(5);
                join
            end
        join
        wait_stream();
        wait_sweep();
        send(next_segment(stream_of(10), 2));
        drain();
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [1:0]  response;
        int          connection_list[$] = '{20, 21, 22, 23, 24, 25};
        logic [15:0] unmapped[$]        = '{16'h0014, 16'h0018, 16'h0020, 16'h0100, 16'h0FFC, 16'h3000,
                                    16'h3004, 16'h7FF8, 16'h8000, 16'hFFFC, 16'h0016, 16'h3002};

        // Map after a quiet start
        read_check(ADDR_ID, ID_VALUE, RESP_OKAY, "9.1");
        read_check(ADDR_ID | 16'h3, ID_VALUE, RESP_OKAY, "9.1");
        read_check(ADDR_CONTROL, 0, RESP_OKAY, "9.1");
        read_check(ADDR_STATUS, 32'h2, RESP_OKAY, "6.5/9.1");
        read_check(ADDR_RECORDS, 0, RESP_OKAY, "9.1");
        read_check(ADDR_SEGMENTS, 0, RESP_OKAY, "9.1");
        foreach (unmapped[i]) begin
            read_check(unmapped[i], 0, RESP_DECERR, "9.1");
            axi_write(unmapped[i], $urandom, 4'hF, response);
            if (response !== RESP_DECERR)
                fail("9.1", $sformatf("write of unmapped %04h: resp %0d", unmapped[i], response));
        end

        // Traffic, then every register
        mixed_traffic(2000, connection_list, 10, 10, 3);
        drain();
        read_check(ADDR_STATUS, 0, RESP_OKAY, "6.5/9.1");
        foreach (connection_list[i]) begin
            axi_read(ADDR_COUNT + 8 * connection_list[i] + 1, data, response);
            axi_read(ADDR_COUNT + 8 * connection_list[i] + 6, data, response, 3);
        end
        axi_read(ADDR_RECORDS, data, response);
        axi_read(ADDR_SEGMENTS, data, response);

        // Writes to read-only registers
        axi_write(ADDR_ID, 32'hFFFFFFFF, 4'hF, response);
        axi_write(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, response, 3, 0);
        axi_write(ADDR_RECORDS, 32'h12345678, 4'hF, response, 0, 3);
        axi_write(ADDR_SEGMENTS, 32'h12345678, 4'hF, response, 2, 2, 4);
        axi_write(ADDR_COUNT + 8 * 20, 32'h0, 4'hF, response, 1, 0, 1);
        axi_write(ADDR_COUNT + 8 * 21 + 4, 32'h0, 4'hF, response);
        read_check(ADDR_ID, ID_VALUE, RESP_OKAY, "9.1");
        foreach (connection_list[i]) begin
            axi_read(ADDR_COUNT + 8 * connection_list[i], data, response);
            axi_read(ADDR_COUNT + 8 * connection_list[i] + 4, data, response);
        end
        axi_read(ADDR_RECORDS, data, response);
        axi_read(ADDR_SEGMENTS, data, response);

        // CONTROL writes that must not clear
        axi_write(ADDR_CONTROL, 32'h1, 4'b1110, response);
        axi_write(ADDR_CONTROL, 32'hFFFFFFFE, 4'hF, response, 2, 0);
        axi_write(ADDR_CONTROL | 16'h2, 32'h0, 4'hF, response, 0, 2);
        cycles(40);
        read_check(ADDR_CONTROL, 0, RESP_OKAY, "9.1");
        send(next_segment(stream_of(20), 2));
        drain();

        // Read and write together
        for (int i = 0; i < 16; i++) begin
            fork
                axi_write(i % 2 ? ADDR_ID : unmapped[i % unmapped.size()], $urandom, $urandom, response,
                          $urandom_range(3), $urandom_range(3), $urandom_range(2));
                axi_read(i % 3 ? ADDR_COUNT + 8 * connection_list[i % 6] + 4 * (i % 2) : ADDR_SEGMENTS,
                         data, response, $urandom_range(3), $urandom_range(2));
            join
        end

        // Clear in mid-traffic, connections resume mid-stream
        polling = 1;
        poll_connections = connection_list;
        fork
            poll_registers();
        join_none
        fork
            mixed_traffic(3000, connection_list, 8, 5, 5);
            begin
                cycles(900);
                axi_write(ADDR_CONTROL, 32'h1, 4'h1, response, 1, 2);
                cycles(40);
                read_check(ADDR_CONTROL, 1, RESP_OKAY, "11");
                axi_write(ADDR_CONTROL, 32'h1, 4'hF, response);
                read_check(ADDR_COUNT + 8 * 21, 0, RESP_SLVERR, "9.2");
            end
        join
        wait_stream();
        polling = 0;
        drain();
        foreach (connection_list[i]) begin
            axi_read(ADDR_COUNT + 8 * connection_list[i], data, response);
            axi_read(ADDR_COUNT + 8 * connection_list[i] + 4, data, response);
        end

        // Clear while idle, read and write of CONTROL together
        fork
            axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
            axi_read(ADDR_CONTROL, data, response);
        join
        cycles(20);
        read_check(ADDR_STATUS, 32'h1, RESP_OKAY, "9.1/11");
        cycles(400);
        read_check(ADDR_CONTROL, 0, RESP_OKAY, "11");
        read_check(ADDR_COUNT + 8 * 22, 0, RESP_OKAY, "11");
        foreach (connection_list[i])
            send(next_segment(stream_of(connection_list[i]), 2));
        drain();

        // Counter write while a clear runs
        axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
        axi_write(ADDR_COUNT + 8 * 22 + 4, 32'hFFFFFFFF, 4'hF, response);
        if (response !== RESP_SLVERR)
            fail("9.2", $sformatf("counter write during a clear: resp %0d, expected SLVERR", response));
        cycles(400);
        read_count_check(22, 1, 32'h0);

        // Clear while both write-back registers hold one connection, idle
        // and then with its segments queued behind the clear
        for (int round = 0; round < 2; round++) begin
            connection_stream stream = stream_of(26);
            for (int i = 0; i < 12; i++) begin
                stream_item item = build_segment(stream, (i % 3 == 2) ? stream.next - 64 : stream.next, '{64});
                if (i % 3 != 2)
                    stream.next += 64;
                if (i % 2)
                    flip_byte(item, 30, 8'h01);
                send(item);
            end
            if (round == 0) begin
                wait_stream();
                axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
                cycles(400);
                read_count_check(26, 0, 32'h0);
                read_count_check(26, 1, 32'h0);
            end else begin
                while (send_queue.size() > 6)
                    @(posedge clk);
                axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
            end
            send(next_segment(stream, 2));
            drain();
            if (round == 0) begin
                read_count_check(26, 0, 32'h0);
                read_count_check(26, 1, 32'h0);
            end
        end

        // Counter reads racing the write-back of a connection in one bank
        begin
            connection_stream held  = stream_of(40);
            connection_stream other = stream_of(44);
            send(next_segment(held, 1));
            send(next_segment(other, 1));
            drain();
            for (int k = 0; k < 24; k++) begin
                stream_item item = build_segment(held, held.next - 64, '{64});
                flip_byte(item, 30, 8'h01);
                send(item);
                drain(70);
                item = build_segment(k % 2 ? other : held, (k % 2 ? other.next : held.next) - 64, '{64});
                flip_byte(item, 30, 8'h01);
                send(item);
                cycles(k);
                axi_read(ADDR_COUNT + 8 * 40 + 4 * (k % 3 == 0), data, response);
                axi_read(ADDR_COUNT + 8 * 44 + 4 * (k % 3 == 1), data, response);
            end
            drain();
        end

        // Core register writes against reads in progress, then a CLEAR
        for (int i = 0; i < 32; i++) begin
            logic [15:0] target;
            logic [1:0]  write_response;
            case (i % 5)
                0: target = ADDR_CONTROL;
                1: target = ADDR_RECORDS;
                2: target = ADDR_COUNT + 8 * connection_list[i % 6] + 4 * (i % 2);
                3: target = ADDR_STATUS;
                4: target = ADDR_SEGMENTS;
            endcase
            fork
                axi_read(i % 4 ? ADDR_COUNT + 8 * connection_list[i % 6] + 4 * (i % 2) : ADDR_RECORDS,
                         data, response, i % 3, (i / 8) % 2);
                axi_write(target, i % 5 ? $urandom : 32'hFFFFFFFE, 4'hF, write_response, i % 3, (i / 3) % 3,
                          (i / 4) % 2);
            join
        end
        for (int i = 0; i < 4; i++) begin
            int clears_before = clears.size();
            fork
                axi_read(ADDR_COUNT + 8 * connection_list[i], data, response, 4);
                axi_write(ADDR_CONTROL, 32'h1, 4'h1, response, i, i % 2);
            join
            cycles(400);
            read_check(ADDR_CONTROL, 32'h0, RESP_OKAY, "11");
            if (clear_state != CLEAR_IDLE || clears.size() != clears_before + 1 || clears[clears.size() - 1].end_edge < 0)
                fail("11", "CLEAR written against a read in progress was not carried out");
            read_count_check(connection_list[i], 0, 32'h0);
        end

        // Core reset in mid-traffic, connections resume
        polling = 1;
        fork
            poll_registers();
        join_none
        fork
            mixed_traffic(2000, connection_list, 8, 5, 5);
            begin
                cycles(700);
                core_reset(8);
            end
        join
        wait_stream();
        wait_sweep();
        polling = 0;
        foreach (connection_list[i])
            send(next_segment(stream_of(connection_list[i]), 2));
        drain();
        foreach (connection_list[i]) begin
            axi_read(ADDR_COUNT + 8 * connection_list[i], data, response);
            axi_read(ADDR_COUNT + 8 * connection_list[i] + 4, data, response);
        end
        axi_read(ADDR_RECORDS, data, response);
        axi_read(ADDR_SEGMENTS, data, response);
    endtask

    // Event queue stop: 64-byte segments, one record each, with evt_ready
    // low. Two records wait in the output buffer and the stop is taken at 96
    // stored records. The stop and s_axis_tready are both registered, so a
    // beat can still be taken two edges after the 98th record would have
    // reached evt_valid on an empty queue.
    task automatic test_event_stop();
        connection_stream stream = stream_of(60);
        int               latency;
        longint           limit;
        int               low_run = 0;

        send_and_wait(next_segment(stream, 1));
        cycles(40);

        // Latency of one record on an empty queue
        log_beats = 1;
        beat_log.delete();
        send(build_segment(stream, stream.next, '{64}));
        stream.next += 64;
        drain(20);
        latency = int'(last_appear_edge - beat_log[beat_log.size() - 1]);

        // Back-to-back segments into a stalled event port
        beat_log.delete();
        ready_mode = READY_LOW;
        cycles(2);
        for (int i = 0; i < 140; i++) begin
            send(build_segment(stream, stream.next, '{64}));
            stream.next += 64;
        end
        while (low_run < 200) begin
            @(posedge clk);
            low_run = (s_axis_tready === 1'b1) ? 0 : low_run + 1;
        end
        log_beats = 0;
        if (beat_log.size() < 2 * 98) begin
            fail("10", $sformatf("event queue stopped the input after %0d beats, before 98 records", beat_log.size()));
        end else begin
            limit = beat_log[2 * 98 - 1] + latency + 2;
            $display("BENCH event queue stop after %0d beats, limit edge %0d", beat_log.size(), limit);
            if (beat_log[beat_log.size() - 1] > limit)
                fail("10", $sformatf("last beat before the event queue stop at edge %0d, limit %0d (%0d beats)",
                                     beat_log[beat_log.size() - 1], limit, beat_log.size()));
        end
        ready_mode = READY_HIGH;
        drain();
    endtask

    // Counter reads against an update queue kept full by errors on four
    // connections of one bank. Every read must complete while the updates
    // go on.
    task automatic test_read_progress();
        int     connection_list[$] = '{8, 12, 16, 20};
        int     read_list[$]       = '{8, 12, 16, 20, 24, 9, 700};
        bit     traffic_running    = 1;
        int     reads_done         = 0;

        foreach (connection_list[c])
            send(next_segment(stream_of(connection_list[c]), 1));
        drain();

        fork
            begin
                for (int i = 0; i < 1600; i++) begin
                    connection_stream stream = stream_of(connection_list[i % 4]);
                    stream_item item = build_segment(stream, stream.next, '{64});
                    stream.next += 64;
                    flip_byte(item, 20 + i % 40, 8'h01);
                    send(item);
                    keep_fed(4);
                end
                wait_stream();
                traffic_running = 0;
            end
            begin
                longint start = cycle;
                while (traffic_running && cycle - start < 1500) begin
                    logic [31:0] data;
                    logic [1:0]  response;
                    int          connection = read_list[reads_done % read_list.size()];
                    axi_read(ADDR_COUNT + 8 * connection + 4 * (reads_done % 2), data, response);
                    if (!traffic_running)
                        fail("8/12", $sformatf("counter read of connection %0d held off until the updates stopped",
                                               connection));
                    reads_done++;
                end
            end
        join
        if (reads_done < 10)
            fail("8/12", $sformatf("only %0d counter reads completed under sustained updates", reads_done));
        $display("BENCH %0d counter reads completed under sustained updates", reads_done);
        drain();
    endtask

    task automatic test_full_queues();
        test_event_stop();
        test_read_progress();
    endtask

    // Clear time: from the later of the CLEAR write's response and the last
    // beat before the clear, to CLEAR reading 0 and s_axis_tready high
    int     clear_cycles_max = 0;
    bit     control_polling  = 0;

    task automatic poll_control();
        logic [31:0] data;
        logic [1:0]  response;
        while (control_polling)
            axi_read(ADDR_CONTROL, data, response);
    endtask

    task automatic timed_clear(string name, int read_connection = -1, int read_delay = 0);
        logic [31:0] data;
        logic [1:0]  response;
        clear_event  event_now;
        int          clears_before = clears.size();
        int          reads_before  = finished_reads.size();
        longint      start;
        longint      elapsed;

        control_polling = 1;
        if (read_connection >= 0) begin
            fork
                axi_read(ADDR_COUNT + 8 * read_connection, data, response, 0, read_delay);
            join_none
        end
        axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
        if (clears.size() != clears_before + 1 || response !== RESP_OKAY) begin
            fail("11", {name, ": CLEAR write not taken"});
            control_polling = 0;
            return;
        end
        event_now = clears[clears.size() - 1];
        fork
            poll_control();
        join_none
        start = cycle;
        while (event_now.end_edge < 0 && cycle - start < 4000)
            @(posedge clk);
        cycles(12);
        control_polling = 0;
        cycles(12);
        if (event_now.end_edge < 0) begin
            fail("11", {name, ": clear did not end"});
            return;
        end

        start   = event_now.response_edge > event_now.last_beat ? event_now.response_edge : event_now.last_beat;
        elapsed = event_now.end_edge - start;
        if (elapsed > clear_cycles_max)
            clear_cycles_max = int'(elapsed);
        if (verbose)
            $display("BENCH clear %s: response %0d, last beat %0d, tready %0d, %0d cycles", name,
                     event_now.response_edge, event_now.last_beat, event_now.end_edge, elapsed);
        if (elapsed > CLEAR_LIMIT)
            fail("11", $sformatf("%s: s_axis_tready high %0d cycles after the clear's start point, limit %0d", name,
                                 elapsed, CLEAR_LIMIT));
        for (int i = reads_before; i < finished_reads.size(); i++) begin
            axi_request request = finished_reads[i];
            if ((request.address & 16'hFFFC) != ADDR_CONTROL || request.dropped || request.response != RESP_OKAY)
                continue;
            if (request.read_data[0] && request.address_edge >= start + CLEAR_LIMIT)
                fail("11", $sformatf("%s: CONTROL.CLEAR reads 1 with AR %0d cycles after the clear's start point",
                                     name, request.address_edge - start));
        end
    endtask

    task automatic test_clear_time();
        int connection_list[$] = '{8, 12, 16, 20};
        foreach (connection_list[c])
            send(next_segment(stream_of(connection_list[c]), 1));
        drain();

        // Idle stream, then a counter read in flight at each offset
        timed_clear("idle");
        for (int delay = 0; delay < 8; delay++)
            timed_clear($sformatf("read %0d", delay), connection_list[delay % 4], delay);

        // Update queue full from errors on four connections of one bank
        for (int round = 0; round < 6; round++) begin
            fork
                for (int i = 0; i < 300; i++) begin
                    connection_stream stream = stream_of(connection_list[i % 4]);
                    stream_item item = build_segment(stream, stream.next, '{64});
                    stream.next += 64;
                    flip_byte(item, 20 + i % 40, 8'h01);
                    send(item);
                    keep_fed(4);
                end
                begin
                    cycles(200 + 7 * round);
                    timed_clear($sformatf("updates %0d", round), round % 2 ? 9 : -1, round);
                end
            join
            drain();
        end

        // A long segment with idle beats, cleared in its middle
        begin
            connection_stream stream = stream_of(301);
            stream_item       item;
            send(next_segment(stream, 1));
            drain();
            item = build_segment(stream, stream.next, '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512});
            stream.next += item.data.size();
            random_gaps(item, 30, 4);
            fork
                send(item);
                begin
                    cycles(60);
                    timed_clear("long segment");
                end
            join
            drain();
        end
        $display("BENCH longest clear %0d cycles, limit %0d", clear_cycles_max, CLEAR_LIMIT);
    endtask

    // ------------------------------------------------------------------------
    // Model case replay
    // ------------------------------------------------------------------------
    // Case files of the protocol models, and whether s_axis_tready must stay
    // high under their traffic (section 10)
    string case_folder             = "tests/cases";
    string model_case_files[3]     = '{"model_init_race.txt", "model_init_overwrite.txt",
                                       "model_counter_overflow.txt"};
    bit    model_case_full_rate[3] = '{1, 1, 0};

    typedef string string_queue_t[$];

    function automatic string_queue_t split_words(string line);
        string_queue_t words;
        string         word = "";
        // The carriage return is given by its code. IEEE 1800 has no "\r"
        // escape (section 5.9.1), so a simulator can read it as the letter r.
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == 8'h0D) begin
                if (word != "")
                    words.push_back(word);
                word = "";
            end else begin
                word = {word, line.substr(i, i)};
            end
        end
        if (word != "")
            words.push_back(word);
        return words;
    endfunction

    // Decimal or 0x hexadecimal, with nothing else in the word
    function automatic bit parse_number(string text, output logic [31:0] value);
        bit hex    = text.len() > 2 && text.substr(0, 1) == "0x";
        int start  = hex ? 2 : 0;
        int digits = text.len() - start;
        value = 0;
        if (digits == 0 || digits > (hex ? 8 : 9))
            return 0;
        for (int i = start; i < text.len(); i++) begin
            byte c = text[i];
            if (c >= "0" && c <= "9")
                value = hex ? {value[27:0], 4'(c - "0")} : value * 10 + 32'(c - "0");
            else if (hex && c >= "a" && c <= "f")
                value = {value[27:0], 4'(c - "a" + 10)};
            else if (hex && c >= "A" && c <= "F")
                value = {value[27:0], 4'(c - "A" + 10)};
            else
                return 0;
        end
        return 1;
    endfunction

    function automatic bit parse_class(string text, output logic [2:0] code);
        case (text)
            "in_order":  code = CLASS_IN_ORDER;
            "gap":       code = CLASS_GAP;
            "duplicate": code = CLASS_DUPLICATE;
            "overlap":   code = CLASS_OVERLAP;
            "first":     code = CLASS_FIRST;
            "none":      code = CLASS_NONE;
            default:     return 0;
        endcase
        return 1;
    endfunction

    // Returns why a line cannot be used, or an empty string
    function automatic string parse_case_line(string_queue_t words, case_step step);
        string       fields[string];
        string       allowed[$];
        string       required[$];
        int          first_field = 1;
        logic [31:0] value;

        step.kind = words[0];
        if (words[0] == "expect") begin
            if (words.size() < 2 || (words[1] != "record" && words[1] != "counters"))
                return "expect takes record or counters";
            step.kind   = words[1];
            first_field = 2;
        end
        for (int i = first_field; i < words.size(); i++) begin
            int equals = -1;
            for (int k = 0; k < words[i].len() && equals < 0; k++)
                if (words[i][k] == "=")
                    equals = k;
            if (equals <= 0 || equals == words[i].len() - 1)
                return {"not a key=value field: ", words[i]};
            if (fields.exists(words[i].substr(0, equals - 1)))
                return {"field given twice: ", words[i]};
            fields[words[i].substr(0, equals - 1)] = words[i].substr(equals + 1, words[i].len() - 1);
        end

        case (step.kind)
            "clear":    ;
            "idle":     required = '{"cycles"};
            "segment":  required = '{"conn", "seq", "bytes", "chunks", "chunk0", "name"};
            "record":   required = '{"class"};
            "counters": required = '{"conn", "gap", "duplicate", "corruption", "stamp"};
            default:    return {"unknown command ", words[0]};
        endcase
        allowed = required;
        if (step.kind == "segment")
            allowed.push_back("offset");
        if (step.kind == "record")
            allowed = '{"class", "name", "conn", "after"};
        foreach (fields[key]) begin
            bit known = 0;
            foreach (allowed[i])
                known |= allowed[i] == key;
            if (!known)
                return {"unknown field ", key};
        end
        foreach (required[i])
            if (!fields.exists(required[i]))
                return {"missing field ", required[i]};

        case (step.kind)
            "idle": begin
                if (!parse_number(fields["cycles"], value) || value > 100000)
                    return "bad cycle count";
                step.cycles = value;
            end
            "segment": begin
                case_segment segment = new();
                segment.name = fields["name"];
                segment.line = step.line;
                if (!parse_number(fields["conn"], value) || value >= CONNECTIONS)
                    return "bad connection";
                segment.connection = value;
                if (!parse_number(fields["seq"], segment.sequence_number))
                    return "bad sequence number";
                if (fields.exists("offset") && !parse_number(fields["offset"], segment.offset))
                    return "bad offset";
                if (!parse_number(fields["bytes"], value) || value < 1 || value > SEGMENT_MAX)
                    return "bad length";
                segment.length = value;
                segment.chunk0 = fields["chunk0"];
                if (fields["chunks"] == "none") begin
                    if (segment.chunk0 != "short" || segment.length >= CHUNK_MIN)
                        return "chunks=none needs chunk0=short and fewer than 64 bytes";
                end else begin
                    string_queue_t parts;
                    logic [31:0]   count, length;
                    int            times_at = -1;
                    for (int k = 0; k < fields["chunks"].len() && times_at < 0; k++)
                        if (fields["chunks"][k] == "x")
                            times_at = k;
                    if (times_at <= 0 ||
                        !parse_number(fields["chunks"].substr(0, times_at - 1), count) ||
                        !parse_number(fields["chunks"].substr(times_at + 1, fields["chunks"].len() - 1), length))
                        return "chunks is not none or COUNTxLENGTH";
                    if (length < CHUNK_MIN || length > CHUNK_MAX || count * length != segment.length)
                        return "chunks do not fill the segment";
                    if (segment.chunk0 != "good")
                        return "chunk0 of framed chunks must be good";
                    segment.chunk_count  = count;
                    segment.chunk_length = length;
                end
                step.segment = segment;
            end
            "record": begin
                if (fields.exists("name") == fields.exists("after"))
                    return "record takes name or after";
                step.name  = fields.exists("name") ? fields["name"] : "";
                step.after = fields.exists("after") ? fields["after"] : "";
                if (fields.exists("conn")) begin
                    if (!parse_number(fields["conn"], value) || value >= CONNECTIONS)
                        return "bad connection";
                    step.connection = value;
                end
                if (!parse_class(fields["class"], step.record_kind))
                    return {"unknown class ", fields["class"]};
            end
            "counters": begin
                string names[4] = '{"gap", "duplicate", "corruption", "stamp"};
                if (!parse_number(fields["conn"], value) || value >= CONNECTIONS)
                    return "bad connection";
                step.connection = value;
                foreach (names[i]) begin
                    if (!parse_number(fields[names[i]], value) || value > 16'hFFFF)
                        return {"bad count ", names[i]};
                    step.counts[i] = value;
                end
            end
            default: ;
        endcase
        return "";
    endfunction

    // A file is parsed whole before any traffic, and a broken file runs nothing
    function automatic bit read_case(string path, ref case_step steps[$]);
        int    file = $fopen(path, "r");
        string line;
        int    line_number = 0;
        bit    good = 1;
        if (file == 0) begin
            fail("model case", $sformatf("%s cannot be opened", path));
            return 0;
        end
        while ($fgets(line, file) > 0) begin
            string_queue_t words = split_words(line);
            case_step      step  = new();
            string         problem;
            line_number++;
            if (words.size() == 0 || words[0][0] == "#")
                continue;
            step.line = line_number;
            problem   = parse_case_line(words, step);
            if (problem != "") begin
                fail("model case", $sformatf("%s:%0d: %s", path, line_number, problem));
                good = 0;
            end else begin
                steps.push_back(step);
            end
        end
        $fclose(file);
        if (good && steps.size() == 0) begin
            fail("model case", $sformatf("%s holds no case", path));
            good = 0;
        end
        foreach (steps[i]) begin
            if (steps[i].kind != "record")
                continue;
            if (case_segment_index(steps, steps[i].name != "" ? steps[i].name : steps[i].after) < 0) begin
                fail("model case", $sformatf("%s:%0d: no segment named %s", path, steps[i].line,
                                             steps[i].name != "" ? steps[i].name : steps[i].after));
                good = 0;
            end
        end
        return good;
    endfunction

    // Index of a named segment among the segment lines, or -1
    function automatic int case_segment_index(case_step steps[$], string name);
        int index = 0;
        foreach (steps[i]) begin
            if (steps[i].kind != "segment")
                continue;
            if (steps[i].segment.name == name)
                return index;
            index++;
        end
        return -1;
    endfunction

    function automatic stream_item case_item(case_segment segment);
        stream_item item = new();
        item.data            = new[segment.length];
        item.connection      = segment.connection;
        item.sequence_number = segment.sequence_number;
        for (int i = 0; i < segment.length; i++)
            item.data[i] = $urandom;
        for (int c = 0; c < segment.chunk_count; c++) begin
            int at = c * segment.chunk_length;
            build_chunk(item.data, at, segment.chunk_length, segment.connection, segment.offset + at,
                        segment.sequence_number + at);
        end
        item.gaps = new[item.beats()];
        return item;
    endfunction

    // Stream idle, records of every accepted segment delivered
    task automatic settle_records();
        longint start = cycle;
        wait_stream();
        while ((partial_beats > 0 || pending.size() > 0 || expected_queue.size() > 0) && cycle - start < 4000) begin
            if (partial_beats == 0)
                predict_all();
            @(posedge clk);
        end
        if (expected_queue.size() > 0)
            fail("7.2", $sformatf("%0d records of a model case not delivered", expected_queue.size()));
    endtask

    function automatic void check_case_records(string name, case_step step, case_segment selected[$]);
        foreach (selected[i]) begin
            case_segment segment = selected[i];
            int          found   = 0;
            foreach (record_pairs[m]) begin
                if (record_pairs[m].segment_index != segment.segment_index)
                    continue;
                found++;
                if (record_pairs[m].expected.kind != step.record_kind)
                    fail("model case", $sformatf("%s:%0d: model gives segment %s class %0d, the case expects %0d",
                                                 name, step.line, segment.name, record_pairs[m].expected.kind,
                                                 step.record_kind));
                if (record_pairs[m].actual.kind != step.record_kind)
                    fail("6.3", $sformatf("%s:%0d: segment %s record %s, expected class %0d", name, step.line,
                                          segment.name, record_text(record_pairs[m].actual), step.record_kind));
            end
            if (found == 0)
                fail("model case", $sformatf("%s:%0d: no record of segment %s", name, step.line, segment.name));
        end
        if (selected.size() == 0)
            fail("model case", $sformatf("%s:%0d: no segment selected", name, step.line));
    endfunction

    task automatic check_case_counters(string name, case_step step);
        logic [31:0] expected_word[2];
        expected_word[0] = {16'(step.counts[COUNT_DUPLICATE]), 16'(step.counts[COUNT_GAP])};
        expected_word[1] = {16'(step.counts[COUNT_STAMP]), 16'(step.counts[COUNT_CORRUPTION])};
        for (int upper = 0; upper < 2; upper++) begin
            logic [31:0] data;
            logic [1:0]  response;
            if (model.count_word(step.connection, upper) != expected_word[upper])
                fail("model case", $sformatf("%s:%0d: model gives COUNT%0d(%0d) %08h, the case expects %08h", name,
                                             step.line, upper, step.connection,
                                             model.count_word(step.connection, upper), expected_word[upper]));
            axi_read(ADDR_COUNT + 8 * step.connection + 4 * upper, data, response);
            if (response !== RESP_OKAY || data !== expected_word[upper])
                fail("8", $sformatf("%s:%0d: COUNT%0d(%0d) reads %08h resp %0d, expected %08h", name, step.line,
                                    upper, step.connection, data, response, expected_word[upper]));
        end
    endtask

    task automatic replay_case(string file_name, bit full_rate);
        string       path = {case_folder, "/", file_name};
        case_step    steps[$];
        case_segment sent[$];
        int          base;
        int          idle = 0;
        logic [1:0]  response;

        if (!read_case(path, steps))
            return;
        drain();
        base               = segments.size();
        keep_pairs         = 1;
        case_offered       = 0;
        case_stalled       = 0;
        case_stall_run     = 0;
        case_longest_stall = 0;
        record_pairs.delete();

        foreach (steps[i]) begin
            case_step step = steps[i];
            case (step.kind)
                "clear": begin
                    logic [31:0] data;
                    longint      start;
                    wait_stream();
                    cycles(idle);
                    idle = 0;
                    axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
                    if (response !== RESP_OKAY)
                        fail("9.2", $sformatf("%s:%0d: CLEAR write resp %0d", file_name, step.line, response));
                    start = cycle;
                    do
                        axi_read(ADDR_CONTROL, data, response);
                    while (data[0] && cycle - start < 4000);
                    if (data[0])
                        fail("11", $sformatf("%s:%0d: CONTROL.CLEAR still 1 after 4000 cycles", file_name, step.line));
                end
                "idle": idle += step.cycles;
                "segment": begin
                    stream_item item = case_item(step.segment);
                    item.gaps[0] = idle;
                    idle = 0;
                    step.segment.segment_index = base + sent.size();
                    sent.push_back(step.segment);
                    case_watch       = 1;
                    expect_full_rate = full_rate;
                    send(item);
                end
                "record", "counters": begin
                    case_segment selected[$];
                    wait_stream();
                    case_watch       = 0;
                    expect_full_rate = 0;
                    cycles((step.kind == "counters" && idle < 64) ? 64 : idle);
                    idle = 0;
                    settle_records();
                    if (step.kind == "counters") begin
                        check_case_counters(file_name, step);
                    end else begin
                        int from = case_segment_index(steps, step.name != "" ? step.name : step.after);
                        foreach (sent[k])
                            if ((step.name != "" ? k == from : k > from) &&
                                (step.connection < 0 || sent[k].connection == step.connection))
                                selected.push_back(sent[k]);
                        check_case_records(file_name, step, selected);
                    end
                end
            endcase
        end
        wait_stream();
        case_watch       = 0;
        expect_full_rate = 0;
        settle_records();

        // Each segment accepted as sent, with all its records
        foreach (sent[k]) begin
            segment_log entry = sent[k].segment_index < segments.size() ? segments[sent[k].segment_index] : null;
            int         found = 0;
            foreach (record_pairs[m])
                found += record_pairs[m].segment_index == sent[k].segment_index;
            if (entry == null || entry.connection != sent[k].connection || entry.discarded || !entry.complete)
                fail("model case", $sformatf("%s:%0d: segment %s not accepted as sent", file_name, sent[k].line,
                                             sent[k].name));
            else if (entry.records == 0 || found != entry.records)
                fail("7.2", $sformatf("%s:%0d: segment %s gave %0d of %0d records", file_name, sent[k].line,
                                      sent[k].name, found, entry.records));
        end
        $display("BENCH case %s: %0d segments, s_axis_tready low in %0d of %0d offered cycles, longest %0d",
                 file_name, sent.size(), case_stalled, case_offered, case_longest_stall);

        // A throttled case may hold the stream only while the counter queue
        // drains (Design plan, section 6). The first 14 one-beat segments
        // fill the queue and the pipeline, and each later one waits for a
        // missed update, which frees an entry every three cycles. 16 cycles
        // are allowed for the beats that pass the stop.
        if (!full_rate) begin
            int allowed = (sent.size() > 14 ? 14 + 3 * (sent.size() - 14) : sent.size()) + 16;
            if (case_longest_stall > 16 || case_offered > allowed)
                fail("10", $sformatf("%s: %0d segments took %0d offered cycles (at most %0d), longest stall %0d",
                                     file_name, sent.size(), case_offered, allowed, case_longest_stall));
        end
        keep_pairs = 0;
        record_pairs.delete();
    endtask

    // Stream-order and pipeline corner cases
    task automatic test_model_cases();
        connection_stream a = stream_of(32);
        connection_stream b = stream_of(36);
        connection_stream c = stream_of(33);
        logic [31:0]      data;
        logic [1:0]       response;

        send(next_segment(a, 1));
        send(next_segment(b, 1));
        send(next_segment(c, 1));
        wait_stream();
        cycles(40);

        // Chains on one connection, each segment depending on the last
        repeat (40) begin
            send(build_segment(a, a.next + 64, '{64}));
            send(build_segment(a, a.next, '{64}));
            send(build_segment(a, a.next + 128, '{64}));
            send(build_segment(a, a.next - 64, '{64}));
            a.next += 192;
        end

        // Same bank, alternating with a repeating connection
        repeat (60) begin
            send(build_segment(a, a.next, '{64}));
            a.next += 64;
            send(build_segment(b, b.next - 64 * $urandom_range(1), '{64}));
            b.next += 64;
            send(build_segment(c, c.next, '{64}));
            c.next += 64;
            keep_fed(4);
        end

        // Counter write-back of one connection, read in between
        fork
            repeat (80) begin
                stream_item item = build_segment(b, b.next - 64, '{64});
                flip_byte(item, 30, 8'h01);
                send(item);
                keep_fed(4);
            end
            repeat (20) begin
                axi_read(ADDR_COUNT + 8 * 36, data, response);
                axi_read(ADDR_COUNT + 8 * 36 + 4, data, response);
            end
        join
        wait_stream();
        send(build_segment(a, a.next, '{64}));
        a.next += 64;
        drain();
        axi_read(ADDR_COUNT + 8 * 36, data, response);
        axi_read(ADDR_COUNT + 8 * 36 + 4, data, response);

        // Initialization, then a clear before the next segment
        begin
            connection_stream fresh = stream_of(900);
            send(next_segment(fresh, 1));
            wait_stream();
            axi_write(ADDR_CONTROL, 1, 1, response);
            cycles(400);
            send(next_segment(fresh, 1));
            send(next_segment(fresh, 1));
            drain();
        end

        // Short segment first, then the segment that initializes
        begin
            connection_stream fresh = stream_of(901);
            stream_item item = build_segment(fresh, 0, '{}, 40, 0);
            send(item);
            fresh.next = 40;
            send(next_segment(fresh, 2));
            wait_stream();
            cycles(40);
            send(next_segment(fresh, 2));
            drain();
        end

        // Cases of the protocol models, each after a clear
        foreach (model_case_files[i])
            replay_case(model_case_files[i], model_case_full_rate[i]);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    task automatic final_checks();
        foreach (used_connection[n]) begin
            logic [31:0] data;
            logic [1:0]  response;
            if (!used_connection[n])
                continue;
            axi_read(ADDR_COUNT + 8 * n, data, response);
            axi_read(ADDR_COUNT + 8 * n + 4, data, response);
        end
        for (int i = 0; i < 4; i++) begin
            logic [31:0] data;
            logic [1:0]  response;
            int          n = $urandom_range(CONNECTIONS - 1);
            axi_read(ADDR_COUNT + 8 * n, data, response);
        end
        begin
            logic [31:0] data;
            logic [1:0]  response;
            axi_read(ADDR_RECORDS, data, response);
            axi_read(ADDR_SEGMENTS, data, response);
            axi_read(ADDR_STATUS, data, response);
        end
        cycles(20);
        predict_all();

        if (expected_queue.size() > 0)
            fail("7.2", $sformatf("%0d expected records never delivered, first %s", expected_queue.size(),
                                  record_text(expected_queue[0].record)));
        if (actual_queue.size() > 0)
            fail("7.2", $sformatf("%0d records delivered beyond the expected ones, first %s", actual_queue.size(),
                                  record_text(actual_queue[0].record)));
        foreach (finished_reads[i])
            check_read(finished_reads[i]);
        foreach (finished_writes[i])
            check_write(finished_writes[i]);
        if (records_checked == 0)
            fail("7.2", "no record was checked");
        if (counters_checked == 0)
            fail("8", "no counter read was checked");
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case_folder=%s", case_folder));
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        max_cycles = 400000;
        foreach (used_connection[n])
            used_connection[n] = 0;
        ready_low_before = -1000;
        $display("BENCH test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

        check_model();
        start_up();
        case (test_name)
            "workload":     test_workload();
            "boundaries":   test_boundaries();
            "long":         test_long();
            "ordering":     test_ordering();
            "corruption":   test_corruption();
            "framing":      test_framing();
            "backpressure": test_backpressure();
            "resets":       test_resets();
            "registers":    test_registers();
            "model_cases":  test_model_cases();
            "full_queues":  test_full_queues();
            "clear_time":   test_clear_time();
            default:        fail("bench", {"unknown test ", test_name});
        endcase
        drain();
        final_checks();

        finished = 1;
        $display("FIGURE verdict_latency_cycles %0d", latency_max);
        $display("BENCH %0d records checked, %0d uncontended, %0d reads (%0d counter values), %0d writes, %0d cycles",
                 records_checked, latency_count, finished_reads.size(), counters_checked, finished_writes.size(), cycle);
        if (latency_count == 0)
            fail("7.2", "no uncontended record to measure");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
