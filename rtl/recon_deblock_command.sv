// Command reader of the deblocking unit: picture setup, TU queue and group edges.
module recon_deblock_command
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic dbk_cmd_valid,
  output logic dbk_cmd_ready,
  input  dbk_cmd_t dbk_cmd,

  // picture configuration
  output logic [8:0] width8,
  output logic [9:0] height8,
  output logic deblock_disable,
  output logic signed [4:0] cb_qp_offset,
  output logic signed [4:0] cr_qp_offset,

  // TU queue towards the strip buffer
  output logic tu_valid,
  input  logic tu_pop,
  output logic [1:0] tu_component,
  output logic [1:0] tu_size,
  output logic [1:0] tu_quadrant,

  // groups and edges towards the engine
  input  logic engine_idle,
  input  logic group_free,
  output logic group_load,
  output logic [8:0] group_x8,
  output logic [8:0] group_y8,
  output logic [2:0] group_blocks,
  output logic edge_write,
  output logic [3:0] edge_index,
  output edge_cmd_t edge_info,

  output logic busy
);

  localparam int QUEUE_DEPTH = 4;

  logic [5:0] ctu_x;
  logic [5:0] ctu_y;

  // TU QUEUE
  // The head register holds the TU that the strip buffer is filling, so its
  // accept decision starts from flops and not from the queue's read select.
  logic [5:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic queue_push;
  logic head_valid;
  logic head_load;
  logic [5:0] head;

  // PENDING GROUP
  // A group's EDGE commands come ahead of its TUs, so its geometry follows
  // from its first luma TU, and it loads once the engine has finished the
  // group before it.
  logic pending;
  logic [8:0] pending_x8;
  logic [8:0] pending_y8;
  logic [2:0] pending_blocks;
  logic filling;                // EDGE commands of the next group taken
  logic [2:0] first_x8;
  logic [2:0] first_y8;
  logic [2:0] offset_x8;
  logic [2:0] offset_y8;

  logic accept;
  logic is_picture;
  logic is_tu;
  logic is_edge;
  logic [1:0] quadrant;
  logic group_head;

  assign is_picture = dbk_cmd.kind == DBK_PICTURE;
  assign is_tu = dbk_cmd.kind == DBK_TU;
  assign is_edge = dbk_cmd.kind == DBK_EDGE;
  assign quadrant = {dbk_cmd.tu.y[0], dbk_cmd.tu.x[0]};
  assign group_head = dbk_cmd.tu.component == COMP_Y && (dbk_cmd.tu.size != 2'd0 || quadrant == 2'd0);

  // The engine holds the edges of one group besides the one it runs, so a
  // further group waits until the pending one has loaded.
  always_comb begin
    case (dbk_cmd.kind)
      DBK_PICTURE: dbk_cmd_ready = engine_idle && queue_count == 3'd0 && !head_valid && !pending && !filling;
      DBK_TU: dbk_cmd_ready = queue_count != QUEUE_DEPTH[2:0] && (!group_head || !pending || group_free);
      DBK_EDGE: dbk_cmd_ready = !pending || group_free;
      default: dbk_cmd_ready = 1'b1;
    endcase
  end

  assign accept = dbk_cmd_valid && dbk_cmd_ready;
  assign queue_push = accept && is_tu;
  assign edge_write = accept && is_edge;
  assign edge_info = dbk_cmd.edge_info;
  assign offset_x8 = dbk_cmd.edge_info.x8 - first_x8;
  assign offset_y8 = dbk_cmd.edge_info.y8 - first_y8;
  assign edge_index = filling ? {offset_y8[1:0], offset_x8[1:0]} : 4'd0;
  assign group_load = pending && group_free;
  assign group_x8 = pending_x8;
  assign group_y8 = pending_y8;
  assign group_blocks = pending_blocks;

  assign head_load = queue_count != 3'd0 && (!head_valid || tu_pop);
  assign tu_valid = head_valid;
  assign tu_component = head[5:4];
  assign tu_size = head[3:2];
  assign tu_quadrant = head[1:0];
  assign busy = head_valid || queue_count != 3'd0 || pending || filling;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      head_valid <= 1'b0;
      pending <= 1'b0;
      filling <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (head_load) begin
        queue_read <= queue_read + 2'd1;
        head_valid <= 1'b1;
      end else if (tu_pop) begin
        head_valid <= 1'b0;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, head_load};

      if (queue_push && group_head) begin
        pending <= 1'b1;
      end else if (group_load) begin
        pending <= 1'b0;
      end

      if (edge_write) begin
        filling <= 1'b1;
      end else if (queue_push && group_head) begin
        filling <= 1'b0;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (accept && is_picture) begin
      width8 <= {dbk_cmd.picture.width_ctu[5:0] - 6'd1, 3'b000} + {6'b0, dbk_cmd.picture.last_col_w8} + 9'd1;
      height8 <= {dbk_cmd.picture.height_ctu - 7'd1, 3'b000} + {7'b0, dbk_cmd.picture.last_row_h8} + 10'd1;
      deblock_disable <= dbk_cmd.picture.deblock_disable;
      cb_qp_offset <= dbk_cmd.picture.cb_qp_offset;
      cr_qp_offset <= dbk_cmd.picture.cr_qp_offset;
    end
    if (accept && dbk_cmd.kind == DBK_CTU) begin
      ctu_x <= dbk_cmd.ctu_x;
      ctu_y <= dbk_cmd.ctu_y;
    end
    if (queue_push) begin
      queue[queue_write] <= {dbk_cmd.tu.component, dbk_cmd.tu.size, quadrant};
    end
    if (head_load) begin
      head <= queue[queue_read];
    end
    if (edge_write && !filling) begin
      first_x8 <= dbk_cmd.edge_info.x8;
      first_y8 <= dbk_cmd.edge_info.y8;
    end
    if (queue_push && group_head) begin
      pending_x8 <= {ctu_x, 3'b000} + {6'b0, dbk_cmd.tu.x[3:1]};
      pending_y8 <= {ctu_y, 3'b000} + {6'b0, dbk_cmd.tu.y[3:1]};
      pending_blocks <= dbk_cmd.tu.size == 2'd3 ? 3'd4 : (dbk_cmd.tu.size == 2'd2 ? 3'd2 : 3'd1);
    end
  end

endmodule
