// ============================================================================
// pv_tb_pkg.sv
// Testbench traffic and bookkeeping classes
// ============================================================================

package pv_tb_pkg;

    import pv_ref_pkg::*;

    // ------------------------------------------------------------------------
    // Segment to send
    // ------------------------------------------------------------------------
    class stream_item;
        logic [7:0]  data[];
        logic [9:0]  connection      = 0;
        logic [31:0] sequence_number = 0;
        bit          hold_tuser      = 0;
        int          gaps[];

        function int beats();
            return (data.size() + BEAT_BYTES - 1) / BEAT_BYTES;
        endfunction
    endclass

    // Stream position of one connection, relative to its own start
    class connection_stream;
        int          index         = 0;
        logic [31:0] offset_base   = 0;
        logic [31:0] sequence_base = 0;
        logic [31:0] next          = 0;
        bit          started       = 0;
        bit          hole_pending  = 0;
        logic [31:0] hole_start    = 0;
        int          hole_length   = 0;
    endclass

    // ------------------------------------------------------------------------
    // Scoreboard entries
    // ------------------------------------------------------------------------
    class expected_record;
        record_t record          = '0;
        longint  last_beat_edge  = 0;
        int      segment_index   = -1;
    endclass

    // Expected and delivered record of one segment, kept for case checks
    class record_match;
        int      segment_index = -1;
        record_t expected      = '0;
        record_t actual        = '0;
    endclass

    class pending_segment;
        bit          is_clear = 0;
        logic [7:0]  data[];
        logic [9:0]  connection      = 0;
        logic [31:0] sequence_number = 0;
        longint      edges[$];
        bit          complete    = 0;
        int          reset_index = 0;
        int          epoch_index = 0;
    endclass

    class actual_record;
        record_t record           = '0;
        longint  appear_edge      = 0;
        longint  transfer_edge    = 0;
        longint  ready_low_before = 0;
    endclass

    class segment_log;
        int          reset_index      = 0;
        int          epoch_index      = 0;
        logic [9:0]  connection       = 0;
        longint      first_edge       = 0;
        longint      last_edge        = 0;
        int          records          = 0;
        int          increments[4]    = '{default: 0};
        bit          discarded        = 0;
        bit          complete         = 0;
    endclass

    class reset_epoch;
        longint fall_cycle        = 0;
        longint rise_cycle        = -1;
        longint sweep_end         = -1;
        longint resync_first_edge = -1;
        longint resync_last_edge  = -1;
    endclass

    // Counters hold one count from start_edge to end_edge
    class count_epoch;
        longint start_edge  = 0;
        longint end_edge    = 64'h7FFFFFFFFFFFFFFF;
        int     reset_index = 0;
    endclass

    // A clear whose write was cut by an AXI reset may or may not happen
    class clear_event;
        longint request_edge  = 0;
        longint response_edge = -1;
        longint taken_edge    = -1;
        longint last_beat     = -1;
        longint end_edge      = -1;
        bit     optional      = 0;
        longint dropped_edge  = -1;
    endclass

    // Segment line of a model case file
    class case_segment;
        string       name            = "";
        int          line            = 0;
        logic [9:0]  connection      = 0;
        logic [31:0] sequence_number = 0;
        logic [31:0] offset          = 0;
        int          length          = 0;
        int          chunk_count     = 0;
        int          chunk_length    = 0;
        string       chunk0          = "";
        int          segment_index   = -1;
    endclass

    // One parsed line of a model case file
    class case_step;
        string       kind        = "";
        int          line        = 0;
        int          cycles      = 0;
        case_segment segment     = null;
        string       name        = "";
        string       after       = "";
        int          connection  = -1;
        logic [2:0]  record_kind = 0;
        int          counts[4]   = '{default: 0};
    endclass

    class axi_request;
        bit          write            = 0;
        logic [15:0] address          = 0;
        logic [31:0] data             = 0;
        logic [3:0]  strobe           = 0;
        int          address_delay    = 0;
        int          data_delay       = 0;
        int          ready_delay      = 0;
        bit          accepted         = 0;
        bit          done             = 0;
        bit          dropped          = 0;
        logic [31:0] read_data        = 0;
        logic [1:0]  response         = 0;
        longint      start_edge       = -1;
        longint      address_edge     = -1;
        longint      data_edge        = -1;
        longint      response_edge    = -1;
        longint      done_edge        = -1;
        clear_event  clear            = null;
    endclass

    function automatic string counter_name(int index);
        case (index)
            COUNT_GAP:        return "gap";
            COUNT_DUPLICATE:  return "duplicate";
            COUNT_CORRUPTION: return "corruption";
            default:          return "stamp";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Traffic building
    // ------------------------------------------------------------------------
    typedef int int_queue_t[$];

    // Chunk lengths of one segment: one chunk often, up to the largest segment
    function automatic void random_lengths_into(ref int lengths[$], input int max_chunks);
        int total = 0;
        int count = 0;
        int pick  = $urandom_range(9);
        if (max_chunks <= 1 || pick < 4)
            count = 1;
        else if (pick < 7)
            count = $urandom_range((max_chunks < 4) ? max_chunks : 4, 2);
        else
            count = $urandom_range(max_chunks, 2);
        lengths.delete();
        for (int i = 0; i < count; i++) begin
            int length = ($urandom_range(3) == 0) ? 64 + 32 * $urandom_range(14) : $urandom_range(CHUNK_MAX, CHUNK_MIN);
            if (total + length > SEGMENT_MAX)
                break;
            lengths.push_back(length);
            total += length;
        end
    endfunction

    function automatic int_queue_t random_lengths(int max_chunks);
        int_queue_t lengths;
        random_lengths_into(lengths, max_chunks);
        return lengths;
    endfunction

    // Chunks that cover exactly the given length of at least 64 bytes
    function automatic int_queue_t split_length(int total);
        int_queue_t lengths;
        while (total > 0) begin
            int length;
            if (total <= CHUNK_MAX)
                length = total;
            else if (total - CHUNK_MAX < CHUNK_MIN)
                length = total - CHUNK_MIN;
            else
                length = $urandom_range((total - CHUNK_MIN < CHUNK_MAX) ? total - CHUNK_MIN : CHUNK_MAX, CHUNK_MIN);
            lengths.push_back(length);
            total -= length;
        end
        return lengths;
    endfunction

    // Good chunks at a stream position, then an optional tail of random
    // bytes or of a chunk cut by the segment end
    function automatic stream_item build_segment(connection_stream stream, logic [31:0] position,
                                                 int lengths[$], int tail = 0, bit tail_chunk = 0);
        stream_item item = new();
        int         total = tail;
        int         at    = 0;
        foreach (lengths[i])
            total += lengths[i];
        item.data       = new[total];
        item.connection = stream.index;
        item.sequence_number   = stream.sequence_base + position;
        foreach (lengths[i]) begin
            build_chunk(item.data, at, lengths[i], stream.index, stream.offset_base + position + at,
                        stream.sequence_base + position + at);
            at += lengths[i];
        end
        if (tail_chunk && tail >= STAMP_BYTES) begin
            int length = $urandom_range(CHUNK_MAX, (tail + 1 > CHUNK_MIN) ? tail + 1 : CHUNK_MIN);
            build_chunk(item.data, at, length, stream.index, stream.offset_base + position + at,
                        stream.sequence_base + position + at);
        end else begin
            for (int i = at; i < total; i++)
                item.data[i] = $urandom;
        end
        item.gaps = new[item.beats()];
        return item;
    endfunction

    function automatic void flip_byte(stream_item item, int at, logic [7:0] mask);
        item.data[at] ^= mask;
    endfunction

    function automatic void put_length(stream_item item, int at, int length);
        logic [31:0] word = get_word(item.data, at);
        word[19:10] = length[9:0];
        put_word(item.data, at, word);
    endfunction

    // Idle cycles after every beat that holds a chunk end
    function automatic void idle_after_chunk_ends(stream_item item, int idle);
        int at = 0;
        while (at + STAMP_BYTES <= item.data.size()) begin
            logic [31:0] word   = get_word(item.data, at);
            int          length = word[19:10];
            int          beat;
            if (word[31:20] != MAGIC || length < CHUNK_MIN)
                break;
            beat = (at + length - 1) / BEAT_BYTES;
            if (beat + 1 < item.gaps.size())
                item.gaps[beat + 1] = idle;
            at += length;
        end
        if (item.gaps.size() > 0 && item.gaps[0] == 0)
            item.gaps[0] = idle;
    endfunction

    function automatic void random_gaps(stream_item item, int percent, int longest);
        foreach (item.gaps[i])
            if ($urandom_range(99) < percent)
                item.gaps[i] = $urandom_range(longest, 1);
    endfunction

endpackage
