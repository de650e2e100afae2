// Pop and steal capture

module rxq_alloc_request
  import rxq_pkg::*;
(
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset,
  input  logic [NUM_CORES-1:0] core_pop,
  input  logic [NUM_CORES-1:0] core_steal,
  input  logic [NUM_CORES-1:0] home_transfer,
  input  logic [NUM_CORES-1:0] home_credit,
  output logic [NUM_CORES-1:0] pop,
  output logic [NUM_CORES-1:0] pop_drop,
  output logic [NUM_CORES-1:0] steal_request
);

  logic [POP_COUNT_WIDTH-1:0] counted [NUM_CORES];
  logic [POP_COUNT_WIDTH-1:0] outstanding [NUM_CORES];
  logic [NUM_CORES-1:0]       at_limit;
  logic [NUM_CORES-1:0]       accept;

  // Admit pops below the limit
  // The counter lags the input flop by one cycle, so the pop held there is added here.
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_limit
    assign outstanding[core] = counted[core] - POP_COUNT_WIDTH'(home_credit[core]);
    assign at_limit[core] = (outstanding[core] == POP_COUNT_WIDTH'(MAX_POPS))
                          | ((outstanding[core] == POP_COUNT_WIDTH'(MAX_POPS - 1)) & pop[core]);
    assign accept[core]   = core_pop[core] & (home_transfer[core] | ~at_limit[core]);
  end

  // Capture requests
  always_ff @(posedge clk) begin
    if (reset) begin
      pop           <= '0;
      pop_drop      <= '0;
      steal_request <= '0;
    end
    else begin
      pop           <= accept;
      pop_drop      <= core_pop & ~accept;
      steal_request <= core_steal;
    end
  end

  // Count outstanding pops
  // The count takes each home transfer a cycle late, from the registered credit, so that the
  // late ready stays out of its adder. The credit is taken off above until then. The sum never
  // passes MAX_POPS, because a pop is admitted only below the limit or beside a transfer.
  always_ff @(posedge gated_clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (reset) begin
        counted[core] <= '0;
      end
      else begin
        counted[core] <= counted[core] + POP_COUNT_WIDTH'(pop[core]) - POP_COUNT_WIDTH'(home_credit[core]);
      end
    end
  end

endmodule
