// Top mutant 20 at the ports of u_delta_syndromes5. Alone, clear and a step can meet and
// the two copies differ. With LANE_INPUTS a step is taken only without a clear, as the lane
// gives them.
module miter_top20 (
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
  logic step_in;
  logic [3:0][7:0] syndromes_a;
  logic [3:0][7:0] syndromes_b;

  gccd_rs_syndrome #(.WEIGHT(5), .T(2), .GROUP(1)) design_copy (
    .clk(clk), .rst_n(rst_n), .clear(clear), .in_valid(step_in), .in_group(in_group),
    .in_s1(in_s1), .in_s3(in_s3), .in_s5(in_s5), .syndromes(syndromes_a));
  gccd_rs_syndrome_mutant #(.MUTANT(1'b1), .WEIGHT(5), .T(2), .GROUP(1)) mutant_copy (
    .clk(clk), .rst_n(rst_n), .clear(clear), .in_valid(step_in), .in_group(in_group),
    .in_s1(in_s1), .in_s3(in_s3), .in_s5(in_s5), .syndromes(syndromes_b));


`ifdef LANE_INPUTS
  assign step_in = in_valid && !clear;
`else
  assign step_in = in_valid;
`endif

  // Both copies are reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst_n = rst_n_port && started;
  assign bad = started && syndromes_a != syndromes_b;
endmodule
