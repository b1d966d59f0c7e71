module sram_sp_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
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
  output logic        bist_fail
);

  logic        bist_enable_stage;
  logic        bist_write_stage;
  logic [7:0]  bist_address_stage;
  logic [3:0]  bist_word_stage;
  logic [63:0] bist_word_next;
  logic [63:0] bist_word;
  logic        compare_stage;
  logic [1:0]  expected_pattern_stage;
  logic        expected_inv_stage;
  logic        expected_addr0_stage;
  logic        lane_stage;
  logic [63:0] expected_word;
  logic        lane_element;
  logic        mismatch;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;

  // test words
  function automatic logic [63:0] pattern_word(logic [1:0] pattern, logic inverted, logic odd_address);
    logic [63:0] word;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      case (pattern)
        2'd1: word[bit_index] = (bit_index % 2 == 1) ^ odd_address;
        2'd2: word[bit_index] = ((bit_index / 16) % 2 == 0);
        default: word[bit_index] = 1'b0;
      endcase
    end
    return word ^ {64{inverted}};
  endfunction

  assign bist_word_next = pattern_word(bist_pattern, bist_inv, bist_addr[0]);

  // bist stage
  // the bus is registered here so that every macro input comes from a flop through the collar mux alone.
  // A test word has four distinct bit classes (bit parity and lane parity), one flop each.
  // the lane element is for the masked banks only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable_stage <= 1'b0;
      bist_write_stage <= 1'b0;
    end else begin
      bist_enable_stage <= (bist_write | bist_read) & ~bist_mask_sel;
      bist_write_stage <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_stage <= bist_addr;
    bist_word_stage[0] <= bist_word_next[0];
    bist_word_stage[1] <= bist_word_next[1];
    bist_word_stage[2] <= bist_word_next[16];
    bist_word_stage[3] <= bist_word_next[17];
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_word
    assign bist_word[bit_index] = bist_word_stage[2 * ((bit_index / 16) % 2) + bit_index % 2];
  end

  // collar mux
  assign macro_enable = bist_sel ? bist_enable_stage : enable;
  assign macro_write = bist_sel ? bist_write_stage : write;
  assign macro_address = bist_sel ? bist_address_stage : address;
  assign macro_write_data = bist_sel ? bist_word : write_data;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (read_data)
  );

  // comparator
  // the compare is staged like the commands, and the lane element is masked with a copy two cycles late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_stage <= 1'b0;
      lane_stage <= 1'b0;
      lane_element <= 1'b0;
    end else begin
      compare_stage <= bist_compare;
      lane_stage <= bist_mask_sel;
      lane_element <= lane_stage;
    end
  end

  always_ff @(posedge clk) begin
    expected_pattern_stage <= bist_exp_pattern;
    expected_inv_stage <= bist_exp_inv;
    expected_addr0_stage <= bist_exp_addr0;
  end

  assign expected_word = pattern_word(expected_pattern_stage, expected_inv_stage, expected_addr0_stage);
  assign mismatch = |(read_data ^ expected_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_stage & ~lane_element & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // The func and mbist constraints hold the collar select by case analysis, so no path through
  // the collar mux from it is timed. It may change only while every enable on both sides of the
  // mux is low, at the edges before and after the change.
  collar_select_quiet: assert property (@(posedge clk) disable iff (!rst_n)
                                        $changed(bist_sel) |-> !(enable | write | bist_enable_stage | bist_write_stage)
                                        && $past(!(enable | write | bist_enable_stage | bist_write_stage)));

endmodule
