module txfm_d2u #(
  parameter int A_BITS = 23,
  parameter int B_BITS = 21,
  parameter int WIDTH = 39
) (
  input  logic                     clk,
  input  logic signed [A_BITS-1:0] operand_a,
  input  logic signed [B_BITS-1:0] operand_b,
  input  logic [2:0][7:0][2:0]     digits_a,
  input  logic [2:0][7:0][2:0]     digits_b,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  // each Booth row keeps its own width: its sign bit is inverted and the
  // rows' sign weights are taken off once, in a constant
  function automatic logic [WIDTH-1:0] sign_weights();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int d = 0; d < 8; d++) begin
      total = total - (WIDTH'(1) << (A_BITS + 2 * d)) - (WIDTH'(1) << (B_BITS + 2 * d));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_WEIGHTS = sign_weights();

  // a digit comes recoded as {negative, two, one}, in three copies that
  // each drive a third of the row
  function automatic logic [A_BITS:0] booth_digit(input logic [A_BITS:0] multiplicand,
                                                  input logic [2:0][2:0] digit);
    logic [A_BITS:0] twice;
    logic [A_BITS:0] row;
    int copy;
    twice = multiplicand << 1;
    for (int i = 0; i <= A_BITS; i++) begin
      copy = i * 3 / (A_BITS + 1);
      row[i] = ((digit[copy][0] & multiplicand[i]) | (digit[copy][1] & twice[i])) ^ digit[copy][2];
    end
    row[A_BITS] = !row[A_BITS];
    return row;
  endfunction

  logic [17:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]       sum_next;
  logic [WIDTH-1:0]       carry_next;

  always_comb begin
    logic [A_BITS:0] a_wide;
    logic [A_BITS:0] b_wide;
    logic [A_BITS:0] row;
    a_wide = (A_BITS + 1)'(operand_a);
    b_wide = (A_BITS + 1)'(operand_b);
    rows[16] = SIGN_WEIGHTS;
    rows[17] = '0;
    for (int d = 0; d < 8; d++) begin
      rows[d] = WIDTH'(booth_digit(a_wide, {digits_a[2][d], digits_a[1][d], digits_a[0][d]})) << (2 * d);
      row = booth_digit(b_wide, {digits_b[2][d], digits_b[1][d], digits_b[0][d]});
      rows[8+d] = WIDTH'({row[A_BITS], row[B_BITS-1:0]}) << (2 * d);
      rows[16][2*d] = digits_a[0][d][2];
      rows[17][2*d] = digits_b[0][d][2];
    end
  end

  txfm_compressor #(
    .TERMS(18),
    .WIDTH(WIDTH)
  ) u_tree (
    .terms(rows),
    .sum  (sum_next),
    .carry(carry_next)
  );

  always_ff @(posedge clk) begin
    sum <= sum_next;
    carry <= carry_next;
  end

endmodule
