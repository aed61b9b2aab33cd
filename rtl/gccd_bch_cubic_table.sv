// Two of the three roots of u^3 + u + c, indexed by z = 1 / c^2
module gccd_bch_cubic_table (
  input  logic [7:0] z,
  output logic       three_roots,
  output logic [7:0] root0,
  output logic [7:0] root1
);

  import gccd_bch_field_pkg::*;

  // The third root is root0 + root1. Entries without three distinct roots are all zero.
  function automatic logic [255:0][16:0] build_table();
    logic [255:0][16:0] table_value;
    logic [255:0][1:0] found;
    logic [7:0] c;
    logic [7:0] index;
    table_value = '0;
    found = '0;
    for (int u = 0; u < 256; u++) begin
      c = tower_multiply(tower_square(8'(u)), 8'(u)) ^ 8'(u);
      if (c != 8'h00) begin
        index = tower_inverse(tower_square(c));
        if (found[index] == 2'd0) begin
          table_value[index][7:0] = 8'(u);
        end else if (found[index] == 2'd1) begin
          table_value[index][15:8] = 8'(u);
        end else begin
          table_value[index][16] = 1'b1;
        end
        found[index] = found[index] + 2'd1;
      end
    end
    for (int entry = 0; entry < 256; entry++) begin
      if (!table_value[entry][16]) begin
        table_value[entry] = '0;
      end
    end
    return table_value;
  endfunction

  localparam logic [255:0][16:0] CUBIC_TABLE = build_table();

  assign {three_roots, root1, root0} = CUBIC_TABLE[z];

endmodule
