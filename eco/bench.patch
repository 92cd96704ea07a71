Release 1.1 testbench: the scoreboard follows FILTER.ENABLE, and the runs
filter_toggle, filter_stall and filter_registers are added.

Release 1.0 checks changed by this patch:
- The registers run no longer probes 0x0014 and 0x0016 as unmapped, because
  FILTER is mapped at 0x0014 and address bits 1:0 are ignored.
- Reads and writes of 0x0014 are judged as a mapped core register, and a
  FILTER read is checked against the writes before and around it.
- A record that ENABLE drops is no longer expected on the event port. In a
  run with no FILTER write every record is still expected, as in 1.0.
- A one-beat segment taken at the edge where a clear ends now counts in the
  counter epoch after the clear. The 1.0 bench put it in the epoch before,
  which no 1.0 run reached. The filter_toggle run sends such segments and
  failed a counter read on it.

diff -ru a/tb/payload_verifier_tb.sv b/tb/payload_verifier_tb.sv
--- a/tb/payload_verifier_tb.sv	2026-12-24 22:06:13.542400692 +0000
+++ b/tb/payload_verifier_tb.sv	2026-12-24 22:49:17.480979244 +0000
@@ -236,6 +236,17 @@
     bit             keep_pairs                    = 0;
     record_match    record_pairs[$];
 
+    // Record filter. Counts run from the last core reset.
+    axi_request     filter_writes[$];
+    filter_outcome  filter_log[$];
+    int             records_sent       = 0;
+    int             records_dropped    = 0;
+    int             dropped_total      = 0;
+    int             dropped_since_sent = 0;
+    bit             number_known       = 0;
+    logic [15:0]    last_sent_number   = 0;
+    longint         event_quiet        = 0;
+
     // Acceptance edges of beats and records
     longint         last_beat_edge   = -1;
     longint         last_appear_edge = -1;
@@ -248,6 +259,124 @@
     logic [41:0]    first_tuser   = '0;
     int             partial_beats = 0;
 
+    // ------------------------------------------------------------------------
+    // Record filter
+    // ------------------------------------------------------------------------
+    function automatic longint reset_fall_before(longint at_edge);
+        for (int i = resets.size() - 1; i >= 0; i--)
+            if (resets[i].fall_cycle < at_edge)
+                return resets[i].fall_cycle;
+        return -1;
+    endfunction
+
+    function automatic longint later_edge(longint a, longint b);
+        return a > b ? a : b;
+    endfunction
+
+    // A FILTER write counts once both handshakes are done. One refused with
+    // SLVERR or with wstrb[0] low changes nothing. One cut by an AXI reset
+    // has no response edge and may or may not have been carried out.
+    function automatic bit filter_write_counts(axi_request write, longint fall);
+        if (!write.strobe[0] || later_edge(write.address_edge, write.data_edge) <= fall)
+            return 0;
+        return !(write.done && !write.dropped && write.response != RESP_OKAY);
+    endfunction
+
+    function automatic longint filter_response_edge(axi_request write);
+        return (write.done && !write.dropped) ? write.done_edge : 64'h7FFFFFFFFFFFFFFF;
+    endfunction
+
+    // ENABLE values that may apply to a record whose last beat was accepted
+    // at the given edge, bit 0 standing for 0 and bit 1 for 1
+    function automatic bit [1:0] filter_choices(longint last_beat);
+        longint   fall    = reset_fall_before(last_beat);
+        bit [1:0] choices = 2'b01;
+        foreach (filter_writes[i]) begin
+            axi_request write = filter_writes[i];
+            bit [1:0]   value = write.data[0] ? 2'b10 : 2'b01;
+            if (!filter_write_counts(write, fall))
+                continue;
+            if (last_beat <= later_edge(write.address_edge, write.data_edge) - FILTER_OLD_BOUND)
+                break;
+            if (last_beat >= filter_response_edge(write))
+                choices = value;
+            else
+                choices |= value;
+        end
+        return choices;
+    endfunction
+
+    // 0 sent, 1 dropped, 2 either. Until the old-value bound has passed, a
+    // write not yet taken can still reach the record, so either is allowed
+    // and the port decides.
+    function automatic int filter_decision(expected_record item);
+        bit [1:0] choices;
+        if (filter_writes.size() == 0 || !record_dropped(item.record, 1))
+            return 0;
+        choices = filter_choices(item.last_beat_edge);
+        if (cycle <= item.last_beat_edge + FILTER_OLD_BOUND)
+            choices = 2'b11;
+        return choices == 2'b10 ? 1 : (choices == 2'b11 ? 2 : 0);
+    endfunction
+
+    // Values a FILTER read may return: every write whose B handshake came
+    // before AR has landed, and one that overlaps the read may have
+    function automatic bit [1:0] filter_read_choices(axi_request request);
+        longint   fall    = reset_fall_before(request.address_edge);
+        bit [1:0] choices = 2'b01;
+        foreach (filter_writes[i]) begin
+            axi_request write = filter_writes[i];
+            bit [1:0]   value = write.data[0] ? 2'b10 : 2'b01;
+            if (!filter_write_counts(write, fall))
+                continue;
+            if ((write.address_edge < write.data_edge ? write.address_edge : write.data_edge) > request.done_edge)
+                break;
+            if (filter_response_edge(write) < request.address_edge)
+                choices = value;
+            else
+                choices |= value;
+        end
+        return choices;
+    endfunction
+
+    function automatic void drop_expected();
+        expected_record item    = expected_queue.pop_front();
+        filter_outcome  outcome = new();
+        outcome.record         = item.record;
+        outcome.last_beat_edge = item.last_beat_edge;
+        outcome.sent           = 0;
+        filter_log.push_back(outcome);
+        records_dropped++;
+        dropped_total++;
+        dropped_since_sent++;
+        if (verbose)
+            $display("BENCH dropped %s", record_text(item.record));
+    endfunction
+
+    // A record that may be dropped is taken as dropped once the event port
+    // has been empty with evt_ready high, and the record's last beat accepted,
+    // for well over the latency bound. Had it been sent, it would be out.
+    localparam int FILTER_SETTLE = 40;
+
+    function automatic void settle_filter();
+        if (filter_writes.size() == 0 || flush_pending || core_in_reset || actual_queue.size() > 0 ||
+            event_quiet < FILTER_SETTLE)
+            return;
+        forever begin
+            if (expected_queue.size() == 0) begin
+                if (pending.size() == 0)
+                    break;
+                if (!pending[0].is_clear && pending[0].edges[pending[0].edges.size() - 1] + FILTER_SETTLE > cycle)
+                    break;
+                predict_next();
+                continue;
+            end
+            if (expected_queue[0].last_beat_edge + FILTER_SETTLE > cycle || filter_decision(expected_queue[0]) == 0)
+                break;
+            drop_expected();
+        end
+    endfunction
+
     // Segments wait here until their records are due, behind any clear
     // marker that was queued before them.
     function automatic void complete_segment(logic [7:0] data[], logic [9:0] connection,
@@ -259,7 +388,9 @@
         entry.edges           = edges;
         entry.complete        = complete;
         entry.reset_index     = resets.size() - (flush_pending ? 2 : 1);
-        entry.epoch_index     = epochs.size() - 1;
+        // A one-beat segment taken at the edge where a clear ends completes
+        // before the clear monitor opens the new count epoch
+        entry.epoch_index     = epochs.size() - (clear_state == CLEAR_RUNNING ? 0 : 1);
         pending.push_back(entry);
         compare_records();
     endfunction
@@ -339,17 +470,43 @@
             string          text;
             int             latency;
             bit             contended;
+            int             decision;
 
             if (expected_queue.size() == 0 && actual_queue.size() > 0 && pending.size() > 0) begin
                 predict_next();
                 continue;
             end
-            if (expected_queue.size() == 0 || actual_queue.size() == 0)
+            if (expected_queue.size() == 0)
+                break;
+
+            // A record that may be dropped and whose number is not next on
+            // the port was dropped
+            decision = filter_decision(expected_queue[0]);
+            if (decision == 1 || (decision == 2 && actual_queue.size() > 0 &&
+                                  actual_queue[0].record.number != expected_queue[0].record.number)) begin
+                drop_expected();
+                continue;
+            end
+            if (actual_queue.size() == 0)
                 break;
             item   = expected_queue.pop_front();
             actual = actual_queue.pop_front();
             text   = record_diff(item.record, actual.record);
             records_checked++;
+            records_sent++;
+            if (filter_writes.size() > 0) begin
+                filter_outcome outcome = new();
+                outcome.record         = item.record;
+                outcome.last_beat_edge = item.last_beat_edge;
+                outcome.sent           = 1;
+                filter_log.push_back(outcome);
+                if (number_known && actual.record.number != 16'(last_sent_number + 1 + dropped_since_sent))
+                    fail("7.3", $sformatf("record number %0d after %0d with %0d records dropped between",
+                                          actual.record.number, last_sent_number, dropped_since_sent));
+            end
+            number_known       = 1;
+            last_sent_number   = actual.record.number;
+            dropped_since_sent = 0;
             if (keep_pairs) begin
                 record_match pair = new();
                 pair.segment_index = item.segment_index;
@@ -517,6 +674,10 @@
             end
             expected_queue.delete();
             model.core_reset();
+            records_sent       = 0;
+            records_dropped    = 0;
+            dropped_since_sent = 0;
+            number_known       = 0;
             held_stall         = 0;
             presenting_record  = 0;
             previous_contended = 0;
@@ -810,6 +971,8 @@
         if (write_now != null && write_address_done && write_data_done) begin
             if (!write_now.accepted) begin
                 write_now.accepted = 1;
+                if ((write_now.address & 16'hFFFC) == ADDR_FILTER)
+                    filter_writes.push_back(write_now);
                 if ((write_now.address & 16'hFFFC) == ADDR_CONTROL && write_now.strobe[0] && write_now.data[0])
                     write_now.clear = request_clear(write_now.address_edge > write_now.data_edge ?
                                                     write_now.address_edge : write_now.data_edge);
@@ -827,6 +990,8 @@
                     write_now.response  = s_axil_bresp;
                     write_now.done_edge = at_edge;
                     write_now.done      = 1;
+                    if ((write_now.address & 16'hFFFC) == ADDR_FILTER && s_axil_bresp == RESP_OKAY)
+                        model.write_filter(write_now.data, write_now.strobe);
                     if (write_now.clear != null) begin
                         write_now.clear.response_edge = at_edge;
                         if (s_axil_bresp != RESP_OKAY && clear_state == CLEAR_PENDING &&
@@ -926,6 +1091,8 @@
             end
             if (!evt_ready)
                 ready_low_before = cycle;
+            event_quiet = (evt_valid !== 1'b1 && evt_ready) ? event_quiet + 1 : 0;
+            settle_filter();
             monitor_clear();
             if (!axil_edge)
                 monitor_axi();
@@ -1030,7 +1197,7 @@
         logic [15:0] address = request.address & 16'hFFFC;
         int          phase   = core_phase(request);
         bit          counter = address >= ADDR_COUNT && address < ADDR_COUNT_END;
-        bit          mapped  = address <= ADDR_SEGMENTS || counter;
+        bit          mapped  = address <= ADDR_SEGMENTS || address == ADDR_FILTER || counter;
         string       name    = $sformatf("read of %04h", request.address);
 
         if (request.dropped)
@@ -1087,6 +1254,14 @@
             end
             ADDR_RECORDS:  check_totals(request, 1);
             ADDR_SEGMENTS: check_totals(request, 0);
+            ADDR_FILTER: begin
+                bit [1:0] choices = filter_read_choices(request);
+                if (request.read_data[31:1] != 0)
+                    fail("9.1", $sformatf("%s: unused bits set, %08h", name, request.read_data));
+                else if (!choices[request.read_data[0]])
+                    fail("7.3/9.1", $sformatf("%s: ENABLE reads %0d, expected %0d (AR at %0d)", name,
+                                              request.read_data[0], choices[1], request.address_edge));
+            end
             default: ;
         endcase
     endfunction
@@ -1130,7 +1305,7 @@
     function automatic void check_write(axi_request request);
         logic [15:0] address = request.address & 16'hFFFC;
         bit          counter = address >= ADDR_COUNT && address < ADDR_COUNT_END;
-        bit          mapped  = address <= ADDR_SEGMENTS || counter;
+        bit          mapped  = address <= ADDR_SEGMENTS || address == ADDR_FILTER || counter;
         int          phase   = core_phase(request);
         if (request.dropped)
             return;
@@ -1234,7 +1409,8 @@
     endtask
 
     // Background register polling
-    bit            polling = 0;
+    bit            polling     = 0;
+    bit            poll_filter = 0;
     int            poll_connections[$];
 
     task automatic poll_registers();
@@ -1253,6 +1429,8 @@
                 address = ADDR_SEGMENTS;
             else
                 address = ADDR_ID;
+            if (poll_filter && $urandom_range(3) == 0)
+                address = ADDR_FILTER;
             axi_read(address, data, response, $urandom_range(3) == 0 ? $urandom_range(4) : 0);
         end
     endtask
@@ -2428,8 +2606,8 @@
         logic [31:0] data;
         logic [1:0]  response;
         int          connection_list[$] = '{20, 21, 22, 23, 24, 25};
-        logic [15:0] unmapped[$]        = '{16'h0014, 16'h0018, 16'h0020, 16'h0100, 16'h0FFC, 16'h3000,
-                                    16'h3004, 16'h7FF8, 16'h8000, 16'hFFFC, 16'h0016, 16'h3002};
+        logic [15:0] unmapped[$]        = '{16'h0018, 16'h0020, 16'h0100, 16'h0FFC, 16'h3000,
+                                    16'h3004, 16'h7FF8, 16'h8000, 16'hFFFC, 16'h3002};
 
         // Map after a quiet start
         read_check(ADDR_ID, ID_VALUE, RESP_OKAY, "9.1");
@@ -3370,6 +3548,585 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Record filter runs
+    // ------------------------------------------------------------------------
+    // Every send and drop judged again once every write's response is known
+    function automatic void check_filter_log();
+        int wrong = 0;
+        foreach (filter_log[i]) begin
+            filter_outcome outcome = filter_log[i];
+            bit [1:0]      choices = filter_choices(outcome.last_beat_edge);
+            bit            may_drop = record_dropped(outcome.record, 1) && choices[1];
+            bit            may_send = !record_dropped(outcome.record, 1) || choices[0];
+            if ((outcome.sent && may_send) || (!outcome.sent && may_drop))
+                continue;
+            if (wrong++ < 10)
+                fail("7.3", $sformatf("record %s %s, last beat at edge %0d", record_text(outcome.record),
+                                      outcome.sent ? "sent with ENABLE 1" : "dropped", outcome.last_beat_edge));
+        end
+        if (wrong > 10)
+            fail("7.3", $sformatf("%0d records in all sent or dropped against ENABLE", wrong));
+    endfunction
+
+    task automatic write_filter(logic [31:0] data, logic [3:0] strobe = 4'h1, logic [1:0] expected = RESP_OKAY,
+                                string section = "7.3/9.2");
+        logic [1:0] response;
+        axi_write(ADDR_FILTER, data, strobe, response);
+        if (response !== expected)
+            fail(section, $sformatf("FILTER write of %08h strobe %b: resp %0d, expected %0d", data, strobe,
+                                    response, expected));
+    endtask
+
+    // RECORDS once the stream has settled: every record built since the core
+    // reset, sent or dropped
+    task automatic check_record_totals();
+        logic [31:0] data;
+        logic [1:0]  response;
+        drain();
+        axi_read(ADDR_RECORDS, data, response);
+        if (response !== RESP_OKAY || data !== 32'(records_sent + records_dropped))
+            fail("7.3/9.1", $sformatf("RECORDS reads %0d resp %0d, %0d records sent and %0d dropped", data,
+                                      response, records_sent, records_dropped));
+    endtask
+
+    task automatic check_counters(int connection_list[$]);
+        predict_all();
+        foreach (connection_list[i])
+            for (int upper = 0; upper < 2; upper++)
+                read_count_check(connection_list[i], upper, model.count_word(connection_list[i], upper));
+    endtask
+
+    // Recomputes the CRC of a chunk after a stamp or pattern change, so that
+    // the change gives one flag only
+    function automatic void fix_crc(stream_item item, int at, int length);
+        logic [7:0]  data[] = item.data;
+        logic [31:0] crc;
+        crc = chunk_crc(data, at, length);
+        put_word(item.data, at + 12, crc);
+    endfunction
+
+    function automatic int sum_of(int lengths[$]);
+        int total = 0;
+        foreach (lengths[i])
+            total += lengths[i];
+        return total;
+    endfunction
+
+    // Short chunks, so that record ends come every few cycles, and a long
+    // one now and then
+    function automatic int_queue_t dense_lengths(int max_chunks);
+        int_queue_t lengths;
+        repeat ($urandom_range(max_chunks, 1))
+            lengths.push_back($urandom_range(4) ? $urandom_range(160, CHUNK_MIN) : $urandom_range(CHUNK_MAX, CHUNK_MIN));
+        return lengths;
+    endfunction
+
+    // One segment whose chunk at the given index carries exactly one flag:
+    // MAGIC, LENGTH, FIT, SHORT, CONN, SEQ, OFFSET, CRC or PATTERN
+    function automatic stream_item flagged_segment(connection_stream stream, int flag);
+        int_queue_t lengths = dense_lengths(4);
+        int         victim  = $urandom_range(lengths.size() - 1);
+        int         at      = 0;
+        stream_item item;
+
+        for (int c = 0; c < victim; c++)
+            at += lengths[c];
+        case (flag)
+            2: begin
+                item = build_segment(stream, stream.next, lengths, $urandom_range(1) ? $urandom_range(15, 1) :
+                                     16 + $urandom_range(200), 1);
+                stream.next += item.data.size();
+                return item;
+            end
+            3: return build_segment(stream, stream.next, '{}, $urandom_range(CHUNK_MIN - 1, 1), $urandom_range(1));
+            default: ;
+        endcase
+        item = build_segment(stream, stream.next, lengths);
+        stream.next += item.data.size();
+        case (flag)
+            0: flip_byte(item, at + 3, 8'(1 << $urandom_range(7)));
+            1: put_length(item, at, $urandom_range(1) ? $urandom_range(CHUNK_MIN - 1) : 513 + $urandom_range(510));
+            4: begin
+                flip_byte(item, at, 8'(1 << $urandom_range(7)));
+                fix_crc(item, at, lengths[victim]);
+            end
+            5: begin
+                flip_byte(item, at + 8 + $urandom_range(3), 8'(1 << $urandom_range(7)));
+                fix_crc(item, at, lengths[victim]);
+            end
+            6: begin
+                flip_byte(item, at + 4 + $urandom_range(3), 8'(1 << $urandom_range(7)));
+                fix_crc(item, at, lengths[victim]);
+            end
+            7: flip_byte(item, at + 12 + $urandom_range(3), 8'(1 << $urandom_range(7)));
+            8: begin
+                flip_byte(item, at + STAMP_BYTES + $urandom_range(lengths[victim] - STAMP_BYTES - 1),
+                          8'(1 << $urandom_range(7)));
+                fix_crc(item, at, lengths[victim]);
+            end
+        endcase
+        return item;
+    endfunction
+
+    // Mostly clean in-order segments, with flags, ordering events, unframed
+    // remainders and short segments mixed in
+    task automatic filter_traffic(int beats, int connection_list[$], int clean_percent = 60);
+        int sent = 0;
+        while (sent < beats) begin
+            int               connection = connection_list[$urandom_range(connection_list.size() - 1)];
+            connection_stream stream     = stream_of(connection);
+            int               pick       = $urandom_range(99);
+            int_queue_t       lengths    = dense_lengths(5);
+            int               total      = sum_of(lengths);
+            stream_item       item;
+
+            if (pick < clean_percent || !stream.started) begin
+                item = build_segment(stream, stream.next, lengths);
+                stream.next += total;
+                stream.started = 1;
+            end else if (pick < clean_percent + 20) begin
+                item = flagged_segment(stream, $urandom_range(8));
+            end else begin
+                case ($urandom_range(3))
+                    0: begin
+                        int skip = 64 * $urandom_range(1, 20);
+                        if (!stream.hole_pending) begin
+                            stream.hole_pending = 1;
+                            stream.hole_start   = stream.next;
+                            stream.hole_length  = skip;
+                        end
+                        item = build_segment(stream, stream.next + skip, lengths);
+                        stream.next += skip + total;
+                    end
+                    1: begin
+                        if (stream.hole_pending) begin
+                            item = build_segment(stream, stream.hole_start, split_length(stream.hole_length));
+                            stream.hole_pending = 0;
+                        end else begin
+                            item = build_segment(stream, stream.next - total, lengths);
+                        end
+                    end
+                    2: item = build_segment(stream, stream.next - $urandom_range(total + 600, 1), lengths);
+                    3: item = build_segment(stream, stream.next - total - $urandom_range(2000), lengths);
+                endcase
+            end
+            if ($urandom_range(9) == 0)
+                random_gaps(item, 10, 4);
+            sent += item.beats();
+            keep_fed(4);
+            send(item);
+        end
+    endtask
+
+    // Clean in-order segments framed to their end, on connections already seen
+    task automatic clean_traffic(int beats, int connection_list[$], int max_chunks = 6);
+        int sent = 0;
+        while (sent < beats) begin
+            connection_stream stream = stream_of(connection_list[$urandom_range(connection_list.size() - 1)]);
+            stream_item       item   = build_segment(stream, stream.next, dense_lengths(max_chunks));
+            stream.next += item.data.size();
+            sent += item.beats();
+            keep_fed(4);
+            send(item);
+        end
+    endtask
+
+    // ENABLE toggled every few segments, a clear now and then, at random
+    // AW, W and B timing
+    bit filter_toggling = 0;
+
+    task automatic toggle_filter();
+        logic [1:0] response;
+        int         writes = 0;
+        while (filter_toggling) begin
+            int pick = $urandom_range(99);
+            cycles($urandom_range(4) ? $urandom_range(60, 8) : $urandom_range(3));
+            if (!filter_toggling)
+                break;
+            writes++;
+            if (writes % 40 == 0) begin
+                axi_write(ADDR_CONTROL, 32'h1, 4'h1, response, $urandom_range(2), $urandom_range(2));
+                continue;
+            end
+            if (pick < 80)
+                axi_write(ADDR_FILTER, ($urandom & 32'hFFFFFFFE) | 32'(!model.filter_enable), 4'h1 | 4'($urandom),
+                          response, $urandom_range(3), $urandom_range(3), $urandom_range(3));
+            else if (pick < 90)
+                axi_write(ADDR_FILTER, ($urandom & 32'hFFFFFFFE) | 32'(model.filter_enable), 4'hF, response,
+                          $urandom_range(3), $urandom_range(3), $urandom_range(3));
+            else
+                axi_write(ADDR_FILTER, $urandom, 4'hE & 4'($urandom), response, $urandom_range(3),
+                          $urandom_range(3), $urandom_range(3));
+        end
+    endtask
+
+    // Clean records of each last-beat edge around each change of ENABLE:
+    // B handshake minus one, at and plus one, and the old-value bound minus
+    // one, at and plus one
+    task automatic check_filter_edges();
+        string names[6] = '{"B - 1", "B", "B + 1", "bound - 1", "bound", "bound + 1"};
+        int    hits[6]  = '{default: 0};
+        bit    value    = 0;
+        int    changes  = 0;
+        foreach (filter_writes[w]) begin
+            axi_request write = filter_writes[w];
+            longint     bound, response;
+            if (!filter_write_counts(write, -1) || write.dropped || write.data[0] == value)
+                continue;
+            value    = write.data[0];
+            changes++;
+            bound    = later_edge(write.address_edge, write.data_edge) - FILTER_OLD_BOUND;
+            response = write.done_edge;
+            foreach (filter_log[r]) begin
+                longint edge_now = filter_log[r].last_beat_edge;
+                if (!record_clean(filter_log[r].record) || edge_now < bound - 1 || edge_now > response + 1)
+                    continue;
+                if (edge_now >= response - 1)
+                    hits[edge_now - response + 1]++;
+                if (edge_now <= bound + 1)
+                    hits[3 + edge_now - bound + 1]++;
+            end
+        end
+        $display("BENCH %0d changes of ENABLE; clean records at B - 1, B, B + 1: %0d %0d %0d; at the bound - 1, bound, + 1: %0d %0d %0d",
+                 changes, hits[0], hits[1], hits[2], hits[3], hits[4], hits[5]);
+        foreach (hits[i])
+            if (hits[i] < 4)
+                fail("7.3", $sformatf("bench coverage: %0d clean records with their last beat at %s", hits[i], names[i]));
+    endtask
+
+    // Every flag and class among the records judged while ENABLE toggled
+    function automatic void check_filter_mix();
+        string names[14] = '{"MAGIC", "LENGTH", "FIT", "SHORT", "CONN", "SEQ", "OFFSET", "CRC", "PATTERN",
+                             "in order", "gap", "duplicate", "overlap", "first"};
+        int    seen[15]  = '{default: 0};
+        foreach (filter_log[i]) begin
+            record_t record = filter_log[i].record;
+            bit      flags[9] = '{record.err_magic, record.err_length, record.err_fit, record.err_short,
+                                  record.err_conn, record.err_seq, record.err_offset, record.err_crc,
+                                  record.err_pattern};
+            int      count = 0;
+            foreach (flags[f])
+                count += flags[f];
+            foreach (flags[f])
+                seen[f] += flags[f] && count == 1;
+            if (record.kind <= CLASS_FIRST)
+                seen[9 + record.kind]++;
+            else
+                seen[14]++;
+        end
+        foreach (names[i]) begin
+            if (seen[i] == 0 && i < 9)
+                fail("7.3", $sformatf("bench coverage: no record with the only flag %s while ENABLE toggled", names[i]));
+            else if (seen[i] == 0)
+                fail("7.3", $sformatf("bench coverage: no record of class %s while ENABLE toggled", names[i]));
+        end
+        if (seen[14] == 0)
+            fail("7.3", "bench coverage: no record of class 7 while ENABLE toggled");
+    endfunction
+
+    task automatic test_filter_toggle();
+        int connection_list[$];
+        for (int i = 0; i < 24; i++)
+            connection_list.push_back($urandom_range(CONNECTIONS - 1));
+        poll_connections = connection_list;
+        poll_filter      = 1;
+        polling          = 1;
+        fork
+            poll_registers();
+        join_none
+
+        filter_traffic(200, connection_list, 100);
+        wait_stream();
+        filter_toggling = 1;
+        fork
+            toggle_filter();
+        join_none
+
+        // Event port ready, then ready at random, then ready again
+        filter_traffic(9000, connection_list);
+        ready_mode    = READY_RANDOM;
+        ready_percent = 80;
+        filter_traffic(2500, connection_list);
+        ready_mode = READY_HIGH;
+        filter_traffic(7000, connection_list);
+        wait_stream();
+        filter_toggling = 0;
+        polling         = 0;
+        cycles(200);
+        check_record_totals();
+        check_counters(connection_list);
+        check_filter_edges();
+        check_filter_mix();
+        if (dropped_total == 0 || records_sent == 0)
+            fail("7.3", $sformatf("bench coverage: %0d records sent and %0d dropped", records_sent, dropped_total));
+    endtask
+
+    task automatic test_filter_stall();
+        int               connection_list[$] = '{3, 70, 71, 200, 513, 514, 900, 1023};
+        connection_stream stream = stream_of(3);
+        int               dropped_before;
+        int               records_before;
+        int               low_run;
+        int               valid_cycles;
+
+        // First segments drain with evt_ready high, since class first records
+        // are sent
+        foreach (connection_list[c])
+            send(next_segment(stream_of(connection_list[c]), 3));
+        drain();
+        write_filter(32'h1);
+        cycles(20);
+
+        // Clean traffic into a stalled event port: one beat per cycle
+        dropped_before = dropped_total;
+        records_before = records_sent;
+        ready_mode     = READY_LOW;
+        cycles(2);
+        offered_cycles   = 0;
+        accepted_beats   = 0;
+        measure_rate     = 1;
+        expect_full_rate = 1;
+        valid_cycles     = 0;
+        fork
+            clean_traffic(5000, connection_list);
+            while (stream_busy() || offered_cycles == 0) begin
+                @(posedge clk);
+                valid_cycles += evt_valid === 1'b1;
+            end
+        join
+        measure_rate     = 0;
+        expect_full_rate = 0;
+        if (offered_cycles == 0 || accepted_beats != offered_cycles)
+            fail("7.3/10", $sformatf("%0d beats accepted in %0d offered cycles with evt_ready low", accepted_beats,
+                                     offered_cycles));
+        if (valid_cycles > 0)
+            fail("7.3", $sformatf("evt_valid high for %0d cycles while only clean records were built", valid_cycles));
+        cycles(40);
+        predict_all();
+        compare_records();
+        $display("BENCH %0d beats with evt_ready low, %0d records dropped", accepted_beats,
+                 dropped_total - dropped_before);
+        if (dropped_total - dropped_before < 4 * QUEUE_DEPTH)
+            fail("7.3", $sformatf("bench coverage: only %0d records built with evt_ready low", dropped_total - dropped_before));
+        ready_mode = READY_HIGH;
+        check_record_totals();
+        if (records_sent != records_before)
+            fail("7.3", $sformatf("%0d clean records sent with ENABLE 1", records_sent - records_before));
+        check_counters(connection_list);
+
+        // ENABLE set while the queue is at its stop threshold: the input stays
+        // stopped until evt_ready drains the queue
+        write_filter(32'h0);
+        ready_mode = READY_LOW;
+        cycles(2);
+        for (int i = 0; i < 140; i++) begin
+            send(build_segment(stream, stream.next, '{64}));
+            stream.next += 64;
+        end
+        low_run = 0;
+        while (low_run < 200) begin
+            @(posedge clk);
+            low_run = (s_axis_tready === 1'b1) ? 0 : low_run + 1;
+        end
+        write_filter(32'h1);
+        repeat (300) begin
+            @(posedge clk);
+            if (s_axis_tready === 1'b1) begin
+                fail("7.3/10", "s_axis_tready rose with the event queue at its threshold and evt_ready low");
+                break;
+            end
+        end
+        ready_mode = READY_HIGH;
+        check_record_totals();
+
+        // ENABLE set just below the threshold: 97 records leave 95 in the
+        // store, and clean traffic after the write runs at one beat per cycle
+        write_filter(32'h0);
+        ready_mode = READY_LOW;
+        cycles(2);
+        for (int i = 0; i < 97; i++) begin
+            send(build_segment(stream, stream.next, '{64}));
+            stream.next += 64;
+        end
+        wait_stream();
+        cycles(40);
+        if (s_axis_tready !== 1'b1)
+            fail("10", "s_axis_tready low with 95 records in the event queue store");
+        write_filter(32'h1);
+        cycles(4);
+        offered_cycles   = 0;
+        accepted_beats   = 0;
+        measure_rate     = 1;
+        expect_full_rate = 1;
+        clean_traffic(2000, connection_list);
+        wait_stream();
+        measure_rate     = 0;
+        expect_full_rate = 0;
+        if (offered_cycles == 0 || accepted_beats != offered_cycles)
+            fail("7.3/10", $sformatf("%0d beats accepted in %0d offered cycles, 95 records stored and evt_ready low",
+                                     accepted_beats, offered_cycles));
+        cycles(100);
+        ready_mode = READY_HIGH;
+        check_record_totals();
+        check_counters(connection_list);
+    endtask
+
+    task automatic test_filter_registers();
+        int          connection_list[$] = '{30, 31, 34, 35};
+        logic [31:0] data;
+        logic [1:0]  response;
+        int          dropped_before;
+        longint      start;
+
+        // Map and write strobes
+        read_check(ADDR_ID, ID_VALUE, RESP_OKAY, "9.1");
+        read_check(ADDR_FILTER, 32'h0, RESP_OKAY, "7.3/9.1");
+        write_filter(32'hFFFFFFFF, 4'b1110);
+        read_check(ADDR_FILTER, 32'h0, RESP_OKAY, "7.3/9.1");
+        write_filter(32'h1, 4'b0001);
+        read_check(ADDR_FILTER | 16'h3, 32'h1, RESP_OKAY, "7.3/9.1");
+        write_filter(32'h0, 4'b1110);
+        read_check(ADDR_FILTER, 32'h1, RESP_OKAY, "7.3/9.1");
+        write_filter(32'hFFFFFFFE, 4'hF);
+        read_check(ADDR_FILTER, 32'h0, RESP_OKAY, "7.3/9.1");
+        write_filter(32'hFFFFFFFF, 4'hF);
+        read_check(ADDR_FILTER, 32'h1, RESP_OKAY, "7.3/9.1");
+
+        // First segments are sent, clean ones after them dropped
+        foreach (connection_list[c])
+            send(next_segment(stream_of(connection_list[c]), 2));
+        drain();
+        dropped_before = dropped_total;
+        clean_traffic(300, connection_list);
+        check_record_totals();
+        if (dropped_total == dropped_before)
+            fail("7.3", "no clean record dropped with ENABLE 1");
+
+        // CONTROL writes leave FILTER
+        axi_write(ADDR_CONTROL, 32'hFFFFFFFE, 4'hF, response);
+        axi_write(ADDR_CONTROL, 32'h0, 4'h1, response);
+        read_check(ADDR_FILTER, 32'h1, RESP_OKAY, "7.3/9.1");
+
+        // CLEAR with ENABLE set, then a read-modify-write of CONTROL while
+        // the clear runs
+        axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
+        if (response !== RESP_OKAY)
+            fail("9.2", $sformatf("CLEAR write with ENABLE set: resp %0d", response));
+        cycles(20);
+        read_check(ADDR_STATUS, 32'h1, RESP_OKAY, "11");
+        axi_read(ADDR_CONTROL, data, response);
+        if (response !== RESP_OKAY || data !== 32'h1)
+            fail("11", $sformatf("CONTROL in a clear reads %08h resp %0d", data, response));
+        axi_write(ADDR_CONTROL, data, 4'hF, response);
+        if (response !== RESP_OKAY)
+            fail("9.2", $sformatf("CONTROL written back in a clear: resp %0d", response));
+        read_check(ADDR_FILTER, 32'h1, RESP_OKAY, "7.3/11");
+        start = cycle;
+        do
+            axi_read(ADDR_CONTROL, data, response);
+        while (data[0] && cycle - start < 2000);
+        cycles(4);
+        if (clear_state != CLEAR_IDLE)
+            fail("11", "clear with ENABLE set did not end");
+        repeat (400) begin
+            @(posedge clk);
+            if (s_axis_tready !== 1'b1) begin
+                fail("11", "CLEAR written back while a clear ran was carried out");
+                break;
+            end
+        end
+        read_check(ADDR_CONTROL, 32'h0, RESP_OKAY, "11");
+        read_check(ADDR_FILTER, 32'h1, RESP_OKAY, "7.3/11");
+        check_counters(connection_list);
+
+        // After the clear: class first records are sent, clean ones dropped
+        dropped_before = dropped_total;
+        foreach (connection_list[c])
+            send(next_segment(stream_of(connection_list[c]), 3));
+        clean_traffic(300, connection_list);
+        check_record_totals();
+        if (dropped_total == dropped_before)
+            fail("7.3", "no clean record dropped after a clear with ENABLE 1");
+
+        // FILTER written while a clear runs is taken
+        axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
+        cycles(10);
+        write_filter(32'h0);
+        read_check(ADDR_FILTER, 32'h0, RESP_OKAY, "7.3/9.2");
+        cycles(400);
+        read_check(ADDR_CONTROL, 32'h0, RESP_OKAY, "11");
+        write_filter(32'h1);
+
+        // An AXI reset leaves ENABLE
+        axil_reset(5);
+        cycles(12);
+        read_check(ADDR_FILTER, 32'h1, RESP_OKAY, "3.2/7.3");
+        dropped_before = dropped_total;
+        foreach (connection_list[c])
+            send(next_segment(stream_of(connection_list[c]), 3));
+        clean_traffic(300, connection_list);
+        check_record_totals();
+        if (dropped_total == dropped_before)
+            fail("7.3", "no clean record dropped after an AXI reset with ENABLE 1");
+
+        // A core reset clears ENABLE
+        core_reset(8);
+        wait_sweep();
+        cycles(20);
+        read_check(ADDR_FILTER, 32'h0, RESP_OKAY, "3.2/7.3");
+        dropped_before = dropped_total;
+        foreach (connection_list[c])
+            send(next_segment(stream_of(connection_list[c]), 3));
+        clean_traffic(300, connection_list);
+        check_record_totals();
+        if (dropped_total != dropped_before)
+            fail("7.3", "clean records dropped after a core reset");
+
+        // FILTER written in the core reset and in the sweep gets SLVERR and
+        // is not carried out
+        fork
+            core_reset(40);
+            begin
+                cycles(14);
+                write_filter(32'h1, 4'hF, RESP_SLVERR, "3.2/9.2");
+            end
+        join
+        cycles(60);
+        write_filter(32'h1, 4'h1, RESP_SLVERR, "3.2/9.2");
+        wait_sweep();
+        cycles(20);
+        read_check(ADDR_FILTER, 32'h0, RESP_OKAY, "7.3/9.2");
+        dropped_before = dropped_total;
+        foreach (connection_list[c])
+            send(next_segment(stream_of(connection_list[c]), 3));
+        clean_traffic(300, connection_list);
+        check_record_totals();
+        if (dropped_total != dropped_before)
+            fail("7.3", "clean records dropped after FILTER writes refused with SLVERR");
+
+        // ENABLE set again, then written during traffic with polling
+        write_filter(32'h1);
+        poll_connections = connection_list;
+        poll_filter      = 1;
+        polling          = 1;
+        fork
+            poll_registers();
+        join_none
+        for (int i = 0; i < 20; i++) begin
+            fork
+                filter_traffic(60, connection_list);
+                begin
+                    cycles($urandom_range(40));
+                    write_filter(32'(i % 2), 4'h1 | 4'($urandom));
+                end
+            join
+        end
+        wait_stream();
+        polling = 0;
+        check_record_totals();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Run
     // ------------------------------------------------------------------------
     task automatic final_checks();
@@ -3396,6 +4153,9 @@
         end
         cycles(20);
         predict_all();
+        compare_records();
+        while (expected_queue.size() > 0 && actual_queue.size() == 0 && filter_decision(expected_queue[0]) != 0)
+            drop_expected();
 
         if (expected_queue.size() > 0)
             fail("7.2", $sformatf("%0d expected records never delivered, first %s", expected_queue.size(),
@@ -3407,6 +4167,7 @@
             check_read(finished_reads[i]);
         foreach (finished_writes[i])
             check_write(finished_writes[i]);
+        check_filter_log();
         if (records_checked == 0)
             fail("7.2", "no record was checked");
         if (counters_checked == 0)
@@ -3440,6 +4201,9 @@
             "model_cases":  test_model_cases();
             "full_queues":  test_full_queues();
             "clear_time":   test_clear_time();
+            "filter_toggle":    test_filter_toggle();
+            "filter_stall":     test_filter_stall();
+            "filter_registers": test_filter_registers();
             default:        fail("bench", {"unknown test ", test_name});
         endcase
         drain();
@@ -3447,6 +4211,8 @@
 
         finished = 1;
         $display("FIGURE verdict_latency_cycles %0d", latency_max);
+        if (filter_writes.size() > 0)
+            $display("BENCH %0d FILTER writes, %0d records dropped", filter_writes.size(), dropped_total);
         $display("BENCH %0d records checked, %0d uncontended, %0d reads (%0d counter values), %0d writes, %0d cycles",
                  records_checked, latency_count, finished_reads.size(), counters_checked, finished_writes.size(), cycle);
         if (latency_count == 0)
diff -ru a/tb/pv_tb_pkg.sv b/tb/pv_tb_pkg.sv
--- a/tb/pv_tb_pkg.sv	2026-12-24 22:06:13.542265899 +0000
+++ b/tb/pv_tb_pkg.sv	2026-12-24 22:08:19.934958307 +0000
@@ -61,6 +61,13 @@
         int          epoch_index = 0;
     endclass
 
+    // Record whose drop decision is judged at the end of the run
+    class filter_outcome;
+        record_t record         = '0;
+        longint  last_beat_edge = 0;
+        bit      sent           = 0;
+    endclass
+
     class actual_record;
         record_t record           = '0;
         longint  appear_edge      = 0;
--- a/design.json	2026-12-24 22:06:13.549811427 +0000
+++ b/design.json	2026-12-24 22:11:00.730324014 +0000
@@ -59,7 +59,8 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=boundaries", "+test=long", "+test=ordering", "+test=corruption",
                  "+test=framing", "+test=backpressure", "+test=resets", "+test=registers", "+test=model_cases",
-                 "+test=full_queues", "+test=clear_time"]
+                 "+test=full_queues", "+test=clear_time", "+test=filter_toggle", "+test=filter_stall",
+                 "+test=filter_registers"]
   },
 
   "spec": "doc/interface.rst",
