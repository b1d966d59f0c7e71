// the kit's model of the clock gate takes its delayed inputs from timing checks that Verilator
// drops, so the engine build uses this one
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
