// Constant tables and linear maps of the outer Reed-Solomon units
package gccd_rs_pkg;

  import gccd_gf_pkg::*;

  // alpha^n for n = 0 .. 254
  // The tables are built by stepping, because elaboration caps the work of a constant function.
  function automatic logic [254:0][7:0] alpha_powers();
    logic [254:0][7:0] powers;
    logic [7:0] value;
    value = 8'h01;
    for (int n = 0; n < 255; n++) begin
      powers[n] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLY[7:0] : 8'h00);
    end
    return powers;
  endfunction

  localparam logic [254:0][7:0] ALPHA = alpha_powers();

  // Squares of alpha^0 .. alpha^7
  function automatic logic [7:0][7:0] square_basis();
    logic [7:0][7:0] basis;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      basis[bit_index] = ALPHA[2 * bit_index];
    end
    return basis;
  endfunction

  localparam logic [7:0][7:0] SQUARE_BASIS = square_basis();

  // Squaring is linear over GF(2), so we build it from the basis and never as a multiplier
  function automatic logic [7:0] gf_square_linear(input logic [7:0] value);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        result = result ^ SQUARE_BASIS[bit_index];
      end
    end
    return result;
  endfunction

  // We invert in the tower field GF((2^4)^2), with z^4 + z + 1 below and y^2 + y + 8
  // above, which takes fewer gates than a 256-entry table. The basis change sends alpha^i
  // to beta^i, where beta = 0x21 is a root of the field polynomial in the tower.
  localparam logic [7:0][7:0] TO_TOWER = {8'h13, 8'h4f, 8'hc8, 8'h3d, 8'h2b, 8'h47, 8'h21, 8'h01};
  localparam logic [7:0][7:0] FROM_TOWER = {8'hb6, 8'hd2, 8'h03, 8'hcf, 8'h44, 8'h99, 8'h4e, 8'h01};
  localparam logic [3:0] TOWER_NU = 4'h8;

  function automatic logic [7:0] basis_change(input logic [7:0][7:0] columns, input logic [7:0] value);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        result = result ^ columns[bit_index];
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = 7'd0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ (7'(a) << bit_index);
      end
    end
    for (int bit_index = 6; bit_index >= 4; bit_index--) begin
      if (product[bit_index]) begin
        product = product ^ (7'(5'b10011) << (bit_index - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [15:0][3:0] gf16_inverse_table();
    logic [15:0][3:0] table_value;
    table_value = '0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (gf16_mul(4'(a), 4'(b)) == 4'h1) begin
          table_value[a] = 4'(b);
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [15:0][3:0] GF16_INVERSE = gf16_inverse_table();

  // Inverse in two halves, inv(0) = 0
  // The first half maps into the tower and forms the norm, the second inverts the norm in
  // GF(2^4) and maps back. A pipelined user registers the 12 bits between them.
  function automatic logic [11:0] inverse_front(input logic [7:0] value);
    logic [7:0] tower;
    logic [3:0] high;
    logic [3:0] low;
    tower = basis_change(TO_TOWER, value);
    high = tower[7:4];
    low = tower[3:0];
    return {gf16_mul(gf16_mul(high, high), TOWER_NU) ^ gf16_mul(high, low) ^ gf16_mul(low, low), tower};
  endfunction

  function automatic logic [7:0] inverse_back(input logic [11:0] front);
    logic [3:0] norm_inverse;
    logic [3:0] high;
    logic [3:0] low;
    norm_inverse = GF16_INVERSE[front[11:8]];
    high = front[7:4];
    low = front[3:0];
    return basis_change(FROM_TOWER, {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)});
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    return inverse_back(inverse_front(value));
  endfunction

endpackage
