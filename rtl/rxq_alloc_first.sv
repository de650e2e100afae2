// Lowest request

module rxq_alloc_first #(
  parameter int WIDTH       = 32,
  parameter int INDEX_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       request,
  output logic [WIDTH-1:0]       first,
  output logic [WIDTH-1:0]       above,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] below [INDEX_WIDTH+1];

  // Spread each request upward
  always_comb begin
    below[0] = request << 1;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      below[level+1] = below[level] | (below[level] << (1 << level));
    end
  end

  // Keep the lowest
  assign first = request & ~below[INDEX_WIDTH];
  assign above = below[INDEX_WIDTH];

  // Encode its position
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      index = index | ({INDEX_WIDTH{first[position]}} & INDEX_WIDTH'(position));
    end
  end

endmodule
