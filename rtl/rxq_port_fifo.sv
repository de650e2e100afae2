// Port buffer FIFO

module rxq_port_fifo
  import rxq_pkg::*;
#(
  parameter int DEPTH = HOME_DEPTH
) (
  input  logic                  clk,
  input  logic                  port_clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [DESC_WIDTH-1:0] write_data,
  input  logic                  read,
  output logic                  head_valid,
  output logic                  head_valid_next,
  output logic [DESC_WIDTH-1:0] head_data
);

  localparam int BODY          = DEPTH - 1;
  localparam int POINTER_WIDTH = 2;
  localparam int COUNT_WIDTH   = 3;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   body_count;
  logic [DESC_WIDTH-1:0]    body [BODY];
  logic                     body_empty;
  logic                     write_head;
  logic                     write_body;
  logic                     refill;
  logic                     head_load;
  logic                     head_clk;
  logic [BODY-1:0]          entry_load;
  logic [BODY-1:0]          entry_clk;
  logic [DESC_WIDTH-1:0]    oldest;

  // Steer the write
  assign body_empty = body_count == '0;
  assign write_head = write & (~head_valid | read) & body_empty;
  assign write_body = write & ~write_head;
  assign refill     = read & ~body_empty;
  assign head_load  = write_head | refill;

  assign head_valid_next = (head_valid & ~read) | head_load;

  // Read the oldest body entry
  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < BODY; entry++) begin
      oldest = oldest | ({DESC_WIDTH{read_pointer == POINTER_WIDTH'(entry)}} & body[entry]);
    end
  end

  // Load the head
  rxq_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill) begin
      head_data <= oldest;
    end
    else begin
      head_data <= write_data;
    end
  end

  // Write body entries
  // Clock the free entry on every write, also one that goes to the head, to keep the ready
  // input out of the gate enables. That entry holds nothing then, so the extra load is harmless.
  for (genvar entry = 0; entry < BODY; entry++) begin : g_entry
    assign entry_load[entry] = write & (write_pointer == POINTER_WIDTH'(entry));

    rxq_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (entry_load[entry] | reset),
      .test_enable (scan_en),
      .clk_out     (entry_clk[entry])
    );

    logic [DESC_WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign body[entry] = word;
  end

  // Move pointers and count
  always_ff @(posedge port_clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      body_count    <= '0;
    end
    else begin
      head_valid <= head_valid_next;
      if (refill) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_body) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      body_count <= body_count + COUNT_WIDTH'(write_body) - COUNT_WIDTH'(refill);
    end
  end

endmodule
