// Indirection table

module rxq_table
  import rxq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // steering read
  input  logic [TABLE_INDEX_WIDTH-1:0] steer_index,
  output logic [CORE_WIDTH-1:0]        steer_core,

  // register port
  input  logic                         write,
  input  logic [TABLE_INDEX_WIDTH-1:0] write_index,
  input  logic [CORE_WIDTH-1:0]        write_core,
  input  logic [TABLE_INDEX_WIDTH-1:0] read_index,
  output logic [CORE_WIDTH-1:0]        read_core
);

  logic                  table_clk;
  logic [CORE_WIDTH-1:0] entry [TABLE_ENTRIES];

  // gate the table clock
  rxq_clock_gate u_gate_table (
    .clk_in      (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (table_clk)
  );

  // load the entries
  always_ff @(posedge table_clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (!rst_n) begin
        entry[i] <= CORE_WIDTH'(i);
      end else if (write && (write_index == TABLE_INDEX_WIDTH'(i))) begin
        entry[i] <= write_core;
      end
    end
  end

  // read both ports
  assign steer_core = entry[steer_index];
  assign read_core = entry[read_index];

endmodule
