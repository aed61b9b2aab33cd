// Root search of the RS error locator, WIDTH line indices a cycle in ascending order
module gccd_rs_chien #(
  parameter int T = 3,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             load,
  input  logic [T:1][7:0]  coefficients,
  input  logic [7:0]       constant_term,
  output logic [WIDTH-1:0] roots
);

  import gccd_gf_pkg::*;
  import gccd_rs_pkg::*;

  // Line index k sits at RS position 127 - k, so it is a root where
  // Lambda(alpha^(k + 128)) = 0. Group g covers k = WIDTH * g + j.
  function automatic logic [T:1][WIDTH-1:0][7:0] position_factors();
    logic [T:1][WIDTH-1:0][7:0] factors;
    for (int i = 1; i <= T; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        factors[i][j] = ALPHA[(i * (j + 128)) % 255];
      end
    end
    return factors;
  endfunction

  function automatic logic [T:1][7:0] group_factors();
    logic [T:1][7:0] factors;
    for (int i = 1; i <= T; i++) begin
      factors[i] = ALPHA[(i * WIDTH) % 255];
    end
    return factors;
  endfunction

  localparam logic [T:1][WIDTH-1:0][7:0] POSITION_FACTORS = position_factors();
  localparam logic [T:1][7:0] GROUP_FACTORS = group_factors();

  // Lambda_i * alpha^(i * WIDTH * g) in group g
  logic [T:1][7:0]       term;
  logic [WIDTH-1:0]      found;
  logic [WIDTH-1:0][7:0] value;

  // Evaluate the group
  // The locator's constant term is not 1 after the inversionless key equation, so it
  // enters the sum like the other terms.
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      value[j] = constant_term;
      for (int i = 1; i <= T; i++) begin
        value[j] = value[j] ^ gf_mul(term[i], POSITION_FACTORS[i][j]);
      end
      found[j] = value[j] == 8'h00;
    end
  end

  // The terms step on every cycle that does not load them, since the search follows
  // the last load at once.
  always_ff @(posedge clk) begin
    if (load) begin
      term <= coefficients;
    end else begin
      for (int i = 1; i <= T; i++) begin
        term[i] <= gf_mul(term[i], GROUP_FACTORS[i]);
      end
    end
    roots <= found;
  end

endmodule
