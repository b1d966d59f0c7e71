module coef_unpack (
  input  logic        clk,
  input  logic        unpack_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clock_enable,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [95:0] coef_data,
  input  logic        ctrl_enable,
  input  logic        ctrl_bist_sel,
  input  logic [1:0]  slot_free,
  output logic        write_valid,
  output logic        write_slot,
  output logic [7:0]  write_address,
  output logic [35:0] write_data_even,
  output logic [35:0] write_data_odd,
  output logic        open_valid,
  output logic        open_slot,
  output logic [15:0] open_unit,
  output logic        close_valid,
  output logic        close_slot,
  output logic [5:0]  close_rows,
  output logic        event_stray,
  output logic        event_truncated,
  output logic        event_illegal,
  output logic        event_unit_in,
  output logic        busy
);

  localparam logic [1:0] CODEC_H264 = 2'd0;
  localparam logic [1:0] CODEC_HEVC = 2'd1;
  localparam logic [1:0] CODEC_VP9 = 2'd2;
  localparam logic [1:0] CODEC_AV1 = 2'd3;
  localparam logic [2:0] KERNEL_DCT = 3'd0;
  localparam logic [2:0] KERNEL_ADST = 3'd1;
  localparam logic [2:0] KERNEL_FLIPADST = 3'd2;
  localparam logic [2:0] KERNEL_IDENTITY = 3'd3;
  localparam logic [2:0] KERNEL_WHT = 3'd4;

  logic [88:0] entry_data [2];
  logic [1:0]  entry_valid;
  logic        write_pointer;
  logic        read_pointer;
  logic        accept;
  logic        pop;
  logic [1:0]  entry_count;
  logic        head_valid;
  logic [88:0] head;

  logic        unit_open;
  logic        filling;
  logic        slot;
  logic [5:0]  row;
  logic [2:0]  beat;
  logic [2:0]  last_beat;
  logic [4:0]  last_row;

  logic [2:0]  size_w;
  logic [2:0]  size_h;
  logic [1:0]  codec;
  logic [2:0]  kernel_row;
  logic [2:0]  kernel_col;
  logic        depth10;
  logic        first;
  logic        last;
  logic        size_illegal;
  logic [2:0]  width_code;
  logic [2:0]  height_code;
  logic        legal;
  logic [15:0] unit;
  logic [2:0]  new_last_beat;
  logic [4:0]  new_last_row;

  logic        do_fill;
  logic        do_open;
  logic        do_stray;
  logic        do_truncate;
  logic        do_beat;
  logic        row_end;
  logic        region_end;
  logic [35:0] word_low;
  logic [35:0] word_high;
  logic        stream_load;
  logic        limits_load;

  // gated clocks, below the unpacker's own gate
  logic        stream_clk;
  logic        limits_clk;

  // input skid buffer, a two-entry fifo on the free-running clock.
  // Its entries keep their hold muxes, since coef_valid reaches their load enables in the same cycle
  // and a gate's enable setup and early clock would come out of the coefficient input budget.
  assign accept = coef_valid & coef_ready;
  assign head_valid = entry_valid[read_pointer];
  assign head = entry_data[read_pointer];
  assign entry_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  always_ff @(posedge clk) begin
    if (accept & ~write_pointer) begin
      entry_data[0] <= coef_data[88:0];
    end
    if (accept & write_pointer) begin
      entry_data[1] <= coef_data[88:0];
    end
  end

  // ready assumes a beat arrives whenever ready is high, so it never depends on coef_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      entry_valid[0] <= (accept & ~write_pointer) | (entry_valid[0] & ~(pop & ~read_pointer));
      entry_valid[1] <= (accept & write_pointer) | (entry_valid[1] & ~(pop & read_pointer));
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      coef_ready <= ctrl_enable & ~ctrl_bist_sel & ({1'b0, entry_count} + {2'b00, coef_ready} - {2'b00, pop} <= 3'd1);
    end
  end

  // clock gate enable of the unpacker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= coef_valid | (|entry_valid) | filling;
    end
  end

  // sideband of the head beat
  assign size_w = head[74:72];
  assign size_h = head[77:75];
  assign codec = head[79:78];
  assign kernel_row = head[82:80];
  assign kernel_col = head[85:83];
  assign depth10 = head[86];
  assign first = head[87];
  assign last = head[88];

  assign size_illegal = (size_w > 3'd4) | (size_h > 3'd4);
  assign width_code = size_illegal ? 3'd0 : size_w;
  assign height_code = size_illegal ? 3'd0 : size_h;

  function automatic logic av1_kernel_legal(logic [2:0] kernel, logic [2:0] size);
    case (kernel)
      KERNEL_DCT: return 1'b1;
      KERNEL_ADST: return size <= 3'd2;
      KERNEL_FLIPADST: return size <= 3'd2;
      KERNEL_IDENTITY: return size <= 3'd3;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic vp9_kernel_legal(logic [2:0] kernel, logic [2:0] size);
    return (kernel == KERNEL_DCT) | ((kernel == KERNEL_ADST) & (size <= 3'd2));
  endfunction

  // legal combinations
  always_comb begin
    logic square;
    logic wht_pair;
    logic wht_any;
    logic [2:0] ratio;
    square = width_code == height_code;
    wht_pair = (kernel_row == KERNEL_WHT) & (kernel_col == KERNEL_WHT);
    wht_any = (kernel_row == KERNEL_WHT) | (kernel_col == KERNEL_WHT);
    ratio = (width_code > height_code) ? width_code - height_code : height_code - width_code;
    case (codec)
      CODEC_H264: begin
        legal = square & (width_code <= 3'd1) & (kernel_row == KERNEL_DCT) & (kernel_col == KERNEL_DCT);
      end
      CODEC_HEVC: begin
        legal = square & (width_code <= 3'd3)
              & (((kernel_row == KERNEL_DCT) & (kernel_col == KERNEL_DCT))
               | ((kernel_row == KERNEL_ADST) & (kernel_col == KERNEL_ADST) & (width_code == 3'd0))
               | ((kernel_row == KERNEL_IDENTITY) & (kernel_col == KERNEL_IDENTITY)));
      end
      CODEC_VP9: begin
        legal = square & (width_code <= 3'd3)
              & (wht_pair ? (width_code == 3'd0)
                          : (vp9_kernel_legal(kernel_row, width_code) & vp9_kernel_legal(kernel_col, height_code)));
      end
      default: begin
        legal = (ratio <= 3'd2)
              & (wht_pair ? ((width_code == 3'd0) & (height_code == 3'd0))
                          : (~wht_any & av1_kernel_legal(kernel_row, width_code) & av1_kernel_legal(kernel_col, height_code)));
      end
    endcase
    legal = legal & ~size_illegal;
  end

  // an illegal unit runs as an av1 unit of its declared size, so its vectors always fit the buffers
  assign unit = {~legal, depth10, kernel_col, kernel_row, legal ? codec : CODEC_AV1, height_code, width_code};
  assign new_last_beat = (3'd1 << ((width_code > 3'd3) ? 3'd3 : width_code)) - 3'd1;
  assign new_last_row = (5'd4 << ((height_code > 3'd3) ? 3'd3 : height_code)) - 5'd1;

  // stream rules
  assign do_fill = clock_enable & filling;
  assign do_open = clock_enable & ~filling & head_valid & ~unit_open & first & slot_free[slot];
  assign do_stray = clock_enable & ~filling & head_valid & ~unit_open & ~first;
  assign do_truncate = clock_enable & ~filling & head_valid & unit_open & first;
  assign do_beat = clock_enable & ~filling & head_valid & unit_open & ~first;
  assign pop = do_open | do_stray | do_beat;

  assign row_end = do_open ? (new_last_beat == 3'd0) : (beat == last_beat);
  assign region_end = do_beat & (row[4:0] == last_row) & (beat == last_beat);

  // write port
  assign word_low = head[35:0];
  assign word_high = head[71:36];
  assign write_valid = do_fill | do_open | do_beat;
  assign write_slot = slot;
  assign write_address = do_open ? 8'd0 : {row[4:0], beat};
  assign write_data_even = do_fill ? 36'd0 : (row[0] & ~do_open) ? word_high : word_low;
  assign write_data_odd = do_fill ? 36'd0 : (row[0] & ~do_open) ? word_low : word_high;

  // unit events
  assign open_valid = do_open;
  assign open_slot = slot;
  assign open_unit = unit;
  assign event_unit_in = do_open;
  assign event_illegal = do_open & ~legal;
  assign event_stray = do_stray;
  assign event_truncated = do_truncate;

  // a unit closes on its full region, on last, or on a truncating first beat, after filling its row with zeros
  always_comb begin
    close_valid = 1'b0;
    close_rows = row + 6'd1;
    if (do_fill & (beat == last_beat)) begin
      close_valid = 1'b1;
    end else if (do_open & last & row_end) begin
      close_valid = 1'b1;
      close_rows = 6'd1;
    end else if (do_beat & (last | region_end) & row_end) begin
      close_valid = 1'b1;
    end else if (do_truncate & (beat == 3'd0)) begin
      close_valid = 1'b1;
      close_rows = row;
    end
  end

  assign close_slot = slot;

  // a stray beat is dropped and leaves the stream state alone
  assign stream_load = ~rst_n | do_open | do_beat | do_fill | do_truncate;
  assign limits_load = ~rst_n | do_open;

  clock_gate u_stream_clock_gate (
    .clk        (unpack_clk),
    .enable     (stream_load),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      unit_open <= 1'b0;
      filling <= 1'b0;
      slot <= 1'b0;
      row <= 6'd0;
      beat <= 3'd0;
    end else if (close_valid) begin
      unit_open <= 1'b0;
      filling <= 1'b0;
      slot <= ~slot;
      row <= 6'd0;
      beat <= 3'd0;
    end else if (do_truncate) begin
      filling <= 1'b1;
    end else begin
      unit_open <= 1'b1;
      if (last & ~do_fill) begin
        filling <= 1'b1;
      end
      if (row_end) begin
        beat <= 3'd0;
        row <= do_open ? 6'd1 : row + 6'd1;
      end else begin
        beat <= do_open ? 3'd1 : beat + 3'd1;
        row <= do_open ? 6'd0 : row;
      end
    end
  end

  clock_gate u_limits_clock_gate (
    .clk        (unpack_clk),
    .enable     (limits_load),
    .test_enable(scan_en),
    .gated_clk  (limits_clk)
  );

  always_ff @(posedge limits_clk) begin
    if (!rst_n) begin
      last_beat <= 3'd0;
      last_row <= 5'd0;
    end else begin
      last_beat <= new_last_beat;
      last_row <= new_last_row;
    end
  end

  assign busy = (|entry_valid) | unit_open | filling;

endmodule
