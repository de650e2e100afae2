// Queue pair SRAM control

module rxq_queue_pair
  import rxq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       enq_valid,
  input  logic                       enq_select,
  input  logic [DESC_WIDTH-1:0]      enq_data,
  input  logic [1:0]                 flops_full,
  input  logic [1:0]                 flops_nearly_full,
  output logic [1:0]                 append_valid,
  output logic [1:0][DESC_WIDTH-1:0] append_data,
  output logic [1:0]                 sram_nearly_full,
  output logic                       refill_active
);

  localparam int POINTER_WIDTH = RAM_ADDR_WIDTH - 1;

  // The steering unit still delivers up to three enqueues after the space
  // bit falls, so the SRAM part stops taking new work three words early.
  localparam int ENQ_IN_FLIGHT = 3;
  localparam int SRAM_LIMIT    = QUEUE_DEPTH - ENQ_IN_FLIGHT;

  // words held in the SRAM part
  logic [1:0][OCC_WIDTH-1:0]     stored;
  logic [1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [1:0][POINTER_WIDTH-1:0] write_pointer;
  logic [1:0]                    in_flight;
  logic                          turn;

  logic [1:0]                    enq_here;
  logic [1:0]                    bypass;
  logic [1:0]                    write;
  logic [1:0]                    read_want;
  logic [1:0]                    read;
  logic [DESC_WIDTH-1:0]         read_data;
  logic [1:0][OCC_WIDTH-1:0]     next_stored;

  // macro ports
  logic                          ram_read;
  logic [RAM_ADDR_WIDTH-1:0]     ram_read_address;
  logic                          ram_write;
  logic [RAM_ADDR_WIDTH-1:0]     ram_write_address;

  // route each enqueue to the flops or the SRAM tail
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      enq_here[q]  = enq_valid & (enq_select == q[0]);
      bypass[q]    = enq_here[q] & (stored[q] == '0) & ~in_flight[q] & ~flops_full[q];
      write[q]     = enq_here[q] & ~bypass[q];
      read_want[q] = (stored[q] != '0) & ~flops_full[q] & ~(flops_nearly_full[q] & in_flight[q]);
    end
  end

  // A queue that is written in this cycle wins the read port. Its SRAM part
  // then never grows while its flops wait for a refill, so 64 words suffice.
  // A queue that wants a read holds SRAM words and takes no bypass, so its
  // enqueue is its write.
  assign read[0] = read_want[0] & (~read_want[1] | enq_here[0] | (~enq_here[1] & ~turn));
  assign read[1] = read_want[1] & ~read[0];

  assign ram_read          = read[0] | read[1];
  assign ram_read_address  = {read[1], read[1] ? read_pointer[1] : read_pointer[0]};
  assign ram_write         = write[0] | write[1];
  assign ram_write_address = {enq_select, enq_select ? write_pointer[1] : write_pointer[0]};

  rxq_queue_ram u_ram (
    .clk     (clk),
    .rd_en   (ram_read),
    .rd_addr (ram_read_address),
    .rd_data (read_data),
    .wr_en   (ram_write),
    .wr_addr (ram_write_address),
    .wr_data (enq_data)
  );

  // count words after this cycle
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      next_stored[q] = stored[q];
      if (write[q] && !read[q]) begin
        next_stored[q] = stored[q] + 1'b1;
      end else if (!write[q] && read[q]) begin
        next_stored[q] = stored[q] - 1'b1;
      end
      sram_nearly_full[q] = (next_stored[q] >= OCC_WIDTH'(SRAM_LIMIT));
    end
  end

  // update pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      in_flight     <= '0;
      turn          <= 1'b0;
    end else begin
      stored <= next_stored;
      for (int q = 0; q < 2; q++) begin
        if (read[q]) begin
          read_pointer[q] <= read_pointer[q] + 1'b1;
        end
        if (write[q]) begin
          write_pointer[q] <= write_pointer[q] + 1'b1;
        end
      end
      in_flight <= read;
      if (read_want[0] && read_want[1]) begin
        turn <= read[0];
      end
    end
  end

  // deliver refills and bypassed enqueues
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      append_valid[q] = in_flight[q] | bypass[q];
      append_data[q]  = in_flight[q] ? read_data : enq_data;
    end
  end

  assign refill_active = |read_want | |in_flight;

  // arm the checks in reset
  // The flag starts low and only a reset sets it, so a random or unknown
  // start state is never checked. The checks read its sampled value, because
  // a disable condition would already see it set at the first reset edge.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check the SRAM part never overflows
  for (genvar q = 0; q < 2; q++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) checks_armed === 1'b1 |-> !(write[q] && !read[q] && stored[q] == OCC_WIDTH'(QUEUE_DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n) checks_armed === 1'b1 |-> stored[q] <= OCC_WIDTH'(QUEUE_DEPTH));
  end

  // The macro returns an undefined word when one address is read and
  // written in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n) checks_armed === 1'b1 |-> !(ram_read && ram_write && ram_read_address == ram_write_address));

endmodule
