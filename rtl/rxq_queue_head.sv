// Queue head registers

module rxq_queue_head
  import rxq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 append_valid,
  input  logic [DESC_WIDTH-1:0]                append_data,
  input  logic                                 pop_pick,
  input  logic                                 pop_take,
  input  logic                                 grant_hit,
  output logic                                 head_valid,
  output logic [DESC_WIDTH-1:0]                head_data,
  output logic                                 flops_full,
  output logic                                 flops_nearly_full,
  output logic [MAX_STEAL-1:0][DESC_WIDTH-1:0] steal_data,
  output logic [MAX_STEAL:0]                   take_count
);

  localparam int DEPTH = PREFETCH_DEPTH;
  localparam int CONN_WIDTH = CONN_MSB - CONN_LSB + 1;

  // Slots form a ring. Head and tail are one-hot slot pointers, and the
  // held entries are counted from the head as a thermometer code.
  logic [DEPTH-1:0][DESC_WIDTH-1:0] slot;
  logic [DEPTH-1:0]                 head;
  logic [DEPTH-1:0]                 tail;
  logic [DEPTH-1:0]                 held;
  logic [DEPTH-1:0]                 link;
  logic [MAX_STEAL:1]               run_head;
  logic [MAX_STEAL:1]               run_second;

  // clock gates
  logic                             control_clk;
  logic                             control_enable;
  logic [DEPTH-1:0]                 slot_clk;
  logic [DEPTH-1:0]                 slot_enable;

  // links and connections
  logic [DEPTH-1:0]                 before_tail;
  logic [CONN_WIDTH-1:0]            tail_conn;
  logic                             tail_match;
  logic [DEPTH-2:0]                 link_from_head;
  logic [DEPTH-1:0]                 held_above;
  logic [DEPTH-1:0]                 held_below;

  // entries counted from the head
  logic [DEPTH-1:0]                 extend_held;
  logic [DEPTH-2:0]                 extend_link;
  logic [DEPTH+MAX_STEAL-1:0]       popped_held;
  logic [DEPTH+MAX_STEAL-2:0]       popped_link;
  logic [MAX_STEAL+1:1]             run_select;
  logic [DEPTH-1:0]                 next_held;
  logic [DEPTH-2:0]                 next_link;
  logic [MAX_STEAL:1]               next_run_head;
  logic [MAX_STEAL:1]               next_run_second;
  logic                             head_chain;
  logic                             second_chain;

  // pointers
  logic [DEPTH-1:0]                 popped_head;
  logic [DEPTH-1:0]                 steal_start;
  logic [DEPTH-1:0]                 next_head;
  logic [DEPTH-1:0]                 next_tail;
  logic [DEPTH-1:0]                 next_link_slot;

  // compare the appended connection with the youngest entry
  always_comb begin
    tail_conn = '0;
    for (int p = 0; p < DEPTH; p++) begin
      before_tail[p] = tail[(p + 1) % DEPTH];
      tail_conn = tail_conn | ({CONN_WIDTH{before_tail[p]}} & slot[p][CONN_MSB:CONN_LSB]);
    end
  end

  assign tail_match = (tail_conn == append_data[CONN_MSB:CONN_LSB]);

  // read the links from the head
  assign held_above = {1'b0, held[DEPTH-1:1]};
  assign held_below = {held[DEPTH-2:0], 1'b1};

  always_comb begin
    link_from_head = '0;
    for (int i = 0; i < DEPTH - 1; i++) begin
      for (int p = 0; p < DEPTH; p++) begin
        link_from_head[i] = link_from_head[i] | (head[p] & link[(p + i) % DEPTH]);
      end
      link_from_head[i] = link_from_head[i] & held[i+1];
    end
  end

  // place the appended entry behind the held ones
  assign extend_held = held | ({DEPTH{append_valid}} & held_below);

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      extend_link[i] = link_from_head[i] | (append_valid & held[i] & ~held_above[i] & tail_match);
    end
  end

  // remove entry 0 on a pop
  assign popped_held = {{MAX_STEAL{1'b0}}, pop_take ? {1'b0, extend_held[DEPTH-1:1]} : extend_held};
  assign popped_link = {{MAX_STEAL{1'b0}}, pop_take ? {1'b0, extend_link[DEPTH-2:1]} : extend_link};
  assign popped_head = pop_take ? {head[DEPTH-2:0], head[DEPTH-1]} : head;

  // A grant is accepted only while the steal buffer is empty, and then every
  // pick is a pop, so the grant side uses the earlier pick.
  assign run_select  = {1'b0, pop_pick ? run_second : run_head};
  assign steal_start = pop_pick ? {head[DEPTH-2:0], head[DEPTH-1]} : head;

  always_comb begin
    take_count[0] = ~(grant_hit & run_select[1]);
    for (int n = 1; n <= MAX_STEAL; n++) begin
      take_count[n] = grant_hit & run_select[n] & ~run_select[n+1];
    end
  end

  // move the head by the grant
  always_comb begin
    next_held = '0;
    next_link = '0;
    next_head = '0;
    for (int n = 0; n <= MAX_STEAL; n++) begin
      for (int i = 0; i < DEPTH; i++) begin
        next_held[i] = next_held[i] | (take_count[n] & popped_held[i + n]);
        next_head[i] = next_head[i] | (take_count[n] & popped_head[(i + DEPTH - n) % DEPTH]);
      end
      for (int i = 0; i < DEPTH - 1; i++) begin
        next_link[i] = next_link[i] | (take_count[n] & popped_link[i + n]);
      end
    end
  end

  // derive the new run lengths
  always_comb begin
    head_chain   = next_held[0];
    second_chain = next_held[1];
    for (int n = 1; n <= MAX_STEAL; n++) begin
      if (n > 1) begin
        head_chain   = head_chain & next_link[n-2];
        second_chain = second_chain & next_link[n-1];
      end
      next_run_head[n]   = head_chain;
      next_run_second[n] = second_chain;
    end
  end

  // advance the tail and record the new link
  assign next_tail = append_valid ? {tail[DEPTH-2:0], tail[DEPTH-1]} : tail;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      next_link_slot[p] = (append_valid & before_tail[p]) ? tail_match : link[p];
    end
  end

  // update the control registers
  assign control_enable = append_valid | pop_take | grant_hit | ~rst_n;

  rxq_clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .clk_out     (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head       <= DEPTH'(1);
      tail       <= DEPTH'(1);
      held       <= '0;
      link       <= '0;
      run_head   <= '0;
      run_second <= '0;
    end else begin
      head       <= next_head;
      tail       <= next_tail;
      held       <= next_held;
      link       <= next_link_slot;
      run_head   <= next_run_head;
      run_second <= next_run_second;
    end
  end

  // write each slot through its own gate
  for (genvar p = 0; p < DEPTH; p++) begin : g_slot
    logic [DESC_WIDTH-1:0] word;

    assign slot_enable[p] = (append_valid & tail[p]) | ~rst_n;

    rxq_clock_gate u_slot_gate (
      .clk_in      (clk),
      .enable      (slot_enable[p]),
      .test_enable (scan_en),
      .clk_out     (slot_clk[p])
    );

    // Slot data takes no reset, because held qualifies every use.
    always_ff @(posedge slot_clk[p]) begin
      word <= append_data;
    end

    assign slot[p] = word;
  end

  // read the head and the entries a grant takes
  always_comb begin
    head_data  = '0;
    steal_data = '0;
    for (int p = 0; p < DEPTH; p++) begin
      head_data = head_data | ({DESC_WIDTH{head[p]}} & slot[p]);
      for (int j = 0; j < MAX_STEAL; j++) begin
        steal_data[j] = steal_data[j] | ({DESC_WIDTH{steal_start[(p + DEPTH - j) % DEPTH]}} & slot[p]);
      end
    end
  end

  assign head_valid        = held[0];
  assign flops_full        = held[DEPTH-1];
  assign flops_nearly_full = held[DEPTH-2];

endmodule
