module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.941ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam realtime HCLK_OFFSET = 0.707ns;
  localparam realtime RESET_FALL = 0.1ns;
  localparam realtime START_SAMPLE = 0.05ns;
  localparam realtime REPORT_DELAY = 1ps;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int CORE_SETTLE_EDGES = 3;
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int FABRIC_CHECK_CYCLES = 32;
  localparam int AHB_WAIT_LIMIT = 16;

  // register reset values
  localparam int REGISTERS = 9;
  localparam string REGISTER_NAME [REGISTERS] = '{"ID", "CTRL", "STATUS", "ERROR", "UNITS_IN", "UNITS_OUT",
                                                  "MBIST_CTRL", "MBIST_FAIL", "MBIST_CYCLES"};
  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                                           12'h020, 12'h024, 12'h028};
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{32'h4954_5803, 32'h0000_0001, 32'h0, 32'h0, 32'h0, 32'h0,
                                                         32'h0, 32'h0, 32'h0};

  localparam int CONTROLS = 4;
  localparam int COEF_READY = 0;
  localparam int RES_VALID = 1;
  localparam int HREADYOUT = 2;
  localparam int HRESP = 3;
  localparam string CONTROL_NAME [CONTROLS] = '{"coef_ready", "res_valid", "ahb_hreadyout", "ahb_hresp"};

  // ports, with every input but rst_n known from time 0
  logic clk = 1'b0;
  logic rst_n;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [95:0] coef_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  itx dut (
    .clk(clk),
    .rst_n(rst_n),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // rst_n comes up unknown and falls before the first clk edge, so the edges count from its fall
  initial begin
    #(RESET_FALL);
    rst_n = 1'b0;
  end

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // tallies per control output
  int held_samples [CONTROLS];
  int held_unknown [CONTROLS];
  int held_wrong [CONTROLS];
  int run_samples [CONTROLS];
  int run_unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  string first_unknown_phase [CONTROLS];

  // every control output comes from a flop, so it must be x before the first clock edge
  bit four_state;

  // filled in by the checks bound into every clock gate cell
  event report_gates;
  int clock_gates_checked = 0;
  int clock_gates_failed = 0;
  int load_gates_checked = 0;
  int load_gates_failed = 0;
  int spare_gates_checked = 0;
  int spare_gates_failed = 0;
  int other_gates = 0;

  // a resized or swapped cell in a netlist escapes the bound check, so the design's own count
  // comes from the script
  int design_gates = -1;
  int table_spare_gates = -1;

  bit read_done [REGISTERS];
  bit read_okay [REGISTERS];
  logic [31:0] read_data [REGISTERS];

  function automatic logic control_value(int index);
    case (index)
      COEF_READY: return coef_ready;
      RES_VALID: return res_valid;
      HREADYOUT: return ahb_hreadyout;
      default: return ahb_hresp;
    endcase
  endfunction

  function automatic void note_unknown(int index, string phase);
    if (first_unknown[index] < 0) begin
      first_unknown[index] = $realtime;
      first_unknown_phase[index] = phase;
    end
  endfunction

  // while a reset is held the interface document also fixes the value
  function automatic void sample_held(int index, logic expected);
    logic value;
    value = control_value(index);
    held_samples[index]++;
    if ($isunknown(value)) begin
      held_unknown[index]++;
      note_unknown(index, "reset");
    end else if (value !== expected) begin
      held_wrong[index]++;
    end
  endfunction

  function automatic void sample_running(int index, string phase);
    run_samples[index]++;
    if ($isunknown(control_value(index))) begin
      run_unknown[index]++;
      note_unknown(index, phase);
    end
  endfunction

  // core reset: low from the third edge after rst_n falls to the fourth after it rises
  task automatic run_core();
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count >= CORE_SETTLE_EDGES) begin
        sample_held(COEF_READY, 1'b0);
        sample_held(RES_VALID, 1'b0);
      end
    end
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= CORE_CHECK_CYCLES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count <= CORE_RELEASE_EDGES) begin
        sample_held(COEF_READY, 1'b0);
        sample_held(RES_VALID, 1'b0);
      end else begin
        sample_running(COEF_READY, "after reset");
        sample_running(RES_VALID, "after reset");
      end
    end
  endtask

  // fabric reset is synchronous, so the slave's outputs are fixed from the first hclk edge
  task automatic run_fabric();
    for (int edge_count = 1; edge_count <= FABRIC_RESET_CYCLES; edge_count++) begin
      @(posedge hclk);
      @(negedge hclk);
      sample_held(HREADYOUT, 1'b1);
      sample_held(HRESP, 1'b0);
    end
    hresetn = 1'b1;
    for (int edge_count = 1; edge_count <= FABRIC_CHECK_CYCLES; edge_count++) begin
      @(posedge hclk);
      @(negedge hclk);
      sample_running(HREADYOUT, "after reset");
      sample_running(HRESP, "after reset");
    end
  endtask

  // every register read once after reset, with both AHB controls judged in every cycle
  task automatic read_register(input int index);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = REGISTER_ADDRESS[index];
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    forever begin
      @(posedge hclk);
      @(negedge hclk);
      sample_running(HREADYOUT, "register read");
      sample_running(HRESP, "register read");
      if (ahb_hreadyout !== 1'b0 || waits++ >= AHB_WAIT_LIMIT) begin
        break;
      end
    end
    read_done[index] = ahb_hreadyout === 1'b1;
    read_okay[index] = ahb_hresp === 1'b0;
    read_data[index] = ahb_hrdata;
  endtask

  function automatic string padded(string name);
    string text;
    text = name;
    while (text.len() < 14) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic int unknown_bits(logic [63:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  function automatic bit report();
    bit pass;
    int gates_found;
    bit count_pass;
    bit spare_pass;
    pass = four_state;
    $display("RESET-X %s %s  %s", padded("simulator"),
             four_state ? "four-state, outputs unknown before the first edge" : "outputs known before the first edge",
             four_state ? "PASS" : "FAIL");
    for (int index = 0; index < CONTROLS; index++) begin
      bit control_pass;
      string where;
      control_pass = held_samples[index] > 0 && run_samples[index] > 0 && held_unknown[index] == 0 &&
                     held_wrong[index] == 0 && run_unknown[index] == 0;
      where = first_unknown[index] < 0 ? "" :
              $sformatf(", first unknown at %0.3f ns (%s)", first_unknown[index] / 1ns, first_unknown_phase[index]);
      $display("RESET-X %s reset %0d samples, %0d unknown, %0d wrong; running %0d samples, %0d unknown%s  %s",
               padded(CONTROL_NAME[index]), held_samples[index], held_unknown[index], held_wrong[index],
               run_samples[index], run_unknown[index], where, control_pass ? "PASS" : "FAIL");
      pass &= control_pass;
    end
    for (int index = 0; index < REGISTERS; index++) begin
      bit read_pass;
      read_pass = read_done[index] && read_okay[index] && read_data[index] === REGISTER_RESET[index];
      $display("RESET-X %s read of %s (0x%h) %s, %s, data %h, reset value %h  %s", padded("ahb_hrdata"),
               REGISTER_NAME[index], REGISTER_ADDRESS[index], read_done[index] ? "completed" : "hung",
               read_okay[index] ? "OKAY" : "not OKAY", read_data[index], REGISTER_RESET[index],
               read_pass ? "PASS" : "FAIL");
      pass &= read_pass;
    end

    gates_found = clock_gates_checked + load_gates_checked + spare_gates_checked + other_gates;
    count_pass = gates_found > 0 && gates_found == design_gates;
    $display("RESET-X %s %0d checked, %0d failed  %s", padded("clock gates"), clock_gates_checked,
             clock_gates_failed, clock_gates_failed == 0 ? "PASS" : "FAIL");
    $display("RESET-X %s %0d checked, %0d failed  %s", padded("load gates"), load_gates_checked,
             load_gates_failed, load_gates_failed == 0 ? "PASS" : "FAIL");
    spare_pass = spare_gates_failed == 0 && spare_gates_checked == table_spare_gates;
    $display("RESET-X %s %0d checked, %0d failed, %s  %s", padded("spare gates"), spare_gates_checked,
             spare_gates_failed, table_spare_gates < 0 ? "no count of the spare table given (+spare_gate_count)" :
             $sformatf("%0d in the spare table", table_spare_gates), spare_pass ? "PASS" : "FAIL");
    $display("RESET-X %s %0d named neither *_clock_gate nor *_load_gate  %s", padded("other gates"), other_gates,
             other_gates == 0 ? "PASS" : "FAIL");
    $display("RESET-X %s %0d checked, %s  %s", padded("gate count"), gates_found,
             design_gates < 0 ? "no count of the design given (+gate_count)" :
             $sformatf("%0d in the design", design_gates), count_pass ? "PASS" : "FAIL");
    pass &= clock_gates_failed == 0 && load_gates_failed == 0 && spare_pass && other_gates == 0 && count_pass;

    // data outputs are undefined after reset
    $display("RESET-X %s %0d unknown bits (not judged)", padded("res_data"), unknown_bits(res_data));
    $display("RESET-X %s %0d unknown bits (not judged)", padded("scan_out"), unknown_bits({48'd0, scan_out}));
    return pass;
  endfunction

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1.0;
    end
    void'($value$plusargs("gate_count=%d", design_gates));
    void'($value$plusargs("spare_gate_count=%d", table_spare_gates));
    #(START_SAMPLE);
    four_state = 1'b1;
    for (int index = 0; index < CONTROLS; index++) begin
      four_state &= $isunknown(control_value(index));
    end
    fork
      run_core();
      run_fabric();
    join
    for (int index = 0; index < REGISTERS; index++) begin
      read_register(index);
    end
    -> report_gates;
    #(REPORT_DELAY);
    if (report()) begin
      $display("RESET-X PASS");
    end else begin
      $error("unknown or wrong control output after power-up reset");
      $display("RESET-X FAIL");
    end
    $finish;
  end

  initial begin
    #(2us);
    $error("no verdict after 2 us");
    $display("RESET-X FAIL");
    $finish;
  end

endmodule
