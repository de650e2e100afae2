// Dykhtau-RXQ shared parameters

package rxq_pkg;

  // block size
  localparam int NUM_CORES        = 32;
  localparam int NUM_SLICES       = 4;
  localparam int QUEUES_PER_SLICE = 8;
  localparam int CORE_WIDTH       = 5;
  localparam int LOCAL_WIDTH      = 3;

  // descriptor
  localparam int DESC_WIDTH       = 64;
  localparam int CONN_MSB         = 63;
  localparam int CONN_LSB         = 48;

  // queue storage
  localparam int QUEUE_DEPTH      = 64;
  localparam int PREFETCH_DEPTH   = 6;
  localparam int QUEUE_CAPACITY   = QUEUE_DEPTH + PREFETCH_DEPTH;
  localparam int OCC_WIDTH        = 7;
  localparam int RAM_ADDR_WIDTH   = 7;

  // stealing
  localparam int MAX_STEAL        = 4;
  localparam int STEAL_COUNT_WIDTH = 3;

  // port buffers and credits
  localparam int HOME_DEPTH       = 5;
  localparam int STOLEN_DEPTH     = 4;
  localparam int MAX_POPS         = 15;
  localparam int POP_COUNT_WIDTH  = 4;

  // indirection table
  localparam int TABLE_ENTRIES    = 128;
  localparam int TABLE_INDEX_WIDTH = 7;

  // ring flit
  localparam int FLIT_WIDTH       = 56;

  // scan chains per level
  localparam int SLICE_CHAINS     = 4;
  localparam int ALLOC_CHAINS     = 20;
  localparam int TOP_CHAINS       = 40;

endpackage
