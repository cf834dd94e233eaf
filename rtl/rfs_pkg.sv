// Shared sizes, field layouts and records of the fetch scheduler.
package rfs_pkg;

  // SIZES
  localparam int WINDOW_DEPTH = 24;            // reorder window entries, 24 to 48
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH);
  localparam int MISS_SLOTS = 32;              // one AXI ID each
  localparam int LINES = 256;                  // 128 sets of two ways
  localparam int PIECE_LINES = 16;
  localparam int OUT_CREDITS = 6;              // aligner output queue depth

  // LINE KEY
  typedef struct packed {
    logic [3:0]  slot;
    logic        gen;                          // picture generation of the slot
    logic [1:0]  plane;                        // 0 Y, 1 Cb, 2 Cr
    logic [11:0] row;                          // tile row, 4 sample rows a tile
    logic [10:0] col;                          // tile column, 8 samples a tile
  } line_key_t;

  typedef logic [7:0] line_index_t;            // {set[6:0], way}

  // DESCRIPTOR (pu_data)
  typedef struct packed {
    logic [4:0]  reserved;                     // [127:123]
    logic [7:0]  tag;                          // [122:115] returned in ip_info
    logic [1:0]  planes;                       // [114:113] bit 0 luma, bit 1 both chroma planes
    logic [15:0] scale_y;                      // [112:97] reference/current height, 1.14 fixed point
    logic [15:0] scale_x;                      // [96:81]
    logic        gen;                          // [80]
    logic [3:0]  slot;                         // [79:76]
    logic [17:0] mv_y;                         // [75:58] signed, 1/16 luma sample
    logic [17:0] mv_x;                         // [57:40]
    logic [6:0]  height_m1;                    // [39:33]
    logic [6:0]  width_m1;                     // [32:26]
    logic [12:0] y;                            // [25:13] luma sample of the current picture
    logic [12:0] x;                            // [12:0]
  } descriptor_t;

  // FOOTPRINT (footprint to splitter)
  typedef struct packed {
    logic [10:0] col_first;                    // tile columns, clamped to the picture
    logic [10:0] col_last;
    logic [11:0] row_first;                    // tile rows, clamped to the picture
    logic [11:0] row_last;
    logic [2:0]  phase;                        // first sample column modulo 8
  } plane_range_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [3:0]   slot;
    logic         gen;
    logic [1:0]   planes;
    logic [12:0]  last_row;                    // reference picture's last luma row
    plane_range_t luma;
    plane_range_t chroma;
  } footprint_t;

  // PIECE HEADER (splitter to window)
  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  slot;
    logic        gen;
    logic [1:0]  plane;
    logic [11:0] row;                          // first tile row
    logic [10:0] col;                          // first tile column
    logic [1:0]  rows_m1;
    logic [1:0]  cols_m1;
    logic [2:0]  phase;
    logic [8:0]  need_rows;                    // completed CTU rows that cover the piece
    logic        unit_first;                   // first piece of its unit
    logic        unit_last;                    // last piece of its unit in split order
  } piece_t;

  // LOOKUP ROW (splitter to tag store)
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            row_in_piece;
    logic                  last_row;
    logic [1:0]            cols_m1;
    line_key_t             key;                // key of the row's first line
  } lookup_t;

  // LINE TAG (window to aligner, beside the data)
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  plane;
    logic [11:0] row;
    logic [10:0] col;
    logic [2:0]  phase;
    logic        row_end;                      // last line of its tile row in the piece
    logic        error;
    logic        piece_first;
    logic        piece_last;
  } line_info_t;

  // OUTPUT SIDEBAND (ip_info)
  typedef struct packed {
    logic        piece_first;                  // [39]
    logic        piece_last;                   // [38]
    logic        error;                        // [37]
    logic        partial;                      // [36]
    logic [2:0]  phase;                        // [35:33]
    logic [10:0] col;                          // [32:22]
    logic [11:0] row;                          // [21:10]
    logic [1:0]  plane;                        // [9:8]
    logic [7:0]  tag;                          // [7:0]
  } ip_info_t;

  // MISS REQUEST (tag store to miss engine)
  typedef struct packed {
    line_index_t index;
    logic [3:0]  slot;
    logic [1:0]  plane;
    logic [11:0] row;
    logic [10:0] col;
  } miss_t;

  // SLOT TABLES (registers to datapath)
  typedef struct packed {
    logic [27:0] luma_base;                    // address bits 39:12
    logic [27:0] cb_base;
    logic [27:0] cr_base;
    logic [10:0] luma_pitch;                   // tiles a row
    logic [10:0] chroma_pitch;
    logic [12:0] width_m1;                     // luma samples
    logic [12:0] height_m1;
  } slot_config_t;

endpackage
