// GF(2^8) arithmetic, field polynomial x^8 + x^4 + x^3 + x^2 + 1
package gccd_gf_pkg;

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

  // alpha^n for any n >= 0
  function automatic logic [7:0] gf_alpha_pow(input int n);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < (n % 255); step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // a^n by square and multiply
  function automatic logic [7:0] gf_pow(input logic [7:0] a, input int n);
    logic [7:0] result;
    logic [7:0] base;
    int exponent;
    result = 8'h01;
    base = a;
    exponent = n;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (exponent[bit_index]) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  // a^254, so inv(0) = 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return gf_pow(a, 254);
  endfunction

  // Discrete log of a nonzero element, 0 for zero
  function automatic logic [7:0] gf_log(input logic [7:0] a);
    logic [7:0] value;
    logic [7:0] result;
    value = 8'h01;
    result = 8'h00;
    for (int exponent = 0; exponent < 255; exponent++) begin
      if (value == a) begin
        result = exponent[7:0];
      end
      value = gf_mul(value, 8'h02);
    end
    return result;
  endfunction

endpackage
