package rfs_tb_pkg;

  // RECORDS
  typedef struct {
    int x;
    int y;
    int width_m1;
    int height_m1;
    int mv_x;                                    // 1/16 luma sample, signed
    int mv_y;
    int slot;
    int gen;
    int scale_x;                                 // 2.14 fixed point
    int scale_y;
    int planes;
    int tag;
  } unit_t;

  typedef struct {
    int unsigned base[3];                        // address bits 39:12 of Y, Cb, Cr
    int          luma_pitch;
    int          chroma_pitch;
    int          width_m1;
    int          height_m1;
  } slot_setup_t;

  typedef struct {
    int plane;
    int row0;
    int rows;
    int col0;
    int cols;
    int phase;
    int need_rows;
  } piece_desc_t;

  // DESCRIPTOR
  function automatic logic [127:0] pack_unit(unit_t u);
    logic [127:0] word;
    word = '0;
    word[12:0] = 13'(u.x);
    word[25:13] = 13'(u.y);
    word[32:26] = 7'(u.width_m1);
    word[39:33] = 7'(u.height_m1);
    word[57:40] = 18'(u.mv_x);
    word[75:58] = 18'(u.mv_y);
    word[79:76] = 4'(u.slot);
    word[80] = 1'(u.gen);
    word[96:81] = 16'(u.scale_x);
    word[112:97] = 16'(u.scale_y);
    word[114:113] = 2'(u.planes);
    word[122:115] = 8'(u.tag);
    return word;
  endfunction

  function automatic unit_t unpack_unit(logic [127:0] word);
    unit_t u;
    u.x = int'(word[12:0]);
    u.y = int'(word[25:13]);
    u.width_m1 = int'(word[32:26]);
    u.height_m1 = int'(word[39:33]);
    u.mv_x = int'($signed(word[57:40]));
    u.mv_y = int'($signed(word[75:58]));
    u.slot = int'(word[79:76]);
    u.gen = int'(word[80]);
    u.scale_x = int'(word[96:81]);
    u.scale_y = int'(word[112:97]);
    u.planes = int'(word[114:113]);
    u.tag = int'(word[122:115]);
    return u;
  endfunction

  // SLOT LAYOUT
  // Each slot owns the addresses whose bits 39:32 equal the slot number plus one.
  function automatic slot_setup_t standard_slot(int number, int width, int height);
    slot_setup_t setup;
    int unsigned region;
    region = 32'(number + 1) << 20;
    setup.base[0] = region;
    setup.base[1] = region + (1 << 18);
    setup.base[2] = region + (2 << 18);
    setup.luma_pitch = (width + 7) / 8;
    setup.chroma_pitch = (width / 2 + 7) / 8;
    setup.width_m1 = width - 1;
    setup.height_m1 = height - 1;
    return setup;
  endfunction

  function automatic logic [39:0] line_address(slot_setup_t setup, int plane, int row, int col);
    longint pitch;
    pitch = plane == 0 ? setup.luma_pitch : setup.chroma_pitch;
    return (40'(setup.base[plane]) << 12) + 40'((longint'(row) * pitch + col) * 64);
  endfunction

  // MEMORY IMAGE
  // Same hash as the reference model: the salt is twice the picture number, plus one
  // while the line is not final.
  function automatic logic [15:0] memory_word(logic [39:0] address, int salt);
    logic [63:0] key;
    logic [63:0] product;
    key = (64'(address) >> 1) | (64'(salt) << 40);
    product = key * 64'h9E37_79B9_7F4A_7C15;
    return product[63:48];
  endfunction

  // FOOTPRINT
  function automatic int clamp(longint value, int high);
    if (value < 0) return 0;
    if (value > high) return high;
    return int'(value);
  endfunction

  function automatic void plane_tiles(unit_t u, slot_setup_t setup, int plane, output int col_first,
                                      output int col_last, output int row_first, output int row_last,
                                      output int phase);
    longint left;
    longint right;
    longint top;
    longint bottom;
    longint scaled_left;
    longint scaled_right;
    longint scaled_top;
    longint scaled_bottom;
    int     first_col;
    int     last_col;
    int     first_row;
    int     last_row;

    left = 16 * longint'(u.x) + u.mv_x;
    right = 16 * longint'(u.x + u.width_m1) + u.mv_x;
    top = 16 * longint'(u.y) + u.mv_y;
    bottom = 16 * longint'(u.y + u.height_m1) + u.mv_y;
    scaled_left = (left * u.scale_x) >>> 14;
    scaled_right = (right * u.scale_x) >>> 14;
    scaled_top = (top * u.scale_y) >>> 14;
    scaled_bottom = (bottom * u.scale_y) >>> 14;

    if (plane == 0) begin
      first_col = clamp((scaled_left >>> 4) - 3, setup.width_m1);
      last_col = clamp((scaled_right >>> 4) + 4, setup.width_m1);
      first_row = clamp((scaled_top >>> 4) - 3, setup.height_m1);
      last_row = clamp((scaled_bottom >>> 4) + 4, setup.height_m1);
    end else begin
      first_col = clamp((scaled_left >>> 5) - 1, setup.width_m1 >> 1);
      last_col = clamp((scaled_right >>> 5) + 2, setup.width_m1 >> 1);
      first_row = clamp((scaled_top >>> 5) - 1, setup.height_m1 >> 1);
      last_row = clamp((scaled_bottom >>> 5) + 2, setup.height_m1 >> 1);
    end
    col_first = first_col >> 3;
    col_last = last_col >> 3;
    row_first = first_row >> 2;
    row_last = last_row >> 2;
    phase = first_col & 7;
  endfunction

  // PIECES
  function automatic int need_rows(int plane, int lowest_tile_row, int height_m1, int margin, int ctu_log2);
    int bottom;
    bottom = plane == 0 ? 4 * lowest_tile_row + 3 : 2 * (4 * lowest_tile_row + 3) + 1;
    bottom = bottom + margin;
    if (bottom > height_m1) bottom = height_m1;
    return (bottom >> ctu_log2) + 1;
  endfunction

  function automatic int ctu_log2_of(int ctu_size);
    return ctu_size == 0 ? 5 : ctu_size == 1 ? 6 : 7;
  endfunction

  function automatic void make_pieces(unit_t u, slot_setup_t setup, int ctu_log2, int margin,
                                      output piece_desc_t list[$]);
    int planes[$];
    list = {};
    if (u.planes[0]) planes.push_back(0);
    if (u.planes[1]) begin
      planes.push_back(1);
      planes.push_back(2);
    end
    foreach (planes[k]) begin
      int col_first;
      int col_last;
      int row_first;
      int row_last;
      int phase;
      int group_first;
      int group_last;
      plane_tiles(u, setup, planes[k], col_first, col_last, row_first, row_last, phase);
      group_first = col_first;
      forever begin
        int row;
        group_last = group_first + 3 < col_last ? group_first + 3 : col_last;
        row = row_first;
        while (row <= row_last) begin
          piece_desc_t piece;
          piece.plane = planes[k];
          piece.row0 = row;
          piece.rows = list.size() == 0 ? 1 : (row_last - row + 1 < 4 ? row_last - row + 1 : 4);
          piece.col0 = group_first;
          piece.cols = group_last - group_first + 1;
          piece.phase = phase;
          piece.need_rows = need_rows(planes[k], row + piece.rows - 1, setup.height_m1, margin, ctu_log2);
          list.push_back(piece);
          row += piece.rows;
        end
        if (group_last == col_last) break;
        group_first += phase == 0 ? 4 : 3;
      end
    end
  endfunction

endpackage
