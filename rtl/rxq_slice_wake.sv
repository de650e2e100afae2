// Slice root clock gate

module rxq_slice_wake
  import rxq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [QUEUES_PER_SLICE-1:0] pop,
  input  logic [QUEUES_PER_SLICE-1:0] home_credit,
  input  logic                        enq_wake,
  input  logic                        grant_wake,
  input  logic                        work,
  output logic                        clk_gated,
  output logic                        reset_n,
  output logic [QUEUES_PER_SLICE-1:0] pop_capture,
  output logic [QUEUES_PER_SLICE-1:0] credit_capture,
  output logic                        enq_wake_capture
);

  logic grant_wake_capture;
  logic work_held;
  logic events;
  logic root_enable;

  // register the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // capture requests on the free-running clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_capture        <= '0;
      credit_capture     <= '0;
      enq_wake_capture   <= 1'b0;
      grant_wake_capture <= 1'b0;
    end else begin
      pop_capture        <= pop;
      credit_capture     <= home_credit;
      enq_wake_capture   <= enq_wake;
      grant_wake_capture <= grant_wake;
    end
  end

  assign events = (pop_capture != '0) | (credit_capture != '0) | enq_wake_capture | grant_wake_capture;

  // An event counts as work for one more cycle, because the state it
  // changes is seen by the gated logic only after that edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_held <= 1'b0;
    end else begin
      work_held <= work | events;
    end
  end

  // gate the slice clock
  assign root_enable = work_held | events | ~reset_n;

  rxq_clock_gate u_root_gate (
    .clk_in      (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .clk_out     (clk_gated)
  );

endmodule
