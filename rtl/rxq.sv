// Receive-queue dispatcher

module rxq
  import rxq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // ingress
  input  logic                             rx_valid,
  input  logic [DESC_WIDTH-1:0]            rx_data,
  output logic                             rx_ready,

  // core ports
  output logic [NUM_CORES-1:0]             core_valid,
  output logic [NUM_CORES*DESC_WIDTH-1:0]  core_data,
  input  logic [NUM_CORES-1:0]             core_ready,
  input  logic [NUM_CORES-1:0]             core_pop,
  input  logic [NUM_CORES-1:0]             core_steal,

  // register ring
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,
  input  logic                             ring_in_valid,
  input  logic [FLIT_WIDTH-1:0]            ring_in_data,
  output logic                             ring_in_ready,
  output logic                             ring_out_valid,
  output logic [FLIT_WIDTH-1:0]            ring_out_data,
  input  logic                             ring_out_ready,
  input  logic [5:0]                       ring_node_id,

  // scan
  input  logic                             scan_en,
  input  logic [TOP_CHAINS-1:0]            scan_in,
  output logic [TOP_CHAINS-1:0]            scan_out
);

  localparam int PARTITION_CHAINS = NUM_SLICES * SLICE_CHAINS + ALLOC_CHAINS;

  // resets
  logic                                    core_ready_allow;
  logic                                    core_rst_n;
  logic                                    ring_ready_allow;
  logic                                    ring_logic_rst_n;

  // clock branches
  logic [NUM_SLICES-1:0]                   slice_clk;
  logic                                    bank_clk;

  // enqueue bus
  logic [NUM_SLICES-1:0]                   enq_wake;
  logic [NUM_SLICES-1:0]                   enq_valid;
  logic [LOCAL_WIDTH-1:0]                  enq_queue;
  logic [DESC_WIDTH-1:0]                   enq_data;
  logic [NUM_CORES-1:0]                    enq_space;

  // slice to allocator
  logic [NUM_SLICES-1:0]                   lane_valid;
  logic [NUM_SLICES*CORE_WIDTH-1:0]        lane_core;
  logic [NUM_SLICES-1:0]                   lane_stolen;
  logic [NUM_SLICES*DESC_WIDTH-1:0]        lane_data;
  logic [NUM_CORES*OCC_WIDTH-1:0]          occupancy;
  logic [NUM_SLICES-1:0]                   steal_room;
  logic [NUM_SLICES-1:0]                   busy;
  logic [NUM_SLICES-1:0]                   result_valid;
  logic [NUM_SLICES-1:0]                   result_hit;
  logic [NUM_SLICES*STEAL_COUNT_WIDTH-1:0] result_count;

  // allocator to slice
  logic [NUM_CORES-1:0]                    pop;
  logic [NUM_CORES-1:0]                    home_credit;
  logic [NUM_SLICES-1:0]                   grant_wake;
  logic [NUM_SLICES-1:0]                   grant_valid;
  logic [NUM_SLICES*LOCAL_WIDTH-1:0]       grant_queue;
  logic [NUM_SLICES*CORE_WIDTH-1:0]        grant_thief;

  // allocator events
  logic [NUM_CORES-1:0]                    pop_drop;
  logic                                    steal_hit_valid;
  logic [CORE_WIDTH-1:0]                   steal_hit_core;
  logic [STEAL_COUNT_WIDTH-1:0]            steal_hit_count;

  // table port
  logic                                    table_write;
  logic [TABLE_INDEX_WIDTH-1:0]            table_write_index;
  logic [CORE_WIDTH-1:0]                   table_write_core;
  logic [TABLE_INDEX_WIDTH-1:0]            table_read_index;
  logic [CORE_WIDTH-1:0]                   table_read_core;

  // crossing
  logic                                    crossing_req;
  logic                                    crossing_write;
  logic [11:0]                             crossing_address;
  logic [31:0]                             crossing_write_data;
  logic                                    crossing_ack;
  logic [1:0]                              crossing_status;
  logic [31:0]                             crossing_read_data;

  // synchronise the resets
  rxq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .ready_allow (core_ready_allow),
    .rst_n       (core_rst_n)
  );

  rxq_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_pin_n   (ring_rst_n),
    .ready_allow (ring_ready_allow),
    .rst_n       (ring_logic_rst_n)
  );

  // gate the clock branches
  rxq_clock_root u_clock_root (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enq_wake        (enq_wake),
    .pop             (pop),
    .home_credit     (home_credit),
    .grant_wake      (grant_wake),
    .busy            (busy),
    .slice_clk       (slice_clk),
    .crossing_req    (crossing_req),
    .crossing_ack    (crossing_ack),
    .steal_hit_valid (steal_hit_valid),
    .pop_drop        (pop_drop),
    .bank_clk        (bank_clk)
  );

  // steer the ingress
  rxq_steering u_steering (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ready_allow       (core_ready_allow),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_ready          (rx_ready),
    .enq_wake          (enq_wake),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_data          (enq_data),
    .enq_space         (enq_space),
    .table_write       (table_write),
    .table_write_index (table_write_index),
    .table_write_core  (table_write_core),
    .table_read_index  (table_read_index),
    .table_read_core   (table_read_core)
  );

  // queue slices
  rxq_slice u_slice0 (
    .clk          (slice_clk[0]),
    .rst_n        (core_rst_n),
    .enq_wake     (enq_wake[0]),
    .enq_valid    (enq_valid[0]),
    .enq_queue    (enq_queue),
    .enq_data     (enq_data),
    .enq_space    (enq_space[7:0]),
    .pop          (pop[7:0]),
    .home_credit  (home_credit[7:0]),
    .grant_wake   (grant_wake[0]),
    .grant_valid  (grant_valid[0]),
    .grant_queue  (grant_queue[2:0]),
    .grant_thief  (grant_thief[4:0]),
    .result_valid (result_valid[0]),
    .result_hit   (result_hit[0]),
    .result_count (result_count[2:0]),
    .steal_room   (steal_room[0]),
    .occupancy    (occupancy[55:0]),
    .busy         (busy[0]),
    .lane_valid   (lane_valid[0]),
    .lane_core    (lane_core[4:0]),
    .lane_stolen  (lane_stolen[0]),
    .lane_data    (lane_data[63:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  rxq_slice u_slice1 (
    .clk          (slice_clk[1]),
    .rst_n        (core_rst_n),
    .enq_wake     (enq_wake[1]),
    .enq_valid    (enq_valid[1]),
    .enq_queue    (enq_queue),
    .enq_data     (enq_data),
    .enq_space    (enq_space[15:8]),
    .pop          (pop[15:8]),
    .home_credit  (home_credit[15:8]),
    .grant_wake   (grant_wake[1]),
    .grant_valid  (grant_valid[1]),
    .grant_queue  (grant_queue[5:3]),
    .grant_thief  (grant_thief[9:5]),
    .result_valid (result_valid[1]),
    .result_hit   (result_hit[1]),
    .result_count (result_count[5:3]),
    .steal_room   (steal_room[1]),
    .occupancy    (occupancy[111:56]),
    .busy         (busy[1]),
    .lane_valid   (lane_valid[1]),
    .lane_core    (lane_core[9:5]),
    .lane_stolen  (lane_stolen[1]),
    .lane_data    (lane_data[127:64]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  rxq_slice u_slice2 (
    .clk          (slice_clk[2]),
    .rst_n        (core_rst_n),
    .enq_wake     (enq_wake[2]),
    .enq_valid    (enq_valid[2]),
    .enq_queue    (enq_queue),
    .enq_data     (enq_data),
    .enq_space    (enq_space[23:16]),
    .pop          (pop[23:16]),
    .home_credit  (home_credit[23:16]),
    .grant_wake   (grant_wake[2]),
    .grant_valid  (grant_valid[2]),
    .grant_queue  (grant_queue[8:6]),
    .grant_thief  (grant_thief[14:10]),
    .result_valid (result_valid[2]),
    .result_hit   (result_hit[2]),
    .result_count (result_count[8:6]),
    .steal_room   (steal_room[2]),
    .occupancy    (occupancy[167:112]),
    .busy         (busy[2]),
    .lane_valid   (lane_valid[2]),
    .lane_core    (lane_core[14:10]),
    .lane_stolen  (lane_stolen[2]),
    .lane_data    (lane_data[191:128]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  rxq_slice u_slice3 (
    .clk          (slice_clk[3]),
    .rst_n        (core_rst_n),
    .enq_wake     (enq_wake[3]),
    .enq_valid    (enq_valid[3]),
    .enq_queue    (enq_queue),
    .enq_data     (enq_data),
    .enq_space    (enq_space[31:24]),
    .pop          (pop[31:24]),
    .home_credit  (home_credit[31:24]),
    .grant_wake   (grant_wake[3]),
    .grant_valid  (grant_valid[3]),
    .grant_queue  (grant_queue[11:9]),
    .grant_thief  (grant_thief[19:15]),
    .result_valid (result_valid[3]),
    .result_hit   (result_hit[3]),
    .result_count (result_count[11:9]),
    .steal_room   (steal_room[3]),
    .occupancy    (occupancy[223:168]),
    .busy         (busy[3]),
    .lane_valid   (lane_valid[3]),
    .lane_core    (lane_core[19:15]),
    .lane_stolen  (lane_stolen[3]),
    .lane_data    (lane_data[255:192]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // steal allocator and crossbar
  rxq_alloc u_alloc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_valid      (core_valid),
    .core_data       (core_data),
    .core_ready      (core_ready),
    .core_pop        (core_pop),
    .core_steal      (core_steal),
    .lane_valid      (lane_valid),
    .lane_core       (lane_core),
    .lane_stolen     (lane_stolen),
    .lane_data       (lane_data),
    .occupancy       (occupancy),
    .steal_room      (steal_room),
    .busy            (busy),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_count    (result_count),
    .pop             (pop),
    .home_credit     (home_credit),
    .grant_wake      (grant_wake),
    .grant_valid     (grant_valid),
    .grant_queue     (grant_queue),
    .grant_thief     (grant_thief),
    .pop_drop        (pop_drop),
    .steal_hit_valid (steal_hit_valid),
    .steal_hit_core  (steal_hit_core),
    .steal_hit_count (steal_hit_count),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:16]),
    .scan_out        (scan_out[35:16])
  );

  // Top chains 36 to 39 are stitched after the floorplan.
  assign scan_out[TOP_CHAINS-1:PARTITION_CHAINS] = '0;

  // serve the ring
  rxq_ring_node u_ring (
    .ring_clk            (ring_clk),
    .rst_n               (ring_logic_rst_n),
    .ready_allow         (ring_ready_allow),
    .scan_en             (scan_en),
    .ring_node_id        (ring_node_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_in_ready       (ring_in_ready),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_ready      (ring_out_ready),
    .core_rst_n          (core_rst_n),
    .crossing_req        (crossing_req),
    .crossing_write      (crossing_write),
    .crossing_address    (crossing_address),
    .crossing_write_data (crossing_write_data),
    .crossing_ack        (crossing_ack),
    .crossing_status     (crossing_status),
    .crossing_read_data  (crossing_read_data)
  );

  // hold the registers
  rxq_csr u_csr (
    .clk                 (bank_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .crossing_req        (crossing_req),
    .crossing_write      (crossing_write),
    .crossing_address    (crossing_address),
    .crossing_write_data (crossing_write_data),
    .crossing_ack        (crossing_ack),
    .crossing_status     (crossing_status),
    .crossing_read_data  (crossing_read_data),
    .table_write         (table_write),
    .table_write_index   (table_write_index),
    .table_write_core    (table_write_core),
    .table_read_index    (table_read_index),
    .table_read_core     (table_read_core),
    .pop_drop            (pop_drop),
    .steal_hit_valid     (steal_hit_valid),
    .steal_hit_core      (steal_hit_core),
    .steal_hit_count     (steal_hit_count)
  );

endmodule
