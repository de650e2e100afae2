// Reset synchroniser with early ready gate

module rxq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic ready_allow,
  output logic rst_n
);

  logic pin_synced_n;
  logic rst_delay_n;

  rxq_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (pin_synced_n)
  );

  // Delay the logic reset one edge behind the ready gate so that every
  // ready output is low before the logic behind it enters reset.
  always_ff @(posedge clk) begin
    rst_delay_n <= pin_synced_n;
  end

  assign ready_allow = pin_synced_n;
  assign rst_n       = rst_delay_n;

endmodule
