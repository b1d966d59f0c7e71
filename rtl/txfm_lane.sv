module txfm_lane #(
  parameter int VALUE_BITS = 33,
  parameter int NARROW_BITS = 24,
  parameter int RESULT_BITS = 21
) (
  input  logic signed [VALUE_BITS-1:0]  own,
  input  logic signed [VALUE_BITS-1:0]  partner,
  input  logic                          pair,
  input  logic                          own_invert,
  input  logic                          negate,
  input  logic                          clamp,
  input  logic                          clamp_wide,
  input  logic                          final_step,
  input  logic [1:0]                    shift_left,
  input  logic [3:0]                    shift_right,
  input  logic [1:0]                    saturation,
  input  logic signed [RESULT_BITS-1:0] edge_high,
  input  logic signed [RESULT_BITS-1:0] edge_low,
  output logic signed [RESULT_BITS-1:0] result
);

  localparam int WIDE_BITS = VALUE_BITS + 3;

  logic                          partner_invert;
  logic [VALUE_BITS-1:0]         own_term;
  logic [VALUE_BITS-1:0]         partner_term;
  logic [1:0]                    correction;
  logic [2:0][NARROW_BITS-1:0]   narrow_terms;
  logic [NARROW_BITS-1:0]        narrow_sum;
  logic [NARROW_BITS-1:0]        narrow_carry;
  logic signed [NARROW_BITS-1:0] sum;
  logic [2:0][WIDE_BITS-1:0]     wide_terms;
  logic [WIDE_BITS-1:0]          wide_sum;
  logic [WIDE_BITS-1:0]          wide_carry;
  logic signed [WIDE_BITS-1:0]   rounded;
  logic signed [WIDE_BITS-1:0]   shifted;
  logic signed [NARROW_BITS-1:0] bound_high;
  logic signed [NARROW_BITS-1:0] bound_low;
  logic                          over;
  logic                          under;
  logic                          above;
  logic                          below;
  logic signed [RESULT_BITS-1:0] limit_high;

  // terms of the pair sum: a negated term is inverted here and its one added below
  always_comb begin
    partner_invert = negate;
    own_term = own_invert ? ~own : own;
    if (!pair) begin
      partner_term = '0;
      correction = {1'b0, own_invert};
    end else begin
      partner_term = partner_invert ? ~partner : partner;
      correction = 2'(own_invert) + 2'(partner_invert);
    end
  end

  // stage clamp on the plain sum; a negated value has the negated range
  always_comb begin
    narrow_terms[0] = NARROW_BITS'(own_term);
    narrow_terms[1] = NARROW_BITS'(partner_term);
    narrow_terms[2] = NARROW_BITS'(correction);
  end

  txfm_compressor #(
    .TERMS(3),
    .WIDTH(NARROW_BITS)
  ) u_narrow (
    .terms(narrow_terms),
    .sum  (narrow_sum),
    .carry(narrow_carry)
  );

  always_comb begin
    sum = $signed(narrow_sum + narrow_carry);
    bound_high = clamp_wide ? NARROW_BITS'(131071) : NARROW_BITS'(32767);
    bound_low = -bound_high - NARROW_BITS'(1);
    if (negate) begin
      bound_high = bound_high + NARROW_BITS'(1);
      bound_low = bound_low + NARROW_BITS'(1);
    end
    over = clamp && sum > bound_high;
    under = clamp && sum < bound_low;
  end

  // final rounding on the full sum, with the rounding offset folded in
  always_comb begin
    wide_terms[0] = WIDE_BITS'($signed(own_term)) << shift_left;
    wide_terms[1] = WIDE_BITS'($signed(partner_term)) << shift_left;
    wide_terms[2] = (WIDE_BITS'(correction) << shift_left)
                    + ((shift_right == 4'd0) ? '0 : (WIDE_BITS'(1) << (shift_right - 4'd1)));
  end

  txfm_compressor #(
    .TERMS(3),
    .WIDTH(WIDE_BITS)
  ) u_wide (
    .terms(wide_terms),
    .sum  (wide_sum),
    .carry(wide_carry)
  );

  // saturation from the bits above the limit
  always_comb begin
    rounded = $signed(wide_sum + wide_carry);
    shifted = rounded >>> shift_right;
    case (saturation)
      2'd0: begin
        above = !shifted[WIDE_BITS-1] && |shifted[WIDE_BITS-2:11];
        below = shifted[WIDE_BITS-1] && !(&shifted[WIDE_BITS-2:11]);
        limit_high = RESULT_BITS'(2047);
      end
      2'd1: begin
        above = !shifted[WIDE_BITS-1] && |shifted[WIDE_BITS-2:15];
        below = shifted[WIDE_BITS-1] && !(&shifted[WIDE_BITS-2:15]);
        limit_high = RESULT_BITS'(32767);
      end
      default: begin
        above = !shifted[WIDE_BITS-1] && |shifted[WIDE_BITS-2:20];
        below = shifted[WIDE_BITS-1] && !(&shifted[WIDE_BITS-2:20]);
        limit_high = RESULT_BITS'(1048575);
      end
    endcase
  end

  always_comb begin
    if (final_step) begin
      if (over) begin
        result = edge_high;
      end else if (under) begin
        result = edge_low;
      end else if (above) begin
        result = limit_high;
      end else if (below) begin
        result = -limit_high - RESULT_BITS'(1);
      end else begin
        result = RESULT_BITS'(shifted);
      end
    end else if (over) begin
      result = RESULT_BITS'(bound_high);
    end else if (under) begin
      result = RESULT_BITS'(bound_low);
    end else begin
      result = RESULT_BITS'(sum);
    end
  end

endmodule
