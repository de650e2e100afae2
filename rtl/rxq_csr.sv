// Control and status registers

module rxq_csr
  import rxq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // crossing from the ring node
  input  logic                         crossing_req,
  input  logic                         crossing_write,
  input  logic [11:0]                  crossing_address,
  input  logic [31:0]                  crossing_write_data,
  output logic                         crossing_ack,
  output logic [1:0]                   crossing_status,
  output logic [31:0]                  crossing_read_data,

  // table port of the steering unit
  output logic                         table_write,
  output logic [TABLE_INDEX_WIDTH-1:0] table_write_index,
  output logic [CORE_WIDTH-1:0]        table_write_core,
  output logic [TABLE_INDEX_WIDTH-1:0] table_read_index,
  input  logic [CORE_WIDTH-1:0]        table_read_core,

  // allocator events
  input  logic [NUM_CORES-1:0]         pop_drop,
  input  logic                         steal_hit_valid,
  input  logic [CORE_WIDTH-1:0]        steal_hit_core,
  input  logic [STEAL_COUNT_WIDTH-1:0] steal_hit_count
);

  localparam int ADDRESS_WIDTH = 12;
  localparam int DATA_WIDTH = 32;
  localparam logic [DATA_WIDTH-1:0] BLOCK_ID = 32'h5258_5131;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [ADDRESS_WIDTH-1:0] POP_ERROR_ADDRESS = 12'h200;
  localparam logic [ADDRESS_WIDTH-1:0] ID_ADDRESS = 12'h201;
  localparam logic [ADDRESS_WIDTH-CORE_WIDTH-1:0] COUNTER_BLOCK = 7'h08;

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    DONE
  } state_t;

  state_t                      state;
  logic                        req_synced;
  logic                        capture;
  logic                        access;
  logic                        release_ack;
  logic                        ack_q;
  logic                        capture_clk;
  logic                        request_write;
  logic [ADDRESS_WIDTH-1:0]    request_address;
  logic [DATA_WIDTH-1:0]       request_write_data;

  logic                        table_select;
  logic                        counter_select;
  logic                        error_select;
  logic                        id_select;
  logic [1:0]                  read_status;
  logic [DATA_WIDTH-1:0]       read_value;
  logic                        response_clk;

  logic                        hit_valid_q;
  logic [CORE_WIDTH-1:0]       hit_core_q;
  logic [STEAL_COUNT_WIDTH-1:0] hit_count_q;
  logic [DATA_WIDTH-1:0]       steal_count [NUM_CORES];
  logic [DATA_WIDTH-1:0]       count_sum;
  logic [NUM_CORES-1:0]        count_hit;
  logic [NUM_CORES-1:0]        count_write;
  logic [NUM_CORES-1:0]        count_clk;

  logic [NUM_CORES-1:0]        pop_error;
  logic [NUM_CORES-1:0]        error_clear;
  logic                        error_clk;

  // synchronise the request
  rxq_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (crossing_req),
    .q   (req_synced)
  );

  // After reset the request is taken only once it has been seen low, so a
  // request left high by an aborted access is never served twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_synced) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= DONE;
        end
        default: begin
          if (!req_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign capture = (state == IDLE) & req_synced;
  assign access = state == ACCESS;
  assign release_ack = (state == DONE) & ~req_synced;

  // drive the acknowledge from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (release_ack) begin
      ack_q <= 1'b0;
    end
  end

  assign crossing_ack = ack_q;

  // Load the request and response banks only on the handshake, never on
  // reset, so held data does not move while the other side may sample it.
  rxq_clock_gate u_gate_capture (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write <= crossing_write;
    request_address <= crossing_address;
    request_write_data <= crossing_write_data;
  end

  // decode the address
  assign table_select = request_address[ADDRESS_WIDTH-1:TABLE_INDEX_WIDTH] == '0;
  assign counter_select = request_address[ADDRESS_WIDTH-1:CORE_WIDTH] == COUNTER_BLOCK;
  assign error_select = request_address == POP_ERROR_ADDRESS;
  assign id_select = request_address == ID_ADDRESS;

  // drive the table port
  assign table_write = access & request_write & table_select;
  assign table_write_index = request_address[TABLE_INDEX_WIDTH-1:0];
  assign table_write_core = request_write_data[CORE_WIDTH-1:0];
  assign table_read_index = request_address[TABLE_INDEX_WIDTH-1:0];

  // select the read data
  always_comb begin
    read_status = STATUS_DONE;
    read_value = '0;
    if (table_select) begin
      read_value[CORE_WIDTH-1:0] = table_read_core;
    end else if (counter_select) begin
      read_value = steal_count[request_address[CORE_WIDTH-1:0]];
    end else if (error_select) begin
      read_value = pop_error;
    end else if (id_select) begin
      read_value = BLOCK_ID;
    end else begin
      read_status = STATUS_BAD_ADDRESS;
    end
    if (request_write) begin
      read_value = '0;
    end
  end

  // hold the response
  rxq_clock_gate u_gate_response (
    .clk_in      (clk),
    .enable      (access),
    .test_enable (scan_en),
    .clk_out     (response_clk)
  );

  always_ff @(posedge response_clk) begin
    crossing_status <= read_status;
    crossing_read_data <= read_value;
  end

  // register the steal hits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      hit_core_q <= '0;
      hit_count_q <= '0;
    end else begin
      hit_valid_q <= steal_hit_valid;
      hit_core_q <= steal_hit_core;
      hit_count_q <= steal_hit_count;
    end
  end

  // add the hit to its counter
  assign count_sum = steal_count[hit_core_q] + DATA_WIDTH'(hit_count_q);

  // A register write wins over a hit on the same counter in the same cycle.
  for (genvar c = 0; c < NUM_CORES; c++) begin : g_count
    assign count_hit[c] = hit_valid_q & (hit_core_q == CORE_WIDTH'(c));
    assign count_write[c] = access & request_write & counter_select & (request_address[CORE_WIDTH-1:0] == CORE_WIDTH'(c));

    rxq_clock_gate u_gate_count (
      .clk_in      (clk),
      .enable      (count_hit[c] | count_write[c] | ~rst_n),
      .test_enable (scan_en),
      .clk_out     (count_clk[c])
    );

    logic [DATA_WIDTH-1:0] count_q;

    always_ff @(posedge count_clk[c]) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (count_write[c]) begin
        count_q <= request_write_data;
      end else begin
        count_q <= count_sum;
      end
    end

    assign steal_count[c] = count_q;
  end

  // A new drop wins over a clear of the same bit in the same cycle.
  assign error_clear = (access & request_write & error_select) ? request_write_data[NUM_CORES-1:0] : '0;

  rxq_clock_gate u_gate_error (
    .clk_in      (clk),
    .enable      ((|pop_drop) | (|error_clear) | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      pop_error <= '0;
    end else begin
      pop_error <= (pop_error & ~error_clear) | pop_drop;
    end
  end

endmodule
