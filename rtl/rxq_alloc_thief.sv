// Thief round robin

module rxq_alloc_thief
  import rxq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [NUM_CORES-1:0]  waiting,
  input  logic                  work,
  output logic                  pick_valid,
  output logic [NUM_CORES-1:0]  pick,
  output logic [CORE_WIDTH-1:0] pick_index
);

  logic [NUM_CORES-1:0]   after_last;
  logic [NUM_CORES-1:0]   after_pick;
  logic [2*NUM_CORES-1:0] candidates;
  logic [2*NUM_CORES-1:0] first;
  logic [2*NUM_CORES-1:0] below;
  logic [CORE_WIDTH:0]    index;
  logic                   wrapped;

  // Search cores after the last pick, then all cores
  // The two halves form one search, so the masked half needs no test of its own.
  assign candidates = {waiting, waiting & after_last};

  rxq_alloc_first #(
    .WIDTH       (2 * NUM_CORES),
    .INDEX_WIDTH (CORE_WIDTH + 1)
  ) u_first (
    .request (candidates),
    .first   (first),
    .above   (below),
    .index   (index)
  );

  assign wrapped    = index[CORE_WIDTH];
  assign pick_index = index[CORE_WIDTH-1:0];
  assign after_pick = wrapped ? below[2*NUM_CORES-1:NUM_CORES] : below[NUM_CORES-1:0];

  // Pick only while some queue holds work
  assign pick_valid = work & (|waiting);
  assign pick       = (first[NUM_CORES-1:0] | first[2*NUM_CORES-1:NUM_CORES]) & {NUM_CORES{pick_valid}};

  // Keep the cores above the pick as a mask
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end
    else if (pick_valid) begin
      after_last <= after_pick;
    end
  end

endmodule
