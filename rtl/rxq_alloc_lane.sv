// Allocator lane register

module rxq_alloc_lane
  import rxq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  lane_valid,
  input  logic [CORE_WIDTH-1:0] lane_core,
  input  logic                  lane_stolen,
  input  logic [DESC_WIDTH-1:0] lane_data,
  output logic                  held_valid,
  output logic [CORE_WIDTH-1:0] held_core,
  output logic                  held_stolen,
  output logic [DESC_WIDTH-1:0] held_data
);

  logic data_clk;

  // Register lane control
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid  <= 1'b0;
      held_core   <= '0;
      held_stolen <= 1'b0;
    end
    else begin
      held_valid  <= lane_valid;
      held_core   <= lane_core;
      held_stolen <= lane_stolen;
    end
  end

  // Register lane data
  rxq_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (lane_valid | reset),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= lane_data;
  end

endmodule
