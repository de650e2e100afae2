// Branch clock gates of the top

module rxq_clock_root
  import rxq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // slice arrivals and held work
  input  logic [NUM_SLICES-1:0] enq_wake,
  input  logic [NUM_CORES-1:0]  pop,
  input  logic [NUM_CORES-1:0]  home_credit,
  input  logic [NUM_SLICES-1:0] grant_wake,
  input  logic [NUM_SLICES-1:0] busy,
  output logic [NUM_SLICES-1:0] slice_clk,

  // register bank events
  input  logic                  crossing_req,
  input  logic                  crossing_ack,
  input  logic                  steal_hit_valid,
  input  logic [NUM_CORES-1:0]  pop_drop,
  output logic                  bank_clk
);

  logic                  reset_seen_n;
  logic                  reset_open;
  logic [NUM_SLICES-1:0] arrival;
  logic [NUM_SLICES-1:0] arrival_delayed;
  logic [NUM_SLICES-1:0] arrival_delayed_twice;
  logic [NUM_SLICES-1:0] slice_enable;
  logic                  request_seen;
  logic                  hit_seen;
  logic                  bank_enable;

  // Hold every branch open through the reset and for one edge after it,
  // so that the reset register of each slice sees the release.
  always_ff @(posedge clk) begin
    reset_seen_n <= rst_n;
  end

  assign reset_open = ~rst_n | ~reset_seen_n;

  // gather the arrivals of each slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_arrival
    assign arrival[s] = enq_wake[s]
                      | (|pop[QUEUES_PER_SLICE*s +: QUEUES_PER_SLICE])
                      | (|home_credit[QUEUES_PER_SLICE*s +: QUEUES_PER_SLICE])
                      | grant_wake[s];
  end

  // An arrival is captured in the slice on the next edge and keeps the
  // slice's own root gate open two edges later, when busy does not show it
  // yet, so the branch stays open for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_delayed       <= '0;
      arrival_delayed_twice <= '0;
    end else begin
      arrival_delayed       <= arrival;
      arrival_delayed_twice <= arrival_delayed;
    end
  end

  // gate each slice branch
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign slice_enable[s] = arrival[s]
                           | arrival_delayed[s]
                           | arrival_delayed_twice[s]
                           | busy[s]
                           | reset_open;

    rxq_clock_gate u_slice_gate (
      .clk_in      (clk),
      .enable      (slice_enable[s]),
      .test_enable (scan_en),
      .clk_out     (slice_clk[s])
    );
  end

  // The registers synchronise the ring's request behind this gate, so a
  // copy synchronised here opens it, and the acknowledge keeps it open
  // until their own copy has seen the request fall.
  rxq_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (crossing_req),
    .q   (request_seen)
  );

  // count a steal hit on the edge after it is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_seen <= 1'b0;
    end else begin
      hit_seen <= steal_hit_valid;
    end
  end

  // gate the register banks
  assign bank_enable = request_seen
                     | crossing_ack
                     | steal_hit_valid
                     | hit_seen
                     | (|pop_drop)
                     | reset_open;

  rxq_clock_gate u_bank_gate (
    .clk_in      (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .clk_out     (bank_clk)
  );

endmodule
