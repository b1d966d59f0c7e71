module fakeram_256x64 #(
  parameter int MACRO_INDEX = -1
) (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  int index;

  // fault index from the parameter, else from the instance path
  initial begin
    index = (MACRO_INDEX >= 0) ? MACRO_INDEX : itx_fault_pkg::macro_index($sformatf("%m"));
  end

  // a write stores the word, a read updates the output, which holds otherwise
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= itx_fault_pkg::apply(index, memory[addr_in]);
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
