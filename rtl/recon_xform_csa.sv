// Carry-save reduction of a set of rows to LEFT rows, by default a sum row and a carry row.
module recon_xform_csa #(
  parameter int WIDTH = 26,
  parameter int ROWS = 14,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1,  // row bits that can be nonzero, row 0 lowest
  parameter logic [WIDTH-1:0] CONSTANT = '0,
  parameter int LEFT = 2                        // rows that the reduction stops at
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [LEFT-1:0][WIDTH-1:0] reduced
);

  // A nonzero constant joins as one more row. The live masks carry known
  // zeros into this module, which synthesis keeps as a hierarchy of its own.
  localparam int ALL = CONSTANT == '0 ? ROWS : ROWS + 1;

  // Each level replaces every three rows by a sum and a carry row.
  function automatic int rows_after(input int levels);
    int count;
    count = ALL;
    for (int k = 0; k < levels; k++) begin
      if (count > LEFT) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    for (int k = 0; k < ALL; k++) begin
      if (rows_after(levels) > LEFT) begin
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int DEPTH = depth();

  // LEVELS
  // Every row of every level is a net of its own, so a simulator only
  // re-evaluates the rows that an input change reaches.
  for (genvar d = 0; d <= DEPTH; d++) begin : g_level
    localparam int COUNT = rows_after(d);
    localparam int PRIOR = d == 0 ? 0 : rows_after(d - 1);
    localparam int TRIPLES = PRIOR / 3;

    for (genvar k = 0; k < COUNT; k++) begin : g_row
      logic [WIDTH-1:0] value;

      if (d == 0 && k < ROWS) begin : g_input
        assign value = rows[k] & LIVE[k * WIDTH +: WIDTH];
      end else if (d == 0) begin : g_constant
        assign value = CONSTANT;
      end else if (k < 2 * TRIPLES && k % 2 == 0) begin : g_sum
        assign value = g_level[d - 1].g_row[3 * (k / 2)].value
                     ^ g_level[d - 1].g_row[3 * (k / 2) + 1].value
                     ^ g_level[d - 1].g_row[3 * (k / 2) + 2].value;
      end else if (k < 2 * TRIPLES) begin : g_carry
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[d - 1].g_row[3 * (k / 2)].value;
        assign b = g_level[d - 1].g_row[3 * (k / 2) + 1].value;
        assign c = g_level[d - 1].g_row[3 * (k / 2) + 2].value;
        assign value = ((a & b) | (a & c) | (b & c)) << 1;
      end else begin : g_pass
        assign value = g_level[d - 1].g_row[k + TRIPLES].value;
      end
    end
  end

  for (genvar k = 0; k < LEFT; k++) begin : g_reduced
    assign reduced[k] = g_level[DEPTH].g_row[k].value;
  end

endmodule
