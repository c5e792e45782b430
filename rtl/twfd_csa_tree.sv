// ============================================================================
// twfd_csa_tree.sv  Carry-save reduction of rows to two
// ============================================================================

module twfd_csa_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 35
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Row counts per layer
  function automatic int rows_after(int count, int layers);
    int remaining;
    remaining = count;
    for (int layer = 0; layer < layers; layer++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int tree_depth(int count);
    int remaining;
    int layers;
    remaining = count;
    layers = 0;
    for (int step = 0; step < 32; step++) begin
      if (remaining > 2) begin
        remaining = 2 * (remaining / 3) + remaining % 3;
        layers++;
      end
    end
    return layers;
  endfunction

  localparam int DEPTH = tree_depth(ROWS);

  // 3:2 compressor layers
  for (genvar layer = 0; layer <= DEPTH; layer++) begin : g_layer
    localparam int COUNT  = rows_after(ROWS, layer);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] layer_rows [COUNT];

    if (layer == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign layer_rows[row] = rows[row];
      end
    end else begin : g_compress
      localparam int BEFORE        = rows_after(ROWS, layer - 1);
      localparam int BEFORE_GROUPS = BEFORE / 3;

      for (genvar group = 0; group < BEFORE_GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first    = g_layer[layer-1].layer_rows[3*group];
        assign second   = g_layer[layer-1].layer_rows[3*group+1];
        assign third    = g_layer[layer-1].layer_rows[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);

        assign layer_rows[2*group]   = first ^ second ^ third;
        assign layer_rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar row = 0; row < BEFORE % 3; row++) begin : g_pass
        assign layer_rows[2*BEFORE_GROUPS+row] = g_layer[layer-1].layer_rows[3*BEFORE_GROUPS+row];
      end
    end
  end

  assign sum   = g_layer[DEPTH].layer_rows[0];
  assign carry = g_layer[DEPTH].layer_rows[1];

endmodule
