module reorder_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alloc_valid,
  input  logic [15:0] alloc_unit,
  output logic        alloc_ready,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [83:0] out_data,
  input  logic [5:0]  out_vector,
  input  logic [5:0]  out_index,
  input  logic        out_last,
  output logic        head_valid,
  output logic [15:0] head_unit,
  output logic        head_complete,
  output logic [6:0]  head_rows,
  input  logic        read_request,
  input  logic [5:0]  read_row,
  input  logic [3:0]  read_group,
  output logic        read_grant,
  output logic [47:0] read_beat,
  input  logic        drain_done,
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

  // halves of 128 words in every bank
  logic [15:0] half_unit [2];
  logic        half_two [2];
  logic [1:0]  half_complete;
  logic [1:0]  free_halves;
  logic        alloc_pointer;
  logic        writer_pointer;
  logic        drain_pointer;
  logic        alloc_two;
  logic        alloc_fire;
  logic [6:0]  rows_done;

  // pass-2 writes
  logic [15:0] writer_unit;
  logic        writer_rows_first;
  logic [2:0]  writer_width;
  logic [2:0]  writer_height;
  logic        write_fire;
  logic [1:0]  write_bank;
  logic [7:0]  write_word;
  logic [47:0] write_data;

  // drain reads
  logic        drain_rows_first;
  logic [2:0]  drain_width;
  logic [2:0]  drain_height;
  logic [7:0]  read_word;
  logic        issued_rows_first;
  logic [1:0]  issued_index;
  logic        arriving_rows_first;
  logic [1:0]  arriving_index;

  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_read_data [4];
  logic        data_clk;

  // half allocation in unit order, both halves only for a 64 x 64 unit
  assign alloc_two = (alloc_unit[2:0] == 3'd4) & (alloc_unit[5:3] == 3'd4);
  assign alloc_ready = free_halves >= (alloc_two ? 2'd2 : 2'd1);
  assign alloc_fire = alloc_valid & alloc_ready;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        half_clk;
    logic [15:0] stored_unit;
    logic        stored_two;

    clock_gate u_half_load_gate (
      .clk        (clk),
      .enable     (alloc_fire & (alloc_pointer == 1'(half))),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored_unit <= alloc_unit;
      stored_two <= alloc_two;
    end

    assign half_unit[half] = stored_unit;
    assign half_two[half] = stored_two;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_halves <= 2'd2;
      alloc_pointer <= 1'b0;
      writer_pointer <= 1'b0;
      drain_pointer <= 1'b0;
      half_complete <= 2'b00;
      rows_done <= 7'd0;
    end else begin
      free_halves <= free_halves - (alloc_fire ? (alloc_two ? 2'd2 : 2'd1) : 2'd0)
                   + (drain_done ? (half_two[drain_pointer] ? 2'd2 : 2'd1) : 2'd0);
      if (alloc_fire) begin
        alloc_pointer <= alloc_pointer ^ ~alloc_two;
        half_complete[alloc_pointer] <= 1'b0;
      end
      if (write_fire & out_last) begin
        half_complete[writer_pointer] <= 1'b1;
        writer_pointer <= writer_pointer ^ ~half_two[writer_pointer];
        rows_done <= 7'd0;
      end else if (write_fire & ~writer_rows_first & (out_index[5:2] == (4'd1 << writer_width) - 4'd1)) begin
        rows_done <= {1'b0, out_vector} + 7'd1;
      end
      if (drain_done) begin
        drain_pointer <= drain_pointer ^ ~half_two[drain_pointer];
      end
    end
  end

  // pass-2 write map: rows-first units store column quads in bank c mod 4 at word (c / 4, r / 4),
  // and hevc stores row quads in bank r mod 4 at word (r / 4, c / 4)
  assign out_ready = 1'b1;
  assign write_fire = out_valid;
  assign writer_unit = half_unit[writer_pointer];
  assign writer_rows_first = writer_unit[7:6] != 2'd1;
  assign writer_width = writer_unit[2:0];
  assign writer_height = writer_unit[5:3];
  assign write_bank = out_vector[1:0];
  assign write_word = writer_rows_first ? (({4'd0, out_vector[5:2]} << writer_height) | {4'd0, out_index[5:2]})
                                        : (({4'd0, out_vector[5:2]} << writer_width) | {4'd0, out_index[5:2]});

  // drain map, the same words read in raster order
  assign head_valid = free_halves != 2'd2;
  assign head_unit = half_unit[drain_pointer];
  assign head_complete = half_complete[drain_pointer];
  assign head_rows = rows_done;
  assign drain_rows_first = head_unit[7:6] != 2'd1;
  assign drain_width = head_unit[2:0];
  assign drain_height = head_unit[5:3];
  assign read_word = drain_rows_first ? (({4'd0, read_group} << drain_height) | {4'd0, read_row[5:2]})
                                      : (({4'd0, read_row[5:2]} << drain_width) | {4'd0, read_group});

  // a write always wins the bank, and the drain reads again later
  assign read_grant = read_request & ~(write_fire & (drain_rows_first | (write_bank == read_row[1:0])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'b0000;
      bank_write <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_fire & (write_bank == 2'(bank))) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end else begin
          bank_enable[bank] <= read_grant & (drain_rows_first | (read_row[1:0] == 2'(bank)));
          bank_write[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       address_clk;
    logic       write_here;
    logic [7:0] stored_address;

    assign write_here = write_fire & (write_bank == 2'(bank));

    clock_gate u_address_load_gate (
      .clk        (clk),
      .enable     (write_here | read_grant),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      stored_address <= write_here ? {writer_pointer, 7'd0} + write_word : {drain_pointer, 7'd0} + read_word;
    end

    assign bank_address[bank] = stored_address;
  end

  clock_gate u_data_load_gate (
    .clk        (clk),
    .enable     (write_fire),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= {out_data[74:63], out_data[53:42], out_data[32:21], out_data[11:0]};
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      issued_rows_first <= drain_rows_first;
      issued_index <= read_row[1:0];
    end
    arriving_rows_first <= issued_rows_first;
    arriving_index <= issued_index;
  end

  // bank and lane select ahead of the output register
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      if (arriving_rows_first) begin
        read_beat[12 * sample +: 12] = bank_read_data[sample][12 * arriving_index +: 12];
      end else begin
        read_beat[12 * sample +: 12] = bank_read_data[arriving_index][12 * sample +: 12];
      end
    end
  end

  sram_sp_256x64 u_bank0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (bank_enable[0]),
    .write           (bank_write[0]),
    .address         (bank_address[0]),
    .write_data      ({16'd0, write_data}),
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
    .write_data      ({16'd0, write_data}),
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
    .write_data      ({16'd0, write_data}),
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
    .write_data      ({16'd0, write_data}),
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

  assign busy = free_halves != 2'd2;

endmodule
