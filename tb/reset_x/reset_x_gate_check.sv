module reset_x_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk,
  input logic rst_n
);

  localparam int SETTLE_EDGES = 3;
  localparam realtime SAMPLE_DELAY = 10ps;

  int edges_in_reset = 0;
  int checked_edges = 0;
  int closed_edges = 0;
  int enable_unknown = 0;
  bit load_gate;

  // a load gate feeds flops without a reset, so it need not open in reset
  function automatic bit named_load_gate(string path);
    string mark;
    mark = "_load_gate";
    for (int index = 0; index + mark.len() <= path.len(); index++) begin
      if (path.substr(index, index + mark.len() - 1) == mark) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    load_gate = named_load_gate($sformatf("%m"));
  end

  // From the third clk edge of a held reset the gate must pass every edge. A rising edge from
  // 0 to x still clocks RTL flops, so the gate's output is sampled instead of the flops behind it.
  // From the edge after that on, in reset and after it, the enable that the gate latches must be known.
  always @(posedge clk) begin
    if (edges_in_reset >= SETTLE_EDGES) begin
      reset_x_tb.enables_checked++;
      if ($isunknown(enable)) begin
        if (enable_unknown == 0) begin
          $display("RESET-X clock gate %s: enable unknown at %0.3f ns  FAIL", $sformatf("%m"), $realtime / 1ns);
        end
        enable_unknown++;
        reset_x_tb.enables_unknown++;
      end
    end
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
    pass = load_gate || (checked_edges > 0 && closed_edges == 0);
    reset_x_tb.gates_checked++;
    reset_x_tb.gates_failed += !pass;
    reset_x_tb.load_gates += load_gate;
    $display("RESET-X clock gate %s: %0d of %0d clk edges in reset passed%s  %s", $sformatf("%m"),
             checked_edges - closed_edges, checked_edges, load_gate ? " (load gate, not judged)" : "",
             pass ? "PASS" : "FAIL");
  end

endmodule

bind ICGx1_ASAP7_75t_R reset_x_gate_check u_reset_x_check (
  .clk(CLK),
  .enable(ENA),
  .gated_clk(GCLK),
  .rst_n(reset_x_tb.rst_n)
);
