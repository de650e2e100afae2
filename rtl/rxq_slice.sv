// Queue slice

module rxq_slice
  import rxq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enq_wake,
  input  logic                                  enq_valid,
  input  logic [LOCAL_WIDTH-1:0]                enq_queue,
  input  logic [DESC_WIDTH-1:0]                 enq_data,
  output logic [QUEUES_PER_SLICE-1:0]           enq_space,
  input  logic [QUEUES_PER_SLICE-1:0]           pop,
  input  logic [QUEUES_PER_SLICE-1:0]           home_credit,
  input  logic                                  grant_wake,
  input  logic                                  grant_valid,
  input  logic [LOCAL_WIDTH-1:0]                grant_queue,
  input  logic [CORE_WIDTH-1:0]                 grant_thief,
  output logic                                  result_valid,
  output logic                                  result_hit,
  output logic [STEAL_COUNT_WIDTH-1:0]          result_count,
  output logic                                  steal_room,
  output logic [QUEUES_PER_SLICE*OCC_WIDTH-1:0] occupancy,
  output logic                                  busy,
  output logic                                  lane_valid,
  output logic [CORE_WIDTH-1:0]                 lane_core,    // home: local queue, [4:3] = 0 (the allocator adds the slice); stolen: grant_thief
  output logic                                  lane_stolen,
  output logic [DESC_WIDTH-1:0]                 lane_data,
  input  logic                                  scan_en,
  // Chains are stitched after the floorplan, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]               scan_out
);

  localparam int QUEUES = QUEUES_PER_SLICE;
  localparam int PAIRS  = QUEUES_PER_SLICE / 2;

  // clocks and reset
  logic                                          clk_gated;
  logic                                          reset_n;
  logic                                          enq_clk;
  logic                                          enq_enable;
  logic                                          work;

  // captured inputs
  logic [QUEUES-1:0]                             pop_capture;
  logic [QUEUES-1:0]                             credit_capture;
  logic                                          enq_wake_capture;
  logic                                          enq_valid_q;
  logic [LOCAL_WIDTH-1:0]                        enq_queue_q;
  logic [DESC_WIDTH-1:0]                         enq_data_q;
  logic [QUEUES-1:0]                             enq_accept;

  // queue heads
  logic [QUEUES-1:0]                             append_valid;
  logic [QUEUES-1:0][DESC_WIDTH-1:0]             append_data;
  logic [QUEUES-1:0]                             head_valid;
  logic [QUEUES-1:0][DESC_WIDTH-1:0]             head_data;
  logic [QUEUES-1:0]                             flops_full;
  logic [QUEUES-1:0]                             flops_nearly_full;
  logic [QUEUES-1:0][MAX_STEAL-1:0][DESC_WIDTH-1:0] steal_data;
  logic [QUEUES-1:0][MAX_STEAL:0]                take_count;
  logic [QUEUES-1:0][MAX_STEAL:1]                steal_take;
  logic [QUEUES-1:0]                             sram_nearly_full;
  logic [PAIRS-1:0]                              refill_active;
  logic [QUEUES-1:0]                             holds;

  // grant and lane
  logic                                          grant_accept;
  logic [QUEUES-1:0]                             grant_hit;
  logic [QUEUES-1:0]                             pop_pick;
  logic [QUEUES-1:0]                             pop_take;
  logic                                          pop_send;
  logic                                          steal_send;
  logic                                          steal_ready;
  logic                                          request_any;
  logic                                          pending_any;
  logic                                          direct_send;
  logic [DESC_WIDTH-1:0]                         direct_data;
  logic [DESC_WIDTH-1:0]                         buffer_data;
  logic [CORE_WIDTH-1:0]                         buffer_thief;

  // gate the slice clock
  rxq_slice_wake u_wake (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pop              (pop),
    .home_credit      (home_credit),
    .enq_wake         (enq_wake),
    .grant_wake       (grant_wake),
    .work             (work),
    .clk_gated        (clk_gated),
    .reset_n          (reset_n),
    .pop_capture      (pop_capture),
    .credit_capture   (credit_capture),
    .enq_wake_capture (enq_wake_capture)
  );

  // capture the enqueue
  always_ff @(posedge clk_gated) begin
    if (!reset_n) begin
      enq_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_valid;
    end
  end

  assign enq_enable = enq_wake_capture | ~reset_n;

  rxq_clock_gate u_enq_gate (
    .clk_in      (clk_gated),
    .enable      (enq_enable),
    .test_enable (scan_en),
    .clk_out     (enq_clk)
  );

  // Queue and data are qualified by enq_valid_q, so they take no reset.
  always_ff @(posedge enq_clk) begin
    enq_queue_q <= enq_queue;
    enq_data_q  <= enq_data;
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      enq_accept[q] = enq_valid_q & (enq_queue_q == LOCAL_WIDTH'(q));
    end
  end

  // The grant is resolved in this cycle and is the only input that reaches
  // logic before a register. A grant into a busy steal buffer misses.
  assign grant_accept = grant_valid & ~steal_ready;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      grant_hit[q] = grant_accept & (grant_queue == LOCAL_WIDTH'(q));
    end
  end

  // SRAM parts, two queues per macro
  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    rxq_queue_pair u_pair (
      .clk               (clk_gated),
      .rst_n             (reset_n),
      .enq_valid         (enq_valid_q & (enq_queue_q[LOCAL_WIDTH-1:1] == (LOCAL_WIDTH - 1)'(m))),
      .enq_select        (enq_queue_q[0]),
      .enq_data          (enq_data_q),
      .flops_full        (flops_full[2*m+1:2*m]),
      .flops_nearly_full (flops_nearly_full[2*m+1:2*m]),
      .append_valid      (append_valid[2*m+1:2*m]),
      .append_data       (append_data[2*m+1:2*m]),
      .sram_nearly_full  (sram_nearly_full[2*m+1:2*m]),
      .refill_active     (refill_active[m])
    );
  end

  // queue heads and counts
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    rxq_queue_head u_head (
      .clk               (clk_gated),
      .rst_n             (reset_n),
      .scan_en           (scan_en),
      .append_valid      (append_valid[q]),
      .append_data       (append_data[q]),
      .pop_pick          (pop_pick[q]),
      .pop_take          (pop_take[q]),
      .grant_hit         (grant_hit[q]),
      .head_valid        (head_valid[q]),
      .head_data         (head_data[q]),
      .flops_full        (flops_full[q]),
      .flops_nearly_full (flops_nearly_full[q]),
      .steal_data        (steal_data[q]),
      .take_count        (take_count[q])
    );

    rxq_queue_occupancy u_occupancy (
      .clk              (clk_gated),
      .rst_n            (reset_n),
      .enq_accept       (enq_accept[q]),
      .pop_take         (pop_take[q]),
      .take_count       (take_count[q]),
      .sram_nearly_full (sram_nearly_full[q]),
      .occupancy        (occupancy[OCC_WIDTH*q+:OCC_WIDTH]),
      .space            (enq_space[q]),
      .holds            (holds[q])
    );

    assign steal_take[q] = take_count[q][MAX_STEAL:1];
  end

  // pick pops and steals for the lane
  rxq_slice_arbiter u_arbiter (
    .clk            (clk_gated),
    .rst_n          (reset_n),
    .pop_capture    (pop_capture),
    .credit_capture (credit_capture),
    .head_valid     (head_valid),
    .steal_ready    (steal_ready),
    .pop_pick       (pop_pick),
    .pop_take       (pop_take),
    .pop_send       (pop_send),
    .steal_send     (steal_send),
    .request_any    (request_any),
    .pending_any    (pending_any)
  );

  rxq_slice_steal u_steal (
    .clk          (clk_gated),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_hit    (grant_hit),
    .grant_thief  (grant_thief),
    .steal_data   (steal_data),
    .take_count   (steal_take),
    .pop_send     (pop_send),
    .steal_send   (steal_send),
    .steal_ready  (steal_ready),
    .steal_room   (steal_room),
    .direct_send  (direct_send),
    .direct_data  (direct_data),
    .buffer_data  (buffer_data),
    .buffer_thief (buffer_thief),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_count (result_count)
  );

  rxq_slice_lane u_lane (
    .clk          (clk_gated),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pop_send     (pop_send),
    .pop_pick     (pop_pick),
    .head_data    (head_data),
    .steal_send   (steal_send),
    .buffer_data  (buffer_data),
    .buffer_thief (buffer_thief),
    .direct_send  (direct_send),
    .direct_data  (direct_data),
    .grant_thief  (grant_thief),
    .lane_valid   (lane_valid),
    .lane_core    (lane_core),
    .lane_stolen  (lane_stolen),
    .lane_data    (lane_data)
  );

  // keep the clock running while work is held
  assign work = lane_valid | result_valid | enq_valid_q | steal_ready | request_any | (refill_active != '0);

  // report work held
  always_ff @(posedge clk_gated) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= lane_valid | result_valid | enq_valid_q | steal_ready | pending_any | (holds != '0);
    end
  end

  assign scan_out = '0;

endmodule
