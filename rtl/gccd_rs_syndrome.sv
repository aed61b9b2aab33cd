// Outer Reed-Solomon syndromes of a coset vector, built as the lines stream past.
// Line k adds its own syndrome at power m (S1, S1^2, S3, S1^4, S5, S3^2 for m = 1 to 6)
// weighted by alpha^(WEIGHT * (127 - k)), and we sum R_1 to R_2T by Horner's rule over the
// lines, one line or GROUP lines a step. A step's term is registered before it is added,
// and the syndromes are final two cycles after the cycle of the last step.
module gccd_rs_syndrome #(
  parameter int WEIGHT = 3,
  parameter int T = 3,
  parameter int GROUP = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  in_valid,
  input  logic                  in_group,
  input  logic [GROUP-1:0][7:0] in_s1,
  input  logic [GROUP-1:0][7:0] in_s3,
  input  logic [GROUP-1:0][7:0] in_s5,
  output logic [2*T-1:0][7:0]   syndromes
);

  import gccd_gf_pkg::*;
  import gccd_rs_pkg::*;

  localparam int SYNDROMES = 2 * T;

  // alpha^(WEIGHT * j) for j = 0 .. GROUP
  function automatic logic [GROUP:0][7:0] line_weights();
    logic [GROUP:0][7:0] weights;
    for (int j = 0; j <= GROUP; j++) begin
      weights[j] = ALPHA[(WEIGHT * j) % 255];
    end
    return weights;
  endfunction

  localparam logic [GROUP:0][7:0] WEIGHTS = line_weights();

  // Lines in the right-hand block when blocks of span lines at g and g + span are joined
  function automatic int right_lines(input int g, input int span);
    return (GROUP - g - span < span) ? GROUP - g - span : span;
  endfunction

  // Line syndrome at power m, from S1, S3 and S5
  function automatic logic [7:0] line_term(input int m, input logic [7:0] s1, input logic [7:0] s3,
                                           input logic [7:0] s5);
    logic [7:0] s1_squared;
    logic [7:0] s1_fourth;
    logic [7:0] s3_squared;
    logic [7:0] term;
    s1_squared = gf_square_linear(s1);
    s1_fourth = gf_square_linear(s1_squared);
    s3_squared = gf_square_linear(s3);
    case (m)
      1: term = s1;
      2: term = s1_squared;
      3: term = s3;
      4: term = s1_fourth;
      5: term = s5;
      default: term = s3_squared;
    endcase
    return term;
  endfunction

  logic [SYNDROMES-1:0][7:0] step_term_next;
  logic [SYNDROMES-1:0][7:0] step_term;
  logic                      step_valid;
  logic                      step_group;
  logic                      step_clear;
  logic [SYNDROMES-1:0][7:0] weighted;

  // Step terms
  // Neighbouring lines are joined by Horner's rule, then pairs of pairs, to keep the tree
  // shallow.
  always_comb begin
    logic [GROUP-1:0][7:0] part;
    for (int m = 1; m <= SYNDROMES; m++) begin
      for (int g = 0; g < GROUP; g++) begin
        part[g] = line_term(m, in_s1[g], in_s3[g], in_s5[g]);
      end
      for (int span = 1; span < GROUP; span = span * 2) begin
        for (int g = 0; g + span < GROUP; g = g + 2 * span) begin
          part[g] = gf_mul(part[g], WEIGHTS[right_lines(g, span)]) ^ part[g+span];
        end
      end
      if (in_group) begin
        step_term_next[m-1] = part[0];
      end else begin
        step_term_next[m-1] = line_term(m, in_s1[0], in_s3[0], in_s5[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    step_term <= step_term_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_group <= 1'b0;
      step_clear <= 1'b0;
    end else begin
      step_valid <= in_valid;
      step_group <= in_group;
      step_clear <= clear;
    end
  end

  // Horner step
  // A group step weights by alpha^(WEIGHT * (GROUP - 1)) first, so that both kinds of step
  // share the last constant multiplier. A clear in the same cycle as a step starts the
  // vector with that step.
  always_comb begin
    for (int m = 0; m < SYNDROMES; m++) begin
      if (step_group) begin
        weighted[m] = gf_mul(gf_mul(syndromes[m], WEIGHTS[GROUP-1]), WEIGHTS[1]);
      end else begin
        weighted[m] = gf_mul(syndromes[m], WEIGHTS[1]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndromes <= '0;
    end else if (step_clear || step_valid) begin
      for (int m = 0; m < SYNDROMES; m++) begin
        if (step_clear && step_valid) begin
          syndromes[m] <= step_term[m];
        end else if (step_clear) begin
          syndromes[m] <= 8'h00;
        end else begin
          syndromes[m] <= weighted[m] ^ step_term[m];
        end
      end
    end
  end

endmodule
