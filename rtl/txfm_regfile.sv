module txfm_regfile #(
  parameter int BANKS = 8,
  parameter int ENTRIES = 8,
  parameter int WIDTH = 21
) (
  input  logic                                 clk,
  input  logic                                 test_mode,
  input  logic [BANKS-1:0][$clog2(ENTRIES)-1:0] read_entry,
  output logic [BANKS-1:0][WIDTH-1:0]           read_data,
  input  logic [BANKS-1:0]                      write_enable,
  input  logic [BANKS-1:0][$clog2(ENTRIES)-1:0] write_entry,
  input  logic [BANKS-1:0][WIDTH-1:0]           write_data
);

  logic [WIDTH-1:0] storage [BANKS][ENTRIES];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (write_enable[b]) begin
        storage[b][write_entry[b]] <= write_data[b];
      end
    end

    // these flops are off the scan chains and have no reset, so in test the read port shows
    // the bank's write data, which scan flops drive, to keep the cones behind it testable
    assign read_data[b] = test_mode ? write_data[b] : storage[b][read_entry[b]];
  end

endmodule
