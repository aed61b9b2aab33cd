// Line index of an error locator in the tower basis
module gccd_bch_index_table (
  input  logic [7:0] locator,
  output logic       in_range,
  output logic [6:0] index
);

  import gccd_bch_field_pkg::*;

  // Locators alpha^p for p = 0..127 give index 127 - p, all others (and 0) give 0
  function automatic logic [255:0][7:0] build_table();
    logic [255:0][7:0] table_value;
    logic [7:0] power;
    table_value = '0;
    power = 8'h01;
    for (int position = 0; position < 128; position++) begin
      table_value[power] = {1'b1, 7'(127 - position)};
      power = tower_multiply(power, TOWER_ALPHA);
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] INDEX_TABLE = build_table();

  assign {in_range, index} = INDEX_TABLE[locator];

endmodule
