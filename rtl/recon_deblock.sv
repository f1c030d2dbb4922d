// Deblocking unit: strip buffer, window engine and line release, each behind a clock gate.
module recon_deblock
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic cg_override,
  input  logic dbk_cmd_valid,
  output logic dbk_cmd_ready,
  input  dbk_cmd_t dbk_cmd,
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [63:0] smp_data,
  input  logic smp_last,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output out_pos_t out_pos,
  output logic picture_done,
  output logic busy
);

  // CLOCK GATES
  logic filter_enable;
  logic release_enable;
  logic filter_clk;
  logic release_clk;
  logic filter_busy;
  logic release_busy;
  logic engine_active;
  logic job_valid;

  always_ff @(posedge clk) begin
    filter_enable <= rst || cg_override || dbk_cmd_valid || smp_valid || filter_busy;
    release_enable <= rst || cg_override || job_valid || engine_active || release_busy;
  end

  recon_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  recon_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  // COMMANDS
  logic command_ready;
  logic [8:0] width8;
  logic [9:0] height8;
  logic deblock_disable;
  logic signed [4:0] cb_qp_offset;
  logic signed [4:0] cr_qp_offset;
  logic tu_valid;
  logic tu_pop;
  logic [1:0] tu_component;
  logic [1:0] tu_size;
  logic [1:0] tu_quadrant;
  logic engine_idle;
  logic group_free;
  logic group_load;
  logic [8:0] group_x8;
  logic [8:0] group_y8;
  logic [2:0] group_blocks;
  logic edge_write;
  logic [3:0] edge_index;
  edge_cmd_t edge_info;
  logic command_busy;

  // COMMAND INPUT QUEUE
  // The command reader's ready depends on the kind of the command, so a
  // two-entry queue with a registered ready stands in front of it. Each entry
  // keeps the kind and only the fields of that kind, which overlap.
  localparam int PAYLOAD_BITS = ($bits(pic_cfg_t) > $bits(edge_cmd_t)) ? $bits(pic_cfg_t) : $bits(edge_cmd_t);

  logic command_room;
  logic command_present;
  logic [PAYLOAD_BITS+1:0] command_in;
  logic [PAYLOAD_BITS+1:0] command_head;
  dbk_cmd_t command;

  always_comb begin
    case (dbk_cmd.kind)
      DBK_PICTURE: command_in = {dbk_cmd.kind, PAYLOAD_BITS'(dbk_cmd.picture)};
      DBK_CTU: command_in = {dbk_cmd.kind, PAYLOAD_BITS'({dbk_cmd.ctu_x, dbk_cmd.ctu_y})};
      DBK_TU: command_in = {dbk_cmd.kind, PAYLOAD_BITS'(dbk_cmd.tu)};
      default: command_in = {dbk_cmd.kind, PAYLOAD_BITS'(dbk_cmd.edge_info)};
    endcase
  end

  assign dbk_cmd_ready = command_room && filter_enable;

  recon_fifo #(
    .WIDTH (PAYLOAD_BITS + 2),
    .DEPTH (2)
  ) u_command_queue (
    .clk       (filter_clk),
    .rst       (rst),
    .push      (dbk_cmd_valid && command_room),
    .push_data (command_in),
    .has_room  (command_room),
    .pop       (command_present && command_ready),
    .pop_data  (command_head),
    .has_data  (command_present)
  );

  assign command.kind = command_head[PAYLOAD_BITS +: 2];
  assign command.picture = command_head[$bits(pic_cfg_t)-1:0];
  assign command.ctu_x = command_head[11:6];
  assign command.ctu_y = command_head[5:0];
  assign command.tu = command_head[$bits(tu_cmd_t)-1:0];
  assign command.edge_info = command_head[$bits(edge_cmd_t)-1:0];

  recon_deblock_command u_command (
    .clk             (filter_clk),
    .rst             (rst),
    .dbk_cmd_valid   (command_present),
    .dbk_cmd_ready   (command_ready),
    .dbk_cmd         (command),
    .width8          (width8),
    .height8         (height8),
    .deblock_disable (deblock_disable),
    .cb_qp_offset    (cb_qp_offset),
    .cr_qp_offset    (cr_qp_offset),
    .tu_valid        (tu_valid),
    .tu_pop          (tu_pop),
    .tu_component    (tu_component),
    .tu_size         (tu_size),
    .tu_quadrant     (tu_quadrant),
    .engine_idle     (engine_idle),
    .group_free      (group_free),
    .group_load      (group_load),
    .group_x8        (group_x8),
    .group_y8        (group_y8),
    .group_blocks    (group_blocks),
    .edge_write      (edge_write),
    .edge_index      (edge_index),
    .edge_info       (edge_info),
    .busy            (command_busy)
  );

  // STRIP BUFFER
  logic strip_ready;
  logic take;
  logic [7:0] take_rows;
  logic [1:0] take_group;
  logic take_unit_last;
  logic [1:0] unit_in;
  logic [1:0] unit_load;
  logic [7:0] unit_beats;
  logic [2047:0] strip;
  logic strip_busy;

  // SAMPLE INPUT QUEUE
  // The strip's ready depends on the window schedule, so a two-entry queue
  // with a registered ready keeps that logic out of the reconstruction and
  // transform stall paths.
  logic sample_room;
  logic sample_present;
  logic [63:0] sample_data;

  assign smp_ready = sample_room && filter_enable;

  recon_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_sample_queue (
    .clk       (filter_clk),
    .rst       (rst),
    .push      (smp_valid && sample_room),
    .push_data (smp_data),
    .has_room  (sample_room),
    .pop       (sample_present && strip_ready),
    .pop_data  (sample_data),
    .has_data  (sample_present)
  );

  recon_deblock_strip u_strip (
    .clk            (filter_clk),
    .rst            (rst),
    .tu_valid       (tu_valid),
    .tu_pop         (tu_pop),
    .tu_component   (tu_component),
    .tu_size        (tu_size),
    .tu_quadrant    (tu_quadrant),
    .smp_valid      (sample_present),
    .smp_ready      (strip_ready),
    .smp_data       (sample_data),
    .take           (take),
    .take_rows      (take_rows),
    .take_group     (take_group),
    .take_unit_last (take_unit_last),
    .unit_in        (unit_in),
    .unit_load      (unit_load),
    .unit_beats     (unit_beats),
    .strip          (strip),
    .busy           (strip_busy)
  );

  // ENGINE
  logic engine_job_valid;
  logic job_ready;
  logic release_job_ready;
  logic [1:0] job_component;
  logic signed [12:0] job_y;
  logic signed [12:0] job_x;
  logic job_across;
  logic job_wide;
  logic [3:0] job_beats;
  logic [11:0] job_width;
  logic job_last;
  logic [511:0] job_data;

  assign job_valid = engine_job_valid && filter_enable;
  assign job_ready = release_job_ready && release_enable;

  recon_deblock_engine u_engine (
    .clk             (filter_clk),
    .rst             (rst),
    .width8          (width8),
    .height8         (height8),
    .deblock_disable (deblock_disable),
    .cb_qp_offset    (cb_qp_offset),
    .cr_qp_offset    (cr_qp_offset),
    .group_load      (group_load),
    .group_x8        (group_x8),
    .group_y8        (group_y8),
    .group_blocks    (group_blocks),
    .group_free      (group_free),
    .edge_write      (edge_write),
    .edge_index      (edge_index),
    .edge_info       (edge_info),
    .unit_in         (unit_in),
    .unit_load       (unit_load),
    .unit_beats      (unit_beats),
    .strip           (strip),
    .take            (take),
    .take_rows       (take_rows),
    .take_group      (take_group),
    .take_unit_last  (take_unit_last),
    .job_valid       (engine_job_valid),
    .job_ready       (job_ready),
    .job_component   (job_component),
    .job_y           (job_y),
    .job_x           (job_x),
    .job_across      (job_across),
    .job_wide        (job_wide),
    .job_beats       (job_beats),
    .job_width       (job_width),
    .job_last        (job_last),
    .job_data        (job_data),
    .idle            (engine_idle),
    .active          (engine_active)
  );

  assign filter_busy = command_busy || command_present || strip_busy || sample_present || !engine_idle;

  // RELEASE
  logic release_out_valid;

  recon_release u_release (
    .clk           (release_clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_ready     (release_job_ready),
    .job_component (job_component),
    .job_y         (job_y),
    .job_x         (job_x),
    .job_across    (job_across),
    .job_wide      (job_wide),
    .job_beats     (job_beats),
    .job_width     (job_width),
    .job_last      (job_last),
    .job_data      (job_data),
    .out_valid     (release_out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_pos       (out_pos),
    .busy          (release_busy)
  );

  assign out_valid = release_out_valid && release_enable;
  assign picture_done = out_valid && out_ready && out_pos.last;
  assign busy = filter_busy || release_busy;

endmodule
