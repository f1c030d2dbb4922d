// Deblocking command reader against its mutant 104, fed commands in the interface's beat order.
module mutant104_miter
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic dbk_cmd_valid,
  input  dbk_cmd_t dbk_cmd,
  input  logic tu_pop,
  input  logic engine_idle,
  input  logic group_free
);

  // OUTPUTS OF BOTH COPIES
  logic [1:0] ready;
  logic [8:0] width8 [2];
  logic [9:0] height8 [2];
  logic [1:0] deblock_disable;
  logic signed [4:0] cb_qp_offset [2];
  logic signed [4:0] cr_qp_offset [2];
  logic [1:0] tu_valid;
  logic [1:0] tu_component [2];
  logic [1:0] tu_size [2];
  logic [1:0] tu_quadrant [2];
  logic [1:0] group_load;
  logic [8:0] group_x8 [2];
  logic [8:0] group_y8 [2];
  logic [2:0] group_blocks [2];
  logic [1:0] edge_write;
  edge_cmd_t edge_info [2];
  logic [1:0] busy;

  recon_deblock_command u_design (
    .clk             (clk),
    .rst             (rst),
    .dbk_cmd_valid   (dbk_cmd_valid),
    .dbk_cmd_ready   (ready[0]),
    .dbk_cmd         (dbk_cmd),
    .width8          (width8[0]),
    .height8         (height8[0]),
    .deblock_disable (deblock_disable[0]),
    .cb_qp_offset    (cb_qp_offset[0]),
    .cr_qp_offset    (cr_qp_offset[0]),
    .tu_valid        (tu_valid[0]),
    .tu_pop          (tu_pop),
    .tu_component    (tu_component[0]),
    .tu_size         (tu_size[0]),
    .tu_quadrant     (tu_quadrant[0]),
    .engine_idle     (engine_idle),
    .group_free      (group_free),
    .group_load      (group_load[0]),
    .group_x8        (group_x8[0]),
    .group_y8        (group_y8[0]),
    .group_blocks    (group_blocks[0]),
    .edge_write      (edge_write[0]),
    .edge_info       (edge_info[0]),
    .busy            (busy[0])
  );

  recon_deblock_command_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .dbk_cmd_valid   (dbk_cmd_valid),
    .dbk_cmd_ready   (ready[1]),
    .dbk_cmd         (dbk_cmd),
    .width8          (width8[1]),
    .height8         (height8[1]),
    .deblock_disable (deblock_disable[1]),
    .cb_qp_offset    (cb_qp_offset[1]),
    .cr_qp_offset    (cr_qp_offset[1]),
    .tu_valid        (tu_valid[1]),
    .tu_pop          (tu_pop),
    .tu_component    (tu_component[1]),
    .tu_size         (tu_size[1]),
    .tu_quadrant     (tu_quadrant[1]),
    .engine_idle     (engine_idle),
    .group_free      (group_free),
    .group_load      (group_load[1]),
    .group_x8        (group_x8[1]),
    .group_y8        (group_y8[1]),
    .group_blocks    (group_blocks[1]),
    .edge_write      (edge_write[1]),
    .edge_info       (edge_info[1]),
    .busy            (busy[1])
  );

  // BEAT ORDER
  // Commands taken by the reader, in block-info order with SLICE and unknown beats dropped. A group is a luma TU of
  // 8x8 or larger, then Cb and Cr of half its size, then the EDGE commands of its 8x8 blocks, or four 4x4 luma TUs
  // in z-order, then a 4x4 Cb and Cr and one EDGE. Block positions, QP and flags stay free.
  localparam logic [2:0] WAIT_PICTURE = 3'd0;
  localparam logic [2:0] BETWEEN = 3'd1;
  localparam logic [2:0] LUMA4 = 3'd2;
  localparam logic [2:0] CHROMA_CB = 3'd3;
  localparam logic [2:0] CHROMA_CR = 3'd4;
  localparam logic [2:0] EDGES = 3'd5;

  logic [2:0] state;
  logic [1:0] quadrant_next;
  logic [1:0] chroma_size;
  logic [4:0] edges_left;
  logic started;
  logic accept;
  logic [1:0] quadrant;
  logic legal;

  assign accept = dbk_cmd_valid && ready[0];
  assign quadrant = {dbk_cmd.tu.y[0], dbk_cmd.tu.x[0]};

  always_comb begin
    legal = 1'b0;
    case (state)
      WAIT_PICTURE: legal = dbk_cmd.kind == DBK_PICTURE;
      BETWEEN: legal = dbk_cmd.kind == DBK_PICTURE || dbk_cmd.kind == DBK_CTU
                       || (dbk_cmd.kind == DBK_TU && dbk_cmd.tu.component == COMP_Y
                           && (dbk_cmd.tu.size != 2'd0 || quadrant == 2'd0));
      LUMA4: legal = dbk_cmd.kind == DBK_TU && dbk_cmd.tu.component == COMP_Y && dbk_cmd.tu.size == 2'd0
                     && quadrant == quadrant_next;
      CHROMA_CB: legal = dbk_cmd.kind == DBK_TU && dbk_cmd.tu.component == COMP_CB && dbk_cmd.tu.size == chroma_size;
      CHROMA_CR: legal = dbk_cmd.kind == DBK_TU && dbk_cmd.tu.component == COMP_CR && dbk_cmd.tu.size == chroma_size;
      EDGES: legal = dbk_cmd.kind == DBK_EDGE;
      default: legal = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_PICTURE;
    end else if (accept) begin
      case (state)
        WAIT_PICTURE: state <= BETWEEN;
        BETWEEN: begin
          if (dbk_cmd.kind == DBK_TU) begin
            state <= dbk_cmd.tu.size == 2'd0 ? LUMA4 : CHROMA_CB;
            quadrant_next <= 2'd1;
            chroma_size <= dbk_cmd.tu.size == 2'd0 ? 2'd0 : dbk_cmd.tu.size - 2'd1;
            edges_left <= dbk_cmd.tu.size == 2'd3 ? 5'd16 : (dbk_cmd.tu.size == 2'd2 ? 5'd4 : 5'd1);
          end
        end
        LUMA4: begin
          quadrant_next <= quadrant_next + 2'd1;
          if (quadrant_next == 2'd3) begin
            state <= CHROMA_CB;
          end
        end
        CHROMA_CB: state <= CHROMA_CR;
        CHROMA_CR: state <= EDGES;
        EDGES: begin
          edges_left <= edges_left - 5'd1;
          if (edges_left == 5'd1) begin
            state <= BETWEEN;
          end
        end
        default: state <= WAIT_PICTURE;
      endcase
    end
  end

  // The first cycle is in reset, as after power-up.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
`ifndef FREE_ORDER
    if (accept && !rst) begin
      assume (legal);
    end
`endif
  end

  // REACH
  // The beat order must still let whole groups through, or the proof would hold vacuously.
  always_comb begin
    if (started && !rst) begin
      cover (accept && state == LUMA4 && quadrant_next == 2'd3);
      cover (accept && state == CHROMA_CR && chroma_size == 2'd2);
      cover (accept && state == EDGES && edges_left == 5'd1 && group_blocks[0] == 3'd2);
    end
  end

  // EQUIVALENCE
  always_comb begin
    if (started) begin
      assert (ready[0] == ready[1]);
      assert (width8[0] == width8[1] && height8[0] == height8[1] && deblock_disable[0] == deblock_disable[1]);
      assert (cb_qp_offset[0] == cb_qp_offset[1] && cr_qp_offset[0] == cr_qp_offset[1]);
      assert (tu_valid[0] == tu_valid[1] && tu_component[0] == tu_component[1] && tu_size[0] == tu_size[1]
              && tu_quadrant[0] == tu_quadrant[1]);
      assert (group_load[0] == group_load[1] && group_x8[0] == group_x8[1] && group_y8[0] == group_y8[1]
              && group_blocks[0] == group_blocks[1]);
      assert (edge_write[0] == edge_write[1] && edge_info[0] == edge_info[1]);
      assert (busy[0] == busy[1]);
    end
  end

endmodule
