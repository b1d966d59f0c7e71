module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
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
  input  logic        bist_exp_addr7,
  output logic        bist_fail
);

  localparam logic [63:0] LANE_MASK = 64'h0000_FFFF_0000_FFFF;

  logic        bist_write_stage;
  logic        bist_read_stage;
  logic [6:0]  bist_address_stage;
  logic [3:0]  bist_word_stage;
  logic        bist_mask_stage;
  logic [63:0] bist_word_next;
  logic [63:0] bist_word;
  logic [63:0] bist_mask;
  logic        compare_stage;
  logic [1:0]  expected_pattern_stage;
  logic        expected_inv_stage;
  logic        expected_addr0_stage;
  logic        expected_addr7_stage;
  logic [63:0] expected_word;
  logic        mismatch;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;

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
  // the upper 128 addresses of the march do not exist here and are skipped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_write_stage <= 1'b0;
      bist_read_stage <= 1'b0;
    end else begin
      bist_write_stage <= bist_write & ~bist_addr[7];
      bist_read_stage <= bist_read & ~bist_addr[7];
    end
  end

  always_ff @(posedge clk) begin
    bist_address_stage <= bist_addr[6:0];
    bist_word_stage[0] <= bist_word_next[0];
    bist_word_stage[1] <= bist_word_next[1];
    bist_word_stage[2] <= bist_word_next[16];
    bist_word_stage[3] <= bist_word_next[17];
    bist_mask_stage <= ~bist_mask_sel;
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_word
    assign bist_word[bit_index] = bist_word_stage[2 * ((bit_index / 16) % 2) + bit_index % 2];
    assign bist_mask[bit_index] = LANE_MASK[bit_index] | bist_mask_stage;
  end

  // collar mux
  assign macro_write_enable = bist_sel ? bist_write_stage : write_enable;
  assign macro_write_address = bist_sel ? bist_address_stage : write_address;
  assign macro_write_data = bist_sel ? bist_word : write_data;
  assign macro_write_mask = bist_sel ? bist_mask : write_mask;
  assign macro_read_enable = bist_sel ? bist_read_stage : read_enable;
  assign macro_read_address = bist_sel ? bist_address_stage : read_address;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_read_enable),
    .wen_in   (macro_write_enable),
    .raddr_in (macro_read_address),
    .waddr_in (macro_write_address),
    .wdata_in (macro_write_data),
    .wmask_in (macro_write_mask),
    .rdata_out(read_data)
  );

  // comparator, staged like the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_stage <= 1'b0;
    end else begin
      compare_stage <= bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    expected_pattern_stage <= bist_exp_pattern;
    expected_inv_stage <= bist_exp_inv;
    expected_addr0_stage <= bist_exp_addr0;
    expected_addr7_stage <= bist_exp_addr7;
  end

  assign expected_word = pattern_word(expected_pattern_stage, expected_inv_stage, expected_addr0_stage);
  assign mismatch = |(read_data ^ expected_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_stage & ~expected_addr7_stage & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // The func and mbist constraints hold the collar select by case analysis, so no path through
  // the collar mux from it is timed. It may change only while every enable on both sides of the
  // mux is low, at the edges before and after the change.
  collar_select_quiet: assert property (@(posedge clk) disable iff (!rst_n)
                                        $changed(bist_sel) |-> !(write_enable | read_enable | bist_write_stage | bist_read_stage)
                                        && $past(!(write_enable | read_enable | bist_write_stage | bist_read_stage)));

endmodule
