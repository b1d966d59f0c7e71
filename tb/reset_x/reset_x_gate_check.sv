module reset_x_gate_check (
  input logic clk,
  input logic gated_clk
);

  localparam int SETTLE_EDGES = 3;
  localparam realtime SAMPLE_DELAY = 10ps;
  localparam string SPARE_PREFIX = "spare_";

  typedef enum int {OTHER_GATE, CLOCK_GATE, LOAD_GATE, SPARE_GATE} gate_kind_t;

  string gate_name;
  gate_kind_t kind;

  int edges_in_reset = 0;
  int checked_edges = 0;
  int closed_edges = 0;
  bit watching = 1'b0;
  int watched_samples = 0;
  int unknown_samples = 0;
  realtime first_unknown = -1.0;
  string first_unknown_phase;
  int spare_samples = 0;
  int spare_faults = 0;
  realtime first_spare_fault = -1.0;

  // escapes and their closing spaces are dropped, so that a flat netlist's escaped cell name
  // splits like the RTL hierarchy
  function automatic string plain(string path);
    string text;
    text = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        text = {text, path.substr(index, index)};
      end
    end
    return text;
  endfunction

  function automatic int last_dot(string path);
    int index;
    index = path.len() - 1;
    while (index >= 0 && path[index] != ".") begin
      index--;
    end
    return index;
  endfunction

  function automatic string parent(string path);
    return path.substr(0, last_dot(path) - 1);
  endfunction

  function automatic string leaf(string path);
    string name;
    int bracket;
    name = path.substr(last_dot(path) + 1, path.len() - 1);
    bracket = name.len() - 1;
    if (bracket > 0 && name[bracket] == "]") begin
      while (bracket > 0 && name[bracket] != "[") begin
        bracket--;
      end
      name = name.substr(0, bracket - 1);
    end
    return name;
  endfunction

  function automatic bit ends_with(string text, string suffix);
    return text.len() >= suffix.len() && text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
  endfunction

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // The kind is taken from the wrapper instance just above the cell. A spare gate is a cell of the
  // top itself whose name has the spare prefix.
  initial begin
    string wrapper;
    gate_name = parent(plain($sformatf("%m")));
    wrapper = leaf(parent(gate_name));
    if (parent(gate_name) == "reset_x_tb.dut" && starts_with(leaf(gate_name), SPARE_PREFIX)) begin
      kind = SPARE_GATE;
    end else begin
      kind = ends_with(wrapper, "_clock_gate") ? CLOCK_GATE : ends_with(wrapper, "_load_gate") ? LOAD_GATE : OTHER_GATE;
    end
  end

  function automatic bit both_resets_held();
    return reset_x_tb.rst_n === 1'b0 && reset_x_tb.hresetn === 1'b0;
  endfunction

  function automatic void watch(string phase);
    if (!watching) return;
    watched_samples++;
    if ($isunknown(gated_clk)) begin
      unknown_samples++;
      if (first_unknown < 0) begin
        first_unknown = $realtime;
        first_unknown_phase = phase;
      end
    end
  endfunction

  function automatic string run_phase();
    return reset_x_tb.rst_n === 1'b1 ? "after reset" : "reset";
  endfunction

  // The settle count is in edges of the gate's own clock, because a cell behind another gate sees
  // its first edges later than clk. A rising edge from 0 to x still clocks RTL flops, so the
  // gate's output is sampled instead of the flops behind it.
  always @(posedge clk) begin
    if (clk === 1'b1 && both_resets_held()) begin
      edges_in_reset++;
      // a load gate's enable may come through pipeline flops without a reset, which flush to
      // known values within a few edges of reset, so it is watched from the end of reset
      if (edges_in_reset == SETTLE_EDGES && kind != LOAD_GATE && !watching) begin
        watching = 1'b1;
        watch(run_phase());
      end
      if (edges_in_reset >= SETTLE_EDGES) begin
        #(SAMPLE_DELAY);
        checked_edges++;
        closed_edges += gated_clk !== 1'b1;
      end
    end
  end

  // a load gate, and a gate whose clock is held in reset, is watched from the release of the
  // core reset
  always @(posedge reset_x_tb.rst_n) begin
    if (!watching) begin
      watching = 1'b1;
      watch(run_phase());
    end
  end

  always @(clk or gated_clk) begin
    watch(run_phase());
  end

  // a spare gate's inputs are tied low, so its gated clock must be 0 from the fall of rst_n on
  function automatic void watch_spare();
    if (kind != SPARE_GATE || reset_x_tb.rst_n === 1'bx) return;
    spare_samples++;
    if (gated_clk !== 1'b0) begin
      spare_faults++;
      if (first_spare_fault < 0) first_spare_fault = $realtime;
    end
  endfunction

  always @(gated_clk or negedge reset_x_tb.rst_n) begin
    watch_spare();
  end

  always @(posedge reset_x_tb.clk) begin
    watch_spare();
  end

  always @(reset_x_tb.report_gates) begin
    bit open_pass;
    bit known_pass;
    bit pass;
    string result;
    watch("end of run");
    watch_spare();
    open_pass = checked_edges > 0 && closed_edges == 0;
    known_pass = watching && unknown_samples == 0;
    case (kind)
      CLOCK_GATE: begin
        pass = open_pass && known_pass;
        reset_x_tb.clock_gates_checked++;
        reset_x_tb.clock_gates_failed += !pass;
      end
      LOAD_GATE: begin
        pass = known_pass;
        reset_x_tb.load_gates_checked++;
        reset_x_tb.load_gates_failed += !pass;
      end
      SPARE_GATE: begin
        pass = spare_samples > 0 && spare_faults == 0;
        reset_x_tb.spare_gates_checked++;
        reset_x_tb.spare_gates_failed += !pass;
      end
      default: begin
        pass = 1'b0;
        reset_x_tb.other_gates++;
      end
    endcase
    if (!pass) begin
      case (kind)
        CLOCK_GATE: result = $sformatf("clock gate, passed %0d of %0d edges in reset, ", checked_edges - closed_edges,
                                       checked_edges);
        LOAD_GATE: result = "load gate, ";
        SPARE_GATE: result = $sformatf("spare gate, not 0 in %0d of %0d samples from the fall of rst_n", spare_faults,
                                       spare_samples);
        default: result = "named neither *_clock_gate nor *_load_gate, ";
      endcase
      if (kind == SPARE_GATE) begin
        if (first_spare_fault >= 0) begin
          result = {result, $sformatf(", first at %0.3f ns", first_spare_fault / 1ns)};
        end
      end else begin
        result = {result, $sformatf("unknown in %0d of %0d samples", unknown_samples, watched_samples)};
        if (first_unknown >= 0) begin
          result = {result, $sformatf(", first at %0.3f ns (%s)", first_unknown / 1ns, first_unknown_phase)};
        end
      end
      $display("RESET-X gate %s: %s  FAIL", gate_name, result);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R reset_x_gate_check u_reset_x_check (
  .clk(CLK),
  .gated_clk(GCLK)
);
