// Register ring node

module rxq_ring_node
  import rxq_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ready_allow,
  input  logic                  scan_en,
  input  logic [5:0]            ring_node_id,

  // upstream link
  input  logic                  ring_in_valid,
  input  logic [FLIT_WIDTH-1:0] ring_in_data,
  output logic                  ring_in_ready,

  // downstream link
  output logic                  ring_out_valid,
  output logic [FLIT_WIDTH-1:0] ring_out_data,
  input  logic                  ring_out_ready,

  // core-domain reset, from its own domain
  input  logic                  core_rst_n,

  // crossing to the registers
  output logic                  crossing_req,
  output logic                  crossing_write,
  output logic [11:0]           crossing_address,
  output logic [31:0]           crossing_write_data,
  input  logic                  crossing_ack,
  input  logic [1:0]            crossing_status,
  input  logic [31:0]           crossing_read_data
);

  localparam int ADDRESS_WIDTH = 12;
  localparam int DATA_WIDTH = 32;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  logic                     ack_synced;
  logic                     core_rst_synced_n;
  logic                     core_in_reset;

  logic                     in_ready_q;
  logic                     in_take;
  logic                     in_served;
  logic                     in_pass;
  logic                     in_to_request;
  logic                     in_to_skid;

  logic                     skid_valid;
  logic                     skid_valid_next;
  logic [FLIT_WIDTH-1:0]    skid_data;
  logic                     skid_served;
  logic                     skid_pass;
  logic                     skid_to_request;
  logic                     skid_clk;

  logic                     out_valid;
  logic [FLIT_WIDTH-1:0]    out_data;
  logic [FLIT_WIDTH-1:0]    out_data_next;
  logic                     out_free;
  logic                     out_load;
  logic                     out_clk;
  logic                     pass_free;

  logic                     request_valid;
  logic                     request_load;
  logic [1:0]               request_source_op;
  logic [1:0]               request_source_tag;
  logic [43:0]              request_source_body;
  logic                     request_write;
  logic [1:0]               request_tag;
  logic [ADDRESS_WIDTH-1:0] request_address;
  logic [DATA_WIDTH-1:0]    request_write_data;
  logic                     request_clk;

  logic                     crossing_req_q;
  logic                     ack_wait_low;
  logic                     serve_pending;
  logic                     start;
  logic                     abort_now;
  logic                     finish;

  logic                     response_valid;
  logic                     send_response;
  logic                     reply_load;
  logic [1:0]               reply_status;
  logic [DATA_WIDTH-1:0]    reply_data;
  logic [1:0]               response_status;
  logic [DATA_WIDTH-1:0]    response_data;
  logic [FLIT_WIDTH-1:0]    response_flit;
  logic                     reply_clk;

  // synchronise the acknowledge and the core reset
  rxq_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (crossing_ack),
    .q   (ack_synced)
  );

  rxq_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_synced_n)
  );

  assign core_in_reset = ~core_rst_synced_n;

  // classify the flits
  function automatic logic is_served(input logic [1:0] op, input logic [5:0] node, input logic [5:0] node_id);
    is_served = ((op == OP_READ) || (op == OP_WRITE)) && (node == node_id);
  endfunction

  assign in_served = is_served(ring_in_data[55:54], ring_in_data[49:44], ring_node_id);
  assign skid_served = is_served(skid_data[55:54], skid_data[49:44], ring_node_id);

  // A flit is taken only while the skid register is empty, so it always
  // has a place even when it can move on neither way.
  assign ring_in_ready = in_ready_q & ready_allow;
  assign in_take = ring_in_valid & ring_in_ready;

  // give the response priority at the output
  assign out_free = ~out_valid | ring_out_ready;
  assign send_response = response_valid & out_free;
  assign pass_free = out_free & ~response_valid;

  // route the skid flit, then the arriving one
  assign skid_pass = skid_valid & ~skid_served & pass_free;
  assign skid_to_request = skid_valid & skid_served & ~request_valid;
  assign in_pass = in_take & ~skid_valid & ~in_served & pass_free;
  assign in_to_request = in_take & ~skid_valid & in_served & ~request_valid;
  assign in_to_skid = in_take & ~in_pass & ~in_to_request;

  // hold a flit that cannot move on
  assign skid_valid_next = (skid_valid & ~skid_pass & ~skid_to_request) | in_to_skid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  rxq_clock_gate u_gate_skid (
    .clk_in      (ring_clk),
    .enable      (in_to_skid | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ring_in_data;
  end

  // The ready flop follows the reset synchroniser rather than the logic
  // reset, so it rises on the edge that releases the logic.
  always_ff @(posedge ring_clk) begin
    in_ready_q <= ready_allow & ~skid_valid_next;
  end

  // register the output
  assign response_flit = {OP_RESPONSE, response_status, request_tag, ring_node_id, request_address, response_data};
  assign out_load = send_response | skid_pass | in_pass;

  always_comb begin
    if (send_response) begin
      out_data_next = response_flit;
    end else if (skid_pass) begin
      out_data_next = skid_data;
    end else begin
      out_data_next = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~ring_out_ready);
    end
  end

  rxq_clock_gate u_gate_out (
    .clk_in      (ring_clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= out_data_next;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // hold the served request
  assign request_load = skid_to_request | in_to_request;
  assign request_source_op = skid_to_request ? skid_data[55:54] : ring_in_data[55:54];
  assign request_source_tag = skid_to_request ? skid_data[51:50] : ring_in_data[51:50];
  assign request_source_body = skid_to_request ? skid_data[43:0] : ring_in_data[43:0];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_load | (request_valid & ~send_response);
    end
  end

  // Keep the request bank out of the ring reset, because the core side may
  // be sampling it as held data when the reset arrives.
  rxq_clock_gate u_gate_request (
    .clk_in      (ring_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .clk_out     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= request_source_op == OP_WRITE;
    request_tag <= request_source_tag;
    request_address <= request_source_body[43:32];
    request_write_data <= request_source_body[31:0];
  end

  assign crossing_write = request_write;
  assign crossing_address = request_address;
  assign crossing_write_data = request_write_data;

  // run the four-phase handshake
  assign serve_pending = request_valid & ~response_valid & ~crossing_req_q;
  assign abort_now = serve_pending & core_in_reset;
  assign start = serve_pending & ~core_in_reset & ~ack_wait_low;
  assign finish = crossing_req_q & (ack_synced | core_in_reset);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      crossing_req_q <= 1'b0;
    end else begin
      crossing_req_q <= start | (crossing_req_q & ~finish);
    end
  end

  assign crossing_req = crossing_req_q;

  // A new request waits until the last acknowledge has been seen low,
  // also after a ring reset that abandoned a crossing.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ack_wait_low <= 1'b1;
    end else begin
      ack_wait_low <= finish | (ack_wait_low & ack_synced);
    end
  end

  // build the reply
  assign reply_load = abort_now | finish;

  always_comb begin
    if (core_in_reset) begin
      reply_status = STATUS_IN_RESET;
      reply_data = '0;
    end else begin
      reply_status = crossing_status;
      reply_data = (crossing_status == STATUS_DONE) ? crossing_read_data : '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= reply_load | (response_valid & ~send_response);
    end
  end

  rxq_clock_gate u_gate_reply (
    .clk_in      (ring_clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .clk_out     (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    response_status <= reply_status;
    response_data <= reply_data;
  end

endmodule
