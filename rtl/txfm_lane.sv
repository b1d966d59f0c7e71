module txfm_lane #(
  parameter int VALUE_BITS = 33,
  parameter int NARROW_BITS = 24,
  parameter int RESULT_BITS = 21
) (
  input  logic signed [VALUE_BITS-1:0]  own,
  input  logic signed [VALUE_BITS-1:0]  partner,
  input  logic [1:0]                    pair,
  input  logic [1:0]                    own_invert,
  input  logic [1:0]                    negate,
  input  logic                          clamp,
  input  logic                          clamp_wide,
  input  logic                          final_step,
  input  logic [15:0]                   shift_select,
  input  logic [14:0]                   offset,
  input  logic [VALUE_BITS-1:0]         limit_mask,
  input  logic signed [RESULT_BITS-1:0] limit_high,
  input  logic signed [RESULT_BITS-1:0] edge_high,
  input  logic signed [RESULT_BITS-1:0] edge_low,
  output logic signed [RESULT_BITS-1:0] result
);

  localparam int WIDE_BITS = VALUE_BITS + 1;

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
  logic [RESULT_BITS-1:0]        shifted;
  logic signed [NARROW_BITS-1:0] bound_high;
  logic signed [NARROW_BITS-1:0] bound_low;
  logic                          over;
  logic                          under;
  logic                          above;
  logic                          below;

  // terms of the pair sum: a negated term is inverted here and its one added
  // below; each half of a term has its own copy of the controls
  always_comb begin
    int copy;
    partner_invert = negate[0];
    for (int b = 0; b < VALUE_BITS; b++) begin
      copy = (b < VALUE_BITS / 2) ? 0 : 1;
      own_term[b] = own[b] ^ own_invert[copy];
      partner_term[b] = pair[copy] & (partner[b] ^ negate[copy]);
    end
    if (!pair[0]) begin
      correction = {1'b0, own_invert[0]};
    end else begin
      correction = 2'(own_invert[0]) + 2'(partner_invert);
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
    if (negate[0]) begin
      bound_high = bound_high + NARROW_BITS'(1);
      bound_low = bound_low + NARROW_BITS'(1);
    end
    over = clamp && sum > bound_high;
    under = clamp && sum < bound_low;
  end

  // final rounding on the full sum; the shift is one-hot, its offset is the bit below
  always_comb begin
    wide_terms[0] = WIDE_BITS'($signed(own_term));
    wide_terms[1] = WIDE_BITS'($signed(partner_term));
    wide_terms[2] = {WIDE_BITS'(offset[14:3]) << 3} | WIDE_BITS'(3'(correction) + offset[2:0]);
  end

  txfm_compressor #(
    .TERMS(3),
    .WIDTH(WIDE_BITS)
  ) u_wide (
    .terms(wide_terms),
    .sum  (wide_sum),
    .carry(wide_carry)
  );

  // saturation from the bits above the limit, found beside the shift
  always_comb begin
    rounded = $signed(wide_sum + wide_carry);
    shifted = '0;
    for (int s = 0; s < 16; s++) begin
      shifted = shifted | ({RESULT_BITS{shift_select[s]}} & RESULT_BITS'(rounded >>> s));
    end
    above = !rounded[WIDE_BITS-1] && |(rounded[WIDE_BITS-2:0] & limit_mask);
    below = rounded[WIDE_BITS-1] && |(~rounded[WIDE_BITS-2:0] & limit_mask);
  end

  // the saturation selects come last, so the clamp and the shift settle first
  always_comb begin
    logic signed [RESULT_BITS-1:0] early;
    logic                          clamped;
    clamped = over || under;
    if (over) begin
      early = final_step ? edge_high : RESULT_BITS'(bound_high);
    end else if (under) begin
      early = final_step ? edge_low : RESULT_BITS'(bound_low);
    end else begin
      early = final_step ? shifted : RESULT_BITS'(sum);
    end
    if (final_step && !clamped && above) begin
      result = limit_high;
    end else if (final_step && !clamped && below) begin
      result = -limit_high - RESULT_BITS'(1);
    end else begin
      result = early;
    end
  end

endmodule
