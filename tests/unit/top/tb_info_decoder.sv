`timescale 1ns/1ps
module tb_info_decoder;
  import recon_pkg::*;

  logic clk = 1'b1;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic cg_override = 1'b0;
  int errors = 0;
  int cycle = 0;

  always #5 clk = !clk;
  always @(posedge clk) cycle++;

  // BLOCK-INFO PORT AND DECODER
  logic port_valid = 1'b0;
  logic port_ready;
  logic [31:0] port_data = '0;
  logic blk_valid;
  logic blk_ready;
  logic [31:0] blk_data;

  logic axi_rst = 1'b0;
  logic size_valid;
  logic deblock_disable = 1'b0;
  logic [6:0] width_ctu = '0;
  logic [2:0] last_col_w8 = '0;
  logic [6:0] height_ctu = '0;
  logic [2:0] last_row_h8 = '0;

  logic xf_tu_valid;
  logic xf_tu_ready = 1'b0;
  tu_cmd_t xf_tu;
  logic rc_tu_valid;
  logic rc_tu_ready = 1'b0;
  logic [1:0] rc_tu_size;
  logic rc_tu_coded;
  logic dbk_cmd_valid;
  logic dbk_cmd_ready = 1'b0;
  dbk_cmd_t dbk_cmd;
  logic err_ctu_order;
  logic err_blk_kind;
  logic picture_start;
  logic config_wait;

  assign size_valid = (width_ctu >= 1) && (width_ctu <= 60) && (height_ctu >= 1) && (height_ctu <= 64);

  recon_skid_in #(
    .WIDTH (32)
  ) u_port (
    .clk        (clk),
    .rst        (rst),
    .port_valid (port_valid),
    .port_ready (port_ready),
    .port_data  (port_data),
    .out_valid  (blk_valid),
    .out_ready  (blk_ready),
    .out_data   (blk_data)
  );

  recon_info_decoder u_decoder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cg_override     (cg_override),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_data        (blk_data),
    .axi_rst         (axi_rst),
    .size_valid      (size_valid),
    .deblock_disable (deblock_disable),
    .width_ctu       (width_ctu),
    .last_col_w8     (last_col_w8),
    .height_ctu      (height_ctu),
    .last_row_h8     (last_row_h8),
    .xf_tu_valid     (xf_tu_valid),
    .xf_tu_ready     (xf_tu_ready),
    .xf_tu           (xf_tu),
    .rc_tu_valid     (rc_tu_valid),
    .rc_tu_ready     (rc_tu_ready),
    .rc_tu_size      (rc_tu_size),
    .rc_tu_coded     (rc_tu_coded),
    .dbk_cmd_valid   (dbk_cmd_valid),
    .dbk_cmd_ready   (dbk_cmd_ready),
    .dbk_cmd         (dbk_cmd),
    .err_ctu_order   (err_ctu_order),
    .err_blk_kind    (err_blk_kind),
    .picture_start   (picture_start),
    .config_wait     (config_wait)
  );

  // REFERENCE STREAMS
  typedef struct packed {
    logic [1:0] kind;
    logic [30:0] payload;
  } expected_dbk_t;

  typedef struct packed {
    logic [6:0] width_ctu;
    logic [2:0] last_col_w8;
    logic [6:0] height_ctu;
    logic [2:0] last_row_h8;
    logic deblock_disable;
  } size_t;

  logic [31:0] beats[$];
  logic [21:0] expected_xf[$];
  logic [2:0] expected_rc[$];
  expected_dbk_t expected_dbk[$];
  size_t picture_sizes[$];
  int expected_ctu_errors = 0;
  int expected_kind_errors = 0;
  int seen_ctu_errors = 0;
  int seen_kind_errors = 0;
  int seen_pictures = 0;

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic logic [31:0] unknown_beat();
    logic [3:0] kind;
    kind = 4'($urandom_range(6, 16));
    if (kind == 4'd0 || $urandom_range(3) == 0) kind = 4'd0;
    return {kind, 28'($urandom())};
  endfunction

  // One picture: PICTURE, SLICE, then CTUs in raster order with groups of EDGE
  // and TU beats, some out-of-order CTU addresses, extra SLICE beats and unknown kinds.
  task automatic add_picture(input int width, input int height, input bit errors_on);
    logic [31:0] beat;
    logic [3:0] tc;
    logic [3:0] beta;
    size_t size;
    pic_cfg_t cfg;
    int groups;
    int edges;

    size.width_ctu = 7'(width);
    size.last_col_w8 = 3'($urandom_range(7));
    size.height_ctu = 7'(height);
    size.last_row_h8 = 3'($urandom_range(7));
    size.deblock_disable = 1'($urandom_range(1));
    picture_sizes.push_back(size);

    beat = {KIND_PICTURE, 28'($urandom())};
    beats.push_back(beat);
    cfg.width_ctu = size.width_ctu;
    cfg.last_col_w8 = size.last_col_w8;
    cfg.height_ctu = size.height_ctu;
    cfg.last_row_h8 = size.last_row_h8;
    cfg.deblock_disable = size.deblock_disable;
    cfg.cb_qp_offset = beat[4:0];
    cfg.cr_qp_offset = beat[9:5];
    expected_dbk.push_back({DBK_PICTURE, cfg});

    beat = {KIND_SLICE, 28'($urandom())};
    beats.push_back(beat);
    tc = beat[7:4];
    beta = beat[3:0];

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        if ($urandom_range(4) == 0) begin
          beat = {KIND_SLICE, 28'($urandom())};
          beats.push_back(beat);
          tc = beat[7:4];
          beta = beat[3:0];
        end
        beat = {KIND_CTU, 14'($urandom()), 6'(y), 2'b00, 6'(x)};
        if (errors_on && $urandom_range(9) == 0) begin
          case ($urandom_range(2))
            0: beat[13:8] = 6'($urandom());
            1: beat[5:0] = 6'($urandom());
            default: {beat[13:8], beat[5:0]} = 12'($urandom());
          endcase
          if (beat[13:8] != 6'(y) || beat[5:0] != 6'(x)) expected_ctu_errors++;
        end
        beats.push_back(beat);
        expected_dbk.push_back({DBK_CTU, 19'b0, 6'(x), 6'(y)});

        groups = $urandom_range(1, 4);
        for (int g = 0; g < groups; g++) begin
          edges = $urandom_range(1, 4);
          for (int e = 0; e < edges; e++) begin
            beat = {KIND_EDGE, 28'($urandom())};
            beats.push_back(beat);
            expected_dbk.push_back({DBK_EDGE, 2'b00, beat[27:7], tc, beta});
          end
          for (int c = 0; c < 3; c++) begin
            beat = {KIND_TU, 28'($urandom())};
            beat[27:26] = 2'(c);
            beats.push_back(beat);
            expected_xf.push_back(beat[27:6]);
            expected_rc.push_back({beat[25:24], beat[6]});
            expected_dbk.push_back({DBK_TU, 9'b0, beat[27:6]});
            if (errors_on && $urandom_range(29) == 0) begin
              beats.push_back(unknown_beat());
              expected_kind_errors++;
            end
          end
        end
      end
    end
  endtask

  // SOURCE
  int valid_percent = 100;
  int beat_index = 0;
  logic source_on = 1'b0;

  logic port_move;
  logic sampled_start;
  logic sampled_wait;

  always @(negedge clk) begin
    port_move = port_valid && port_ready;
    sampled_start = picture_start;
    sampled_wait = config_wait;
  end

  always @(posedge clk) begin
    if (port_move) beat_index <= beat_index + 1;
    #1;
    if (!port_valid || port_move) begin
      port_valid <= source_on && (beat_index < beats.size()) && ($urandom_range(99) < valid_percent);
    end
  end

  always @(*) port_data = (beat_index < beats.size()) ? beats[beat_index] : 32'h0;

  // CONSUMERS AND CHECKS
  int xf_percent = 100;
  int rc_percent = 100;
  int dbk_percent = 100;
  int xf_count = 0;
  int rc_count = 0;
  int dbk_count = 0;
  int accepted = 0;

  always @(posedge clk) begin
    #1;
    xf_tu_ready <= ($urandom_range(99) < xf_percent);
    rc_tu_ready <= ($urandom_range(99) < rc_percent);
    dbk_cmd_ready <= ($urandom_range(99) < dbk_percent);
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (xf_tu_valid && xf_tu_ready) begin
        if (xf_count >= expected_xf.size() || xf_tu !== expected_xf[xf_count]) begin
          $display("FAIL xf_tu %0d: %h", xf_count, xf_tu);
          errors++;
        end
        xf_count++;
      end
      if (rc_tu_valid && rc_tu_ready) begin
        if (rc_count >= expected_rc.size() || {rc_tu_size, rc_tu_coded} !== expected_rc[rc_count]) begin
          $display("FAIL rc_tu %0d: %b", rc_count, {rc_tu_size, rc_tu_coded});
          errors++;
        end
        rc_count++;
      end
      if (dbk_cmd_valid && dbk_cmd_ready) begin
        check_dbk();
        dbk_count++;
      end
      if (err_ctu_order) seen_ctu_errors++;
      if (err_blk_kind) seen_kind_errors++;
      if (picture_start) seen_pictures++;
      if (blk_valid && blk_ready) accepted++;
    end
  end

  task automatic check_dbk();
    expected_dbk_t expected;
    logic ok;
    if (dbk_count >= expected_dbk.size()) begin
      $display("FAIL extra dbk_cmd %0d", dbk_count);
      errors++;
      return;
    end
    expected = expected_dbk[dbk_count];
    ok = (dbk_cmd.kind == expected.kind);
    case (expected.kind)
      DBK_PICTURE: ok = ok && (dbk_cmd.picture == expected.payload);
      DBK_CTU: ok = ok && ({dbk_cmd.ctu_x, dbk_cmd.ctu_y} == expected.payload[11:0]);
      DBK_TU: ok = ok && (dbk_cmd.tu == expected.payload[21:0]);
      default: ok = ok && (dbk_cmd.edge_info == expected.payload[28:0]);
    endcase
    if (!ok) begin
      $display("FAIL dbk_cmd %0d: kind %0d got %h expected %h at cycle %0d", dbk_count, dbk_cmd.kind,
               dbk_cmd, expected, cycle);
      errors++;
    end
  endtask

  // CONFIGURATION
  // Each picture's size is written only while its PICTURE beat waits, and the
  // size is made invalid again as soon as the picture has started.
  int picture_index = 0;
  int axi_reset_every = 0;

  always @(posedge clk) begin
    if (!rst && sampled_start) begin
      #1;
      width_ctu <= 7'd0;
      height_ctu <= 7'($urandom_range(1, 64));
      last_col_w8 <= 3'($urandom());
      last_row_h8 <= 3'($urandom());
      deblock_disable <= 1'($urandom());
    end else if (!rst && sampled_wait && picture_index < picture_sizes.size()) begin
      #1;
      if (axi_reset_every != 0 && picture_index % axi_reset_every == 0 && !axi_rst) begin
        axi_rst <= 1'b1;
        {width_ctu, last_col_w8, height_ctu, last_row_h8, deblock_disable} <= picture_sizes[picture_index];
        repeat (7) @(posedge clk);
        #1;
        if (!config_wait) begin
          $display("FAIL PICTURE beat taken during the AXI reset");
          errors++;
        end
        axi_rst <= 1'b0;
      end else begin
        {width_ctu, last_col_w8, height_ctu, last_row_h8, deblock_disable} <= picture_sizes[picture_index];
      end
      picture_index++;
    end
  end

  // TESTS
  task automatic run_until_done(input int limit);
    int start;
    start = cycle;
    while ((xf_count < expected_xf.size() || rc_count < expected_rc.size() ||
            dbk_count < expected_dbk.size()) && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic check_totals(input string phase);
    if (xf_count != expected_xf.size() || rc_count != expected_rc.size() || dbk_count != expected_dbk.size()) begin
      $display("FAIL %s: commands xf %0d/%0d rc %0d/%0d dbk %0d/%0d", phase, xf_count, expected_xf.size(),
               rc_count, expected_rc.size(), dbk_count, expected_dbk.size());
      errors++;
    end
    if (seen_ctu_errors != expected_ctu_errors || seen_kind_errors != expected_kind_errors) begin
      $display("FAIL %s: errors ctu %0d/%0d kind %0d/%0d", phase, seen_ctu_errors, expected_ctu_errors,
               seen_kind_errors, expected_kind_errors);
      errors++;
    end
    if (seen_pictures != picture_sizes.size()) begin
      $display("FAIL %s: pictures %0d/%0d", phase, seen_pictures, picture_sizes.size());
      errors++;
    end
  endtask

  initial begin
    #5ms;
    $display("TEST FAIL %m timeout");
    $finish;
  end

  int start_cycle;
  int start_accepted;
  int start_index;

  initial begin
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    repeat (3) @(posedge clk);

    // random pictures with errors and random stalls on every side
    for (int p = 0; p < 12; p++) add_picture($urandom_range(1, 4), $urandom_range(1, 3), 1'b1);
    axi_reset_every = 3;
    valid_percent = 70;
    xf_percent = 60;
    rc_percent = 40;
    dbk_percent = 50;
    source_on = 1'b1;
    run_until_done(200000);
    check_totals("random stalls");

    // queue depths: with one consumer stopped, its queue fills and the rest drains
    axi_reset_every = 0;
    for (int p = 0; p < 3; p++) add_picture(4, 4, 1'b0);
    valid_percent = 100;
    xf_percent = 100;
    rc_percent = 100;
    dbk_percent = 0;
    repeat (400) @(posedge clk);
    if (u_decoder.u_dbk_queue.count != 40 || blk_ready) begin
      $display("FAIL dbk_cmd queue held %0d commands", u_decoder.u_dbk_queue.count);
      errors++;
    end
    dbk_percent = 100;
    xf_percent = 0;
    repeat (400) @(posedge clk);
    if (u_decoder.u_xf_queue.count != 4 || u_decoder.u_rc_queue.count != 0 || blk_ready) begin
      $display("FAIL xf_tu queue held %0d commands", u_decoder.u_xf_queue.count);
      errors++;
    end
    xf_percent = 100;
    rc_percent = 0;
    repeat (400) @(posedge clk);
    if (u_decoder.u_rc_queue.count != 4 || u_decoder.u_xf_queue.count != 0 || blk_ready) begin
      $display("FAIL rc_tu queue held %0d commands", u_decoder.u_rc_queue.count);
      errors++;
    end
    rc_percent = 100;
    run_until_done(100000);
    check_totals("queue depths");

    // one beat a cycle with every queue draining, clock gate override on
    cg_override = 1'b1;
    for (int p = 0; p < 2; p++) add_picture(8, 4, 1'b0);
    @(posedge clk);
    start_cycle = cycle;
    start_accepted = accepted;
    start_index = beat_index;
    while (beat_index < beats.size()) @(posedge clk);
    if (cycle - start_cycle > beats.size() - start_index + 12) begin
      $display("FAIL rate: %0d beats in %0d cycles", accepted - start_accepted, cycle - start_cycle);
      errors++;
    end
    run_until_done(100000);
    check_totals("full rate");
    $display("rate: %0d beats in %0d cycles", accepted - start_accepted, cycle - start_cycle);

    // reset in mid-stream, then one more picture from a clean state
    cg_override = 1'b0;
    for (int p = 0; p < 1; p++) add_picture(3, 2, 1'b0);
    repeat (30) @(posedge clk);
    #1 rst = 1'b1;
    source_on = 1'b0;
    repeat (4) @(posedge clk);
    if (xf_tu_valid || rc_tu_valid || dbk_cmd_valid) begin
      $display("FAIL commands offered during reset");
      errors++;
    end
    #1 rst = 1'b0;
    beats.delete();
    expected_xf.delete();
    expected_rc.delete();
    expected_dbk.delete();
    picture_sizes.delete();
    beat_index = 0;
    picture_index = 0;
    {xf_count, rc_count, dbk_count, seen_ctu_errors, seen_kind_errors, seen_pictures} = '0;
    {expected_ctu_errors, expected_kind_errors} = '0;
    width_ctu = 7'd0;
    // an unknown kind reaching an idle decoder is counted once
    beats.push_back(unknown_beat());
    expected_kind_errors++;
    add_picture(2, 2, 1'b1);
    source_on = 1'b1;
    run_until_done(10000);
    check_totals("after reset");

    if (errors == 0) $display("TEST PASS tb_info_decoder");
    else $display("TEST FAIL tb_info_decoder errors=%0d", errors);
    $finish;
  end

endmodule
