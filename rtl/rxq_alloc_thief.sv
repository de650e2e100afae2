// Thief round robin

module rxq_alloc_thief
  import rxq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [NUM_CORES-1:0]  waiting,
  input  logic                  work,
  input  logic                  advance,
  input  logic [CORE_WIDTH-1:0] advance_index,
  output logic                  pick_valid,
  output logic [NUM_CORES-1:0]  pick,
  output logic [CORE_WIDTH-1:0] pick_index
);

  logic [NUM_CORES-1:0]   after_last;
  logic [NUM_CORES-1:0]   after_advance;
  logic [2*NUM_CORES-1:0] candidates;
  logic [2*NUM_CORES-1:0] first;
  logic [CORE_WIDTH:0]    index;

  // Search cores after the last grant, then all cores
  // The two halves form one search, so the masked half needs no test of its own.
  assign candidates = {waiting, waiting & after_last};

  rxq_alloc_first #(
    .WIDTH       (2 * NUM_CORES),
    .INDEX_WIDTH (CORE_WIDTH + 1)
  ) u_first (
    .request (candidates),
    .first   (first),
    .above   (),
    .index   (index)
  );

  assign pick_index = index[CORE_WIDTH-1:0];

  // Pick only while some queue holds work
  assign pick_valid = work & (|waiting);
  assign pick       = (first[NUM_CORES-1:0] | first[2*NUM_CORES-1:NUM_CORES]) & {NUM_CORES{pick_valid}};

  // Mask the cores above the thief that was served
  always_comb begin
    for (int core = 0; core < NUM_CORES; core++) begin
      after_advance[core] = CORE_WIDTH'(core) > advance_index;
    end
  end

  // Move on once a pick is granted or passed over
  // A pick that misses for a claimed or full slice keeps the pointer, so the
  // thief is picked first again. Moving at every pick would lock onto the
  // grant period of a busy slice and serve the same few thieves.
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end
    else if (advance) begin
      after_last <= after_advance;
    end
  end

endmodule
