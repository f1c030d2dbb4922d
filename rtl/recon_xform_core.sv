// Four-point even core of the partial butterfly in carry-save form, or the identity path of transform skip and bypass.
module recon_xform_core
  import recon_xform_pkg::*;
#(
  parameter int WIDTH = 26,
  parameter logic signed [WIDTH-1:0] DCT_OFFSET = '0,
  parameter logic signed [WIDTH-1:0] SKIP_OFFSET = '0
) (
  input  logic [3:0][15:0] core_in,
  input  logic identity,
  input  logic [1:0] mode,
  output logic [3:0][WIDTH-1:0] x4_sum,
  output logic [3:0][WIDTH-1:0] x4_carry
);

  localparam int ROWS = 8;

  // Signs of inputs 1 to 3 in each output, with 83 = 64+16+2+1 and
  // 36 = 32+4 spelled out as shifted rows.
  localparam logic [3:0] NEG_C = 4'b0110;
  localparam logic [3:0] NEG_B = 4'b1100;
  localparam logic [3:0] NEG_D = 4'b1010;
  localparam logic [3:0] B_IS_83 = 4'b1001;

  function automatic int shift_of(input int r);
    case (r)
      0, 1, 2: return 6;
      3: return 4;
      4: return 1;
      5: return 0;
      6: return 5;
      default: return 2;
    endcase
  endfunction

  // Rows hold value + 2^15, with the sign bit inverted, so they are 16 bits
  // wide. A negated row is ~value, which needs 1 << shift on top.
  function automatic logic [WIDTH-1:0] term(input logic signed [15:0] value, input int shift, input logic negate);
    logic [15:0] flipped;
    flipped = negate ? ~value : value;
    return WIDTH'({!flipped[15], flipped[14:0]}) << shift;
  endfunction

  function automatic logic row_negated(input int out, input int r);
    if (r == 0) begin
      return 1'b0;
    end
    if (r == 1) begin
      return NEG_C[out];
    end
    if (r < 6) begin
      return B_IS_83[out] ? NEG_B[out] : NEG_D[out];
    end
    return B_IS_83[out] ? NEG_D[out] : NEG_B[out];
  endfunction

  function automatic logic [WIDTH-1:0] constant(input int out);
    logic [WIDTH-1:0] total;
    total = DCT_OFFSET;
    for (int r = 0; r < ROWS; r++) begin
      total = total - (WIDTH'(1) << (15 + shift_of(r)));
      if (row_negated(out, r)) begin
        total = total + (WIDTH'(1) << shift_of(r));
      end
    end
    return total;
  endfunction

  function automatic logic [ROWS*WIDTH-1:0] live();
    logic [ROWS*WIDTH-1:0] mask;
    for (int r = 0; r < ROWS; r++) begin
      mask[r * WIDTH +: WIDTH] = WIDTH'(16'hffff) << shift_of(r);
    end
    return mask;
  endfunction

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [15:0] d;

  assign a = $signed(core_in[0]);
  assign b = $signed(core_in[1]);
  assign c = $signed(core_in[2]);
  assign d = $signed(core_in[3]);

  for (genvar out = 0; out < 4; out++) begin : g_out
    logic signed [15:0] wide_input;
    logic signed [15:0] narrow_input;
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    // Odd input with coefficient 83 and the one with 36.
    assign wide_input = B_IS_83[out] ? b : d;
    assign narrow_input = B_IS_83[out] ? d : b;

    assign rows[0] = term(a, shift_of(0), row_negated(out, 0));
    assign rows[1] = term(c, shift_of(1), row_negated(out, 1));
    assign rows[2] = term(wide_input, shift_of(2), row_negated(out, 2));
    assign rows[3] = term(wide_input, shift_of(3), row_negated(out, 3));
    assign rows[4] = term(wide_input, shift_of(4), row_negated(out, 4));
    assign rows[5] = term(wide_input, shift_of(5), row_negated(out, 5));
    assign rows[6] = term(narrow_input, shift_of(6), row_negated(out, 6));
    assign rows[7] = term(narrow_input, shift_of(7), row_negated(out, 7));

    recon_xform_csa #(
      .WIDTH    (WIDTH),
      .ROWS     (ROWS),
      .LIVE     (live()),
      .CONSTANT (constant(out))
    ) u_csa (
      .rows    (rows),
      .reduced ({carry, sum})
    );

    // The identity path puts its rounding offset in the carry row.
    assign x4_sum[out] = identity ? WIDTH'($signed(core_in[out])) : sum;
    assign x4_carry[out] = identity ? (mode == MODE_SKIP ? SKIP_OFFSET : '0) : carry;
  end

endmodule
