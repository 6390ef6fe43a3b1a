module nst_slice_first_free #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         busy,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // lowest free position, by a log-depth tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SPAN >> level;

    logic [NODES-1:0]  node_found;
    logic [LEVELS-1:0] node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign node_found[node] = (node < WIDTH) ? !busy[node % WIDTH] : 1'b0;
        assign node_index[node] = '0;
      end else begin : g_join
        logic low_found;

        assign low_found = g_level[level-1].node_found[2*node];
        assign node_found[node] = low_found || g_level[level-1].node_found[2*node+1];
        assign node_index[node] = low_found ? g_level[level-1].node_index[2*node] : (g_level[level-1].node_index[2*node+1] | LEVELS'(1 << (level - 1)));
      end
    end
  end

  assign found = g_level[LEVELS].node_found[0];
  assign index = g_level[LEVELS].node_index[0];

endmodule
