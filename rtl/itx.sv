module itx #(
  parameter int MULTIPLIERS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [95:0] coef_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset
  logic        core_reset_caught;
  logic        core_rst_n;

  // registers and bridge
  logic        core_in_reset;
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_write_data;
  logic        response_valid;
  logic [31:0] response_read_data;
  logic        register_write;
  logic [9:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        datapath_busy;
  logic        ctrl_enable;
  logic        ctrl_bist_sel;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [15:0] mbist_fail;
  logic [31:0] mbist_cycles;

  // memory bist bus
  logic        bist_sel;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_inv;
  logic        bist_mask_sel;
  logic        bist_compare;
  logic [1:0]  bist_exp_pattern;
  logic        bist_exp_inv;
  logic        bist_exp_addr0;
  logic        bist_exp_addr7;
  logic [15:0] bist_fail;

  // clock gates
  logic        unpack_clock_enable;
  logic        pass1_clock_enable;
  logic        pass2_clock_enable;
  logic        pack_clock_enable;
  logic        mbist_clock_enable;
  logic        unpack_clk;
  logic        pass1_clk;
  logic        pass2_clk;
  logic        pack_clk;
  logic        mbist_clk;

  // unpacker to coefficient buffer
  logic        write_valid;
  logic        write_slot;
  logic [7:0]  write_address;
  logic [35:0] write_data_even;
  logic [35:0] write_data_odd;
  logic        open_valid;
  logic        open_slot;
  logic [15:0] open_unit;
  logic        close_valid;
  logic        close_slot;
  logic [5:0]  close_rows;
  logic [1:0]  slot_free;
  logic        event_stray;
  logic        event_truncated;
  logic        event_illegal;
  logic        event_unit_in;
  logic        event_unit_out;
  logic        unpack_busy;

  // pass 1
  logic        region_alloc_valid;
  logic        region_alloc_slot;
  logic [15:0] region_alloc_unit;
  logic        region_alloc_ready;
  logic        pass1_cmd_valid;
  logic        pass1_cmd_ready;
  logic [15:0] pass1_cmd_unit;
  logic        pass1_in_valid;
  logic        pass1_in_ready;
  logic [71:0] pass1_in_data;
  logic        pass1_out_valid;
  logic        pass1_out_ready;
  logic [83:0] pass1_out_data;
  logic [5:0]  pass1_out_vector;
  logic [5:0]  pass1_out_index;
  logic        pass1_out_last;
  logic        pass1_idle;
  logic        pass1_engine_cmd_ready;
  logic        pass1_engine_in_ready;
  logic        pass1_engine_out_valid;
  logic        coef_busy;

  // pass 2
  logic        half_alloc_valid;
  logic [15:0] half_alloc_unit;
  logic        half_alloc_ready;
  logic        pass2_cmd_valid;
  logic        pass2_cmd_ready;
  logic [15:0] pass2_cmd_unit;
  logic        pass2_in_valid;
  logic        pass2_in_ready;
  logic [71:0] pass2_in_data;
  logic        pass2_out_valid;
  logic        pass2_out_ready;
  logic [83:0] pass2_out_data;
  logic [5:0]  pass2_out_vector;
  logic [5:0]  pass2_out_index;
  logic        pass2_out_last;
  logic        pass2_idle;
  logic        pass2_engine_cmd_ready;
  logic        pass2_engine_in_ready;
  logic        pass2_engine_out_valid;
  logic        transpose_busy;

  // output
  logic        head_valid;
  logic [15:0] head_unit;
  logic        head_complete;
  logic [6:0]  head_rows;
  logic        read_request;
  logic [5:0]  read_row;
  logic [3:0]  read_group;
  logic        read_grant;
  logic [47:0] read_beat;
  logic        drain_done;
  logic        reorder_busy;
  logic        pack_busy;

  assign scan_out = 16'd0;

  // core reset: asynchronous assertion, synchronous release, then a second synchronizer
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_caught)
  );

  sync_2ff u_reset_sync_2ff (
    .clk(clk),
    .d  (core_reset_caught),
    .q  (core_rst_n)
  );

  // registers over ahb
  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .core_in_reset     (core_in_reset),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .response_valid    (response_valid),
    .response_read_data(response_read_data)
  );

  reg_bridge u_reg_bridge (
    .hclk               (hclk),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_n_async        (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_in_reset      (core_in_reset),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_read_data (response_read_data),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data)
  );

  core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .datapath_busy      (datapath_busy),
    .event_stray        (event_stray),
    .event_truncated    (event_truncated),
    .event_illegal      (event_illegal),
    .event_unit_in      (event_unit_in),
    .event_unit_out     (event_unit_out),
    .ctrl_enable        (ctrl_enable),
    .ctrl_bist_sel      (ctrl_bist_sel),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_cycles       (mbist_cycles)
  );

  // memory bist
  clock_gate u_mbist_clock_gate (
    .clk        (clk),
    .enable     (mbist_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (mbist_clk)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk             (mbist_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctrl_bist_sel   (ctrl_bist_sel),
    .mbist_start     (mbist_start),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_cycles    (mbist_cycles),
    .clock_enable    (mbist_clock_enable),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_exp_addr7  (bist_exp_addr7),
    .bist_fail       (bist_fail)
  );

  // unpacker
  clock_gate u_unpack_clock_gate (
    .clk        (clk),
    .enable     (unpack_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (unpack_clk)
  );

  coef_unpack u_coef_unpack (
    .clk            (clk),
    .unpack_clk     (unpack_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clock_enable   (unpack_clock_enable),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .ctrl_enable    (ctrl_enable),
    .ctrl_bist_sel  (ctrl_bist_sel),
    .slot_free      (slot_free),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_address  (write_address),
    .write_data_even(write_data_even),
    .write_data_odd (write_data_odd),
    .open_valid     (open_valid),
    .open_slot      (open_slot),
    .open_unit      (open_unit),
    .close_valid    (close_valid),
    .close_slot     (close_slot),
    .close_rows     (close_rows),
    .event_stray    (event_stray),
    .event_truncated(event_truncated),
    .event_illegal  (event_illegal),
    .event_unit_in  (event_unit_in),
    .busy           (unpack_busy)
  );

  coef_buffer u_coef_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_address   (write_address),
    .write_data_even (write_data_even),
    .write_data_odd  (write_data_odd),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_unit       (open_unit),
    .close_valid     (close_valid),
    .close_slot      (close_slot),
    .close_rows      (close_rows),
    .slot_free       (slot_free),
    .alloc_valid     (region_alloc_valid),
    .alloc_slot      (region_alloc_slot),
    .alloc_unit      (region_alloc_unit),
    .alloc_ready     (region_alloc_ready),
    .cmd_valid       (pass1_cmd_valid),
    .cmd_ready       (pass1_cmd_ready),
    .cmd_unit        (pass1_cmd_unit),
    .in_valid        (pass1_in_valid),
    .in_ready        (pass1_in_ready),
    .in_data         (pass1_in_data),
    .busy            (coef_busy),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_fail       (bist_fail[3:0])
  );

  // engines, where a handshake counts only in a cycle in which the engine's clock runs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass1_clock_enable <= 1'b1;
      pass2_clock_enable <= 1'b1;
    end else begin
      pass1_clock_enable <= pass1_cmd_valid | pass1_in_valid | ~pass1_idle;
      pass2_clock_enable <= pass2_cmd_valid | pass2_in_valid | ~pass2_idle;
    end
  end

  clock_gate u_pass1_clock_gate (
    .clk        (clk),
    .enable     (pass1_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (pass1_clk)
  );

  assign pass1_cmd_ready = pass1_engine_cmd_ready & pass1_clock_enable;
  assign pass1_in_ready = pass1_engine_in_ready & pass1_clock_enable;
  assign pass1_out_valid = pass1_engine_out_valid & pass1_clock_enable;

  txfm_engine #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_pass1 (
    .clk           (pass1_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cmd_valid     (pass1_cmd_valid & pass1_clock_enable),
    .cmd_ready     (pass1_engine_cmd_ready),
    .cmd_pass2     (1'b0),
    .cmd_codec     (pass1_cmd_unit[7:6]),
    .cmd_size_w    (pass1_cmd_unit[2:0]),
    .cmd_size_h    (pass1_cmd_unit[5:3]),
    .cmd_kernel_row(pass1_cmd_unit[10:8]),
    .cmd_kernel_col(pass1_cmd_unit[13:11]),
    .cmd_depth10   (pass1_cmd_unit[14]),
    .cmd_illegal   (pass1_cmd_unit[15]),
    .in_valid      (pass1_in_valid & pass1_clock_enable),
    .in_ready      (pass1_engine_in_ready),
    .in_data       (pass1_in_data),
    .out_valid     (pass1_engine_out_valid),
    .out_ready     (pass1_out_ready & pass1_clock_enable),
    .out_data      (pass1_out_data),
    .out_vector    (pass1_out_vector),
    .out_index     (pass1_out_index),
    .out_last      (pass1_out_last),
    .idle          (pass1_idle)
  );

  transpose_buffer u_transpose_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_unit          (open_unit),
    .alloc_valid        (region_alloc_valid),
    .alloc_slot         (region_alloc_slot),
    .alloc_unit         (region_alloc_unit),
    .alloc_ready        (region_alloc_ready),
    .out_valid          (pass1_out_valid),
    .out_ready          (pass1_out_ready),
    .out_data           (pass1_out_data),
    .out_vector         (pass1_out_vector),
    .out_index          (pass1_out_index),
    .out_last           (pass1_out_last),
    .reorder_alloc_valid(half_alloc_valid),
    .reorder_alloc_unit (half_alloc_unit),
    .reorder_alloc_ready(half_alloc_ready),
    .cmd_valid          (pass2_cmd_valid),
    .cmd_ready          (pass2_cmd_ready),
    .cmd_unit           (pass2_cmd_unit),
    .in_valid           (pass2_in_valid),
    .in_ready           (pass2_in_ready),
    .in_data            (pass2_in_data),
    .busy               (transpose_busy),
    .bist_sel           (bist_sel),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_inv           (bist_inv),
    .bist_mask_sel      (bist_mask_sel),
    .bist_compare       (bist_compare),
    .bist_exp_pattern   (bist_exp_pattern),
    .bist_exp_inv       (bist_exp_inv),
    .bist_exp_addr0     (bist_exp_addr0),
    .bist_exp_addr7     (bist_exp_addr7),
    .bist_fail          (bist_fail[11:4])
  );

  clock_gate u_pass2_clock_gate (
    .clk        (clk),
    .enable     (pass2_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (pass2_clk)
  );

  assign pass2_cmd_ready = pass2_engine_cmd_ready & pass2_clock_enable;
  assign pass2_in_ready = pass2_engine_in_ready & pass2_clock_enable;
  assign pass2_out_valid = pass2_engine_out_valid & pass2_clock_enable;

  txfm_engine #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_pass2 (
    .clk           (pass2_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cmd_valid     (pass2_cmd_valid & pass2_clock_enable),
    .cmd_ready     (pass2_engine_cmd_ready),
    .cmd_pass2     (1'b1),
    .cmd_codec     (pass2_cmd_unit[7:6]),
    .cmd_size_w    (pass2_cmd_unit[2:0]),
    .cmd_size_h    (pass2_cmd_unit[5:3]),
    .cmd_kernel_row(pass2_cmd_unit[10:8]),
    .cmd_kernel_col(pass2_cmd_unit[13:11]),
    .cmd_depth10   (pass2_cmd_unit[14]),
    .cmd_illegal   (pass2_cmd_unit[15]),
    .in_valid      (pass2_in_valid & pass2_clock_enable),
    .in_ready      (pass2_engine_in_ready),
    .in_data       (pass2_in_data),
    .out_valid     (pass2_engine_out_valid),
    .out_ready     (pass2_out_ready & pass2_clock_enable),
    .out_data      (pass2_out_data),
    .out_vector    (pass2_out_vector),
    .out_index     (pass2_out_index),
    .out_last      (pass2_out_last),
    .idle          (pass2_idle)
  );

  reorder_buffer u_reorder_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (half_alloc_valid),
    .alloc_unit      (half_alloc_unit),
    .alloc_ready     (half_alloc_ready),
    .out_valid       (pass2_out_valid),
    .out_ready       (pass2_out_ready),
    .out_data        (pass2_out_data),
    .out_vector      (pass2_out_vector),
    .out_index       (pass2_out_index),
    .out_last        (pass2_out_last),
    .head_valid      (head_valid),
    .head_unit       (head_unit),
    .head_complete   (head_complete),
    .head_rows       (head_rows),
    .read_request    (read_request),
    .read_row        (read_row),
    .read_group      (read_group),
    .read_grant      (read_grant),
    .read_beat       (read_beat),
    .drain_done      (drain_done),
    .busy            (reorder_busy),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_inv        (bist_inv),
    .bist_mask_sel   (bist_mask_sel),
    .bist_compare    (bist_compare),
    .bist_exp_pattern(bist_exp_pattern),
    .bist_exp_inv    (bist_exp_inv),
    .bist_exp_addr0  (bist_exp_addr0),
    .bist_fail       (bist_fail[15:12])
  );

  // output formatter
  clock_gate u_pack_clock_gate (
    .clk        (clk),
    .enable     (pack_clock_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  res_pack u_res_pack (
    .clk           (clk),
    .pack_clk      (pack_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clock_enable  (pack_clock_enable),
    .head_valid    (head_valid),
    .head_unit     (head_unit),
    .head_complete (head_complete),
    .head_rows     (head_rows),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_group    (read_group),
    .read_grant    (read_grant),
    .read_beat     (read_beat),
    .drain_done    (drain_done),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .event_unit_out(event_unit_out),
    .busy          (pack_busy)
  );

  // status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      datapath_busy <= 1'b0;
    end else begin
      datapath_busy <= unpack_busy | coef_busy | transpose_busy | reorder_busy | pack_busy | ~pass1_idle | ~pass2_idle;
    end
  end

endmodule
