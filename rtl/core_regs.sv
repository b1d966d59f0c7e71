module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        register_write,
  input  logic [9:0]  register_address,
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,
  input  logic        datapath_busy,
  input  logic        event_stray,
  input  logic        event_truncated,
  input  logic        event_illegal,
  input  logic        event_unit_in,
  input  logic        event_unit_out,
  output logic        ctrl_enable,
  output logic        ctrl_bist_sel,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [15:0] mbist_fail,
  input  logic [31:0] mbist_cycles
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR = 10'h003;
  localparam logic [9:0] ADDRESS_UNITS_IN = 10'h004;
  localparam logic [9:0] ADDRESS_UNITS_OUT = 10'h005;
  localparam logic [9:0] ADDRESS_MBIST_CTRL = 10'h008;
  localparam logic [9:0] ADDRESS_MBIST_FAIL = 10'h009;
  localparam logic [9:0] ADDRESS_MBIST_CYCLES = 10'h00A;
  localparam logic [23:0] IDENTIFIER = 24'h49_5458;
  localparam logic [7:0] REVISION = 8'h03;

  logic        write_ctrl;
  logic        write_error;
  logic        write_mbist_ctrl;
  logic [2:0]  error_flags;
  logic [2:0]  error_events;
  logic [31:0] units_in;
  logic [31:0] units_out;
  logic [1:0]  enable_history;
  logic        units_in_clk;
  logic        units_out_clk;
  logic [7:0]  revision;
  logic        error_any;

  assign write_ctrl = register_write & (register_address == ADDRESS_CTRL);
  assign write_error = register_write & (register_address == ADDRESS_ERROR);
  assign write_mbist_ctrl = register_write & (register_address == ADDRESS_MBIST_CTRL);

  // control
  // the collar select opens only after ENABLE has been 0 for two cycles before the write.
  // coef_ready follows ENABLE a cycle late and BUSY shows a taken beat two cycles late, so a
  // beat taken in either of those cycles would reach collars that have just switched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_bist_sel <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= register_write_data[0];
      if (!mbist_busy) begin
        ctrl_bist_sel <= register_write_data[1] & ~register_write_data[0] & ~ctrl_enable
                         & ~(|enable_history) & ~datapath_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_history <= 2'b11;
    end else begin
      enable_history <= {enable_history[0], ctrl_enable};
    end
  end

  // mbist start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_mbist_ctrl & register_write_data[0] & ctrl_bist_sel & ~mbist_busy;
    end
  end

  // sticky errors, a new event wins over a clear
  assign error_events = {event_illegal, event_truncated, event_stray};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else if (write_error) begin
      error_flags <= (error_flags & ~register_write_data[2:0]) | error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // any sticky error, for STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_any <= 1'b0;
    end else begin
      error_any <= |error_flags;
    end
  end

  // unit counters
  clock_gate u_units_in_clock_gate (
    .clk        (clk),
    .enable     (~rst_n | event_unit_in),
    .test_enable(scan_en),
    .gated_clk  (units_in_clk)
  );

  always_ff @(posedge units_in_clk) begin
    if (!rst_n) begin
      units_in <= '0;
    end else begin
      units_in <= units_in + 32'd1;
    end
  end

  clock_gate u_units_out_clock_gate (
    .clk        (clk),
    .enable     (~rst_n | event_unit_out),
    .test_enable(scan_en),
    .gated_clk  (units_out_clk)
  );

  always_ff @(posedge units_out_clk) begin
    if (!rst_n) begin
      units_out <= '0;
    end else begin
      units_out <= units_out + 32'd1;
    end
  end


  // revision byte, one bit cell a bit so that a metal revision can change it
  revision_bit #(.VALUE(REVISION[0])) u_revision_bit_0 (.value(revision[0]));
  revision_bit #(.VALUE(REVISION[1])) u_revision_bit_1 (.value(revision[1]));
  revision_bit #(.VALUE(REVISION[2])) u_revision_bit_2 (.value(revision[2]));
  revision_bit #(.VALUE(REVISION[3])) u_revision_bit_3 (.value(revision[3]));
  revision_bit #(.VALUE(REVISION[4])) u_revision_bit_4 (.value(revision[4]));
  revision_bit #(.VALUE(REVISION[5])) u_revision_bit_5 (.value(revision[5]));
  revision_bit #(.VALUE(REVISION[6])) u_revision_bit_6 (.value(revision[6]));
  revision_bit #(.VALUE(REVISION[7])) u_revision_bit_7 (.value(revision[7]));

  // read mux
  always_comb begin
    case (register_address)
      ADDRESS_ID: register_read_data = {IDENTIFIER, revision};
      ADDRESS_CTRL: register_read_data = {30'd0, ctrl_bist_sel, ctrl_enable};
      ADDRESS_STATUS: register_read_data = {28'd0, error_any, mbist_done, mbist_busy, datapath_busy};
      ADDRESS_ERROR: register_read_data = {29'd0, error_flags};
      ADDRESS_UNITS_IN: register_read_data = units_in;
      ADDRESS_UNITS_OUT: register_read_data = units_out;
      ADDRESS_MBIST_FAIL: register_read_data = {16'd0, mbist_fail};
      ADDRESS_MBIST_CYCLES: register_read_data = mbist_cycles;
      default: register_read_data = '0;
    endcase
  end

endmodule
