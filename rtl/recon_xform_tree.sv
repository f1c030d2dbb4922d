// Carry-save reduction of a set of rows and one carry-propagate add.
module recon_xform_tree #(
  parameter int WIDTH = 26,
  parameter int ROWS = 14,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1,  // row bits that can be nonzero, row 0 lowest
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] total
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  recon_xform_csa #(
    .WIDTH    (WIDTH),
    .ROWS     (ROWS),
    .LIVE     (LIVE),
    .CONSTANT (CONSTANT)
  ) u_csa (
    .rows    (rows),
    .reduced ({carry, sum})
  );

  assign total = sum + carry;

endmodule
