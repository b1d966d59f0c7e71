module fakeregfile_128x64 #(
  parameter int MACRO_INDEX = -1
) (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  int index;

  initial begin
    index = (MACRO_INDEX >= 0) ? MACRO_INDEX : itx_fault_pkg::macro_index($sformatf("%m"));
  end

  // masked write, only bits with a mask bit of 1 change
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word written at the same edge is undefined
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in === 1'b1) begin
      rdata_out <= itx_fault_pkg::apply(index, memory[raddr_in]);
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
