// Ranking merge node

module rxq_alloc_merge
  import rxq_pkg::*;
#(
  parameter int INDEX_WIDTH = 1
) (
  input  logic [OCC_WIDTH-1:0]   low_best,
  input  logic [INDEX_WIDTH-1:0] low_best_index,
  input  logic [OCC_WIDTH-1:0]   low_second,
  input  logic [INDEX_WIDTH-1:0] low_second_index,
  input  logic [OCC_WIDTH-1:0]   high_best,
  input  logic [INDEX_WIDTH-1:0] high_best_index,
  input  logic [OCC_WIDTH-1:0]   high_second,
  input  logic [INDEX_WIDTH-1:0] high_second_index,
  output logic [OCC_WIDTH-1:0]   best,
  output logic [INDEX_WIDTH:0]   best_index,
  output logic [OCC_WIDTH-1:0]   second,
  output logic [INDEX_WIDTH:0]   second_index
);

  logic low_wins;
  logic low_second_wins;
  logic low_best_beats_second;

  // Compare in parallel, ties to the low side
  assign low_wins              = low_best >= high_best;
  assign low_second_wins       = low_second >= high_best;
  assign low_best_beats_second = low_best >= high_second;

  // Keep the best two
  always_comb begin
    if (low_wins) begin
      best       = low_best;
      best_index = {1'b0, low_best_index};
      if (low_second_wins) begin
        second       = low_second;
        second_index = {1'b0, low_second_index};
      end
      else begin
        second       = high_best;
        second_index = {1'b1, high_best_index};
      end
    end
    else begin
      best       = high_best;
      best_index = {1'b1, high_best_index};
      if (low_best_beats_second) begin
        second       = low_best;
        second_index = {1'b0, low_best_index};
      end
      else begin
        second       = high_second;
        second_index = {1'b1, high_second_index};
      end
    end
  end

endmodule
