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

  // packed, because each entry is written on a clock of its own; as an unpacked array it would
  // read as one memory with 128 write clocks, which the mutant prover cannot map to flops
  logic [BANKS-1:0][ENTRIES-1:0][WIDTH-1:0] storage;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // each entry has a clock of its own, which runs only in the cycles that write it
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clk;

      // the entries are off the chains, so shift leaves their gates to the write enables
      clock_gate u_entry_load_gate (
        .clk        (clk),
        .enable     (write_enable[b] && write_entry[b] == e),
        .test_enable(1'b0),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        storage[b][e] <= write_data[b];
      end
    end

    // these flops are off the scan chains and have no reset, so in test the read port shows
    // the bank's write data, which scan flops drive, to keep the cones behind it testable
    assign read_data[b] = test_mode ? write_data[b] : storage[b][read_entry[b]];
  end

endmodule
