// Steering unit

module rxq_steering
  import rxq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ready_allow,
  input  logic                         scan_en,

  // ingress
  input  logic                         rx_valid,
  input  logic [DESC_WIDTH-1:0]        rx_data,
  output logic                         rx_ready,

  // enqueue toward the slices
  output logic [NUM_SLICES-1:0]        enq_wake,
  output logic [NUM_SLICES-1:0]        enq_valid,
  output logic [LOCAL_WIDTH-1:0]       enq_queue,
  output logic [DESC_WIDTH-1:0]        enq_data,
  input  logic [NUM_CORES-1:0]         enq_space,

  // table port of the registers
  input  logic                         table_write,
  input  logic [TABLE_INDEX_WIDTH-1:0] table_write_index,
  input  logic [CORE_WIDTH-1:0]        table_write_core,
  input  logic [TABLE_INDEX_WIDTH-1:0] table_read_index,
  output logic [CORE_WIDTH-1:0]        table_read_core
);

  // Three held entries cover the two transfers that the registered ready
  // lets in after the head stalls.
  localparam int HOLD_DEPTH = 3;
  localparam int HOLD_COUNT_WIDTH = 2;
  localparam int CONN_WIDTH = CONN_MSB - CONN_LSB + 1;
  localparam int SLICE_WIDTH = CORE_WIDTH - LOCAL_WIDTH;

  logic                          ready_q;
  logic                          accept;
  logic                          in_clk;
  logic                          in_valid;
  logic [DESC_WIDTH-1:0]         in_data;
  logic [CONN_WIDTH-1:0]         in_connection;
  logic [TABLE_INDEX_WIDTH-1:0]  in_index;
  logic [CORE_WIDTH-1:0]         in_core;

  logic [HOLD_DEPTH-1:0]         hold_used;
  logic [HOLD_DEPTH-1:0]         hold_used_next;
  logic [HOLD_DEPTH-1:0]         hold_load;
  logic [HOLD_DEPTH-1:0]         hold_clk;
  logic [CORE_WIDTH-1:0]         hold_core [HOLD_DEPTH];
  logic [DESC_WIDTH-1:0]         hold_data [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0]         write_pointer;
  logic [HOLD_DEPTH-1:0]         read_pointer;
  logic [HOLD_COUNT_WIDTH-1:0]   hold_count_next;
  logic                          ready_next;

  logic                          head_valid;
  logic [CORE_WIDTH-1:0]         head_core;
  logic [DESC_WIDTH-1:0]         head_data;
  logic [NUM_CORES-1:0]          space_q;
  logic                          launch;
  logic                          enq_clk;
  logic [NUM_SLICES-1:0]         wake_next;

  // gate the ready output during reset
  assign rx_ready = ready_q & ready_allow;
  assign accept = rx_valid & rx_ready;

  // register the ingress
  rxq_clock_gate u_gate_in (
    .clk_in      (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // fold the connection
  assign in_connection = in_data[CONN_MSB:CONN_LSB];
  assign in_index = in_connection[6:0] ^ in_connection[13:7] ^ {5'b0, in_connection[15:14]};

  // read the table
  rxq_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .steer_index (in_index),
    .steer_core  (in_core),
    .write       (table_write),
    .write_index (table_write_index),
    .write_core  (table_write_core),
    .read_index  (table_read_index),
    .read_core   (table_read_core)
  );

  // select the head entry
  always_comb begin
    head_valid = 1'b0;
    head_core = '0;
    head_data = '0;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      head_valid = head_valid | (read_pointer[e] & hold_used[e]);
      head_core = head_core | ({CORE_WIDTH{read_pointer[e]}} & hold_core[e]);
      head_data = head_data | ({DESC_WIDTH{read_pointer[e]}} & hold_data[e]);
    end
  end

  // check the head queue for space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= '0;
    end else begin
      space_q <= enq_space;
    end
  end

  assign launch = head_valid & space_q[head_core];

  // hold the table result until launch
  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      hold_load[e] = in_valid & write_pointer[e];
      hold_used_next[e] = hold_load[e] | (hold_used[e] & ~(launch & read_pointer[e]));
    end
  end

  for (genvar e = 0; e < HOLD_DEPTH; e++) begin : g_hold
    rxq_clock_gate u_gate_hold (
      .clk_in      (clk),
      .enable      (hold_load[e] | ~rst_n),
      .test_enable (scan_en),
      .clk_out     (hold_clk[e])
    );

    logic [CORE_WIDTH-1:0] entry_core;
    logic [DESC_WIDTH-1:0] entry_data;

    always_ff @(posedge hold_clk[e]) begin
      if (!rst_n) begin
        entry_core <= '0;
      end else begin
        entry_core <= in_core;
      end
    end

    always_ff @(posedge hold_clk[e]) begin
      entry_data <= in_data;
    end

    assign hold_core[e] = entry_core;
    assign hold_data[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_used <= '0;
    end else begin
      hold_used <= hold_used_next;
    end
  end

  // rotate the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= HOLD_DEPTH'(1);
    end else if (in_valid) begin
      write_pointer <= {write_pointer[HOLD_DEPTH-2:0], write_pointer[HOLD_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= HOLD_DEPTH'(1);
    end else if (launch) begin
      read_pointer <= {read_pointer[HOLD_DEPTH-2:0], read_pointer[HOLD_DEPTH-1]};
    end
  end

  // Raise ready only when the entries left after this edge, the transfer
  // now in the ingress register and one more transfer all fit.
  always_comb begin
    hold_count_next = '0;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      hold_count_next = hold_count_next + HOLD_COUNT_WIDTH'(hold_used_next[e]);
    end
  end

  assign ready_next = ({1'b0, hold_count_next} + {2'b0, accept}) < 3'(HOLD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // register the enqueue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        enq_valid[s] <= launch & (head_core[CORE_WIDTH-1:LOCAL_WIDTH] == SLICE_WIDTH'(s));
      end
    end
  end

  rxq_clock_gate u_gate_enq (
    .clk_in      (clk),
    .enable      (launch | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (enq_clk)
  );

  always_ff @(posedge enq_clk) begin
    if (!rst_n) begin
      enq_queue <= '0;
    end else begin
      enq_queue <= head_core[LOCAL_WIDTH-1:0];
    end
  end

  always_ff @(posedge enq_clk) begin
    enq_data <= head_data;
  end

  // Wake every slice that a held or arriving entry addresses, so that
  // each wake leads its enqueue by at least one cycle.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      wake_next[s] = in_valid & (in_core[CORE_WIDTH-1:LOCAL_WIDTH] == SLICE_WIDTH'(s));
      for (int e = 0; e < HOLD_DEPTH; e++) begin
        wake_next[s] = wake_next[s] | (hold_used[e] & (hold_core[e][CORE_WIDTH-1:LOCAL_WIDTH] == SLICE_WIDTH'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_wake <= '0;
    end else begin
      enq_wake <= wake_next;
    end
  end

endmodule
