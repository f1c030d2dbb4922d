// Window sequencer of the deblocking filter, with the line and column memories.
module recon_deblock_engine
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // picture configuration
  input  logic [8:0] width8,
  input  logic [9:0] height8,
  input  logic deblock_disable,
  input  logic signed [4:0] cb_qp_offset,
  input  logic signed [4:0] cr_qp_offset,

  // groups and edges
  input  logic group_load,
  input  logic [8:0] group_x8,
  input  logic [8:0] group_y8,
  input  logic [2:0] group_blocks,
  output logic group_free,
  input  logic edge_write,
  input  logic [3:0] edge_index,
  input  edge_cmd_t edge_info,

  // strip buffer
  input  logic [1:0] unit_in,
  input  logic [1:0] unit_load,
  input  logic [7:0] unit_beats,
  input  logic [2047:0] strip,       // row r, column c at [256*r + 8*c]
  output logic take,
  output logic [7:0] take_rows,
  output logic [1:0] take_group,
  output logic take_unit_last,

  // jobs towards the release
  output logic job_valid,
  input  logic job_ready,
  output logic [1:0] job_component,
  output logic signed [12:0] job_y,
  output logic signed [12:0] job_x,
  output logic job_across,
  output logic job_wide,
  output logic [3:0] job_beats,
  output logic [11:0] job_width,
  output logic job_last,
  output logic [511:0] job_data,

  output logic idle,
  output logic active
);

  // GROUP AND NEIGHBOUR TABLE
  logic group_valid;
  logic [8:0] group_left;       // block column of the group, picture units
  logic [8:0] group_top;
  logic [2:0] blocks;           // blocks a side: 1, 2 or 4

  logic [5:0] next_qp [16];             // edges of the next group
  logic next_keep [16];
  logic [7:0] next_strength [16];
  logic [3:0] next_tc_offset [16];
  logic [3:0] next_beta_offset [16];

  logic [5:0] block_qp [16];
  logic block_keep [16];
  logic [7:0] block_strength [16];      // left upper, left lower, top left, top right
  logic [3:0] block_tc_offset [16];
  logic [3:0] block_beta_offset [16];
  logic [5:0] above_qp [16];
  logic above_keep [16];

  logic [5:0] left_qp [4];              // block left of the group, per block row
  logic left_keep [4];
  logic [5:0] left_above_qp [4];
  logic left_above_keep [4];
  logic [1:0] left_top_right [4];
  logic [3:0] left_tc_offset [4];
  logic [3:0] left_beta_offset [4];

  // WINDOW POINTER
  logic [1:0] pass;             // component
  logic [1:0] block_row;
  logic [2:0] block_column;     // equals blocks for the edge window
  logic edge_window;
  logic window_active;
  logic [4:0] cycle;

  // FLUSH
  logic flushing;
  logic [2:0] flush_line;
  logic [7:0] flush_word;
  logic [1:0] flush_phase;

  // WINDOW, PENDING COLUMNS
  logic [7:0] window [12][8];
  logic [7:0] window_inverted [12][8];
  logic [7:0] pending [8][4];

  // MEMORY REQUESTS AND WORD REGISTERS
  // Each word register takes the read data and is then updated in place and
  // written back, so it is both the capture and the write data of its macro.
  logic [3:0] luma_enable;
  logic luma_write;
  logic [7:0] luma_address;
  logic [511:0] luma_read_data;
  logic [3:0] luma_read_flag;
  logic [511:0] luma_word;
  logic [511:0] luma_word_inverted;

  logic [1:0] chroma_enable;
  logic chroma_write;
  logic [7:0] chroma_address;
  logic [255:0] chroma_read_data;
  logic [1:0] chroma_read_flag;
  logic [255:0] chroma_word;
  logic [255:0] chroma_word_inverted;

  logic column_enable;
  logic column_write;
  logic [6:0] column_address;
  logic [63:0] column_write_data;
  logic [63:0] column_read_data;
  logic column_read_flag;
  logic [63:0] column_capture;

  for (genvar m = 0; m < 4; m++) begin : g_luma_line
    recon_sram_line u_line (
      .clk          (clk),
      .chip_enable  (luma_enable[m]),
      .write_enable (luma_write),
      .address      (luma_address),
      .write_data   (luma_word[128 * m +: 128]),
      .read_data    (luma_read_data[128 * m +: 128])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_chroma_line
    recon_sram_line u_line (
      .clk          (clk),
      .chip_enable  (chroma_enable[m]),
      .write_enable (chroma_write),
      .address      (chroma_address),
      .write_data   (chroma_word[128 * m +: 128]),
      .read_data    (chroma_read_data[128 * m +: 128])
    );
  end

  recon_sram_column u_column (
    .clk          (clk),
    .chip_enable  (column_enable),
    .write_enable (column_write),
    .address      (column_address),
    .write_data   (column_write_data),
    .read_data    (column_read_data)
  );

  // WINDOW GEOMETRY
  // The geometry and the schedule below are worked out from the window
  // pointer and registered at the load, so every cycle compare of the window
  // starts from flops.
  logic luma;
  logic chroma_red;
  logic [8:0] pointer_column8;  // block column of the pointer, picture units
  logic [8:0] pointer_row8;
  logic pointer_at_left;
  logic pointer_at_top;
  logic pointer_read_column;
  logic pointer_write_column;
  logic pointer_has_vertical;
  logic pointer_has_horizontal;
  logic [8:0] column8;          // block column of the window, picture units
  logic [8:0] row8;
  logic [2:0] row_in_ctu;
  logic at_left;
  logic right_edge;             // an edge window follows this one
  logic left_in_group;
  logic [3:0] own_index;
  logic [3:0] left_index;
  logic read_column;
  logic write_column;
  logic has_vertical;
  logic has_horizontal;
  logic [11:0] width;
  logic [12:0] height;

  assign luma = pass == 2'd0;
  assign chroma_red = pass == 2'd2;
  assign pointer_column8 = group_left + {6'b0, block_column};
  assign pointer_row8 = group_top + {7'b0, block_row};
  assign pointer_at_left = pointer_column8 == 9'd0;
  assign pointer_at_top = pointer_row8 == 9'd0;
  assign left_in_group = block_column != 3'd0;
  assign own_index = {block_row, block_column[1:0]};
  assign left_index = {block_row, block_column[1:0] - 2'd1};
  assign pointer_read_column = !left_in_group && !edge_window && !pointer_at_left;
  assign pointer_write_column = !edge_window && block_column == blocks - 3'd1;
  assign pointer_has_vertical = !edge_window && !pointer_at_left && (luma || !pointer_column8[0]);
  assign pointer_has_horizontal = !pointer_at_top && (luma || !pointer_row8[0]);
  assign row_in_ctu = row8[2:0];
  assign width = {width8, 3'b000};
  assign height = {height8, 3'b000};

  // Line words start 4 luma (2 chroma) columns left of a 16-column boundary,
  // so a window is always one half (quarter) of one word.
  logic [7:0] line_word;
  logic line_half;
  logic [4:0] spare_word;
  logic [3:0] spare_entry;
  assign line_word = column8[8:1];
  assign line_half = column8[0];
  assign spare_word = column8[8:4];
  assign spare_entry = column8[3:0];

  // NEIGHBOUR FIELDS
  logic [5:0] own_qp;
  logic own_keep;
  logic [7:0] own_strength;
  logic [3:0] own_tc_offset;
  logic [3:0] own_beta_offset;
  logic [5:0] own_above_qp;
  logic own_above_keep;
  logic [5:0] nb_qp;
  logic nb_keep;
  logic [5:0] nb_above_qp;
  logic nb_above_keep;
  logic [1:0] nb_top_right;
  logic [3:0] nb_tc_offset;
  logic [3:0] nb_beta_offset;

  always_comb begin
    own_qp = block_qp[own_index];
    own_keep = block_keep[own_index];
    own_strength = block_strength[own_index];
    own_tc_offset = block_tc_offset[own_index];
    own_beta_offset = block_beta_offset[own_index];
    own_above_qp = above_qp[own_index];
    own_above_keep = above_keep[own_index];
    if (left_in_group) begin
      nb_qp = block_qp[left_index];
      nb_keep = block_keep[left_index];
      nb_above_qp = above_qp[left_index];
      nb_above_keep = above_keep[left_index];
      nb_top_right = block_strength[left_index][1:0];
      nb_tc_offset = block_tc_offset[left_index];
      nb_beta_offset = block_beta_offset[left_index];
    end else begin
      nb_qp = left_qp[block_row];
      nb_keep = left_keep[block_row];
      nb_above_qp = left_above_qp[block_row];
      nb_above_keep = left_above_keep[block_row];
      nb_top_right = left_top_right[block_row];
      nb_tc_offset = left_tc_offset[block_row];
      nb_beta_offset = left_beta_offset[block_row];
    end
  end

  // SCHEDULE
  // Cycle 0 follows the load. The line word is read so that its word
  // register holds it exactly when the horizontal edge issues, and the left
  // column arrives from the column memory first when the left block is in
  // another group. A result is in the window four cycles after its issue, so
  // the horizontal edge waits four cycles for the upper vertical segment.
  logic [4:0] vertical_cycle;
  logic [4:0] horizontal_cycle;
  logic [4:0] line_read_cycle;
  logic [4:0] line_to_window_cycle;
  logic [4:0] line_write_cycle;
  logic [4:0] column_write_cycle;
  logic [4:0] handoff_cycle;
  logic [4:0] pointer_vertical_cycle;
  logic [4:0] pointer_horizontal_cycle;
  logic [4:0] pointer_line_read_cycle;
  logic [4:0] pointer_line_write_cycle;
  logic [4:0] pointer_column_write_cycle;
  logic [4:0] pointer_handoff_cycle;

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    larger = (a > b) ? a : b;
  endfunction

  always_comb begin
    logic [4:0] delay;
    logic [4:0] horizontal_done;
    logic [4:0] vertical_done;
    logic [4:0] column_done;
    if (luma) begin
      delay = pointer_read_column ? 5'd5 : 5'd0;
      pointer_vertical_cycle = 5'd2 + delay;
      pointer_horizontal_cycle = 5'd6 + delay;
      pointer_line_read_cycle = 5'd3 + delay;
      pointer_line_write_cycle = pointer_vertical_cycle + 5'd5;
      pointer_column_write_cycle = pointer_read_column ? 5'd5 : 5'd1;
      horizontal_done = pointer_has_horizontal ? pointer_horizontal_cycle + (edge_window ? 5'd4 : 5'd5) : 5'd0;
      vertical_done = pointer_has_vertical ? pointer_vertical_cycle + 5'd5 : 5'd0;
      column_done = pointer_write_column ? pointer_column_write_cycle + 5'd5 : 5'd0;
    end else begin
      delay = pointer_read_column ? 5'd2 : 5'd0;
      pointer_vertical_cycle = 5'd2 + delay;
      pointer_horizontal_cycle = 5'd6 + delay;
      pointer_line_read_cycle = pointer_has_horizontal ? 5'd3 + delay : 5'd1;
      pointer_line_write_cycle = pointer_has_vertical ? pointer_vertical_cycle + 5'd4 : pointer_line_read_cycle + 5'd3;
      pointer_column_write_cycle = 5'd1;
      horizontal_done = pointer_has_horizontal ? pointer_horizontal_cycle + 5'd4 : 5'd0;
      vertical_done = pointer_has_vertical ? pointer_vertical_cycle + 5'd4 : 5'd0;
      column_done = pointer_write_column ? 5'd2 : 5'd0;
    end
    pointer_handoff_cycle = larger(larger(horizontal_done, vertical_done),
                                   larger(larger(pointer_line_write_cycle + 5'd1, column_done), 5'd5));
  end

  // WINDOW READINESS
  logic [7:0] beats_needed;
  logic data_ready;
  logic window_ready;
  logic last_block;
  logic picture_last_group;
  logic handoff;

  always_comb begin
    logic [7:0] luma_row_end;
    logic [7:0] chroma_row_end;
    luma_row_end = {3'b000, block_row, 3'b111};
    chroma_row_end = {4'b0000, block_row, 2'b11};
    if (luma) begin
      case (blocks)
        3'd4: beats_needed = (luma_row_end << 2) + {5'b0, block_column} + 8'd1;
        3'd2: beats_needed = (luma_row_end << 1) + {5'b0, block_column} + 8'd1;
        default: beats_needed = 8'd8;
      endcase
    end else begin
      case (blocks)
        3'd4: beats_needed = (chroma_row_end << 1) + {6'b0, block_column[2:1]} + 8'd1;
        3'd2: beats_needed = chroma_row_end + {6'b0, block_column[2:1]} + 8'd1;
        default: beats_needed = 8'd2;
      endcase
    end
    data_ready = unit_in != unit_load || unit_beats >= beats_needed;
  end

  assign window_ready = group_valid && !window_active && (edge_window || data_ready);
  assign last_block = block_column == blocks - 3'd1;
  assign picture_last_group = group_left + {6'b0, blocks} == width8 && {1'b0, group_top} + {7'b0, blocks} == height8;
  assign handoff = window_active && cycle == handoff_cycle && job_ready;
  assign group_free = !group_valid;
  assign idle = !group_valid && !flushing && !window_active;
  assign active = window_active || flushing;

  // MEMORY EVENTS
  logic load;
  logic spare_read;
  logic line_read;
  logic spare_update;
  logic line_to_window;
  logic state_to_table;
  logic line_write;
  logic column_read;
  logic column_write_now;
  logic [2:0] column_step;
  logic [2:0] write_step;

  assign load = window_ready;
  assign spare_read = load && luma && !edge_window;
  assign line_read = window_active && cycle == line_read_cycle;
  assign spare_update = window_active && cycle == 5'd2 && luma && !edge_window;
  assign line_to_window = window_active && cycle == line_to_window_cycle;
  assign state_to_table = window_active && cycle == 5'd3 && luma && read_column;
  assign line_write = window_active && cycle == line_write_cycle;
  assign column_read = window_active && read_column && (luma ? cycle <= 5'd4 : cycle == 5'd0);
  assign column_step = cycle[2:0];
  assign write_step = cycle[2:0] - column_write_cycle[2:0];
  assign column_write_now = window_active && write_column &&
                            (luma ? (cycle >= column_write_cycle && cycle <= column_write_cycle + 5'd4) : cycle == 5'd1);

  // WINDOW REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      column8 <= pointer_column8;
      row8 <= pointer_row8;
      at_left <= pointer_at_left;
      right_edge <= !edge_window && last_block && pointer_column8 + 9'd1 == width8;
      read_column <= pointer_read_column;
      write_column <= pointer_write_column;
      has_vertical <= pointer_has_vertical;
      has_horizontal <= pointer_has_horizontal;
      vertical_cycle <= pointer_vertical_cycle;
      horizontal_cycle <= pointer_horizontal_cycle;
      line_read_cycle <= pointer_line_read_cycle;
      line_to_window_cycle <= pointer_line_read_cycle + 5'd3;
      line_write_cycle <= pointer_line_write_cycle;
      column_write_cycle <= pointer_column_write_cycle;
      handoff_cycle <= pointer_handoff_cycle;
    end
  end

  // FILTER PARAMETERS
  // Two registered steps ahead of each pass: the QP average, then the
  // threshold indices, so the filter only looks the tables up. The vertical
  // and horizontal passes of a window never overlap here, so they share them.
  // Halves are the upper and lower rows of a vertical edge, or the left and
  // right columns of a horizontal edge.
  logic vertical_average;
  logic horizontal_average;
  logic parameter_index;

  assign vertical_average = window_active && has_vertical && cycle == vertical_cycle - 5'd2;
  assign horizontal_average = window_active && has_horizontal && cycle == horizontal_cycle - 5'd2;
  assign parameter_index = window_active && ((has_vertical && cycle == vertical_cycle - 5'd1) ||
                                             (has_horizontal && cycle == horizontal_cycle - 5'd1));

  function automatic logic [6:0] average(input logic [5:0] qp_p, input logic [5:0] qp_q,
                                         input logic is_chroma, input logic signed [4:0] offset);
    logic [6:0] sum;
    sum = ({1'b0, qp_p} + {1'b0, qp_q} + 7'd1) >> 1;
    average = is_chroma ? sum + {{2{offset[4]}}, offset} : sum;
  endfunction

  function automatic logic [5:0] clip_index(input logic signed [8:0] value, input logic [5:0] top);
    if (value < 0) clip_index = 6'd0;
    else if (value > $signed({3'b000, top})) clip_index = top;
    else clip_index = value[5:0];
  endfunction

  logic signed [4:0] chroma_offset;
  assign chroma_offset = chroma_red ? cr_qp_offset : cb_qp_offset;

  logic [1:0][5:0] beta_index;
  logic [1:0][5:0] tc_index;
  logic [1:0][1:0] strength_issue;
  logic [1:0] keep_p_issue;
  logic [1:0] keep_q_issue;

  for (genvar h = 0; h < 2; h++) begin : g_parameters
    logic [6:0] qp;
    logic [1:0] strength;
    logic signed [5:0] tc_adjust;      // tc index over the QP, offset included
    logic [3:0] beta_offset;
    logic keep_p;
    logic keep_q;
    logic [7:0] chroma_qp;
    logic [6:0] qp_next;
    logic [1:0] strength_next;
    logic [3:0] tc_offset_next;
    logic [3:0] beta_offset_next;
    logic keep_p_next;
    logic keep_q_next;

    recon_deblock_chroma_qp u_chroma_qp (
      .qpi ({qp[6], qp}),
      .qpc (chroma_qp)
    );

    always_comb begin
      if (vertical_average) begin
        qp_next = average(nb_qp, own_qp, !luma, chroma_offset);
        strength_next = deblock_disable ? 2'd0 : own_strength[7 - 2 * h -: 2];
        tc_offset_next = own_tc_offset;
        beta_offset_next = own_beta_offset;
        keep_p_next = nb_keep;
        keep_q_next = own_keep;
      end else if (h == 0) begin
        qp_next = average(nb_above_qp, nb_qp, !luma, chroma_offset);
        strength_next = (deblock_disable || at_left) ? 2'd0 : nb_top_right;
        tc_offset_next = nb_tc_offset;
        beta_offset_next = nb_beta_offset;
        keep_p_next = nb_above_keep;
        keep_q_next = nb_keep;
      end else begin
        qp_next = average(own_above_qp, own_qp, !luma, chroma_offset);
        strength_next = (deblock_disable || edge_window) ? 2'd0 : own_strength[3:2];
        tc_offset_next = own_tc_offset;
        beta_offset_next = own_beta_offset;
        keep_p_next = own_above_keep;
        keep_q_next = own_keep;
      end
    end

    always_ff @(posedge clk) begin
      if (vertical_average || horizontal_average) begin
        qp <= qp_next;
        strength <= strength_next;
        tc_adjust <= (luma ? $signed({3'b000, strength_next, 1'b0}) - 6'sd2 : 6'sd2) +
                     $signed({{1{tc_offset_next[3]}}, tc_offset_next, 1'b0});
        beta_offset <= beta_offset_next;
        keep_p <= keep_p_next;
        keep_q <= keep_q_next;
      end
    end

    always_ff @(posedge clk) begin
      logic signed [8:0] qp_signed;
      if (parameter_index) begin
        qp_signed = luma ? $signed({2'b00, qp}) : $signed({chroma_qp[7], chroma_qp});
        beta_index[h] <= clip_index(qp_signed + $signed({{4{beta_offset[3]}}, beta_offset, 1'b0}), 6'd51);
        tc_index[h] <= clip_index(qp_signed + $signed({{3{tc_adjust[5]}}, tc_adjust}), 6'd53);
        strength_issue[h] <= strength;
        keep_p_issue[h] <= keep_p;
        keep_q_issue[h] <= keep_q;
      end
    end
  end

  // LINE VIEW
  // Rows above the block as the line word registers hold them, luma rows 0-3
  // or chroma rows 2-3 in columns 2-5. The horizontal edge takes them from
  // here in the cycle that they are copied into the window.
  logic [7:0] line_view [4][8];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int c = 0; c < 8; c++) begin
        line_view[m][c] = line_half ? luma_word[128 * m + 64 + 8 * c +: 8] : luma_word[128 * m + 8 * c +: 8];
        if (!luma && m >= 2 && c >= 2 && c < 6) begin
          case ({chroma_red, line_half})
            2'd0: line_view[m][c] = chroma_word[128 * (m - 2) + 8 * (c - 2) +: 8];
            2'd1: line_view[m][c] = chroma_word[128 * (m - 2) + 32 + 8 * (c - 2) +: 8];
            2'd2: line_view[m][c] = chroma_word[128 * (m - 2) + 64 + 8 * (c - 2) +: 8];
            default: line_view[m][c] = chroma_word[128 * (m - 2) + 96 + 8 * (c - 2) +: 8];
          endcase
        end
      end
    end
  end

  // SEGMENT ISSUE
  localparam logic [2:0] TARGET_ROWS_UPPER = 3'd0;   // window rows 4-7
  localparam logic [2:0] TARGET_ROWS_LOWER = 3'd1;   // window rows 8-11
  localparam logic [2:0] TARGET_COLUMNS_LEFT = 3'd2;  // window columns 0-3
  localparam logic [2:0] TARGET_COLUMNS_RIGHT = 3'd3; // window columns 4-7
  localparam logic [2:0] TARGET_COLUMNS_CHROMA = 3'd4; // window columns 2-5

  logic issue;
  logic [2:0] issue_target;
  logic [255:0] issue_lines;           // sample s of line l at [64*l + 8*s]
  logic issue_second;                  // luma segment of the second half
  logic [1:0][1:0] issue_strength;
  logic [1:0][5:0] issue_tc_index;
  logic [1:0] issue_keep_p;
  logic [1:0] issue_keep_q;
  logic result_valid;
  logic [2:0] result_target;
  logic [255:0] result_lines;
  logic [31:0] result_write;

  // The segment decode is registered one cycle ahead, so the line select in
  // front of the filter starts from flops. No segment issues in cycle 0 or 1,
  // nor in the handoff cycle, so the cycle count always advances to it.
  logic [4:0] issue_select;            // one-hot issue_target

  always_ff @(posedge clk) begin
    logic vertical_first;
    logic vertical_second;
    logic horizontal_first;
    logic horizontal_second;
    vertical_first = window_active && has_vertical && cycle + 5'd1 == vertical_cycle;
    vertical_second = window_active && has_vertical && luma && cycle == vertical_cycle;
    horizontal_first = window_active && has_horizontal && cycle + 5'd1 == horizontal_cycle;
    horizontal_second = window_active && has_horizontal && luma && !edge_window && cycle == horizontal_cycle;
    if (rst) begin
      issue <= 1'b0;
    end else begin
      issue <= vertical_first || vertical_second || horizontal_first || horizontal_second;
    end
    issue_second <= vertical_second || horizontal_second;
    if (!luma) begin
      issue_target <= horizontal_first ? TARGET_COLUMNS_CHROMA : TARGET_ROWS_UPPER;
      issue_select <= horizontal_first ? 5'b10000 : 5'b00001;
    end else if (vertical_first) begin
      issue_target <= TARGET_ROWS_UPPER;
      issue_select <= 5'b00001;
    end else if (vertical_second) begin
      issue_target <= TARGET_ROWS_LOWER;
      issue_select <= 5'b00010;
    end else if (horizontal_first) begin
      issue_target <= TARGET_COLUMNS_LEFT;
      issue_select <= 5'b00100;
    end else begin
      issue_target <= TARGET_COLUMNS_RIGHT;
      issue_select <= 5'b01000;
    end
  end

  always_comb begin
    // A luma segment takes one half's parameters for all four lines.
    if (!luma) begin
      issue_strength = strength_issue;
      issue_tc_index = tc_index;
      issue_keep_p = keep_p_issue;
      issue_keep_q = keep_q_issue;
    end else if (issue_second) begin
      issue_strength = {2{strength_issue[1]}};
      issue_tc_index = {2{tc_index[1]}};
      issue_keep_p = {2{keep_p_issue[1]}};
      issue_keep_q = {2{keep_q_issue[1]}};
    end else begin
      issue_strength = {2{strength_issue[0]}};
      issue_tc_index = {2{tc_index[0]}};
      issue_keep_p = {2{keep_p_issue[0]}};
      issue_keep_q = {2{keep_q_issue[0]}};
    end

    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 8; s++) begin
        if (s < 4) begin
          issue_lines[64 * l + 8 * s +: 8] = ({8{issue_select[0]}} & window[4 + l][s]) |
                                             ({8{issue_select[1]}} & window[8 + l][s]) |
                                             ({8{issue_select[2]}} & line_view[s][l]) |
                                             ({8{issue_select[3]}} & line_view[s][4 + l]) |
                                             ({8{issue_select[4]}} & line_view[s][2 + l]);
        end else begin
          issue_lines[64 * l + 8 * s +: 8] = ({8{issue_select[0]}} & window[4 + l][s]) |
                                             ({8{issue_select[1]}} & window[8 + l][s]) |
                                             ({8{issue_select[2]}} & window[s][l]) |
                                             ({8{issue_select[3]}} & window[s][4 + l]) |
                                             ({8{issue_select[4]}} & window[s][2 + l]);
        end
      end
    end
  end

  recon_deblock_filter u_filter (
    .clk           (clk),
    .rst           (rst),
    .issue         (issue),
    .chroma        (!luma),
    .target        (issue_target),
    .lines         (issue_lines),
    .strength      (issue_strength),
    .beta_index    (issue_second ? beta_index[1] : beta_index[0]),
    .tc_index      (issue_tc_index),
    .keep_p        (issue_keep_p),
    .keep_q        (issue_keep_q),
    .result_valid  (result_valid),
    .result_target (result_target),
    .result_lines  (result_lines),
    .result_write  (result_write)
  );

  // CONTROL
  logic last_row;
  assign last_row = block_row == (blocks == 3'd4 ? 2'd3 : (blocks == 3'd2 ? 2'd1 : 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      window_active <= 1'b0;
      flushing <= 1'b0;
      cycle <= 5'd0;
    end else begin
      if (group_load) begin
        group_valid <= 1'b1;
        pass <= 2'd0;
        block_row <= 2'd0;
        block_column <= 3'd0;
        edge_window <= 1'b0;
      end

      if (load) begin
        window_active <= 1'b1;
        cycle <= 5'd0;
      end else if (window_active && !(cycle == handoff_cycle)) begin
        cycle <= cycle + 5'd1;
      end

      if (handoff) begin
        window_active <= 1'b0;
        if (right_edge) begin
          edge_window <= 1'b1;
          block_column <= block_column + 3'd1;
        end else if (edge_window || last_block) begin
          edge_window <= 1'b0;
          block_column <= 3'd0;
          if (last_row) begin
            block_row <= 2'd0;
            pass <= pass + 2'd1;
            if (pass == 2'd2) begin
              group_valid <= 1'b0;
              if (picture_last_group) begin
                flushing <= 1'b1;
              end
            end
          end else begin
            block_row <= block_row + 2'd1;
          end
        end else begin
          block_column <= block_column + 3'd1;
        end
      end

      if (flushing && flush_phase == 2'd3 && job_ready && flush_line == 3'd7 && flush_word == width8[8:1]) begin
        flushing <= 1'b0;
      end
    end
  end

  // FLUSH SEQUENCE
  // Phase 0 requests a word, phases 1 and 2 wait for the capture, phase 3
  // hands it to the release and requests the next word at the same time.
  logic flush_request;
  logic flush_handoff;
  logic flush_final;
  assign flush_final = flush_line == 3'd7 && flush_word == width8[8:1];
  assign flush_handoff = flushing && flush_phase == 2'd3 && job_ready;
  assign flush_request = flushing && (flush_phase == 2'd0 || (flush_handoff && !flush_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_phase <= 2'd0;
      flush_line <= 3'd0;
      flush_word <= 8'd0;
    end else if (flushing) begin
      if (flush_phase == 2'd0 || flush_phase == 2'd1 || flush_phase == 2'd2) begin
        flush_phase <= flush_phase + 2'd1;
      end else if (flush_handoff) begin
        flush_phase <= flush_final ? 2'd0 : 2'd1;
        if (flush_word == width8[8:1]) begin
          flush_word <= 8'd0;
          flush_line <= flush_line + 3'd1;
        end else begin
          flush_word <= flush_word + 8'd1;
        end
      end
    end else begin
      flush_phase <= 2'd0;
      flush_line <= 3'd0;
      flush_word <= 8'd0;
    end
  end

  // The flush request addresses the word after the one being handed off.
  logic [2:0] request_line;
  logic [7:0] request_word;
  always_comb begin
    request_line = flush_line;
    request_word = flush_word;
    if (flush_handoff) begin
      if (flush_word == width8[8:1]) begin
        request_word = 8'd0;
        request_line = flush_line + 3'd1;
      end else begin
        request_word = flush_word + 8'd1;
      end
    end
  end

  // MEMORY REQUEST REGISTERS
  // The spare words with the row-above QP and flag sit in the chroma macros,
  // whose word registers are free during a luma window.
  logic [7:0] spare_address;
  logic [7:0] pointer_spare_address;
  assign spare_address = 8'd241 + {4'b0000, spare_word[4:1]};
  assign pointer_spare_address = 8'd241 + {4'b0000, pointer_column8[8:5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_enable <= 4'd0;
      chroma_enable <= 2'd0;
      column_enable <= 1'b0;
      luma_read_flag <= 4'd0;
      chroma_read_flag <= 2'd0;
      column_read_flag <= 1'b0;
    end else begin
      luma_read_flag <= luma_enable & {4{!luma_write}};
      chroma_read_flag <= chroma_enable & {2{!chroma_write}};
      column_read_flag <= column_enable && !column_write;

      luma_enable <= 4'd0;
      luma_write <= 1'b0;
      chroma_enable <= 2'd0;
      chroma_write <= 1'b0;
      column_enable <= 1'b0;
      column_write <= 1'b0;

      // line memories
      if (spare_read) begin
        chroma_enable <= pointer_column8[4] ? 2'b10 : 2'b01;
        chroma_address <= pointer_spare_address;
      end
      if (spare_update) begin
        chroma_enable <= spare_word[0] ? 2'b10 : 2'b01;
        chroma_write <= 1'b1;
        chroma_address <= spare_address;
      end
      if (line_read && luma) begin
        luma_enable <= 4'b1111;
        luma_address <= line_word;
      end
      if (line_read && !luma) begin
        chroma_enable <= 2'b11;
        chroma_address <= line_word;
      end
      if (line_write && luma) begin
        luma_enable <= 4'b1111;
        luma_write <= 1'b1;
        luma_address <= line_word;
      end
      if (line_write && !luma) begin
        chroma_enable <= 2'b11;
        chroma_write <= 1'b1;
        chroma_address <= line_word;
      end
      if (flush_request) begin
        if (request_line[2] == 1'b0) begin
          luma_enable <= 4'b0001 << request_line[1:0];
          luma_address <= request_word;
        end else begin
          chroma_enable <= request_line[0] ? 2'b10 : 2'b01;
          chroma_address <= request_word;
        end
      end

      // column memory
      if (column_read) begin
        column_enable <= 1'b1;
        if (!luma) begin
          column_address <= {1'b0, row_in_ctu, chroma_red ? 3'd6 : 3'd5};
        end else if (column_step == 3'd0) begin
          column_address <= {1'b0, row_in_ctu, 3'd4};
        end else begin
          column_address <= {1'b0, row_in_ctu, column_step - 3'd1};
        end
      end
      if (column_write_now) begin
        column_enable <= 1'b1;
        column_write <= 1'b1;
        if (!luma) begin
          column_address <= {1'b0, row_in_ctu, chroma_red ? 3'd6 : 3'd5};
        end else if (write_step == 3'd4) begin
          column_address <= {1'b0, row_in_ctu, 3'd4};
        end else begin
          column_address <= {1'b0, row_in_ctu, write_step};
        end
      end
    end
  end

  // COLUMN WRITE DATA
  always_ff @(posedge clk) begin
    if (column_write_now) begin
      if (!luma) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 2; c++) begin
            column_write_data[8 * (2 * r + c) +: 8] <= pending[r][c];
          end
        end
      end else if (write_step == 3'd4) begin
        column_write_data <= {40'd0, own_beta_offset, own_tc_offset, own_strength[1:0], own_above_keep, own_above_qp, own_keep, own_qp};
      end else begin
        for (int r = 0; r < 2; r++) begin
          for (int c = 0; c < 4; c++) begin
            column_write_data[8 * (4 * r + c) +: 8] <= pending[2 * write_step[1:0] + r][c];
          end
        end
      end
    end
  end

  // INVERTED STORAGE
  // The window and the word registers are stored inverted because the kit's
  // flops have only a QN output. Their loads are multiplexers, which absorb
  // the inversion, and the job data and the macro inputs then come straight
  // from QN without an inverter.
  assign luma_word = ~luma_word_inverted;
  assign chroma_word = ~chroma_word_inverted;

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      for (int c = 0; c < 8; c++) begin
        window[r][c] = ~window_inverted[r][c];
      end
    end
  end

  // WORD REGISTER WRITE SELECTS
  // The line write of a window is decoded one cycle ahead into one flag per
  // word half (luma) or quarter (chroma), so the 768 word register loads do
  // not wait for the pass decode. The write cycle is at least 4 and the
  // handoff comes after it, so the cycle count always steps into it.
  logic [1:0] luma_half_write;
  logic [3:0] chroma_quarter_write;
  logic line_write_next;

  assign line_write_next = window_active && cycle + 5'd1 == line_write_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_half_write <= 2'b00;
      chroma_quarter_write <= 4'b0000;
    end else begin
      for (int h = 0; h < 2; h++) begin
        luma_half_write[h] <= line_write_next && luma && line_half == h[0];
      end
      for (int q = 0; q < 4; q++) begin
        chroma_quarter_write[q] <= line_write_next && !luma && {chroma_red, line_half} == q[1:0];
      end
    end
  end

  // WORD REGISTERS
  // A read capture never meets a write of the same word. It is listed last,
  // so the read flag, a flop, selects the load data and the write flags only
  // join the load enable.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int e = 0; e < 16; e++) begin
        if (spare_update && spare_word[0] == m[0] && spare_entry == e[3:0]) begin
          chroma_word_inverted[128 * m + 8 * e +: 7] <= ~({own_keep, own_qp});
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int h = 0; h < 2; h++) begin
        if (luma_half_write[h]) begin
          for (int c = 0; c < 8; c++) begin
            luma_word_inverted[128 * m + 64 * h + 8 * c +: 8] <= ~(window[8 + m][c]);
          end
        end
      end
    end
    for (int m = 0; m < 2; m++) begin
      for (int q = 0; q < 4; q++) begin
        if (chroma_quarter_write[q]) begin
          for (int c = 0; c < 4; c++) begin
            chroma_word_inverted[128 * m + 32 * q + 8 * c +: 8] <= ~(window[6 + m][2 + c]);
          end
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (luma_read_flag[m]) begin
        luma_word_inverted[128 * m +: 128] <= ~(luma_read_data[128 * m +: 128]);
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (chroma_read_flag[m]) begin
        chroma_word_inverted[128 * m +: 128] <= ~(chroma_read_data[128 * m +: 128]);
      end
    end
    if (column_read_flag) begin
      column_capture <= column_read_data;
    end
  end

  // WINDOW DATA
  logic [2:0] column_word_index;
  assign column_word_index = cycle[2:0] - 3'd4;

  // Block of the strip under the window: luma rows 0-7 and eight columns,
  // chroma four rows and four columns.
  logic [7:0] strip_luma [8][8];
  logic [7:0] strip_chroma [4][4];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        case (block_column[1:0])
          2'd0: strip_luma[r][c] = strip[256 * r + 8 * c +: 8];
          2'd1: strip_luma[r][c] = strip[256 * r + 64 + 8 * c +: 8];
          2'd2: strip_luma[r][c] = strip[256 * r + 128 + 8 * c +: 8];
          default: strip_luma[r][c] = strip[256 * r + 192 + 8 * c +: 8];
        endcase
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        case ({block_row[0], block_column[1:0]})
          3'd0: strip_chroma[r][c] = strip[256 * r + 8 * c +: 8];
          3'd1: strip_chroma[r][c] = strip[256 * r + 32 + 8 * c +: 8];
          3'd2: strip_chroma[r][c] = strip[256 * r + 64 + 8 * c +: 8];
          3'd3: strip_chroma[r][c] = strip[256 * r + 96 + 8 * c +: 8];
          3'd4: strip_chroma[r][c] = strip[256 * (4 + r) + 8 * c +: 8];
          3'd5: strip_chroma[r][c] = strip[256 * (4 + r) + 32 + 8 * c +: 8];
          3'd6: strip_chroma[r][c] = strip[256 * (4 + r) + 64 + 8 * c +: 8];
          default: strip_chroma[r][c] = strip[256 * (4 + r) + 96 + 8 * c +: 8];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && !edge_window) begin
      if (luma) begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 4; c++) begin
            window_inverted[4 + r][4 + c] <= ~(strip_luma[r][c]);
            pending[r][c] <= strip_luma[r][4 + c];
            if (left_in_group) begin
              window_inverted[4 + r][c] <= ~(pending[r][c]);
            end
          end
        end
      end else begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 2; c++) begin
            window_inverted[4 + r][4 + c] <= ~(strip_chroma[r][c]);
            pending[r][c] <= strip_chroma[r][2 + c];
            if (left_in_group) begin
              window_inverted[4 + r][2 + c] <= ~(pending[r][c]);
            end
          end
        end
      end
    end
    if (load && edge_window) begin
      if (luma) begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 4; c++) begin
            window_inverted[4 + r][c] <= ~(pending[r][c]);
          end
        end
      end else begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 2; c++) begin
            window_inverted[4 + r][2 + c] <= ~(pending[r][c]);
          end
        end
      end
    end

    if (line_to_window) begin
      for (int m = 0; m < 4; m++) begin
        for (int c = 0; c < 8; c++) begin
          if (luma || (m >= 2 && c >= 2 && c < 6)) begin
            window_inverted[m][c] <= ~(line_view[m][c]);
          end
        end
      end
    end

    if (window_active && read_column && luma && cycle >= 5'd4 && cycle <= 5'd7) begin
      for (int n = 0; n < 4; n++) begin
        if (column_word_index[1:0] == n[1:0]) begin
          for (int r = 0; r < 2; r++) begin
            for (int c = 0; c < 4; c++) begin
              window_inverted[4 + 2 * n + r][c] <= ~(column_capture[8 * (4 * r + c) +: 8]);
            end
          end
        end
      end
    end
    if (window_active && read_column && !luma && cycle == 5'd3) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 2; c++) begin
          window_inverted[4 + r][2 + c] <= ~(column_capture[8 * (2 * r + c) +: 8]);
        end
      end
    end

    if (result_valid) begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 8; s++) begin
          if (result_write[8 * l + s]) begin
            case (result_target)
              TARGET_ROWS_UPPER: window_inverted[4 + l][s] <= ~(result_lines[64 * l + 8 * s +: 8]);
              TARGET_ROWS_LOWER: window_inverted[8 + l][s] <= ~(result_lines[64 * l + 8 * s +: 8]);
              TARGET_COLUMNS_LEFT: window_inverted[s][l] <= ~(result_lines[64 * l + 8 * s +: 8]);
              TARGET_COLUMNS_RIGHT: window_inverted[s][4 + l] <= ~(result_lines[64 * l + 8 * s +: 8]);
              default: window_inverted[s][2 + l] <= ~(result_lines[64 * l + 8 * s +: 8]);
            endcase
          end
        end
      end
    end
  end

  // NEIGHBOUR TABLE WRITES
  logic [7:0] spare_value;
  always_comb begin
    spare_value = 8'd0;
    for (int e = 0; e < 32; e++) begin
      if (spare_word[0] == e[4] && spare_entry == e[3:0]) begin
        spare_value = chroma_word[8 * e +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    // The next group's edges arrive while this group runs, and take over its table at the load.
    if (edge_write) begin
      next_qp[edge_index] <= edge_info.qp_y;
      next_keep[edge_index] <= edge_info.no_filter;
      next_strength[edge_index] <= {edge_info.bs_left_upper, edge_info.bs_left_lower, edge_info.bs_top_left, edge_info.bs_top_right};
      next_tc_offset[edge_index] <= edge_info.tc_offset_div2;
      next_beta_offset[edge_index] <= edge_info.beta_offset_div2;
    end
    if (group_load) begin
      for (int b = 0; b < 16; b++) begin
        block_qp[b] <= next_qp[b];
        block_keep[b] <= next_keep[b];
        block_strength[b] <= next_strength[b];
        block_tc_offset[b] <= next_tc_offset[b];
        block_beta_offset[b] <= next_beta_offset[b];
      end
    end
    if (spare_update) begin
      above_qp[own_index] <= spare_value[5:0];
      above_keep[own_index] <= spare_value[6];
    end
    if (state_to_table) begin
      left_qp[block_row] <= column_capture[5:0];
      left_keep[block_row] <= column_capture[6];
      left_above_qp[block_row] <= column_capture[12:7];
      left_above_keep[block_row] <= column_capture[13];
      left_top_right[block_row] <= column_capture[15:14];
      left_tc_offset[block_row] <= column_capture[19:16];
      left_beta_offset[block_row] <= column_capture[23:20];
    end
    if (group_load) begin
      group_left <= group_x8;
      group_top <= group_y8;
      blocks <= group_blocks;
    end
  end

  // STRIP TAKE
  always_comb begin
    take = load && !edge_window;
    take_unit_last = last_row && last_block;
    if (luma) begin
      take_rows = 8'hff;
      take_group = block_column[1:0];
    end else begin
      take_rows = (block_column[0] || last_block) ? (block_row[0] ? 8'hf0 : 8'h0f) : 8'h00;
      take_group = {1'b0, block_column[1]};
    end
  end

  // RELEASE JOB
  always_comb begin
    job_valid = 1'b0;
    job_component = pass;
    job_across = 1'b0;
    job_wide = luma;
    job_beats = luma ? 4'd8 : 4'd4;
    job_last = 1'b0;
    job_width = luma ? width : {1'b0, width[11:1]};
    job_y = luma ? $signed({1'b0, row8, 3'b000}) - 13'sd4 : $signed({2'b00, row8, 2'b00}) - 13'sd2;
    job_x = luma ? $signed({1'b0, column8, 3'b000}) - 13'sd4 : $signed({2'b00, column8, 2'b00}) - 13'sd2;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        job_data[64 * r + 8 * c +: 8] = window[r][c];
      end
    end
    if (window_active && cycle == handoff_cycle) begin
      job_valid = 1'b1;
    end
    if (flushing && flush_phase == 2'd3) begin
      job_valid = 1'b1;
      job_across = 1'b1;
      job_last = flush_final;
      job_beats = ({flush_word, 1'b1} <= width8) ? 4'd2 : 4'd1;
      job_data = '0;
      if (flush_line[2] == 1'b0) begin
        job_component = 2'd0;
        job_wide = 1'b1;
        job_width = width;
        job_y = $signed(height) - 13'sd4 + $signed({11'b0, flush_line[1:0]});
        job_x = $signed({1'b0, flush_word, 4'b0000}) - 13'sd4;
        case (flush_line[1:0])
          2'd0: job_data[127:0] = luma_word[127:0];
          2'd1: job_data[127:0] = luma_word[255:128];
          2'd2: job_data[127:0] = luma_word[383:256];
          default: job_data[127:0] = luma_word[511:384];
        endcase
      end else begin
        job_component = flush_line[1] ? 2'd2 : 2'd1;
        job_wide = 1'b0;
        job_width = {1'b0, width[11:1]};
        job_y = $signed({1'b0, height[12:1]}) - 13'sd2 + $signed({12'b0, flush_line[0]});
        job_x = $signed({2'b00, flush_word, 3'b000}) - 13'sd2;
        case ({flush_line[0], flush_line[1]})
          2'd0: job_data[63:0] = chroma_word[63:0];
          2'd1: job_data[63:0] = chroma_word[127:64];
          2'd2: job_data[63:0] = chroma_word[191:128];
          default: job_data[63:0] = chroma_word[255:192];
        endcase
        job_data[95:64] = job_data[63:32];
        job_data[63:32] = 32'd0;
      end
    end
  end

  // ASSERTIONS
  // Checks start only after a reset, because simulations may begin from
  // arbitrary flop values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (!rst && reset_seen) begin
      assert (luma_half_write == ({2{line_write && luma}} & {line_half, !line_half}))
        else $error("luma line write select out of step");
      assert (chroma_quarter_write == ({4{line_write && !luma}} & 4'(1 << {chroma_red, line_half})))
        else $error("chroma line write select out of step");
      assert (luma_read_flag == 4'd0 || luma_half_write == 2'b00)
        else $error("luma word read meets a line write");
      assert (chroma_read_flag == 2'd0 || (chroma_quarter_write == 4'b0000 && !spare_update))
        else $error("chroma word read meets a write");
    end
  end

endmodule
