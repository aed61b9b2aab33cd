// Edge registers of a lane, at both ends of every bus
module gccd_lane_ports (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         near_fill_valid,
  input  logic         near_fill_first,
  input  logic [1:0]   near_fill_hop,
  input  logic [127:0] near_fill_data,
  output logic         far_fill_valid,
  output logic         far_fill_first,
  output logic [1:0]   far_fill_hop,
  output logic [127:0] far_fill_data,

  input  logic         far_drain_valid,
  input  logic         far_drain_last,
  input  logic [127:0] far_drain_data,
  input  logic [10:0]  far_drain_status,
  output logic         near_drain_valid,
  output logic         near_drain_last,
  output logic [127:0] near_drain_data,
  output logic [10:0]  near_drain_status,

  input  logic         near_ctl_valid,
  input  logic [1:0]   near_ctl_hop,
  output logic         far_ctl_valid,
  output logic [1:0]   far_ctl_hop,

  input  logic [3:0]   far_stat_free,
  input  logic [3:0]   far_stat_done,
  output logic [3:0]   near_stat_free,
  output logic [3:0]   near_stat_done,

  output logic         fill_valid,
  output logic         fill_first,
  output logic [127:0] fill_data,
  output logic         grant,
  input  logic         own_drain_valid,
  input  logic         own_drain_last,
  input  logic [127:0] own_drain_data,
  input  logic [10:0]  own_drain_status,
  input  logic         own_free,
  input  logic         own_done
);

  logic         fill_in_valid;
  logic [1:0]   fill_in_hop;
  logic         ctl_in_valid;
  logic [1:0]   ctl_in_hop;
  logic         drain_in_valid;
  logic         drain_in_last;
  logic [127:0] drain_in_data;
  logic [10:0]  drain_in_status;
  logic [2:0]   stat_in_free;
  logic [2:0]   stat_in_done;

  // Inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
      ctl_in_valid <= 1'b0;
      drain_in_valid <= 1'b0;
      drain_in_last <= 1'b0;
      stat_in_free <= 3'd0;
      stat_in_done <= 3'd0;
    end else begin
      fill_in_valid <= near_fill_valid;
      ctl_in_valid <= near_ctl_valid;
      drain_in_valid <= far_drain_valid;
      drain_in_last <= far_drain_last;
      stat_in_free <= far_stat_free[2:0];
      stat_in_done <= far_stat_done[2:0];
    end
  end

  always_ff @(posedge clk) begin
    fill_first <= near_fill_first;
    fill_in_hop <= near_fill_hop;
    fill_data <= near_fill_data;
    ctl_in_hop <= near_ctl_hop;
    drain_in_data <= far_drain_data;
    drain_in_status <= far_drain_status;
  end

  // Traffic for this lane
  assign fill_valid = fill_in_valid && fill_in_hop == 2'd0;
  assign grant = ctl_in_valid && ctl_in_hop == 2'd0;

  // Outputs. The top never drains two lanes at once, so the drain merge needs no arbiter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_fill_valid <= 1'b0;
      far_fill_first <= 1'b0;
      far_fill_hop <= 2'd0;
      far_ctl_valid <= 1'b0;
      near_drain_valid <= 1'b0;
      near_drain_last <= 1'b0;
      near_stat_free <= 4'd0;
      near_stat_done <= 4'd0;
    end else begin
      far_fill_valid <= fill_in_valid && fill_in_hop != 2'd0;
      far_fill_first <= fill_first;
      far_fill_hop <= fill_in_hop - 2'd1;
      far_ctl_valid <= ctl_in_valid && ctl_in_hop != 2'd0;
      near_drain_valid <= drain_in_valid || own_drain_valid;
      near_drain_last <= drain_in_valid ? drain_in_last : own_drain_valid && own_drain_last;
      near_stat_free <= {stat_in_free, own_free};
      near_stat_done <= {stat_in_done, own_done};
    end
  end

  always_ff @(posedge clk) begin
    far_fill_data <= fill_data;
    far_ctl_hop <= ctl_in_hop - 2'd1;
    near_drain_data <= drain_in_valid ? drain_in_data : own_drain_data;
    near_drain_status <= drain_in_valid ? drain_in_status : own_drain_status;
  end

endmodule
