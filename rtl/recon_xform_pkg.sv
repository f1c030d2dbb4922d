// Transform matrices and operation schedule of the recon transform unit.
package recon_xform_pkg;

  import recon_pkg::MULTS_PER_STAGE;

  // MODES
  localparam logic [1:0] MODE_DCT = 2'd0;
  localparam logic [1:0] MODE_DST = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;
  localparam logic [1:0] MODE_BYPASS = 2'd3;

  // MULTIPLIER GROUPS
  // Four groups work in lockstep on outputs 4r to 4r+3, so a stage uses
  // four times the largest whole number of lanes that MULTS_PER_STAGE allows.
  localparam int GROUPS = 4;
  localparam int LANES = MULTS_PER_STAGE / GROUPS;
  // DATA WIDTHS
  // With 16-bit inputs the largest odd-part sum is 30,212,096 and the largest
  // 32-point output 61,014,016 (ITU-T H.265 clause 8.6.4.2 matrix), so odd
  // and even parts fit 26 bits and a combined output 27 bits.
  localparam int ODD_WIDTH = 26;
  localparam int SUM_WIDTH = 27;

  // DCT MATRIX, ITU-T H.265 CLAUSE 8.6.4.2, COLUMNS 0 TO 15
  // Columns 16 to 31 follow from the row parity and are never needed, because
  // a partial butterfly only forms outputs 0 to S/2-1 of each S-point stage.
  function automatic logic signed [7:0] dct32(input int row, input int column);
    logic [127:0] line;
    case (row)
      0: line = {8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64, 8'sd64};
      1: line = {8'sd90, 8'sd90, 8'sd88, 8'sd85, 8'sd82, 8'sd78, 8'sd73, 8'sd67, 8'sd61, 8'sd54, 8'sd46, 8'sd38, 8'sd31, 8'sd22, 8'sd13, 8'sd4};
      2: line = {8'sd90, 8'sd87, 8'sd80, 8'sd70, 8'sd57, 8'sd43, 8'sd25, 8'sd9, -8'sd9, -8'sd25, -8'sd43, -8'sd57, -8'sd70, -8'sd80, -8'sd87, -8'sd90};
      3: line = {8'sd90, 8'sd82, 8'sd67, 8'sd46, 8'sd22, -8'sd4, -8'sd31, -8'sd54, -8'sd73, -8'sd85, -8'sd90, -8'sd88, -8'sd78, -8'sd61, -8'sd38, -8'sd13};
      4: line = {8'sd89, 8'sd75, 8'sd50, 8'sd18, -8'sd18, -8'sd50, -8'sd75, -8'sd89, -8'sd89, -8'sd75, -8'sd50, -8'sd18, 8'sd18, 8'sd50, 8'sd75, 8'sd89};
      5: line = {8'sd88, 8'sd67, 8'sd31, -8'sd13, -8'sd54, -8'sd82, -8'sd90, -8'sd78, -8'sd46, -8'sd4, 8'sd38, 8'sd73, 8'sd90, 8'sd85, 8'sd61, 8'sd22};
      6: line = {8'sd87, 8'sd57, 8'sd9, -8'sd43, -8'sd80, -8'sd90, -8'sd70, -8'sd25, 8'sd25, 8'sd70, 8'sd90, 8'sd80, 8'sd43, -8'sd9, -8'sd57, -8'sd87};
      7: line = {8'sd85, 8'sd46, -8'sd13, -8'sd67, -8'sd90, -8'sd73, -8'sd22, 8'sd38, 8'sd82, 8'sd88, 8'sd54, -8'sd4, -8'sd61, -8'sd90, -8'sd78, -8'sd31};
      8: line = {8'sd83, 8'sd36, -8'sd36, -8'sd83, -8'sd83, -8'sd36, 8'sd36, 8'sd83, 8'sd83, 8'sd36, -8'sd36, -8'sd83, -8'sd83, -8'sd36, 8'sd36, 8'sd83};
      9: line = {8'sd82, 8'sd22, -8'sd54, -8'sd90, -8'sd61, 8'sd13, 8'sd78, 8'sd85, 8'sd31, -8'sd46, -8'sd90, -8'sd67, 8'sd4, 8'sd73, 8'sd88, 8'sd38};
      10: line = {8'sd80, 8'sd9, -8'sd70, -8'sd87, -8'sd25, 8'sd57, 8'sd90, 8'sd43, -8'sd43, -8'sd90, -8'sd57, 8'sd25, 8'sd87, 8'sd70, -8'sd9, -8'sd80};
      11: line = {8'sd78, -8'sd4, -8'sd82, -8'sd73, 8'sd13, 8'sd85, 8'sd67, -8'sd22, -8'sd88, -8'sd61, 8'sd31, 8'sd90, 8'sd54, -8'sd38, -8'sd90, -8'sd46};
      12: line = {8'sd75, -8'sd18, -8'sd89, -8'sd50, 8'sd50, 8'sd89, 8'sd18, -8'sd75, -8'sd75, 8'sd18, 8'sd89, 8'sd50, -8'sd50, -8'sd89, -8'sd18, 8'sd75};
      13: line = {8'sd73, -8'sd31, -8'sd90, -8'sd22, 8'sd78, 8'sd67, -8'sd38, -8'sd90, -8'sd13, 8'sd82, 8'sd61, -8'sd46, -8'sd88, -8'sd4, 8'sd85, 8'sd54};
      14: line = {8'sd70, -8'sd43, -8'sd87, 8'sd9, 8'sd90, 8'sd25, -8'sd80, -8'sd57, 8'sd57, 8'sd80, -8'sd25, -8'sd90, -8'sd9, 8'sd87, 8'sd43, -8'sd70};
      15: line = {8'sd67, -8'sd54, -8'sd78, 8'sd38, 8'sd85, -8'sd22, -8'sd90, 8'sd4, 8'sd90, 8'sd13, -8'sd88, -8'sd31, 8'sd82, 8'sd46, -8'sd73, -8'sd61};
      16: line = {8'sd64, -8'sd64, -8'sd64, 8'sd64, 8'sd64, -8'sd64, -8'sd64, 8'sd64, 8'sd64, -8'sd64, -8'sd64, 8'sd64, 8'sd64, -8'sd64, -8'sd64, 8'sd64};
      17: line = {8'sd61, -8'sd73, -8'sd46, 8'sd82, 8'sd31, -8'sd88, -8'sd13, 8'sd90, -8'sd4, -8'sd90, 8'sd22, 8'sd85, -8'sd38, -8'sd78, 8'sd54, 8'sd67};
      18: line = {8'sd57, -8'sd80, -8'sd25, 8'sd90, -8'sd9, -8'sd87, 8'sd43, 8'sd70, -8'sd70, -8'sd43, 8'sd87, 8'sd9, -8'sd90, 8'sd25, 8'sd80, -8'sd57};
      19: line = {8'sd54, -8'sd85, -8'sd4, 8'sd88, -8'sd46, -8'sd61, 8'sd82, 8'sd13, -8'sd90, 8'sd38, 8'sd67, -8'sd78, -8'sd22, 8'sd90, -8'sd31, -8'sd73};
      20: line = {8'sd50, -8'sd89, 8'sd18, 8'sd75, -8'sd75, -8'sd18, 8'sd89, -8'sd50, -8'sd50, 8'sd89, -8'sd18, -8'sd75, 8'sd75, 8'sd18, -8'sd89, 8'sd50};
      21: line = {8'sd46, -8'sd90, 8'sd38, 8'sd54, -8'sd90, 8'sd31, 8'sd61, -8'sd88, 8'sd22, 8'sd67, -8'sd85, 8'sd13, 8'sd73, -8'sd82, 8'sd4, 8'sd78};
      22: line = {8'sd43, -8'sd90, 8'sd57, 8'sd25, -8'sd87, 8'sd70, 8'sd9, -8'sd80, 8'sd80, -8'sd9, -8'sd70, 8'sd87, -8'sd25, -8'sd57, 8'sd90, -8'sd43};
      23: line = {8'sd38, -8'sd88, 8'sd73, -8'sd4, -8'sd67, 8'sd90, -8'sd46, -8'sd31, 8'sd85, -8'sd78, 8'sd13, 8'sd61, -8'sd90, 8'sd54, 8'sd22, -8'sd82};
      24: line = {8'sd36, -8'sd83, 8'sd83, -8'sd36, -8'sd36, 8'sd83, -8'sd83, 8'sd36, 8'sd36, -8'sd83, 8'sd83, -8'sd36, -8'sd36, 8'sd83, -8'sd83, 8'sd36};
      25: line = {8'sd31, -8'sd78, 8'sd90, -8'sd61, 8'sd4, 8'sd54, -8'sd88, 8'sd82, -8'sd38, -8'sd22, 8'sd73, -8'sd90, 8'sd67, -8'sd13, -8'sd46, 8'sd85};
      26: line = {8'sd25, -8'sd70, 8'sd90, -8'sd80, 8'sd43, 8'sd9, -8'sd57, 8'sd87, -8'sd87, 8'sd57, -8'sd9, -8'sd43, 8'sd80, -8'sd90, 8'sd70, -8'sd25};
      27: line = {8'sd22, -8'sd61, 8'sd85, -8'sd90, 8'sd73, -8'sd38, -8'sd4, 8'sd46, -8'sd78, 8'sd90, -8'sd82, 8'sd54, -8'sd13, -8'sd31, 8'sd67, -8'sd88};
      28: line = {8'sd18, -8'sd50, 8'sd75, -8'sd89, 8'sd89, -8'sd75, 8'sd50, -8'sd18, -8'sd18, 8'sd50, -8'sd75, 8'sd89, -8'sd89, 8'sd75, -8'sd50, 8'sd18};
      29: line = {8'sd13, -8'sd38, 8'sd61, -8'sd78, 8'sd88, -8'sd90, 8'sd85, -8'sd73, 8'sd54, -8'sd31, 8'sd4, 8'sd22, -8'sd46, 8'sd67, -8'sd82, 8'sd90};
      30: line = {8'sd9, -8'sd25, 8'sd43, -8'sd57, 8'sd70, -8'sd80, 8'sd87, -8'sd90, 8'sd90, -8'sd87, 8'sd80, -8'sd70, 8'sd57, -8'sd43, 8'sd25, -8'sd9};
      31: line = {8'sd4, -8'sd13, 8'sd22, -8'sd31, 8'sd38, -8'sd46, 8'sd54, -8'sd61, 8'sd67, -8'sd73, 8'sd78, -8'sd82, 8'sd85, -8'sd88, 8'sd90, -8'sd90};
      default: line = '0;
    endcase
    return line[8 * (15 - column) +: 8];
  endfunction

  // DST MATRIX, ITU-T H.265 CLAUSE 8.6.4.2, ROWS ARE BASIS FUNCTIONS
  function automatic logic signed [7:0] dst4(input int row, input int column);
    logic [31:0] line;
    case (row)
      0: line = {8'sd29, 8'sd55, 8'sd74, 8'sd84};
      1: line = {8'sd74, 8'sd74, 8'sd0, -8'sd74};
      2: line = {8'sd84, -8'sd29, -8'sd74, 8'sd55};
      default: line = {8'sd55, -8'sd84, 8'sd74, -8'sd29};
    endcase
    return line[8 * (3 - column) +: 8];
  endfunction

  // SCHEDULE SIZES
  function automatic int level_chunks(input int level);
    return ((2 << level) + LANES - 1) / LANES;
  endfunction

  localparam int DST_CHUNKS = (4 + LANES - 1) / LANES;
  localparam int MAX_CHUNKS = level_chunks(3);

  // LEVEL-3 SPLIT
  // When a level-3 round has one input over whole chunks, the last chunk of
  // an even round also starts the odd round after it. Lane 0 forms the odd
  // round's input-0 product, which the multiply-accumulate holds for the next
  // step, and lane 1 forms input 0 with the difference of the two
  // coefficients, so the chunk still sums to its own output. The odd round
  // then takes SPLIT_CHUNK chunks instead of SPLIT_CHUNK + 1.
  localparam bit SPLIT = 16 % LANES == 1;
  localparam int SPLIT_CHUNK = 15 / LANES;

  // Level-3 input of a lane in a chunk that the split leaves whole.
  function automatic int split_input(input int lane, input int chunk);
    if (lane == 0) begin
      return LANES * (chunk + 1);
    end
    return LANES * chunk + lane;
  endfunction

  // Odd-part coefficient of level s (S = 4 << s points) for input j and output k.
  function automatic logic signed [7:0] odd_coef(input int level, input int j, input int k);
    int half;
    half = 2 << level;
    if (j >= half || k >= half) begin
      return 8'sd0;
    end
    return dct32((2 * j + 1) << (3 - level), k);
  endfunction

  // Coefficient of one multiplier, indexed by {dst, level, round, chunk}.
  function automatic logic signed [7:0] lane_coef(input int group, input int lane, input int index);
    int dst;
    int level;
    int round;
    int chunk;
    int j;
    dst = (index >> 7) & 1;
    level = (index >> 5) & 3;
    round = (index >> 3) & 3;
    chunk = index & 7;
    j = chunk * LANES + lane;
    if (dst == 1) begin
      if (j < 4 && round == 0) begin
        return dst4(j, group);
      end
      return 8'sd0;
    end
    if (level == 3 && SPLIT) begin
      if (chunk < SPLIT_CHUNK) begin
        return odd_coef(3, split_input(lane, chunk), 4 * round + group);
      end
      if (chunk == SPLIT_CHUNK && round % 2 == 0 && lane == 0) begin
        return odd_coef(3, 0, 4 * round + 4 + group);
      end
      if (chunk == SPLIT_CHUNK && round % 2 == 0 && lane == 1) begin
        return odd_coef(3, 0, 4 * round + group) - odd_coef(3, 0, 4 * round + 4 + group);
      end
      return 8'sd0;
    end
    if (level >= 1) begin
      return odd_coef(level, j, 4 * round + group);
    end
    return 8'sd0;
  endfunction

  // Radix-4 Booth digit i of a coefficient as {neg, two, one}. A zero digit is never negated.
  function automatic logic [2:0] booth_digit(input logic signed [7:0] coef, input int i);
    logic [8:0] bits;
    int value;
    bits = {coef, 1'b0};
    value = -2 * int'(bits[2 * i + 2]) + int'(bits[2 * i + 1]) + int'(bits[2 * i]);
    case (value)
      1: return 3'b001;
      2: return 3'b010;
      -1: return 3'b101;
      -2: return 3'b110;
      default: return 3'b000;
    endcase
  endfunction

  // Booth digits of one multiplier, indexed as lane_coef.
  function automatic logic [3071:0] digit_rom(input int group, input int lane);
    logic [3071:0] rom;
    rom = '0;
    for (int index = 0; index < 256; index++) begin
      for (int i = 0; i < 4; i++) begin
        rom[index * 12 + 3 * i +: 3] = booth_digit(lane_coef(group, lane, index), i);
      end
    end
    return rom;
  endfunction

  // First step of an odd level-3 round after a split, indexed as lane_coef.
  function automatic bit after_split(input int index);
    int dst;
    int level;
    int round;
    int chunk;
    dst = (index >> 7) & 1;
    level = (index >> 5) & 3;
    round = (index >> 3) & 3;
    chunk = index & 7;
    return SPLIT && dst == 0 && level == 3 && round % 2 == 1 && chunk == 0;
  endfunction

  // Lanes of one group whose top Booth digit is negative. The first step
  // after a split also counts the top digit of the product held from it.
  function automatic logic [767:0] top_neg_rom(input int group);
    logic [767:0] rom;
    rom = '0;
    for (int index = 0; index < 256; index++) begin
      int count;
      logic [2:0] digit;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        digit = booth_digit(lane_coef(group, lane, index), 3);
        count += int'(digit[2]);
      end
      if (after_split(index)) begin
        digit = booth_digit(lane_coef(group, 0, index - 8 + SPLIT_CHUNK), 3);
        count += int'(digit[2]);
      end
      rom[index * 3 +: 3] = 3'(count);
    end
    return rom;
  endfunction

  // Source row of one lane, indexed by {size, dst, level, chunk}: {used, row}.
  function automatic logic [1535:0] lane_rows(input int lane);
    logic [1535:0] rom;
    int j;
    int row;
    rom = '0;
    for (int index = 0; index < 256; index++) begin
      int size;
      int dst;
      int level;
      int chunk;
      size = (index >> 6) & 3;
      dst = (index >> 5) & 1;
      level = (index >> 3) & 3;
      chunk = index & 7;
      j = chunk * LANES + lane;
      if (dst == 1) begin
        if (j < 4 && size == 0) begin
          rom[index * 6 +: 6] = {1'b1, 5'(j)};
        end
      end else if (level == 3 && size == 3 && SPLIT) begin
        if (chunk < SPLIT_CHUNK) begin
          rom[index * 6 +: 6] = {1'b1, 5'(2 * split_input(lane, chunk) + 1)};
        end else if (chunk == SPLIT_CHUNK && lane < 2) begin
          rom[index * 6 +: 6] = {1'b1, 5'd1};
        end
      end else if (level >= 1 && level <= size && j < (2 << level)) begin
        row = (2 * j + 1) << (size - level);
        rom[index * 6 +: 6] = {1'b1, 5'(row)};
      end
    end
    return rom;
  endfunction

  // Rows that one lane can ever read.
  function automatic logic [31:0] lane_row_mask(input int lane);
    logic [1535:0] rom;
    logic [31:0] mask;
    rom = lane_rows(lane);
    mask = '0;
    for (int index = 0; index < 256; index++) begin
      if (rom[index * 6 + 5]) begin
        mask[rom[index * 6 +: 5]] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Rows that core input i can read: i << size for the DCT, 4b + i for the identity bands.
  function automatic logic [31:0] core_row_mask(input int i);
    logic [31:0] mask;
    mask = '0;
    for (int size = 0; size < 4; size++) begin
      mask[i << size] = 1'b1;
    end
    for (int band = 0; band < 8; band++) begin
      mask[4 * band + i] = 1'b1;
    end
    return mask;
  endfunction

endpackage
