module transpose_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open_valid,
  input  logic        open_slot,
  input  logic [15:0] open_unit,
  input  logic        alloc_valid,
  input  logic        alloc_slot,
  input  logic [15:0] alloc_unit,
  output logic        alloc_ready,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [83:0] out_data,
  input  logic [5:0]  out_vector,
  input  logic [5:0]  out_index,
  input  logic        out_last,
  output logic        reorder_alloc_valid,
  output logic [15:0] reorder_alloc_unit,
  input  logic        reorder_alloc_ready,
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
  input  logic        bist_exp_addr7,
  output logic [7:0]  bist_fail
);

  // circular allocation over the 128 words of every bank, in granules of GRANULE words
  localparam int GRANULE = 4;
  localparam int GRANULE_SHIFT = $clog2(GRANULE);
  localparam int GRANULES = 128 / GRANULE;
  localparam int POINTER = $clog2(GRANULES);

  logic [15:0]        entry_unit [GRANULES];
  logic [POINTER+1:0] free_granules;
  logic [POINTER-1:0] slot_granules [2];
  logic [POINTER-1:0] alloc_granules;
  logic               alloc_fire;
  logic [POINTER-1:0] alloc_pointer;
  logic [POINTER:0]   writer_pointer;
  logic [POINTER:0]   reader_pointer;
  logic               release_unit;
  logic [POINTER:0]   writer_pointer_next;
  logic [6:0]         written_end;
  logic [6:0]         written_end_next;
  logic [POINTER:0]   room_granules;
  logic               write_room;

  // pass-1 writes
  logic [15:0] writer_unit;
  logic [POINTER-1:0] writer_granules;
  logic        writer_wide_lanes;
  logic [2:0]  writer_length;
  logic [1:0]  writer_shift;
  logic [4:0]  vector;
  logic [3:0]  vector_third;
  logic [1:0]  vector_lane21;
  logic [5:0]  writer_word;
  logic [2:0]  writer_rotation;
  logic        write_fire;
  logic [7:0]  bank_write_next;
  logic [6:0]  write_mask_group_next;
  logic [7:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data [8];
  logic [6:0]  write_mask_group;
  logic [63:0] write_mask;

  // pass-2 reads
  logic        head_clk;
  logic [15:0] head_unit;
  logic        head_loaded;
  logic        head_started;
  logic        cmd_pending;
  logic [15:0] unit;
  logic        wide_lanes;
  logic [1:0]  shift;
  logic [5:0]  vector_last;
  logic [2:0]  group_last;
  logic [POINTER-1:0] granules;
  logic [POINTER:0]   reader_next;
  logic        data_phase;
  logic [5:0]  cursor_vector;
  logic [2:0]  cursor_group;
  logic        cursor_done;
  logic        next_last;
  logic [2:0]  next_rotation;
  logic [5:0]  next_word [4];
  logic        issue;
  logic        unit_start;
  logic        cursor_load;
  logic        issued_valid;
  logic [2:0]  issued_rotation;
  logic [1:0]  issued_third;
  logic        issued_wide_lanes;
  logic        issued_last;
  logic [5:0]  issued_vector;
  logic [2:0]  issued_group;
  logic        arriving_valid;
  logic [2:0]  arriving_rotation;
  logic [1:0]  arriving_third;
  logic        arriving_wide_lanes;
  logic        arriving_last;
  logic [5:0]  arriving_vector;
  logic [2:0]  arriving_group;
  logic        accept;
  logic        drop;
  logic [7:0]  read_enable;
  logic [6:0]  read_address [8];
  logic [63:0] read_data [8];

  // gather
  logic [63:0] gathered [4];
  logic        gathered_valid;
  logic [1:0]  gathered_third;
  logic        gathered_wide_lanes;
  logic        gathered_pop;
  logic        gathered_free;

  // gated clocks
  logic        write_clk;
  logic        unit_clk;
  logic        cursor_clk;
  logic        issue_clk;
  logic        gather_clk;

  function automatic logic unit_wide_lanes(logic [15:0] descriptor);
    return ((descriptor[7:6] == 2'd0) | (descriptor[7:6] == 2'd2)) & ~descriptor[15];
  endfunction

  // log2 of the pass-1 length and vector count, minus 2
  function automatic logic [2:0] unit_length(logic [15:0] descriptor);
    return (descriptor[7:6] == 2'd1) ? descriptor[5:3] : descriptor[2:0];
  endfunction

  function automatic logic [2:0] unit_vectors(logic [15:0] descriptor);
    logic [2:0] height;
    height = (descriptor[5:3] > 3'd3) ? 3'd3 : descriptor[5:3];
    return (descriptor[7:6] == 2'd1) ? descriptor[2:0] : height;
  endfunction

  function automatic logic [1:0] word_shift(logic [2:0] length);
    return (length == 3'd0) ? 2'd0 : length[1:0] - 2'd1;
  endfunction

  // pass-1 words of a unit, ceil(V / 3) rows of words for 21-bit lanes and V / 4 for 16-bit lanes
  function automatic logic [POINTER-1:0] unit_granules(logic [15:0] descriptor);
    logic [3:0] rows;
    logic [6:0] words;
    if (unit_wide_lanes(descriptor)) begin
      case (unit_vectors(descriptor))
        3'd0: rows = 4'd2;
        3'd1: rows = 4'd3;
        3'd2: rows = 4'd6;
        default: rows = 4'd11;
      endcase
    end else begin
      rows = 4'd1 << unit_vectors(descriptor);
    end
    words = 7'(rows) << word_shift(unit_length(descriptor));
    return POINTER'((words + 7'(GRANULE - 1)) >> GRANULE_SHIFT);
  endfunction

  // allocation in unit order. Each coefficient-buffer slot's need is worked out when the unpacker
  // opens the slot, which keeps it off the path to the gate enables below.
  always_ff @(posedge clk) begin
    if (open_valid) begin
      slot_granules[open_slot] <= unit_granules(open_unit);
    end
  end

  // a unit is taken while one granule is free, and its pass-1 writes then wait for the words they
  // reach, so the count goes negative while the newest unit overlaps the oldest
  assign alloc_granules = slot_granules[alloc_slot];
  assign alloc_ready = ~free_granules[POINTER+1] & (free_granules != '0);
  assign alloc_fire = alloc_valid & alloc_ready;

  // one descriptor entry per granule, so the entries never run out before the words do
  for (genvar entry = 0; entry < GRANULES; entry++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_unit;

    clock_gate u_entry_load_gate (
      .clk        (clk),
      .enable     (alloc_fire & (alloc_pointer == POINTER'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_unit <= alloc_unit;
    end

    assign entry_unit[entry] = stored_unit;
  end

  // the writer and reader pointers carry a wrap bit, so a full buffer of written units is told
  // apart from one whose head is still being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_granules <= (POINTER + 2)'(GRANULES);
      alloc_pointer <= '0;
      writer_pointer <= '0;
      reader_pointer <= '0;
      written_end <= 7'd0;
      write_room <= 1'b0;
    end else begin
      written_end <= written_end_next;
      write_room <= {1'b0, written_end_next} + 8'd8 <= 8'(room_granules) << GRANULE_SHIFT;
      free_granules <= free_granules - (alloc_fire ? {2'b00, alloc_granules} : '0)
                     + (release_unit ? {2'b00, granules} : '0);
      if (alloc_fire) begin
        alloc_pointer <= alloc_pointer + alloc_granules;
      end
      writer_pointer <= writer_pointer_next;
      if (release_unit) begin
        reader_pointer <= reader_next;
      end
    end
  end

  // write room. A unit's vectors reach its words in order, so the next write falls at most one
  // group of vectors (8 words or fewer) past the current group's end, or in the first 8 words of
  // the next unit. The ready is a flop to keep it off the engine's gate enables, so it is worked
  // out from the pointers and group end as they will stand after this cycle.
  assign writer_pointer_next = writer_pointer + ((write_fire & out_last) ? {1'b0, writer_granules} : '0);
  assign room_granules = reader_pointer + (POINTER + 1)'(GRANULES) - writer_pointer_next;

  always_comb begin
    if (!write_fire) begin
      written_end_next = written_end;
    end else if (out_last) begin
      written_end_next = 7'd0;
    end else begin
      written_end_next = {1'b0, writer_word | ((6'd1 << writer_shift) - 6'd1)} + 7'd1;
    end
  end

  // pass-1 write map: value (vector p, index i) goes to bank (p + i) mod 8, lane p mod 4 (p mod 3 for 21-bit),
  // word (p / 4, i / 8) (p / 3 for 21-bit) from the unit's base word
  assign out_ready = write_room;
  assign write_fire = out_valid & write_room;
  assign writer_unit = entry_unit[writer_pointer[POINTER-1:0]];
  assign writer_granules = unit_granules(writer_unit);
  assign writer_wide_lanes = unit_wide_lanes(writer_unit);
  assign writer_length = unit_length(writer_unit);
  assign writer_shift = word_shift(writer_length);
  assign vector = out_vector[4:0];
  assign vector_third = 4'(vector / 5'd3);
  assign vector_lane21 = 2'(vector % 5'd3);
  assign writer_word = writer_wide_lanes ? (({2'd0, vector_third} << writer_shift) | {3'd0, out_index[5:3]})
                                    : (({3'd0, vector[4:2]} << writer_shift) | {3'd0, out_index[5:3]});
  assign writer_rotation = vector[2:0] + out_index[2:0];

  // lane mask in seven bit groups where the 16-bit and 21-bit lanes meet
  always_comb begin
    if (writer_wide_lanes) begin
      write_mask_group_next[0] = vector_lane21 == 2'd0;
      write_mask_group_next[1] = vector_lane21 == 2'd0;
      write_mask_group_next[2] = vector_lane21 == 2'd1;
      write_mask_group_next[3] = vector_lane21 == 2'd1;
      write_mask_group_next[4] = vector_lane21 == 2'd2;
      write_mask_group_next[5] = vector_lane21 == 2'd2;
      write_mask_group_next[6] = 1'b0;
    end else begin
      write_mask_group_next[0] = vector[1:0] == 2'd0;
      write_mask_group_next[1] = vector[1:0] == 2'd1;
      write_mask_group_next[2] = vector[1:0] == 2'd1;
      write_mask_group_next[3] = vector[1:0] == 2'd2;
      write_mask_group_next[4] = vector[1:0] == 2'd2;
      write_mask_group_next[5] = vector[1:0] == 2'd3;
      write_mask_group_next[6] = vector[1:0] == 2'd3;
    end
  end

  // four of the eight banks take each vector, and only their write data loads
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write_next[bank] = write_fire & ~(3'(bank) - writer_rotation > 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 8'd0;
    end else begin
      write_enable <= bank_write_next;
    end
  end

  clock_gate u_write_load_gate (
    .clk        (clk),
    .enable     (write_fire),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= (7'(writer_pointer[POINTER-1:0]) << GRANULE_SHIFT) + {1'b0, writer_word};
    write_mask_group <= write_mask_group_next;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        bank_clk;
    logic [2:0]  element;
    logic [20:0] value;
    logic [63:0] stored_data;

    clock_gate u_write_data_load_gate (
      .clk        (clk),
      .enable     (bank_write_next[bank]),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    assign element = 3'(bank) - writer_rotation;
    assign value = out_data[21 * element[1:0] +: 21];

    always_ff @(posedge bank_clk) begin
      stored_data <= writer_wide_lanes ? {1'b0, value, value, value} : {value[15:0], value[15:0], value[15:0], value[15:0]};
    end

    assign write_data[bank] = stored_data;
  end

  assign write_mask = {write_mask_group[6], {15{write_mask_group[5]}}, {6{write_mask_group[4]}},
                       {10{write_mask_group[3]}}, {11{write_mask_group[2]}}, {5{write_mask_group[1]}},
                       {16{write_mask_group[0]}}};

  // pass-2 head descriptor. It is held in its own register because the reorder buffer's ready,
  // and from it the unit gate, depends on it. The next head is loaded as the current one is
  // released, so back-to-back units start with no gap.
  clock_gate u_head_load_gate (
    .clk        (clk),
    .enable     (~head_started | (arriving_valid & arriving_last)),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_unit <= entry_unit[head_started ? reader_next[POINTER-1:0] : reader_pointer[POINTER-1:0]];
  end

  // pass-2 unit start, a reorder half first, then the engine command
  assign reorder_alloc_valid = ~head_started & head_loaded;
  assign reorder_alloc_unit = head_unit;
  assign cmd_valid = cmd_pending;
  assign cmd_unit = unit;

  assign unit_start = reorder_alloc_valid & reorder_alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      head_started <= 1'b0;
      cmd_pending <= 1'b0;
    end else begin
      if (release_unit) begin
        head_loaded <= reader_next[POINTER-1:0] != alloc_pointer;
      end else if (~head_started) begin
        head_loaded <= free_granules != (POINTER + 2)'(GRANULES);
      end
      if (unit_start) begin
        head_started <= 1'b1;
        cmd_pending <= 1'b1;
      end else if (release_unit) begin
        head_started <= 1'b0;
      end
      if (cmd_valid & cmd_ready) begin
        cmd_pending <= 1'b0;
      end
    end
  end

  clock_gate u_unit_load_gate (
    .clk        (clk),
    .enable     (unit_start),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit <= reorder_alloc_unit;
    wide_lanes <= unit_wide_lanes(reorder_alloc_unit);
    shift <= word_shift(unit_length(reorder_alloc_unit));
    vector_last <= (6'd4 << unit_length(reorder_alloc_unit)) - 6'd1;
    group_last <= (3'd1 << unit_vectors(reorder_alloc_unit)) - 3'd1;
    granules <= unit_granules(reorder_alloc_unit);
    reader_next <= reader_pointer + {1'b0, unit_granules(reorder_alloc_unit)};
  end

  // pass 2 starts only after pass 1 has written the unit's last vector
  assign data_phase = head_started & ~cmd_pending & (writer_pointer != reader_pointer);

  // read sequence: vector v of pass 2 gathers index v of pass-1 vectors 4g to 4g + 3
  assign next_last = (cursor_vector == vector_last) & (cursor_group == group_last);
  assign next_rotation = {cursor_group[0], 2'b00} + cursor_vector[2:0];

  always_comb begin
    for (int element = 0; element < 4; element++) begin
      logic [4:0] source;
      logic [3:0] third;
      source = {cursor_group, 2'(element)};
      third = 4'(source / 5'd3);
      next_word[element] = wide_lanes ? (({2'd0, third} << shift) | {3'd0, cursor_vector[5:3]})
                               : (({3'd0, cursor_group} << shift) | {3'd0, cursor_vector[5:3]});
    end
  end

  assign gathered_pop = gathered_valid & in_ready;
  assign gathered_free = ~gathered_valid | gathered_pop;
  assign issue = data_phase & ~cursor_done & ~drop & gathered_free;

  assign cursor_load = ~rst_n | unit_start | drop | issue;

  clock_gate u_cursor_clock_gate (
    .clk        (clk),
    .enable     (cursor_load),
    .test_enable(scan_en),
    .gated_clk  (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (!rst_n | unit_start) begin
      cursor_vector <= 6'd0;
      cursor_group <= 3'd0;
      cursor_done <= 1'b0;
    end else if (drop) begin
      cursor_vector <= arriving_vector;
      cursor_group <= arriving_group;
      cursor_done <= 1'b0;
    end else if (next_last) begin
      cursor_done <= 1'b1;
    end else if (cursor_group == group_last) begin
      cursor_group <= 3'd0;
      cursor_vector <= cursor_vector + 6'd1;
    end else begin
      cursor_group <= cursor_group + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      arriving_valid <= 1'b0;
      read_enable <= 8'd0;
    end else begin
      issued_valid <= issue;
      arriving_valid <= issued_valid & ~drop;
      for (int bank = 0; bank < 8; bank++) begin
        read_enable[bank] <= issue & ~(3'(bank) - next_rotation > 3'd3);
      end
    end
  end

  clock_gate u_issue_load_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued_rotation <= next_rotation;
    issued_third <= 2'(cursor_group % 3'd3);
    issued_wide_lanes <= wide_lanes;
    issued_last <= next_last;
    issued_vector <= cursor_vector;
    issued_group <= cursor_group;
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] element;
      element = 3'(bank) - next_rotation;
      read_address[bank] <= (7'(reader_pointer[POINTER-1:0]) << GRANULE_SHIFT) + {1'b0, next_word[element[1:0]]};
    end
  end

  always_ff @(posedge clk) begin
    arriving_rotation <= issued_rotation;
    arriving_third <= issued_third;
    arriving_wide_lanes <= issued_wide_lanes;
    arriving_last <= issued_last;
    arriving_vector <= issued_vector;
    arriving_group <= issued_group;
  end

  assign accept = arriving_valid & gathered_free;
  assign drop = arriving_valid & ~gathered_free;
  assign release_unit = accept & arriving_last;

  // eight-bank gather, the only logic between the banks and the capture flops
  clock_gate u_gather_load_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    for (int element = 0; element < 4; element++) begin
      gathered[element] <= read_data[3'(element) + arriving_rotation];
    end
    gathered_third <= arriving_third;
    gathered_wide_lanes <= arriving_wide_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= accept | (gathered_valid & ~gathered_pop);
    end
  end

  // lane select after the capture, 21-bit values saturated to the engine's 18 bits
  always_comb begin
    for (int element = 0; element < 4; element++) begin
      logic [1:0] lane;
      logic [20:0] wide;
      logic [15:0] narrow;
      lane = 2'((32'(gathered_third) + element) % 3);
      wide = gathered[element][21 * lane +: 21];
      narrow = gathered[element][16 * element +: 16];
      if (!gathered_wide_lanes) begin
        in_data[18 * element +: 18] = {{2{narrow[15]}}, narrow};
      end else if (wide[20] & ~(&wide[19:17])) begin
        in_data[18 * element +: 18] = 18'h20000;
      end else if (~wide[20] & (|wide[19:17])) begin
        in_data[18 * element +: 18] = 18'h1FFFF;
      end else begin
        in_data[18 * element +: 18] = wide[17:0];
      end
    end
  end

  assign in_valid = gathered_valid;

  sram_1r1w_128x64 u_bank0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[0]),
    .write_address   (write_address),
    .write_data      (write_data[0]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[0]),
    .read_address    (read_address[0]),
    .read_data       (read_data[0]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[0])
  );

  sram_1r1w_128x64 u_bank1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[1]),
    .write_address   (write_address),
    .write_data      (write_data[1]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[1]),
    .read_address    (read_address[1]),
    .read_data       (read_data[1]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[1])
  );

  sram_1r1w_128x64 u_bank2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[2]),
    .write_address   (write_address),
    .write_data      (write_data[2]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[2]),
    .read_address    (read_address[2]),
    .read_data       (read_data[2]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[2])
  );

  sram_1r1w_128x64 u_bank3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[3]),
    .write_address   (write_address),
    .write_data      (write_data[3]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[3]),
    .read_address    (read_address[3]),
    .read_data       (read_data[3]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[3])
  );

  sram_1r1w_128x64 u_bank4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[4]),
    .write_address   (write_address),
    .write_data      (write_data[4]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[4]),
    .read_address    (read_address[4]),
    .read_data       (read_data[4]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[4])
  );

  sram_1r1w_128x64 u_bank5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[5]),
    .write_address   (write_address),
    .write_data      (write_data[5]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[5]),
    .read_address    (read_address[5]),
    .read_data       (read_data[5]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[5])
  );

  sram_1r1w_128x64 u_bank6 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[6]),
    .write_address   (write_address),
    .write_data      (write_data[6]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[6]),
    .read_address    (read_address[6]),
    .read_data       (read_data[6]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[6])
  );

  sram_1r1w_128x64 u_bank7 (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable[7]),
    .write_address   (write_address),
    .write_data      (write_data[7]),
    .write_mask      (write_mask),
    .read_enable     (read_enable[7]),
    .read_address    (read_address[7]),
    .read_data       (read_data[7]),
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
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail[7])
  );

  assign busy = (free_granules != (POINTER + 2)'(GRANULES)) | gathered_valid;

endmodule
