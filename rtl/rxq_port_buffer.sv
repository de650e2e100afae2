// Core port buffer

module rxq_port_buffer
  import rxq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  home_write,
  input  logic [DESC_WIDTH-1:0] home_data,
  input  logic                  stolen_write,
  input  logic [DESC_WIDTH-1:0] stolen_data,
  input  logic                  core_ready,
  output logic                  core_valid,
  output logic [DESC_WIDTH-1:0] core_data,
  output logic                  home_credit,
  output logic                  home_transfer,
  output logic                  stolen_transfer,
  output logic                  stolen_held
);

  logic                  port_clk;
  logic                  offer_stolen;
  logic                  turn_stolen;
  logic                  transfer;
  logic                  hold;
  logic                  turn_next;
  logic                  offer_next;
  logic                  home_valid;
  logic                  home_valid_next;
  logic                  stolen_valid;
  logic                  stolen_valid_next;
  logic [DESC_WIDTH-1:0] home_head;
  logic [DESC_WIDTH-1:0] stolen_head;

  // Gate the port clock
  rxq_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (home_write | stolen_write | home_valid | stolen_valid | home_credit | reset),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  // Detect transfers
  assign transfer        = core_valid & core_ready;
  assign hold            = core_valid & ~core_ready;
  assign home_transfer   = transfer & ~offer_stolen;
  assign stolen_transfer = transfer & offer_stolen;
  assign stolen_held     = stolen_valid;

  // Hold home and stolen entries
  rxq_port_fifo #(
    .DEPTH (HOME_DEPTH)
  ) u_home (
    .clk             (clk),
    .port_clk        (port_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write           (home_write),
    .write_data      (home_data),
    .read            (home_transfer),
    .head_valid      (home_valid),
    .head_valid_next (home_valid_next),
    .head_data       (home_head)
  );

  rxq_port_fifo #(
    .DEPTH (STOLEN_DEPTH)
  ) u_stolen (
    .clk             (clk),
    .port_clk        (port_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write           (stolen_write),
    .write_data      (stolen_data),
    .read            (stolen_transfer),
    .head_valid      (stolen_valid),
    .head_valid_next (stolen_valid_next),
    .head_data       (stolen_head)
  );

  // Alternate when both hold entries
  assign turn_next = transfer ? ~offer_stolen : turn_stolen;

  always_comb begin
    if (hold) begin
      offer_next = offer_stolen;
    end
    else if (home_valid_next & stolen_valid_next) begin
      offer_next = turn_next;
    end
    else begin
      offer_next = stolen_valid_next;
    end
  end

  always_ff @(posedge port_clk) begin
    if (reset) begin
      core_valid    <= 1'b0;
      offer_stolen  <= 1'b0;
      turn_stolen   <= 1'b0;
      home_credit   <= 1'b0;
    end
    else begin
      core_valid    <= home_valid_next | stolen_valid_next;
      offer_stolen  <= offer_next;
      turn_stolen   <= turn_next;
      home_credit   <= home_transfer;
    end
  end

  // Select the offered head
  assign core_data = offer_stolen ? stolen_head : home_head;

endmodule
