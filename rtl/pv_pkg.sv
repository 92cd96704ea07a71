// ============================================================================
// pv_pkg.sv
// Shared constants and unit interface types
// ============================================================================

package pv_pkg;

    // ------------------------------------------------------------------------
    // Sizes and constants
    // ------------------------------------------------------------------------
    localparam int          CONN_BITS   = 10;
    localparam int          POS_BITS    = 14;
    localparam int          COUNT_BITS  = 16;
    localparam int          INCR_BITS   = 8;
    localparam logic [11:0] STAMP_MAGIC = 12'hA5C;
    localparam int          CHUNK_MIN   = 64;
    localparam int          CHUNK_MAX   = 512;

    // Record classes
    localparam logic [2:0]  CLASS_IN_ORDER  = 3'd0;
    localparam logic [2:0]  CLASS_GAP       = 3'd1;
    localparam logic [2:0]  CLASS_DUPLICATE = 3'd2;
    localparam logic [2:0]  CLASS_OVERLAP   = 3'd3;
    localparam logic [2:0]  CLASS_FIRST     = 3'd4;
    localparam logic [2:0]  CLASS_NONE      = 3'd7;

    // ------------------------------------------------------------------------
    // Segment events, from the input register
    // ------------------------------------------------------------------------

    // Valid in the cycle the first beat is in the input register. The stamp
    // words are lanes 0 to 15 of that beat, chunk 0's stamp, which the state
    // update needs before the chunk's report exists.
    typedef struct packed {
        logic [CONN_BITS-1:0] conn;
        logic [31:0]          seq;
        logic                 one_beat;
        logic [31:0]          stamp_word;
        logic [31:0]          stamp_offset;
        logic [31:0]          stamp_seq;
    } seg_start_t;

    // Valid in the cycle the last beat is in the input register
    typedef struct packed {
        logic [POS_BITS-1:0]  length;
    } seg_end_t;

    // ------------------------------------------------------------------------
    // Datapath report, one per record, in stream order
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic                 first;
        logic                 last;
        logic                 framed;
        logic [CONN_BITS-1:0] conn;
        logic [31:0]          seq;
        logic [POS_BITS-1:0]  position;
        logic [POS_BITS-1:0]  length;
        logic [POS_BITS-1:0]  seg_length;
        logic [31:0]          offset;
        logic                 err_magic;
        logic                 err_length;
        logic                 err_fit;
        logic                 err_short;
        logic                 err_conn;
        logic                 err_seq;
        logic                 err_crc;
        logic                 err_pattern;
        logic [9:0]           first_bad;
    } chunk_report_t;

    // ------------------------------------------------------------------------
    // Counter increments of one segment
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic [CONN_BITS-1:0] conn;
        logic [INCR_BITS-1:0] gap;
        logic [INCR_BITS-1:0] duplicate;
        logic [INCR_BITS-1:0] corruption;
        logic [INCR_BITS-1:0] stamp;
    } count_update_t;

endpackage
