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

  logic        bist_command;
  logic [63:0] bist_word;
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

  // the lane element is for the masked banks only
  assign bist_command = (bist_write | bist_read) & ~bist_mask_sel;
  assign bist_word = pattern_word(bist_pattern, bist_inv, bist_addr[0]);

  // collar mux
  assign macro_enable = bist_sel ? bist_command : enable;
  assign macro_write = bist_sel ? bist_write : write;
  assign macro_address = bist_sel ? bist_addr : address;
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
  // the compare follows its read by a cycle, so the lane element is masked with a delayed copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_element <= 1'b0;
    end else begin
      lane_element <= bist_mask_sel;
    end
  end

  assign expected_word = pattern_word(bist_exp_pattern, bist_exp_inv, bist_exp_addr0);
  assign mismatch = |(read_data ^ expected_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare & ~lane_element & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
