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
  logic                  core_valid_next;
  logic                  offer_next;
  logic                  turn_next;
  logic                  home_credit_next;
  logic                  home_valid;
  logic                  home_valid_stall;
  logic                  home_valid_read;
  logic                  stolen_valid;
  logic                  stolen_valid_stall;
  logic                  stolen_valid_read;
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
  assign home_transfer   = transfer & ~offer_stolen;
  assign stolen_transfer = transfer & offer_stolen;
  assign stolen_held     = stolen_valid;

  // Hold home and stolen entries
  rxq_port_fifo #(
    .DEPTH (HOME_DEPTH)
  ) u_home (
    .clk              (clk),
    .port_clk         (port_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write            (home_write),
    .write_data       (home_data),
    .read_offered     (core_valid & ~offer_stolen),
    .core_ready       (core_ready),
    .head_valid       (home_valid),
    .head_valid_stall (home_valid_stall),
    .head_valid_read  (home_valid_read),
    .head_data        (home_head)
  );

  rxq_port_fifo #(
    .DEPTH (STOLEN_DEPTH)
  ) u_stolen (
    .clk              (clk),
    .port_clk         (port_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write            (stolen_write),
    .write_data       (stolen_data),
    .read_offered     (core_valid & offer_stolen),
    .core_ready       (core_ready),
    .head_valid       (stolen_valid),
    .head_valid_stall (stolen_valid_stall),
    .head_valid_read  (stolen_valid_read),
    .head_data        (stolen_head)
  );

  // Work out the next state for a stall and for a transfer
  // As in the FIFOs, both outcomes come from registered state and the writes, and the late
  // ready only selects between them.
  (* keep *) logic [3:0] stall_state;
  (* keep *) logic [3:0] transfer_state;

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic taken;
    logic home_next;
    logic stolen_next;
    logic turn;
    logic offer;

    assign taken       = (outcome == 1) & core_valid;
    assign home_next   = (outcome == 1) ? home_valid_read : home_valid_stall;
    assign stolen_next = (outcome == 1) ? stolen_valid_read : stolen_valid_stall;

    // Alternate when both hold entries
    assign turn = taken ? ~offer_stolen : turn_stolen;

    always_comb begin
      if (core_valid & ~taken) begin
        offer = offer_stolen;
      end
      else if (home_next & stolen_next) begin
        offer = turn;
      end
      else begin
        offer = stolen_next;
      end
    end

    if (outcome == 0) begin : g_stall
      assign stall_state = {home_next | stolen_next, offer, turn, taken & ~offer_stolen};
    end
    else begin : g_transfer
      assign transfer_state = {home_next | stolen_next, offer, turn, taken & ~offer_stolen};
    end
  end

  // Select the outcome by the ready
  assign {core_valid_next, offer_next, turn_next, home_credit_next} = core_ready ? transfer_state : stall_state;

  always_ff @(posedge port_clk) begin
    if (reset) begin
      core_valid    <= 1'b0;
      offer_stolen  <= 1'b0;
      turn_stolen   <= 1'b0;
      home_credit   <= 1'b0;
    end
    else begin
      core_valid    <= core_valid_next;
      offer_stolen  <= offer_next;
      turn_stolen   <= turn_next;
      home_credit   <= home_credit_next;
    end
  end

  // Select the offered head
  assign core_data = offer_stolen ? stolen_head : home_head;

endmodule
