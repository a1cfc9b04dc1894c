// Index of the lowest (or highest) set bit, as a balanced tree
module pqi_blob_first #(
  parameter int INDEX_W = 7,
  parameter bit HIGHEST = 1'b0
) (
  input  logic [(1<<INDEX_W)-1:0] bits,
  output logic                    found,
  output logic [INDEX_W-1:0]      index
);

  localparam int WIDTH = 1 << INDEX_W;

  logic [WIDTH-1:0]   node_found [INDEX_W+1];
  logic [INDEX_W-1:0] node_index [INDEX_W+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= INDEX_W; level++) begin
      node_found[level] = '0;
      for (int node = 0; node < WIDTH; node++) begin
        node_index[level][node] = '0;
      end
    end

    for (int node = 0; node < WIDTH; node++) begin
      node_found[0][node] = bits[node];
      node_index[0][node] = INDEX_W'(node);
    end

    // Each level joins pairs and keeps the preferred side that holds a bit
    for (int level = 1; level <= INDEX_W; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] | node_found[level-1][2*node+1];
        if (HIGHEST) begin
          node_index[level][node] = node_found[level-1][2*node+1] ? node_index[level-1][2*node+1]
                                                                 : node_index[level-1][2*node];
        end else begin
          node_index[level][node] = node_found[level-1][2*node] ? node_index[level-1][2*node]
                                                               : node_index[level-1][2*node+1];
        end
      end
    end
  end

  assign found = node_found[INDEX_W][0];
  assign index = node_index[INDEX_W][0];

endmodule
