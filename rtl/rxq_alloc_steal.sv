// Steal tracking

module rxq_alloc_steal
  import rxq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [NUM_CORES-1:0]                    steal_request,
  input  logic [NUM_CORES-1:0]                    stolen_held,
  input  logic [NUM_CORES-1:0]                    stolen_transfer,
  input  logic                                    pick_valid,
  input  logic [NUM_CORES-1:0]                    pick,
  input  logic                                    release_valid,
  input  logic [CORE_WIDTH-1:0]                   release_thief,
  input  logic                                    result_pending,
  input  logic [CORE_WIDTH-1:0]                   result_thief,
  input  logic [NUM_SLICES-1:0]                   result_valid,
  input  logic [NUM_SLICES-1:0]                   result_hit,
  input  logic [NUM_SLICES*STEAL_COUNT_WIDTH-1:0] result_count,
  output logic [NUM_CORES-1:0]                    waiting,
  output logic                                    steal_hit_valid,
  output logic [CORE_WIDTH-1:0]                   steal_hit_core,
  output logic [STEAL_COUNT_WIDTH-1:0]            steal_hit_count
);

  logic [NUM_CORES-1:0]         in_flight;
  logic [STEAL_COUNT_WIDTH-1:0] remaining [NUM_CORES];
  logic [STEAL_COUNT_WIDTH:0]   thief_next [NUM_CORES];
  logic                         hit;
  logic [STEAL_COUNT_WIDTH-1:0] count;

  // Find waiting thieves
  assign waiting = steal_request & ~in_flight & ~stolen_held;

  // Collect the result of the previous grant
  always_comb begin
    hit   = 1'b0;
    count = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      hit   = hit | (result_valid[slice] & result_hit[slice]);
      count = count | ({STEAL_COUNT_WIDTH{result_valid[slice] & result_hit[slice]}}
                       & result_count[STEAL_COUNT_WIDTH*slice +: STEAL_COUNT_WIDTH]);
    end
  end

  // Track each steal from pick to last transfer
  // Each thief's next state is built without and with a stolen transfer, and kept apart, so
  // that the late ready behind the transfer only selects between them.
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_thief
    (* keep *) logic [STEAL_COUNT_WIDTH:0] idle_state;
    (* keep *) logic [STEAL_COUNT_WIDTH:0] taken_state;

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
      logic                         flying;
      logic [STEAL_COUNT_WIDTH-1:0] left;

      always_comb begin
        flying = in_flight[core];
        left   = remaining[core];
        if (pick_valid & pick[core]) begin
          flying = 1'b1;
          left   = '0;
        end
        else if (release_valid & (release_thief == CORE_WIDTH'(core))) begin
          flying = 1'b0;
        end
        else if (result_pending & (result_thief == CORE_WIDTH'(core))) begin
          if (hit) begin
            left = count;
          end
          else begin
            flying = 1'b0;
          end
        end
        else if ((outcome == 1) & (remaining[core] != '0)) begin
          left = remaining[core] - 1'b1;
          if (remaining[core] == STEAL_COUNT_WIDTH'(1)) begin
            flying = 1'b0;
          end
        end
      end

      if (outcome == 0) begin : g_idle
        assign idle_state = {flying, left};
      end
      else begin : g_taken
        assign taken_state = {flying, left};
      end
    end

    assign thief_next[core] = stolen_transfer[core] ? taken_state : idle_state;
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (reset) begin
        in_flight[core] <= 1'b0;
        remaining[core] <= '0;
      end
      else begin
        {in_flight[core], remaining[core]} <= thief_next[core];
      end
    end
  end

  // Report hits to the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      steal_hit_valid <= 1'b0;
      steal_hit_core  <= '0;
      steal_hit_count <= '0;
    end
    else begin
      steal_hit_valid <= result_pending & hit;
      if (result_pending & hit) begin
        steal_hit_core  <= result_thief;
        steal_hit_count <= count;
      end
    end
  end

endmodule
