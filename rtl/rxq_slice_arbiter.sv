// Slice lane arbiter

module rxq_slice_arbiter
  import rxq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [QUEUES_PER_SLICE-1:0] pop_capture,
  input  logic [QUEUES_PER_SLICE-1:0] credit_capture,
  input  logic [QUEUES_PER_SLICE-1:0] head_valid,
  input  logic                        steal_ready,
  output logic [QUEUES_PER_SLICE-1:0] pop_pick,
  output logic [QUEUES_PER_SLICE-1:0] pop_take,
  output logic                        pop_send,
  output logic                        steal_send,
  output logic                        request_any,
  output logic                        pending_any
);

  localparam int QUEUES = QUEUES_PER_SLICE;
  localparam int CREDIT_WIDTH = 3;

  // pending pops and home credits
  logic [QUEUES-1:0][POP_COUNT_WIDTH-1:0] pending;
  logic [QUEUES-1:0][CREDIT_WIDTH-1:0]    credit;
  logic [QUEUES-1:0]                      pop_waiting;
  logic [QUEUES-1:0]                      credit_ready;
  logic [QUEUES-1:1]                      rotate_mask;
  logic                                   steal_turn;

  logic [QUEUES-1:0][POP_COUNT_WIDTH-1:0] next_pending;
  logic [QUEUES-1:0][CREDIT_WIDTH-1:0]    next_credit;
  logic [QUEUES-1:0]                      request;
  logic [QUEUES-1:0]                      masked;
  logic [QUEUES-1:0]                      candidates;
  logic [QUEUES-1:0]                      lower;
  logic                                   lower_seen;
  logic [QUEUES-1:0]                      pick;
  logic [QUEUES-1:1]                      above_pick;
  logic                                   pick_seen;

  // Registered nonzero flags keep the count compares out of the pop path.
  assign request = (pop_waiting | pop_capture) & head_valid & credit_ready;

  // pick round robin from the queue after the last one served
  assign masked     = request & {rotate_mask, 1'b0};
  assign candidates = (masked != '0) ? masked : request;

  always_comb begin
    lower_seen = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      lower[q]   = lower_seen;
      lower_seen = lower_seen | candidates[q];
    end
  end

  assign pick = candidates & ~lower;

  always_comb begin
    pick_seen = 1'b0;
    for (int q = 1; q < QUEUES; q++) begin
      pick_seen     = pick_seen | pick[q-1];
      above_pick[q] = pick_seen;
    end
  end

  // alternate between pops and the steal buffer
  assign request_any = (request != '0);
  assign steal_send  = steal_ready & (~request_any | steal_turn);
  assign pop_send    = request_any & ~steal_send;
  assign pop_pick    = pick;
  assign pop_take    = pick & {QUEUES{pop_send}};

  // count pops and credits
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      next_pending[q] = pending[q];
      if (pop_capture[q] && !pop_take[q]) begin
        next_pending[q] = pending[q] + 1'b1;
      end else if (!pop_capture[q] && pop_take[q]) begin
        next_pending[q] = pending[q] - 1'b1;
      end
      next_credit[q] = credit[q];
      if (credit_capture[q] && !pop_take[q]) begin
        next_credit[q] = credit[q] + 1'b1;
      end else if (!credit_capture[q] && pop_take[q]) begin
        next_credit[q] = credit[q] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      credit       <= {QUEUES{CREDIT_WIDTH'(HOME_DEPTH)}};
      pop_waiting  <= '0;
      credit_ready <= '1;
      rotate_mask  <= '0;
      steal_turn   <= 1'b0;
    end else begin
      pending <= next_pending;
      credit  <= next_credit;
      for (int q = 0; q < QUEUES; q++) begin
        pop_waiting[q]  <= (next_pending[q] != '0);
        credit_ready[q] <= (next_credit[q] != '0);
      end
      if (pop_send) begin
        rotate_mask <= above_pick;
      end
      if (steal_ready && request_any) begin
        steal_turn <= ~steal_turn;
      end
    end
  end

  assign pending_any = (pop_waiting != '0);

endmodule
