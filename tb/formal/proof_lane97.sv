// Lane mutant 97: a line decode finds at most as many errors as its level, so C1 and C2
// write no third entry into a column list. The level goes through as the tag.
module proof_lane97 (
  input  logic       clk,
  input  logic       rst_n_port,
  input  logic       in_valid,
  input  logic [1:0] in_level,
  input  logic [7:0] in_s1,
  input  logic [7:0] in_s3,
  input  logic [7:0] in_s5
);
  logic       rst_n;
  logic       out_valid;
  logic [1:0] out_level;
  logic [1:0] out_count;

  gccd_bch_decoder #(.TAG_WIDTH(2)) u_decoder (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_level(in_level), .in_s1(in_s1),
    .in_s3(in_s3), .in_s5(in_s5), .in_tag(in_level), .out_valid(out_valid), .out_tag(out_level),
    .out_fail(), .out_count(out_count), .out_index(), .out_delta1(), .out_delta3(),
    .out_delta5());

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = rst_n_port && started;

  // Level 0 decodes as level 1
  always_comb begin
`ifdef LEVEL_BELOW
    if (started && out_valid) shadow_count: assert (out_count < out_level || out_level == 2'd0);
`else
    if (started && out_valid) shadow_count: assert (out_count <= out_level || out_count == 2'd1);
`endif
  end
endmodule
