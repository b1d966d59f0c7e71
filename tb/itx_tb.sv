module itx_tb;

  import itx_tb_pkg::*;

  localparam int BEAT_DEPTH = 1 << 17;
  localparam int RESULT_DEPTH = 1 << 18;
  localparam int UNIT_DEPTH = 1 << 13;
  localparam int XFER_DEPTH = 32;
  localparam int MISMATCH_PRINTS = 16;
  localparam int STALL_CYCLES = 30000;
  localparam int AHB_WAIT_LIMIT = 15;
  localparam int AHB_HANG_EDGES = 400;
  localparam realtime AHB_SKEW = 0.2ns;
  localparam longint WATCHDOG_CYCLES = 4_000_000;
  localparam int KILOSAMPLE_LIMIT = 1423;
  localparam int UNIT4_LATENCY_LIMIT = 32;
  localparam int MBIST_CYCLE_LIMIT = 20000;
  localparam int MBIST_MIN_CYCLES = 5120;
  // the plan's count for a complete run (Piacenza-ITX, Memory BIST, Cycle count)
  localparam int MBIST_RUN_CYCLES = 5636;
  localparam int RACE_FIRST_OFFSET = 4;
  localparam int RACE_LAST_OFFSET = 12;
  localparam int RACE_ROUNDS = 4;

  // vector cases
  localparam string CASE_WORKLOAD = "workload";
  localparam string CASE_MIXED420 = "mixed420";
  localparam string CASE_MIXED_CU = "mixed_cu";
  localparam int MIXED_CU_PAIRS = 9;
  localparam string CASE_UNIT4 = "unit4";
  localparam string CASE_ILLEGAL = "illegal";
  localparam string CASE_EARLY_END = "r9_early_end";
  localparam string CASE_BACKPRESSURE = "av1";
  localparam string CASE_RESETS = "workload";
  localparam string CASE_REGISTERS = "h264";
  localparam int REVIEW_CASES = 24;
  localparam string REVIEW_CASE [REVIEW_CASES] = '{"r1_av1_dct8", "r1_av1_adst8",
                                                  "r1_vp9_dct4_port", "r1_vp9_dct8_port", "r1_vp9_dct16_port",
                                                  "r1_vp9_dct32_port", "r1_vp9_adst4_port", "r1_vp9_adst8_port",
                                                  "r1_vp9_adst16_port", "r1_av1_dct4_port", "r1_av1_dct8_port",
                                                  "r1_av1_dct16_port", "r1_av1_dct32_port", "r1_av1_dct64_port",
                                                  "r1_av1_adst4_port", "r1_av1_adst8_port", "r1_av1_adst16_port",
                                                  "r1_av1_flipadst4_port", "r1_av1_flipadst8_port",
                                                  "r1_av1_flipadst16_port",
                                                  "r3_h264_dc", "r3_vp9_flat", "r9_early_end", "sat12_hevc"};
  localparam int STREAM_CASES = 3;
  localparam string STREAM_CASE [STREAM_CASES] = '{"r10_cut", "r10_stray", "trunc_out"};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [95:0] coef_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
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

  // clocks
  real period_ns = 0.941;
  int clk_high_ps = 470;
  int clk_low_ps = 471;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ps = int'(period_ns * 1000.0) / 2;
      clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    end
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // the offset keeps hclk edges drifting across the clk period
  initial begin
    #(0.7071ns);
    forever #(1.25ns) hclk = ~hclk;
  end

  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge hclk) hcycle <= hcycle + 1;

  // failures
  string test_name = "";
  string case_dir = "tests/cases";
  int failures = 0;
  int printed_failures = 0;

  function automatic void fail(string message);
    failures++;
    printed_failures++;
    if (printed_failures <= 64) $display("FAIL cycle %0d: %s", cycle, message);
    if (printed_failures == 64) $display("further failures are counted, not printed");
  endfunction

  function automatic void finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
    $finish;
  endfunction

  // $finish takes effect at the end of the time step, so the caller is held until then
  task automatic fatal(string message);
    fail(message);
    finish_run();
    forever @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) fatal($sformatf("watchdog: test %s still running", test_name));
  end

  // vectors
  logic [95:0] coef_mem [0:BEAT_DEPTH];
  logic [63:0] res_mem [0:RESULT_DEPTH];
  logic [31:0] unit_mem [0:UNIT_DEPTH];
  string case_name = "";
  int beat_count = 0;
  int result_count = 0;
  int listed_units = 0;

  // stream rules applied to the loaded beats
  logic [23:0] unit_sideband [0:UNIT_DEPTH];
  int unit_beat_start [0:UNIT_DEPTH];
  int unit_result_start [0:UNIT_DEPTH];
  logic [2:0] beat_events [0:BEAT_DEPTH];
  bit beat_open_after [0:BEAT_DEPTH];
  int beat_units_started [0:BEAT_DEPTH];
  int beat_units_closed [0:BEAT_DEPTH];
  int stream_units = 0;
  int result_units = 0;
  bit open_at_end = 1'b0;
  logic [31:0] stream_errors = '0;

  function automatic void parse_stream();
    bit open;
    int count;
    int needed;
    int started;
    int closed;
    logic [95:0] beat;
    logic [2:0] events;
    open = 1'b0;
    count = 0;
    needed = 0;
    started = 0;
    closed = 0;
    stream_errors = '0;
    for (int index = 0; index < beat_count; index++) begin
      beat = coef_mem[index + 1];
      events = '0;
      if (beat_first(beat)) begin
        if (open) begin
          events |= ERROR_TRUNCATED[2:0];
          closed++;
        end
        open = 1'b1;
        count = 0;
        unit_sideband[started] = beat_sideband(beat);
        unit_beat_start[started] = index;
        needed = unit_beats_in(unit_sideband[started]);
        if (!unit_legal(unit_sideband[started])) events |= ERROR_ILLEGAL[2:0];
        started++;
      end else if (!open) begin
        events |= ERROR_STRAY[2:0];
      end
      if (open) begin
        count++;
        if (beat_last(beat) || count == needed) begin
          open = 1'b0;
          closed++;
        end
      end
      beat_events[index] = events;
      beat_open_after[index] = open;
      beat_units_started[index] = started;
      beat_units_closed[index] = closed;
      stream_errors |= {29'd0, events};
    end
    unit_beat_start[started] = beat_count;
    stream_units = started;
    open_at_end = open;
  endfunction

  function automatic void index_results();
    int units;
    units = 0;
    for (int index = 0; index < result_count; index++) begin
      if (res_mem[index + 1][60]) begin
        unit_result_start[units] = index;
        units++;
      end
    end
    unit_result_start[units] = result_count;
    result_units = units;
  endfunction

  // the model and the bench read the stream rules independently, so disagreement is reported
  function automatic void cross_check_vectors();
    logic [63:0] expected;
    int width;
    int beats;
    if (listed_units != stream_units) begin
      fail($sformatf("case %s: unit list has %0d units, the stream rules give %0d", case_name, listed_units,
                     stream_units));
    end
    for (int unit = 0; unit < listed_units && unit < stream_units; unit++) begin
      if (unit_mem[unit + 1][14:0] !== unit_sideband[unit][14:0]) begin
        fail($sformatf("case %s unit %0d: unit list sideband %h, stream %h", case_name, unit,
                       unit_mem[unit + 1][23:0], unit_sideband[unit]));
      end
    end
    if (result_units != stream_units - int'(open_at_end)) begin
      fail($sformatf("case %s: %0d result units for %0d closed units", case_name, result_units,
                     stream_units - int'(open_at_end)));
      return;
    end
    for (int unit = 0; unit < result_units; unit++) begin
      width = unit_width(unit_sideband[unit]);
      beats = unit_result_start[unit + 1] - unit_result_start[unit];
      if (beats != unit_beats_out(unit_sideband[unit])) begin
        fail($sformatf("case %s unit %0d (%s): %0d result beats, expected %0d", case_name, unit,
                       unit_name(unit_sideband[unit]), beats, unit_beats_out(unit_sideband[unit])));
        continue;
      end
      for (int beat = 0; beat < beats; beat++) begin
        expected = res_mem[unit_result_start[unit] + beat + 1];
        if (expected[63:48] !== raster_position(beat, width, beats)) begin
          fail($sformatf("case %s unit %0d beat %0d: position field %h is not raster order", case_name, unit,
                         beat, expected[63:48]));
          break;
        end
      end
    end
  endfunction

  task automatic read_case(string name);
    string prefix;
    prefix = {case_dir, "/", name};
    coef_mem[0] = '1;
    res_mem[0] = '1;
    unit_mem[0] = '1;
    $readmemh({prefix, ".coef.hex"}, coef_mem);
    $readmemh({prefix, ".res.hex"}, res_mem);
    $readmemh({prefix, ".units.hex"}, unit_mem);
    if (coef_mem[0] === '1 || res_mem[0] === '1 || unit_mem[0] === '1) begin
      fatal($sformatf("vectors of case %s are missing or unreadable in %s", name, case_dir));
    end
    if ($isunknown({coef_mem[0], res_mem[0], unit_mem[0]}) || coef_mem[0] == 0 || res_mem[0] == 0
        || coef_mem[0] >= BEAT_DEPTH - 4096 || res_mem[0] >= RESULT_DEPTH - 16384
        || unit_mem[0] >= UNIT_DEPTH - 256) begin
      fatal($sformatf("case %s: counts %h %h %h are empty or too large for the bench", name, coef_mem[0],
                      res_mem[0], unit_mem[0]));
    end
    case_name = name;
    beat_count = int'(coef_mem[0]);
    result_count = int'(res_mem[0]);
    listed_units = int'(unit_mem[0]);
    parse_stream();
    index_results();
    cross_check_vectors();
    $display("case %s: %0d beats in, %0d units, %0d beats out", name, beat_count, stream_units, result_count);
  endtask

  // bench-made units of zero coefficients, whose residuals are zero for every codec
  function automatic void clear_case(string name);
    case_name = name;
    beat_count = 0;
    result_count = 0;
    listed_units = 0;
    parse_stream();
    index_results();
  endfunction

  function automatic void craft_beat(logic [23:0] sideband, bit first, bit last);
    coef_mem[beat_count + 1] = make_beat(sideband, first, last);
    beat_count++;
  endfunction

  function automatic void craft_unit(logic [23:0] sideband, int beats, bit last_flag);
    int width;
    int out_beats;
    for (int beat = 0; beat < beats; beat++) craft_beat(sideband, beat == 0, last_flag && beat == beats - 1);
    unit_mem[listed_units + 1] = {8'd0, sideband};
    listed_units++;
    width = unit_width(sideband);
    out_beats = unit_beats_out(sideband);
    for (int beat = 0; beat < out_beats; beat++) begin
      res_mem[result_count + 1] = {raster_position(beat, width, out_beats), 48'd0};
      result_count++;
    end
  endfunction

  // one process reads and parses the vectors, so that the simulators keep a single copy of that code
  int load_requests = 0;
  int load_completions = 0;
  string load_name = "";
  bit load_crafted = 1'b0;

  initial begin
    forever begin
      wait (load_requests != load_completions);
      if (load_crafted) begin
        parse_stream();
        index_results();
        cross_check_vectors();
      end else begin
        read_case(load_name);
      end
      load_completions++;
    end
  end

  task automatic load_case(string name);
    load_name = name;
    load_crafted = 1'b0;
    load_requests++;
    wait (load_completions == load_requests);
  endtask

  task automatic craft_done();
    load_crafted = 1'b1;
    load_requests++;
    wait (load_completions == load_requests);
  endtask

  // coefficient source
  int drive_next = 0;
  int drive_end = 0;
  int valid_percent = 100;
  int withdraw_percent = 0;
  longint last_accept_cycle = 0;
  longint first_accept_cycle = -1;

  always @(posedge clk) begin
    bit taken;
    taken = coef_valid === 1'b1 && coef_ready === 1'b1;
    if (taken) begin
      drive_next++;
      last_accept_cycle = cycle;
      if (beat_first(coef_data)) first_accept_cycle = cycle;
    end
    if (drive_next < drive_end && coef_valid === 1'b1 && !taken) begin
      if ($urandom_range(99) < withdraw_percent) begin
        coef_valid <= 1'b0;
        coef_data <= {$urandom, $urandom, $urandom};
      end
    end else if (drive_next < drive_end && $urandom_range(99) < valid_percent) begin
      coef_valid <= 1'b1;
      coef_data <= coef_mem[drive_next + 1];
    end else begin
      coef_valid <= 1'b0;
      coef_data <= {$urandom, $urandom, $urandom};
    end
  end

  // residual sink
  int ready_percent = 100;
  bit ready_bursts = 1'b0;
  int ready_hold = 0;

  always @(posedge clk) begin
    if (!ready_bursts) begin
      res_ready <= $urandom_range(99) < ready_percent;
    end else if (ready_hold == 0) begin
      res_ready <= $urandom_range(99) < ready_percent;
      ready_hold = $urandom_range(15);
    end else begin
      ready_hold--;
    end
  end

  // residual checker
  bit checker_on = 1'b0;
  int expect_index = 0;
  int expect_unit = 0;
  int mismatches = 0;
  longint last_result_cycle = 0;
  longint unit_first_cycle [0:UNIT_DEPTH];
  longint unit_done_cycle [0:UNIT_DEPTH];

  function automatic void check_result(logic [63:0] beat);
    logic [63:0] expected;
    if (!checker_on) begin
      fail($sformatf("residual beat %s while none is expected", result_text(beat)));
      return;
    end
    if (expect_index >= result_count) begin
      fail($sformatf("case %s: residual beat %s after the last expected beat", case_name, result_text(beat)));
      return;
    end
    expected = res_mem[expect_index + 1];
    if (beat !== expected) begin
      mismatches++;
      if (mismatches <= MISMATCH_PRINTS) begin
        fail($sformatf("MISMATCH case %s unit %0d (%s) row %0d col %0d: got %s, expected %s", case_name,
                       expect_unit, unit_name(unit_sideband[expect_unit]), expected[53:48], expected[59:54],
                       result_text(beat), result_text(expected)));
      end else begin
        failures++;
      end
      if (mismatches == MISMATCH_PRINTS) $display("further mismatches are counted, not printed");
    end
    if (expected[60]) unit_first_cycle[expect_unit] = cycle;
    if (expected[61]) begin
      unit_done_cycle[expect_unit] = cycle;
      expect_unit++;
    end
    expect_index++;
    last_result_cycle = cycle;
  endfunction

  // outputs are judged only once the power-on reset has acted
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done && res_valid === 1'b1 && res_ready === 1'b1) check_result(res_data);
  end

  function automatic void expect_from_unit(int unit);
    expect_unit = unit;
    expect_index = unit_result_start[unit];
    checker_on = 1'b1;
  endfunction

  function automatic void drive_range(int first_beat, int end_beat);
    drive_next = first_beat;
    drive_end = end_beat;
  endfunction

  function automatic void set_handshake(int valid, int withdraw, int ready, bit bursts);
    valid_percent = valid;
    withdraw_percent = withdraw;
    ready_percent = ready;
    ready_bursts = bursts;
  endfunction

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_results(int target, string what);
    int seen;
    longint progress;
    seen = expect_index;
    progress = cycle;
    while (expect_index < target) begin
      @(posedge clk);
      if (expect_index != seen || drive_next < drive_end && last_accept_cycle + 1 >= cycle) begin
        seen = expect_index;
        progress = cycle;
      end else if (cycle - progress > STALL_CYCLES) begin
        fatal($sformatf("%s: case %s stalled at unit %0d, residual beat %0d of %0d, coefficient beat %0d of %0d",
                        what, case_name, expect_unit, expect_index, target, drive_next, drive_end));
      end
    end
  endtask

  task automatic wait_driver(string what);
    longint progress;
    int seen;
    seen = drive_next;
    progress = cycle;
    while (drive_next < drive_end) begin
      @(posedge clk);
      if (drive_next != seen || expect_index < result_count && last_result_cycle + 1 >= cycle) begin
        seen = drive_next;
        progress = cycle;
      end else if (cycle - progress > STALL_CYCLES) begin
        fatal($sformatf("%s: case %s, coefficient beat %0d of %0d not accepted", what, case_name, drive_next,
                        drive_end));
      end
    end
  endtask

  // no extra residual beats may follow a finished stream
  task automatic finish_stream(string what);
    wait_results(result_count, what);
    settle(64);
    if (expect_index != result_count) fail($sformatf("%s: extra residual beats", what));
  endtask

  // port rules
  int reset_falls = 0;
  int reset_falls_seen = 0;
  // at power-up rst_n never falls, and the synchronizers first act on a clock edge
  int core_fall_edges = -3;
  int core_rise_edges = 0;
  int fabric_low_edges = 0;
  bit mbist_window = 1'b0;

  always @(negedge rst_n) reset_falls++;

  always @(posedge clk) begin
    if (reset_falls != reset_falls_seen) begin
      reset_falls_seen = reset_falls;
      core_fall_edges <= 1;
      core_rise_edges <= rst_n === 1'b1 ? 1 : 0;
    end else begin
      core_fall_edges <= core_fall_edges < 1000 ? core_fall_edges + 1 : core_fall_edges;
      core_rise_edges <= rst_n !== 1'b1 ? 0 : core_rise_edges < 1000 ? core_rise_edges + 1 : core_rise_edges;
    end
  end

  always @(posedge hclk) begin
    fabric_low_edges <= hresetn === 1'b1 ? 0 : fabric_low_edges < 1000 ? fabric_low_edges + 1 : fabric_low_edges;
  end

  // low from the third edge after rst_n falls to the fourth edge after it rises
  wire core_reset_window = core_fall_edges >= 3 && core_rise_edges <= 3;
  wire core_running = core_rise_edges >= 8;

  stream_reset_gating: assert property (@(posedge clk) core_reset_window |-> !coef_ready && !res_valid)
    else fail("coef_ready or res_valid high while the core is in reset");

  // only a core reset withdraws a beat
  result_held: assert property (@(posedge clk) disable iff (!rst_n || !core_running || core_fall_edges < 8)
                                res_valid && !res_ready |=> res_valid && $stable(res_data))
    else fail("res_valid dropped or res_data changed before the beat was taken");

  stream_known: assert property (@(posedge clk) core_running |-> !$isunknown({coef_ready, res_valid}))
    else fail("coef_ready or res_valid unknown");

  result_known: assert property (@(posedge clk) core_running && res_valid |-> !$isunknown(res_data))
    else fail("res_data unknown while res_valid is high");

  mbist_gating: assert property (@(posedge clk) mbist_window |-> !coef_ready && !res_valid)
    else fail("coef_ready or res_valid high while MBIST owns the memories");

  ahb_error_first: assert property (@(posedge hclk) disable iff (!hresetn)
                                    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else fail("ERROR response without its second cycle");

  ahb_error_second: assert property (@(posedge hclk) disable iff (!hresetn)
                                     ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response without its first cycle");

  ahb_fabric_reset: assert property (@(posedge hclk) fabric_low_edges >= 1 && !hresetn
                                     |-> ahb_hreadyout && !ahb_hresp)
    else fail("ahb_hreadyout low or ERROR during the fabric reset");

  ahb_known: assert property (@(posedge hclk) hresetn && hcycle > 8 |-> !$isunknown({ahb_hreadyout, ahb_hresp}))
    else fail("ahb_hreadyout or ahb_hresp unknown");

  // ahb master
  bit xfer_sel [XFER_DEPTH];
  logic [1:0] xfer_trans [XFER_DEPTH];
  logic [11:0] xfer_addr [XFER_DEPTH];
  bit xfer_write [XFER_DEPTH];
  logic [2:0] xfer_size [XFER_DEPTH];
  logic [31:0] xfer_wdata [XFER_DEPTH];
  logic [31:0] xfer_rdata [XFER_DEPTH];
  bit xfer_error [XFER_DEPTH];
  int xfer_waits [XFER_DEPTH];
  longint xfer_done_edge [XFER_DEPTH];
  bit ahb_wait_check = 1'b1;
  int ahb_worst_waits = 0;

  function automatic void xfer_set(int index, bit sel, logic [1:0] trans, logic [11:0] address, bit write,
                                   logic [2:0] size, logic [31:0] data);
    xfer_sel[index] = sel;
    xfer_trans[index] = trans;
    xfer_addr[index] = address;
    xfer_write[index] = write;
    xfer_size[index] = size;
    xfer_wdata[index] = data;
  endfunction

  // bus inputs change a skew after the hclk edge, so that both simulators sample them one edge later
  task automatic ahb_sync();
    @(posedge hclk);
    #(AHB_SKEW);
  endtask

  function automatic void ahb_present(int index);
    ahb_hsel = xfer_sel[index];
    ahb_htrans = xfer_trans[index];
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
  endfunction

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endfunction

  // runs transfers 0..count-1 back to back, starting in the cycle after ahb_sync
  task automatic ahb_run(int count);
    int address;
    int data;
    bit access;
    address = 0;
    data = -1;
    ahb_present(0);
    forever begin
      @(posedge hclk);
      if (ahb_hready !== 1'b1) begin
        if (data >= 0) xfer_waits[data]++;
        if (data >= 0 && xfer_waits[data] > AHB_HANG_EDGES) begin
          fatal($sformatf("AHB transfer to %s never completes", reg_name(xfer_addr[data])));
        end
        continue;
      end
      if (data >= 0) begin
        xfer_rdata[data] = ahb_hrdata;
        xfer_error[data] = ahb_hresp;
        xfer_done_edge[data] = hcycle + 1;
        access = xfer_sel[data] && xfer_trans[data][1];
        if (ahb_wait_check && !access && (xfer_waits[data] != 0 || ahb_hresp !== 1'b0)) begin
          fail($sformatf("transfer with htrans %0d hsel %0d got %0d wait states and hresp %b", xfer_trans[data],
                         xfer_sel[data], xfer_waits[data], ahb_hresp));
        end
        if (ahb_wait_check && access && xfer_waits[data] > AHB_WAIT_LIMIT) begin
          fail($sformatf("access to %s took %0d wait states", reg_name(xfer_addr[data]), xfer_waits[data]));
        end
        if (access && xfer_waits[data] > ahb_worst_waits) ahb_worst_waits = xfer_waits[data];
      end
      if (address >= count) break;
      data = address;
      xfer_waits[data] = 0;
      #(AHB_SKEW);
      ahb_hwdata = xfer_wdata[data];
      address++;
      if (address < count) ahb_present(address);
      else ahb_idle();
    end
  endtask

  // one master process runs the transfers and checks single register accesses, so that the simulators keep a
  // single copy of that code
  int ahb_requests = 0;
  int ahb_completions = 0;
  int ahb_request_count = 0;
  bit ahb_request_sync = 1'b1;
  logic [11:0] single_address = '0;
  bit single_write = 1'b0;
  logic [31:0] single_wdata = '0;
  logic [2:0] single_size = 3'd2;
  bit single_okay = 1'b0;
  logic [31:0] single_mask = '0;
  logic [31:0] single_value = '0;
  string single_what = "";

  initial begin
    forever begin
      wait (ahb_requests != ahb_completions);
      if (ahb_request_count == 0) begin
        xfer_set(0, 1'b1, HTRANS_NONSEQ, single_address, single_write, single_size, single_wdata);
        ahb_sync();
        ahb_run(1);
        if (single_okay && xfer_error[0]) begin
          fail($sformatf("%s of %s got ERROR", single_write ? "write" : "read", reg_name(single_address)));
        end
        if ((xfer_rdata[0] & single_mask) !== (single_value & single_mask)) begin
          fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", single_what,
                         reg_name(single_address), xfer_rdata[0], single_value, single_mask));
        end
      end else begin
        if (ahb_request_sync) ahb_sync();
        ahb_run(ahb_request_count);
      end
      ahb_completions++;
    end
  end

  // with sync 0 the caller must be at AHB_SKEW after an hclk edge
  task automatic ahb_call(int count, bit sync);
    ahb_request_count = count;
    ahb_request_sync = sync;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  task automatic ahb_access(logic [11:0] address, bit write, logic [31:0] wdata, logic [2:0] size, bit okay,
                            logic [31:0] mask, logic [31:0] expected, string what);
    single_address = address;
    single_write = write;
    single_wdata = wdata;
    single_size = size;
    single_okay = okay;
    single_mask = mask;
    single_value = expected;
    single_what = what;
    ahb_call(0, 1'b1);
  endtask

  task automatic ahb_single(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_access(address, write, wdata, size, 1'b0, '0, '0, "");
    rdata = xfer_rdata[0];
    error = xfer_error[0];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(address, 1'b0, '0, 3'd2, 1'b1, '0, '0, "");
    data = xfer_rdata[0];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_access(address, 1'b1, data, 3'd2, 1'b1, '0, '0, "");
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    ahb_access(address, 1'b0, '0, 3'd2, 1'b1, mask, expected, what);
  endtask

  // the cycle in which the last read that did not match was issued
  longint status_miss_cycle = 0;

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    longint start;
    longint issued;
    start = cycle;
    forever begin
      issued = cycle;
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) break;
      status_miss_cycle = issued;
      if (cycle - start > limit) fatal($sformatf("%s: STATUS stays 0x%08h", what, data));
    end
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.23ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.61ns);
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    ahb_sync();
    hresetn = 1'b1;
    settle(4);
    core_reset_release();
    settle(16);
    reset_done = 1'b1;
  endtask

  // plays the loaded case from start to end and checks its register effects
  task automatic play_case(string what);
    logic [31:0] units_in;
    logic [31:0] units_out;
    logic [31:0] errors;
    reg_read(REG_UNITS_IN, units_in);
    reg_read(REG_UNITS_OUT, units_out);
    expect_from_unit(0);
    drive_range(0, beat_count);
    finish_stream(what);
    settle(16);
    reg_expect(REG_UNITS_IN, '1, units_in + stream_units, what);
    reg_expect(REG_UNITS_OUT, '1, units_out + result_units, what);
    reg_read(REG_ERROR, errors);
    if ((errors & 32'h7) !== stream_errors
        && !(open_at_end && !unit_legal(unit_sideband[stream_units - 1])
             && (errors & 32'h7) == (stream_errors | ERROR_ILLEGAL))) begin
      fail($sformatf("%s: ERROR reads 0x%0h, the stream gives 0x%0h", what, errors, stream_errors));
    end
    if (errors != 0) reg_write(REG_ERROR, errors);
    reg_expect(REG_STATUS, STATUS_BUSY, open_at_end ? STATUS_BUSY : 32'h0, what);
  endtask

  // plays the loaded case split where no unit is open, checking ERROR and the counters after each part
  task automatic play_segments(string what);
    logic [31:0] units_in;
    logic [31:0] units_out;
    logic [31:0] errors;
    logic [31:0] expected;
    logic [31:0] optional;
    int first_beat;
    int last_beat;
    int closed;
    reg_read(REG_UNITS_IN, units_in);
    reg_read(REG_UNITS_OUT, units_out);
    expect_from_unit(0);
    first_beat = 0;
    while (first_beat < beat_count) begin
      last_beat = first_beat;
      while (last_beat < beat_count - 1 && beat_open_after[last_beat]) last_beat++;
      drive_range(first_beat, last_beat + 1);
      wait_driver(what);
      closed = beat_units_closed[last_beat];
      wait_results(unit_result_start[closed], what);
      settle(24);
      expected = '0;
      for (int beat = first_beat; beat <= last_beat; beat++) expected |= {29'd0, beat_events[beat]};
      optional = '0;
      if (beat_open_after[last_beat] && !unit_legal(unit_sideband[stream_units - 1])) optional = ERROR_ILLEGAL;
      reg_read(REG_ERROR, errors);
      if ((errors & ~optional & 32'h7) !== (expected & ~optional)) begin
        fail($sformatf("%s: ERROR reads 0x%0h after beats %0d to %0d, expected 0x%0h", what, errors,
                       first_beat, last_beat, expected));
      end
      if (errors != 0) reg_write(REG_ERROR, errors);
      reg_expect(REG_UNITS_IN, '1, units_in + beat_units_started[last_beat], what);
      reg_expect(REG_UNITS_OUT, '1, units_out + closed, what);
      first_beat = last_beat + 1;
    end
    finish_stream(what);
  endtask

  // throughput
  function automatic void check_drains(int first, int last);
    int drained;
    for (int unit = first; unit <= last; unit++) begin
      if (unit_width(unit_sideband[unit]) != 64 || unit_height(unit_sideband[unit]) != 64) continue;
      drained = int'(unit_done_cycle[unit] - unit_first_cycle[unit]) + 1;
      $display("64x64 unit %0d: 1024 beats in %0d cycles", unit, drained);
      if (drained != 1024) fail($sformatf("64x64 unit %0d took %0d cycles to drain, not 1024", unit, drained));
    end
  endfunction

  function automatic bit same_type(int unit, int other);
    return unit_sideband[unit][13:0] == unit_sideband[other][13:0];
  endfunction

  // length of the run from first that repeats with the period, whole periods only
  function automatic int periodic_run(int first, int period);
    int length;
    length = period;
    while (first + length < result_units && same_type(first + length, first + length - period)) length++;
    return length - length % period;
  endfunction

  function automatic int unit_samples(int unit);
    return unit_width(unit_sideband[unit]) * unit_height(unit_sideband[unit]);
  endfunction

  // back-to-back groups, each of one unit type or of a repeated sequence of types, the datapath drained
  // before each group; a sequence is measured after its first period. Without judge the limit of
  // 1,423 is left to sign-off's goal on the printed figure, so that the run's other checks still count.
  task automatic measure_groups(inout int worst, output int sequences, input bit judge = 1'b1);
    int first;
    int last;
    int period;
    int count;
    int samples;
    int budget;
    int value;
    real interval;
    string label;
    string intervals;
    first = 0;
    sequences = 0;
    expect_from_unit(0);
    while (first < result_units) begin
      last = first;
      while (last + 1 < result_units && same_type(last + 1, first)) last++;
      period = 1;
      if (last == first) begin
        for (int candidate = 6; candidate >= 2; candidate--) begin
          if (periodic_run(first, candidate) >= 2 * candidate) period = candidate;
        end
        if (period > 1) last = first + periodic_run(first, period) - 1;
      end
      settle(16);
      drive_range(unit_beat_start[first], unit_beat_start[last + 1]);
      wait_results(unit_result_start[last + 1], case_name);
      check_drains(first, last);
      label = unit_name(unit_sideband[first]);
      for (int unit = first + 1; unit < first + period; unit++) begin
        label = {label, ", ", unit_name(unit_sideband[unit])};
      end
      if (last < first + period) begin
        fail($sformatf("%s: a single %s, so its interval cannot be measured", case_name, label));
        first = last + 1;
        continue;
      end
      samples = 0;
      for (int unit = first + period; unit <= last; unit++) samples += unit_samples(unit);
      count = last + 1 - first - period;
      interval = real'(unit_done_cycle[last] - unit_done_cycle[first + period - 1]) * period / count;
      value = kilosample(interval * count / period, samples);
      budget = period == 1 ? unit_budget(unit_width(unit_sideband[first]), unit_height(unit_sideband[first])) : 0;
      intervals = "";
      for (int unit = first + period; unit <= last; unit += period) begin
        intervals = {intervals, $sformatf(" %0d", unit_done_cycle[unit] - unit_done_cycle[unit - period])};
      end
      $display("%s %s: %0d units, interval %0.1f cycles (%s ), %0d cycles per 1,000 samples", case_name,
               label, last - first + 1, interval, intervals, value);
      if (period > 1) sequences++;
      if (value > worst) worst = value;
      if (judge && value > KILOSAMPLE_LIMIT) fail($sformatf("%s %s over %0d cycles per 1,000 samples", case_name,
                                                             label, KILOSAMPLE_LIMIT));
      if (budget != 0 && interval > budget) fail($sformatf("%s %s interval over %0d cycles", case_name, label,
                                                            budget));
      first = last + 1;
    end
    finish_stream(case_name);
  endtask

  // the repeated Y, Cb, Cr sequence, measured after its first period
  task automatic measure_sequence(output int value);
    longint span;
    int samples;
    expect_from_unit(0);
    drive_range(0, beat_count);
    finish_stream("4:2:0 sequence");
    value = 0;
    if (result_units < 6 || result_units % 3 != 0) begin
      fail($sformatf("case %s: %0d units, not a repeated three-unit sequence", case_name, result_units));
      return;
    end
    span = unit_done_cycle[result_units - 1] - unit_done_cycle[2];
    samples = 0;
    for (int unit = 3; unit < result_units; unit++) begin
      samples += unit_width(unit_sideband[unit]) * unit_height(unit_sideband[unit]);
    end
    value = kilosample(real'(span), samples);
    $display("case %s: %0d cycles for %0d samples after the first sequence, %0d cycles per 1,000 samples",
             case_name, span, samples, value);
    if (value > KILOSAMPLE_LIMIT) fail($sformatf("case %s over %0d cycles per 1,000 samples", case_name,
                                                  KILOSAMPLE_LIMIT));
  endtask

  // runs
  task automatic run_workload();
    int worst;
    int sequences;
    bit seen [5][5];
    worst = 0;
    foreach (seen[size_w, size_h]) seen[size_w][size_h] = 1'b0;
    set_handshake(100, 0, 100, 1'b0);
    load_case(CASE_WORKLOAD);
    for (int unit = 0; unit < stream_units; unit++) begin
      seen[unit_sideband[unit][2:0] % 5][unit_sideband[unit][5:3] % 5] = 1'b1;
    end
    for (int size_w = 0; size_w < 5; size_w++) begin
      for (int size_h = 0; size_h < 5; size_h++) begin
        if (unit_legal(make_sideband(CODEC_AV1, size_w, size_h, KERNEL_DCT, KERNEL_DCT, 1'b0))
            && !seen[size_w][size_h]) begin
          fail($sformatf("case %s has no %0dx%0d unit", case_name, 4 << size_w, 4 << size_h));
        end
      end
    end
    measure_groups(worst, sequences);
    if (sequences == 0) fail($sformatf("case %s has no repeated sequence such as HEVC 4:2:0", case_name));
    $display("FIGURE cycles_per_kilosample %0d", worst);
  endtask

  task automatic run_codec(string name);
    set_handshake(90, 5, 85, 1'b1);
    load_case(name);
    play_case(name);
  endtask

  task automatic run_backpressure();
    int first;
    int last;
    load_case(CASE_BACKPRESSURE);
    set_handshake(70, 20, 40, 1'b1);
    expect_from_unit(0);
    drive_range(0, beat_count);
    wait_results(unit_result_start[result_units / 2], "backpressure");
    set_handshake(80, 10, 55, 1'b0);
    finish_stream("backpressure");

    // one beat per cycle once a 64x64 drain has started
    load_case(CASE_WORKLOAD);
    set_handshake(100, 0, 100, 1'b0);
    first = -1;
    for (int unit = 0; unit < result_units; unit++) begin
      if (first < 0 && unit_width(unit_sideband[unit]) == 64 && unit_height(unit_sideband[unit]) == 64) first = unit;
    end
    if (first < 0) fatal($sformatf("case %s has no 64x64 unit", case_name));
    last = first;
    while (last + 1 < result_units && unit_sideband[last + 1][5:0] == unit_sideband[first][5:0]) last++;
    expect_from_unit(first);
    drive_range(unit_beat_start[first], unit_beat_start[last + 1]);
    wait_results(unit_result_start[last + 1], "64x64 drain");
    check_drains(first, last);
    settle(64);
    if (expect_index != unit_result_start[last + 1]) fail("extra residual beats after the 64x64 units");
  endtask

  // core reset in mid-traffic, a first beat waiting across a core reset, short core resets under a pending
  // register write, and fabric resets under register and unit traffic
  task automatic run_resets();
    int cut_unit;
    int cut_beat;
    int count;
    longint fall_edge;
    longint rise_edge;
    longint ready_cycle;
    logic [31:0] data;
    bit error;
    bit pending;

    load_case(CASE_RESETS);
    cut_unit = -1;
    for (int unit = 2; unit + 5 < result_units; unit++) begin
      if (cut_unit < 0 && unit_beat_start[unit + 1] - unit_beat_start[unit] >= 32) cut_unit = unit;
    end
    if (cut_unit < 0) fatal($sformatf("case %s has no unit of 32 beats or more after its second", case_name));
    cut_beat = unit_beat_start[cut_unit] + (unit_beat_start[cut_unit + 1] - unit_beat_start[cut_unit]) / 2;

    // core reset alone while units are in flight and residuals are backed up
    set_handshake(100, 0, 15, 1'b1);
    expect_from_unit(0);
    drive_range(0, cut_beat);
    wait_driver("resets");
    count = 0;
    while (expect_unit < cut_unit && expect_index == unit_result_start[expect_unit] && count < STALL_CYCLES) begin
      @(posedge clk);
      count++;
    end
    if (expect_unit >= cut_unit) fail("resets: residual traffic finished before the core reset");
    $display("core reset with coefficient beat %0d of unit %0d taken and residual beat %0d of unit %0d sent",
             cut_beat - unit_beat_start[cut_unit], cut_unit, expect_index - unit_result_start[expect_unit],
             expect_unit);
    core_reset_assert();
    fall_edge = hcycle;
    settle(4);
    checker_on = 1'b0;
    while (hcycle < fall_edge + 4) @(posedge hclk);
    ahb_single(REG_ID, 1'b0, '0, 3'd2, data, error);
    if (!error) fail("read of ID during the core reset got OKAY");
    ahb_single(REG_CTRL, 1'b1, 32'h0, 3'd2, data, error);
    if (!error) fail("write of CTRL during the core reset got OKAY");
    settle(24);
    core_reset_release();
    rise_edge = hcycle;
    drive_range(cut_beat, unit_beat_start[cut_unit + 3]);
    set_handshake(100, 0, 100, 1'b0);
    expect_from_unit(cut_unit + 1);

    // the sixth hclk edge after the release takes a transfer normally
    while (hcycle < rise_edge + 4) @(posedge hclk);
    #(AHB_SKEW);
    xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_ID, 1'b0, 3'd2, '0);
    ahb_call(1, 1'b0);
    if (xfer_error[0] || xfer_rdata[0] !== ID_VALUE) begin
      fail($sformatf("ID read six hclk edges after the core reset: resp %b data 0x%08h", xfer_error[0],
                     xfer_rdata[0]));
    end
    wait_results(unit_result_start[cut_unit + 3], "after the core reset");
    settle(16);
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL after a write during the core reset");
    reg_expect(REG_ERROR, '1, ERROR_STRAY, "ERROR after the rest of a cut unit");
    reg_expect(REG_UNITS_IN, '1, 32'd2, "UNITS_IN after the core reset");
    reg_expect(REG_UNITS_OUT, '1, 32'd2, "UNITS_OUT after the core reset");
    reg_write(REG_ERROR, ERROR_STRAY);

    // a first beat waits through the core reset and is taken in the first cycle coef_ready is high
    core_reset_assert();
    settle(4);
    checker_on = 1'b0;
    drive_range(unit_beat_start[cut_unit + 3], unit_beat_start[cut_unit + 5]);
    settle(8);
    core_reset_release();
    count = 0;
    @(posedge clk);
    while (coef_ready !== 1'b1 && count < 64) begin
      @(posedge clk);
      count++;
    end
    ready_cycle = cycle;
    expect_from_unit(cut_unit + 3);
    @(posedge clk);
    if (count >= 64) fail("coef_ready does not rise after the core reset");
    else if (last_accept_cycle != ready_cycle || drive_next == unit_beat_start[cut_unit + 3]) begin
      fail("the waiting first beat was not taken in the first cycle coef_ready was high");
    end
    wait_results(unit_result_start[cut_unit + 5], "after the second core reset");
    settle(16);
    reg_expect(REG_UNITS_IN, '1, 32'd2, "UNITS_IN after the second core reset");
    reg_expect(REG_ERROR, '1, 32'h0, "ERROR after the second core reset");

    // core reset pulses shorter than an hclk period at points along a pending CTRL write
    for (int step = 0; step < 12; step++) begin
      longint pulse_edge;
      xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b1, 3'd2, 32'h0);
      ahb_wait_check = 1'b0;
      ahb_sync();
      fork
        ahb_call(1, 1'b0);
        begin
          @(posedge hclk);
          #(0.13ns + step * 1.87ns);
          pulse_edge = hcycle;
          rst_n = 1'b0;
          #(0.3ns);
          rst_n = 1'b1;
        end
      join
      ahb_wait_check = 1'b1;
      if (!xfer_error[0] && xfer_done_edge[0] >= pulse_edge + 4) begin
        fail($sformatf("CTRL write pending across a short core reset ended OKAY %0d edges after it",
                       xfer_done_edge[0] - pulse_edge));
      end
      repeat (8) @(posedge hclk);
      reg_expect(REG_CTRL, '1, CTRL_ENABLE, $sformatf("CTRL after a short core reset at step %0d", step));
    end
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL write after the short core resets");
    reg_write(REG_CTRL, CTRL_ENABLE);

    // fabric resets while units stream
    drive_range(unit_beat_start[cut_unit] + 1, unit_beat_start[cut_unit] + 2);
    wait_driver("stray beat");
    settle(8);
    reg_expect(REG_ERROR, '1, ERROR_STRAY, "ERROR after a stray beat");
    set_handshake(95, 0, 90, 1'b1);
    expect_from_unit(0);
    drive_range(0, unit_beat_start[cut_unit + 3]);
    settle(40);

    // a W1C write cut off by the fabric reset, then a write in the first cycle after the release
    ahb_sync();
    xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_ERROR, 1'b1, 3'd2, ERROR_STRAY);
    ahb_present(0);
    @(posedge hclk);
    if (ahb_hready !== 1'b1) fail("bus not ready for the write before the fabric reset");
    #(AHB_SKEW);
    ahb_hwdata = ERROR_STRAY;
    ahb_idle();
    pending = 1'b1;
    repeat (2) begin
      @(posedge hclk);
      if (ahb_hready === 1'b1) pending = 1'b0;
    end
    if (!pending) fail("ERROR write finished before the fabric reset could cut it");
    #(AHB_SKEW);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(AHB_SKEW);
    xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b1, 3'd2, 32'h0);
    hresetn = 1'b1;
    ahb_call(1, 1'b0);
    if (xfer_error[0]) fail("write in the first cycle after the fabric reset got ERROR");
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL written in the first cycle after the fabric reset");
    reg_read(REG_ERROR, data);
    $display("ERROR reads 0x%0h after the cut W1C write", data);
    if ((data & ~ERROR_STRAY) != 0) fail($sformatf("ERROR reads 0x%0h after the fabric reset", data));
    reg_write(REG_CTRL, CTRL_ENABLE);

    // a transfer on the bus during the fabric reset is not taken
    settle(30);
    ahb_sync();
    xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b1, 3'd2, 32'h0);
    ahb_present(0);
    ahb_hwdata = 32'h0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(AHB_SKEW);
    ahb_idle();
    hresetn = 1'b1;
    @(posedge hclk);
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL after a write presented during the fabric reset");

    wait_results(unit_result_start[cut_unit + 3], "fabric resets");
    settle(64);
    if (expect_index != unit_result_start[cut_unit + 3]) fail("extra residual beats after the fabric resets");
    reg_expect(REG_UNITS_IN, '1, cut_unit + 3, "UNITS_IN after the fabric resets");
    reg_expect(REG_UNITS_OUT, '1, cut_unit + 3, "UNITS_OUT after the fabric resets");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    bit error;
    longint write_edge_cycle;
    string landing;
    string landings [RACE_LAST_OFFSET + 1];
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h02C, 12'h100, 12'h7FC, 12'hFFC};

    // reset values
    reg_expect(REG_ID, '1, ID_VALUE, "reset value");
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "reset value");
    reg_expect(REG_STATUS, '1, 32'h0, "reset value");
    reg_expect(REG_ERROR, '1, 32'h0, "reset value");
    reg_expect(REG_UNITS_IN, '1, 32'h0, "reset value");
    reg_expect(REG_UNITS_OUT, '1, 32'h0, "reset value");
    reg_expect(REG_MBIST_CTRL, '1, 32'h0, "reset value");
    reg_expect(REG_MBIST_FAIL, '1, 32'h0, "reset value");
    reg_expect(REG_MBIST_CYCLES, '1, 32'h0, "reset value");
    foreach (unmapped[index]) reg_expect(unmapped[index], '1, 32'h0, "unmapped");
    reg_expect(12'h001, '1, ID_VALUE, "haddr[1:0] ignored");
    reg_expect(12'h006, '1, CTRL_ENABLE, "haddr[1:0] ignored");
    reg_expect(12'h00B, '1, 32'h0, "haddr[1:0] ignored");

    // writes that change nothing
    foreach (unmapped[index]) reg_write(unmapped[index], 32'hFFFF_FFFF);
    foreach (unmapped[index]) reg_expect(unmapped[index], '1, 32'h0, "unmapped after a write");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_UNITS_IN, 32'h1234_5678);
    reg_write(REG_UNITS_OUT, 32'h1234_5678);
    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    reg_write(REG_MBIST_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ID, '1, ID_VALUE, "RO after a write");
    reg_expect(REG_STATUS, '1, 32'h0, "RO after a write");
    reg_expect(REG_UNITS_IN, '1, 32'h0, "RO after a write");
    reg_expect(REG_UNITS_OUT, '1, 32'h0, "RO after a write");
    reg_expect(REG_MBIST_FAIL, '1, 32'h0, "RO after a write");
    reg_expect(REG_MBIST_CYCLES, '1, 32'h0, "RO after a write");
    reg_expect(REG_ERROR, '1, 32'h0, "W1C with nothing set");
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL after writes elsewhere");

    // CTRL
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL write 0x2 with ENABLE 1");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL write 0x0");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL write 0xFFFFFFFC");
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_expect(REG_CTRL, '1, CTRL_BIST_SEL, "CTRL write 0x2 while idle and disabled");
    reg_write(REG_CTRL, CTRL_BIST_SEL | CTRL_ENABLE);
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL write 0x3");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL write 0xFFFFFFFF");
    reg_write(REG_MBIST_CTRL, 32'h1);
    settle(64);
    reg_expect(REG_STATUS, '1, 32'h0, "START with BIST_SEL 0");
    reg_expect(REG_MBIST_CYCLES, '1, 32'h0, "START with BIST_SEL 0");

    // writes during an MBIST run
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_write(REG_MBIST_CTRL, 32'h1);
    // during a run ENABLE takes the written value and BIST_SEL holds
    reg_write(REG_CTRL, CTRL_ENABLE);
    reg_expect(REG_CTRL, '1, CTRL_BIST_SEL | CTRL_ENABLE, "CTRL write during MBIST");
    if (coef_ready) fail("coef_ready high while BIST_SEL is 1");
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_write(REG_ERROR, 32'h7);
    reg_expect(REG_STATUS, '1, STATUS_MBIST_BUSY, "STATUS during MBIST");
    wait_status(STATUS_MBIST_DONE, STATUS_MBIST_DONE, 4 * MBIST_CYCLE_LIMIT, "MBIST run");
    reg_read(REG_MBIST_CYCLES, data);
    if (data != MBIST_RUN_CYCLES) begin
      fail($sformatf("MBIST_CYCLES %0d after a second START, not %0d", data, MBIST_RUN_CYCLES));
    end
    reg_expect(REG_MBIST_FAIL, '1, 32'h0, "MBIST_FAIL after a run");
    reg_write(REG_CTRL, CTRL_ENABLE);
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL after MBIST");
    reg_expect(REG_STATUS, '1, STATUS_MBIST_DONE, "STATUS after MBIST");

    // transfers other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_single(REG_ID, 1'b0, '0, size[2:0], data, error);
      if (!error) fail($sformatf("read with hsize %0d got OKAY", size));
      ahb_single(REG_CTRL, 1'b1, 32'h0, size[2:0], data, error);
      if (!error) fail($sformatf("write with hsize %0d got OKAY", size));
    end
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL after writes of the wrong size");

    // back to back, with IDLE, BUSY and deselected transfers in between
    xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_ID, 1'b0, 3'd2, '0);
    xfer_set(1, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b0, 3'd2, '0);
    xfer_set(2, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b1, 3'd2, 32'h0);
    xfer_set(3, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b0, 3'd2, '0);
    xfer_set(4, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b1, 3'd2, CTRL_ENABLE);
    xfer_set(5, 1'b1, HTRANS_IDLE, REG_CTRL, 1'b1, 3'd2, 32'h0);
    xfer_set(6, 1'b0, HTRANS_NONSEQ, REG_CTRL, 1'b1, 3'd2, 32'h0);
    xfer_set(7, 1'b1, HTRANS_NONSEQ, REG_UNITS_IN, 1'b0, 3'd2, '0);
    xfer_set(8, 1'b1, HTRANS_BUSY, REG_UNITS_OUT, 1'b0, 3'd2, '0);
    xfer_set(9, 1'b1, HTRANS_SEQ, REG_UNITS_OUT, 1'b0, 3'd2, '0);
    xfer_set(10, 1'b1, HTRANS_NONSEQ, REG_ID, 1'b0, 3'd0, '0);
    xfer_set(11, 1'b1, HTRANS_NONSEQ, REG_ID, 1'b0, 3'd2, '0);
    xfer_set(12, 1'b1, HTRANS_IDLE, REG_ID, 1'b0, 3'd2, '0);
    xfer_set(13, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b0, 3'd2, '0);
    ahb_call(14, 1'b1);
    if (xfer_error[0] || xfer_rdata[0] !== ID_VALUE) fail("back to back: ID read");
    if (xfer_error[1] || xfer_rdata[1] !== CTRL_ENABLE) fail("back to back: CTRL read");
    if (xfer_error[2] || xfer_error[4]) fail("back to back: CTRL write got ERROR");
    if (xfer_error[3] || xfer_rdata[3] !== 32'h0) fail("back to back: read after a write sees the old value");
    if (xfer_error[7] || xfer_rdata[7] !== 32'h0) fail("back to back: UNITS_IN read");
    if (xfer_error[9] || xfer_rdata[9] !== 32'h0) fail("back to back: SEQ read of UNITS_OUT");
    if (!xfer_error[10]) fail("back to back: byte read got OKAY");
    if (xfer_error[11] || xfer_rdata[11] !== ID_VALUE) fail("back to back: read after an ERROR response");
    if (xfer_error[13] || xfer_rdata[13] !== CTRL_ENABLE) fail("back to back: deselected write was taken");

    // read of CTRL waiting for the bridge while a write waits in its address phase
    // The read follows another transfer, so the bridge holds it in wait states while the write's address
    // phase is on the bus. The master drives 0 on hwdata during the read, which must not reach CTRL.
    xfer_set(0, 1'b1, HTRANS_NONSEQ, REG_ID, 1'b0, 3'd2, '0);
    xfer_set(1, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b0, 3'd2, 32'h0);
    xfer_set(2, 1'b1, HTRANS_NONSEQ, REG_ERROR, 1'b1, 3'd2, 32'h0);
    xfer_set(3, 1'b1, HTRANS_NONSEQ, REG_CTRL, 1'b0, 3'd2, '0);
    ahb_call(4, 1'b1);
    if (xfer_error[1] || xfer_rdata[1] !== CTRL_ENABLE) fail("back to back: CTRL read before a write");
    if (xfer_error[2]) fail("back to back: ERROR write after a read got ERROR");
    if (xfer_error[3] || xfer_rdata[3] !== CTRL_ENABLE) begin
      fail($sformatf("back to back: CTRL reads 0x%08h after a read followed by a write", xfer_rdata[3]));
    end
    $display("worst register access: %0d wait states", ahb_worst_waits);

    // BUSY, ENABLE and BIST_SEL against a unit in flight
    load_case(CASE_REGISTERS);
    set_handshake(100, 0, 0, 1'b0);
    expect_from_unit(0);
    drive_range(0, unit_beat_start[1]);
    wait_driver("first unit");
    settle(8);
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS with a unit held at the output");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_expect(REG_CTRL, '1, 32'h0, "CTRL write 0x2 while busy");
    drive_range(unit_beat_start[1], unit_beat_start[2]);
    settle(200);
    if (drive_next != unit_beat_start[1]) fail("coefficient beat taken with ENABLE 0");
    set_handshake(100, 0, 100, 1'b0);
    wait_results(unit_result_start[1], "first unit");
    settle(16);
    reg_expect(REG_STATUS, STATUS_BUSY, 32'h0, "STATUS after the unit left");
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait_results(unit_result_start[2], "second unit");
    drive_range(unit_beat_start[2], beat_count);
    finish_stream("register case");
    reg_expect(REG_UNITS_IN, '1, stream_units, "UNITS_IN after the case");
    reg_expect(REG_UNITS_OUT, '1, result_units, "UNITS_OUT after the case");

    // CTRL write of 0x2 with ENABLE 1 against the first beat of a unit
    // the write reaches the core through synchronizers whose latency moves by a cycle with the hclk phase, so
    // the first beat is swept over core-cycle offsets on both sides of it, and each round meets other phases
    set_handshake(100, 0, 100, 1'b0);
    for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++) landings[offset] = "";
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++) begin
        first_accept_cycle = -1;
        expect_from_unit(0);
        fork
          reg_write(REG_CTRL, CTRL_BIST_SEL);
          begin
            @(posedge hclk);
            write_edge_cycle = cycle;
            repeat (offset) @(negedge clk);
            drive_range(0, unit_beat_start[1]);
          end
        join
        reg_expect(REG_CTRL, '1, 32'h0, $sformatf("CTRL write 0x2 with ENABLE 1, first beat at offset %0d", offset));
        if (first_accept_cycle < 0) landing = "held";
        else landing = $sformatf("%0d", first_accept_cycle - write_edge_cycle);
        landings[offset] = {landings[offset], " ", landing};
        reg_write(REG_CTRL, CTRL_ENABLE);
        wait_results(unit_result_start[1], "unit across the CTRL write");
        settle(16);
        reg_expect(REG_STATUS, STATUS_BUSY, 32'h0, "STATUS after the unit across the CTRL write");
      end
    end
    for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++) begin
      $display("first beat driven %0d cycles after the CTRL write, %0d attempts, taken at cycle:%s", offset,
               RACE_ROUNDS, landings[offset]);
    end

    // 0x2 straight after 0x0 with the datapath idle
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_expect(REG_CTRL, '1, CTRL_BIST_SEL, "CTRL write 0x2 after 0x0");
    reg_write(REG_CTRL, CTRL_ENABLE);

    // error flags set by bench-made units, cleared one at a time
    clear_case("error flags");
    craft_beat(make_sideband(CODEC_HEVC, 1, 1, KERNEL_DCT, KERNEL_DCT, 1'b0), 1'b0, 1'b0);
    craft_unit(make_sideband(CODEC_HEVC, 1, 1, KERNEL_DCT, KERNEL_DCT, 1'b0), 3, 1'b0);
    craft_unit(make_sideband(CODEC_H264, 2, 2, KERNEL_DCT, KERNEL_DCT, 1'b1), 2, 1'b1);
    craft_done();
    expect_from_unit(0);
    drive_range(0, beat_count);
    finish_stream("error flags");
    settle(16);
    reg_expect(REG_ERROR, '1, ERROR_STRAY | ERROR_TRUNCATED | ERROR_ILLEGAL, "ERROR after three events");
    reg_expect(REG_STATUS, STATUS_ERROR_ANY, STATUS_ERROR_ANY, "STATUS after three events");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, '1, 32'h7, "ERROR after writing 0");
    reg_write(REG_ERROR, ERROR_TRUNCATED);
    reg_expect(REG_ERROR, '1, ERROR_STRAY | ERROR_ILLEGAL, "ERROR after clearing TRUNCATED");
    reg_expect(REG_STATUS, STATUS_ERROR_ANY, STATUS_ERROR_ANY, "STATUS with two errors left");
    reg_write(REG_ERROR, ERROR_STRAY | ERROR_ILLEGAL);
    reg_expect(REG_ERROR, '1, 32'h0, "ERROR after clearing the rest");
    reg_expect(REG_STATUS, STATUS_ERROR_ANY, 32'h0, "STATUS after clearing the rest");
  endtask

  // a unit left open at the end of a case would be truncated by the next case, so a core reset discards it
  task automatic discard_open_unit();
    if (!open_at_end) return;
    core_reset_assert();
    settle(8);
    checker_on = 1'b0;
    core_reset_release();
    settle(16);
  endtask

  // a rows-first unit whose drain is long, then an HEVC unit whose rows are ready when that drain ends and whose
  // command meets the end of the first unit's second pass
  function automatic int find_order_pair();
    logic [23:0] ahead;
    logic [23:0] behind;
    for (int unit = 0; unit + 1 < stream_units; unit++) begin
      ahead = unit_sideband[unit];
      behind = unit_sideband[unit + 1];
      if (unit_legal(ahead) && ahead[7:6] != CODEC_HEVC && unit_width(ahead) >= 16 && unit_width(ahead) < 64
          && unit_height(ahead) >= 16 && unit_legal(behind) && behind[7:6] == CODEC_HEVC
          && behind[10:8] == KERNEL_DCT && unit_width(behind) >= 8 && beat_last(coef_mem[unit_beat_start[unit + 2]]))
        return unit;
    end
    return -1;
  endfunction

  task automatic play_order_pair();
    int pair;
    pair = find_order_pair();
    if (pair < 0) begin
      fail($sformatf("case %s has no rows-first unit followed by an HEVC DCT unit", case_name));
      return;
    end
    set_handshake(100, 0, 100, 1'b0);
    expect_from_unit(pair);
    drive_range(unit_beat_start[pair], unit_beat_start[pair + 2]);
    finish_stream($sformatf("units %0d and %0d back to back", pair, pair + 1));
  endtask

  task automatic run_illegal();
    load_case(CASE_ILLEGAL);
    set_handshake(95, 5, 80, 1'b1);
    play_segments(CASE_ILLEGAL);
    play_order_pair();
    set_handshake(95, 5, 80, 1'b1);
    for (int index = 0; index < STREAM_CASES; index++) begin
      discard_open_unit();
      load_case(STREAM_CASE[index]);
      play_segments(STREAM_CASE[index]);
    end

    // bench-made cases
    discard_open_unit();
    clear_case("stream rules");
    craft_beat(make_sideband(CODEC_AV1, 1, 1, KERNEL_DCT, KERNEL_DCT, 1'b0), 1'b0, 1'b1);
    craft_unit(make_sideband(CODEC_AV1, 5, 0, KERNEL_DCT, KERNEL_DCT, 1'b0), 4, 1'b0);
    craft_beat(make_sideband(CODEC_AV1, 5, 0, KERNEL_DCT, KERNEL_DCT, 1'b0), 1'b0, 1'b0);
    craft_beat(make_sideband(CODEC_AV1, 5, 0, KERNEL_DCT, KERNEL_DCT, 1'b0), 1'b0, 1'b1);
    craft_unit(make_sideband(CODEC_AV1, 1, 1, 5, KERNEL_DCT, 1'b0), 16, 1'b0);
    craft_unit(make_sideband(CODEC_VP9, 0, 0, KERNEL_WHT, KERNEL_DCT, 1'b0), 4, 1'b1);
    craft_unit(make_sideband(CODEC_AV1, 4, 2, KERNEL_IDENTITY, KERNEL_DCT, 1'b1), 128, 1'b1);
    craft_unit(make_sideband(CODEC_HEVC, 2, 2, KERNEL_ADST, KERNEL_ADST, 1'b0), 64, 1'b0);
    craft_unit(make_sideband(CODEC_AV1, 1, 0, KERNEL_FLIPADST, KERNEL_IDENTITY, 1'b1), 3, 1'b0);
    craft_unit(make_sideband(CODEC_VP9, 3, 3, KERNEL_DCT, KERNEL_DCT, 1'b1), 1, 1'b1);
    craft_unit(make_sideband(CODEC_AV1, 4, 4, KERNEL_DCT, KERNEL_DCT, 1'b0), 256, 1'b0);
    craft_unit(make_sideband(CODEC_H264, 0, 0, KERNEL_DCT, KERNEL_DCT, 1'b0), 4, 1'b0);
    craft_beat(make_sideband(CODEC_H264, 0, 0, KERNEL_DCT, KERNEL_DCT, 1'b0), 1'b0, 1'b0);
    craft_unit(make_sideband(CODEC_VP9, 2, 2, KERNEL_ADST, KERNEL_DCT, 1'b0), 20, 1'b0);
    craft_unit(make_sideband(CODEC_AV1, 0, 2, KERNEL_ADST, KERNEL_FLIPADST, 1'b0), 16, 1'b1);
    craft_done();
    play_segments("stream rules");
  endtask

  task automatic run_unit4();
    bit found [4][8][8];
    int worst;
    int latency;
    int worst_unit;
    logic [23:0] sideband;
    worst = 0;
    worst_unit = 0;
    set_handshake(100, 0, 100, 1'b0);
    load_case(CASE_UNIT4);
    foreach (found[codec, row, column]) found[codec][row][column] = 1'b0;
    for (int unit = 0; unit < stream_units; unit++) begin
      sideband = unit_sideband[unit];
      if (unit_width(sideband) == 4 && unit_height(sideband) == 4 && unit_legal(sideband)) begin
        found[sideband[7:6]][sideband[10:8]][sideband[13:11]] = 1'b1;
      end
    end
    foreach (found[codec, row, column]) begin
      if (unit_legal(make_sideband(codec, 0, 0, row, column, 1'b0)) && !found[codec][row][column]) begin
        fail($sformatf("case %s has no %s 4x4 %s/%s unit", case_name, codec_name(codec), kernel_name(row),
                       kernel_name(column)));
      end
    end
    expect_from_unit(0);
    for (int unit = 0; unit < stream_units; unit++) begin
      settle(16);
      drive_range(unit_beat_start[unit], unit_beat_start[unit + 1]);
      wait_results(unit_result_start[unit + 1], "unit4");
      latency = int'(unit_done_cycle[unit] - last_accept_cycle);
      $display("unit4 %0d %s: %0d cycles", unit, unit_name(unit_sideband[unit]), latency);
      if (unit_width(unit_sideband[unit]) == 4 && unit_height(unit_sideband[unit]) == 4 && latency > worst) begin
        worst = latency;
        worst_unit = unit;
      end
    end
    finish_stream("unit4");
    $display("worst 4x4 latency: unit %0d (%s)", worst_unit, unit_name(unit_sideband[worst_unit]));
    $display("FIGURE unit4_latency_cycles %0d", worst);
    if (worst > UNIT4_LATENCY_LIMIT) fail($sformatf("4x4 latency %0d over %0d cycles", worst, UNIT4_LATENCY_LIMIT));
  endtask

  // the planted fault is a stuck bit in one macro's simulation model
  function automatic void plant_fault(int macro);
    itx_fault_pkg::fault_macro = macro;
    itx_fault_pkg::fault_bit = 37;
    itx_fault_pkg::fault_value = 1'b1;
  endfunction

  function automatic void remove_fault();
    itx_fault_pkg::fault_macro = -1;
  endfunction

  // the run starts before the START write completes and is still busy when the last unfinished STATUS read is
  // issued, which bounds MBIST_CYCLES from both sides; a complete run takes exactly the plan's count
  task automatic check_mbist_cycles(logic [31:0] cycles, longint started, longint written);
    if (cycles >= MBIST_CYCLE_LIMIT) fail($sformatf("MBIST took %0d cycles", cycles));
    if (cycles < MBIST_MIN_CYCLES || cycles > cycle - started || cycles < status_miss_cycle - written) begin
      fail($sformatf("MBIST_CYCLES %0d outside %0d to %0d seen by the bench", cycles,
                     status_miss_cycle - written, cycle - started));
    end
    if (cycles != MBIST_RUN_CYCLES) fail($sformatf("MBIST_CYCLES %0d, not %0d", cycles, MBIST_RUN_CYCLES));
  endtask

  task automatic mbist_run(input int fault_macro, output logic [31:0] fails, output logic [31:0] cycles);
    longint started;
    longint written;
    if (fault_macro >= 0) plant_fault(fault_macro);
    else remove_fault();
    started = cycle;
    reg_write(REG_MBIST_CTRL, 32'h1);
    written = cycle;
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY | STATUS_MBIST_DONE, STATUS_MBIST_BUSY, "STATUS after START");
    wait_status(STATUS_MBIST_DONE, STATUS_MBIST_DONE, 4 * MBIST_CYCLE_LIMIT, "MBIST run");
    reg_read(REG_MBIST_CYCLES, cycles);
    check_mbist_cycles(cycles, started, written);
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY, 32'h0, "STATUS at the end of the run");
    reg_read(REG_MBIST_FAIL, fails);
    remove_fault();
    if (fault_macro >= 0) begin
      $display("MBIST run: fault in macro %0d, fail bits 0x%04h, %0d cycles", fault_macro, fails, cycles);
    end else begin
      $display("MBIST run: no fault, fail bits 0x%04h, %0d cycles", fails, cycles);
    end
  endtask

  task automatic run_mbist();
    logic [31:0] fails;
    logic [31:0] cycles;
    longint started;
    longint written;
    int faults [3] = '{2, 9, 13};

    load_case(CASE_EARLY_END);
    set_handshake(100, 0, 100, 1'b0);
    reg_write(REG_CTRL, 32'h0);
    wait_status(STATUS_BUSY, 32'h0, 10000, "idle before MBIST");
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_expect(REG_CTRL, '1, CTRL_BIST_SEL, "CTRL for MBIST");
    mbist_window = 1'b1;
    expect_from_unit(stream_units - 1);
    drive_range(unit_beat_start[stream_units - 1], beat_count);

    // full run with a fabric reset in the middle
    started = cycle;
    reg_write(REG_MBIST_CTRL, 32'h1);
    written = cycle;
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY | STATUS_MBIST_DONE, STATUS_MBIST_BUSY, "STATUS after START");
    ahb_sync();
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(AHB_SKEW);
    hresetn = 1'b1;
    wait_status(STATUS_MBIST_DONE, STATUS_MBIST_DONE, 4 * MBIST_CYCLE_LIMIT, "MBIST run");
    reg_read(REG_MBIST_CYCLES, cycles);
    check_mbist_cycles(cycles, started, written);
    reg_expect(REG_STATUS, STATUS_MBIST_BUSY, 32'h0, "STATUS at the end of the run");
    reg_read(REG_MBIST_FAIL, fails);
    $display("MBIST run: no fault, fail bits 0x%04h, %0d cycles", fails, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (fails != 0) fail($sformatf("MBIST fail bits 0x%04h on fault-free memories", fails));

    // each planted fault sets its own fail bit only
    foreach (faults[index]) begin
      mbist_run(faults[index], fails, cycles);
      if (fails !== 32'(1) << faults[index]) begin
        fail($sformatf("fault in macro %0d gives fail bits 0x%04h", faults[index], fails));
      end
    end
    mbist_run(-1, fails, cycles);
    if (fails != 0) fail($sformatf("fail bits 0x%04h after the fault was removed", fails));

    // the waiting unit, which ends early, goes in right after MBIST, then the whole case
    if (drive_next != unit_beat_start[stream_units - 1]) fail("coefficient beat taken while BIST_SEL was 1");
    mbist_window = 1'b0;
    reg_write(REG_CTRL, CTRL_ENABLE);
    finish_stream("unit after MBIST");
    reg_expect(REG_UNITS_IN, '1, 32'd1, "UNITS_IN after MBIST");
    play_case(CASE_EARLY_END);
    discard_open_unit();

    // a core reset after a complete run, with BIST_SEL still 1, returns CTRL, STATUS and the results to their
    // reset values: START is then ignored and units are taken without a CTRL write
    reg_write(REG_CTRL, 32'h0);
    wait_status(STATUS_BUSY, 32'h0, 10000, "idle before the last MBIST run");
    reg_write(REG_CTRL, CTRL_BIST_SEL);
    reg_expect(REG_CTRL, '1, CTRL_BIST_SEL, "CTRL for the last MBIST run");
    mbist_window = 1'b1;
    mbist_run(-1, fails, cycles);
    reg_expect(REG_CTRL, '1, CTRL_BIST_SEL, "CTRL before the core reset");
    reg_expect(REG_STATUS, '1, STATUS_MBIST_DONE, "STATUS before the core reset");
    core_reset_assert();
    settle(8);
    mbist_window = 1'b0;
    core_reset_release();
    settle(16);
    reg_expect(REG_CTRL, '1, CTRL_ENABLE, "CTRL after a core reset with BIST_SEL 1");
    reg_expect(REG_STATUS, '1, 32'h0, "STATUS after a core reset that follows MBIST");
    reg_expect(REG_MBIST_FAIL, '1, 32'h0, "MBIST_FAIL after a core reset");
    reg_expect(REG_MBIST_CYCLES, '1, 32'h0, "MBIST_CYCLES after a core reset");
    reg_write(REG_MBIST_CTRL, 32'h1);
    settle(64);
    reg_expect(REG_STATUS, '1, 32'h0, "START after a core reset");
    load_case(CASE_EARLY_END);
    play_case("units after a core reset that follows MBIST");
  endtask

  task automatic run_review();
    int value;
    int worst;
    int sequences;
    for (int index = 0; index < REVIEW_CASES; index++) begin
      set_handshake(index % 2 == 0 ? 100 : 85, 0, index % 2 == 0 ? 100 : 80, 1'b1);
      load_case(REVIEW_CASE[index]);
      play_case(REVIEW_CASE[index]);
    end
    set_handshake(100, 0, 100, 1'b0);
    load_case(CASE_MIXED420);
    measure_sequence(value);
    $display("FIGURE hevc420_cycles_per_kilosample %0d", value);
    worst = 0;
    load_case(CASE_MIXED_CU);
    measure_groups(worst, sequences, 1'b0);
    if (sequences != MIXED_CU_PAIRS) begin
      fail($sformatf("case %s: %0d repeated coding-unit pairs, not %0d", case_name, sequences, MIXED_CU_PAIRS));
    end
    $display("FIGURE cycles_per_kilosample %0d", worst);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    remove_fault();
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "h264", "hevc", "vp9", "av1": run_codec(test_name);
      "backpressure": run_backpressure();
      "resets": run_resets();
      "ahb": run_ahb();
      "illegal": run_illegal();
      "unit4": run_unit4();
      "mbist": run_mbist();
      "review": run_review();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    settle(8);
    finish_run();
  end

endmodule
