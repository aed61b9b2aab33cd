// Lane mutant 18 against the design, at the ports of the BCH back end. An index at or above
// out_count is left out, because the lane keeps indices only in list entries below the count.
module miter_lane18 (
  input  logic       clk,
  output logic       bad,
  input  logic       rst_n_port,
  input  logic       in_valid,
  input  logic [1:0] in_level,
  input  logic [7:0] in_s1,
  input  logic [7:0] in_s3,
  input  logic [7:0] in_s5,
  input  logic [6:0] in_tag
);
  logic rst_n;
  logic valid_a, fail_a, valid_b, fail_b;
  logic [6:0] tag_a, tag_b;
  logic [1:0] count_a, count_b;
  logic [2:0][6:0] index_a, index_b;
  logic [7:0] d1_a, d3_a, d5_a, d1_b, d3_b, d5_b;

  gccd_bch_decoder #(.TAG_WIDTH(7)) design_copy (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_level(in_level), .in_s1(in_s1), .in_s3(in_s3),
    .in_s5(in_s5), .in_tag(in_tag), .out_valid(valid_a), .out_tag(tag_a), .out_fail(fail_a),
    .out_count(count_a), .out_index(index_a), .out_delta1(d1_a), .out_delta3(d3_a), .out_delta5(d5_a));
  gccd_bch_decoder_mutant #(.TAG_WIDTH(7)) mutant_copy (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_level(in_level), .in_s1(in_s1), .in_s3(in_s3),
    .in_s5(in_s5), .in_tag(in_tag), .out_valid(valid_b), .out_tag(tag_b), .out_fail(fail_b),
    .out_count(count_b), .out_index(index_b), .out_delta1(d1_b), .out_delta3(d3_b), .out_delta5(d5_b));


  // Both copies are reset in the first cycle
  logic started = 1'b0;
  logic [2:0] index_differs;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = rst_n_port && started;
  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      index_differs[entry] = entry < count_a && index_a[entry] != index_b[entry];
    end
  end
  assign bad = started && ({valid_a, tag_a, fail_a, count_a, d1_a, d3_a, d5_a} != {valid_b, tag_b, fail_b, count_b, d1_b, d3_b, d5_b}
                           || |index_differs);
endmodule
