// Lane mutant 100 against the design, at the ports of u_delta_syndromes3
module miter_lane100 (
  input  logic           clk,
  output logic           bad,
  input  logic           rst_n_port,
  input  logic           clear,
  input  logic           in_valid,
  input  logic           in_group,
  input  logic [7:0]     in_s1,
  input  logic [7:0]     in_s3,
  input  logic [7:0]     in_s5
);
  logic rst_n;
  logic [5:0][7:0] syndromes_a;
  logic [5:0][7:0] syndromes_b;

  gccd_rs_syndrome #(.WEIGHT(3), .T(3), .GROUP(1)) design_copy (
    .clk(clk), .rst_n(rst_n), .clear(clear), .in_valid(in_valid), .in_group(in_group),
    .in_s1(in_s1), .in_s3(in_s3), .in_s5(in_s5), .syndromes(syndromes_a));
  gccd_rs_syndrome_mutant #(.MUTANT(1'b1), .WEIGHT(3), .T(3), .GROUP(1)) mutant_copy (
    .clk(clk), .rst_n(rst_n), .clear(clear), .in_valid(in_valid), .in_group(in_group),
    .in_s1(in_s1), .in_s3(in_s3), .in_s5(in_s5), .syndromes(syndromes_b));


  // Both copies are reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = rst_n_port && started;
  assign bad = started && syndromes_a != syndromes_b;
endmodule
