// Steal ranking and grant

module rxq_alloc_rank
  import rxq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [NUM_CORES*OCC_WIDTH-1:0]    occupancy,
  input  logic [NUM_SLICES-1:0]             steal_room,
  input  logic [NUM_SLICES-1:0]             busy,
  input  logic [NUM_CORES-1:0]              steal_request,
  input  logic [NUM_CORES-1:0]              waiting,
  output logic                              pick_valid,
  output logic [NUM_CORES-1:0]              pick,
  output logic                              release_valid,
  output logic [CORE_WIDTH-1:0]             release_thief,
  output logic                              result_pending,
  output logic [CORE_WIDTH-1:0]             result_thief,
  output logic [NUM_SLICES-1:0]             grant_wake,
  output logic [NUM_SLICES-1:0]             grant_valid,
  output logic [NUM_SLICES*LOCAL_WIDTH-1:0] grant_queue,
  output logic [NUM_SLICES*CORE_WIDTH-1:0]  grant_thief,
  output logic                              active
);

  localparam int GROUPS = 2 * NUM_SLICES;

  logic                           rank_clk;
  logic                           rank_enable;
  logic [NUM_SLICES-1:0]          busy_delayed;
  logic [NUM_CORES*OCC_WIDTH-1:0] occupancy_held;
  logic [NUM_SLICES-1:0]          room_held;
  logic [NUM_SLICES-1:0]          claimed;
  logic [NUM_SLICES-1:0]          previous_grant;
  logic [NUM_SLICES-1:0]          older_grant;
  logic [NUM_SLICES-1:0]          oldest_grant;
  logic [CORE_WIDTH-1:0]          granted_thief;
  logic [CORE_WIDTH-1:0]          previous_thief;

  // stage 1
  logic [OCC_WIDTH-1:0]           ranked [NUM_CORES];
  logic [NUM_SLICES-1:0]          holding;
  logic                           work;
  logic [CORE_WIDTH-1:0]          pick_index;
  logic [OCC_WIDTH-1:0]           group_best [GROUPS];
  logic [1:0]                     group_best_index [GROUPS];
  logic [OCC_WIDTH-1:0]           group_second [GROUPS];
  logic [1:0]                     group_second_index [GROUPS];

  // stage 2
  logic                           second_valid;
  logic                           second_replay;
  logic [CORE_WIDTH-1:0]          second_thief;
  logic [OCC_WIDTH-1:0]           held_best [GROUPS];
  logic [1:0]                     held_best_index [GROUPS];
  logic [OCC_WIDTH-1:0]           held_second [GROUPS];
  logic [1:0]                     held_second_index [GROUPS];
  logic [OCC_WIDTH-1:0]           candidate [NUM_SLICES];
  logic [LOCAL_WIDTH-1:0]         candidate_index [NUM_SLICES];
  logic [NUM_SLICES-1:0]          wake;

  // stage 3
  logic                           third_valid;
  logic                           third_replay;
  logic [CORE_WIDTH-1:0]          third_thief;
  logic [OCC_WIDTH-1:0]           offer [NUM_SLICES];
  logic [LOCAL_WIDTH-1:0]         offer_index [NUM_SLICES];
  logic [OCC_WIDTH-1:0]           open_offer [NUM_SLICES];
  logic                           low_pair_first;
  logic                           high_pair_first;
  logic                           low_pair_wins;
  logic [OCC_WIDTH-1:0]           low_pair_best;
  logic [OCC_WIDTH-1:0]           high_pair_best;
  logic [NUM_SLICES-1:0]          winner;
  logic                           found;
  logic                           offered;
  logic                           still_stealing;
  logic                           grant;
  logic                           missed;
  logic                           advance;

  // Gate the ranking clock
  assign active      = pick_valid
                     | second_valid
                     | third_valid
                     | (|grant_valid)
                     | (|previous_grant)
                     | (|older_grant)
                     | (|oldest_grant);
  assign rank_enable = active | reset;

  rxq_clock_gate u_rank_gate (
    .clk_in      (clk),
    .enable      (rank_enable),
    .test_enable (scan_en),
    .clk_out     (rank_clk)
  );

  // Register occupancies while a slice is busy
  // The bank runs one cycle past busy, so the last occupancy of a slice that has just emptied is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_delayed <= '0;
    end
    else begin
      busy_delayed <= busy;
    end
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_bank
    localparam int WIDTH = QUEUES_PER_SLICE * OCC_WIDTH;

    logic             bank_clk;
    logic [WIDTH-1:0] held;
    logic             room;
    logic             nonempty;

    rxq_clock_gate u_bank_gate (
      .clk_in      (clk),
      .enable      (busy[slice] | busy_delayed[slice] | reset),
      .test_enable (scan_en),
      .clk_out     (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      held     <= occupancy[WIDTH*slice +: WIDTH];
      room     <= steal_room[slice];
      nonempty <= |occupancy[WIDTH*slice +: WIDTH];
    end

    assign occupancy_held[WIDTH*slice +: WIDTH] = held;
    assign room_held[slice]                     = room;
    assign holding[slice]                       = nonempty;
  end

  // Claim slices granted in the last four cycles
  // A ranking that starts in cycle n sees occupancies that leave out the grants of cycles n-1 to n+2,
  // so the last stage passes over every slice granted in that window.
  assign claimed = grant_valid | previous_grant | older_grant | oldest_grant;

  // Stage 1: split occupancies by queue
  always_comb begin
    for (int queue = 0; queue < NUM_CORES; queue++) begin
      ranked[queue] = occupancy_held[OCC_WIDTH*queue +: OCC_WIDTH];
    end
  end

  // Stage 1: find work for a thief
  assign work = |(holding & room_held & ~claimed);

  // Stage 1: pick a thief
  rxq_alloc_thief u_thief (
    .clk           (rank_clk),
    .reset         (reset),
    .waiting       (waiting),
    .work          (work),
    .advance       (advance),
    .advance_index (third_thief),
    .pick_valid    (pick_valid),
    .pick          (pick),
    .pick_index    (pick_index)
  );

  // Stage 1: sort pairs and merge them into groups of four
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [OCC_WIDTH-1:0] pair_best [2];
    logic [1:0]           pair_best_index;
    logic [OCC_WIDTH-1:0] pair_second [2];
    logic [1:0]           pair_second_index;

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      localparam int LOW = 4 * group + 2 * pair;

      logic low_first;

      assign low_first               = ranked[LOW] >= ranked[LOW+1];
      assign pair_best[pair]         = low_first ? ranked[LOW] : ranked[LOW+1];
      assign pair_best_index[pair]   = ~low_first;
      assign pair_second[pair]       = low_first ? ranked[LOW+1] : ranked[LOW];
      assign pair_second_index[pair] = low_first;
    end

    rxq_alloc_merge #(
      .INDEX_WIDTH (1)
    ) u_merge (
      .low_best          (pair_best[0]),
      .low_best_index    (pair_best_index[0]),
      .low_second        (pair_second[0]),
      .low_second_index  (pair_second_index[0]),
      .high_best         (pair_best[1]),
      .high_best_index   (pair_best_index[1]),
      .high_second       (pair_second[1]),
      .high_second_index (pair_second_index[1]),
      .best              (group_best[group]),
      .best_index        (group_best_index[group]),
      .second            (group_second[group]),
      .second_index      (group_second_index[group])
    );
  end

  // Stage 2: merge groups into slices and pass over the thief's own queue
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic [OCC_WIDTH-1:0]   best;
    logic [LOCAL_WIDTH-1:0] best_index;
    logic [OCC_WIDTH-1:0]   second;
    logic [LOCAL_WIDTH-1:0] second_index;
    logic                   own;

    rxq_alloc_merge #(
      .INDEX_WIDTH (2)
    ) u_merge (
      .low_best          (held_best[2*slice]),
      .low_best_index    (held_best_index[2*slice]),
      .low_second        (held_second[2*slice]),
      .low_second_index  (held_second_index[2*slice]),
      .high_best         (held_best[2*slice+1]),
      .high_best_index   (held_best_index[2*slice+1]),
      .high_second       (held_second[2*slice+1]),
      .high_second_index (held_second_index[2*slice+1]),
      .best              (best),
      .best_index        (best_index),
      .second            (second),
      .second_index      (second_index)
    );

    assign own = (second_thief[CORE_WIDTH-1:LOCAL_WIDTH] == 2'(slice))
               & (best_index == second_thief[LOCAL_WIDTH-1:0]);

    assign candidate[slice]       = own ? second : best;
    assign candidate_index[slice] = own ? second_index : best_index;
    assign wake[slice]            = second_valid & (|candidate[slice]);
  end

  // Stage 3: pass over claimed slices and slices without room
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_open
    assign open_offer[slice] = (claimed[slice] | ~room_held[slice]) ? '0 : offer[slice];
  end

  assign low_pair_first  = open_offer[0] >= open_offer[1];
  assign high_pair_first = open_offer[2] >= open_offer[3];
  assign low_pair_best   = low_pair_first ? open_offer[0] : open_offer[1];
  assign high_pair_best  = high_pair_first ? open_offer[2] : open_offer[3];
  assign low_pair_wins   = low_pair_best >= high_pair_best;

  assign winner[0] = low_pair_wins & low_pair_first;
  assign winner[1] = low_pair_wins & ~low_pair_first;
  assign winner[2] = ~low_pair_wins & high_pair_first;
  assign winner[3] = ~low_pair_wins & ~high_pair_first;

  assign found          = (|open_offer[0]) | (|open_offer[1]) | (|open_offer[2]) | (|open_offer[3]);
  assign offered        = (|offer[0]) | (|offer[1]) | (|offer[2]) | (|offer[3]);
  assign still_stealing = steal_request[third_thief];
  assign grant          = third_valid & ~third_replay & found & still_stealing;

  // Hold the thief pointer on a miss and replay the picks behind it
  // A thief with work only in claimed or full slices is picked first again.
  // The two younger picks are released unserved, so no later thief is
  // granted ahead of it. A thief with nothing to steal, or no longer
  // stealing, is passed over.
  assign missed  = third_valid & ~third_replay & still_stealing & ~found & offered;
  assign advance = third_valid & ~third_replay & ~missed;

  // Release a thief that got no grant
  assign release_valid = third_valid & ~grant;
  assign release_thief = third_thief;

  // Advance the pipeline
  always_ff @(posedge rank_clk) begin
    if (reset) begin
      second_valid   <= 1'b0;
      second_replay  <= 1'b0;
      second_thief   <= '0;
      third_valid    <= 1'b0;
      third_replay   <= 1'b0;
      third_thief    <= '0;
      grant_wake     <= '0;
      grant_valid    <= '0;
      granted_thief  <= '0;
      previous_grant <= '0;
      older_grant    <= '0;
      oldest_grant   <= '0;
      previous_thief <= '0;
    end
    else begin
      second_valid   <= pick_valid;
      second_replay  <= missed;
      second_thief   <= pick_index;
      third_valid    <= second_valid;
      third_replay   <= second_replay | missed;
      third_thief    <= second_thief;
      grant_wake     <= wake;
      grant_valid    <= winner & {NUM_SLICES{grant}};
      previous_grant <= grant_valid;
      older_grant    <= previous_grant;
      oldest_grant   <= older_grant;
      previous_thief <= granted_thief;
      if (grant) begin
        granted_thief <= third_thief;
      end
    end
  end

  // Carry candidates
  always_ff @(posedge rank_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      held_best[group]         <= group_best[group];
      held_best_index[group]   <= group_best_index[group];
      held_second[group]       <= group_second[group];
      held_second_index[group] <= group_second_index[group];
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      offer[slice]       <= candidate[slice];
      offer_index[slice] <= candidate_index[slice];
    end
  end

  // Drive grants per slice
  always_ff @(posedge rank_clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (reset) begin
        grant_queue[LOCAL_WIDTH*slice +: LOCAL_WIDTH] <= '0;
        grant_thief[CORE_WIDTH*slice +: CORE_WIDTH]   <= '0;
      end
      else if (grant & winner[slice]) begin
        grant_queue[LOCAL_WIDTH*slice +: LOCAL_WIDTH] <= offer_index[slice];
        grant_thief[CORE_WIDTH*slice +: CORE_WIDTH]   <= third_thief;
      end
    end
  end

  // Report results against the previous grant
  assign result_pending = |previous_grant;
  assign result_thief   = previous_thief;

endmodule
