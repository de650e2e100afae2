// Slice steal buffer

module rxq_slice_steal
  import rxq_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        rst_n,
  input  logic                                                        scan_en,
  input  logic                                                        grant_valid,
  input  logic [QUEUES_PER_SLICE-1:0]                                 grant_hit,
  input  logic [CORE_WIDTH-1:0]                                       grant_thief,
  input  logic [QUEUES_PER_SLICE-1:0][MAX_STEAL-1:0][DESC_WIDTH-1:0]  steal_data,
  input  logic [QUEUES_PER_SLICE-1:0][MAX_STEAL:1]                    take_count,
  input  logic                                                        pop_send,
  input  logic                                                        steal_send,
  output logic                                                        steal_ready,
  output logic                                                        steal_room,
  output logic                                                        direct_send,
  output logic [DESC_WIDTH-1:0]                                       direct_data,
  output logic [DESC_WIDTH-1:0]                                       buffer_data,
  output logic [CORE_WIDTH-1:0]                                       buffer_thief,
  output logic                                                        result_valid,
  output logic                                                        result_hit,
  output logic [STEAL_COUNT_WIDTH-1:0]                                result_count
);

  localparam int QUEUES = QUEUES_PER_SLICE;

  logic                                 slot_clk;
  logic                                 slot_enable;

  // buffered stolen entries
  logic [MAX_STEAL-1:0][DESC_WIDTH-1:0] slot;
  logic [MAX_STEAL-1:0]                 slot_valid;
  logic [CORE_WIDTH-1:0]                thief;

  logic [MAX_STEAL-1:0][DESC_WIDTH-1:0] grant_data;
  logic [MAX_STEAL:1]                   granted_take;
  logic [MAX_STEAL:1]                   granted_at_least;
  logic                                 granted_seen;
  logic                                 granted_hit;
  logic [STEAL_COUNT_WIDTH-1:0]         granted_count;
  logic [MAX_STEAL-1:0]                 load_valid;
  logic [MAX_STEAL-1:0]                 send_mask;
  logic [MAX_STEAL-1:0]                 send_lower;
  logic                                 send_seen;
  logic [MAX_STEAL-1:0]                 next_slot_valid;

  // select the granted queue's entries
  always_comb begin
    grant_data = '0;
    for (int q = 0; q < QUEUES; q++) begin
      for (int j = 0; j < MAX_STEAL; j++) begin
        grant_data[j] = grant_data[j] | ({DESC_WIDTH{grant_hit[q]}} & steal_data[q][j]);
      end
    end
  end

  // Only the granted queue can report a count above zero, so the counts
  // are merged by OR without a select.
  always_comb begin
    granted_take = '0;
    for (int q = 0; q < QUEUES; q++) begin
      granted_take = granted_take | take_count[q];
    end
  end

  always_comb begin
    granted_seen = 1'b0;
    for (int n = MAX_STEAL; n >= 1; n--) begin
      granted_seen        = granted_seen | granted_take[n];
      granted_at_least[n] = granted_seen;
    end
  end

  assign granted_hit = granted_at_least[1];

  always_comb begin
    granted_count = '0;
    for (int n = 1; n <= MAX_STEAL; n++) begin
      granted_count = granted_count | ({STEAL_COUNT_WIDTH{granted_take[n]}} & STEAL_COUNT_WIDTH'(n));
    end
  end

  // send the first stolen entry straight on when the lane is free
  assign direct_send = granted_hit & ~pop_send;
  assign direct_data = grant_data[0];

  always_comb begin
    for (int j = 0; j < MAX_STEAL; j++) begin
      load_valid[j] = granted_at_least[j+1];
    end
    load_valid[0] = granted_at_least[1] & ~direct_send;
  end

  // drain the oldest buffered entry
  always_comb begin
    send_seen = 1'b0;
    for (int j = 0; j < MAX_STEAL; j++) begin
      send_lower[j] = send_seen;
      send_seen     = send_seen | slot_valid[j];
    end
  end

  assign send_mask   = slot_valid & ~send_lower;
  assign steal_ready = (slot_valid != '0);

  always_comb begin
    buffer_data = '0;
    for (int j = 0; j < MAX_STEAL; j++) begin
      buffer_data = buffer_data | ({DESC_WIDTH{send_mask[j]}} & slot[j]);
    end
  end

  assign buffer_thief = thief;

  always_comb begin
    if (granted_hit) begin
      next_slot_valid = load_valid;
    end else if (steal_send) begin
      next_slot_valid = slot_valid & ~send_mask;
    end else begin
      next_slot_valid = slot_valid;
    end
  end

  // update buffer state and results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      steal_room   <= 1'b1;
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_count <= '0;
    end else begin
      slot_valid   <= next_slot_valid;
      steal_room   <= (next_slot_valid == '0);
      result_valid <= grant_valid;
      result_hit   <= granted_hit;
      result_count <= granted_count;
    end
  end

  // load the slots only on a hit
  assign slot_enable = granted_hit | ~rst_n;

  rxq_clock_gate u_slot_gate (
    .clk_in      (clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .clk_out     (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      thief <= '0;
    end else begin
      thief <= grant_thief;
    end
  end

  // Slot data takes no reset, because slot_valid qualifies every use.
  always_ff @(posedge slot_clk) begin
    slot <= grant_data;
  end

endmodule
