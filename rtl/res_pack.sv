module res_pack (
  input  logic        clk,
  input  logic        pack_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clock_enable,
  input  logic        head_valid,
  input  logic [15:0] head_unit,
  input  logic        head_complete,
  input  logic [6:0]  head_rows,
  output logic        read_request,
  output logic [5:0]  read_row,
  output logic [3:0]  read_group,
  input  logic        read_grant,
  input  logic [47:0] read_beat,
  output logic        drain_done,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        event_unit_out,
  output logic        busy
);

  logic        rows_first;
  logic [3:0]  group_last;
  logic [5:0]  row_last;
  logic        row_available;
  logic [5:0]  cursor_row;
  logic [3:0]  cursor_group;
  logic        cursor_done;
  logic        next_first;
  logic        next_last;
  logic        issue;
  logic        cursor_load;

  logic        issued_valid;
  logic [5:0]  issued_row;
  logic [3:0]  issued_group;
  logic        issued_first;
  logic        issued_last;
  logic        arriving_valid;
  logic [5:0]  arriving_row;
  logic [3:0]  arriving_group;
  logic        arriving_first;
  logic        arriving_last;
  logic        push;
  logic        drop;
  logic [63:0] push_data;

  logic [63:0] skid_data;
  logic        skid_valid;
  logic        output_load;

  // gated clocks, below the formatter's own gate
  logic        cursor_clk;
  logic        issue_clk;
  logic        skid_clk;

  // raster order over the declared size, where hevc rows may leave while later rows are still written
  assign rows_first = head_unit[7:6] != 2'd1;
  assign group_last = (4'd1 << head_unit[2:0]) - 4'd1;
  assign row_last = (6'd4 << head_unit[5:3]) - 6'd1;
  assign row_available = head_complete | (~rows_first & ({1'b0, cursor_row} < head_rows));
  assign next_first = (cursor_row == 6'd0) & (cursor_group == 4'd0);
  assign next_last = (cursor_row == row_last) & (cursor_group == group_last);

  // a read lands only in a free skid entry, and a refused beat is read again
  assign read_request = clock_enable & head_valid & ~cursor_done & ~drop & ~skid_valid & row_available;
  assign read_row = cursor_row;
  assign read_group = cursor_group;
  assign issue = read_request & read_grant;

  assign cursor_load = ~rst_n | drain_done | drop | issue;

  clock_gate u_cursor_clock_gate (
    .clk        (pack_clk),
    .enable     (cursor_load),
    .test_enable(scan_en),
    .gated_clk  (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (!rst_n | drain_done) begin
      cursor_row <= 6'd0;
      cursor_group <= 4'd0;
      cursor_done <= 1'b0;
    end else if (drop) begin
      cursor_row <= arriving_row;
      cursor_group <= arriving_group;
      cursor_done <= 1'b0;
    end else if (next_last) begin
      cursor_done <= 1'b1;
    end else if (cursor_group == group_last) begin
      cursor_group <= 4'd0;
      cursor_row <= cursor_row + 6'd1;
    end else begin
      cursor_group <= cursor_group + 4'd1;
    end
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      arriving_valid <= issued_valid & ~drop;
    end
  end

  clock_gate u_issue_load_gate (
    .clk        (pack_clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued_row <= cursor_row;
    issued_group <= cursor_group;
    issued_first <= next_first;
    issued_last <= next_last;
  end

  always_ff @(posedge pack_clk) begin
    arriving_row <= issued_row;
    arriving_group <= issued_group;
    arriving_first <= issued_first;
    arriving_last <= issued_last;
  end

  assign push = arriving_valid & ~skid_valid;
  assign drop = arriving_valid & skid_valid;
  assign drain_done = push & arriving_last;
  assign push_data = {2'b00, arriving_last, arriving_first, arriving_group, 2'b00, arriving_row, read_beat};

  // output skid buffer, res_ready reaches the load enables through one mux.
  // The output register keeps its hold mux, since a gate's enable setup and early clock would come
  // out of the res_ready budget. The skid entry loads on push alone.
  assign output_load = res_valid ? res_ready : 1'b1;

  clock_gate u_skid_load_gate (
    .clk        (pack_clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  always_ff @(posedge pack_clk) begin
    if (output_load & skid_valid) begin
      res_data <= skid_data;
    end else if (output_load & push) begin
      res_data <= push_data;
    end
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      res_valid <= output_load ? (skid_valid | push) : 1'b1;
      skid_valid <= skid_valid ? ~output_load : (push & ~output_load);
    end
  end

  // unit count and clock gate enable on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_unit_out <= 1'b0;
      clock_enable <= 1'b1;
    end else begin
      event_unit_out <= res_valid & res_ready & res_data[61];
      clock_enable <= head_valid | res_valid | skid_valid | issued_valid | arriving_valid;
    end
  end

  assign busy = res_valid | skid_valid;

endmodule
