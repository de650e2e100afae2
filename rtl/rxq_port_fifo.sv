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
  input  logic                  read_offered,
  input  logic                  core_ready,
  output logic                  head_valid,
  output logic                  head_valid_stall,
  output logic                  head_valid_read,
  output logic [DESC_WIDTH-1:0] head_data
);

  localparam int BODY          = DEPTH - 1;
  localparam int POINTER_WIDTH = 2;
  localparam int COUNT_WIDTH   = 3;
  localparam int STATE_WIDTH   = 2 + 2 * POINTER_WIDTH + COUNT_WIDTH;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   body_count;
  logic [DESC_WIDTH-1:0]    body [BODY];
  logic                     body_empty;
  logic                     head_load;
  logic                     head_valid_next;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [COUNT_WIDTH-1:0]   body_count_next;
  logic                     head_clk;
  logic [BODY-1:0]          entry_load;
  logic [BODY-1:0]          entry_clk;
  logic [DESC_WIDTH-1:0]    oldest;

  assign body_empty = body_count == '0;

  // Work out the next state for a stall and for a read
  // core_ready arrives late in the cycle, so both outcomes are built from registered state and
  // the write, and kept apart, and the ready only selects between them at the end. Its paths
  // then stay short and can take the hold delay that the port budget asks for.
  (* keep *) logic [STATE_WIDTH-1:0] stall_state;
  (* keep *) logic [STATE_WIDTH-1:0] read_state;

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic                     read;
    logic                     write_head;
    logic                     write_body;
    logic                     refill;
    logic                     load;
    logic                     valid;
    logic [POINTER_WIDTH-1:0] read_next;
    logic [POINTER_WIDTH-1:0] write_next;
    logic [COUNT_WIDTH-1:0]   count_next;

    // Steer the write
    assign read       = (outcome == 1) & read_offered;
    assign write_head = write & (~head_valid | read) & body_empty;
    assign write_body = write & ~write_head;
    assign refill     = read & ~body_empty;
    assign load       = write_head | refill;
    assign valid      = (head_valid & ~read) | load;

    // Move pointers and count
    assign read_next  = ~refill ? read_pointer
                      : (read_pointer == POINTER_WIDTH'(BODY - 1)) ? '0 : read_pointer + 1'b1;
    assign write_next = ~write_body ? write_pointer
                      : (write_pointer == POINTER_WIDTH'(BODY - 1)) ? '0 : write_pointer + 1'b1;
    assign count_next = body_count + COUNT_WIDTH'(write_body) - COUNT_WIDTH'(refill);

    if (outcome == 0) begin : g_stall
      assign stall_state = {load, valid, read_next, write_next, count_next};
    end
    else begin : g_read
      assign read_state = {load, valid, read_next, write_next, count_next};
    end
  end

  // Select the outcome by the ready
  assign {head_load, head_valid_next, read_pointer_next, write_pointer_next, body_count_next}
    = core_ready ? read_state : stall_state;

  assign head_valid_stall = stall_state[STATE_WIDTH-2];
  assign head_valid_read  = read_state[STATE_WIDTH-2];

  // Read the oldest body entry
  always_comb begin
    oldest = '0;
    for (int entry = 0; entry < BODY; entry++) begin
      oldest = oldest | ({DESC_WIDTH{read_pointer == POINTER_WIDTH'(entry)}} & body[entry]);
    end
  end

  // Load the head
  // The head loads the write only when the body is empty and the oldest entry otherwise, so
  // the choice needs no ready, and only the gate enable does.
  rxq_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (body_empty) begin
      head_data <= write_data;
    end
    else begin
      head_data <= oldest;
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

  // Update pointers and count
  always_ff @(posedge port_clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      body_count    <= '0;
    end
    else begin
      head_valid    <= head_valid_next;
      read_pointer  <= read_pointer_next;
      write_pointer <= write_pointer_next;
      body_count    <= body_count_next;
    end
  end

endmodule
