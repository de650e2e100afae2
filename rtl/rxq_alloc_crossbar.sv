// Lane to port crossbar

module rxq_alloc_crossbar
  import rxq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [NUM_SLICES-1:0]            lane_valid,
  input  logic [NUM_SLICES*CORE_WIDTH-1:0] lane_core,
  input  logic [NUM_SLICES-1:0]            lane_stolen,
  input  logic [NUM_SLICES*DESC_WIDTH-1:0] lane_data,
  output logic [NUM_CORES-1:0]             home_write,
  output logic [NUM_SLICES*DESC_WIDTH-1:0] home_data,
  output logic [NUM_CORES-1:0]             stolen_write,
  output logic [NUM_CORES*DESC_WIDTH-1:0]  stolen_data,
  output logic                             lanes_held
);

  logic [NUM_SLICES-1:0]  held_valid;
  logic [CORE_WIDTH-1:0]  held_core [NUM_SLICES];
  logic [NUM_SLICES-1:0]  held_stolen;
  logic [DESC_WIDTH-1:0]  held_data [NUM_SLICES];

  // Register the lanes
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_lane
    rxq_alloc_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .lane_valid  (lane_valid[slice]),
      .lane_core   (lane_core[CORE_WIDTH*slice +: CORE_WIDTH]),
      .lane_stolen (lane_stolen[slice]),
      .lane_data   (lane_data[DESC_WIDTH*slice +: DESC_WIDTH]),
      .held_valid  (held_valid[slice]),
      .held_core   (held_core[slice]),
      .held_stolen (held_stolen[slice]),
      .held_data   (held_data[slice])
    );

    assign home_data[DESC_WIDTH*slice +: DESC_WIDTH] = held_data[slice];
  end

  assign lanes_held = |held_valid;

  // Decode each port
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_port
    localparam int HOME_SLICE = core / QUEUES_PER_SLICE;
    localparam int LOCAL      = core % QUEUES_PER_SLICE;

    logic [NUM_SLICES-1:0] stolen_select;
    logic [DESC_WIDTH-1:0] stolen_word;

    // Take home descriptors from the home slice
    assign home_write[core] = held_valid[HOME_SLICE]
                            & ~held_stolen[HOME_SLICE]
                            & (held_core[HOME_SLICE][LOCAL_WIDTH-1:0] == LOCAL_WIDTH'(LOCAL));

    // Take stolen descriptors from any lane
    always_comb begin
      stolen_word = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        stolen_select[slice] = held_valid[slice] & held_stolen[slice] & (held_core[slice] == CORE_WIDTH'(core));
        stolen_word = stolen_word | ({DESC_WIDTH{stolen_select[slice]}} & held_data[slice]);
      end
    end

    assign stolen_write[core]                         = |stolen_select;
    assign stolen_data[DESC_WIDTH*core +: DESC_WIDTH] = stolen_word;
  end

endmodule
