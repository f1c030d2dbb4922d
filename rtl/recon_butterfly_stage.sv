// One-dimensional inverse transform engine, used for the column pass and the row pass.
module recon_butterfly_stage
  import recon_xform_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic [2:0] in_beat,
  input  logic [4:0] in_vector,
  input  logic [1:0] in_size,
  input  logic [1:0] in_mode,

  output logic start_valid,       // first step of a TU, stage 1 only
  input  logic start_ready,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic [2:0] out_band,
  output logic [4:0] out_vector,
  output logic [1:0] out_size,
  output logic [1:0] out_mode,
  output logic out_last,          // last band of the vector
  output logic out_tile,          // vector closes a tile column, out_vector[1:0] == 3

  output logic [1:0] released,    // vectors whose bank was freed, modulo 4
  output logic busy
);

  localparam int W = SUM_WIDTH;
  localparam int E = ODD_WIDTH;

  // INPUT BANKS
  logic signed [15:0] bank [2][32];
  logic [4:0] bank_vector [2];
  logic [1:0] bank_size [2];
  logic [1:0] bank_mode [2];
  logic [1:0] bank_full;
  logic load_ptr;
  logic loading;

  logic load_fire;
  logic load_last;

  assign in_ready = !bank_full[load_ptr];
  assign load_fire = in_valid && in_ready;
  assign load_last = in_beat == 3'((1 << in_size) - 1);

  always_ff @(posedge clk) begin
    if (load_fire) begin
      for (int i = 0; i < 4; i++) begin
        bank[load_ptr][{in_beat, 2'(i)}] <= in_data[16 * i +: 16];
      end
      bank_vector[load_ptr] <= in_vector;
      bank_size[load_ptr] <= in_size;
      bank_mode[load_ptr] <= in_mode;
    end
  end

  // ISSUE STATE
  logic issue_ptr;
  logic [1:0] step_level;
  logic [1:0] step_round;
  logic [2:0] step_chunk;
  logic [2:0] step_band;
  logic step_first;
  logic prev_diff;
  logic [1:0] release_count;
  logic [31:0] issue_side;        // copy of issue_ptr for each bank row

  logic [4:0] cur_vector;
  logic [1:0] cur_size;
  logic [1:0] cur_mode;
  logic cur_identity;
  logic cur_dst;
  logic cur_core_out;
  logic cur_lanes;

  assign cur_vector = bank_vector[issue_ptr];
  assign cur_size = bank_size[issue_ptr];
  assign cur_mode = bank_mode[issue_ptr];
  assign cur_identity = cur_mode == MODE_SKIP || cur_mode == MODE_BYPASS;
  assign cur_dst = cur_mode == MODE_DST;
  assign cur_core_out = cur_mode == MODE_DCT && cur_size == 2'd0;
  assign cur_lanes = cur_dst || (cur_mode == MODE_DCT && cur_size != 2'd0);

  // STEP DECODE
  logic [2:0] chunks_minus_one;
  logic [1:0] rounds_minus_one;
  logic last_chunk;
  logic last_round;
  logic top;
  logic step_last;
  logic step_output;
  logic step_diff;
  logic capture_core;
  logic step_split;
  logic step_after;
  logic need_start;
  logic can_issue;
  logic issue;
  logic advance;

  always_comb begin
    if (cur_dst) begin
      chunks_minus_one = 3'(DST_CHUNKS - 1);
      rounds_minus_one = 2'd0;
    end else begin
      case (step_level)
        2'd1: chunks_minus_one = 3'(level_chunks(1) - 1);
        2'd2: chunks_minus_one = 3'(level_chunks(2) - 1);
        default: chunks_minus_one = SPLIT && step_round[0] ? 3'(SPLIT_CHUNK - 1) : 3'(level_chunks(3) - 1);
      endcase
      case (step_level)
        2'd1: rounds_minus_one = 2'd0;
        2'd2: rounds_minus_one = 2'd1;
        default: rounds_minus_one = 2'd3;
      endcase
    end
  end

  assign last_chunk = step_chunk == chunks_minus_one;
  assign last_round = step_round == rounds_minus_one;
  assign top = step_level == cur_size;

  always_comb begin
    if (cur_core_out) begin
      step_last = 1'b1;
    end else if (cur_identity) begin
      step_last = step_band == 3'((1 << cur_size) - 1);
    end else if (cur_dst) begin
      step_last = last_chunk;
    end else begin
      step_last = top && last_round && last_chunk;
    end
  end

  assign step_output = cur_core_out || cur_identity || (cur_lanes && last_chunk && (cur_dst || top));
  assign step_diff = !cur_dst && cur_lanes && last_chunk && top;
  assign capture_core = cur_core_out || cur_identity || (cur_mode == MODE_DCT && step_first);

  // An even level-3 round ends with a split chunk, and the odd round after it
  // starts from the product held there.
  assign step_split = SPLIT && step_level == 2'd3 && !step_round[0] && step_chunk == 3'(SPLIT_CHUNK);
  assign step_after = SPLIT && step_level == 2'd3 && step_round[0] && step_chunk == 3'd0;

  assign need_start = STAGE == 1 && step_first && cur_vector == 5'd0;

  // A diff band takes the output bus one cycle after its sum band, so an
  // output step right behind a diff step waits one cycle.
  assign can_issue = bank_full[issue_ptr] && advance && !(prev_diff && step_output);
  assign start_valid = can_issue && need_start;
  assign issue = can_issue && (!need_start || start_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= '0;
      load_ptr <= 1'b0;
      loading <= 1'b0;
      issue_ptr <= 1'b0;
      issue_side <= '0;
      step_level <= 2'd1;
      step_round <= 2'd0;
      step_chunk <= 3'd0;
      step_band <= 3'd0;
      step_first <= 1'b1;
      prev_diff <= 1'b0;
      release_count <= 2'd0;
    end else begin
      if (load_fire) begin
        loading <= !load_last;
        if (load_last) begin
          bank_full[load_ptr] <= 1'b1;
          load_ptr <= !load_ptr;
        end
      end

      if (advance) begin
        prev_diff <= issue && step_diff;
      end

      if (issue) begin
        step_first <= step_last;
        if (step_last) begin
          bank_full[issue_ptr] <= 1'b0;
          issue_ptr <= !issue_ptr;
          issue_side <= ~issue_side;
          release_count <= release_count + 2'd1;
          step_level <= 2'd1;
          step_round <= 2'd0;
          step_chunk <= 3'd0;
          step_band <= 3'd0;
        end else if (cur_identity) begin
          step_band <= step_band + 3'd1;
        end else if (!last_chunk) begin
          step_chunk <= step_chunk + 3'd1;
        end else begin
          step_chunk <= 3'd0;
          if (!last_round) begin
            step_round <= step_round + 2'd1;
          end else begin
            step_round <= 2'd0;
            step_level <= step_level + 2'd1;
          end
        end
      end
    end
  end

  assign released = release_count;

  // OPERAND SELECTION
  // Each bank row has its own copy of the issue pointer, so the bank select
  // is not one flop driving all 512 multiplexers.
  logic signed [15:0] issue_row [32];
  logic [7:0] coef_index;
  logic [7:0] row_index;
  logic signed [15:0] operand_next [LANES];
  logic [11:0] digits_next [GROUPS][LANES];
  logic [2:0] top_negs_next [GROUPS];
  logic signed [15:0] core_next [4];

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      issue_row[row] = issue_side[row] ? bank[1][row] : bank[0][row];
    end
  end

  assign coef_index = {cur_dst, step_level, step_round, step_chunk};
  assign row_index = {cur_size, cur_dst, step_level, step_chunk};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [1535:0] ROWS = lane_rows(l);
    localparam logic [31:0] MASK = lane_row_mask(l);

    logic [5:0] lane_row;

    assign lane_row = ROWS[row_index * 6 +: 6];

    always_comb begin
      operand_next[l] = '0;
      for (int row = 0; row < 32; row++) begin
        if (MASK[row] && lane_row[5] && lane_row[4:0] == 5'(row)) begin
          operand_next[l] = operand_next[l] | issue_row[row];
        end
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [3071:0] DIGITS = digit_rom(g, l);

      assign digits_next[g][l] = DIGITS[coef_index * 12 +: 12];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_top_neg
    localparam logic [767:0] TOP_NEGS = top_neg_rom(g);

    assign top_negs_next[g] = TOP_NEGS[coef_index * 3 +: 3];
  end

  for (genvar i = 0; i < 4; i++) begin : g_core_row
    localparam logic [31:0] MASK = core_row_mask(i);

    logic [4:0] core_row;

    assign core_row = cur_identity ? {step_band, 2'(i)} : 5'(i << cur_size);

    always_comb begin
      core_next[i] = '0;
      for (int row = 0; row < 32; row++) begin
        if (MASK[row] && core_row == 5'(row)) begin
          core_next[i] = core_next[i] | issue_row[row];
        end
      end
    end
  end

  // PIPELINE TAGS
  typedef struct packed {
    logic job;          // lanes accumulate
    logic first;
    logic job_last;     // last chunk of a lane job
    logic [1:0] level;
    logic [1:0] round;
    logic [1:0] slot;   // quarter of the even store that the combine reads
    logic dst;
    logic top;
    logic core;         // core captures operands
    logic core_pass;
    logic out;          // produces output bands
    logic out_x4;       // output taken from the core result
    logic diff;
    logic [2:0] sum_band;
    logic [2:0] diff_band;
    logic last;
    logic [4:0] vector;
    logic [1:0] size;
    logic [1:0] mode;
  } tag_t;

  tag_t tag_next;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;

  always_comb begin
    tag_next.job = issue && cur_lanes;
    tag_next.first = step_chunk == 3'd0;
    tag_next.job_last = last_chunk;
    tag_next.level = step_level;
    tag_next.round = step_round;
    if (cur_core_out || cur_identity || step_level == 2'd1) begin
      tag_next.slot = 2'd0;
    end else if (step_level == 2'd2) begin
      tag_next.slot = {step_round[0], !step_round[0]};
    end else begin
      tag_next.slot = step_round;
    end
    tag_next.dst = cur_dst;
    tag_next.top = top;
    tag_next.core = issue && capture_core;
    tag_next.core_pass = cur_identity;
    tag_next.out = issue && step_output;
    tag_next.out_x4 = cur_core_out || cur_identity;
    tag_next.diff = step_diff;
    tag_next.sum_band = cur_identity ? step_band : 3'(step_round);
    tag_next.diff_band = 3'((1 << cur_size) - 1) - 3'(step_round);
    tag_next.last = step_last;
    tag_next.vector = cur_vector;
    tag_next.size = cur_size;
    tag_next.mode = cur_mode;
  end

  // P1: OPERAND REGISTERS
  // The multiplier operands are registered inside each group.
  logic [LANES-1:0][15:0] lane_operands;
  logic [LANES-1:0][11:0] group_digits [GROUPS];
  logic [3:0][15:0] core_in;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_operands[l] = operand_next[l];
      for (int g = 0; g < GROUPS; g++) begin
        group_digits[g][l] = digits_next[g][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1 <= '0;
    end else if (advance) begin
      tag1 <= tag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && tag_next.core) begin
      for (int i = 0; i < 4; i++) begin
        core_in[i] <= core_next[i];
      end
    end
  end

  // P2 AND P3: MULTIPLY-ACCUMULATE
  // P2 forms the products in carry-save form and P3 adds them to the accumulator.
  logic [GROUPS-1:0][E-1:0] acc;

  for (genvar g = 0; g < GROUPS; g++) begin : g_mac
    recon_xform_mac u_mac (
      .clk               (clk),
      .load_enable       (advance && tag_next.job),
      .product_enable    (advance && tag1.job),
      .accumulate_enable (advance && tag2.job),
      .first_next        (tag_next.first),
      .split_next        (step_split),
      .after_next        (step_after),
      .operand_next      (lane_operands),
      .digits_next       (group_digits[g]),
      .top_negs_next     (top_negs_next[g]),
      .acc               (acc[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag2 <= '0;
      tag3 <= '0;
    end else if (advance) begin
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Output rounding offsets. The core adds them to every even part, and a
  // DST vector, which has no even part, takes its own at the combine.
  localparam logic signed [E-1:0] DCT_OFFSET = STAGE == 1 ? E'(64) : E'(2048);
  localparam logic signed [E-1:0] SKIP_OFFSET = STAGE == 1 ? E'(0) : E'(16);

  // P2 AND P3: 4-POINT CORE
  // P2 reduces the core to carry-save form and P3 adds, in step with the accumulate.
  logic [3:0][E-1:0] x4_sum_next;
  logic [3:0][E-1:0] x4_carry_next;
  logic [3:0][E-1:0] x4_sum;
  logic [3:0][E-1:0] x4_carry;

  recon_xform_core #(
    .WIDTH      (E),
    .DCT_OFFSET (DCT_OFFSET),
    .SKIP_OFFSET (SKIP_OFFSET)
  ) u_core (
    .core_in  (core_in),
    .identity (tag1.core_pass),
    .mode     (tag1.mode),
    .x4_sum   (x4_sum_next),
    .x4_carry (x4_carry_next)
  );

  always_ff @(posedge clk) begin
    if (advance && tag1.core) begin
      x4_sum <= x4_sum_next;
      x4_carry <= x4_carry_next;
    end
  end

  // EVEN STORE
  // The 4-point result sits in slots 0 to 3, the 8-point even part in slots
  // 4 to 11 and the 16-point even part in slots 0 to 15. Each level reads
  // its slots before the level above overwrites them, and the next vector's
  // core writes slots 0 to 3 only after the last combine of this vector.
  logic signed [E-1:0] store [16];

  // P4 AND P5: BUTTERFLY, THEN ROUNDING AND CLIP
  // P3 reads the even part, P4 adds, P5 rounds and clips the registered sums.
  // The even store takes its write-back straight from the P4 adders.
  logic [E-1:0] core_result [4];
  logic signed [W-1:0] bfly_sum [GROUPS];
  logic signed [W-1:0] bfly_diff [GROUPS];
  logic [15:0] sum_word [GROUPS];
  logic [15:0] diff_word [GROUPS];
  logic p3_write;

  for (genvar g = 0; g < GROUPS; g++) begin : g_combine
    logic [3:0][E-1:0] even_slots;

    assign core_result[g] = x4_sum[g] + x4_carry[g];

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign even_slots[s] = store[4 * s + g];
    end

    recon_xform_combine #(
      .STAGE      (STAGE),
      .DCT_OFFSET (DCT_OFFSET)
    ) u_combine (
      .clk         (clk),
      .advance     (advance),
      .slot_next   (tag1.slot),
      .dst_next    (tag1.dst),
      .core_next   (tag1.core),
      .out_x4_next (tag1.out_x4),
      .out_next    (tag1.out),
      .mode_next   (tag1.mode),
      .even_slots  (even_slots),
      .core_result (core_result[g]),
      .acc         (acc[g]),
      .sum         (bfly_sum[g]),
      .diff        (bfly_diff[g]),
      .sum_word    (sum_word[g]),
      .diff_word   (diff_word[g])
    );
  end

  assign p3_write = advance && tag3.job && tag3.job_last && !tag3.top && !tag3.dst;

  always_ff @(posedge clk) begin
    if (advance && tag2.core) begin
      for (int g = 0; g < 4; g++) begin
        store[g] <= $signed(core_result[g]);
      end
    end
    if (p3_write && tag3.level == 2'd1) begin
      for (int g = 0; g < GROUPS; g++) begin
        store[4 + g] <= E'(bfly_sum[g]);
        store[11 - g] <= E'(bfly_diff[g]);
      end
    end
    if (p3_write && tag3.level == 2'd2) begin
      for (int g = 0; g < GROUPS; g++) begin
        store[4'({tag3.round[0], 2'(g)})] <= E'(bfly_sum[g]);
        store[4'(15 - {tag3.round[0], 2'(g)})] <= E'(bfly_diff[g]);
      end
    end
  end

  tag_t tag4;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag4 <= '0;
    end else if (advance) begin
      tag4 <= tag3;
    end
  end

  // OUTPUT BUS
  // A diff band follows its sum band on the next cycle, which the issue
  // rule keeps free of other output bands.
  logic [2:0] diff_band;
  logic diff_last;
  logic diff_pending;

  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      diff_pending <= 1'b0;
    end else if (advance) begin
      out_valid <= tag4.out || diff_pending;
      diff_pending <= tag4.out && tag4.diff;
    end
  end

  // The diff of group g lands on row S-1-4r-g, so its lanes run in reverse.
  always_ff @(posedge clk) begin
    if (advance && tag4.out) begin
      for (int g = 0; g < GROUPS; g++) begin
        out_data[16 * g +: 16] <= sum_word[g];
      end
      out_band <= tag4.sum_band;
      out_last <= tag4.last && !tag4.diff;
      out_tile <= tag4.vector[1:0] == 2'd3;
      out_vector <= tag4.vector;
      out_size <= tag4.size;
      out_mode <= tag4.mode;
    end else if (advance && diff_pending) begin
      for (int g = 0; g < GROUPS; g++) begin
        out_data[16 * (3 - g) +: 16] <= diff_word[g];
      end
      out_band <= diff_band;
      out_last <= diff_last;
    end
    if (advance && tag4.out && tag4.diff) begin
      diff_band <= tag4.diff_band;
      diff_last <= tag4.last;
    end
  end

  assign busy = loading || bank_full != 2'b00 || tag1.job || tag1.core || tag1.out
             || tag2.job || tag2.core || tag2.out || tag3.job || tag3.out || tag4.out || diff_pending || out_valid;

endmodule
