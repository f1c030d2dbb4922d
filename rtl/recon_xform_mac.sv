// Radix-4 Booth multiply-accumulate of one output group, reduced to carry-save form before the accumulate.
module recon_xform_mac
  import recon_xform_pkg::*;
(
  input  logic clk,
  input  logic load_enable,
  input  logic product_enable,
  input  logic accumulate_enable,
  input  logic first_next,
  input  logic split_next,                     // lane 0 forms the next output's first product
  input  logic after_next,                     // first step after a split, which adds that product
  input  logic [LANES-1:0][15:0] operand_next,
  input  logic [LANES-1:0][11:0] digits_next,  // {neg, two, one} per Booth digit, digit 0 lowest
  input  logic [2:0] top_negs_next,            // negated top digits among the lanes
  output logic signed [ODD_WIDTH-1:0] acc
);

  localparam int W = ODD_WIDTH;
  localparam int ROWS = 4 * LANES + 1;

  // Bits each Booth row of one lane can drive.
  function automatic logic [4*W-1:0] lane_live();
    logic [4*W-1:0] mask;
    mask = '0;
    for (int i = 0; i < 4; i++) begin
      mask[i * W +: W] = W'(17'h1ffff) << (2 * i);
      if (i > 0) begin
        mask[i * W + 2 * i - 2] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Bits each row can drive.
  function automatic logic [ROWS*W-1:0] live();
    logic [ROWS*W-1:0] mask;
    mask = '0;
    for (int l = 0; l < LANES; l++) begin
      mask[4 * l * W +: 4 * W] = lane_live();
    end
    mask[4 * LANES * W +: W] = W'(3'b111) << 6;
    return mask;
  endfunction

  // Each Booth row is stored unsigned with its sign bit inverted, so the
  // sign extensions collapse into the constant below.
  function automatic logic [W-1:0] sign_offset(input int lanes);
    logic [W-1:0] total;
    total = '0;
    for (int l = 0; l < lanes; l++) begin
      for (int i = 0; i < 4; i++) begin
        total = total - (W'(1) << (16 + 2 * i));
      end
    end
    return total;
  endfunction

  localparam logic [W-1:0] OFFSET = sign_offset(LANES);

  // OPERAND REGISTERS
  // Every group holds its own copy of the operands, so no operand flop drives
  // the Booth selects of all groups.
  logic [LANES-1:0][15:0] operand;
  logic [LANES-1:0][11:0] digits;
  logic [2:0] top_negs;
  logic first;
  logic split;
  logic after;

  always_ff @(posedge clk) begin
    if (load_enable) begin
      operand <= operand_next;
      digits <= digits_next;
      top_negs <= top_negs_next;
      first <= first_next;
      split <= split_next;
      after <= after_next;
    end
  end

  // BOOTH ROWS
  // A negated digit adds its +1 in the free low bits of the next row, and
  // the top digits' +1s arrive as a count in a row of their own.
  logic [ROWS-1:0][W-1:0] row;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic [16:0] select;
      logic [16:0] signed_row;
      logic [W-1:0] placed;

      assign select = digits[l][3 * i] ? {operand[l][15], operand[l]} : digits[l][3 * i + 1] ? {operand[l], 1'b0} : '0;

      assign signed_row = select ^ {17{digits[l][3 * i + 2]}};

      if (i == 0) begin : g_first
        assign placed = W'({!signed_row[16], signed_row[15:0]});
      end else begin : g_next
        assign placed = W'({!signed_row[16], signed_row[15:0], 1'b0, digits[l][3 * i - 1]}) << (2 * i - 2);
      end

      assign row[4 * l + i] = placed;
    end
  end

  assign row[4 * LANES] = W'(top_negs) << 6;

  // PRODUCT SUM IN CARRY-SAVE FORM
  logic [W-1:0] sum_next;
  logic [W-1:0] carry_next;
  logic [W-1:0] early_sum;
  logic [W-1:0] early_carry;
  logic [W-1:0] early_term;

  // Live bits of lane 0's pair after its own two levels.
  localparam logic [W-1:0] EARLY_SUM_LIVE = W'(23'h7fffff);
  localparam logic [W-1:0] EARLY_CARRY_LIVE = W'(22'h3ffff4);

  if (SPLIT) begin : g_split
    localparam int FRONT = 4 * LANES - 1;
    localparam logic [ROWS*W-1:0] ROW_LIVE = live();

    // Lane 0 is reduced apart and joins the other rows once they are down to
    // four, so the tree is no deeper than one flat reduction.
    // At a split its pair is also kept as the next output's early product.
    // The next step adds it back: the carry row here, the sum row at the
    // accumulate, and the lane's sign constant in the constant row.
    logic [1:0][W-1:0] lane0_pair;
    logic [FRONT-1:0][W-1:0] front_rows;
    logic [3:0][W-1:0] front_quad;

    recon_xform_csa #(
      .WIDTH (W),
      .ROWS  (4),
      .LIVE  (lane_live())
    ) u_lane0 (
      .rows    (row[3:0]),
      .reduced (lane0_pair)
    );

    always_ff @(posedge clk) begin
      if (product_enable && split) begin
        early_sum <= lane0_pair[0];
        early_carry <= lane0_pair[1];
      end
    end

    assign front_rows[4 * LANES - 4:0] = row[4 * LANES:4];
    assign front_rows[4 * LANES - 3] = after ? early_carry & EARLY_CARRY_LIVE : '0;
    assign front_rows[4 * LANES - 2] = after ? sign_offset(LANES + 1) : OFFSET;

    recon_xform_csa #(
      .WIDTH (W),
      .ROWS  (FRONT),
      .LIVE  ({OFFSET | sign_offset(LANES + 1), EARLY_CARRY_LIVE, ROW_LIVE[ROWS*W-1:4*W]}),
      .LEFT  (4)
    ) u_front (
      .rows    (front_rows),
      .reduced (front_quad)
    );

    recon_xform_csa #(
      .WIDTH (W),
      .ROWS  (6)
    ) u_csa (
      .rows    ({lane0_pair, front_quad}),
      .reduced ({carry_next, sum_next})
    );
  end else begin : g_whole
    assign early_sum = '0;
    assign early_carry = '0;

    recon_xform_csa #(
      .WIDTH    (W),
      .ROWS     (ROWS),
      .LIVE     (live()),
      .CONSTANT (OFFSET)
    ) u_csa (
      .rows    (row),
      .reduced ({carry_next, sum_next})
    );
  end

  logic [W-1:0] product_sum;
  logic [W-1:0] product_carry;
  logic product_first;
  logic product_after;

  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_sum <= sum_next;
      product_carry <= carry_next;
      product_first <= first;
      product_after <= after;
    end
  end

  // ACCUMULATE
  // One 3:2 level folds the accumulator into the registered pair ahead of the
  // carry-propagate add. A new output starts from zero, or after a split from
  // the early sum row.
  logic [W-1:0] held;
  logic [W-1:0] fold_sum;
  logic [W-1:0] fold_carry;

  assign early_term = product_after ? early_sum & EARLY_SUM_LIVE : '0;
  assign held = (product_first ? '0 : acc) | early_term;
  assign fold_sum = held ^ product_sum ^ product_carry;
  assign fold_carry = ((held & product_sum) | (held & product_carry) | (product_sum & product_carry)) << 1;

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      acc <= fold_sum + fold_carry;
    end
  end

endmodule
