module reset_x_gate_check (
  input logic clk,
  input logic gated_clk,
  input logic rst_n
);

  localparam int SETTLE_EDGES = 3;
  localparam realtime SAMPLE_DELAY = 10ps;

  int edges_in_reset = 0;
  int checked_edges = 0;
  int closed_edges = 0;

  // From the third clk edge of a held reset the gate must pass every edge. A rising edge from
  // 0 to x still clocks RTL flops, so the gate's output is sampled instead of the flops behind it.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges_in_reset++;
      if (edges_in_reset >= SETTLE_EDGES) begin
        #(SAMPLE_DELAY);
        checked_edges++;
        closed_edges += gated_clk !== 1'b1;
      end
    end
  end

  always @(posedge rst_n) begin
    bit pass;
    pass = checked_edges > 0 && closed_edges == 0;
    reset_x_tb.gates_checked++;
    reset_x_tb.gates_failed += !pass;
    $display("RESET-X clock gate %s: %0d of %0d clk edges in reset passed  %s", $sformatf("%m"),
             checked_edges - closed_edges, checked_edges, pass ? "PASS" : "FAIL");
  end

endmodule

bind ICGx1_ASAP7_75t_R reset_x_gate_check u_reset_x_check (
  .clk(CLK),
  .gated_clk(GCLK),
  .rst_n(reset_x_tb.rst_n)
);
