module txfm_engine #(
  parameter int MULTIPLIERS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_pass2,
  input  logic [1:0]  cmd_codec,
  input  logic [2:0]  cmd_size_w,
  input  logic [2:0]  cmd_size_h,
  input  logic [2:0]  cmd_kernel_row,
  input  logic [2:0]  cmd_kernel_col,
  input  logic        cmd_depth10,
  input  logic        cmd_illegal,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [83:0] out_data,
  output logic [5:0]  out_vector,
  output logic [5:0]  out_index,
  output logic        out_last,
  output logic        idle
);

  import txfm_program_pkg::*;

  localparam int UNITS = MULTIPLIERS / 2;
  localparam int INSTANCES = (UNITS < 5) ? 5 : UNITS;
  localparam int LANE_UNIT = 4;
  localparam int DATA_BITS = 23;
  localparam int OPERAND_BITS = 21;
  localparam int REG_BITS = 21;
  localparam int SUM_BITS = 39;
  localparam int VALUE_BITS = 33;
  localparam int ACCUMULATOR_BITS = 28;
  localparam int LATENCY = ISSUE_LATENCY;
  localparam int UNIT_BITS = $clog2(INSTANCES + 1);

  localparam logic [1:0] H264 = 2'd0;
  localparam logic [1:0] HEVC = 2'd1;
  localparam logic [1:0] VP9 = 2'd2;
  localparam logic [1:0] AV1 = 2'd3;
  localparam logic [2:0] K_DCT = 3'd0;
  localparam logic [2:0] K_ADST = 3'd1;
  localparam logic [2:0] K_FLIPADST = 3'd2;
  localparam logic [2:0] K_IDENTITY = 3'd3;
  localparam logic [2:0] K_WHT = 3'd4;
  localparam logic [1:0] M_ZERO = 2'd0;
  localparam logic [1:0] M_STREAM = 2'd1;
  localparam logic [1:0] M_PROGRAM = 2'd2;
  localparam logic [1:0] M_MAC = 2'd3;
  localparam logic [1:0] SHIFT_BYPASS = 2'd0;
  localparam logic [1:0] SHIFT_PRODUCT = 2'd1;
  localparam logic [1:0] SHIFT_RECT = 2'd2;

  typedef logic signed [DATA_BITS-1:0] data_t;
  typedef logic signed [REG_BITS-1:0] reg_t;
  typedef logic signed [SUM_BITS-1:0] sum_t;
  typedef logic signed [VALUE_BITS-1:0] value_t;
  typedef logic signed [ACCUMULATOR_BITS-1:0] accumulator_t;

  // fields of a program word that the datapath uses
  typedef struct packed {
    logic [3:0]      kind;
    logic            clamp_all;
    logic [1:0][1:0] unit_mode;
    logic [1:0][7:0] unit_angle;
    logic [1:0]      unit_flip;
    logic [1:0]      unit_swap;
    logic [1:0][1:0] post_mode;
    logic [1:0]      post_orient;
    logic [3:0]      write;
    logic [3:0]      final_step;
    logic [3:0]      negate;
  } fields_t;

  function automatic fields_t word_fields(input logic [WORD_BITS-1:0] word);
    fields_t f;
    f.kind = word[F_TEMPLATE_LOW +: F_TEMPLATE_BITS];
    f.clamp_all = word[F_CLAMP_LOW];
    for (int r = 0; r < 2; r++) begin
      f.unit_mode[r] = word[F_UNIT0_MODE_LOW + 12*r +: 2];
      f.unit_angle[r] = word[F_UNIT0_ANGLE_LOW + 12*r +: 8];
      f.unit_flip[r] = word[F_UNIT0_FLIP_LOW + 12*r];
      f.unit_swap[r] = word[F_UNIT0_SWAP_LOW + 12*r];
      f.post_mode[r] = word[F_POST0_MODE_LOW + 3*r +: 2];
      f.post_orient[r] = word[F_POST0_ORIENT_LOW + 3*r];
    end
    f.write = word[F_WRITE_LOW +: F_WRITE_BITS];
    f.final_step = word[F_FINAL_LOW +: F_FINAL_BITS];
    f.negate = word[F_NEGATE_LOW +: F_NEGATE_BITS];
    return f;
  endfunction

  // pass plan, decoded from the command
  logic [1:0]  next_mode;
  logic [2:0]  next_length_log2;
  logic [2:0]  next_vectors_log2;
  logic [2:0]  next_group_log2;
  logic [3:0]  next_program;
  logic [2:0]  next_stream_kind;
  logic [3:0]  next_product_shift;
  logic        next_clamp;
  logic        next_clamp_wide;
  logic        next_input_narrow;
  logic [1:0]  next_final_left;
  logic [3:0]  next_final_right;
  logic [1:0]  next_final_saturation;
  logic        next_rect;
  logic [2:0]  width_log2;
  logic [2:0]  height_log2;
  logic        horizontal;
  logic [2:0]  kernel;
  logic [1:0]  row_shift;
  fields_t     next_entry_fields;

  always_comb begin
    width_log2 = (cmd_size_w <= 3'd4 && cmd_size_h <= 3'd4) ? cmd_size_w + 3'd2 : 3'd2;
    height_log2 = (cmd_size_w <= 3'd4 && cmd_size_h <= 3'd4) ? cmd_size_h + 3'd2 : 3'd2;
    horizontal = (cmd_codec == HEVC) ? cmd_pass2 : !cmd_pass2;
    kernel = horizontal ? cmd_kernel_row : cmd_kernel_col;
    next_length_log2 = horizontal ? width_log2 : height_log2;
    if (cmd_codec == HEVC) begin
      next_vectors_log2 = cmd_pass2 ? height_log2 : width_log2;
    end else if (cmd_pass2) begin
      next_vectors_log2 = width_log2;
    end else begin
      next_vectors_log2 = (height_log2 > 3'd5) ? 3'd5 : height_log2;
    end
    next_rect = (cmd_codec == AV1) && !cmd_pass2 && kernel != K_WHT
                && ((width_log2 == height_log2 + 3'd1) || (height_log2 == width_log2 + 3'd1));

    // rounding of the rotations and of the single-sum kernels
    if (cmd_codec == AV1) begin
      next_product_shift = 4'd12;
    end else if (cmd_codec == VP9) begin
      next_product_shift = 4'd14;
    end else if (!cmd_pass2) begin
      next_product_shift = 4'd7;
    end else begin
      next_product_shift = cmd_depth10 ? 4'd10 : 4'd12;
    end

    // AV1 row shift by unit shape
    case ({width_log2, height_log2})
      {3'd2, 3'd2}, {3'd2, 3'd3}, {3'd3, 3'd2}: row_shift = 2'd0;
      {3'd4, 3'd4}, {3'd5, 3'd5}, {3'd6, 3'd6}, {3'd3, 3'd5}, {3'd5, 3'd3},
      {3'd4, 3'd6}, {3'd6, 3'd4}: row_shift = 2'd2;
      default: row_shift = 2'd1;
    endcase

    // stage clamp, input width and final rounding
    next_clamp = 1'b0;
    next_clamp_wide = 1'b0;
    next_input_narrow = 1'b0;
    next_final_left = 2'd0;
    next_final_right = 4'd0;
    next_final_saturation = cmd_pass2 ? 2'd0 : 2'd2;
    case (cmd_codec)
      H264: begin
        next_final_right = cmd_pass2 ? 4'd6 : 4'd0;
      end
      HEVC: begin
        next_input_narrow = !cmd_pass2;
        if (!cmd_pass2) begin
          next_final_saturation = 2'd1;
        end
        if (kernel == K_IDENTITY && cmd_pass2) begin
          next_final_right = (cmd_depth10 ? 4'd10 : 4'd12) - 4'd5 - {1'b0, next_length_log2};
        end
      end
      VP9: begin
        if (cmd_pass2 && kernel != K_WHT) begin
          next_final_right = (next_length_log2 >= 3'd4) ? 4'd6 : {1'b0, next_length_log2} + 4'd2;
        end
      end
      default: begin
        if (!cmd_pass2) begin
          next_final_saturation = 2'd1;
        end
        if (kernel != K_WHT) begin
          next_clamp = 1'b1;
          next_clamp_wide = !cmd_pass2 && cmd_depth10;
          next_input_narrow = !cmd_pass2 && !next_rect && !cmd_depth10;
          next_final_right = cmd_pass2 ? 4'd4 : {2'd0, row_shift};
          if (kernel == K_IDENTITY && next_length_log2 == 3'd3) begin
            next_final_left = 2'd1;
          end
          if (kernel == K_IDENTITY && next_length_log2 == 3'd5) begin
            next_final_left = 2'd2;
          end
        end
      end
    endcase

    // execution mode
    next_mode = M_PROGRAM;
    next_program = P_DCT8;
    next_stream_kind = S_PASS;
    if (cmd_illegal) begin
      next_mode = M_ZERO;
    end else if (kernel == K_WHT) begin
      next_mode = M_STREAM;
      next_stream_kind = S_WHT;
    end else if (cmd_codec == H264) begin
      if (next_length_log2 == 3'd2) begin
        next_mode = M_STREAM;
        next_stream_kind = S_H264_4;
      end else begin
        next_program = P_H264_8;
      end
    end else if (cmd_codec == HEVC) begin
      if (kernel == K_IDENTITY) begin
        next_mode = M_STREAM;
        next_stream_kind = S_PASS;
      end else if (next_length_log2 == 3'd2) begin
        next_mode = M_STREAM;
        next_stream_kind = (kernel == K_ADST) ? S_ADST4 : S_HEVC_DCT4;
      end else begin
        next_mode = M_MAC;
        next_final_right = next_product_shift;
      end
    end else if (kernel == K_IDENTITY) begin
      if (next_length_log2 == 3'd3 || next_length_log2 == 3'd5) begin
        next_mode = M_STREAM;
        next_stream_kind = next_rect ? S_RECT : S_PASS;
      end else if (next_rect) begin
        next_program = (next_length_log2 == 3'd2) ? P_IDENTITY4 : P_IDENTITY16;
      end else begin
        next_mode = M_STREAM;
        next_stream_kind = S_SCALE;
      end
    end else if (next_length_log2 == 3'd2) begin
      if (next_rect) begin
        next_program = (kernel == K_DCT) ? P_DCT4 : P_ADST4;
      end else begin
        next_mode = M_STREAM;
        next_stream_kind = (kernel == K_DCT) ? S_DCT4 : S_ADST4;
      end
    end else if (kernel == K_DCT) begin
      case (next_length_log2)
        3'd3: next_program = P_DCT8;
        3'd4: next_program = P_DCT16;
        3'd5: next_program = P_DCT32;
        default: next_program = P_DCT64;
      endcase
    end else if (cmd_codec == VP9) begin
      next_program = (next_length_log2 == 3'd3) ? P_VP9_ADST8 : P_VP9_ADST16;
    end else begin
      next_program = (next_length_log2 == 3'd3) ? P_AV1_ADST8 : P_AV1_ADST16;
    end

    // vectors a group of the register file
    case (next_mode == M_PROGRAM ? next_program : P_DCT32)
      P_DCT4, P_ADST4, P_IDENTITY4: next_group_log2 = 3'd3;
      P_DCT8, P_AV1_ADST8, P_VP9_ADST8, P_H264_8: next_group_log2 = 3'd2;
      P_DCT16, P_AV1_ADST16, P_VP9_ADST16, P_IDENTITY16: next_group_log2 = 3'd1;
      default: next_group_log2 = 3'd0;
    endcase

    // operation of an input beat that enters the datapath directly
    next_entry_fields = word_fields(stream_word(next_stream_kind));
  end

  logic [7:0] next_lanes_in;

  assign next_lanes_in = (next_mode == M_STREAM) ? stream_lanes_in(next_stream_kind) : 8'he4;

  function automatic logic [7:0] reverse_lanes(input logic [7:0] lanes);
    return {lanes[1:0], lanes[3:2], lanes[5:4], lanes[7:6]};
  endfunction

  logic        busy;
  logic [1:0]  mode;
  logic [2:0]  length_log2;
  logic [3:0]  program_id;
  logic [7:0]  program_start;
  logic [7:0]  program_length;
  logic [7:0]  lanes_out;
  fields_t     entry_fields;
  logic [3:0]  product_shift;
  logic        clamp_enable;
  logic        clamp_wide;
  logic        input_narrow;
  logic [1:0]  final_left;
  logic        rect;
  logic        flip;
  logic [3:0]  wht_shift;
  logic        scale_16;
  logic [1:0]  sine_codec;
  logic        vp9_table;
  logic        unit_done;

  logic        tail;
  logic        tail_allowed;
  logic        handoff;
  logic        out_start;

  logic        cmd_accept;
  logic        plan_clk;

  // a program pass takes the next unit's command while it drains its last results
  assign cmd_ready = !busy || (tail_allowed && !tail);
  assign cmd_accept = cmd_valid && cmd_ready;
  assign idle = !busy;

  // settings of the unit
  clock_gate u_plan_load_gate (
    .clk        (clk),
    .enable     (cmd_accept),
    .test_enable(scan_en),
    .gated_clk  (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    mode <= next_mode;
    length_log2 <= next_length_log2;
    program_id <= next_program;
    program_start <= program_base(next_program);
    program_length <= program_count(next_program);
    lanes_out <= (kernel == K_FLIPADST) ? reverse_lanes(stream_lanes_out(next_stream_kind))
                                        : stream_lanes_out(next_stream_kind);
    product_shift <= next_product_shift;
    clamp_enable <= next_clamp;
    clamp_wide <= next_clamp_wide;
    input_narrow <= next_input_narrow;
    final_left <= next_final_left;
    rect <= next_rect;
    flip <= kernel == K_FLIPADST;
    wht_shift <= {4{!cmd_pass2}};
    scale_16 <= next_length_log2 == 3'd4;
    sine_codec <= cmd_codec;
    vp9_table <= cmd_codec == VP9;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (cmd_accept) begin
      busy <= 1'b1;
    end else if (unit_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
    end else if (cmd_accept && busy) begin
      tail <= 1'b1;
    end else if (handoff) begin
      tail <= 1'b0;
    end
  end

  // sizes of the pass, kept in registers with the plan
  logic [6:0] vectors;
  logic [6:0] vectors_last;
  logic [3:0] beats_in_last;
  logic [4:0] beats_out;
  logic [4:0] beats_out_last;
  logic [2:0] group_last;
  logic [6:0] groups;
  logic [1:0] mac_size;
  logic [3:0] mac_unit_count;
  logic [3:0] quarter;
  logic [2:0] quarter_mask;
  logic [2:0] quarter_half;
  logic [1:0] quarter_log2;
  logic [5:0] mac_cycles;
  logic [5:0] mac_cycles_last;
  logic [5:0] mac_last_round;
  logic [10:0] out_total;
  logic [10:0] zero_in_total;

  always_ff @(posedge plan_clk) begin
    logic [6:0] count;
    logic [3:0] beats;
    logic [3:0] group_count;
    logic [1:0] size;
    logic [3:0] rounds;
    count = 7'd1 << next_vectors_log2;
    beats = 4'd1 << (next_length_log2 - 3'd2);
    group_count = 4'd1 << next_group_log2;
    size = 2'(next_length_log2 - 3'd3);
    rounds = mac_rounds(UNITS, size);
    vectors <= count;
    vectors_last <= count - 7'd1;
    beats_in_last <= ((next_length_log2 >= 3'd5) ? 4'd8 : beats) - 4'd1;
    beats_out <= 5'd1 << (next_length_log2 - 3'd2);
    beats_out_last <= (5'd1 << (next_length_log2 - 3'd2)) - 5'd1;
    group_last <= 3'(group_count - 4'd1);
    groups <= count >> next_group_log2;
    mac_size <= size;
    mac_unit_count <= mac_units(UNITS, size);
    quarter <= beats;
    quarter_mask <= 3'(beats - 4'd1);
    quarter_half <= 3'(beats >> 1);
    quarter_log2 <= 2'(next_length_log2 - 3'd2);
    mac_cycles <= 6'({2'd0, rounds} << (next_length_log2 - 3'd2));
    mac_cycles_last <= 6'({2'd0, rounds} << (next_length_log2 - 3'd2)) - 6'd1;
    mac_last_round <= 6'({2'd0, rounds} << (next_length_log2 - 3'd2)) - 6'(beats);
    out_total <= 11'(count) << (next_length_log2 - 3'd2);
    zero_in_total <= 11'(count) << (next_length_log2 >= 3'd5 ? 3'd3 : next_length_log2 - 3'd2);
  end

  // settings of the unit whose results are drained and sent; they pass from
  // the plan when the unit before has sent its last beat
  logic [1:0]  drain_mode;
  logic        drain_program_mode;
  logic        drain_stream;
  logic [3:0]  drain_program;
  logic        drain_flip;
  logic [2:0]  drain_length_log2;
  logic [2:0]  drain_group_last;
  logic [4:0]  drain_beats_last;
  logic [6:0]  drain_vectors_last;
  logic [10:0] drain_total;
  logic        drain_clk;

  assign out_start = (cmd_accept && !busy) || handoff;

  clock_gate u_drain_load_gate (
    .clk        (clk),
    .enable     (out_start),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    logic [6:0] count;
    if (cmd_accept && !busy) begin
      count = 7'd1 << next_vectors_log2;
      drain_mode <= next_mode;
      drain_program_mode <= next_mode == M_PROGRAM || next_mode == M_MAC;
      drain_stream <= next_mode == M_STREAM;
      drain_program <= next_program;
      drain_flip <= kernel == K_FLIPADST;
      drain_length_log2 <= next_length_log2;
      drain_group_last <= 3'((4'd1 << next_group_log2) - 4'd1);
      drain_beats_last <= (5'd1 << (next_length_log2 - 3'd2)) - 5'd1;
      drain_vectors_last <= count - 7'd1;
      drain_total <= 11'(count) << (next_length_log2 - 3'd2);
    end else begin
      drain_mode <= mode;
      drain_program_mode <= mode == M_PROGRAM || mode == M_MAC;
      drain_stream <= mode == M_STREAM;
      drain_program <= program_id;
      drain_flip <= flip;
      drain_length_log2 <= length_log2;
      drain_group_last <= group_last;
      drain_beats_last <= beats_out_last;
      drain_vectors_last <= vectors_last;
      drain_total <= out_total;
    end
  end

  // clamp edges after the final rounding: the stage clamp only acts in AV1,
  // where every rounding of a bound ends at these values
  reg_t next_edge_high;
  reg_t next_edge_low;
  reg_t next_edge_low_negated;
  reg_t next_limit_high;
  logic [VALUE_BITS-1:0] next_limit_mask;

  always_comb begin
    if (next_final_saturation == 2'd0) begin
      next_edge_high = REG_BITS'(2047);
      next_edge_low = -REG_BITS'(2048);
      next_edge_low_negated = -REG_BITS'(2048);
    end else if (next_clamp_wide || next_final_left != 2'd0 || next_final_right == 4'd0) begin
      next_edge_high = REG_BITS'(32767);
      next_edge_low = -REG_BITS'(32768);
      next_edge_low_negated = (next_clamp_wide || next_final_left != 2'd0) ? -REG_BITS'(32768)
                                                                           : -REG_BITS'(32767);
    end else if (next_final_right == 4'd1) begin
      next_edge_high = REG_BITS'(16384);
      next_edge_low = -REG_BITS'(16384);
      next_edge_low_negated = -REG_BITS'(16383);
    end else begin
      next_edge_high = REG_BITS'(8192);
      next_edge_low = -REG_BITS'(8192);
      next_edge_low_negated = -REG_BITS'(8192);
    end
    case (next_final_saturation)
      2'd0: next_limit_high = REG_BITS'(2047);
      2'd1: next_limit_high = REG_BITS'(32767);
      default: next_limit_high = REG_BITS'(1048575);
    endcase
    case (next_final_saturation)
      2'd0: next_limit_mask = {VALUE_BITS{1'b1}} << (11 + next_final_right);
      2'd1: next_limit_mask = {VALUE_BITS{1'b1}} << (15 + next_final_right);
      default: next_limit_mask = {VALUE_BITS{1'b1}} << (20 + next_final_right);
    endcase
  end

  // lane settings of the unit, one copy a lane
  reg_t                      lane_edge_high;
  reg_t                      lane_edge_low;
  reg_t                      lane_edge_low_negated;
  reg_t                      lane_limit_high;
  logic [3:0][VALUE_BITS-1:11] lane_limit_mask;
  logic [3:0][15:0]          lane_shift_select;
  logic [3:0][14:0]          lane_offset;
  logic [3:0]                lane_clamp_enable;
  logic [3:0]                lane_clamp_wide;
  logic                      lane_clk;

  clock_gate u_lane_load_gate (
    .clk        (clk),
    .enable     (cmd_accept),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_edge_high <= next_edge_high;
    lane_edge_low <= next_edge_low;
    lane_edge_low_negated <= next_edge_low_negated;
    lane_limit_high <= next_limit_high;
    for (int k = 0; k < 4; k++) begin
      lane_limit_mask[k] <= next_limit_mask[VALUE_BITS-1:11];
      lane_shift_select[k] <= 16'd1 << next_final_right;
      lane_offset[k] <= 15'(16'd1 << next_final_right >> 1);
      lane_clamp_enable[k] <= next_clamp;
      lane_clamp_wide[k] <= next_clamp_wide;
    end
  end

  // register file
  logic [15:0][2:0]          bank_read_entry;
  logic [15:0][REG_BITS-1:0] bank_read_data;
  logic [15:0]               bank_write_enable;
  logic [15:0][2:0]          bank_write_entry;
  logic [15:0][REG_BITS-1:0] bank_write_data;

  txfm_regfile #(
    .BANKS(16),
    .ENTRIES(8),
    .WIDTH(REG_BITS)
  ) u_regfile (
    .clk         (clk),
    .test_mode   (test_mode),
    .read_entry  (bank_read_entry),
    .read_data   (bank_read_data),
    .write_enable(bank_write_enable),
    .write_entry (bank_write_entry),
    .write_data  (bank_write_data)
  );

  // input saturation: 18 bits always, 16 bits where the codec narrows the first pass
  function automatic data_t saturate_input(input logic [17:0] value, input logic narrow);
    logic signed [17:0] v;
    v = $signed(value);
    if (narrow && v > 18'sd32767) begin
      return DATA_BITS'(32767);
    end else if (narrow && v < -18'sd32768) begin
      return -DATA_BITS'(32768);
    end
    return DATA_BITS'(v);
  endfunction

  // location of a lane of vector g of a group in a slot
  function automatic logic [6:0] place(input logic [5:0] location, input logic [2:0] vector,
                                       input logic slot, input logic [2:0] size_log2);
    logic [2:0] bank;
    logic [3:0] entry;
    bank = location[5:3];
    case (size_log2)
      3'd2: begin
        bank = {vector[0], bank[1:0]};
        entry = {slot, 1'b0, vector[2:1]};
      end
      3'd3: entry = {slot, 1'b0, vector[1:0]};
      3'd4: entry = {slot, 1'b0, vector[0], location[0]};
      3'd5: entry = {slot, 1'b0, location[1:0]};
      default: entry = {slot, location[2:0]};
    endcase
    return {bank, entry};
  endfunction

  // the top entry bit of a location picks one of two sets of eight banks, so
  // the two slots of a program never share a port
  function automatic logic [6:0] physical(input logic [6:0] location);
    return {location[3], location[6:4], location[2:0]};
  endfunction

  // HEVC register of a vector slot: N/8 entries a slot in every bank
  function automatic logic [3:0] mac_entry(input logic [2:0] slot, input logic [1:0] sub,
                                           input logic [2:0] size_log2);
    case (size_log2)
      3'd5: return {slot[0], slot[1], sub};
      3'd4: return {slot[0], 1'b0, slot[1], sub[0]};
      default: return {slot[0], 1'b0, slot[2:1]};
    endcase
  endfunction

  function automatic logic [6:0] mac_load_location(input int lane, input logic [3:0] beat,
                                                   input logic [2:0] slot, input logic [2:0] size_log2);
    logic [2:0] bank;
    case (lane)
      0: bank = beat[0] ? 3'd5 : 3'd4;
      1: bank = {1'b0, beat[0], 1'b0};
      2: bank = beat[0] ? 3'd7 : 3'd6;
      default: bank = {1'b0, beat[0], 1'b1};
    endcase
    return {bank, mac_entry(slot, beat[2:1], size_log2)};
  endfunction

  // cosine of an angle in pi/128 from the codec's quadrant table, as sign and magnitude
  function automatic logic [16:0] cosine(input logic vp9, input logic [7:0] angle);
    logic [6:0] index;
    index = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
    return {angle[7] ^ angle[6], cosine_magnitude(vp9, index)};
  endfunction

  function automatic logic signed [15:0] signed_value(input logic [16:0] value, input logic negate);
    return (value[16] ^ negate) ? -$signed(value[15:0]) : $signed(value[15:0]);
  endfunction

  // operation in flight: word fields and register locations
  typedef struct packed {
    logic            valid;
    logic            mac;
    fields_t         fields;
    logic [3:0]      read;
    logic [3:0][3:0] bank;
    logic [3:0][2:0] entry;
    logic [5:0]      cycle;
  } operation_t;

  // multiply-accumulate job of a D2U in flight
  typedef struct packed {
    logic       active;
    logic       first;
    logic       last;
    logic       minus;
    logic       even;
    logic [2:0] slot;
    logic [3:0] k;
  } job_t;

  // control of the stages after the multipliers
  typedef struct packed {
    logic            valid;
    logic            stream;
    logic            mac;
    logic [1:0]      pair;
    logic [3:0]      own_invert;
    logic [3:0]      write;
    logic [3:0]      final_step;
    logic [3:0]      negate;
    logic            clamp_all;
    logic [3:0][3:0] bank;
    logic [3:0][2:0] entry;
  } back_t;

  typedef struct packed {
    logic [3:0][1:0] sign_own;
    logic [3:0][1:0] sign_partner;
    logic [3:0][1:0] sign_single;
    logic [3:0][6:0] shift;
    logic [3:0][3:0] offset;
    logic [3:0][1:0] inverted;
    logic [3:0][1:0] clear;
  } sum_control_t;

  // engines: load, compute, drain
  logic [6:0] loaded_groups;

  // drain engine
  logic [6:0]               drain_group;
  logic [2:0]               drain_vector;
  logic [4:0]               drain_beat;
  logic [3:0]               drain_fetched;
  logic [3:0][REG_BITS-1:0] drain_data;
  logic [3:0][3:0]          drain_bank;
  logic [3:0]               drain_reads;
  logic                     drain_active;
  logic                     drain_ready;
  logic                     drain_waiting;
  logic [2:0]               drain_count;
  logic                     group_computed;
  logic                     drain_move;

  // bank write ports used by the datapath this cycle
  logic [15:0] datapath_write_banks;

  // load engine
  logic [6:0]               load_group;
  logic                     load_set;
  logic [2:0]               load_vector;
  logic [3:0]               load_beat;
  logic [3:0]               hold_pending;
  logic [3:0][REG_BITS-1:0] hold_data;
  logic [3:0][15:0]         hold_select;
  logic [3:0][2:0]          hold_entry;
  logic                     hold_last;
  logic [3:0]               hold_writes;
  logic                     hold_empties;
  logic                     load_allowed;
  logic                     load_accept;
  logic                     load_group_end;
  logic [23:0]              load_row;
  logic [3:0][6:0]          load_place;
  logic                     rect_move;
  logic                     rect_pending;
  logic                     rect_last;
  logic [3:0][17:0]         rect_data;
  logic [3:0][15:0]         rect_select;
  logic [3:0][2:0]          rect_entry;

  // free vector slots of the register file and groups still to load, as flags
  logic [3:0] load_credit;
  logic [6:0] load_left;
  logic       load_credit_any;
  logic       load_left_any;
  logic       load_taken;
  logic       drain_freed;

  assign load_taken = load_accept && load_group_end;
  assign drain_freed = drain_move && drain_beat == drain_beats_last && drain_vector == drain_group_last;
  assign load_allowed = busy && (mode == M_PROGRAM || (mode == M_MAC && !tail)) && load_credit_any
                        && load_left_any;

  always_ff @(posedge clk) begin
    logic [3:0] credit;
    logic [6:0] left;
    if (!rst_n) begin
      load_credit_any <= 1'b0;
      load_left_any <= 1'b0;
    end else if (cmd_accept) begin
      if (next_mode == M_MAC) begin
        credit = (next_length_log2 == 3'd5) ? 4'd4 : 4'd8 >> (next_length_log2 - 3'd3);
      end else begin
        credit = 4'd2;
      end
      credit = credit - 4'(drain_count) - 4'(landing[LATENCY-1]) - 4'(landing[LATENCY-2]) + 4'(drain_freed);
      load_credit <= credit;
      load_left <= (7'd1 << next_vectors_log2) >> next_group_log2;
      load_credit_any <= credit != 4'd0;
      load_left_any <= 1'b1;
    end else begin
      credit = load_credit - 4'(load_taken) + 4'(drain_freed);
      left = load_left - 7'(load_taken);
      load_credit <= credit;
      load_left <= left;
      load_credit_any <= credit != 4'd0;
      load_left_any <= left != 7'd0;
    end
  end
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      hold_writes[l] = hold_pending[l] && !(|(datapath_write_banks & hold_select[l]));
    end
  end
  assign hold_empties = (hold_pending & ~hold_writes) == 4'd0;
  assign load_accept = in_valid && in_ready && (mode == M_PROGRAM || mode == M_MAC);
  assign rect_move = rect_pending && (hold_pending == 4'd0 || hold_empties);
  assign load_group_end = (load_beat == beats_in_last) && (load_vector == group_last);
  assign load_row = load_locations(program_id, load_beat);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (mode == M_MAC) begin
        load_place[l] = mac_load_location(l, load_beat, load_group[2:0], length_log2);
      end else begin
        load_place[l] = place(load_row[6*l +: 6], load_vector, load_set, length_log2);
      end
    end
  end

  // an input beat waits in the hold register until each of its lanes finds
  // its bank's write port free of the datapath; a row of a rectangular AV1
  // unit is scaled by 2896 in a stage of its own on the way
  always_ff @(posedge clk) begin
    if (!rst_n || cmd_accept) begin
      hold_pending <= '0;
      hold_last <= 1'b0;
      rect_pending <= 1'b0;
      loaded_groups <= '0;
    end else begin
      hold_pending <= hold_pending & ~hold_writes;
      if (hold_pending != 4'd0 && hold_empties && hold_last) begin
        loaded_groups <= loaded_groups + 7'd1;
        hold_last <= 1'b0;
      end
      if (load_accept && !rect) begin
        hold_pending <= 4'b1111;
        hold_last <= load_group_end;
      end
      if (rect_move) begin
        hold_pending <= 4'b1111;
        hold_last <= rect_last;
        rect_pending <= 1'b0;
      end
      if (load_accept && rect) begin
        rect_pending <= 1'b1;
        rect_last <= load_group_end;
      end
    end
  end

  // input beat counts
  logic load_count_clk;

  clock_gate u_load_count_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || cmd_accept || load_accept),
    .test_enable(scan_en),
    .gated_clk  (load_count_clk)
  );

  always_ff @(posedge load_count_clk) begin
    if (!rst_n || cmd_accept) begin
      load_group <= '0;
      load_vector <= '0;
      load_beat <= '0;
    end else if (load_beat == beats_in_last) begin
      load_beat <= '0;
      if (load_vector == group_last) begin
        load_vector <= '0;
        load_group <= load_group + 7'd1;
      end else begin
        load_vector <= load_vector + 3'd1;
      end
    end else begin
      load_beat <= load_beat + 4'd1;
    end
  end

  // set of banks of the next group; units that follow one another without a
  // pause go on alternating, so a unit loads while the one before drains
  always_ff @(posedge clk) begin
    if (!rst_n || (cmd_accept && !busy)) begin
      load_set <= 1'b0;
    end else if (load_accept && load_group_end) begin
      load_set <= !load_set;
    end
  end

  // Round2(x * 2896, 12) and the AV1 input clamp of the row transform
  function automatic reg_t rect_scale(input logic [17:0] value, input logic wide);
    logic signed [31:0] product;
    logic signed [31:0] scaled;
    logic signed [31:0] bound;
    product = 32'($signed(value)) * 32'sd2896 + 32'sd2048;
    scaled = product >>> 12;
    bound = wide ? 32'sd131071 : 32'sd32767;
    if (scaled > bound) begin
      return REG_BITS'(bound);
    end else if (scaled < -bound - 32'sd1) begin
      return REG_BITS'(-bound - 32'sd1);
    end
    return REG_BITS'(scaled);
  endfunction

  // rectangular rows and the hold register
  logic rect_clk;
  logic hold_clk;

  clock_gate u_rect_load_gate (
    .clk        (clk),
    .enable     (load_accept && rect),
    .test_enable(scan_en),
    .gated_clk  (rect_clk)
  );

  always_ff @(posedge rect_clk) begin
    for (int l = 0; l < 4; l++) begin
      rect_data[l] <= in_data[18*l +: 18];
      rect_select[l] <= 16'd1 << physical(load_place[l])[6:3];
      rect_entry[l] <= load_place[l][2:0];
    end
  end

  clock_gate u_hold_load_gate (
    .clk        (clk),
    .enable     (rect_move || (load_accept && !rect)),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rect_move) begin
      for (int l = 0; l < 4; l++) begin
        hold_data[l] <= rect_scale(rect_data[l], clamp_wide);
        hold_select[l] <= rect_select[l];
        hold_entry[l] <= rect_entry[l];
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        hold_data[l] <= REG_BITS'(saturate_input(in_data[18*l +: 18], input_narrow));
        hold_select[l] <= 16'd1 << physical(load_place[l])[6:3];
        hold_entry[l] <= load_place[l][2:0];
      end
    end
  end

  // compute engine for register-file programs
  typedef enum logic {C_IDLE, C_RUN} compute_state_t;
  compute_state_t       compute_state;
  logic [6:0]           compute_group;
  logic                 compute_set;
  logic                 compute_group_end;
  logic [2:0]           compute_vector;
  logic [7:0]           compute_next;
  logic [7:0]           compute_remaining;
  logic [WORD_BITS-1:0] compute_word;
  logic [2:0]           compute_delay;
  logic [LATENCY-1:0]   landing;
  logic                 compute_issue;
  logic                 compute_start;
  logic [WORD_BITS-1:0] rom_word;
  logic                 mac_vector_done;
  logic                 compute_final;
  logic                 compute_chain;
  logic                 group_loading;

  // the next group starts straight after the last word of a group when its inputs are in
  // a group counts as loaded in the cycle its last input is written, because
  // its first operation reads the file two cycles after it starts
  assign group_loading = hold_pending != 4'd0 && hold_empties && hold_last;
  assign compute_start = busy && !tail && mode == M_PROGRAM && compute_group < groups
                         && (loaded_groups > compute_group || (group_loading && loaded_groups == compute_group));
  assign compute_chain = compute_group + 7'd1 < groups
                         && (loaded_groups > compute_group + 7'd1
                             || (group_loading && loaded_groups == compute_group + 7'd1));
  assign rom_word = program_word((compute_state == C_IDLE || compute_final) ? program_start : compute_next);

  assign group_computed = landing[LATENCY-1] || (mode == M_MAC && mac_vector_done);

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_accept) begin
      compute_state <= C_IDLE;
      compute_group <= '0;
      compute_vector <= '0;
      compute_delay <= '0;
    end else begin
      if (compute_state == C_IDLE) begin
        if (compute_start) begin
          compute_vector <= '0;
          compute_delay <= '0;
          compute_state <= C_RUN;
        end
      end else if (compute_delay != 3'd0) begin
        compute_delay <= compute_delay - 3'd1;
      end else if (compute_vector == group_last) begin
        compute_vector <= '0;
        if (compute_final) begin
          compute_state <= compute_chain ? C_RUN : C_IDLE;
          compute_group <= compute_group + 7'd1;
          compute_delay <= '0;
        end else begin
          compute_delay <= rom_word[F_DELAY_LOW +: F_DELAY_BITS];
        end
      end else begin
        compute_vector <= compute_vector + 3'd1;
      end
    end
  end

  // program word, loaded while idle and after the last vector of each word
  logic compute_clk;

  clock_gate u_compute_load_gate (
    .clk        (clk),
    .enable     (compute_state == C_IDLE || (compute_delay == 3'd0 && compute_vector == group_last)),
    .test_enable(scan_en),
    .gated_clk  (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    if (compute_state == C_IDLE || compute_final) begin
      compute_word <= rom_word;
      compute_next <= program_start + 8'd1;
      compute_remaining <= program_length;
      compute_final <= program_length == 8'd1;
    end else begin
      compute_word <= rom_word;
      compute_next <= compute_next + 8'd1;
      compute_remaining <= compute_remaining - 8'd1;
      compute_final <= compute_remaining == 8'd2;
    end
  end

  assign compute_issue = compute_state == C_RUN && compute_delay == 3'd0;
  assign compute_group_end = compute_issue && compute_vector == group_last && compute_final;

  // the last operation of a group marks the group computed when its result is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= '0;
    end else begin
      landing <= {landing[LATENCY-2:0], compute_group_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (cmd_accept && !busy)) begin
      compute_set <= 1'b0;
    end else if (compute_group_end) begin
      compute_set <= !compute_set;
    end
  end

  // a program pass only drains once its last operation is in stage P, which
  // uses the unit's settings for the last time, so the next unit's command
  // is taken in that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_allowed <= 1'b0;
    end else begin
      tail_allowed <= busy && !tail && mode == M_PROGRAM
                      && compute_state == C_IDLE && compute_group == groups
                      && landing[LATENCY-4:0] == '0;
    end
  end

  // HEVC multiply-accumulate sequencer
  logic [5:0]           mac_cycle;
  logic [6:0]           mac_vector;
  logic                 mac_running;
  logic                 mac_stall;
  logic                 mac_issue;
  logic [2:0]           mac_pair;
  logic [1:0]           mac_sub;
  logic [INSTANCES-1:0] mac_active;
  logic [INSTANCES-1:0] mac_even;
  job_t [INSTANCES-1:0] mac_jobs;

  always_comb begin
    mac_pair = 3'(mac_cycle) & quarter_mask;
    for (int j = 0; j < INSTANCES; j++) begin
      logic [5:0] local_cycle;
      logic [2:0] round;
      logic [5:0] job;
      logic       previous;
      previous = mac_cycle < 6'(j);
      local_cycle = previous ? mac_cycle + mac_cycles - 6'(j) : mac_cycle - 6'(j);
      round = 3'(local_cycle >> quarter_log2);
      job = (j < UNITS && j < 8) ? mac_job(UNITS, mac_size, round, 3'(j)) : 6'd0;
      mac_active[j] = job[5] && (j < int'(mac_unit_count))
                      && (previous ? (mac_vector != 7'd0 && mac_vector <= vectors)
                                   : (mac_vector < vectors));
      mac_even[j] = job[4];
      mac_jobs[j].active = mac_issue && mac_active[j];
      mac_jobs[j].first = (local_cycle & 6'(quarter_mask)) == 6'd0;
      mac_jobs[j].last = (local_cycle & 6'(quarter_mask)) == 6'(quarter_mask);
      mac_jobs[j].minus = job[4] && (mac_pair >= quarter_half);
      mac_jobs[j].even = job[4];
      mac_jobs[j].slot = mac_vector[2:0] - 3'(previous);
      mac_jobs[j].k = job[3:0];
    end
  end

  assign mac_running = busy && mode == M_MAC && mac_vector <= vectors;
  // the next vector's inputs must be in before the last round starts: a stall at
  // the vector boundary would let the first E job of the last round overwrite
  // even inputs that the jobs behind it still read
  assign mac_stall = (mac_cycle == 6'd0 && mac_vector == 7'd0 && loaded_groups == 7'd0)
                     || (mac_cycle == mac_last_round && mac_vector + 7'd1 < vectors
                         && loaded_groups <= mac_vector + 7'd1)
                     || (mac_vector == vectors && mac_cycle >= 6'(mac_unit_count));
  assign mac_issue = mac_running && !mac_stall;

  logic mac_count_clk;

  clock_gate u_mac_count_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || cmd_accept || mac_issue),
    .test_enable(scan_en),
    .gated_clk  (mac_count_clk)
  );

  always_ff @(posedge mac_count_clk) begin
    if (!rst_n || cmd_accept) begin
      mac_cycle <= '0;
      mac_vector <= '0;
    end else if (mac_cycle == mac_cycles_last) begin
      mac_cycle <= '0;
      mac_vector <= mac_vector + 7'd1;
    end else begin
      mac_cycle <= mac_cycle + 6'd1;
    end
  end

  // issue: the operation and its register locations
  operation_t issue;

  always_comb begin
    logic [6:0] where;
    logic [3:0] odd_entry;
    logic [3:0] even_entry;
    odd_entry = '0;
    even_entry = '0;
    issue = '0;
    issue.cycle = mac_cycle;
    where = '0;
    if (mode == M_MAC) begin
      issue.valid = mac_issue;
      issue.mac = 1'b1;
      issue.read = {{2{mac_issue && |(mac_active & mac_even)}}, {2{mac_issue && |(mac_active & ~mac_even)}}};
      mac_sub = 2'(mac_pair);
      odd_entry = mac_entry(mac_vector[2:0], 2'(mac_pair >> 1), length_log2);
      issue.bank[0] = {odd_entry[3], 1'b0, mac_pair[0], 1'b0};
      issue.bank[1] = {odd_entry[3], 1'b0, mac_pair[0], 1'b1};
      issue.entry[0] = odd_entry[2:0];
      issue.entry[1] = odd_entry[2:0];
      if (mac_pair >= quarter_half) begin
        mac_sub = 2'(mac_pair - quarter_half);
      end
      even_entry = mac_entry(mac_vector[2:0] - 3'(mac_cycle < 6'(quarter)), mac_sub, length_log2);
      issue.bank[2] = {even_entry[3], 1'b1, mac_pair >= quarter_half, 1'b0};
      issue.bank[3] = {even_entry[3], 1'b1, mac_pair >= quarter_half, 1'b1};
      issue.entry[2] = even_entry[2:0];
      issue.entry[3] = even_entry[2:0];
    end else begin
      mac_sub = '0;
      issue.valid = mode == M_PROGRAM && busy && compute_issue;
      issue.fields = word_fields(compute_word);
      issue.read = issue.valid ? ~compute_word[F_ZERO_LOW +: F_ZERO_BITS] : 4'd0;
      for (int l = 0; l < 4; l++) begin
        where = place({compute_word[F_BANK0_LOW + 6*l +: 3], compute_word[F_ENTRY0_LOW + 6*l +: 3]},
                      compute_vector, compute_set, length_log2);
        issue.bank[l] = physical(where)[6:3];
        issue.entry[l] = where[2:0];
      end
    end
  end

  // stage I: register-file read, with the entry of every bank decoded at issue
  operation_t           i_operation;
  job_t [INSTANCES-1:0] i_jobs;
  logic [15:0]          i_bank_read;
  logic [15:0][2:0]     i_bank_entry;
  logic [15:0]          issue_bank_read;
  logic [15:0][2:0]     issue_bank_entry;

  always_comb begin
    issue_bank_read = '0;
    issue_bank_entry = '0;
    for (int l = 0; l < 4; l++) begin
      if (issue.read[l]) begin
        issue_bank_read[issue.bank[l]] = 1'b1;
        issue_bank_entry[issue.bank[l]] = issue.entry[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_bank_read <= '0;
    end else begin
      i_bank_read <= issue_bank_read;
    end
  end

  always_ff @(posedge clk) begin
    i_bank_entry <= issue_bank_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_operation.valid <= 1'b0;
    end else begin
      i_operation.valid <= issue.valid;
    end
  end

  always_ff @(posedge clk) begin
    i_operation.mac <= issue.mac;
    i_operation.fields <= issue.fields;
    i_operation.read <= issue.read;
    i_operation.bank <= issue.bank;
    i_operation.entry <= issue.entry;
    i_operation.cycle <= issue.cycle;
    i_jobs <= mac_jobs;
  end

  // stream engine
  logic       stream_accept;
  logic       stream_ready;
  logic [3:0] stream_spill_count;
  logic [2:0] stream_spill_write;
  logic [2:0] stream_spill_read;
  logic       stream_direct;
  logic       stream_spill;
  logic       stream_unspill;

  // bank read ports: the datapath first, the drain engine takes the others
  logic [15:0][2:0] drain_bank_entry;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      drain_reads[l] = drain_active && !drain_fetched[l] && !i_bank_read[drain_bank[l]];
    end
    for (int b = 0; b < 16; b++) begin
      if (drain_mode == M_STREAM && b < 4) begin
        bank_read_entry[b] = stream_spill_read;
      end else if (i_bank_read[b]) begin
        bank_read_entry[b] = i_bank_entry[b];
      end else begin
        bank_read_entry[b] = drain_bank_entry[b];
      end
    end
  end

  // operands and rotation cosines, found in stage I
  operation_t               f1_operation;
  logic [3:0][REG_BITS-1:0] f1_operand;
  job_t [INSTANCES-1:0]     f1_jobs;
  logic [1:0][16:0]         f1_cosine;
  logic [1:0][16:0]         f1_sine;

  // with stage I empty the angles of an entering input beat are held; they
  // are ready one cycle after the command, so no beat enters in that cycle
  logic [1:0][16:0] i_cosine;
  logic [1:0][16:0] i_sine;
  logic [1:0][16:0] entry_cosine;
  logic [1:0][16:0] entry_sine;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      i_cosine[r] <= cosine(vp9_table, compute_word[F_UNIT0_ANGLE_LOW + 12*r +: 8]);
      i_sine[r] <= cosine(vp9_table, compute_word[F_UNIT0_ANGLE_LOW + 12*r +: 8] - 8'd64);
      f1_cosine[r] <= i_operation.valid ? i_cosine[r] : entry_cosine[r];
      f1_sine[r] <= i_operation.valid ? i_sine[r] : entry_sine[r];
    end
  end

  // operation of an entering input beat and its cosines
  logic entry_clk;

  clock_gate u_entry_load_gate (
    .clk        (clk),
    .enable     (cmd_accept),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_fields <= next_entry_fields;
    for (int r = 0; r < 2; r++) begin
      entry_cosine[r] <= cosine(cmd_codec == VP9, next_entry_fields.unit_angle[r]);
      entry_sine[r] <= cosine(cmd_codec == VP9, next_entry_fields.unit_angle[r] - 8'd64);
    end
  end

  logic [5:0] f1_valid_copy;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_operation.valid <= 1'b0;
      f1_valid_copy <= '0;
    end else begin
      f1_operation.valid <= i_operation.valid;
      f1_valid_copy <= {6{i_operation.valid}};
    end
  end

  always_ff @(posedge clk) begin
    f1_operation.mac <= i_operation.mac;
    f1_operation.fields <= i_operation.fields;
    f1_operation.read <= i_operation.read;
    f1_operation.bank <= i_operation.bank;
    f1_operation.entry <= i_operation.entry;
    f1_operation.cycle <= i_operation.cycle;
    f1_jobs <= i_jobs;
    for (int l = 0; l < 4; l++) begin
      f1_operand[l] <= i_operation.read[l] ? bank_read_data[i_operation.bank[l]] : '0;
    end
  end

  // stage F2: pre values, coefficients and multiplier operands; an input beat
  // of a stream pass or of a rectangular row enters here
  logic            enter;
  operation_t      current;
  data_t [3:0]     operand;
  data_t [4:0]     pre;
  logic [3:0][1:0] entry_lane;
  logic [3:0][17:0] entry_value;
  logic [3:0][1:0][1:0] entry_lane_copy;
  logic [3:0]      entry_narrow_copy;

  // input lane picks and saturation of an entering beat, a copy a lane
  always_ff @(posedge entry_clk) begin
    for (int l = 0; l < 4; l++) begin
      entry_lane_copy[l] <= {2{next_lanes_in[2*l +: 2]}};
      entry_narrow_copy[l] <= next_input_narrow;
    end
  end

  // the entry decision repeats the handshake without the hold register's terms
  assign enter = in_valid && busy && mode == M_STREAM && stream_ready;

  always_comb begin
    // an input beat enters only while F1 is empty, so F1's valid bit selects
    current = f1_operation;
    current.valid = f1_operation.valid || enter;
    if (!f1_valid_copy[4]) begin
      current.fields = entry_fields;
    end
    if (!f1_valid_copy[5]) begin
      current.mac = 1'b0;
      for (int l = 0; l < 4; l++) begin
        current.bank[l] = physical(load_place[l])[6:3];
        current.entry[l] = load_place[l][2:0];
      end
    end
    entry_lane = '0;
    entry_value = '0;
    // the input orders of the stream passes only ever move lanes 1 to 3
    for (int l = 0; l < 4; l++) begin
      if (!f1_valid_copy[l]) begin
        for (int h = 0; h < 2; h++) begin
          entry_lane[l] = entry_lane_copy[l][h];
          case (l)
            0: entry_value[l][9*h +: 9] = in_data[9*h +: 9];
            1: entry_value[l][9*h +: 9] = entry_lane[l][1] ? in_data[36 + 9*h +: 9] : in_data[18 + 9*h +: 9];
            2: entry_value[l][9*h +: 9] = !entry_lane[l][0] ? in_data[36 + 9*h +: 9]
                                          : (entry_lane[l][1] ? in_data[54 + 9*h +: 9] : in_data[18 + 9*h +: 9]);
            default: entry_value[l][9*h +: 9] = entry_lane[l][1] ? in_data[54 + 9*h +: 9]
                                                                 : in_data[18 + 9*h +: 9];
          endcase
        end
        operand[l] = saturate_input(entry_value[l], entry_narrow_copy[l]);
      end else begin
        operand[l] = DATA_BITS'($signed(f1_operand[l]));
      end
    end
  end

  function automatic data_t stage_clamp(input data_t value, input logic enable, input logic wide);
    data_t high;
    high = wide ? DATA_BITS'(131071) : DATA_BITS'(32767);
    if (enable && value > high) begin
      return high;
    end else if (enable && value < -high - DATA_BITS'(1)) begin
      return -high - DATA_BITS'(1);
    end
    return value;
  endfunction

  // pre values of the templates
  always_comb begin
    data_t a;
    data_t b;
    data_t c;
    data_t d;
    a = '0;
    b = '0;
    c = '0;
    d = '0;
    pre = {DATA_BITS'(0), operand[3], operand[2], operand[1], operand[0]};
    case (current.fields.kind)
      T_ADST4: begin
        pre[0] = operand[0] + operand[2];
        pre[1] = operand[2] + operand[3];
        pre[2] = operand[0] - operand[2];
        pre[3] = operand[3];
        pre[4] = operand[1];
      end
      T_HEVC_DCT4: begin
        pre[0] = operand[0] + operand[2];
        pre[1] = operand[0] - operand[2];
        pre[2] = operand[1];
        pre[3] = operand[3];
      end
      T_H264_EVEN: begin
        pre[0] = operand[0] + operand[1];
        pre[1] = operand[0] - operand[1];
        pre[2] = operand[2] + (operand[3] >>> 1);
        pre[3] = (operand[2] >>> 1) - operand[3];
      end
      T_H264_ODD_A: begin
        pre[0] = operand[2] - operand[1] - operand[3] - (operand[3] >>> 1);
        pre[1] = operand[0] + operand[3] - operand[1] - (operand[1] >>> 1);
        pre[2] = operand[3] - operand[0] + operand[2] + (operand[2] >>> 1);
        pre[3] = operand[1] + operand[2] + operand[0] + (operand[0] >>> 1);
      end
      T_H264_ODD_B: begin
        pre[0] = operand[0] + (operand[1] >>> 2);
        pre[1] = operand[1] - (operand[0] >>> 2);
        pre[2] = operand[2] + (operand[3] >>> 2);
        pre[3] = (operand[2] >>> 2) - operand[3];
      end
      T_WHT: begin
        a = wht_shift[0] ? operand[0] >>> 2 : operand[0];
        c = wht_shift[1] ? operand[1] >>> 2 : operand[1];
        d = wht_shift[2] ? operand[2] >>> 2 : operand[2];
        b = wht_shift[3] ? operand[3] >>> 2 : operand[3];
        pre[0] = a + c;
        pre[1] = c;
        pre[2] = b;
        pre[3] = d - b;
        pre[4] = (a + c - d + b) >>> 1;
      end
      T_GENERAL: begin
        for (int r = 0; r < 2; r++) begin
          if (current.fields.unit_mode[r] == UNIT_HADAMARD) begin
            if (!current.fields.unit_swap[r]) begin
              pre[2*r] = stage_clamp(operand[2*r] + operand[2*r+1], clamp_enable && !current.mac, clamp_wide);
              pre[2*r+1] = stage_clamp(operand[2*r] - operand[2*r+1], clamp_enable && !current.mac, clamp_wide);
            end else begin
              pre[2*r] = stage_clamp(operand[2*r+1] - operand[2*r], clamp_enable && !current.mac, clamp_wide);
              pre[2*r+1] = stage_clamp(operand[2*r+1] + operand[2*r], clamp_enable && !current.mac, clamp_wide);
            end
          end
        end
      end
      default: begin
      end
    endcase
  end

  // shifts of the lane sums, one-hot: 6, 7, 8, 10, 11, 12 and 14; offsets at bits 6, 9, 11 and 13
  localparam int SHIFT_OPTIONS = 7;
  localparam int SHIFT_AMOUNT [SHIFT_OPTIONS] = '{6, 7, 8, 10, 11, 12, 14};
  localparam int OFFSET_BIT [4] = '{6, 9, 11, 13};

  function automatic logic [6:0] shift_code(input logic [3:0] amount);
    logic [6:0] code;
    code = '0;
    for (int i = 0; i < SHIFT_OPTIONS; i++) begin
      code[i] = amount == 4'(SHIFT_AMOUNT[i]);
    end
    return code;
  endfunction

  function automatic logic [3:0] offset_select(input logic [3:0] amount);
    logic [3:0] code;
    for (int i = 0; i < 4; i++) begin
      code[i] = amount == 4'(OFFSET_BIT[i] + 1);
    end
    return code;
  endfunction

  // coefficients of every D2U, bypass of the D2Us and the signs and shifts of the lanes
  logic [INSTANCES-1:0][15:0] coefficient_a;
  logic [INSTANCES-1:0][15:0] coefficient_b;
  logic [INSTANCES-1:0]       bypass;
  logic [INSTANCES-1:0][1:0]  operand_select;
  sum_control_t               sum_control;
  logic [3:0][1:0]            shift_kind;
  logic [15:0]                sine1;
  logic [15:0]                sine2;
  logic [15:0]                sine3;
  logic [15:0]                sine4;

  always_comb begin
    case (sine_codec)
      VP9: {sine1, sine2, sine3, sine4} = {VP9_SINE1, VP9_SINE2, VP9_SINE3, VP9_SINE4};
      AV1: {sine1, sine2, sine3, sine4} = {AV1_SINE1, AV1_SINE2, AV1_SINE3, AV1_SINE4};
      default: {sine1, sine2, sine3, sine4} = {HEVC_SINE1, HEVC_SINE2, HEVC_SINE3, HEVC_SINE4};
    endcase
  end

  always_comb begin
    logic [16:0] c;
    logic [16:0] s;
    logic [15:0] scale;
    coefficient_a = '0;
    coefficient_b = '0;
    bypass = '0;
    operand_select = '0;
    sum_control.sign_own = {4{2'b01}};
    sum_control.sign_partner = '0;
    sum_control.sign_single = '0;
    shift_kind = {4{SHIFT_BYPASS}};
    scale = scale_16 ? 16'd11586 : 16'd5793;
    c = '0;
    s = '0;
    case (current.fields.kind)
      T_ADST4: begin
        coefficient_a[0] = sine1;
        coefficient_b[0] = sine2;
        coefficient_a[1] = sine2;
        coefficient_b[1] = -sine4;
        coefficient_a[2] = sine4;
        coefficient_b[2] = -sine1;
        coefficient_a[3] = sine3;
        coefficient_b[3] = sine3;
        coefficient_a[LANE_UNIT] = sine3;
        operand_select[2] = 2'd1;
        operand_select[LANE_UNIT] = 2'd3;
        sum_control.sign_single = {2'b00, 2'b11, 2'b01, 2'b01};
        shift_kind = {4{SHIFT_PRODUCT}};
      end
      T_HEVC_DCT4: begin
        coefficient_a[0] = 16'd64;
        coefficient_b[1] = 16'd64;
        coefficient_a[2] = 16'd83;
        coefficient_b[2] = 16'd36;
        coefficient_a[3] = 16'd36;
        coefficient_b[3] = -16'sd83;
        sum_control.sign_own = {2'b11, 2'b11, 2'b01, 2'b01};
        sum_control.sign_partner = {4{2'b01}};
        shift_kind = {4{SHIFT_PRODUCT}};
      end
      T_SCALE: begin
        coefficient_a[0] = scale;
        coefficient_b[1] = scale;
        coefficient_a[2] = scale;
        coefficient_b[3] = scale;
        shift_kind = {4{SHIFT_PRODUCT}};
      end
      T_RECT: begin
        coefficient_a[0] = 16'd2896;
        coefficient_b[1] = 16'd2896;
        coefficient_a[2] = 16'd2896;
        coefficient_b[3] = 16'd2896;
        shift_kind = {4{SHIFT_RECT}};
      end
      T_WHT: begin
        bypass = '1;
        operand_select[LANE_UNIT] = 2'd3;
        sum_control.sign_own = {2'b01, 2'b11, 2'b11, 2'b01};
        sum_control.sign_partner = {2'b11, 2'b00, 2'b00, 2'b01};
        sum_control.sign_single = {2'b01, 2'b01, 2'b01, 2'b11};
      end
      T_GENERAL: begin
        for (int r = 0; r < 2; r++) begin
          if (current.fields.unit_mode[r] == UNIT_ROTATE) begin
            c = f1_cosine[r];
            s = f1_sine[r];
            if (current.fields.unit_flip[r]) begin
              coefficient_a[2*r] = signed_value(s, current.fields.unit_swap[r]);
              coefficient_b[2*r] = signed_value(c, 1'b0);
              coefficient_a[2*r+1] = signed_value(c, 1'b0);
              coefficient_b[2*r+1] = signed_value(s, !current.fields.unit_swap[r]);
            end else begin
              coefficient_a[2*r] = signed_value(c, 1'b0);
              coefficient_b[2*r] = signed_value(s, !current.fields.unit_swap[r]);
              coefficient_a[2*r+1] = signed_value(s, current.fields.unit_swap[r]);
              coefficient_b[2*r+1] = signed_value(c, 1'b0);
            end
            shift_kind[2*r] = SHIFT_PRODUCT;
            shift_kind[2*r+1] = SHIFT_PRODUCT;
          end else begin
            bypass[2*r] = 1'b1;
            bypass[2*r+1] = 1'b1;
          end
          if (current.fields.post_mode[r] == POST_SH) begin
            sum_control.sign_partner[r] = 2'b01;
            sum_control.sign_partner[r+2] = 2'b01;
            sum_control.sign_own[r] = current.fields.post_orient[r] ? 2'b11 : 2'b01;
            sum_control.sign_own[r+2] = current.fields.post_orient[r] ? 2'b01 : 2'b11;
          end
        end
      end
      default: begin
        bypass = '1;
      end
    endcase
    if (current.mac) begin
      bypass = '0;
      sum_control.sign_own = {4{2'b01}};
      sum_control.sign_partner = '0;
      sum_control.sign_single = '0;
      for (int j = 0; j < INSTANCES; j++) begin
        logic [15:0] pair_coefficients;
        pair_coefficients = (j < UNITS && j < 8)
                            ? mac_coefficients(UNITS, mac_size, f1_operation.cycle, 3'(j)) : 16'd0;
        coefficient_a[j] = 16'($signed(pair_coefficients[15:8]));
        coefficient_b[j] = 16'($signed(pair_coefficients[7:0]));
        operand_select[j] = f1_jobs[j].even ? 2'd2 : 2'd1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      logic [3:0] amount;
      logic [1:0] count;
      case (shift_kind[k])
        SHIFT_PRODUCT: amount = product_shift;
        SHIFT_RECT: amount = 4'd12;
        default: amount = 4'd8;
      endcase
      sum_control.offset[k] = (shift_kind[k] == SHIFT_BYPASS) ? 4'd0 : offset_select(amount);
      sum_control.shift[k] = shift_code(amount - {2'd0, final_left});
      sum_control.clear[k] = final_left;
      count = 2'd0;
      for (int t = 0; t < 3; t++) begin
        logic [1:0] sign;
        sign = (t == 0) ? sum_control.sign_own[k] : ((t == 1) ? sum_control.sign_partner[k]
                                                                : sum_control.sign_single[k]);
        count = count + 2'(sign == 2'b11);
      end
      sum_control.inverted[k] = count;
    end
  end

  // multiplier operands, as one-hot picks of the pre values made in stage M1
  logic [INSTANCES-1:0][4:0] select_a;
  logic [INSTANCES-1:0][4:0] select_b;

  always_comb begin
    for (int j = 0; j < INSTANCES; j++) begin
      select_a[j] = '0;
      select_b[j] = '0;
      case (operand_select[j])
        2'd1: begin
          select_a[j][0] = 1'b1;
          select_b[j][1] = 1'b1;
        end
        2'd2: begin
          select_a[j][2] = 1'b1;
          select_b[j][3] = 1'b1;
        end
        2'd3: begin
          select_a[j][4] = 1'b1;
        end
        default: begin
          if (j < 4) begin
            select_a[j][bypass[j] ? j % 4 : (j % 4) / 2 * 2] = 1'b1;
            select_b[j][(j % 4) / 2 * 2 + 1] = 1'b1;
          end
        end
      endcase
      if (j >= UNITS && j != LANE_UNIT) begin
        select_b[j] = '0;
      end
    end
  end

  data_t [4:0]                              x_pre;
  logic [INSTANCES-1:0][4:0]                x_select_a;
  logic [INSTANCES-1:0][4:0]                x_select_b;
  logic [INSTANCES-1:0][2:0][7:0][2:0]     x_digits_a;
  logic [INSTANCES-1:0][2:0][7:0][2:0]     x_digits_b;

  // radix-4 Booth recoding of a coefficient, digits as {negative, two, one}
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] coefficient);
    logic [16:0] bits;
    logic [7:0][2:0] digits;
    bits = {coefficient, 1'b0};
    for (int d = 0; d < 8; d++) begin
      digits[d][0] = bits[2*d] ^ bits[2*d+1];
      digits[d][1] = (bits[2*d+2] && !bits[2*d+1] && !bits[2*d])
                     || (!bits[2*d+2] && bits[2*d+1] && bits[2*d]);
      digits[d][2] = bits[2*d+2];
    end
    return digits;
  endfunction
  back_t                                    x_control;
  sum_control_t                             x_sum_control;
  job_t [INSTANCES-1:0]                     x_jobs;
  back_t                                    current_control;

  always_comb begin
    current_control.valid = current.valid && !current.mac;
    current_control.stream = mode == M_STREAM;
    current_control.mac = current.mac;
    for (int r = 0; r < 2; r++) begin
      current_control.pair[r] = current.fields.post_mode[r] == POST_H;
    end
    // the first lane of a pair subtracts itself when the pair is oriented, the second otherwise
    for (int k = 0; k < 4; k++) begin
      current_control.own_invert[k] = current.fields.negate[k]
                                      ^ (current_control.pair[k % 2]
                                         && ((k < 2) == current.fields.post_orient[k % 2]));
    end
    current_control.write = current.fields.write;
    current_control.final_step = current.fields.final_step;
    current_control.negate = current.fields.negate;
    current_control.clamp_all = current.fields.clamp_all;
    current_control.bank = current.bank;
    current_control.entry = current.entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_control.valid <= 1'b0;
    end else begin
      x_control.valid <= current_control.valid;
    end
  end

  // a bypassed D2U multiplies its first operand by 256
  always_ff @(posedge clk) begin
    x_pre <= pre;
    for (int j = 0; j < INSTANCES; j++) begin
      x_select_a[j] <= select_a[j];
      x_select_b[j] <= select_b[j];
      x_digits_a[j] <= {3{booth_digits(bypass[j] ? 16'd256 : coefficient_a[j])}};
      x_digits_b[j] <= {3{booth_digits((j < UNITS && !bypass[j]) ? coefficient_b[j] : 16'd0)}};
    end
    x_control.stream <= current_control.stream;
    x_control.mac <= current_control.mac;
    x_control.pair <= current_control.pair;
    x_control.own_invert <= current_control.own_invert;
    x_control.write <= current_control.write;
    x_control.final_step <= current_control.final_step;
    x_control.negate <= current_control.negate;
    x_control.clamp_all <= current_control.clamp_all;
    x_control.bank <= current_control.bank;
    x_control.entry <= current_control.entry;
    x_sum_control <= sum_control;
    x_jobs <= f1_jobs;
  end

  // stage M1: operand picks and the products of every D2U in carry-save form
  logic [INSTANCES-1:0][SUM_BITS-1:0] product_sum;
  logic [INSTANCES-1:0][SUM_BITS-1:0] product_carry;
  back_t                              p_control;
  sum_control_t                       p_sum_control;
  job_t [INSTANCES-1:0]               p_jobs;

  for (genvar j = 0; j < INSTANCES; j++) begin : g_unit
    data_t                          operand_a;
    logic [OPERAND_BITS-1:0]        operand_b;

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      for (int i = 0; i < 5; i++) begin
        operand_a = operand_a | ({DATA_BITS{x_select_a[j][i]}} & x_pre[i]);
        operand_b = operand_b | ({OPERAND_BITS{x_select_b[j][i]}} & x_pre[i][OPERAND_BITS-1:0]);
      end
    end

    txfm_d2u #(
      .A_BITS(DATA_BITS),
      .B_BITS(OPERAND_BITS),
      .WIDTH(SUM_BITS)
    ) u_d2u (
      .clk          (clk),
      .operand_a    (operand_a),
      .operand_b    (operand_b),
      .digits_a     (x_digits_a[j]),
      .digits_b     ((j < UNITS) ? x_digits_b[j] : '0),
      .sum          (product_sum[j]),
      .carry        (product_carry[j])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_control.valid <= 1'b0;
    end else begin
      p_control.valid <= x_control.valid;
    end
  end

  always_ff @(posedge clk) begin
    p_control.stream <= x_control.stream;
    p_control.mac <= x_control.mac;
    p_control.pair <= x_control.pair;
    p_control.own_invert <= x_control.own_invert;
    p_control.write <= x_control.write;
    p_control.final_step <= x_control.final_step;
    p_control.negate <= x_control.negate;
    p_control.clamp_all <= x_control.clamp_all;
    p_control.bank <= x_control.bank;
    p_control.entry <= x_control.entry;
    p_sum_control <= x_sum_control;
    p_jobs <= x_jobs;
  end

  // sign controls of the lane sums, one copy for each quarter of the terms
  logic [3:0][2:0][7:0] p_term_enable;
  logic [3:0][2:0][7:0] p_term_invert;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 3; t++) begin
        logic [1:0] sign;
        sign = (t == 0) ? x_sum_control.sign_own[k] : ((t == 1) ? x_sum_control.sign_partner[k]
                                                                  : x_sum_control.sign_single[k]);
        p_term_enable[k][t] <= {8{sign[0]}};
        p_term_invert[k][t] <= {8{sign == 2'b11}};
      end
    end
  end

  // stage M2: lane sums with the rounding offset, scaled back; the halves of
  // each product and up to three products a lane meet in one carry-save tree
  value_t [3:0] lane_value;

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic [6:0][SUM_BITS-1:0] terms;
    logic [SUM_BITS-1:0]      sum_vector;
    logic [SUM_BITS-1:0]      carry_vector;
    sum_t                     total;
    value_t                   shifted;

    always_comb begin
      logic [SUM_BITS-1:0] constant;
      int source;
      int copy;
      constant = SUM_BITS'(p_sum_control.inverted[k]) << 1;
      for (int i = 0; i < 4; i++) begin
        constant[OFFSET_BIT[i]] = p_sum_control.offset[k][i];
      end
      for (int t = 0; t < 3; t++) begin
        source = (t == 0) ? k : ((t == 1) ? (k ^ 2) : LANE_UNIT);
        for (int b = 0; b < SUM_BITS; b++) begin
          copy = b * 4 / SUM_BITS;
          terms[2*t][b] = (p_term_enable[k][t][copy] & product_sum[source][b]) ^ p_term_invert[k][t][copy];
          terms[2*t+1][b] = (p_term_enable[k][t][copy+4] & product_carry[source][b])
                            ^ p_term_invert[k][t][copy+4];
        end
      end
      terms[6] = constant;
    end

    txfm_compressor #(
      .TERMS(7),
      .WIDTH(SUM_BITS)
    ) u_compressor (
      .terms(terms),
      .sum  (sum_vector),
      .carry(carry_vector)
    );

    // an identity scale of 2 or 4 shifts less and clears the bits below
    always_comb begin
      total = sum_t'(sum_vector + carry_vector);
      shifted = '0;
      for (int i = 0; i < SHIFT_OPTIONS; i++) begin
        shifted = shifted | ({VALUE_BITS{p_sum_control.shift[k][i]}} & VALUE_BITS'(total >>> SHIFT_AMOUNT[i]));
      end
      lane_value[k] = shifted & ~((VALUE_BITS'(1) << p_sum_control.clear[k]) - VALUE_BITS'(1));
    end
  end

  // HEVC accumulators, job completion and the O store
  accumulator_t [INSTANCES-1:0] accumulate_plus;
  accumulator_t [INSTANCES-1:0] accumulate_minus;
  logic                         complete_valid;
  logic                         complete_even;
  logic [2:0]                   complete_slot;
  logic [3:0]                   complete_k;
  logic [UNIT_BITS-1:0]         complete_unit;
  accumulator_t                 complete_plus;
  accumulator_t                 complete_minus;
  accumulator_t [15:0]          o_store;
  logic [3:0]                   o_partner;

  for (genvar j = 0; j < INSTANCES; j++) begin : g_accumulator
    logic [2:0][ACCUMULATOR_BITS-1:0] plus_terms;
    logic [3:0][ACCUMULATOR_BITS-1:0] minus_terms;
    logic [ACCUMULATOR_BITS-1:0]      plus_sum;
    logic [ACCUMULATOR_BITS-1:0]      plus_carry;
    logic [ACCUMULATOR_BITS-1:0]      minus_sum;
    logic [ACCUMULATOR_BITS-1:0]      minus_carry;

    // job flags, a copy for each quarter of the accumulator bits
    logic [7:0] first_copy;
    logic [7:0] minus_copy;
    logic       active;
    logic       accumulate_clk;

    always_ff @(posedge clk) begin
      first_copy <= {8{x_jobs[j].first}};
      minus_copy <= {8{x_jobs[j].minus}};
      active <= x_jobs[j].active;
    end

    always_comb begin
      logic [ACCUMULATOR_BITS-1:0] high_term;
      logic [ACCUMULATOR_BITS-1:0] low_term;
      int copy;
      high_term = ACCUMULATOR_BITS'(product_sum[j]);
      low_term = ACCUMULATOR_BITS'(product_carry[j]);
      for (int b = 0; b < ACCUMULATOR_BITS; b++) begin
        copy = b / (ACCUMULATOR_BITS / 4);
        plus_terms[0][b] = !first_copy[copy] && accumulate_plus[j][b];
        minus_terms[0][b] = !first_copy[copy + 4] && accumulate_minus[j][b];
        minus_terms[1][b] = minus_copy[copy] ^ high_term[b];
        minus_terms[2][b] = minus_copy[copy + 4] ^ low_term[b];
      end
      plus_terms[1] = high_term;
      plus_terms[2] = low_term;
      minus_terms[3] = minus_copy[0] ? ACCUMULATOR_BITS'(2) : '0;
    end

    txfm_compressor #(
      .TERMS(3),
      .WIDTH(ACCUMULATOR_BITS)
    ) u_plus (
      .terms(plus_terms),
      .sum  (plus_sum),
      .carry(plus_carry)
    );

    txfm_compressor #(
      .TERMS(4),
      .WIDTH(ACCUMULATOR_BITS)
    ) u_minus (
      .terms(minus_terms),
      .sum  (minus_sum),
      .carry(minus_carry)
    );

    clock_gate u_accumulate_load_gate (
      .clk        (clk),
      .enable     (active),
      .test_enable(scan_en),
      .gated_clk  (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      accumulate_plus[j] <= plus_sum + plus_carry;
      accumulate_minus[j] <= minus_sum + minus_carry;
    end
  end

  logic                         complete_any;
  logic                         complete_clk;

  always_comb begin
    complete_any = 1'b0;
    for (int j = 0; j < INSTANCES; j++) begin
      complete_any = complete_any || (p_jobs[j].active && p_jobs[j].last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= complete_any;
    end
  end

  // the completing D2U's sums are read from its accumulators in the next cycle
  clock_gate u_complete_load_gate (
    .clk        (clk),
    .enable     (complete_any),
    .test_enable(scan_en),
    .gated_clk  (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    for (int j = 0; j < INSTANCES; j++) begin
      if (p_jobs[j].active && p_jobs[j].last) begin
        complete_even <= p_jobs[j].even;
        complete_slot <= p_jobs[j].slot;
        complete_k <= p_jobs[j].k;
        complete_unit <= UNIT_BITS'(j);
      end
    end
  end

  always_comb begin
    complete_plus = '0;
    complete_minus = '0;
    for (int j = 0; j < INSTANCES; j++) begin
      if (complete_unit == UNIT_BITS'(j)) begin
        complete_plus = accumulate_plus[j];
        complete_minus = accumulate_minus[j];
      end
    end
    o_partner = 4'(beats_out) * 4'd2 - 4'd1 - complete_k;
  end

  // odd sums, an entry at a time
  for (genvar e = 0; e < 16; e++) begin : g_o_store
    logic store_clk;

    clock_gate u_o_store_load_gate (
      .clk        (clk),
      .enable     (complete_valid && !complete_even && complete_k == e),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      o_store[e] <= complete_plus;
    end
  end

  // stage P inputs: lane values, or in HEVC passes the combine of an E job,
  // whose lanes take E[k], E[N/2-1-k], O[k] and O[N/2-1-k]
  value_t [3:0] d_value;
  back_t        d_control;

  // the pass mode picks the lane inputs, a copy for each half of a lane
  logic [3:0][1:0] mac_pick;

  always_ff @(posedge plan_clk) begin
    mac_pick <= {8{next_mode == M_MAC}};
  end

  always_ff @(posedge clk) begin
    value_t [3:0] combine;
    int copy;
    combine[0] = VALUE_BITS'(complete_plus);
    combine[1] = VALUE_BITS'(complete_minus);
    combine[2] = VALUE_BITS'(o_store[complete_k]);
    combine[3] = VALUE_BITS'(o_store[o_partner]);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < VALUE_BITS; b++) begin
        copy = (b < VALUE_BITS / 2) ? 0 : 1;
        d_value[k][b] <= mac_pick[k][copy] ? combine[k][b] : lane_value[k][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_control.valid <= 1'b0;
    end else if (mode == M_MAC) begin
      d_control.valid <= complete_valid && complete_even;
    end else begin
      d_control.valid <= p_control.valid;
    end
  end

  // lanes 0..3 of a combine hold outputs k, N/2-1-k, N-1-k and N/2+k
  always_ff @(posedge clk) begin
    logic [2:0] area_slot;
    logic [3:0] output_entry;
    if (mode == M_MAC) begin
      area_slot = mac_place(UNITS, mac_size, 3'(complete_k));
      d_control.stream <= 1'b0;
      d_control.mac <= 1'b1;
      d_control.pair <= 2'b11;
      d_control.own_invert <= 4'b1100;
      d_control.write <= 4'b1111;
      d_control.final_step <= 4'b1111;
      d_control.negate <= 4'b0000;
      d_control.clamp_all <= 1'b0;
      output_entry = mac_entry(complete_slot, area_slot[1:0], length_log2);
      d_control.bank[0] <= {output_entry[3], area_slot[2], 2'(complete_k[1:0] + 2'd0)};
      d_control.bank[1] <= {output_entry[3], area_slot[2], 2'(complete_k[1:0] + 2'd2)};
      d_control.bank[2] <= {output_entry[3], area_slot[2], 2'(complete_k[1:0] + 2'd1)};
      d_control.bank[3] <= {output_entry[3], area_slot[2], 2'(complete_k[1:0] + 2'd3)};
      for (int l = 0; l < 4; l++) begin
        d_control.entry[l] <= output_entry[2:0];
      end
    end else begin
      d_control.stream <= p_control.stream;
      d_control.mac <= p_control.mac;
      d_control.pair <= p_control.pair;
      d_control.own_invert <= p_control.own_invert;
      d_control.write <= p_control.write;
      d_control.final_step <= p_control.final_step;
      d_control.negate <= p_control.negate;
      d_control.clamp_all <= p_control.clamp_all;
      d_control.bank <= p_control.bank;
      d_control.entry <= p_control.entry;
    end
  end

  // lane controls of stage P, two copies each
  logic [3:0][1:0] d_pair_copy;
  logic [3:0][1:0] d_own_invert_copy;
  logic [3:0][1:0] d_negate_copy;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (mode == M_MAC) begin
        d_pair_copy[k] <= 2'b11;
        d_own_invert_copy[k] <= {2{k >= 2}};
        d_negate_copy[k] <= 2'b00;
      end else begin
        d_pair_copy[k] <= {2{p_control.pair[k % 2]}};
        d_own_invert_copy[k] <= {2{p_control.own_invert[k]}};
        d_negate_copy[k] <= {2{p_control.negate[k]}};
      end
    end
  end

  // stage P: post pairs, negation, stage clamp and the pass's final rounding
  reg_t [3:0] result;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic pair;

    assign pair = d_control.pair[k % 2];

    txfm_lane #(
      .VALUE_BITS(VALUE_BITS),
      .RESULT_BITS(REG_BITS)
    ) u_lane (
      .own        (d_value[k]),
      .partner    (d_value[k ^ 2]),
      .pair       (d_pair_copy[k]),
      .own_invert (d_own_invert_copy[k]),
      .negate     (d_negate_copy[k]),
      .clamp      (lane_clamp_enable[k] && (pair || d_control.clamp_all)),
      .clamp_wide (lane_clamp_wide[k]),
      .final_step (d_control.final_step[k]),
      .shift_select(lane_shift_select[k]),
      .offset     (lane_offset[k]),
      .limit_mask ({lane_limit_mask[k], 11'd0}),
      .limit_high (lane_limit_high),
      .edge_high  (lane_edge_high),
      .edge_low   (d_control.negate[k] ? lane_edge_low_negated : lane_edge_low),
      .result     (result[k])
    );
  end

  // stage W: results to the register file, or straight to the output in stream passes
  reg_t [3:0]      w_result;
  logic            w_valid;
  logic            w_mac;
  logic [3:0]      w_write;
  logic            w_spill;
  logic [3:0]      w_spill_copy;
  logic [15:0]      w_bank_write;
  logic [15:0][3:0] w_bank_lane;
  logic [15:0][2:0] w_bank_entry;
  logic [15:0]      d_bank_write;
  logic [15:0][3:0] d_bank_lane;
  logic [15:0][2:0] d_bank_entry;

  // bank write ports of the results, decoded a stage ahead
  always_comb begin
    d_bank_write = '0;
    d_bank_lane = '0;
    d_bank_entry = '0;
    for (int l = 0; l < 4; l++) begin
      if (d_control.write[l] && d_control.valid && !d_control.stream) begin
        d_bank_write[d_control.bank[l]] = 1'b1;
        d_bank_lane[d_control.bank[l]] = 4'd1 << l;
        d_bank_entry[d_control.bank[l]] = d_control.entry[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_spill <= 1'b0;
      w_spill_copy <= '0;
      w_bank_write <= '0;
    end else begin
      w_valid <= d_control.valid && !d_control.stream;
      w_bank_write <= d_bank_write;
      w_spill <= stream_spill;
      w_spill_copy <= {4{stream_spill}};
    end
  end

  always_ff @(posedge clk) begin
    w_result <= result;
    w_mac <= d_control.mac;
    w_write <= d_control.write;
    w_bank_lane <= d_bank_lane;
    w_bank_entry <= d_bank_entry;
  end

  // in stream passes a result that cannot go to the output waits in banks 0..3
  assign stream_direct = d_control.valid && d_control.stream && (!out_valid || out_ready)
                         && stream_spill_count == 4'd0 && !w_spill;
  assign stream_spill = d_control.valid && d_control.stream && !stream_direct;
  assign stream_unspill = drain_mode == M_STREAM && stream_spill_count != 4'd0 && (!out_valid || out_ready);

  always_comb begin
    // spills come only in stream passes, datapath results and held inputs
    // only in the others, and a held input waits for a bank the datapath
    // leaves free, so the three sources are merged without priority
    datapath_write_banks = w_bank_write;
    bank_write_enable = w_bank_write;
    for (int b = 0; b < 16; b++) begin
      bank_write_entry[b] = {3{w_bank_write[b]}} & w_bank_entry[b];
      bank_write_data[b] = '0;
      for (int l = 0; l < 4; l++) begin
        bank_write_data[b] = bank_write_data[b] | ({REG_BITS{w_bank_lane[b][l]}} & w_result[l]);
        if (hold_writes[l] && hold_select[l][b]) begin
          bank_write_enable[b] = 1'b1;
          bank_write_entry[b] = bank_write_entry[b] | hold_entry[l];
          bank_write_data[b] = bank_write_data[b] | hold_data[l];
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (w_spill_copy[l]) begin
        bank_write_enable[l] = 1'b1;
        bank_write_entry[l] = bank_write_entry[l] | stream_spill_write;
        bank_write_data[l] = bank_write_data[l] | w_result[l];
      end
    end
  end

  // HEVC output landing: E jobs complete in vector order, so one count finds
  // the end of each vector
  logic [4:0] mac_written;
  logic       mac_write_done;

  assign mac_write_done = w_valid && w_mac;
  assign mac_vector_done = mac_write_done && mac_written == 5'(quarter_mask);

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_accept) begin
      mac_written <= '0;
    end else if (mac_write_done) begin
      if (mac_written == 5'(quarter_mask)) begin
        mac_written <= '0;
      end else begin
        mac_written <= mac_written + 5'd1;
      end
    end
  end

  // drain engine: each lane of an output beat reads its bank when the datapath
  // leaves the port free; the locations of a beat are found a cycle ahead
  logic        plan_new;
  logic [6:0]  ahead_group;
  logic [2:0]  ahead_vector;
  logic [4:0]  ahead_beat;
  logic [6:0]  where_group;
  logic [2:0]  where_vector;
  logic [4:0]  where_beat;
  logic        next_kernel_flip;
  logic        where_set;
  logic        drain_new;

  assign next_kernel_flip = kernel == K_FLIPADST;
  logic [4:0]  drain_source_beat;
  logic [23:0] drain_row;
  logic [3:0][3:0] next_drain_bank;
  logic [3:0][2:0] next_drain_entry;

  // the first vector of a group lands a cycle before the last one, so its
  // drain may start then
  assign drain_ready = drain_waiting || (landing[LATENCY-1] && drain_vector == 3'd0 && drain_group_last != 3'd0);

  // computed groups not yet drained
  always_ff @(posedge clk) begin
    logic [2:0] count;
    if (!rst_n || out_start) begin
      drain_count <= '0;
      drain_waiting <= 1'b0;
    end else begin
      count = drain_count + 3'(group_computed) - 3'(drain_freed);
      drain_count <= count;
      drain_waiting <= count != 3'd0;
    end
  end

  assign drain_active = busy && drain_program_mode && drain_ready && drain_fetched != 4'b1111;

  always_comb begin
    ahead_group = drain_group;
    ahead_vector = drain_vector;
    ahead_beat = drain_beat + 5'd1;
    if (drain_beat == drain_beats_last) begin
      ahead_beat = '0;
      ahead_vector = drain_vector + 3'd1;
      if (drain_vector == drain_group_last) begin
        ahead_vector = '0;
        ahead_group = drain_group + 7'd1;
      end
    end
  end

  // the beat whose locations are loaded next, kept in registers so that the
  // location tables are read straight from flops
  logic where_clk;

  clock_gate u_where_load_gate (
    .clk        (clk),
    .enable     (out_start || drain_new || drain_move),
    .test_enable(scan_en),
    .gated_clk  (where_clk)
  );

  always_ff @(posedge where_clk) begin
    if (cmd_accept && !busy) begin
      where_group <= '0;
      where_vector <= '0;
      where_beat <= '0;
      drain_source_beat <= (next_kernel_flip) ? (5'd1 << (next_length_log2 - 3'd2)) - 5'd1 : 5'd0;
    end else if (handoff) begin
      where_group <= '0;
      where_vector <= '0;
      where_beat <= '0;
      drain_source_beat <= flip ? beats_out_last : 5'd0;
    end else if (where_beat == drain_beats_last) begin
      where_beat <= '0;
      drain_source_beat <= drain_flip ? drain_beats_last : 5'd0;
      if (where_vector == drain_group_last) begin
        where_vector <= '0;
        where_group <= where_group + 7'd1;
      end else begin
        where_vector <= where_vector + 3'd1;
      end
    end else begin
      where_beat <= where_beat + 5'd1;
      drain_source_beat <= drain_flip ? drain_source_beat - 5'd1 : drain_source_beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (cmd_accept && !busy)) begin
      where_set <= 1'b0;
    end else if ((drain_new || drain_move) && !handoff && where_beat == drain_beats_last
                 && where_vector == drain_group_last) begin
      where_set <= !where_set;
    end
  end
  assign drain_row = drain_locations(drain_program, 4'(drain_source_beat));

  function automatic logic [6:0] mac_drain_location(input logic [5:0] position, input logic [2:0] size_log2,
                                                    input logic [2:0] slot);
    logic [5:0] size;
    logic [5:0] half;
    logic [5:0] quarter_size;
    logic [3:0] k;
    logic [1:0] t;
    logic [2:0] area_slot;
    size = 6'd1 << size_log2;
    half = size >> 1;
    quarter_size = size >> 2;
    if (position < half) begin
      if (position < quarter_size) begin
        k = 4'(position);
        t = 2'd0;
      end else begin
        k = 4'(half - 6'd1 - position);
        t = 2'd2;
      end
    end else if (position >= size - quarter_size) begin
      k = 4'(size - 6'd1 - position);
      t = 2'd1;
    end else begin
      k = 4'(position - half);
      t = 2'd3;
    end
    area_slot = mac_place(UNITS, 2'(size_log2 - 3'd3), 3'(k));
    return {area_slot[2], 2'(k[1:0] + t), mac_entry(slot, area_slot[1:0], size_log2)};
  endfunction

  always_comb begin
    logic [6:0] where;
    logic [1:0] lane;
    for (int l = 0; l < 4; l++) begin
      lane = drain_flip ? 2'(3 - l) : 2'(l);
      if (drain_mode == M_MAC) begin
        // one table for each size, so no size arithmetic lies on this path
        case (drain_length_log2)
          3'd3: where = mac_drain_location({where_beat[3:0], 2'(l)}, 3'd3, where_group[2:0]);
          3'd4: where = mac_drain_location({where_beat[3:0], 2'(l)}, 3'd4, where_group[2:0]);
          default: where = mac_drain_location({where_beat[3:0], 2'(l)}, 3'd5, where_group[2:0]);
        endcase
      end else begin
        where = place(drain_row[6*lane +: 6], where_vector, where_set, drain_length_log2);
      end
      next_drain_bank[l] = physical(where)[6:3];
      next_drain_entry[l] = where[2:0];
    end
  end

  // the lanes of an output beat lie in different banks, and the other banks
  // keep their entries
  logic drain_bank_clk;

  clock_gate u_drain_bank_load_gate (
    .clk        (clk),
    .enable     (drain_new || drain_move),
    .test_enable(scan_en),
    .gated_clk  (drain_bank_clk)
  );

  always_ff @(posedge drain_bank_clk) begin
    drain_bank <= next_drain_bank;
    for (int l = 0; l < 4; l++) begin
      drain_bank_entry[next_drain_bank[l]] <= next_drain_entry[l];
    end
  end

  assign drain_move = busy && drain_program_mode && drain_ready
                      && (drain_fetched | drain_reads) == 4'b1111 && (!out_valid || out_ready);

  for (genvar l = 0; l < 4; l++) begin : g_drain_lane
    logic data_clk;

    clock_gate u_drain_data_load_gate (
      .clk        (clk),
      .enable     (drain_reads[l]),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      drain_data[l] <= bank_read_data[drain_bank[l]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_new <= 1'b0;
      drain_new <= 1'b0;
    end else begin
      plan_new <= cmd_accept;
      drain_new <= out_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || out_start || drain_move) begin
      drain_fetched <= '0;
    end else begin
      drain_fetched <= drain_fetched | drain_reads;
    end
  end

  logic drain_count_clk;

  clock_gate u_drain_count_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || out_start || drain_move),
    .test_enable(scan_en),
    .gated_clk  (drain_count_clk)
  );

  always_ff @(posedge drain_count_clk) begin
    if (!rst_n || out_start) begin
      drain_group <= '0;
      drain_vector <= '0;
      drain_beat <= '0;
    end else begin
      drain_group <= ahead_group;
      drain_vector <= ahead_vector;
      drain_beat <= ahead_beat;
    end
  end

  // stream bookkeeping: beats still to take, and results in flight or
  // spilled, kept with flags for the input handshake
  logic [9:0] stream_left;
  logic [3:0] stream_occupancy;
  logic       stream_more;
  logic       stream_room;

  assign stream_accept = in_valid && in_ready && mode == M_STREAM;
  assign stream_ready = stream_more && stream_room && !plan_new && !tail;

  always_ff @(posedge clk) begin
    logic [9:0] left;
    logic [3:0] occupancy;
    if (!rst_n) begin
      stream_more <= 1'b0;
      stream_room <= 1'b0;
    end else if (cmd_accept) begin
      stream_left <= 10'(7'd1 << next_vectors_log2) << (next_length_log2 - 3'd2);
      stream_occupancy <= '0;
      stream_more <= 1'b1;
      stream_room <= 1'b1;
    end else begin
      left = stream_left - 10'(stream_accept);
      occupancy = stream_occupancy + 4'(stream_accept) - 4'(stream_direct) - 4'(stream_unspill);
      stream_left <= left;
      stream_occupancy <= occupancy;
      stream_more <= left != 10'd0;
      stream_room <= occupancy < 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_accept) begin
      stream_spill_count <= '0;
      stream_spill_write <= '0;
      stream_spill_read <= '0;
    end else begin
      if (w_spill) begin
        stream_spill_write <= stream_spill_write + 3'd1;
      end
      if (stream_unspill) begin
        stream_spill_read <= stream_spill_read + 3'd1;
      end
      stream_spill_count <= stream_spill_count + 4'(w_spill) - 4'(stream_unspill);
    end
  end

  // zero engine for illegal units
  logic [10:0] zero_beats_in;
  logic [10:0] zero_beats_out;
  logic        zero_more;
  logic        zero_move;

  assign zero_move = zero_more && !tail && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_more <= 1'b0;
    end else if (cmd_accept) begin
      zero_more <= next_mode == M_ZERO;
    end else if (zero_move && zero_beats_out == out_total - 11'd1) begin
      zero_more <= 1'b0;
    end
  end

  logic zero_in_clk;
  logic zero_out_clk;

  clock_gate u_zero_in_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || cmd_accept || (in_valid && in_ready && mode == M_ZERO)),
    .test_enable(scan_en),
    .gated_clk  (zero_in_clk)
  );

  always_ff @(posedge zero_in_clk) begin
    if (!rst_n || cmd_accept) begin
      zero_beats_in <= '0;
    end else begin
      zero_beats_in <= zero_beats_in + 11'd1;
    end
  end

  clock_gate u_zero_out_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || cmd_accept || zero_move),
    .test_enable(scan_en),
    .gated_clk  (zero_out_clk)
  );

  always_ff @(posedge zero_out_clk) begin
    if (!rst_n || cmd_accept) begin
      zero_beats_out <= '0;
    end else begin
      zero_beats_out <= zero_beats_out + 11'd1;
    end
  end

  // input handshake
  always_comb begin
    in_ready = 1'b0;
    if (busy) begin
      case (mode)
        M_ZERO: in_ready = zero_beats_in < zero_in_total;
        M_STREAM: in_ready = stream_ready;
        default: in_ready = load_allowed && (rect ? !rect_pending || rect_move
                                                  : (hold_pending == 4'd0 || hold_empties));
      endcase
    end
  end

  // output register
  logic       out_load;
  logic [6:0] out_vector_count;
  logic [4:0] out_beat_count;
  logic [10:0] out_sent;
  reg_t [3:0] out_beat;

  // each source of an output beat belongs to one mode, so they are merged without the mode
  assign out_load = stream_direct || stream_unspill || zero_move || drain_move;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      out_beat[l] = '0;
      if (drain_stream) begin
        if (stream_spill_count != 4'd0) begin
          out_beat[l] = bank_read_data[lanes_out[2*l +: 2]];
        end else begin
          out_beat[l] = result[lanes_out[2*l +: 2]];
        end
      end else if (drain_program_mode) begin
        out_beat[l] = drain_reads[l] ? bank_read_data[drain_bank[l]] : drain_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic out_count_clk;
  logic out_clk;
  logic out_sent_clk;

  clock_gate u_out_count_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || out_start || out_load),
    .test_enable(scan_en),
    .gated_clk  (out_count_clk)
  );

  always_ff @(posedge out_count_clk) begin
    if (!rst_n || out_start) begin
      out_vector_count <= '0;
      out_beat_count <= '0;
    end else if (out_beat_count == drain_beats_last) begin
      out_beat_count <= '0;
      out_vector_count <= out_vector_count + 7'd1;
    end else begin
      out_beat_count <= out_beat_count + 5'd1;
    end
  end

  clock_gate u_out_load_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {out_beat[3], out_beat[2], out_beat[1], out_beat[0]};
    out_vector <= 6'(out_vector_count);
    out_index <= {out_beat_count[3:0], 2'b00};
    out_last <= (out_vector_count == drain_vectors_last) && (out_beat_count == drain_beats_last);
  end

  clock_gate u_out_sent_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || out_start || (out_valid && out_ready)),
    .test_enable(scan_en),
    .gated_clk  (out_sent_clk)
  );

  always_ff @(posedge out_sent_clk) begin
    if (!rst_n || out_start) begin
      out_sent <= '0;
    end else begin
      out_sent <= out_sent + 11'd1;
    end
  end

  assign unit_done = busy && !tail && out_sent == drain_total
                     && (drain_mode != M_ZERO || zero_beats_in == zero_in_total);
  assign handoff = tail && out_sent == drain_total;

endmodule
