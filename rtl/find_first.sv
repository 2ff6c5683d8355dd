module find_first #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // binary tree, lowest index wins
  logic [WIDTH-1:0]      node_found [INDEX_BITS+1];
  logic [INDEX_BITS-1:0] node_index [INDEX_BITS+1][WIDTH];

  always_comb begin
    node_found[0] = bits;
    for (int node = 0; node < WIDTH; node++) begin
      node_index[0][node] = '0;
    end

    for (int level = 1; level <= INDEX_BITS; level++) begin
      node_found[level] = '0;
      for (int node = 0; node < WIDTH; node++) begin
        node_index[level][node] = '0;
      end
      for (int node = 0; node < (WIDTH >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] | node_found[level-1][2*node+1];
        if (node_found[level-1][2*node]) begin
          node_index[level][node] = node_index[level-1][2*node];
        end else begin
          node_index[level][node] = node_index[level-1][2*node+1];
          node_index[level][node][level-1] = 1'b1;
        end
      end
    end

    found = node_found[INDEX_BITS][0];
    index = node_index[INDEX_BITS][0];
  end

endmodule
