// Cube root in the tower basis, with a flag for cubes
module gccd_bch_cube_root (
  input  logic [7:0] value,
  output logic       is_cube,
  output logic [7:0] root
);

  import gccd_bch_field_pkg::*;

  // Every nonzero cube has three roots and the table keeps the smallest; 0 is no cube here
  function automatic logic [255:0][8:0] build_table();
    logic [255:0][8:0] table_value;
    table_value = '0;
    for (int candidate = 255; candidate >= 1; candidate--) begin
      table_value[tower_multiply(tower_square(8'(candidate)), 8'(candidate))] = {1'b1, 8'(candidate)};
    end
    return table_value;
  endfunction

  localparam logic [255:0][8:0] ROOT_TABLE = build_table();

  assign {is_cube, root} = ROOT_TABLE[value];

endmodule
