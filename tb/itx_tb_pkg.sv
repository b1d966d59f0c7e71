package itx_tb_pkg;

  // sideband codes
  localparam int CODEC_H264 = 0;
  localparam int CODEC_HEVC = 1;
  localparam int CODEC_VP9 = 2;
  localparam int CODEC_AV1 = 3;

  localparam int KERNEL_DCT = 0;
  localparam int KERNEL_ADST = 1;
  localparam int KERNEL_FLIPADST = 2;
  localparam int KERNEL_IDENTITY = 3;
  localparam int KERNEL_WHT = 4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_UNITS_IN = 12'h010;
  localparam logic [11:0] REG_UNITS_OUT = 12'h014;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h020;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h024;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4954_5803;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_BIST_SEL = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h2;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h4;
  localparam logic [31:0] STATUS_ERROR_ANY = 32'h8;
  localparam logic [31:0] ERROR_STRAY = 32'h1;
  localparam logic [31:0] ERROR_TRUNCATED = 32'h2;
  localparam logic [31:0] ERROR_ILLEGAL = 32'h4;

  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;

  // the no_inline_task pragma keeps each function out of line in Verilator, which otherwise copies it into
  // every caller and makes the bench slow to compile

  // coefficient beat fields
  function automatic logic [23:0] beat_sideband(logic [95:0] beat);
    /* verilator no_inline_task */
    return beat[95:72];
  endfunction

  function automatic bit beat_first(logic [95:0] beat);
    /* verilator no_inline_task */
    return beat[87];
  endfunction

  function automatic bit beat_last(logic [95:0] beat);
    /* verilator no_inline_task */
    return beat[88];
  endfunction

  function automatic logic [95:0] make_beat(logic [23:0] sideband, bit first, bit last);
    /* verilator no_inline_task */
    logic [23:0] flags;
    flags = sideband;
    flags[15] = first;
    flags[16] = last;
    return {flags, 72'd0};
  endfunction

  function automatic logic [23:0] make_sideband(int codec, int size_w, int size_h, int kernel_row,
                                                int kernel_col, bit depth10);
    /* verilator no_inline_task */
    logic [23:0] sideband;
    sideband = '0;
    sideband[2:0] = size_w[2:0];
    sideband[5:3] = size_h[2:0];
    sideband[7:6] = codec[1:0];
    sideband[10:8] = kernel_row[2:0];
    sideband[13:11] = kernel_col[2:0];
    sideband[14] = depth10;
    return sideband;
  endfunction

  // unit geometry
  function automatic bit size_code_illegal(logic [23:0] sideband);
    /* verilator no_inline_task */
    return sideband[2:0] > 3'd4 || sideband[5:3] > 3'd4;
  endfunction

  function automatic int unit_width(logic [23:0] sideband);
    /* verilator no_inline_task */
    return size_code_illegal(sideband) ? 4 : 4 << sideband[2:0];
  endfunction

  function automatic int unit_height(logic [23:0] sideband);
    /* verilator no_inline_task */
    return size_code_illegal(sideband) ? 4 : 4 << sideband[5:3];
  endfunction

  function automatic int unit_beats_in(logic [23:0] sideband);
    /* verilator no_inline_task */
    int coded_w;
    int coded_h;
    coded_w = unit_width(sideband) > 32 ? 32 : unit_width(sideband);
    coded_h = unit_height(sideband) > 32 ? 32 : unit_height(sideband);
    return coded_w * coded_h / 4;
  endfunction

  function automatic int unit_beats_out(logic [23:0] sideband);
    /* verilator no_inline_task */
    return unit_width(sideband) * unit_height(sideband) / 4;
  endfunction

  // legality per dimension
  function automatic bit kernel_fits(int codec, int kernel, int size_code);
    /* verilator no_inline_task */
    case (codec)
      CODEC_H264: return kernel == KERNEL_DCT && size_code <= 1;
      CODEC_HEVC: return kernel == KERNEL_DCT || kernel == KERNEL_IDENTITY
                         || (kernel == KERNEL_ADST && size_code == 0);
      CODEC_VP9: return kernel == KERNEL_DCT || (kernel == KERNEL_ADST && size_code <= 2)
                        || (kernel == KERNEL_WHT && size_code == 0);
      default: return kernel == KERNEL_DCT
                      || ((kernel == KERNEL_ADST || kernel == KERNEL_FLIPADST) && size_code <= 2)
                      || (kernel == KERNEL_IDENTITY && size_code <= 3)
                      || (kernel == KERNEL_WHT && size_code == 0);
    endcase
  endfunction

  function automatic bit unit_legal(logic [23:0] sideband);
    /* verilator no_inline_task */
    int size_w;
    int size_h;
    int codec;
    int kernel_row;
    int kernel_col;
    bit square;
    size_w = sideband[2:0];
    size_h = sideband[5:3];
    codec = sideband[7:6];
    kernel_row = sideband[10:8];
    kernel_col = sideband[13:11];
    square = size_w == size_h;
    if (size_w > 4 || size_h > 4) return 1'b0;
    if (kernel_row > KERNEL_WHT || kernel_col > KERNEL_WHT) return 1'b0;
    if ((kernel_row == KERNEL_WHT) != (kernel_col == KERNEL_WHT)) return 1'b0;
    case (codec)
      CODEC_H264: if (!square || size_w > 1) return 1'b0;
      CODEC_HEVC: if (!square || size_w > 3 || kernel_row != kernel_col) return 1'b0;
      CODEC_VP9: if (!square || size_w > 3) return 1'b0;
      default: if (size_w - size_h > 2 || size_h - size_w > 2) return 1'b0;
    endcase
    return kernel_fits(codec, kernel_row, size_w) && kernel_fits(codec, kernel_col, size_h);
  endfunction

  // names for reports
  function automatic string codec_name(int codec);
    /* verilator no_inline_task */
    case (codec)
      CODEC_H264: return "H.264";
      CODEC_HEVC: return "HEVC";
      CODEC_VP9: return "VP9";
      default: return "AV1";
    endcase
  endfunction

  function automatic string kernel_name(int kernel);
    /* verilator no_inline_task */
    case (kernel)
      KERNEL_DCT: return "DCT";
      KERNEL_ADST: return "ADST";
      KERNEL_FLIPADST: return "FLIPADST";
      KERNEL_IDENTITY: return "IDTX";
      KERNEL_WHT: return "WHT";
      default: return $sformatf("K%0d", kernel);
    endcase
  endfunction

  function automatic string unit_name(logic [23:0] sideband);
    /* verilator no_inline_task */
    string name;
    name = $sformatf("%s %0dx%0d %s/%s %0d-bit", codec_name(sideband[7:6]), unit_width(sideband),
                     unit_height(sideband), kernel_name(sideband[10:8]), kernel_name(sideband[13:11]),
                     sideband[14] ? 10 : 8);
    if (!unit_legal(sideband)) name = {name, " illegal"};
    return name;
  endfunction

  function automatic logic [15:0] raster_position(int beat, int width, int beats);
    /* verilator no_inline_task */
    logic [15:0] position;
    int row;
    int column;
    row = beat / (width / 4);
    column = (beat % (width / 4)) * 4;
    position = '0;
    position[5:0] = row[5:0];
    position[11:6] = column[5:0];
    position[12] = beat == 0;
    position[13] = beat == beats - 1;
    return position;
  endfunction

  function automatic string result_text(logic [63:0] beat);
    /* verilator no_inline_task */
    string text;
    text = $sformatf("[%0d %0d %0d %0d] row %0d col %0d", $signed(beat[11:0]), $signed(beat[23:12]),
                     $signed(beat[35:24]), $signed(beat[47:36]), beat[53:48], beat[59:54]);
    if (beat[60]) text = {text, " first"};
    if (beat[61]) text = {text, " last"};
    if (beat[63:62] != 0) text = {text, " nonzero pad"};
    return text;
  endfunction

  function automatic string reg_name(logic [11:0] address);
    /* verilator no_inline_task */
    case ({address[11:2], 2'b00})
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_ERROR: return "ERROR";
      REG_UNITS_IN: return "UNITS_IN";
      REG_UNITS_OUT: return "UNITS_OUT";
      REG_MBIST_CTRL: return "MBIST_CTRL";
      REG_MBIST_FAIL: return "MBIST_FAIL";
      REG_MBIST_CYCLES: return "MBIST_CYCLES";
      default: return $sformatf("address 0x%03h", address);
    endcase
  endfunction

  function automatic int kilosample(real interval, int samples);
    /* verilator no_inline_task */
    return int'(1000.0 * interval / samples + 0.5);
  endfunction

  function automatic int unit_budget(int width, int height);
    /* verilator no_inline_task */
    if (width == 4 && height == 4) return 22;
    if (width == 8 && height == 8 || width == 16 && height == 4) return 91;
    if (width == 16 && height == 8) return 182;
    if (width == 16 && height == 16) return 364;
    if (width == 32 && height == 32) return 1457;
    if (width == 64 && height == 64) return 5830;
    return 0;
  endfunction

endpackage
