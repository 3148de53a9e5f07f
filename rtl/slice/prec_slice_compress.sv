// ----------------------------------------------------------------------------
// prec_slice_compress.sv    Carry-save reduction of operand rows
// ----------------------------------------------------------------------------

module prec_slice_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Every level turns each group of three rows into two
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int v = 0; v < level; v++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = count - count / 3;
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  for (genvar v = 0; v <= LEVELS; v++) begin : g_level
    localparam int COUNT = rows_at(v);

    logic [WIDTH-1:0] row [COUNT];

    if (v == 0) begin : g_inputs
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[WIDTH*r +: WIDTH];
      end
    end else begin : g_adders
      localparam int PREVIOUS = rows_at(v - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first    = g_level[v-1].row[3*g];
        assign second   = g_level[v-1].row[3*g+1];
        assign third    = g_level[v-1].row[3*g+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);

        assign row[2*g]   = first ^ second ^ third;
        assign row[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign row[r - GROUPS] = g_level[v-1].row[r];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
