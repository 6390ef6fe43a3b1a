module nst_slice_compare #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] entry,
  input  logic [WIDTH-1:0] key,
  output logic             less,
  output logic             equal
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // log-depth magnitude tree, most significant half decides first
  logic [SPAN-1:0] less_level [LEVELS+1];
  logic [SPAN-1:0] equal_level [LEVELS+1];

  for (genvar bit_index = 0; bit_index < SPAN; bit_index++) begin : g_leaf
    if (bit_index < WIDTH) begin : g_used
      assign less_level[0][bit_index] = !entry[bit_index] && key[bit_index];
      assign equal_level[0][bit_index] = entry[bit_index] == key[bit_index];
    end else begin : g_pad
      assign less_level[0][bit_index] = 1'b0;
      assign equal_level[0][bit_index] = 1'b1;
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (SPAN >> level); node++) begin : g_node
      assign less_level[level][node] = less_level[level-1][2*node+1] || (equal_level[level-1][2*node+1] && less_level[level-1][2*node]);
      assign equal_level[level][node] = equal_level[level-1][2*node+1] && equal_level[level-1][2*node];
    end
    for (genvar node = (SPAN >> level); node < SPAN; node++) begin : g_unused
      assign less_level[level][node] = 1'b0;
      assign equal_level[level][node] = 1'b0;
    end
  end

  assign less = less_level[LEVELS][0];
  assign equal = equal_level[LEVELS][0];

endmodule
