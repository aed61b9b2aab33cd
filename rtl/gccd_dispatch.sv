// Staged codewords out to the lanes.
// The oldest staged codeword goes to a lane that collection reports as free, chosen in
// turn, as a burst of 128 row reads on consecutive cycles. Each row passes the capture
// register at the SRAM pins and then the fill register of the west or east side, which
// drives the bus to lane 1 or lane 2. Rows after the last one written are sent as zeros.
module gccd_dispatch (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        slot_full,
  input  logic [1:0][6:0]   slot_last_row,
  output logic              slot_release,
  output logic              slot_release_index,
  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic [127:0]      stage_read_data,

  input  logic [3:0]        lane_fillable,
  output logic              fill_start,
  output logic [1:0]        fill_lane,
  output logic              fill_end,
  output logic [1:0]        fill_end_lane,

  output logic              west_fill_valid,
  output logic              west_fill_first,
  output logic [1:0]        west_fill_hop,
  output logic [127:0]      west_fill_data,
  output logic              east_fill_valid,
  output logic              east_fill_first,
  output logic [1:0]        east_fill_hop,
  output logic [127:0]      east_fill_data
);

  logic       burst_active;
  logic       burst_slot;
  logic [6:0] burst_row;
  logic [1:0] burst_lane;
  logic [6:0] burst_last_row;
  logic [1:0] next_lane;

  // Lane choice, in turn from next_lane
  logic [7:0] rotated;
  logic [1:0] offset;
  logic       any_lane;

  assign rotated = {lane_fillable, lane_fillable} >> next_lane;
  assign any_lane = |lane_fillable;

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign fill_start = !burst_active && slot_full[burst_slot] && any_lane;
  assign fill_lane = next_lane + offset;

  // Read burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_slot <= 1'b0;
      burst_row <= '0;
      burst_lane <= '0;
      burst_last_row <= '0;
      next_lane <= '0;
    end else if (fill_start) begin
      burst_active <= 1'b1;
      burst_row <= '0;
      burst_lane <= fill_lane;
      burst_last_row <= slot_last_row[burst_slot];
      next_lane <= fill_lane + 2'd1;
    end else if (burst_active) begin
      burst_row <= burst_row + 7'd1;
      if (burst_row == 7'd127) begin
        burst_active <= 1'b0;
        burst_slot <= !burst_slot;
      end
    end
  end

  assign read_request = burst_active;
  assign read_address = {burst_slot, burst_row};
  assign slot_release = burst_active && burst_row == 7'd127;
  assign slot_release_index = burst_slot;

  // Row pipeline: SRAM port, SRAM read, capture, side register
  logic [2:0]       row_valid;
  logic [2:0]       row_first;
  logic [2:0]       row_end;
  logic [1:0]       row_zero;
  logic [2:0][1:0]  row_lane;
  logic [127:0]     capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= '0;
      row_first <= '0;
      row_end <= '0;
      row_zero <= '0;
      row_lane <= '0;
    end else begin
      row_valid <= {row_valid[1:0], burst_active};
      row_first <= {row_first[1:0], burst_row == 7'd0};
      row_end <= {row_end[1:0], burst_row == 7'd127};
      row_zero <= {row_zero[0], burst_row > burst_last_row};
      row_lane <= {row_lane[1:0], burst_lane};
    end
  end

  // Capture straight at the SRAM outputs
  always_ff @(posedge clk) begin
    capture <= stage_read_data;
  end

  // Side registers
  // Lanes 0 and 1 are on the west bus and lanes 1 and 2 sit at hop 0. The keep flags are
  // set a cycle ahead, so the bus data is a plain AND of the capture and reads zero
  // whenever the side has no row.
  logic       west_keep;
  logic       east_keep;
  logic [1:0] hop;

  assign hop = {1'b0, row_lane[2][1] ~^ row_lane[2][0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_keep <= 1'b0;
      east_keep <= 1'b0;
      west_fill_valid <= 1'b0;
      west_fill_first <= 1'b0;
      west_fill_hop <= '0;
      east_fill_valid <= 1'b0;
      east_fill_first <= 1'b0;
      east_fill_hop <= '0;
      fill_end <= 1'b0;
      fill_end_lane <= '0;
    end else begin
      west_keep <= row_valid[1] && !row_lane[1][1] && !row_zero[1];
      east_keep <= row_valid[1] && row_lane[1][1] && !row_zero[1];
      west_fill_valid <= row_valid[2] && !row_lane[2][1];
      west_fill_first <= row_valid[2] && !row_lane[2][1] && row_first[2];
      west_fill_hop <= hop;
      east_fill_valid <= row_valid[2] && row_lane[2][1];
      east_fill_first <= row_valid[2] && row_lane[2][1] && row_first[2];
      east_fill_hop <= hop;
      fill_end <= row_valid[2] && row_end[2];
      fill_end_lane <= row_lane[2];
    end
  end

  always_ff @(posedge clk) begin
    west_fill_data <= capture & {128{west_keep}};
    east_fill_data <= capture & {128{east_keep}};
  end

endmodule
