module coef_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_slot,
  input  logic [7:0]  write_address,
  input  logic [35:0] write_data_even,
  input  logic [35:0] write_data_odd,
  input  logic        open_valid,
  input  logic        open_slot,
  input  logic [15:0] open_unit,
  input  logic        close_valid,
  input  logic        close_slot,
  input  logic [5:0]  close_rows,
  output logic [1:0]  slot_free,
  output logic        alloc_valid,
  output logic        alloc_slot,
  output logic [15:0] alloc_unit,
  input  logic        alloc_ready,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [15:0] cmd_unit,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [71:0] in_data,
  output logic        busy,
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_inv,
  input  logic        bist_mask_sel,
  input  logic        bist_compare,
  input  logic [1:0]  bist_exp_pattern,
  input  logic        bist_exp_inv,
  input  logic        bist_exp_addr0,
  output logic [3:0]  bist_fail
);

  localparam logic [2:0] READ_ROW = 3'd0;
  localparam logic [2:0] READ_HALF_FIRST = 3'd1;
  localparam logic [2:0] READ_HALF_SECOND = 3'd2;
  localparam logic [2:0] READ_PAIR_FIRST = 3'd3;
  localparam logic [2:0] READ_PAIR_SECOND = 3'd4;

  // slots
  logic [1:0]  slot_open;
  logic [1:0]  slot_full;
  logic [15:0] slot_unit [2];
  logic [5:0]  slot_rows [2];

  // feeder unit
  logic        feed_active;
  logic        cmd_pending;
  logic        feed_slot;
  logic [15:0] unit;
  logic        rows_first;
  logic        pair_mode;
  logic [4:0]  outer_last;
  logic [2:0]  inner_last;
  logic [5:0]  rows_written;
  logic        data_phase;
  logic        unit_start;

  // read sequence
  logic [4:0]  cursor_outer;
  logic [2:0]  cursor_inner;
  logic        cursor_half;
  logic        cursor_done;

  logic [2:0]  next_type;
  logic [5:0]  next_base_row;
  logic        next_word;
  logic        next_lane;
  logic [2:0]  next_beat;
  logic [5:0]  next_row_even_bank;
  logic [5:0]  next_row_odd_bank;
  logic        next_read_even;
  logic        next_read_odd;
  logic        next_last;
  logic        next_room;
  logic        issue;
  logic        cursor_load;

  // operations in flight, the first one read this cycle, the second one arriving
  logic        issued_valid;
  logic [2:0]  issued_type;
  logic        issued_word;
  logic        issued_lane;
  logic        issued_parity;
  logic        issued_even;
  logic        issued_odd;
  logic        issued_last;
  logic [4:0]  issued_outer;
  logic [2:0]  issued_inner;
  logic        issued_half;
  logic        arriving_valid;
  logic [2:0]  arriving_type;
  logic        arriving_word;
  logic        arriving_lane;
  logic        arriving_parity;
  logic        arriving_even;
  logic        arriving_odd;
  logic        arriving_last;
  logic [4:0]  arriving_outer;
  logic [2:0]  arriving_inner;
  logic        arriving_half;

  // capture
  logic [35:0] data_even_bank;
  logic [35:0] data_odd_bank;
  logic [35:0] even_row_word;
  logic [35:0] odd_row_word;
  logic [17:0] even_row_coef;
  logic [17:0] odd_row_coef;
  logic [71:0] row_beat;
  logic [71:0] hold;
  logic [35:0] hold_low;
  logic [35:0] hold_high;
  logic        hold_valid;
  logic        hold_full;
  logic [71:0] beat;
  logic        beat_valid;
  logic        beat_pop;
  logic        beat_free;
  logic        hold_move;
  logic        accept;
  logic        drop;
  logic        unit_done;
  logic        beat_load;
  logic        hold_low_load;
  logic        hold_high_load;

  // banks
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [35:0] data_even;
  logic [35:0] data_odd;
  logic [63:0] bank_read_data [4];

  // gated clocks
  logic        unit_clk;
  logic        cursor_clk;
  logic        issue_clk;
  logic        beat_clk;
  logic        hold_low_clk;
  logic        hold_high_clk;
  logic        data_clk;

  // slot state
  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic        slot_clk;
    logic [15:0] stored_unit;

    clock_gate u_slot_load_gate (
      .clk        (clk),
      .enable     (open_valid & (open_slot == 1'(index))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_unit <= open_unit;
    end

    assign slot_unit[index] = stored_unit;
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      slot_rows[close_slot] <= close_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 2'b00;
      slot_full <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (unit_done & (feed_slot == index[0])) begin
          slot_open[index] <= 1'b0;
          slot_full[index] <= 1'b0;
        end else begin
          if (open_valid & (open_slot == index[0])) begin
            slot_open[index] <= 1'b1;
          end
          if (close_valid & (close_slot == index[0])) begin
            slot_full[index] <= 1'b1;
          end
        end
      end
    end
  end

  assign slot_free = ~slot_open;

  // unit start, regions first, then the engine command
  assign alloc_valid = ~feed_active & slot_open[feed_slot];
  assign alloc_slot = feed_slot;
  assign alloc_unit = slot_unit[feed_slot];
  assign cmd_valid = cmd_pending;
  assign cmd_unit = unit;

  assign unit_start = alloc_valid & alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      cmd_pending <= 1'b0;
      feed_slot <= 1'b0;
    end else begin
      if (unit_start) begin
        feed_active <= 1'b1;
        cmd_pending <= 1'b1;
      end else if (unit_done) begin
        feed_active <= 1'b0;
        feed_slot <= ~feed_slot;
      end
      if (cmd_valid & cmd_ready) begin
        cmd_pending <= 1'b0;
      end
    end
  end

  // hevc reads columns two rows a cycle, and a 4 x 4 unit takes both columns of a word pair at once
  clock_gate u_unit_load_gate (
    .clk        (clk),
    .enable     (unit_start),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit <= alloc_unit;
    rows_first <= alloc_unit[7:6] != 2'd1;
    pair_mode <= (alloc_unit[7:6] == 2'd1) & (alloc_unit[5:3] == 3'd0);
    if (alloc_unit[7:6] != 2'd1) begin
      outer_last <= (5'd4 << ((alloc_unit[5:3] > 3'd3) ? 3'd3 : alloc_unit[5:3])) - 5'd1;
      inner_last <= (3'd1 << ((alloc_unit[2:0] > 3'd3) ? 3'd3 : alloc_unit[2:0])) - 3'd1;
    end else if (alloc_unit[5:3] == 3'd0) begin
      outer_last <= 5'd1;
      inner_last <= 3'd0;
    end else begin
      outer_last <= (5'd4 << alloc_unit[2:0]) - 5'd1;
      inner_last <= (3'd1 << alloc_unit[5:3]) - 3'd1;
    end
  end

  assign rows_written = slot_rows[feed_slot];
  assign data_phase = feed_active & ~cmd_pending & slot_full[feed_slot];

  // next read
  always_comb begin
    if (rows_first) begin
      next_type = READ_ROW;
    end else if (pair_mode) begin
      next_type = cursor_half ? READ_PAIR_SECOND : READ_PAIR_FIRST;
    end else begin
      next_type = cursor_half ? READ_HALF_SECOND : READ_HALF_FIRST;
    end
    next_base_row = {1'b0, cursor_inner, cursor_half, 1'b0};
    next_word = pair_mode ? cursor_outer[0] : cursor_outer[1];
    next_lane = cursor_outer[0];
    if (rows_first) begin
      next_beat = cursor_inner;
      next_row_even_bank = {1'b0, cursor_outer};
      next_row_odd_bank = {1'b0, cursor_outer};
    end else begin
      next_beat = pair_mode ? 3'd0 : cursor_outer[4:2];
      next_row_even_bank = next_word ? next_base_row + 6'd1 : next_base_row;
      next_row_odd_bank = next_word ? next_base_row : next_base_row + 6'd1;
    end
    next_read_even = next_row_even_bank < rows_written;
    next_read_odd = next_row_odd_bank < rows_written;
    next_last = (cursor_outer == outer_last) & (cursor_inner == inner_last) & (rows_first | cursor_half);
  end

  assign beat_pop = beat_valid & in_ready;
  assign beat_free = ~beat_valid | beat_pop;
  assign hold_move = hold_full & beat_free;

  // issue only what would be taken now, and read again whatever is still refused on arrival
  always_comb begin
    case (next_type)
      READ_HALF_FIRST: next_room = ~hold_valid;
      READ_PAIR_FIRST: next_room = ~hold_valid | hold_move;
      default: next_room = beat_free & ~hold_full;
    endcase
  end

  assign issue = data_phase & ~cursor_done & ~drop & next_room;

  assign cursor_load = ~rst_n | unit_start | drop | issue;

  clock_gate u_cursor_clock_gate (
    .clk        (clk),
    .enable     (cursor_load),
    .test_enable(scan_en),
    .gated_clk  (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (!rst_n | unit_start) begin
      cursor_outer <= 5'd0;
      cursor_inner <= 3'd0;
      cursor_half <= 1'b0;
      cursor_done <= 1'b0;
    end else if (drop) begin
      cursor_outer <= arriving_outer;
      cursor_inner <= arriving_inner;
      cursor_half <= arriving_half;
      cursor_done <= 1'b0;
    end else if (next_last) begin
      cursor_done <= 1'b1;
    end else if (~rows_first & ~cursor_half) begin
      cursor_half <= 1'b1;
    end else if (cursor_inner == inner_last) begin
      cursor_half <= 1'b0;
      cursor_inner <= 3'd0;
      cursor_outer <= cursor_outer + 5'd1;
    end else begin
      cursor_half <= 1'b0;
      cursor_inner <= cursor_inner + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      arriving_valid <= issued_valid & ~drop;
    end
  end

  clock_gate u_issue_load_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued_type <= next_type;
    issued_word <= next_word;
    issued_lane <= next_lane;
    issued_parity <= cursor_outer[0];
    issued_even <= next_read_even;
    issued_odd <= next_read_odd;
    issued_last <= next_last;
    issued_outer <= cursor_outer;
    issued_inner <= cursor_inner;
    issued_half <= cursor_half;
  end

  always_ff @(posedge clk) begin
    arriving_type <= issued_type;
    arriving_word <= issued_word;
    arriving_lane <= issued_lane;
    arriving_parity <= issued_parity;
    arriving_even <= issued_even;
    arriving_odd <= issued_odd;
    arriving_last <= issued_last;
    arriving_outer <= issued_outer;
    arriving_inner <= issued_inner;
    arriving_half <= issued_half;
  end

  // bank select, rows outside the written extent read as zero
  assign data_even_bank = arriving_even ? (feed_slot ? bank_read_data[2][35:0] : bank_read_data[0][35:0]) : 36'd0;
  assign data_odd_bank = arriving_odd ? (feed_slot ? bank_read_data[3][35:0] : bank_read_data[1][35:0]) : 36'd0;
  assign even_row_word = arriving_word ? data_odd_bank : data_even_bank;
  assign odd_row_word = arriving_word ? data_even_bank : data_odd_bank;
  assign even_row_coef = arriving_lane ? even_row_word[35:18] : even_row_word[17:0];
  assign odd_row_coef = arriving_lane ? odd_row_word[35:18] : odd_row_word[17:0];
  assign row_beat = arriving_parity ? {data_even_bank, data_odd_bank} : {data_odd_bank, data_even_bank};

  always_comb begin
    case (arriving_type)
      READ_HALF_FIRST: accept = arriving_valid & ~hold_valid;
      READ_PAIR_FIRST: accept = arriving_valid & (~hold_valid | hold_move);
      default: accept = arriving_valid & beat_free & ~hold_full;
    endcase
  end

  assign drop = arriving_valid & ~accept;
  assign unit_done = accept & arriving_last;

  // engine input register and the hold register that assembles columns
  assign beat_load = hold_move | (accept & ((arriving_type == READ_ROW) | (arriving_type == READ_HALF_SECOND)
                                            | (arriving_type == READ_PAIR_SECOND)));
  assign hold_low_load = accept & ((arriving_type == READ_HALF_FIRST) | (arriving_type == READ_PAIR_FIRST)
                                   | (arriving_type == READ_PAIR_SECOND));
  assign hold_high_load = accept & ((arriving_type == READ_PAIR_FIRST) | (arriving_type == READ_PAIR_SECOND));

  clock_gate u_beat_load_gate (
    .clk        (clk),
    .enable     (beat_load),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (hold_move) begin
      beat <= hold;
    end else if (arriving_type == READ_ROW) begin
      beat <= row_beat;
    end else if (arriving_type == READ_HALF_SECOND) begin
      beat <= {odd_row_coef, even_row_coef, hold[35:0]};
    end else begin
      beat <= {odd_row_word[17:0], even_row_word[17:0], hold[53:36], hold[17:0]};
    end
  end

  clock_gate u_hold_low_load_gate (
    .clk        (clk),
    .enable     (hold_low_load),
    .test_enable(scan_en),
    .gated_clk  (hold_low_clk)
  );

  always_ff @(posedge hold_low_clk) begin
    if (arriving_type == READ_HALF_FIRST) begin
      hold_low <= {odd_row_coef, even_row_coef};
    end else if (arriving_type == READ_PAIR_FIRST) begin
      hold_low <= even_row_word;
    end else begin
      hold_low <= {hold[71:54], hold[35:18]};
    end
  end

  clock_gate u_hold_high_load_gate (
    .clk        (clk),
    .enable     (hold_high_load),
    .test_enable(scan_en),
    .gated_clk  (hold_high_clk)
  );

  always_ff @(posedge hold_high_clk) begin
    if (arriving_type == READ_PAIR_FIRST) begin
      hold_high <= odd_row_word;
    end else begin
      hold_high <= {odd_row_word[35:18], even_row_word[35:18]};
    end
  end

  assign hold = {hold_high, hold_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      hold_valid <= 1'b0;
      hold_full <= 1'b0;
    end else begin
      beat_valid <= hold_move
                  | (accept & ((arriving_type == READ_ROW) | (arriving_type == READ_HALF_SECOND) | (arriving_type == READ_PAIR_SECOND)))
                  | (beat_valid & ~beat_pop);
      if (accept & ((arriving_type == READ_HALF_FIRST) | (arriving_type == READ_PAIR_FIRST))) begin
        hold_valid <= 1'b1;
        hold_full <= 1'b0;
      end else if (accept & (arriving_type == READ_PAIR_SECOND)) begin
        hold_valid <= 1'b1;
        hold_full <= 1'b1;
      end else if ((accept & (arriving_type == READ_HALF_SECOND)) | hold_move) begin
        hold_valid <= 1'b0;
        hold_full <= 1'b0;
      end
    end
  end

  assign in_valid = beat_valid;
  assign in_data = beat;

  // bank ports, the unpacker writes one slot while the feeder reads the other
  // row r, beat b is word {r, b}, with columns 4b and 4b + 1 in the even bank for even rows, in the odd bank for odd rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'b0000;
      bank_write <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_valid & (write_slot == bank[1])) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end else begin
          bank_enable[bank] <= issue & (feed_slot == bank[1]) & (bank[0] ? next_read_odd : next_read_even);
          bank_write[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_address
    logic       address_clk;
    logic       write_here;
    logic [7:0] stored_even;
    logic [7:0] stored_odd;

    assign write_here = write_valid & (write_slot == 1'(index));

    clock_gate u_address_load_gate (
      .clk        (clk),
      .enable     (write_here | (issue & (feed_slot == 1'(index)))),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      stored_even <= write_here ? write_address : {next_row_even_bank[4:0], next_beat};
      stored_odd <= write_here ? write_address : {next_row_odd_bank[4:0], next_beat};
    end

    assign bank_address[2 * index] = stored_even;
    assign bank_address[2 * index + 1] = stored_odd;
  end

  clock_gate u_data_load_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_even <= write_data_even;
    data_odd <= write_data_odd;
  end

  sram_sp_256x64 u_bank0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (bank_enable[0]),
    .write           (bank_write[0]),
    .address         (bank_address[0]),
    .write_data      ({28'd0, data_even}),
    .read_data       (bank_read_data[0]),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_fail       (bist_fail[0])
  );

  sram_sp_256x64 u_bank1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (bank_enable[1]),
    .write           (bank_write[1]),
    .address         (bank_address[1]),
    .write_data      ({28'd0, data_odd}),
    .read_data       (bank_read_data[1]),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_fail       (bist_fail[1])
  );

  sram_sp_256x64 u_bank2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (bank_enable[2]),
    .write           (bank_write[2]),
    .address         (bank_address[2]),
    .write_data      ({28'd0, data_even}),
    .read_data       (bank_read_data[2]),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_fail       (bist_fail[2])
  );

  sram_sp_256x64 u_bank3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (bank_enable[3]),
    .write           (bank_write[3]),
    .address         (bank_address[3]),
    .write_data      ({28'd0, data_odd}),
    .read_data       (bank_read_data[3]),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_fail       (bist_fail[3])
  );

  assign busy = (|slot_open) | feed_active | beat_valid | hold_valid;

endmodule
