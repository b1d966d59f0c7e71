module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_in_reset,
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic [31:0] response_read_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_RESPONSE = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       hreadyout_next;
  logic       hresp_next;
  logic       address_phase;
  logic       transfer_legal;
  logic       response_taken;

  // address phase decode
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_legal = (ahb_hsize == 3'b010) & ~core_in_reset;

  // second error cycle is an idle cycle with hresp still high
  always_comb begin
    state_next = state;
    hreadyout_next = ahb_hreadyout;
    hresp_next = ahb_hresp;
    case (state)
      STATE_IDLE: begin
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
        if (address_phase) begin
          hreadyout_next = 1'b0;
          if (transfer_legal) begin
            state_next = STATE_REQUEST;
          end else begin
            state_next = STATE_ERROR;
            hresp_next = 1'b1;
          end
        end
      end
      STATE_REQUEST: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR;
          hresp_next = 1'b1;
        end else if (request_ready) begin
          state_next = STATE_RESPONSE;
        end
      end
      STATE_RESPONSE: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR;
          hresp_next = 1'b1;
        end else if (response_valid) begin
          state_next = STATE_IDLE;
          hreadyout_next = 1'b1;
        end
      end
      STATE_ERROR: begin
        state_next = STATE_IDLE;
        hreadyout_next = 1'b1;
        hresp_next = 1'b1;
      end
    endcase
  end

  assign response_taken = (state == STATE_RESPONSE) & response_valid & ~core_in_reset;

  // protocol state and response. These flops and the address-phase capture below keep their hold
  // muxes rather than clock gates, since hresetn or the address-phase decode reaches their load
  // enables in the same cycle.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp <= hresp_next;
      if (response_taken) begin
        ahb_hrdata <= response_read_data;
      end
    end
  end

  // address phase capture
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_write <= 1'b0;
      request_address <= '0;
    end else if ((state == STATE_IDLE) & address_phase) begin
      request_write <= ahb_hwrite;
      request_address <= ahb_haddr;
    end
  end

  // write data is taken by the bridge in the data phase
  assign request_valid = (state == STATE_REQUEST) & hresetn;
  assign request_write_data = ahb_hwdata;

endmodule
