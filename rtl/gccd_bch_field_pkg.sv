// Composite-field arithmetic for the BCH decoder back end
package gccd_bch_field_pkg;

  // We build GF(256) as GF(16)[y] / (y^2 + y + 8) over GF(16) = GF(2)[x] / (x^4 + x + 1),
  // because its multiplier and inverter are smaller than those of the 0x11D basis. Values
  // cross over through to_tower and from_tower. Linear maps are held as one column per input
  // bit, and the tables are built from these functions at elaboration.
  localparam logic [4:0] SUBFIELD_POLY = 5'b10011;
  localparam logic [3:0] TOWER_CONSTANT = 4'h8;

  typedef logic [7:0][7:0] columns_t;

  // GF(16)
  function automatic logic [3:0] subfield_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = 7'h00;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ (7'(a) << bit_index);
      end
    end
    for (int bit_index = 6; bit_index >= 4; bit_index--) begin
      if (product[bit_index]) begin
        product = product ^ (7'(SUBFIELD_POLY) << (bit_index - 4));
      end
    end
    return product[3:0];
  endfunction

  // Times the constant term of the tower polynomial
  function automatic logic [3:0] subfield_scale(input logic [3:0] a);
    return subfield_multiply(a, TOWER_CONSTANT);
  endfunction

  function automatic logic [3:0] subfield_inverse(input logic [3:0] a);
    logic [3:0] result;
    result = 4'h0;
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (subfield_multiply(a, 4'(candidate)) == 4'h1) begin
        result = 4'(candidate);
      end
    end
    return result;
  endfunction

  // GF(256), Karatsuba over GF(16)
  function automatic logic [7:0] tower_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] middle;
    high = subfield_multiply(a[7:4], b[7:4]);
    low = subfield_multiply(a[3:0], b[3:0]);
    middle = subfield_multiply(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);
    return {middle ^ low, low ^ subfield_scale(high)};
  endfunction

  function automatic logic [3:0] subfield_power(input logic [3:0] a, input int exponent);
    logic [3:0] result;
    result = 4'h1;
    for (int step = 0; step < exponent; step++) begin
      result = subfield_multiply(result, a);
    end
    return result;
  endfunction

  // Norm a^17 = a a^16 into GF(16), where a^16 is the conjugate {high, high + low}
  function automatic logic [3:0] tower_norm(input logic [7:0] a);
    return subfield_scale(subfield_multiply(a[7:4], a[7:4]))
         ^ subfield_multiply(a[7:4], a[3:0])
         ^ subfield_multiply(a[3:0], a[3:0]);
  endfunction

  function automatic logic [7:0] tower_conjugate(input logic [7:0] a);
    return {a[7:4], a[7:4] ^ a[3:0]};
  endfunction

  // GF(256) element times a GF(16) element
  function automatic logic [7:0] tower_scale(input logic [7:0] a, input logic [3:0] scalar);
    return {subfield_multiply(a[7:4], scalar), subfield_multiply(a[3:0], scalar)};
  endfunction

  // Inverse a^16 / a^17, inverse of 0 is 0
  function automatic logic [7:0] tower_inverse(input logic [7:0] a);
    return tower_scale(tower_conjugate(a), subfield_inverse(tower_norm(a)));
  endfunction

  function automatic logic [7:0] tower_power(input logic [7:0] a, input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      result = tower_multiply(result, a);
    end
    return result;
  endfunction

  // Linear maps
  function automatic logic [7:0] apply_columns(input logic [7:0] a, input columns_t columns);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (a[bit_index]) begin
        result = result ^ columns[bit_index];
      end
    end
    return result;
  endfunction

  // Image of alpha, the smallest root of 0x11D in the tower
  function automatic logic [7:0] find_alpha();
    logic [7:0] result;
    result = 8'h00;
    for (int candidate = 255; candidate >= 2; candidate--) begin
      if ((tower_power(8'(candidate), 8) ^ tower_power(8'(candidate), 4) ^ tower_power(8'(candidate), 3)
           ^ tower_power(8'(candidate), 2) ^ 8'h01) == 8'h00) begin
        result = 8'(candidate);
      end
    end
    return result;
  endfunction

  localparam logic [7:0] TOWER_ALPHA = find_alpha();

  function automatic columns_t build_to_tower();
    columns_t columns;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      columns[bit_index] = tower_power(TOWER_ALPHA, bit_index);
    end
    return columns;
  endfunction

  localparam columns_t TO_TOWER = build_to_tower();

  function automatic logic [7:0] to_tower(input logic [7:0] a);
    return apply_columns(a, TO_TOWER);
  endfunction

  function automatic columns_t build_from_tower();
    columns_t columns;
    columns = '0;
    for (int value = 0; value < 256; value++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (to_tower(8'(value)) == (8'h01 << bit_index)) begin
          columns[bit_index] = 8'(value);
        end
      end
    end
    return columns;
  endfunction

  localparam columns_t FROM_TOWER = build_from_tower();

  function automatic logic [7:0] from_tower(input logic [7:0] a);
    return apply_columns(a, FROM_TOWER);
  endfunction

  function automatic columns_t build_square();
    columns_t columns;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      columns[bit_index] = tower_multiply(8'h01 << bit_index, 8'h01 << bit_index);
    end
    return columns;
  endfunction

  localparam columns_t SQUARE = build_square();

  function automatic logic [7:0] tower_square(input logic [7:0] a);
    return apply_columns(a, SQUARE);
  endfunction

  function automatic columns_t build_frobenius(input int squarings);
    columns_t columns;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      columns[bit_index] = 8'h01 << bit_index;
      for (int step = 0; step < squarings; step++) begin
        columns[bit_index] = tower_square(columns[bit_index]);
      end
    end
    return columns;
  endfunction

  localparam columns_t FOURTH_POWER = build_frobenius(2);
  localparam columns_t EIGHTH_POWER = build_frobenius(3);

  function automatic logic [7:0] tower_fourth_power(input logic [7:0] a);
    return apply_columns(a, FOURTH_POWER);
  endfunction

  function automatic logic [7:0] tower_eighth_power(input logic [7:0] a);
    return apply_columns(a, EIGHTH_POWER);
  endfunction

  function automatic columns_t build_square_root();
    columns_t columns;
    columns = '0;
    for (int value = 0; value < 256; value++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (tower_square(8'(value)) == (8'h01 << bit_index)) begin
          columns[bit_index] = 8'(value);
        end
      end
    end
    return columns;
  endfunction

  localparam columns_t SQUARE_ROOT = build_square_root();

  function automatic logic [7:0] tower_square_root(input logic [7:0] a);
    return apply_columns(a, SQUARE_ROOT);
  endfunction

  // Absolute trace, 0 or 1
  function automatic logic [7:0] build_trace_mask();
    logic [7:0] mask;
    logic [7:0] sum;
    logic [7:0] term;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      term = 8'h01 << bit_index;
      sum = 8'h00;
      for (int step = 0; step < 8; step++) begin
        sum = sum ^ term;
        term = tower_square(term);
      end
      mask[bit_index] = sum[0];
    end
    return mask;
  endfunction

  localparam logic [7:0] TRACE_MASK = build_trace_mask();

  function automatic logic tower_trace(input logic [7:0] a);
    return ^(a & TRACE_MASK);
  endfunction

  // Root y of y^2 + y = c for c of trace 0, linear in c. We take the root with bit 0 clear.
  // A column whose unit vector has trace 1 is solved for that vector plus a fixed trace-1
  // vector, and these offsets cancel in pairs for every c of trace 0.
  function automatic columns_t build_half_solve();
    columns_t columns;
    logic [7:0] offset;
    logic [7:0] target;
    offset = 8'h00;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (TRACE_MASK[bit_index]) begin
        offset = 8'h01 << bit_index;
      end
    end
    columns = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      target = 8'h01 << bit_index;
      if (TRACE_MASK[bit_index]) begin
        target = target ^ offset;
      end
      for (int value = 0; value < 256; value += 2) begin
        if ((tower_square(8'(value)) ^ 8'(value)) == target) begin
          columns[bit_index] = 8'(value);
        end
      end
    end
    return columns;
  endfunction

  localparam columns_t HALF_SOLVE = build_half_solve();

  function automatic logic [7:0] quadratic_root(input logic [7:0] c);
    return apply_columns(c, HALF_SOLVE);
  endfunction

endpackage
