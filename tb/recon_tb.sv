`timescale 1ns/1ps

module recon_tb;

  // LIMITS
  localparam int MAX_BLK = 131072;
  localparam int MAX_COEF = 1048576;
  localparam int MAX_PRED = 524288;
  localparam int MAX_OUT = 1048576;
  localparam int MAX_PICTURES = 16;
  localparam int MAX_CTUS = 8192;
  localparam int MAX_TUS = 65536;
  localparam int MAX_LINES = 4096;
  localparam int MAX_COLUMNS = 3840;
  localparam longint NEVER = 64'h1000_0000_0000_0000;
  localparam longint QUIET_LIMIT = 200000;       // cycles without any beat
  localparam int STATUS_SLACK = 8;               // core cycles from a port event to STATUS
  localparam int FIRST_BEAT_LIMIT = 64;          // cycles to accept a beat offered right after reset
  localparam int PARTIAL_CTU_CYCLES = 36765;     // 1080p60 at 1.125 GHz
  localparam real IDLE_WINDOW_NS = 20000.0;
  localparam longint UNCODED_GAP = 256;          // cycles before the prediction of an uncoded TU in the latency run
  localparam int HEAD_LEAD_MIN = 4;              // fewest cycles from a held group head to its prediction
  localparam int HEAD_LEAD_STEPS = 8;
  localparam int RETURN_STALL_LIMIT = 64;        // counted edges that an owed return beat may wait

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_VERSION = 12'h010;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_0003;
  localparam logic [31:0] PIC_SIZE_MASK = 32'h077f_077f;
  localparam logic [31:0] STATUS_MASK = 32'hffff_0003;
  localparam logic [31:0] ERROR_MASK = 32'h0000_0007;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // PORTS
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic coef_valid;
  logic coef_ready;
  logic [63:0] coef_data;
  logic coef_last;
  logic blk_valid;
  logic blk_ready;
  logic [31:0] blk_data;
  logic pred_valid;
  logic pred_ready;
  logic [63:0] pred_data;
  logic rec_valid;
  logic rec_ready;
  logic [63:0] rec_data;
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic [30:0] out_pos;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  recon dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .coef_last     (coef_last),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_data      (blk_data),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_pos       (out_pos),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SELECTION
  string test_name;
  string case_dir;
  int unsigned seed;
  real period_ns;
  bit run_ctu_rate;
  bit run_stalls;
  bit run_resets;
  bit run_idle;
  bit run_partial;
  bit run_order;
  bit run_polling;
  bit run_latency;
  bit run_return_wait;

  // CASE FILES
  logic [31:0] meta_mem [0:6*MAX_PICTURES+5];
  logic [31:0] blk_mem [0:MAX_BLK-1];
  logic [64:0] coef_mem [0:MAX_COEF-1];
  logic [63:0] pred_mem [0:MAX_PRED-1];
  logic [63:0] rec_mem [0:MAX_PRED-1];
  logic [94:0] out_mem [0:MAX_OUT-1];
  int blk_count;
  int coef_count;
  int pred_count;
  int out_count;
  int picture_count;
  int ctu_count;
  logic [31:0] picture_control [MAX_PICTURES];
  logic [31:0] picture_size [MAX_PICTURES];
  int picture_blk_start [MAX_PICTURES+1];
  int picture_coef_start [MAX_PICTURES+1];
  int picture_pred_start [MAX_PICTURES+1];
  int picture_out_start [MAX_PICTURES+1];
  longint cycle_limit;

  // RUN STATE
  longint cycle;                                 // core_clk rising edges so far
  longint last_move_cycle;
  bit running;
  bit failed;
  int unsigned random_state;

  // CORE RESET MODEL
  int core_low_samples;
  int core_high_samples;
  bit core_in_reset;
  bit core_judged;                               // the core reset has acted at least once
  bit core_in_reset_seen;
  longint core_reset_end_cycle;

  // AXI RESET MODEL
  int axi_low_samples;
  int axi_high_samples;
  bit axi_in_reset;
  bit axi_judged;
  bit axi_abort;
  bit axi_locked;

  // STREAM POSITIONS
  int blk_index;
  int coef_index;
  int pred_index;
  int rec_index;
  int out_index;
  bit blk_fire;
  bit coef_fire;
  bit pred_fire;
  bit config_ready [MAX_PICTURES];
  int pictures_started;                          // PICTURE beats accepted
  int pictures_done;                             // pictures whose last output beat moved
  int status_base;                               // first picture counted by STATUS since the last core reset
  int pictures_checked;
  longint picture_accept_cycle [MAX_PICTURES];
  longint picture_done_cycle [MAX_PICTURES];
  longint config_wait_until;
  bit picture_hold;                              // a PICTURE beat must not start its picture
  int held_beats;                                // block-info beats taken while it is held
  longint first_blk_offer_cycle;
  bit first_blk_watch;

  // THROUGHPUT AND WINDOWS
  int ctus_accepted;
  longint ctu_accept_cycle [MAX_CTUS];
  longint partial_start_cycle;
  bit partial_started;
  real partial_start_ns;
  real idle_start_ns;
  real idle_end_ns;

  // RETURN STALL
  // The return beat owed is the oldest one not yet moved, once its prediction beat and the block-info beat of its TU
  // have moved and the TU is uncoded. Coded TUs also wait on the transform, whose pace the interface leaves open, so
  // they are not judged.
  int return_stall;                              // counted stall edges of the owed beat so far
  int return_stall_max;
  int return_stall_beat;
  longint return_stall_cycle;                    // last counted edge of the longest stall

  // TU TABLE
  // Beat ranges of every TU from its block-info beat, for the latency figures and the spacing of the latency run.
  localparam logic [1:0] KIND_DCT = 2'd0;
  localparam logic [1:0] KIND_DST = 2'd1;
  localparam logic [1:0] KIND_SKIP = 2'd2;
  localparam logic [1:0] KIND_BYPASS = 2'd3;
  int tu_count;
  logic [1:0] tu_size [MAX_TUS];                 // log2 of the width minus 2
  logic [1:0] tu_kind [MAX_TUS];
  bit tu_coded [MAX_TUS];
  bit tu_luma [MAX_TUS];
  int blk_tu [MAX_BLK];                          // TU of a block-info beat, -1 for other kinds
  int tu_blk [MAX_TUS];
  int tu_picture [MAX_TUS];
  int tu_first_pred [MAX_TUS];
  int tu_last_pred [MAX_TUS];
  int tu_last_coef [MAX_TUS];
  int coef_owner [MAX_COEF];
  int pred_owner [MAX_PRED];
  int picture_tu_start [MAX_PICTURES+1];
  longint tu_coef_end_cycle [MAX_TUS];
  longint tu_pred_offer_cycle [MAX_TUS];
  longint tu_return_start_cycle [MAX_TUS];
  longint tu_return_end_cycle [MAX_TUS];
  int blk_hold_tu;                               // luma TU whose first return beat holds the block-info stream
  int blk_prior_tu [MAX_BLK];                    // last TU beat ahead of a block-info beat, -1 for none
  int tu_lead [MAX_TUS];                         // cycles from a held group head to its prediction, 0 for none

  // RETURN WAIT
  // The return_wait run holds its upstream on the return, picture by picture. With HOLD_TU every beat after a TU
  // waits until that TU has returned. With HOLD_EDGE only the EDGE beats wait for the TUs ahead of them, so a group
  // starts once the group before it has returned. HOLD_SLOW waits on no return and offers every block-info beat
  // SLOW_GAP cycles after the one before it moved.
  localparam int HOLD_FREE = 0;
  localparam int HOLD_TU = 1;
  localparam int HOLD_EDGE = 2;
  localparam int HOLD_SLOW = 3;
  localparam longint SLOW_GAP = 100;             // above RETURN_STALL_LIMIT, so a return that needs a later beat fails
  localparam int PLAN_LATENCY [4] = '{18, 27, 122, 1126};  // plan's TU latency at 16 multipliers, 4x4 to 32x32
  localparam int PLAN_LATENCY_DST = 22;
  int hold_mode [MAX_PICTURES];
  int return_wait;                               // counted edges of the owed beat so far, coded TUs included
  int return_wait_max;
  int return_wait_beat;
  longint blk_move_cycle;                        // edge that took the last block-info beat

  // OUTPUT MAP
  bit [MAX_COLUMNS-1:0] seen [3][MAX_LINES];
  bit map_open;
  int map_picture;
  int map_width [3];
  int map_height [3];
  longint map_samples;
  longint map_total;

  // FAILURE
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, time %0.3f ns, cycle %0d)", reason, test_name, $realtime, cycle);
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats from its seed whatever the simulator seeds.
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // CLOCKS
  // Edges are placed from the absolute time, so the mean period stays exact at 1 ps resolution.
  initial begin
    longint half_periods;
    period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    axi_clk = 1'b0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * period_ns / 2.0 - $realtime);
      core_clk = !core_clk;
      if (core_clk) begin
        axi_clk = !axi_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // RESET MODELS
  // The internal reset acts from the second rising edge that samples the port low until the second that samples it high.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_high_samples = 0;
      core_low_samples = core_low_samples + 1;
      if (core_low_samples >= 2) begin
        core_in_reset = 1'b1;
        core_judged = 1'b1;
      end
    end else begin
      core_low_samples = 0;
      core_high_samples = core_high_samples + 1;
      if (core_high_samples >= 2) begin
        core_in_reset = 1'b0;
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_high_samples = 0;
      axi_low_samples = axi_low_samples + 1;
      if (axi_low_samples >= 2) begin
        axi_in_reset = 1'b1;
        axi_judged = 1'b1;
      end
    end else begin
      axi_low_samples = 0;
      axi_high_samples = axi_high_samples + 1;
      if (axi_high_samples >= 2) begin
        axi_in_reset = 1'b0;
      end
    end
  end

  // PICTURE SIZE
  function automatic int size_width(input logic [31:0] size);
    return 64 * (int'(size[6:0]) - 1) + 8 * (int'(size[10:8]) + 1);
  endfunction

  function automatic int size_height(input logic [31:0] size);
    return 64 * (int'(size[22:16]) - 1) + 8 * (int'(size[26:24]) + 1);
  endfunction

  // CASE LOADING
  task automatic load_case();
    string folder;
    folder = {case_dir, "/", test_name};
    $readmemh({folder, "/meta.hex"}, meta_mem);
    blk_count = int'(meta_mem[0]);
    coef_count = int'(meta_mem[1]);
    pred_count = int'(meta_mem[2]);
    out_count = int'(meta_mem[3]);
    picture_count = int'(meta_mem[4]);
    ctu_count = int'(meta_mem[5]);
    if ($isunknown(meta_mem[5]) || picture_count < 1 || picture_count > MAX_PICTURES || blk_count > MAX_BLK
        || coef_count > MAX_COEF || pred_count > MAX_PRED || out_count > MAX_OUT || ctu_count > MAX_CTUS) begin
      fail($sformatf("case %s: header out of range", folder));
    end
    for (int p = 0; p < picture_count; p++) begin
      picture_control[p] = meta_mem[6 + 6 * p];
      picture_size[p] = meta_mem[7 + 6 * p];
      picture_blk_start[p] = int'(meta_mem[8 + 6 * p]);
      picture_coef_start[p] = int'(meta_mem[9 + 6 * p]);
      picture_pred_start[p] = int'(meta_mem[10 + 6 * p]);
      picture_out_start[p] = int'(meta_mem[11 + 6 * p]);
      if (size_width(picture_size[p]) < 8 || size_width(picture_size[p]) > MAX_COLUMNS
          || size_height(picture_size[p]) < 8 || size_height(picture_size[p]) > MAX_LINES) begin
        fail($sformatf("case %s: picture %0d has an invalid size word %08h", folder, p, picture_size[p]));
      end
    end
    picture_blk_start[picture_count] = blk_count;
    picture_coef_start[picture_count] = coef_count;
    picture_pred_start[picture_count] = pred_count;
    picture_out_start[picture_count] = out_count;
    if (blk_count > 0) begin
      $readmemh({folder, "/blk.hex"}, blk_mem, 0, blk_count - 1);
    end
    if (coef_count > 0) begin
      $readmemh({folder, "/coef.hex"}, coef_mem, 0, coef_count - 1);
    end
    if (pred_count > 0) begin
      $readmemh({folder, "/pred.hex"}, pred_mem, 0, pred_count - 1);
      $readmemh({folder, "/rec.hex"}, rec_mem, 0, pred_count - 1);
    end
    if (out_count > 0) begin
      $readmemh({folder, "/out.hex"}, out_mem, 0, out_count - 1);
    end
    if (blk_count > 0 && ($isunknown(blk_mem[blk_count - 1]) || $isunknown(out_mem[out_count - 1]))) begin
      fail($sformatf("case %s: beat files shorter than the header says", folder));
    end
    for (int p = 0; p < picture_count && blk_count > 0; p++) begin
      if (blk_mem[picture_blk_start[p]][31:28] != 4'd1) begin
        fail($sformatf("case %s: block-info beat %0d does not start picture %0d", folder, picture_blk_start[p], p));
      end
    end
    tu_table(folder);
    $display("case %s: %0d pictures, %0d CTUs, %0d TUs, blk %0d, coef %0d, pred %0d, out %0d", folder,
             picture_count, ctu_count, tu_count, blk_count, coef_count, pred_count, out_count);
  endtask

  task automatic tu_table(input string folder);
    int coef_position;
    int pred_position;
    int side;
    int picture;
    logic [31:0] beat;
    int heads;
    coef_position = 0;
    pred_position = 0;
    tu_count = 0;
    picture = 0;
    heads = 0;
    for (int p = 0; p <= picture_count; p++) begin
      picture_tu_start[p] = 0;
    end
    for (int i = 0; i < blk_count; i++) begin
      beat = blk_mem[i];
      blk_tu[i] = -1;
      blk_prior_tu[i] = tu_count - 1;
      for (int p = 1; p < picture_count; p++) begin
        if (i == picture_blk_start[p]) begin
          picture_tu_start[p] = tu_count;
          picture = p;
          heads = 0;
        end
      end
      if (beat[31:28] != 4'd4) begin
        continue;
      end
      if (tu_count == MAX_TUS) begin
        fail($sformatf("case %s: more than %0d TUs", folder, MAX_TUS));
        return;
      end
      side = 4 << beat[25:24];
      tu_size[tu_count] = beat[25:24];
      tu_kind[tu_count] = beat[7] ? KIND_BYPASS : (beat[8] ? KIND_SKIP : (beat[9] ? KIND_DST : KIND_DCT));
      tu_coded[tu_count] = beat[6];
      tu_luma[tu_count] = beat[27:26] == 2'd0;
      blk_tu[i] = tu_count;
      tu_blk[tu_count] = i;
      tu_picture[tu_count] = picture;
      tu_first_pred[tu_count] = pred_position;
      for (int k = 0; k < side * side / 8 && pred_position < MAX_PRED; k++) begin
        pred_owner[pred_position] = tu_count;
        pred_position++;
      end
      tu_last_pred[tu_count] = pred_position - 1;
      tu_last_coef[tu_count] = -1;

      // uncoded group heads, counted from each picture's start so that equal pictures get equal leads
      tu_lead[tu_count] = 0;
      if (!beat[6] && tu_count != picture_tu_start[picture] && beat[27:26] == 2'd0
          && (beat[25:24] != 2'd0 || (!beat[20] && !beat[16]))) begin
        tu_lead[tu_count] = HEAD_LEAD_MIN + heads % HEAD_LEAD_STEPS;
        heads++;
      end

      if (beat[6]) begin
        for (int k = 0; k < side * side / 4 && coef_position < MAX_COEF; k++) begin
          coef_owner[coef_position] = tu_count;
          coef_position++;
        end
        tu_last_coef[tu_count] = coef_position - 1;
      end
      tu_coef_end_cycle[tu_count] = NEVER;
      tu_pred_offer_cycle[tu_count] = NEVER;
      tu_return_start_cycle[tu_count] = NEVER;
      tu_return_end_cycle[tu_count] = NEVER;
      tu_count++;
    end
    picture_tu_start[picture_count] = tu_count;
    if (coef_position != coef_count || pred_position != pred_count) begin
      fail($sformatf("case %s: TU beats give %0d coefficient and %0d prediction beats, the header %0d and %0d", folder,
                     coef_position, pred_position, coef_count, pred_count));
    end
  endtask

  // LATENCY RUN SPACING
  // The beats of a TU wait until every earlier TU has returned, so the transform is idle when the TU starts. An
  // uncoded TU waits UNCODED_GAP cycles more, by which time the deblocking unit has run the windows before it.
  function automatic bit tu_released(input int tu);
    if (!run_latency) begin
      return 1'b1;
    end
    if (rec_index < tu_first_pred[tu]) begin
      return 1'b0;
    end
    return tu_coded[tu] || tu == 0 || cycle >= tu_return_end_cycle[tu - 1] + UNCODED_GAP;
  endfunction

  // The luma TU that opens an uncoded group is offered only tu_lead cycles ahead of its prediction. The deblocking
  // unit has then finished the group before and holds only the new group's EDGE commands, and its clock gate must
  // stay open until the group loads. The lead grows by one cycle from group to group, so that the first sample of
  // some group arrives in the cycle in which its group loads. With a lead below HEAD_LEAD_MIN the TU would reach the
  // reconstruction after its prediction in the first picture.
  function automatic bit head_released(input int tu);
    if (!run_latency || tu < 0 || tu_lead[tu] == 0) begin
      return 1'b1;
    end
    return rec_index >= tu_first_pred[tu] && cycle + tu_lead[tu] >= tu_return_end_cycle[tu - 1] + UNCODED_GAP;
  endfunction

  // RETURN HOLDS
  function automatic bit tu_returned(input int tu);
    return tu < 0 || rec_index > tu_last_pred[tu];
  endfunction

  function automatic bit tu_held(input int tu);
    if (!run_return_wait || tu == 0) begin
      return 1'b0;
    end
    return hold_mode[tu_picture[tu - 1]] == HOLD_TU && !tu_returned(tu - 1);
  endfunction

  function automatic bit blk_held(input int index);
    int tu;
    int mode;
    tu = blk_prior_tu[index];
    if (!run_return_wait || tu < 0 || tu_returned(tu)) begin
      return 1'b0;
    end
    mode = hold_mode[tu_picture[tu]];
    return mode == HOLD_TU || (mode == HOLD_EDGE && blk_mem[index][31:28] == 4'd5);
  endfunction

  function automatic bit blk_slowed(input int index);
    int picture;
    if (!run_return_wait) begin
      return 1'b0;
    end
    picture = blk_mem[index][31:28] == 4'd1 ? pictures_started : pictures_started - 1;
    return picture >= 0 && hold_mode[picture] == HOLD_SLOW && cycle + 1 < blk_move_cycle + SLOW_GAP;
  endfunction

  // CORE RESET REWIND
  // Every picture not yet finished starts again from its first beat, because a core reset loses all of it.
  task automatic core_rewind();
    int restart;
    restart = pictures_done;
    blk_index = picture_blk_start[restart];
    coef_index = picture_coef_start[restart];
    pred_index = picture_pred_start[restart];
    rec_index = picture_pred_start[restart];
    out_index = picture_out_start[restart];
    blk_valid = 1'b0;
    coef_valid = 1'b0;
    pred_valid = 1'b0;
    blk_fire = 1'b0;
    coef_fire = 1'b0;
    pred_fire = 1'b0;
    blk_hold_tu = -1;
    return_stall = 0;
    return_wait = 0;
    pictures_started = restart;
    status_base = restart;
    pictures_checked = restart;
    for (int p = restart; p < MAX_PICTURES; p++) begin
      picture_accept_cycle[p] = NEVER;
      picture_done_cycle[p] = NEVER;
    end
    map_open = 1'b0;
  endtask

  // OUTPUT MAP
  task automatic map_begin(input int picture);
    int width;
    int height;
    width = size_width(picture_size[picture]);
    height = size_height(picture_size[picture]);
    map_picture = picture;
    map_width[0] = width;
    map_height[0] = height;
    map_width[1] = width / 2;
    map_height[1] = height / 2;
    map_width[2] = width / 2;
    map_height[2] = height / 2;
    for (int c = 0; c < 3; c++) begin
      for (int y = 0; y < map_height[c]; y++) begin
        seen[c][y] = '0;
      end
    end
    map_samples = 0;
    map_total = longint'(width) * height * 3 / 2;
    map_open = 1'b1;
  endtask

  // OUTPUT BEAT CHECK
  task automatic check_out_beat(input logic [30:0] position, input logic [63:0] data);
    logic [94:0] expected;
    int component;
    int line;
    int column;
    int count;
    bit last;
    if (out_index >= out_count) begin
      fail($sformatf("output beat %0d beyond the %0d expected: pos %08h data %016h", out_index, out_count,
                     position, data));
      return;
    end
    expected = out_mem[out_index];
    if (position !== expected[94:64] || data !== expected[63:0]) begin
      fail($sformatf("output beat %0d: got pos %08h data %016h, expected pos %08h data %016h", out_index,
                     position, data, expected[94:64], expected[63:0]));
      return;
    end

    // picture map from the specification alone
    if (!map_open) begin
      map_begin(pictures_done);
    end
    last = position[30];
    component = int'(position[29:28]);
    line = int'(position[27:16]);
    column = int'(position[15:4]);
    count = int'(position[3:0]);
    if (component > 2 || count < 1 || count > 8) begin
      fail($sformatf("output beat %0d: component %0d count %0d", out_index, component, count));
      return;
    end
    if (line >= map_height[component] || column + count > map_width[component]) begin
      fail($sformatf("output beat %0d: component %0d line %0d columns %0d to %0d outside the %0dx%0d picture %0d",
                     out_index, component, line, column, column + count - 1, map_width[component],
                     map_height[component], map_picture));
      return;
    end
    if (count < 8 && (data >> (8 * count)) != 64'd0) begin
      fail($sformatf("output beat %0d: unused lanes not 0 (count %0d data %016h)", out_index, count, data));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (seen[component][line][column + i]) begin
        fail($sformatf("output beat %0d: component %0d sample (%0d, %0d) of picture %0d sent twice", out_index,
                       component, column + i, line, map_picture));
        return;
      end
      seen[component][line][column + i] = 1'b1;
    end
    map_samples += count;
    if (last != (map_samples == map_total)) begin
      fail($sformatf("output beat %0d: last %0b after %0d of %0d samples of picture %0d", out_index, last,
                     map_samples, map_total, map_picture));
      return;
    end
    out_index++;
    if (last) begin
      picture_done_cycle[map_picture] = cycle + 1;
      pictures_done = map_picture + 1;
      map_open = 1'b0;
      if (out_index != picture_out_start[pictures_done]) begin
        fail($sformatf("picture %0d ended at output beat %0d, expected %0d", map_picture, out_index - 1,
                       picture_out_start[pictures_done] - 1));
      end
    end
  endtask

  // BLOCK-INFO BEAT GATE
  function automatic bit blk_allowed();
    logic [3:0] kind;
    if (blk_index >= blk_count) begin
      return 1'b0;
    end
    kind = blk_mem[blk_index][31:28];
    if (kind == 4'd1 && !config_ready[pictures_started]) begin
      return 1'b0;
    end
    if (run_latency && kind == 4'd1 && pictures_done < pictures_started) begin
      return 1'b0;
    end
    // A luma TU beat holds back the beats after it, its chroma TUs and the next group's EDGE beats, until its first
    // return beat, so that the deblocking unit waits for its samples with nothing else to do.
    if (run_latency && blk_hold_tu >= 0 && rec_index <= tu_first_pred[blk_hold_tu]) begin
      return 1'b0;
    end
    if (!head_released(blk_tu[blk_index])) begin
      return 1'b0;
    end
    if (blk_held(blk_index) || blk_slowed(blk_index)) begin
      return 1'b0;
    end
    if (kind == 4'd3 && run_partial) begin
      if (!partial_started) begin
        partial_started = 1'b1;
        partial_start_cycle = cycle;
        partial_start_ns = $realtime;
      end
      if (cycle < partial_start_cycle + longint'(ctus_accepted) * PARTIAL_CTU_CYCLES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RETURN OWED
  function automatic bit return_owed();
    int tu;
    if (rec_index >= pred_index || rec_index >= pred_count) begin
      return 1'b0;
    end
    tu = pred_owner[rec_index];
    return !tu_coded[tu] && tu_blk[tu] < blk_index;
  endfunction

  // RETURN STALL COUNTING
  // The first TU of a picture may wait for the last output beat of the picture before, so its count starts on the
  // edge after that beat. An edge with out_valid 1 and out_ready 0 is an output stall and is not counted.
  function automatic bit return_counted();
    int tu;
    int picture;
    tu = pred_owner[rec_index];
    picture = tu_picture[tu];
    if (!rec_ready || (out_valid && !out_ready)) begin
      return 1'b0;
    end
    return picture == 0 || tu != picture_tu_start[picture] || cycle >= picture_done_cycle[picture - 1];
  endfunction

  // RETURN STALL VERDICT
  task automatic return_stall_verdict();
    logic [31:0] beat;
    string where;
    string first;
    int tu;
    where = "";
    if (return_stall_max > 0) begin
      tu = pred_owner[return_stall_beat];
      beat = blk_mem[tu_blk[tu]];
      first = tu == picture_tu_start[tu_picture[tu]] ? " first TU" : "";
      where = $sformatf(" at return beat %0d (TU %0d, picture %0d%s, component %0d, %0dx%0d at (%0d, %0d) in its CTU, edge %0d)",
                        return_stall_beat, tu, tu_picture[tu], first, beat[27:26], 4 << beat[25:24], 4 << beat[25:24],
                        4 * beat[23:20], 4 * beat[19:16], return_stall_cycle);
    end
    $display("longest return stall %0d edges%s", return_stall_max, where);
    $display("FIGURE return_stall_max %0d", return_stall_max);
    if (return_stall_max > RETURN_STALL_LIMIT) begin
      fail($sformatf("return beat owed for %0d counted edges%s, limit %0d", return_stall_max, where,
                     RETURN_STALL_LIMIT));
    end
  endtask

  // RETURN WAIT OWED
  // The interface gives no bound on the residual of a coded TU. The bench allows it twice the plan's latency for its
  // size, scaled to MULTS_PER_STAGE, from its last coefficient beat or the last return beat of the TU before,
  // whichever is later, and only then counts the TU's beats as owed.
  function automatic longint residual_cycle(input int tu);
    longint start;
    int latency;
    if (!tu_coded[tu]) begin
      return 0;
    end
    start = tu_coef_end_cycle[tu];
    if (tu > 0 && tu_return_end_cycle[tu - 1] > start) begin
      start = tu_return_end_cycle[tu - 1];
    end
    latency = tu_kind[tu] == KIND_DST ? PLAN_LATENCY_DST : PLAN_LATENCY[tu_size[tu]];
    return start + 2 * latency * 16 / recon_pkg::MULTS_PER_STAGE;
  endfunction

  function automatic bit return_wait_owed();
    int tu;
    if (rec_index >= pred_index || rec_index >= pred_count) begin
      return 1'b0;
    end
    tu = pred_owner[rec_index];
    return tu_blk[tu] < blk_index && cycle >= residual_cycle(tu);
  endfunction

  function automatic string return_beat_name(input int index);
    logic [31:0] beat;
    logic [31:0] ctu;
    string holds [4];
    string coding;
    int tu;
    holds = '{"free", "tu", "edge", "slow"};
    tu = pred_owner[index];
    coding = "uncoded";
    if (tu_coded[tu]) begin
      coding = "coded";
    end
    beat = blk_mem[tu_blk[tu]];
    ctu = '0;
    for (int i = tu_blk[tu]; i >= 0 && ctu == 0; i--) begin
      if (blk_mem[i][31:28] == 4'd3) begin
        ctu = blk_mem[i];
      end
    end
    return $sformatf("TU %0d (picture %0d, hold %s, component %0d, %0dx%0d at (%0d, %0d) in CTU (%0d, %0d), %s) with %0d of its %0d beats returned",
                     tu, tu_picture[tu], holds[hold_mode[tu_picture[tu]]], beat[27:26], 4 << beat[25:24],
                     4 << beat[25:24], 4 * beat[23:20], 4 * beat[19:16], ctu[5:0], ctu[13:8],
                     coding, index - tu_first_pred[tu], tu_last_pred[tu] - tu_first_pred[tu] + 1);
  endfunction

  // CORE STEP
  // Runs at every falling edge of core_clk. The bench changes its inputs only here and judges the
  // handshake of the coming rising edge from values that are stable around it.
  task automatic core_step();
    bit first_cycle;
    bit rec_fire;
    bit out_fire;

    // reset rules
    first_cycle = 1'b0;
    if (core_judged && core_in_reset) begin
      if (coef_ready || blk_ready || pred_ready || rec_valid || out_valid) begin
        fail($sformatf("core port active during core reset: coef_ready %0b blk_ready %0b pred_ready %0b rec_valid %0b out_valid %0b",
                       coef_ready, blk_ready, pred_ready, rec_valid, out_valid));
      end
      if (!core_in_reset_seen) begin
        core_rewind();
      end
    end
    if (core_in_reset_seen && !core_in_reset) begin
      first_cycle = 1'b1;
      core_reset_end_cycle = cycle;
    end
    core_in_reset_seen = core_in_reset;
    if (!core_judged) begin
      return;
    end

    // beats that moved at the last edge
    if (blk_fire) begin
      blk_index++;
      blk_valid = 1'b0;
    end
    if (coef_fire) begin
      coef_index++;
      coef_valid = 1'b0;
    end
    if (pred_fire) begin
      pred_index++;
      pred_valid = 1'b0;
    end

    // drivers
    if (!blk_valid && !(run_stalls && random_percent(30)) && blk_allowed()) begin
      blk_valid = 1'b1;
      blk_data = blk_mem[blk_index];
    end
    if (!coef_valid && coef_index < coef_count && !(run_stalls && random_percent(30))
        && tu_released(coef_owner[coef_index]) && !tu_held(coef_owner[coef_index])) begin
      coef_valid = 1'b1;
      coef_data = coef_mem[coef_index][63:0];
      coef_last = coef_mem[coef_index][64];
    end
    if (!pred_valid && pred_index < pred_count && !(run_stalls && random_percent(30))
        && tu_released(pred_owner[pred_index]) && !tu_held(pred_owner[pred_index])) begin
      pred_valid = 1'b1;
      pred_data = pred_mem[pred_index];
      if (pred_index == tu_first_pred[pred_owner[pred_index]]) begin
        tu_pred_offer_cycle[pred_owner[pred_index]] = cycle;
      end
    end
    rec_ready = !(run_stalls && random_percent(30));
    out_ready = !(run_stalls && random_percent(30));

    // a beat offered in the first cycle after a core reset
    if (first_cycle && blk_valid) begin
      first_blk_watch = 1'b1;
      first_blk_offer_cycle = cycle;
    end

    // handshakes of the coming edge
    blk_fire = blk_valid && blk_ready;
    coef_fire = coef_valid && coef_ready;
    pred_fire = pred_valid && pred_ready;
    rec_fire = rec_valid && rec_ready;
    out_fire = out_valid && out_ready;
    if (blk_fire || coef_fire || pred_fire || rec_fire || out_fire) begin
      last_move_cycle = cycle;
    end

    // return stall
    // An edge that is not counted does not end the stall either.
    if (rec_valid || !return_owed()) begin
      return_stall = 0;
    end else if (return_counted()) begin
      return_stall++;
      if (return_stall > return_stall_max) begin
        return_stall_max = return_stall;
        return_stall_beat = rec_index;
        return_stall_cycle = cycle;
      end
    end

    // return wait, coded TUs included
    if (run_return_wait) begin
      if (rec_valid || !return_wait_owed()) begin
        return_wait = 0;
      end else if (return_counted()) begin
        return_wait++;
        if (return_wait > return_wait_max) begin
          return_wait_max = return_wait;
          return_wait_beat = rec_index;
        end
        if (return_wait > RETURN_STALL_LIMIT) begin
          fail($sformatf("return beat %0d owed for %0d counted edges, limit %0d: %s", rec_index, return_wait,
                         RETURN_STALL_LIMIT, return_beat_name(rec_index)));
        end
      end
    end

    // TU ends
    if (coef_fire && coef_index == tu_last_coef[coef_owner[coef_index]]) begin
      tu_coef_end_cycle[coef_owner[coef_index]] = cycle;
    end
    if (rec_fire && rec_index < pred_count && rec_index == tu_first_pred[pred_owner[rec_index]]) begin
      tu_return_start_cycle[pred_owner[rec_index]] = cycle;
    end
    if (rec_fire && rec_index < pred_count && rec_index == tu_last_pred[pred_owner[rec_index]]) begin
      tu_return_end_cycle[pred_owner[rec_index]] = cycle;
    end

    // block-info bookkeeping
    if (blk_fire) begin
      first_blk_watch = 1'b0;
      blk_move_cycle = cycle + 1;
      if (blk_tu[blk_index] >= 0 && tu_luma[blk_tu[blk_index]]) begin
        blk_hold_tu = blk_tu[blk_index];
      end
      if (picture_hold) begin
        held_beats++;
        if (held_beats > 3) begin
          fail($sformatf("block-info beat %0d: more than the PICTURE beat and two further beats taken while the AXI reset and then an invalid PIC_SIZE hold the picture",
                         blk_index));
        end
      end
      if (blk_data[31:28] == 4'd1) begin
        picture_accept_cycle[pictures_started] = picture_hold ? NEVER : cycle + 1;
        pictures_started++;
      end
      if (blk_data[31:28] == 4'd3) begin
        if (ctus_accepted < MAX_CTUS) begin
          ctu_accept_cycle[ctus_accepted] = cycle + 1;
        end
        ctus_accepted++;
      end
    end
    if (first_blk_watch && cycle > first_blk_offer_cycle + FIRST_BEAT_LIMIT) begin
      fail($sformatf("block-info beat %0d offered in the first cycle after a core reset not accepted in %0d cycles",
                     blk_index, FIRST_BEAT_LIMIT));
    end

    // return beats
    if (rec_fire) begin
      if (rec_index >= pred_count) begin
        fail($sformatf("return beat %0d beyond the %0d expected: data %016h", rec_index, pred_count, rec_data));
      end else if (rec_data !== rec_mem[rec_index]) begin
        fail($sformatf("return beat %0d: got %016h, expected %016h", rec_index, rec_data, rec_mem[rec_index]));
      end
      rec_index++;
    end

    // output beats
    if (out_fire) begin
      check_out_beat(out_pos, out_data);
    end

    // watchdog
    if (cycle - last_move_cycle > QUIET_LIMIT) begin
      fail($sformatf("no beat moved for %0d cycles (blk %0d coef %0d pred %0d rec %0d out %0d)", QUIET_LIMIT,
                     blk_index, coef_index, pred_index, rec_index, out_index));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run exceeded %0d cycles (blk %0d coef %0d pred %0d rec %0d out %0d)", cycle_limit, blk_index,
                     coef_index, pred_index, rec_index, out_index));
    end
  endtask

  always @(negedge core_clk) begin
    if (running) begin
      core_step();
    end
  end

  // AXI RESET RULE
  always @(negedge core_clk) begin
    if (running && axi_clk && axi_judged && axi_in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI port active during AXI reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // AXI RESPONSE HOLD
  // A response output may change only on an edge that offers a new response, so it is judged also
  // while its valid is low. Sampling is in the second half of the axi_clk cycle, where the master
  // changes nothing, and cycles in an AXI reset are not judged.
  logic [1:0] bresp_seen;
  logic bvalid_seen;
  logic bready_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;
  logic rvalid_seen;
  logic rready_seen;
  bit response_judged;

  always @(negedge core_clk) begin
    bit write_offer;
    bit read_offer;
    if (running && !axi_clk) begin
      write_offer = s_axi_bvalid && (!bvalid_seen || bready_seen);
      read_offer = s_axi_rvalid && (!rvalid_seen || rready_seen);
      if (response_judged && axi_judged && !axi_in_reset) begin
        if (s_axi_bresp !== bresp_seen && !write_offer) begin
          fail($sformatf("s_axi_bresp changed from %02b to %02b with no new write response (bvalid %0b)", bresp_seen,
                         s_axi_bresp, s_axi_bvalid));
        end
        if ((s_axi_rresp !== rresp_seen || s_axi_rdata !== rdata_seen) && !read_offer) begin
          fail($sformatf("s_axi_rdata/rresp changed from %08h/%02b to %08h/%02b with no new read response (rvalid %0b)",
                         rdata_seen, rresp_seen, s_axi_rdata, s_axi_rresp, s_axi_rvalid));
        end
      end
      response_judged = axi_judged && !axi_in_reset;
      bresp_seen = s_axi_bresp;
      bvalid_seen = s_axi_bvalid;
      bready_seen = s_axi_bready;
      rresp_seen = s_axi_rresp;
      rdata_seen = s_axi_rdata;
      rvalid_seen = s_axi_rvalid;
      rready_seen = s_axi_rready;
    end
  end

  // AXI MASTER
  // An AXI step is the falling core_clk edge in the middle of the first half of an axi_clk cycle.
  task automatic axi_step();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b1);
  endtask

  task automatic axi_acquire();
    while (axi_locked) begin
      @(negedge core_clk);
    end
    axi_locked = 1'b1;
  endtask

  task automatic axi_release();
    axi_locked = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int address_delay;
    int data_delay;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    address_delay = run_stalls ? int'(random_next() % 3) : 0;
    data_delay = run_stalls ? int'(random_next() % 3) : 0;
    axi_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    for (int steps = 0; !response_done; steps++) begin
      if (axi_abort) begin
        aborted = 1'b1;
        break;
      end
      if (steps > 1000) begin
        fail($sformatf("AXI write to %03h: no response in 1000 axi_clk cycles", address));
      end
      s_axi_awvalid = !address_done && steps >= address_delay;
      s_axi_wvalid = !data_done && steps >= data_delay;
      s_axi_bready = !(run_stalls && random_percent(30));
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      response_fire = s_axi_bvalid && s_axi_bready;
      if (address_fire != data_fire) begin
        fail($sformatf("AXI write to %03h: address and data accepted on different edges (awvalid %0b awready %0b wvalid %0b wready %0b)",
                       address, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready));
      end
      if (response_fire && !(address_done && data_done)) begin
        fail($sformatf("AXI write to %03h: response before the write was accepted", address));
      end
      if (response_fire) begin
        response = s_axi_bresp;
      end
      if (address_fire || data_fire || response_fire) begin
        last_move_cycle = cycle;
      end
      if (data_fire && address == ADDR_PIC_SIZE && strobes == 4'hf) begin
        if (picture_hold && held_beats > 0) begin
          picture_accept_cycle[pictures_started - 1] = cycle + 1;
        end
        picture_hold = 1'b0;
      end
      axi_step();
      address_done |= address_fire;
      data_done |= data_fire;
      response_done |= response_fire;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, output longint address_cycle, output longint data_cycle);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int address_delay;
    address_done = 1'b0;
    data_done = 1'b0;
    aborted = 1'b0;
    data = 'x;
    response = 2'bxx;
    address_cycle = 0;
    data_cycle = 0;
    address_delay = run_stalls ? int'(random_next() % 3) : 0;
    axi_step();
    s_axi_araddr = address;
    for (int steps = 0; !data_done; steps++) begin
      if (axi_abort) begin
        aborted = 1'b1;
        break;
      end
      if (steps > 1000) begin
        fail($sformatf("AXI read of %03h: no data in 1000 axi_clk cycles", address));
      end
      s_axi_arvalid = !address_done && steps >= address_delay;
      s_axi_rready = !(run_stalls && random_percent(30));
      address_fire = s_axi_arvalid && s_axi_arready;
      data_fire = s_axi_rvalid && s_axi_rready;
      if (data_fire && !address_done) begin
        fail($sformatf("AXI read of %03h: data before the address was accepted", address));
      end
      if (address_fire) begin
        address_cycle = cycle + 1;
      end
      if (data_fire) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        data_cycle = cycle + 1;
      end
      if (address_fire || data_fire) begin
        last_move_cycle = cycle;
      end
      axi_step();
      address_done |= address_fire;
      data_done |= data_fire;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // CHECKED REGISTER ACCESS
  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] expected_response);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobes, response, aborted);
    if (!aborted && response !== expected_response) begin
      fail($sformatf("AXI write of %08h to %03h (strobes %04b): response %02b, expected %02b", data, address,
                     strobes, response, expected_response));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint address_cycle;
    longint data_cycle;
    axi_read(address, data, response, aborted, address_cycle, data_cycle);
    if (!aborted && (response !== expected_response || (data & mask) !== (expected & mask))) begin
      fail($sformatf("AXI read of %03h: got %08h response %02b, expected %08h (mask %08h) response %02b", address,
                     data, response, expected, mask, expected_response));
    end
  endtask

  // Access held through an AXI reset. The address, data and read address are offered while the reset is in effect and
  // must be taken on the first edge after it ends.
  task automatic axi_reset_access(input int hold_cycles);
    bit write_done;
    bit read_done;
    while (!axi_in_reset) begin
      axi_step();
    end
    axi_abort = 1'b0;
    s_axi_awaddr = ADDR_CONTROL;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = ADDR_VERSION;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (hold_cycles) begin
      axi_step();
    end
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    do begin
      axi_step();
    end while (axi_in_reset);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      fail($sformatf("AXI ready low in the first axi_clk cycle after the AXI reset: awready %0b wready %0b arready %0b",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    end
    last_move_cycle = cycle;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    for (int steps = 0; !(write_done && read_done); steps++) begin
      bit response_fire;
      bit data_fire;
      if (steps > 1000) begin
        fail("AXI access after the AXI reset: no response in 1000 axi_clk cycles");
      end
      response_fire = s_axi_bvalid && s_axi_bready;
      data_fire = s_axi_rvalid && s_axi_rready;
      if (response_fire && s_axi_bresp !== RESP_OKAY) begin
        fail($sformatf("AXI write after the AXI reset: response %02b", s_axi_bresp));
      end
      if (data_fire && (s_axi_rresp !== RESP_OKAY || s_axi_rdata !== VERSION_VALUE)) begin
        fail($sformatf("VERSION read after the AXI reset: got %08h response %02b", s_axi_rdata, s_axi_rresp));
      end
      axi_step();
      if (response_fire) begin
        write_done = 1'b1;
        s_axi_bready = 1'b0;
      end
      if (data_fire) begin
        read_done = 1'b1;
        s_axi_rready = 1'b0;
      end
    end
  endtask

  // STATUS CHECK
  // A read is judged against the pictures that were surely in flight or surely finished between its address
  // and data handshakes, with STATUS_SLACK cycles allowed from a port event to the register.
  bit status_go;
  bit status_hold;
  int core_reset_count;
  longint core_reset_assert_cycle;

  task automatic status_read(output logic [31:0] value, output bit judged);
    logic [1:0] response;
    bit aborted;
    longint address_cycle;
    longint data_cycle;
    bit busy_must;
    bit idle_must;
    int done_min;
    int done_max;
    judged = 1'b0;
    axi_read(ADDR_STATUS, value, response, aborted, address_cycle, data_cycle);
    if (aborted) begin
      return;
    end
    if (response !== RESP_OKAY) begin
      fail($sformatf("STATUS read: response %02b", response));
    end
    if (core_in_reset || !core_rst_n || core_reset_end_cycle < core_reset_assert_cycle
        || (data_cycle >= core_reset_assert_cycle && address_cycle <= core_reset_end_cycle + STATUS_SLACK)) begin
      return;
    end
    busy_must = 1'b0;
    idle_must = 1'b1;
    done_min = 0;
    done_max = 0;
    for (int p = status_base; p < picture_count; p++) begin
      if (picture_accept_cycle[p] + STATUS_SLACK <= address_cycle && picture_done_cycle[p] > data_cycle) begin
        busy_must = 1'b1;
      end
      if (picture_accept_cycle[p] <= data_cycle && picture_done_cycle[p] + STATUS_SLACK > address_cycle) begin
        idle_must = 1'b0;
      end
      if (picture_done_cycle[p] + STATUS_SLACK <= address_cycle) begin
        done_min++;
      end
      if (picture_done_cycle[p] <= data_cycle) begin
        done_max++;
      end
    end
    if (int'(value[31:16]) < done_min || int'(value[31:16]) > done_max) begin
      fail($sformatf("STATUS %08h: PICTURES_DONE %0d, expected %0d to %0d", value, value[31:16], done_min, done_max));
    end
    if (busy_must && !value[0]) begin
      fail($sformatf("STATUS %08h: BUSY 0 while picture %0d is in flight", value, pictures_done));
    end
    if (idle_must && value[0]) begin
      fail($sformatf("STATUS %08h: BUSY 1 with no picture in flight", value));
    end
    if (address_cycle > config_wait_until + STATUS_SLACK && value[1]) begin
      fail($sformatf("STATUS %08h: CONFIG_WAIT 1 with no PICTURE beat waiting", value));
    end
    judged = 1'b1;
  endtask

  // Every finished picture must show in PICTURES_DONE, and BUSY must fall when no other picture has started.
  task automatic picture_status(input int picture);
    logic [31:0] value;
    bit judged;
    bit seen_done;
    int generation;
    generation = core_reset_count;
    seen_done = 1'b0;
    for (int tries = 0; tries < 40 && !seen_done; tries++) begin
      axi_acquire();
      status_read(value, judged);
      axi_release();
      if (generation != core_reset_count) begin
        return;
      end
      if (judged && int'(value[31:16]) >= picture + 1 - status_base
          && (!value[0] || pictures_started > pictures_done)) begin
        seen_done = 1'b1;
      end
    end
    if (!seen_done) begin
      fail($sformatf("STATUS %08h: picture %0d finished but PICTURES_DONE or BUSY did not follow", value, picture));
    end
    if (!run_order) begin
      axi_acquire();
      register_expect(ADDR_ERROR, ERROR_MASK, 32'd0, RESP_OKAY);
      axi_release();
    end
    if (generation == core_reset_count) begin
      pictures_checked = picture + 1;
    end
  endtask

  initial begin
    logic [31:0] value;
    bit judged;
    wait (status_go);
    forever begin
      if (!status_hold && pictures_checked < pictures_done) begin
        picture_status(pictures_checked);
      end else if (!status_hold && run_polling) begin
        axi_acquire();
        status_read(value, judged);
        axi_release();
        repeat (random_next() % 32) begin
          axi_step();
        end
      end else begin
        axi_step();
      end
    end
  end

  // CONFIGURATION
  function automatic logic [31:0] control_word(input int picture);
    bit override;
    override = test_name == "edges" || (run_latency && picture == 1);
    return picture_control[picture] | (override ? 32'd2 : 32'd0);
  endfunction

  task automatic write_config(input int picture);
    axi_acquire();
    register_write(ADDR_CONTROL, control_word(picture), 4'hf, RESP_OKAY);
    register_write(ADDR_PIC_SIZE, picture_size[picture], 4'hf, RESP_OKAY);
    register_expect(ADDR_CONTROL, CONTROL_MASK, control_word(picture), RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, picture_size[picture], RESP_OKAY);
    config_ready[picture] = 1'b1;
    axi_release();
  endtask

  // REGISTER BANK
  // Runs after the AXI reset while the core is still in reset, so STATUS reads as 0.
  task automatic register_tests();
    register_expect(ADDR_VERSION, 32'hffff_ffff, VERSION_VALUE, RESP_OKAY);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'd0, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'd0, RESP_OKAY);
    register_expect(ADDR_STATUS, STATUS_MASK, 32'd0, RESP_OKAY);
    register_expect(ADDR_ERROR, ERROR_MASK, 32'd0, RESP_OKAY);

    // read back and strobes
    register_write(ADDR_CONTROL, 32'hffff_ffff, 4'hf, RESP_OKAY);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'h3, RESP_OKAY);
    register_write(ADDR_CONTROL, 32'd0, 4'h0, RESP_OKAY);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'h3, RESP_OKAY);
    register_write(ADDR_CONTROL, 32'h0000_0002, 4'he, RESP_OKAY);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'h3, RESP_OKAY);
    register_write(ADDR_CONTROL, 32'h0000_0001, 4'h1, RESP_OKAY);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'h1, RESP_OKAY);
    register_write(ADDR_PIC_SIZE, 32'h0a0b_0c0d, 4'b0101, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'h000b_000d, RESP_OKAY);
    register_write(ADDR_PIC_SIZE, 32'h0506_0708, 4'b1010, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'h050b_070d, RESP_OKAY);
    register_write(ADDR_PIC_SIZE, 32'h0000_0000, 4'b0100, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'h0500_070d, RESP_OKAY);

    // read-only and unmapped addresses
    register_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    register_expect(ADDR_STATUS, STATUS_MASK, 32'd0, RESP_OKAY);
    register_write(ADDR_VERSION, 32'd0, 4'hf, RESP_SLVERR);
    register_expect(ADDR_VERSION, 32'hffff_ffff, VERSION_VALUE, RESP_OKAY);
    register_write(12'h014, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    register_write(12'h804, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    register_expect(12'h014, 32'hffff_ffff, 32'd0, RESP_SLVERR);
    register_expect(12'hffc, 32'hffff_ffff, 32'd0, RESP_SLVERR);
    register_expect(12'h404, 32'hffff_ffff, 32'd0, RESP_SLVERR);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'h1, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'h0500_070d, RESP_OKAY);

    // write-one-to-clear with nothing set
    register_write(ADDR_ERROR, 32'hffff_ffff, 4'hf, RESP_OKAY);
    register_expect(ADDR_ERROR, ERROR_MASK, 32'd0, RESP_OKAY);
  endtask

  // RESET RUN
  task automatic resets_sequence();
    logic [31:0] value;
    bit judged;
    bit waiting;
    longint written;

    // PICTURE beat offered during an AXI reset
    // The last write before the reset is refused, so s_axi_bresp differs from its reset value.
    axi_acquire();
    register_write(ADDR_CONTROL, control_word(0), 4'hf, RESP_OKAY);
    register_write(ADDR_PIC_SIZE, picture_size[0], 4'hf, RESP_OKAY);
    register_write(ADDR_VERSION, 32'd0, 4'hf, RESP_SLVERR);
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    while (!axi_in_reset) begin
      @(negedge core_clk);
    end
    picture_hold = 1'b1;
    held_beats = 0;
    config_wait_until = NEVER;
    config_ready[0] = 1'b1;
    axi_reset_access(10);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'd0, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'd0, RESP_OKAY);
    waiting = 1'b0;
    for (int tries = 0; tries < 20 && !waiting; tries++) begin
      status_read(value, judged);
      waiting = judged && value[1] && !value[0];
    end
    if (!waiting) begin
      fail($sformatf("STATUS %08h: no CONFIG_WAIT while the PICTURE beat waits for a size", value));
    end
    repeat (40) begin
      axi_step();
    end
    register_write(ADDR_CONTROL, control_word(0), 4'hf, RESP_OKAY);
    register_write(ADDR_PIC_SIZE, picture_size[0], 4'hf, RESP_OKAY);
    written = cycle;
    config_wait_until = cycle + FIRST_BEAT_LIMIT;
    register_expect(ADDR_CONTROL, CONTROL_MASK, control_word(0), RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, picture_size[0], RESP_OKAY);
    axi_release();
    while (pictures_started < 1) begin
      @(negedge core_clk);
      if (cycle > written + FIRST_BEAT_LIMIT) begin
        fail($sformatf("PICTURE beat not accepted in %0d cycles after the size was written", FIRST_BEAT_LIMIT));
      end
    end

    // AXI reset alone in mid-traffic, during a STATUS read where one is found
    while (out_index < picture_out_start[0] + (picture_out_start[1] - picture_out_start[0]) * 3 / 10) begin
      @(negedge core_clk);
    end
    for (int wait_cycles = 0; wait_cycles < 2000 && !(s_axi_arvalid || s_axi_rready); wait_cycles++) begin
      @(negedge core_clk);
    end
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_abort = 1'b1;
    axi_rst_n = 1'b0;
    $display("AXI reset at %0.3f ns, output beat %0d, read in progress %0b", $realtime, out_index,
             s_axi_arvalid || s_axi_rready);
    axi_acquire();
    axi_reset_access(10);
    register_expect(ADDR_CONTROL, CONTROL_MASK, 32'd0, RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, 32'd0, RESP_OKAY);
    axi_release();
    write_config(1);

    // core reset alone in mid-traffic
    while (out_index < picture_out_start[1] + (out_count - picture_out_start[1]) * 4 / 10) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_reset_assert_cycle = cycle;
    core_reset_count++;
    core_rst_n = 1'b0;
    $display("core reset at %0.3f ns, output beat %0d, return beat %0d", $realtime, out_index, rec_index);
    while (!core_in_reset) begin
      @(negedge core_clk);
    end
    repeat (4) begin
      @(negedge core_clk);
    end
    axi_acquire();
    register_expect(ADDR_STATUS, STATUS_MASK, 32'd0, RESP_OKAY);
    register_expect(ADDR_ERROR, ERROR_MASK, 32'd0, RESP_OKAY);
    axi_release();
    while (cycle < core_reset_assert_cycle + 48) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    while (core_in_reset) begin
      @(negedge core_clk);
    end
    axi_acquire();
    register_expect(ADDR_CONTROL, CONTROL_MASK, control_word(1), RESP_OKAY);
    register_expect(ADDR_PIC_SIZE, PIC_SIZE_MASK, picture_size[1], RESP_OKAY);
    axi_release();
  endtask

  // LATENCY FIGURES
  // From the edge that takes the last coefficient beat of a coded TU to the edge that takes its last return beat, in
  // the first picture, where the clock gates work normally.
  task automatic latency_figures();
    longint latency;
    longint lowest [2][4];
    longint highest [2][4];
    int count [2][4];
    int kind;
    string name;
    string suffix;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 4; s++) begin
        lowest[k][s] = NEVER;
        highest[k][s] = 0;
        count[k][s] = 0;
      end
    end
    for (int t = 0; t < picture_tu_start[1]; t++) begin
      if (!tu_coded[t] || (tu_kind[t] != KIND_DCT && tu_kind[t] != KIND_DST)) begin
        continue;
      end
      kind = tu_kind[t] == KIND_DST ? 1 : 0;
      latency = tu_return_end_cycle[t] - tu_coef_end_cycle[t];
      if (latency < lowest[kind][tu_size[t]]) begin
        lowest[kind][tu_size[t]] = latency;
      end
      if (latency > highest[kind][tu_size[t]]) begin
        highest[kind][tu_size[t]] = latency;
      end
      count[kind][tu_size[t]]++;
    end
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (count[k][s] == 0) begin
          continue;
        end
        name = $sformatf("%0dx%0d", 4 << s, 4 << s);
        suffix = "";
        if (k == 1) begin
          name = {name, " DST"};
          suffix = "_dst";
        end
        $display("TU latency %s, %0d multipliers: %0d TUs, %0d to %0d cycles", name, recon_pkg::MULTS_PER_STAGE,
                 count[k][s], lowest[k][s], highest[k][s]);
        $display("FIGURE tu_latency_%0d%s %0d", 4 << s, suffix, highest[k][s]);
      end
    end
  endtask

  // CLOCK GATE OVERRIDE COMPARISON
  // The second picture repeats the first with every unit clock gate held open. An uncoded TU gets its prediction
  // long after its block-info beat, so the reconstruction and the deblocking unit both hold the TU when its beats
  // pass, and their gates are open either way. Its return beats must then keep their times. Coded TUs are left
  // out, because the transform stages wake one after another and the override removes those cycles.
  task automatic override_compare();
    int second;
    int compared;
    longint plain;
    longint forced;
    if (picture_count != 2 || picture_tu_start[2] - picture_tu_start[1] != picture_tu_start[1]) begin
      fail("the latency case must hold two equal pictures");
      return;
    end
    compared = 0;
    for (int t = 0; t < picture_tu_start[1]; t++) begin
      second = t + picture_tu_start[1];
      if (tu_coded[t]) begin
        continue;
      end
      plain = tu_return_start_cycle[t] - tu_pred_offer_cycle[t];
      forced = tu_return_start_cycle[second] - tu_pred_offer_cycle[second];
      if (plain != forced) begin
        fail($sformatf("uncoded TU %0d: first return beat %0d cycles after its prediction, %0d with the clock gates held open",
                       t, plain, forced));
        return;
      end
      plain = tu_return_end_cycle[t] - tu_pred_offer_cycle[t];
      forced = tu_return_end_cycle[second] - tu_pred_offer_cycle[second];
      if (plain != forced) begin
        fail($sformatf("uncoded TU %0d: last return beat %0d cycles after its prediction, %0d with the clock gates held open",
                       t, plain, forced));
        return;
      end
      compared++;
    end
    $display("%0d uncoded TUs return at the same times with and without the clock-gate override", compared);
  endtask

  // MAIN SEQUENCE
  initial begin
    longint ctu_cycles;
    int ctus;
    string hold;

    // bench state
    running = 1'b0;
    failed = 1'b0;
    cycle = 0;
    last_move_cycle = 0;
    core_low_samples = 0;
    core_high_samples = 0;
    core_in_reset = 1'b0;
    core_judged = 1'b0;
    core_in_reset_seen = 1'b0;
    core_reset_end_cycle = 0;
    core_reset_assert_cycle = 0;
    core_reset_count = 0;
    axi_low_samples = 0;
    axi_high_samples = 0;
    axi_in_reset = 1'b0;
    axi_judged = 1'b0;
    axi_abort = 1'b0;
    axi_locked = 1'b0;
    blk_index = 0;
    coef_index = 0;
    pred_index = 0;
    rec_index = 0;
    out_index = 0;
    blk_fire = 1'b0;
    coef_fire = 1'b0;
    pred_fire = 1'b0;
    pictures_started = 0;
    pictures_done = 0;
    pictures_checked = 0;
    status_base = 0;
    status_go = 1'b0;
    status_hold = 1'b0;
    config_wait_until = 0;
    picture_hold = 1'b0;
    first_blk_watch = 1'b0;
    first_blk_offer_cycle = 0;
    blk_hold_tu = -1;
    return_stall = 0;
    return_stall_max = 0;
    return_stall_beat = 0;
    return_stall_cycle = 0;
    return_wait = 0;
    return_wait_max = 0;
    return_wait_beat = 0;
    blk_move_cycle = -SLOW_GAP;
    ctus_accepted = 0;
    partial_started = 1'b0;
    partial_start_cycle = 0;
    partial_start_ns = 0.0;
    idle_start_ns = 0.0;
    idle_end_ns = 0.0;
    map_open = 1'b0;
    map_picture = 0;
    map_samples = 0;
    map_total = 0;
    for (int p = 0; p < MAX_PICTURES; p++) begin
      config_ready[p] = 1'b0;
      picture_accept_cycle[p] = NEVER;
      picture_done_cycle[p] = NEVER;
    end

    // ports
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    coef_valid = 1'b0;
    coef_data = '0;
    coef_last = 1'b0;
    blk_valid = 1'b0;
    blk_data = '0;
    pred_valid = 1'b0;
    pred_data = '0;
    rec_ready = 1'b0;
    out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // run selection
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 1;
    end
    case (test_name)
      "ctu32", "ctu4", "workload", "stalls", "resets", "pictures", "wide", "edges", "order", "idle", "partial",
      "latency", "return_wait", "wide_rows", "full_hd": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_ctu_rate = test_name == "ctu32" || test_name == "ctu4" || test_name == "workload";
    run_stalls = test_name == "stalls";
    run_resets = test_name == "resets";
    run_idle = test_name == "idle";
    run_partial = test_name == "partial";
    run_order = test_name == "order";
    run_latency = test_name == "latency";
    run_return_wait = test_name == "return_wait";
    run_polling = !run_ctu_rate && !run_idle && !run_partial;
    status_hold = run_partial;
    load_case();

    // return holds
    // Pictures alternate between HOLD_TU and HOLD_EDGE unless +hold gives one for all.
    hold = "";
    void'($value$plusargs("hold=%s", hold));
    if (!(hold inside {"", "tu", "edge", "slow", "free"})) begin
      fail($sformatf("unknown hold %s", hold));
    end
    for (int p = 0; p < MAX_PICTURES; p++) begin
      case (hold)
        "": hold_mode[p] = p % 2 == 0 ? HOLD_TU : HOLD_EDGE;
        "tu": hold_mode[p] = HOLD_TU;
        "edge": hold_mode[p] = HOLD_EDGE;
        "slow": hold_mode[p] = HOLD_SLOW;
        default: hold_mode[p] = HOLD_FREE;
      endcase
    end

    cycle_limit = 100000 + longint'(ctu_count) * (run_stalls ? 120000 : 40000);
    if (run_partial) begin
      cycle_limit += longint'(ctu_count) * PARTIAL_CTU_CYCLES;
    end
    if (run_idle) begin
      cycle_limit += longint'(IDLE_WINDOW_NS / period_ns);
    end
    // A held upstream can leave every return beat waiting its full bound, and a slowed one spaces every
    // block-info beat.
    if (run_return_wait) begin
      cycle_limit += longint'(pred_count) * (RETURN_STALL_LIMIT + 1);
    end
    if (run_return_wait && hold == "slow") begin
      cycle_limit += longint'(blk_count) * SLOW_GAP;
    end
    $display("test %s, seed %0d, period %0.6f ns, limit %0d cycles", test_name, seed, period_ns, cycle_limit);
    running = 1'b1;

    // AXI reset release with an access held through it, then the register bank while the core stays in reset
    repeat (8) begin
      @(posedge core_clk);
    end
    axi_acquire();
    axi_reset_access(4);
    register_tests();
    axi_release();
    if (!run_resets) begin
      write_config(0);
    end

    // core reset release, with the first beats offered in the first cycle
    @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    while (core_in_reset) begin
      @(negedge core_clk);
    end
    status_go = 1'b1;

    // traffic
    if (run_idle) begin
      repeat (200) begin
        @(negedge core_clk);
      end
      idle_start_ns = $realtime;
      #(IDLE_WINDOW_NS);
      idle_end_ns = $realtime;
    end else begin
      if (run_resets) begin
        resets_sequence();
      end
      // The clock-gate override acts at once, so the latency run sets it only after the first picture.
      for (int p = run_resets ? 2 : 1; p < picture_count; p++) begin
        while (pictures_started < p || (run_latency && pictures_done < p)) begin
          @(negedge core_clk);
        end
        write_config(p);
      end
    end

    // completion
    while (!(blk_index == blk_count && coef_index == coef_count && pred_index == pred_count
             && rec_index == pred_count && out_index == out_count)) begin
      @(negedge core_clk);
    end
    if (run_partial) begin
      while (cycle < partial_start_cycle + longint'(ctu_count) * PARTIAL_CTU_CYCLES) begin
        @(negedge core_clk);
      end
      status_hold = 1'b0;
    end
    while (pictures_checked < picture_count && !run_idle) begin
      @(negedge core_clk);
    end
    repeat (200) begin
      @(negedge core_clk);
    end

    // final state of the register bank
    axi_acquire();
    if (run_idle) begin
      register_expect(ADDR_STATUS, STATUS_MASK, 32'd0, RESP_OKAY);
    end else begin
      register_expect(ADDR_STATUS, STATUS_MASK, (picture_count - status_base) << 16, RESP_OKAY);
    end
    if (run_order) begin
      register_expect(ADDR_ERROR, ERROR_MASK, 32'd1, RESP_OKAY);
      register_write(ADDR_ERROR, 32'd0, 4'hf, RESP_OKAY);
      register_expect(ADDR_ERROR, ERROR_MASK, 32'd1, RESP_OKAY);
      register_write(ADDR_ERROR, 32'd1, 4'hf, RESP_OKAY);
      register_expect(ADDR_ERROR, ERROR_MASK, 32'd0, RESP_OKAY);
    end else begin
      register_expect(ADDR_ERROR, ERROR_MASK, 32'd0, RESP_OKAY);
    end
    axi_release();

    // figures
    $display("FIGURE cycles %0d", cycle);
    if (run_ctu_rate) begin
      ctus = ctus_accepted;
      if (ctus < 3) begin
        fail($sformatf("%0d CTUs are too few to measure the rate", ctus));
      end
      ctu_cycles = (ctu_accept_cycle[ctus - 1] - ctu_accept_cycle[1] + (ctus - 2) / 2) / (ctus - 2);
      $display("FIGURE ctu_cycles %0d", ctu_cycles);
    end
    if (test_name == "workload") begin
      $display("FIGURE multipliers %0d", recon_pkg::MULTS_PER_STAGE);
    end
    if (run_idle) begin
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    end
    if (run_latency) begin
      latency_figures();
      override_compare();
    end
    if (run_partial) begin
      $display("FIGURE partial_start_ns %0.3f", partial_start_ns);
      $display("FIGURE partial_end_ns %0.3f", partial_start_ns + real'(ctu_count * PARTIAL_CTU_CYCLES) * period_ns);
    end
    if (run_return_wait && return_wait_max > 0) begin
      $display("longest owed return wait %0d edges at return beat %0d, %s", return_wait_max, return_wait_beat,
               return_beat_name(return_wait_beat));
    end
    if (run_return_wait) begin
      $display("FIGURE return_wait_max %0d", return_wait_max);
    end
    return_stall_verdict();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
