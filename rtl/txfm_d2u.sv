module txfm_d2u #(
  parameter int DATA_BITS = 23,
  parameter int OPERAND_BITS = 19
) (
  input  logic                           clk,
  input  logic signed [DATA_BITS-1:0]    operand_a,
  input  logic [1:0]                     limit_a,
  input  logic signed [OPERAND_BITS-1:0] operand_b,
  input  logic [1:0]                     limit_b,
  input  logic signed [15:0]             coefficient_a,
  input  logic signed [15:0]             coefficient_b,
  input  logic                           bypass,
  output logic signed [OPERAND_BITS+8:0] high,
  output logic signed [OPERAND_BITS+9:0] low
);

  localparam logic signed [OPERAND_BITS-1:0] OPERAND_MAX = {1'b0, {(OPERAND_BITS - 1){1'b1}}};
  localparam logic signed [OPERAND_BITS-1:0] OPERAND_MIN = {1'b1, {(OPERAND_BITS - 1){1'b0}}};

  logic signed [OPERAND_BITS-1:0] a;
  logic signed [OPERAND_BITS-1:0] b;
  logic signed [OPERAND_BITS+8:0] high_next;
  logic signed [OPERAND_BITS+9:0] low_next;

  // operands saturated to the multiplier width; the limits were found a stage earlier
  always_comb begin
    case (limit_a)
      2'b10: a = OPERAND_MAX;
      2'b01: a = OPERAND_MIN;
      default: a = operand_a[OPERAND_BITS-1:0];
    endcase
    case (limit_b)
      2'b10: b = OPERAND_MAX;
      2'b01: b = OPERAND_MIN;
      default: b = operand_b;
    endcase
  end

  // coefficient high bytes signed, low bytes unsigned; the sum is high * 256 + low
  always_comb begin
    if (bypass) begin
      high_next = (OPERAND_BITS + 9)'(operand_a);
      low_next = '0;
    end else begin
      high_next = a * $signed(coefficient_a[15:8]) + b * $signed(coefficient_b[15:8]);
      low_next = a * $signed({1'b0, coefficient_a[7:0]}) + b * $signed({1'b0, coefficient_b[7:0]});
    end
  end

  always_ff @(posedge clk) begin
    high <= high_next;
    low <= low_next;
  end

endmodule
