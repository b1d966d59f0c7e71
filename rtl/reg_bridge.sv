module reg_bridge (
  input  logic        hclk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_async,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        core_in_reset,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        response_valid,
  output logic [31:0] response_read_data,
  output logic        register_write,
  output logic [9:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  logic        core_reset_n_caught;
  logic        core_reset_n_host;
  logic        handshake_request;
  logic        handshake_acknowledge;
  logic        request_synced;
  logic        acknowledge_synced;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_write_data;
  logic        front_running_synced;
  logic        front_reset_seen;
  logic        armed;
  logic        access_pending;
  logic        request_taken;
  logic        access_start;
  logic        held_clk;
  logic        access_clk;
  logic        response_clk;

  // core reset seen from hclk
  reset_sync u_core_reset_sync (
    .clk        (hclk),
    .rst_n_async(rst_n_async),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n_caught)
  );

  sync_2ff u_core_reset_sync_2ff (
    .clk(hclk),
    .d  (core_reset_n_caught),
    .q  (core_reset_n_host)
  );

  assign core_in_reset = ~core_reset_n_host;

  // handshake synchronizers
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (handshake_request),
    .q  (request_synced)
  );

  sync_2ff u_front_reset_sync (
    .clk(clk),
    .d  (core_reset_n_host),
    .q  (front_running_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk(hclk),
    .d  (handshake_acknowledge),
    .q  (acknowledge_synced)
  );

  // front half
  assign request_ready = ~handshake_request & ~acknowledge_synced & ~core_in_reset;
  assign response_valid = handshake_request & acknowledge_synced & ~core_in_reset;

  // a fabric reset never reaches these flops, so a handshake it cuts off still drains.
  // They clear on the core reset as seen in hclk, which therefore opens their gate.
  assign request_taken = request_valid & request_ready;

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      handshake_request <= 1'b0;
    end else if (request_taken) begin
      handshake_request <= 1'b1;
    end else if (response_valid) begin
      handshake_request <= 1'b0;
    end
  end

  clock_gate u_held_clock_gate (
    .clk        (hclk),
    .enable     (core_in_reset | request_taken),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (core_in_reset) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_write_data <= '0;
    end else begin
      held_write <= request_write;
      held_address <= request_address;
      held_write_data <= request_write_data;
    end
  end

  // core half
  // serve requests only once the front half has been through the same reset and dropped its
  // request, so that an access is never performed twice nor after its transfer got ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_reset_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (!front_running_synced) begin
        front_reset_seen <= 1'b1;
      end
      if (front_reset_seen & ~request_synced) begin
        armed <= 1'b1;
      end
    end
  end

  assign access_start = armed & request_synced & ~handshake_acknowledge & ~access_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      register_write <= 1'b0;
    end else if (access_start) begin
      access_pending <= 1'b1;
      register_write <= held_write;
    end else begin
      access_pending <= 1'b0;
      register_write <= 1'b0;
    end
  end

  clock_gate u_access_clock_gate (
    .clk        (clk),
    .enable     (~rst_n | access_start),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      register_address <= '0;
      register_write_data <= '0;
    end else begin
      register_address <= held_address;
      register_write_data <= held_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_acknowledge <= 1'b0;
    end else if (access_pending) begin
      handshake_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      handshake_acknowledge <= 1'b0;
    end
  end

  clock_gate u_response_clock_gate (
    .clk        (clk),
    .enable     (~rst_n | access_pending),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_read_data <= '0;
    end else begin
      response_read_data <= register_read_data;
    end
  end

endmodule
