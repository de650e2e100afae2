// Queue occupancy counter

module rxq_queue_occupancy
  import rxq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enq_accept,
  input  logic                 pop_take,
  input  logic [MAX_STEAL:0]   take_count,
  input  logic                 sram_nearly_full,
  output logic [OCC_WIDTH-1:0] occupancy,
  output logic                 space,
  output logic                 holds
);

  localparam int CANDIDATES = MAX_STEAL + 3;

  logic [CANDIDATES-1:0][OCC_WIDTH-1:0] candidate;
  logic [MAX_STEAL:0][OCC_WIDTH-1:0]    step;
  logic [OCC_WIDTH-1:0]                 next_occupancy;
  logic                                 grow;
  logic                                 hold;

  // precompute every count from +1 to -(MAX_STEAL + 1)
  always_comb begin
    for (int d = 0; d < CANDIDATES; d++) begin
      candidate[d] = occupancy + OCC_WIDTH'(1) - OCC_WIDTH'(d);
    end
  end

  // apply enqueue and pop
  assign grow = enq_accept & ~pop_take;
  assign hold = enq_accept ~^ pop_take;

  always_comb begin
    for (int n = 0; n <= MAX_STEAL; n++) begin
      if (grow) begin
        step[n] = candidate[n];
      end else if (hold) begin
        step[n] = candidate[n+1];
      end else begin
        step[n] = candidate[n+2];
      end
    end
  end

  // apply the grant last
  always_comb begin
    next_occupancy = '0;
    for (int n = 0; n <= MAX_STEAL; n++) begin
      next_occupancy = next_occupancy | ({OCC_WIDTH{take_count[n]}} & step[n]);
    end
  end

  // Grants can empty the flops faster than the shared read port refills
  // them, so the SRAM part can fill below the occupancy limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      space     <= 1'b1;
    end else begin
      occupancy <= next_occupancy;
      space     <= (next_occupancy < OCC_WIDTH'(QUEUE_DEPTH)) & ~sram_nearly_full;
    end
  end

  assign holds = (occupancy != '0);

endmodule
