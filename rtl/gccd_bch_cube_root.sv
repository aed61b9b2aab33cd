// Cube root of d in the tower basis from its norm N = d^17 and its fifth power
module gccd_bch_cube_root (
  input  logic [3:0] norm,
  input  logic [7:0] fifth,
  output logic       is_cube,
  output logic [7:0] root
);

  import gccd_bch_field_pkg::*;

  // The nonzero cubes are the elements of order dividing 85, so d is one exactly when N^5 = 1.
  // Their cube root of the same order is d^57 = N d^40, since 3 * 57 = 1 mod 85.
  assign is_cube = subfield_power(norm, 5) == 4'h1;
  assign root = tower_scale(tower_eighth_power(fifth), norm);

endmodule
