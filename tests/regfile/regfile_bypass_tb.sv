module regfile_bypass_tb;

  localparam int BANKS = 2;
  localparam int ENTRIES = 8;
  localparam int WIDTH = 21;

  logic                                  clk = 1'b0;
  logic                                  test_mode;
  logic [BANKS-1:0][$clog2(ENTRIES)-1:0] read_entry;
  logic [BANKS-1:0][WIDTH-1:0]           read_data;
  logic [BANKS-1:0]                      write_enable;
  logic [BANKS-1:0][$clog2(ENTRIES)-1:0] write_entry;
  logic [BANKS-1:0][WIDTH-1:0]           write_data;
  int                                    errors = 0;

  txfm_regfile #(
    .BANKS(BANKS),
    .ENTRIES(ENTRIES),
    .WIDTH(WIDTH)
  ) dut (
    .clk         (clk),
    .test_mode   (test_mode),
    .read_entry  (read_entry),
    .read_data   (read_data),
    .write_enable(write_enable),
    .write_entry (write_entry),
    .write_data  (write_data)
  );

  always #1 clk = ~clk;

  task automatic expect_read(input string what, input logic [WIDTH-1:0] expected, input int bank);
    if (read_data[bank] !== expected) begin
      $display("REGFILE FAIL %s: bank %0d entry %0d read %h, expected %h", what, bank,
               read_entry[bank], read_data[bank], expected);
      errors++;
    end
  endtask

  initial begin
    // storage starts unknown and is never written in the first two parts
    write_enable = '0;
    write_entry = '0;

    // in test the read port shows the write data of its bank, whatever is stored
    test_mode = 1'b1;
    for (int step = 0; step < 64; step++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_entry[bank] = $urandom_range(ENTRIES - 1);
        write_data[bank] = WIDTH'($urandom);
      end
      #0.5;
      for (int bank = 0; bank < BANKS; bank++) expect_read("test_mode 1", write_data[bank], bank);
    end

    // outside test unwritten entries read unknown, which is what the bypass hides
    test_mode = 1'b0;
    #0.5;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!$isunknown(read_data[bank])) begin
        $display("REGFILE FAIL test_mode 0: unwritten bank %0d reads %h, expected unknown", bank, read_data[bank]);
        errors++;
      end
    end

    // written entries read back outside test
    for (int entry = 0; entry < ENTRIES; entry++) begin
      @(negedge clk);
      write_enable = '1;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_entry[bank] = entry;
        write_data[bank] = WIDTH'(entry * 7919 + bank * 104729);
      end
    end
    @(negedge clk);
    write_enable = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int bank = 0; bank < BANKS; bank++) read_entry[bank] = entry;
      #0.5;
      for (int bank = 0; bank < BANKS; bank++) expect_read("test_mode 0", WIDTH'(entry * 7919 + bank * 104729), bank);
    end

    if (errors == 0) $display("REGFILE BYPASS PASS");
    else $display("REGFILE BYPASS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
