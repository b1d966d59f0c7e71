module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctrl_bist_sel,
  input  logic        mbist_start,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [15:0] mbist_fail,
  output logic [31:0] mbist_cycles,
  output logic        clock_enable,
  output logic        bist_sel,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_inv,
  output logic        bist_mask_sel,
  output logic        bist_compare,
  output logic [1:0]  bist_exp_pattern,
  output logic        bist_exp_inv,
  output logic        bist_exp_addr0,
  output logic        bist_exp_addr7,
  input  logic [15:0] bist_fail
);

  localparam logic [1:0] PATTERN_SOLID = 2'd0;
  localparam logic [1:0] PATTERN_CHECKERBOARD = 2'd1;
  localparam logic [1:0] PATTERN_LANE = 2'd2;

  // march c- elements, then a gap and the lane element of the masked banks
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;
  localparam logic [2:0] ELEMENT_GAP = 3'd6;
  localparam logic [2:0] ELEMENT_LANE = 3'd7;

  logic        sequencing;
  logic        background_solid;
  logic [2:0]  element;
  logic [1:0]  step;
  logic        finish_compare;
  logic        finish_settle;
  logic        finish_capture;
  logic [15:0] cycle_count;
  logic [15:0] cycles_result;
  logic        start;
  logic [1:0]  last_step;
  logic        descending;
  logic [7:0]  final_address;
  logic        run_done;
  logic        next_background_solid;
  logic [2:0]  next_element;
  logic [1:0]  next_step;
  logic [7:0]  next_address;
  logic        next_write;
  logic        next_read;
  logic [1:0]  next_pattern;
  logic        next_inv;
  logic [1:0]  march_pattern;
  logic        result_clk;
  logic        cycles_clk;

  assign start = mbist_start & ~mbist_busy;
  assign clock_enable = mbist_start | mbist_busy;
  assign bist_sel = ctrl_bist_sel;
  assign mbist_cycles = {16'd0, cycles_result};

  // element bounds
  always_comb begin
    case (element)
      ELEMENT_W0: last_step = 2'd0;
      ELEMENT_R0: last_step = 2'd0;
      ELEMENT_GAP: last_step = 2'd0;
      ELEMENT_LANE: last_step = 2'd3;
      default: last_step = 2'd1;
    endcase
  end

  assign descending = (element == ELEMENT_DOWN_R0_W1) | (element == ELEMENT_DOWN_R1_W0);

  always_comb begin
    if (descending | (element == ELEMENT_GAP)) begin
      final_address = 8'd0;
    end else if (element == ELEMENT_LANE) begin
      final_address = 8'd127;
    end else begin
      final_address = 8'd255;
    end
  end

  assign run_done = (element == ELEMENT_LANE) & (step == last_step) & (bist_addr == final_address);

  // next operation
  always_comb begin
    next_background_solid = background_solid;
    next_element = element;
    next_step = step;
    next_address = bist_addr;
    if (step != last_step) begin
      next_step = step + 2'd1;
    end else begin
      next_step = 2'd0;
      if (bist_addr != final_address) begin
        if (descending) begin
          next_address = bist_addr - 8'd1;
        end else begin
          next_address = bist_addr + 8'd1;
        end
      end else if ((element == ELEMENT_R0) & ~background_solid) begin
        next_background_solid = 1'b1;
        next_element = ELEMENT_W0;
        next_address = 8'd0;
      end else begin
        next_element = element + 3'd1;
        if ((element == ELEMENT_UP_R1_W0) | (element == ELEMENT_DOWN_R0_W1)) begin
          next_address = 8'd255;
        end else begin
          next_address = 8'd0;
        end
      end
    end
  end

  assign march_pattern = next_background_solid ? PATTERN_SOLID : PATTERN_CHECKERBOARD;

  always_comb begin
    next_write = 1'b0;
    next_read = 1'b0;
    next_pattern = march_pattern;
    next_inv = 1'b0;
    case (next_element)
      ELEMENT_W0: begin
        next_write = 1'b1;
      end
      ELEMENT_UP_R0_W1, ELEMENT_DOWN_R0_W1: begin
        next_read = ~next_step[0];
        next_write = next_step[0];
        next_inv = next_step[0];
      end
      ELEMENT_UP_R1_W0, ELEMENT_DOWN_R1_W0: begin
        next_read = ~next_step[0];
        next_write = next_step[0];
        next_inv = ~next_step[0];
      end
      ELEMENT_R0: begin
        next_read = 1'b1;
      end
      ELEMENT_GAP: begin
        next_pattern = PATTERN_SOLID;
      end
      default: begin
        // ones then zeros through the lane mask, each read back
        next_read = next_step[0];
        next_write = ~next_step[0];
        next_inv = (next_step == 2'd0);
        next_pattern = (next_step == 2'd1) ? PATTERN_LANE : PATTERN_SOLID;
      end
    endcase
  end

  // sequencer and command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      background_solid <= 1'b0;
      element <= ELEMENT_W0;
      step <= 2'd0;
      bist_addr <= 8'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_pattern <= PATTERN_SOLID;
      bist_inv <= 1'b0;
    end else if (start) begin
      sequencing <= 1'b1;
      background_solid <= 1'b0;
      element <= ELEMENT_W0;
      step <= 2'd0;
      bist_addr <= 8'd0;
      bist_write <= 1'b1;
      bist_read <= 1'b0;
      bist_pattern <= PATTERN_CHECKERBOARD;
      bist_inv <= 1'b0;
    end else if (sequencing & run_done) begin
      sequencing <= 1'b0;
      bist_addr <= 8'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_pattern <= PATTERN_SOLID;
      bist_inv <= 1'b0;
    end else if (sequencing) begin
      background_solid <= next_background_solid;
      element <= next_element;
      step <= next_step;
      bist_addr <= next_address;
      bist_write <= next_write;
      bist_read <= next_read;
      bist_pattern <= next_pattern;
      bist_inv <= next_inv;
    end
  end

  // the single-port collars sit out every command and compare while the lane mask is selected,
  // so the gap keeps the last march compare out of it and the select holds through the final compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mask_sel <= 1'b0;
    end else if (start | finish_capture) begin
      bist_mask_sel <= 1'b0;
    end else if (sequencing & ~run_done) begin
      bist_mask_sel <= (next_element == ELEMENT_LANE);
    end
  end

  // expected word, one cycle after the read command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
      bist_exp_pattern <= PATTERN_SOLID;
      bist_exp_inv <= 1'b0;
      bist_exp_addr0 <= 1'b0;
      bist_exp_addr7 <= 1'b0;
    end else begin
      bist_compare <= bist_read;
      if (bist_read) begin
        bist_exp_pattern <= bist_pattern;
        bist_exp_inv <= bist_inv;
        bist_exp_addr0 <= bist_addr[0];
        bist_exp_addr7 <= bist_addr[7];
      end
    end
  end

  // run status and results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
      finish_compare <= 1'b0;
      finish_settle <= 1'b0;
      finish_capture <= 1'b0;
    end else begin
      bist_clear <= start;
      finish_compare <= sequencing & run_done;
      // the collars stage the bus, so the last compare lands a cycle later
      finish_settle <= finish_compare;
      finish_capture <= finish_settle;
    end
  end

  clock_gate u_result_clock_gate (
    .clk        (clk),
    .enable     (~rst_n | start | finish_capture),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (start) begin
      mbist_busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b1;
      mbist_fail <= bist_fail;
    end
  end

  clock_gate u_cycles_clock_gate (
    .clk        (clk),
    .enable     (~rst_n | (~start & finish_capture)),
    .test_enable(scan_en),
    .gated_clk  (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (!rst_n) begin
      cycles_result <= '0;
    end else begin
      cycles_result <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (start) begin
      cycle_count <= 16'd1;
    end else if (mbist_busy & ~finish_capture) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

endmodule
