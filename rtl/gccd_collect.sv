// Drain grants and the reorder SRAM writes.
// Codewords are drained in the order in which dispatch handed them out, one drain at
// a time for the whole block, and the next grant waits until the last row of the
// previous drain has reached the top. The arriving rows are written into the reorder
// SRAMs ahead of any egress read. Lane status is ignored from a fill or drain grant
// until 16 cycles after its last row, because it returns through several registers.
module gccd_collect (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              west_drain_valid,
  input  logic              west_drain_last,
  input  logic [127:0]      west_drain_data,
  input  logic [10:0]       west_drain_status,
  input  logic [3:0]        west_stat_free,
  input  logic [3:0]        west_stat_done,
  output logic              west_ctl_valid,
  output logic [1:0]        west_ctl_hop,
  input  logic              east_drain_valid,
  input  logic              east_drain_last,
  input  logic [127:0]      east_drain_data,
  input  logic [10:0]       east_drain_status,
  input  logic [3:0]        east_stat_free,
  input  logic [3:0]        east_stat_done,
  output logic              east_ctl_valid,
  output logic [1:0]        east_ctl_hop,

  input  logic              fill_start,
  input  logic [1:0]        fill_lane,
  input  logic              fill_end,
  input  logic [1:0]        fill_end_lane,
  output logic [3:0]        lane_fillable,

  input  logic              read_request,
  input  logic [7:0]        read_address,
  output logic              read_grant,
  output logic [1:0]        slot_full,
  output logic [1:0][10:0]  slot_status,
  input  logic              slot_release,
  input  logic              slot_release_index,

  output logic              reorder_enable,
  output logic              reorder_write,
  output logic              reorder_read,
  output logic [7:0]        reorder_address,
  output logic [127:0]      reorder_write_data
);

  localparam logic [4:0] HOLDOFF_CYCLES = 5'd16;

  // Side registers
  logic          west_valid;
  logic          west_last;
  logic [127:0]  west_data;
  logic [10:0]   west_status;
  logic [3:0]    west_free;
  logic [3:0]    west_done;
  logic          east_valid;
  logic          east_last;
  logic [127:0]  east_data;
  logic [10:0]   east_status;
  logic [3:0]    east_free;
  logic [3:0]    east_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_last <= 1'b0;
      west_free <= '0;
      west_done <= '0;
      east_valid <= 1'b0;
      east_last <= 1'b0;
      east_free <= '0;
      east_done <= '0;
    end else begin
      west_valid <= west_drain_valid;
      west_last <= west_drain_valid && west_drain_last;
      west_free <= west_stat_free;
      west_done <= west_stat_done;
      east_valid <= east_drain_valid;
      east_last <= east_drain_valid && east_drain_last;
      east_free <= east_stat_free;
      east_done <= east_stat_done;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= west_drain_data;
    west_status <= west_drain_status;
    east_data <= east_drain_data;
    east_status <= east_drain_status;
  end

  // Status by lane number
  logic [3:0] lane_free;
  logic [3:0] lane_done;

  assign lane_free = {east_free[1], east_free[0], west_free[0], west_free[1]};
  assign lane_done = {east_done[1], east_done[0], west_done[0], west_done[1]};

  // Arrival order of the codewords in the lanes, oldest first
  logic [7:0][1:0] order;
  logic [7:0][1:0] order_shifted;
  logic [3:0]      order_count;
  logic [3:0]      order_position;
  logic [1:0]      head_lane;
  logic            grant;

  assign head_lane = order[0];
  assign order_shifted = grant ? {2'd0, order[7:1]} : order;
  assign order_position = grant ? order_count - 4'd1 : order_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_count <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        order[entry] <= (fill_start && order_position == 4'(entry)) ? fill_lane : order_shifted[entry];
      end
      if (fill_start && !grant) begin
        order_count <= order_count + 4'd1;
      end else if (grant && !fill_start) begin
        order_count <= order_count - 4'd1;
      end
    end
  end

  // Status holdoff per lane
  logic [3:0]      lane_busy;
  logic [3:0][4:0] holdoff;
  logic [3:0]      lane_quiet;
  logic [3:0]      drain_end;
  logic            drain_active;
  logic [1:0]      drain_lane;
  logic            drain_last;

  assign drain_last = west_last || east_last;

  for (genvar lane = 0; lane < 4; lane++) begin : g_holdoff
    logic begin_operation;
    logic end_operation;

    assign begin_operation = (fill_start && fill_lane == lane) || (grant && head_lane == lane);
    assign end_operation = (fill_end && fill_end_lane == lane) || drain_end[lane];
    assign drain_end[lane] = drain_active && drain_last && drain_lane == lane;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_busy[lane] <= 1'b0;
        lane_quiet[lane] <= 1'b1;
        holdoff[lane] <= '0;
      end else if (begin_operation) begin
        lane_busy[lane] <= 1'b1;
        lane_quiet[lane] <= 1'b0;
        holdoff[lane] <= HOLDOFF_CYCLES;
      end else if (end_operation) begin
        lane_busy[lane] <= 1'b0;
      end else if (!lane_busy[lane] && holdoff[lane] != 5'd0) begin
        holdoff[lane] <= holdoff[lane] - 5'd1;
        lane_quiet[lane] <= holdoff[lane] == 5'd1;
      end
    end
  end

  // Drain grant
  // The due flag and the fillable lanes are registered from the same cycle, so a fill and
  // a drain grant never meet on one lane. A due drain keeps fills away from its lane even
  // while the reorder SRAMs are full.
  logic       due_now;
  logic       due;
  logic       write_slot;
  logic [6:0] write_row;

  assign due_now = order_count != 4'd0 && lane_quiet[head_lane] && lane_done[head_lane];
  assign grant = due && lane_quiet[head_lane] && !drain_active && !slot_full[write_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
      lane_fillable <= '0;
    end else begin
      due <= due_now && !grant;
      for (int lane = 0; lane < 4; lane++) begin
        lane_fillable[lane] <= lane_free[lane] && lane_quiet[lane] && !((due_now || grant) && head_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_lane <= '0;
      west_ctl_valid <= 1'b0;
      west_ctl_hop <= '0;
      east_ctl_valid <= 1'b0;
      east_ctl_hop <= '0;
    end else begin
      if (grant) begin
        drain_active <= 1'b1;
        drain_lane <= head_lane;
      end else if (drain_last) begin
        drain_active <= 1'b0;
      end
      west_ctl_valid <= grant && !head_lane[1];
      east_ctl_valid <= grant && head_lane[1];
      west_ctl_hop <= {1'b0, !head_lane[0]};
      east_ctl_hop <= {1'b0, head_lane[0]};
    end
  end

  // Reorder slots
  logic          row_valid;
  logic [127:0]  row_data;
  logic [10:0]   row_status;

  assign row_valid = west_valid || east_valid;
  assign row_data = west_valid ? west_data : east_data;
  assign row_status = west_valid ? west_status : east_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      write_row <= '0;
      slot_full <= '0;
      slot_status <= '0;
    end else begin
      if (row_valid) begin
        write_row <= write_row + 7'd1;
      end
      if (drain_last) begin
        write_slot <= !write_slot;
        slot_full[write_slot] <= 1'b1;
        slot_status[write_slot] <= row_status;
      end
      if (slot_release) begin
        slot_full[slot_release_index] <= 1'b0;
      end
    end
  end

  // SRAM port: a drain row always wins over an egress read
  assign read_grant = read_request && !row_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_enable <= 1'b0;
      reorder_write <= 1'b0;
      reorder_read <= 1'b0;
      reorder_address <= '0;
    end else begin
      reorder_enable <= row_valid || read_request;
      reorder_write <= row_valid;
      reorder_read <= read_grant;
      reorder_address <= row_valid ? {write_slot, write_row} : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      reorder_write_data <= row_data;
    end
  end

endmodule
