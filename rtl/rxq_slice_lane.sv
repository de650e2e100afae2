// Slice lane register

module rxq_slice_lane
  import rxq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        pop_send,
  input  logic [QUEUES_PER_SLICE-1:0]                 pop_pick,
  input  logic [QUEUES_PER_SLICE-1:0][DESC_WIDTH-1:0] head_data,
  input  logic                                        steal_send,
  input  logic [DESC_WIDTH-1:0]                       buffer_data,
  input  logic [CORE_WIDTH-1:0]                       buffer_thief,
  input  logic                                        direct_send,
  input  logic [DESC_WIDTH-1:0]                       direct_data,
  input  logic [CORE_WIDTH-1:0]                       grant_thief,
  output logic                                        lane_valid,
  output logic [CORE_WIDTH-1:0]                       lane_core,
  output logic                                        lane_stolen,
  output logic [DESC_WIDTH-1:0]                       lane_data
);

  localparam int QUEUES = QUEUES_PER_SLICE;

  logic                   lane_clk;
  logic                   lane_enable;
  logic                   lane_send;
  logic [DESC_WIDTH-1:0]  pop_data;
  logic [LOCAL_WIDTH-1:0] pop_queue;
  logic [DESC_WIDTH-1:0]  next_data;
  logic [CORE_WIDTH-1:0]  next_core;

  // select the popped head
  always_comb begin
    pop_data  = '0;
    pop_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pop_data  = pop_data | ({DESC_WIDTH{pop_pick[q]}} & head_data[q]);
      pop_queue = pop_queue | ({LOCAL_WIDTH{pop_pick[q]}} & LOCAL_WIDTH'(q));
    end
  end

  // choose the descriptor for the lane
  assign lane_send = pop_send | steal_send | direct_send;

  always_comb begin
    if (pop_send) begin
      next_data = pop_data;
      next_core = {{(CORE_WIDTH - LOCAL_WIDTH){1'b0}}, pop_queue};
    end else if (steal_send) begin
      next_data = buffer_data;
      next_core = buffer_thief;
    end else begin
      next_data = direct_data;
      next_core = grant_thief;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= lane_send;
    end
  end

  // load the lane only when it sends
  assign lane_enable = lane_send | ~rst_n;

  rxq_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_core   <= '0;
      lane_stolen <= 1'b0;
      lane_data   <= '0;
    end else begin
      lane_core   <= next_core;
      lane_stolen <= ~pop_send;
      lane_data   <= next_data;
    end
  end

endmodule
