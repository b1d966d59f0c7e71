module regfile_write_probe #(
  parameter int BANKS = 16
) (
  input logic             clk,
  input logic [BANKS-1:0] write_enable
);

  longint writes [BANKS];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      writes[b] = 0;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      writes[b] += write_enable[b] === 1'b1;
    end
  end

  final begin
    for (int b = 0; b < BANKS; b++) begin
      $display("WRITE-RATE %m bank %0d %0d", b, writes[b]);
    end
  end

endmodule

module engine_load_probe (
  input logic clk,
  input logic cmd_valid,
  input logic cmd_ready,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready,
  input logic idle
);

  longint edges = 0;
  longint commands = 0;
  longint inputs = 0;
  longint outputs = 0;
  longint busy = 0;

  always @(posedge clk) begin
    edges++;
    commands += (cmd_valid & cmd_ready) === 1'b1;
    inputs += (in_valid & in_ready) === 1'b1;
    outputs += (out_valid & out_ready) === 1'b1;
    busy += idle === 1'b0;
  end

  final begin
    $display("WRITE-RATE %m clock %0d", edges);
    $display("WRITE-RATE %m command %0d", commands);
    $display("WRITE-RATE %m input %0d", inputs);
    $display("WRITE-RATE %m output %0d", outputs);
    $display("WRITE-RATE %m busy %0d", busy);
  end

endmodule

module clock_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint opened = 0;

  always @(posedge clk) begin
    opened += (enable | test_enable) === 1'b1;
  end

  final begin
    $display("WRITE-RATE %m open %0d", opened);
  end

endmodule

module core_clock_probe (
  input logic clk,
  input logic rst_n
);

  longint cycles = 0;

  always @(posedge clk) begin
    cycles += rst_n === 1'b1;
  end

  final begin
    $display("WRITE-RATE %m cycles %0d", cycles);
  end

endmodule

bind txfm_regfile regfile_write_probe #(.BANKS(BANKS)) u_write_rate_probe (
  .clk(clk),
  .write_enable(write_enable)
);

bind txfm_engine engine_load_probe u_write_rate_probe (
  .clk(clk),
  .cmd_valid(cmd_valid),
  .cmd_ready(cmd_ready),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .out_valid(out_valid),
  .out_ready(out_ready),
  .idle(idle)
);

bind clock_gate clock_gate_probe u_write_rate_probe (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);

bind itx core_clock_probe u_write_rate_probe (
  .clk(clk),
  .rst_n(rst_n)
);
