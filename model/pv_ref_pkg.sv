// ============================================================================
// pv_ref_pkg.sv
// Reference model of the payload verifier
// ============================================================================

package pv_ref_pkg;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam int          CONNECTIONS  = 1024;
    localparam logic [11:0] MAGIC        = 12'hA5C;
    localparam int          CHUNK_MIN    = 64;
    localparam int          CHUNK_MAX    = 512;
    localparam int          SEGMENT_MAX  = 9216;
    localparam int          STAMP_BYTES  = 16;
    localparam int          BEAT_BYTES   = 32;
    localparam int          FAR_AHEAD    = 1 << 30;
    localparam int          QUEUE_DEPTH  = 128;
    localparam int          LATENCY_MAX  = 16;
    localparam int          SWEEP_CYCLES = 256;
    localparam int          CLEAR_LIMIT  = 322;

    localparam logic [2:0]  CLASS_IN_ORDER  = 3'd0;
    localparam logic [2:0]  CLASS_GAP       = 3'd1;
    localparam logic [2:0]  CLASS_DUPLICATE = 3'd2;
    localparam logic [2:0]  CLASS_OVERLAP   = 3'd3;
    localparam logic [2:0]  CLASS_FIRST     = 3'd4;
    localparam logic [2:0]  CLASS_NONE      = 3'd7;

    // Counter index
    localparam int          COUNT_GAP        = 0;
    localparam int          COUNT_DUPLICATE  = 1;
    localparam int          COUNT_CORRUPTION = 2;
    localparam int          COUNT_STAMP      = 3;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [15:0] ADDR_ID       = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
    localparam logic [15:0] ADDR_STATUS   = 16'h0008;
    localparam logic [15:0] ADDR_RECORDS  = 16'h000C;
    localparam logic [15:0] ADDR_SEGMENTS = 16'h0010;
    localparam logic [15:0] ADDR_COUNT    = 16'h1000;
    localparam logic [15:0] ADDR_COUNT_END = 16'h3000;
    localparam logic [31:0] ID_VALUE      = 32'h43505601;

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [1:0]  RESP_DECERR = 2'b11;

    // ------------------------------------------------------------------------
    // Verdict record
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [15:0] number;
        logic [1:0]  reserved;
        logic [9:0]  first_bad;
        logic        err_pattern;
        logic        err_crc;
        logic        err_offset;
        logic        err_seq;
        logic        err_conn;
        logic        err_short;
        logic        err_fit;
        logic        err_length;
        logic        err_magic;
        logic [2:0]  kind;
        logic [13:0] length;
        logic [9:0]  connection;
        logic [31:0] offset;
        logic [31:0] sequence_number;
    } record_t;

    function automatic bit record_flagged(record_t r);
        return r.err_magic | r.err_length | r.err_fit | r.err_short | r.err_conn |
               r.err_seq | r.err_offset | r.err_crc | r.err_pattern;
    endfunction

    function automatic string record_text(record_t r);
        string flags = "";
        if (r.err_magic)   flags = {flags, " MAGIC"};
        if (r.err_length)  flags = {flags, " LENGTH"};
        if (r.err_fit)     flags = {flags, " FIT"};
        if (r.err_short)   flags = {flags, " SHORT"};
        if (r.err_conn)    flags = {flags, " CONN"};
        if (r.err_seq)     flags = {flags, " SEQ"};
        if (r.err_offset)  flags = {flags, " OFFSET"};
        if (r.err_crc)     flags = {flags, " CRC"};
        if (r.err_pattern) flags = {flags, " PATTERN"};
        return $sformatf("#%0d conn %0d seq %08h off %08h len %0d class %0d bad %0d rsv %0d flags:%s",
                         r.number, r.connection, r.sequence_number, r.offset, r.length, r.kind,
                         r.first_bad, r.reserved, flags);
    endfunction

    // Field by field difference, empty when equal
    function automatic string record_diff(record_t expected, record_t actual);
        string text = "";
        if (expected.sequence_number   != actual.sequence_number)
            text = {text, $sformatf(" sequence %08h/%08h", expected.sequence_number, actual.sequence_number)};
        if (expected.offset     != actual.offset)
            text = {text, $sformatf(" offset %08h/%08h", expected.offset, actual.offset)};
        if (expected.connection != actual.connection)
            text = {text, $sformatf(" connection %0d/%0d", expected.connection, actual.connection)};
        if (expected.length     != actual.length)
            text = {text, $sformatf(" length %0d/%0d", expected.length, actual.length)};
        if (expected.kind       != actual.kind)
            text = {text, $sformatf(" class %0d/%0d", expected.kind, actual.kind)};
        if (expected.err_magic  != actual.err_magic)   text = {text, " MAGIC"};
        if (expected.err_length != actual.err_length)  text = {text, " LENGTH"};
        if (expected.err_fit    != actual.err_fit)     text = {text, " FIT"};
        if (expected.err_short  != actual.err_short)   text = {text, " SHORT"};
        if (expected.err_conn   != actual.err_conn)    text = {text, " CONN"};
        if (expected.err_seq    != actual.err_seq)     text = {text, " SEQ"};
        if (expected.err_offset != actual.err_offset)  text = {text, " OFFSET"};
        if (expected.err_crc    != actual.err_crc)     text = {text, " CRC"};
        if (expected.err_pattern != actual.err_pattern) text = {text, " PATTERN"};
        if (expected.first_bad  != actual.first_bad)
            text = {text, $sformatf(" first_bad %0d/%0d", expected.first_bad, actual.first_bad)};
        if (expected.reserved   != actual.reserved)
            text = {text, $sformatf(" reserved %0d/%0d", expected.reserved, actual.reserved)};
        if (expected.number     != actual.number)
            text = {text, $sformatf(" number %0d/%0d", expected.number, actual.number)};
        return text;
    endfunction

    // ------------------------------------------------------------------------
    // CRC-32C
    // ------------------------------------------------------------------------
    function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
        crc ^= {24'd0, data};
        for (int i = 0; i < 8; i++)
            crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
        return crc;
    endfunction

    // Bytes 12 to 15 of the chunk are taken as zero
    function automatic logic [31:0] chunk_crc(const ref logic [7:0] data[], input int start, input int length);
        logic [31:0] crc = 32'hFFFFFFFF;
        for (int i = 0; i < length; i++)
            crc = crc32c_byte(crc, (i >= 12 && i < 16) ? 8'h00 : data[start + i]);
        return crc ^ 32'hFFFFFFFF;
    endfunction

    // ------------------------------------------------------------------------
    // PRBS-31
    // ------------------------------------------------------------------------
    // Bit j of the state holds b(n + j), so the low byte is the next pattern byte.
    function automatic logic [30:0] prbs_seed(logic [31:0] sequence_number);
        return (sequence_number[30:0] == 31'd0) ? 31'h7FFFFFFF : sequence_number[30:0];
    endfunction

    function automatic logic [30:0] prbs_advance(logic [30:0] state);
        return {state[7:0] ^ state[10:3], state[30:8]};
    endfunction

    // ------------------------------------------------------------------------
    // Traffic building
    // ------------------------------------------------------------------------
    function automatic logic [31:0] stamp_word0(int length, logic [9:0] connection);
        logic [9:0] field = length[9:0];
        return {MAGIC, field, connection};
    endfunction

    function automatic void put_word(ref logic [7:0] data[], input int at, input logic [31:0] word);
        for (int i = 0; i < 4; i++)
            data[at + i] = word[8*i +: 8];
    endfunction

    function automatic logic [31:0] get_word(const ref logic [7:0] data[], input int at);
        return {data[at + 3], data[at + 2], data[at + 1], data[at]};
    endfunction

    // Writes one good chunk at data[at]; bytes past the array end are left out
    function automatic void build_chunk(ref logic [7:0] data[], input int at, input int length,
                                        input logic [9:0] connection, input logic [31:0] offset,
                                        input logic [31:0] sequence_number);
        logic [30:0] state = prbs_seed(sequence_number);
        int          whole = (at + length <= data.size());
        put_word(data, at, stamp_word0(length, connection));
        put_word(data, at + 4, offset);
        put_word(data, at + 8, sequence_number);
        put_word(data, at + 12, 32'd0);
        for (int k = 0; k < length - STAMP_BYTES && at + STAMP_BYTES + k < data.size(); k++) begin
            data[at + STAMP_BYTES + k] = state[7:0];
            state = prbs_advance(state);
        end
        if (whole)
            put_word(data, at + 12, chunk_crc(data, at, length));
    endfunction

    // ------------------------------------------------------------------------
    // Segment outcome
    // ------------------------------------------------------------------------
    class pv_outcome;
        record_t     records[$];
        int          last_byte[$];
        bit          discarded       = 0;
        bit          leaves_resync   = 0;
        bit          writes_state    = 0;
        bit          initializes     = 0;
        bit          rebases         = 0;
        int          update_row      = -1;
        logic [31:0] expected        = 0;
        logic [31:0] high            = 0;
        logic [31:0] range_start     = 0;
        logic [31:0] sequence_number = 0;
        bit          confirmed       = 0;
        int          increments[4]   = '{default: 0};
    endclass

    // ------------------------------------------------------------------------
    // Block model
    // ------------------------------------------------------------------------
    class pv_model;
        logic [31:0] expected        [CONNECTIONS];
        logic [31:0] high            [CONNECTIONS];
        logic [31:0] range_start     [CONNECTIONS];
        logic [31:0] sequence_number [CONNECTIONS];
        bit          confirmed       [CONNECTIONS];
        int          counters        [CONNECTIONS][4];
        bit          resync        = 1;
        logic [15:0] record_number = 0;

        function new();
            core_reset();
        endfunction

        function void clear();
            for (int n = 0; n < CONNECTIONS; n++) begin
                expected[n]        = 32'd0;
                high[n]            = 32'd0;
                range_start[n]     = 32'd1;
                sequence_number[n] = 32'd0;
                confirmed[n]       = 0;
                for (int i = 0; i < 4; i++)
                    counters[n][i] = 0;
            end
        endfunction

        function void core_reset();
            clear();
            resync        = 1;
            record_number = 16'd0;
        endfunction

        function bit seen(logic [9:0] connection);
            return !(high[connection] == expected[connection] &&
                     range_start[connection] != expected[connection]);
        endfunction

        // Records, increments and state update of one segment, without
        // committing them. With complete low, only the chunks whose bytes are
        // all present are reported, for a segment cut by a core reset.
        function pv_outcome predict(const ref logic [7:0] data[], input logic [9:0] connection,
                                    input logic [31:0] tuser_sequence, input bit complete = 1);
            pv_outcome   outcome       = new();
            int          total         = data.size();
            bit          is_seen       = seen(connection);
            bit          is_confirmed  = confirmed[connection];
            logic [31:0] state_e       = expected[connection];
            logic [31:0] state_h       = high[connection];
            logic [31:0] state_r       = range_start[connection];
            logic [31:0] state_s       = sequence_number[connection];
            logic [31:0] distance      = tuser_sequence - state_s;
            logic [31:0] start         = state_e + distance;
            logic [31:0] chunk0_offset = 32'd0;
            bit          eligible      = 0;
            int          position      = 0;
            record_t     record;

            // Short segment
            if (total < CHUNK_MIN) begin
                if (!complete || resync) begin
                    outcome.discarded = resync;
                    return outcome;
                end
                record = '0;
                record.sequence_number = tuser_sequence;
                record.connection      = connection;
                record.length          = total;
                record.kind            = CLASS_NONE;
                record.err_short       = 1;
                add_record(outcome, record, total - 1);
                return outcome;
            end

            // Chunks in order
            while (position < total) begin
                logic [31:0] word0, stamp_offset, stamp_sequence, stamp_crc;
                int          length, present;
                bit          truncated;
                logic [30:0] state;

                record = '0;
                record.sequence_number = tuser_sequence + position;
                record.connection      = connection;

                if (total - position < STAMP_BYTES) begin
                    if (!complete)
                        break;
                    record.length  = total - position;
                    record.kind    = CLASS_NONE;
                    record.err_fit = 1;
                    add_record(outcome, record, total - 1);
                    break;
                end

                word0          = get_word(data, position);
                stamp_offset   = get_word(data, position + 4);
                stamp_sequence = get_word(data, position + 8);
                stamp_crc      = get_word(data, position + 12);
                length         = word0[19:10];

                // Framing lost
                if (word0[31:20] != MAGIC || length < CHUNK_MIN || length > CHUNK_MAX) begin
                    if (resync && position == 0) begin
                        outcome.discarded = 1;
                        return outcome;
                    end
                    if (!complete)
                        break;
                    record.length     = total - position;
                    record.kind       = CLASS_NONE;
                    record.err_magic  = word0[31:20] != MAGIC;
                    record.err_length = length < CHUNK_MIN || length > CHUNK_MAX;
                    add_record(outcome, record, total - 1);
                    break;
                end

                truncated = position + length > total;
                present   = truncated ? total - position : length;

                record.offset   = stamp_offset;
                record.length   = length;
                record.err_conn = word0[9:0] != connection;
                record.err_seq  = stamp_sequence != tuser_sequence + position;
                record.err_fit  = truncated;

                // Eligible chunk 0 and the resync gate
                if (position == 0) begin
                    eligible      = !record.err_conn && !record.err_seq;
                    chunk0_offset = stamp_offset;
                    if (resync) begin
                        if (!eligible) begin
                            outcome.discarded = 1;
                            return outcome;
                        end
                        outcome.leaves_resync = 1;
                    end
                end
                if (!complete && truncated)
                    break;

                // Class from signed distances to E, modulo 2^32
                if (is_seen) begin
                    logic [31:0] chunk_start = distance + position;
                    logic [31:0] chunk_end   = chunk_start + length;
                    if ($signed(chunk_end) <= 0)
                        record.kind = CLASS_DUPLICATE;
                    else if ($signed(chunk_start) < 0)
                        record.kind = CLASS_OVERLAP;
                    else if ($signed(distance) > 0)
                        record.kind = CLASS_GAP;
                    else
                        record.kind = CLASS_IN_ORDER;
                    record.err_offset = is_confirmed && stamp_offset != start + position;
                end else begin
                    record.kind = CLASS_FIRST;
                end

                // CRC over whole chunks only
                if (!truncated)
                    record.err_crc = chunk_crc(data, position, length) != stamp_crc;

                // Pattern from the expected sequence number
                state = prbs_seed(tuser_sequence + position);
                for (int k = 0; STAMP_BYTES + k < present; k++) begin
                    if (data[position + STAMP_BYTES + k] != state[7:0] && !record.err_pattern) begin
                        record.err_pattern = 1;
                        record.first_bad   = STAMP_BYTES + k;
                    end
                    state = prbs_advance(state);
                end

                add_record(outcome, record, position + present - 1);
                if (truncated)
                    break;
                position += length;
            end

            if (!complete || outcome.discarded)
                return outcome;

            // Initialization of a connection not seen
            if (!is_seen) begin
                if (eligible) begin
                    outcome.writes_state    = 1;
                    outcome.initializes     = 1;
                    outcome.expected        = chunk0_offset + total;
                    outcome.sequence_number = tuser_sequence + total;
                    outcome.high            = outcome.expected;
                    outcome.range_start     = outcome.expected;
                    outcome.confirmed       = 0;
                end
                return outcome;
            end

            update(outcome, $signed(distance), total, tuser_sequence, state_e, state_h, state_r, state_s);
            outcome.confirmed = is_confirmed;

            // Base confirmed or replaced by an eligible chunk 0
            if (!is_confirmed && eligible) begin
                logic [31:0] shift = chunk0_offset - start;
                outcome.writes_state = 1;
                if (shift == 0) begin
                    outcome.confirmed = 1;
                end else begin
                    outcome.rebases      = 1;
                    outcome.expected    += shift;
                    outcome.high        += shift;
                    outcome.range_start += shift;
                end
            end
            return outcome;
        endfunction

        // Update table, first row that applies. Range bounds are taken as
        // distances from E, which lie below 2^31.
        function void update(pv_outcome outcome, longint distance, int total, logic [31:0] tuser_sequence,
                             logic [31:0] state_e, logic [31:0] state_h, logic [31:0] state_r,
                             logic [31:0] state_s);
            longint      range_distance = longint'(state_r - state_e);
            longint      high_distance  = longint'(state_h - state_e);
            longint      stop_distance  = distance + total;
            bit          has_range      = state_r != state_e;
            logic [31:0] start          = state_e + 32'(distance);
            logic [31:0] stop           = start + total;

            outcome.expected        = state_e;
            outcome.high            = state_h;
            outcome.range_start     = state_r;
            outcome.sequence_number = state_s;

            if (distance >= FAR_AHEAD) begin
                outcome.update_row      = 0;
                outcome.writes_state    = 1;
                outcome.expected        = stop;
                outcome.sequence_number = tuser_sequence + total;
                outcome.range_start     = stop;
                outcome.high            = stop;
            end else if (stop_distance <= 0) begin
                outcome.update_row = 1;
            end else if (distance <= 0) begin
                outcome.writes_state = 1;
                if (!has_range) begin
                    outcome.update_row      = 2;
                    outcome.expected        = stop;
                    outcome.sequence_number = tuser_sequence + total;
                    outcome.range_start     = stop;
                    outcome.high            = stop;
                end else if (range_distance > stop_distance) begin
                    outcome.update_row      = 3;
                    outcome.expected        = stop;
                    outcome.sequence_number = tuser_sequence + total;
                end else begin
                    longint reach = (stop_distance > high_distance) ? stop_distance : high_distance;
                    outcome.update_row      = 4;
                    outcome.expected        = state_e + 32'(reach);
                    outcome.sequence_number = tuser_sequence + total + 32'(reach - stop_distance);
                    outcome.range_start     = outcome.expected;
                    outcome.high            = outcome.expected;
                end
            end else if (!has_range) begin
                outcome.update_row   = 5;
                outcome.writes_state = 1;
                outcome.range_start  = start;
                outcome.high         = stop;
            end else if (distance <= high_distance && stop_distance >= range_distance) begin
                outcome.update_row   = 6;
                outcome.writes_state = 1;
                outcome.range_start  = state_e + 32'((distance < range_distance) ? distance : range_distance);
                outcome.high         = state_e + 32'((stop_distance > high_distance) ? stop_distance : high_distance);
            end else if (stop_distance < range_distance) begin
                outcome.update_row   = 7;
                outcome.writes_state = 1;
                outcome.range_start  = start;
                outcome.high         = stop;
            end else begin
                outcome.update_row = 8;
            end
        endfunction

        function void add_record(pv_outcome outcome, record_t record, int last);
            record.number = record_number + outcome.records.size();
            outcome.records.push_back(record);
            outcome.last_byte.push_back(last);
            if (record.kind == CLASS_GAP)
                outcome.increments[COUNT_GAP]++;
            if (record.kind == CLASS_DUPLICATE || record.kind == CLASS_OVERLAP)
                outcome.increments[COUNT_DUPLICATE]++;
            if (record.err_crc || record.err_pattern)
                outcome.increments[COUNT_CORRUPTION]++;
            if (record.err_magic || record.err_length || record.err_fit || record.err_short ||
                record.err_conn || record.err_seq || record.err_offset)
                outcome.increments[COUNT_STAMP]++;
        endfunction

        function void commit(pv_outcome outcome, logic [9:0] connection);
            if (outcome.discarded)
                return;
            if (outcome.leaves_resync)
                resync = 0;
            record_number += outcome.records.size();
            if (outcome.writes_state) begin
                expected[connection]        = outcome.expected;
                high[connection]            = outcome.high;
                range_start[connection]     = outcome.range_start;
                sequence_number[connection] = outcome.sequence_number;
                confirmed[connection]       = outcome.confirmed;
            end
            for (int i = 0; i < 4; i++) begin
                counters[connection][i] += outcome.increments[i];
                if (counters[connection][i] > 16'hFFFF)
                    counters[connection][i] = 16'hFFFF;
            end
        endfunction

        function logic [31:0] count_word(logic [9:0] connection, bit upper);
            if (upper)
                return {counters[connection][COUNT_STAMP][15:0], counters[connection][COUNT_CORRUPTION][15:0]};
            return {counters[connection][COUNT_DUPLICATE][15:0], counters[connection][COUNT_GAP][15:0]};
        endfunction
    endclass

endpackage
