// Steal allocator

module rxq_alloc
  import rxq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // core ports
  output logic [NUM_CORES-1:0]                    core_valid,
  output logic [NUM_CORES*DESC_WIDTH-1:0]         core_data,
  input  logic [NUM_CORES-1:0]                    core_ready,
  input  logic [NUM_CORES-1:0]                    core_pop,
  input  logic [NUM_CORES-1:0]                    core_steal,

  // slice lanes
  input  logic [NUM_SLICES-1:0]                   lane_valid,
  input  logic [NUM_SLICES*CORE_WIDTH-1:0]        lane_core,
  input  logic [NUM_SLICES-1:0]                   lane_stolen,
  input  logic [NUM_SLICES*DESC_WIDTH-1:0]        lane_data,

  // slice state
  input  logic [NUM_CORES*OCC_WIDTH-1:0]          occupancy,
  input  logic [NUM_SLICES-1:0]                   steal_room,
  input  logic [NUM_SLICES-1:0]                   busy,
  input  logic [NUM_SLICES-1:0]                   result_valid,
  input  logic [NUM_SLICES-1:0]                   result_hit,
  input  logic [NUM_SLICES*STEAL_COUNT_WIDTH-1:0] result_count,

  // slice requests
  output logic [NUM_CORES-1:0]                    pop,
  output logic [NUM_CORES-1:0]                    home_credit,
  output logic [NUM_SLICES-1:0]                   grant_wake,
  output logic [NUM_SLICES-1:0]                   grant_valid,
  output logic [NUM_SLICES*LOCAL_WIDTH-1:0]       grant_queue,
  output logic [NUM_SLICES*CORE_WIDTH-1:0]        grant_thief,

  // top counters
  output logic [NUM_CORES-1:0]                    pop_drop,
  output logic                                    steal_hit_valid,
  output logic [CORE_WIDTH-1:0]                   steal_hit_core,
  output logic [STEAL_COUNT_WIDTH-1:0]            steal_hit_count,

  // scan
  input  logic                                    scan_en,
  input  logic [ALLOC_CHAINS-1:0]                 scan_in,
  output logic [ALLOC_CHAINS-1:0]                 scan_out
);

  logic                                 reset;
  logic                                 wake;
  logic                                 active;
  logic                                 active_delayed;
  logic                                 root_clk;
  logic [NUM_CORES-1:0]                 steal_request;
  logic [NUM_CORES-1:0]                 waiting;
  logic [NUM_CORES-1:0]                 home_transfer;
  logic [NUM_CORES-1:0]                 stolen_transfer;
  logic [NUM_CORES-1:0]                 stolen_held;
  logic [NUM_CORES-1:0]                 home_write;
  logic [NUM_SLICES*DESC_WIDTH-1:0]     home_data;
  logic [NUM_CORES-1:0]                 stolen_write;
  logic [NUM_CORES*DESC_WIDTH-1:0]      stolen_data;
  logic                                 lanes_held;
  logic                                 pick_valid;
  logic [NUM_CORES-1:0]                 pick;
  logic                                 release_valid;
  logic [CORE_WIDTH-1:0]                release_thief;
  logic                                 result_pending;
  logic [CORE_WIDTH-1:0]                result_thief;
  logic                                 rank_active;
  logic                                 unused_scan;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Wake the root clock
  // The enable takes slice outputs and flops only. Internal work is seen one cycle late through
  // the delayed copy, which is enough because it always follows a cycle that was already active.
  assign wake   = (|pop)
                | (|lane_valid)
                | (|busy);
  assign active = wake
                | lanes_held
                | (|core_valid)
                | rank_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_delayed <= 1'b0;
    end
    else begin
      active_delayed <= active;
    end
  end

  rxq_clock_gate u_root_gate (
    .clk_in      (clk),
    .enable      (wake | active_delayed | reset),
    .test_enable (scan_en),
    .clk_out     (root_clk)
  );

  // Capture pops and steals
  rxq_alloc_request u_request (
    .clk           (clk),
    .gated_clk     (root_clk),
    .reset         (reset),
    .core_pop      (core_pop),
    .core_steal    (core_steal),
    .home_transfer (home_transfer),
    .home_credit   (home_credit),
    .pop           (pop),
    .pop_drop      (pop_drop),
    .steal_request (steal_request)
  );

  // Rank and grant
  rxq_alloc_rank u_rank (
    .clk            (root_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .occupancy      (occupancy),
    .steal_room     (steal_room),
    .busy           (busy),
    .steal_request  (steal_request),
    .waiting        (waiting),
    .pick_valid     (pick_valid),
    .pick           (pick),
    .release_valid  (release_valid),
    .release_thief  (release_thief),
    .result_pending (result_pending),
    .result_thief   (result_thief),
    .grant_wake     (grant_wake),
    .grant_valid    (grant_valid),
    .grant_queue    (grant_queue),
    .grant_thief    (grant_thief),
    .active         (rank_active)
  );

  // Track steals in flight
  rxq_alloc_steal u_steal (
    .clk             (root_clk),
    .reset           (reset),
    .steal_request   (steal_request),
    .stolen_held     (stolen_held),
    .stolen_transfer (stolen_transfer),
    .pick_valid      (pick_valid),
    .pick            (pick),
    .release_valid   (release_valid),
    .release_thief   (release_thief),
    .result_pending  (result_pending),
    .result_thief    (result_thief),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_count    (result_count),
    .waiting         (waiting),
    .steal_hit_valid (steal_hit_valid),
    .steal_hit_core  (steal_hit_core),
    .steal_hit_count (steal_hit_count)
  );

  // Cross lanes to ports
  rxq_alloc_crossbar u_crossbar (
    .clk          (root_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid),
    .lane_core    (lane_core),
    .lane_stolen  (lane_stolen),
    .lane_data    (lane_data),
    .home_write   (home_write),
    .home_data    (home_data),
    .stolen_write (stolen_write),
    .stolen_data  (stolen_data),
    .lanes_held   (lanes_held)
  );

  // Buffer each port
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_port
    localparam int HOME_SLICE = core / QUEUES_PER_SLICE;

    rxq_port_buffer u_port (
      .clk             (root_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .home_write      (home_write[core]),
      .home_data       (home_data[DESC_WIDTH*HOME_SLICE +: DESC_WIDTH]),
      .stolen_write    (stolen_write[core]),
      .stolen_data     (stolen_data[DESC_WIDTH*core +: DESC_WIDTH]),
      .core_ready      (core_ready[core]),
      .core_valid      (core_valid[core]),
      .core_data       (core_data[DESC_WIDTH*core +: DESC_WIDTH]),
      .home_credit     (home_credit[core]),
      .home_transfer   (home_transfer[core]),
      .stolen_transfer (stolen_transfer[core]),
      .stolen_held     (stolen_held[core])
    );
  end

  // Tie off scan until stitching
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
