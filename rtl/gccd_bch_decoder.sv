// BCH decoder back end. It takes one set of effective syndromes a cycle at level t = 1, 2 or 3
// and gives the error line indices and their syndrome sums six cycles later.
// With X = S1 + w every locator becomes w^3 + p w + dt = 0, which we solve with a linear
// quadratic solver (degree 2 or less), a cube-root table (p = 0) or a table of u^3 + u + c,
// and a root X = 0 stands for a term that a lower degree lacks.
// The datapath runs in the composite field of gccd_bch_field_pkg.
module gccd_bch_decoder #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [1:0]           in_level,
  input  logic [7:0]           in_s1,
  input  logic [7:0]           in_s3,
  input  logic [7:0]           in_s5,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_fail,
  output logic [1:0]           out_count,
  output logic [2:0][6:0]      out_index,
  output logic [7:0]           out_delta1,
  output logic [7:0]           out_delta3,
  output logic [7:0]           out_delta5
);

  import gccd_bch_field_pkg::*;

  localparam logic [7:0] CUBE_UNITY = tower_power(TOWER_ALPHA, 85);

  // Pipeline valid
  logic [5:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid};
      out_valid <= stage_valid[5];
    end
  end

  // Stage 1: dt = S1^3 + S3 and e = S1^5 + S5
  // The inputs meet a multiplier before the first register, so they should come from registers.
  // We force dt = 0 at level 1, and a level of 0 decodes as level 1.
  logic [7:0] s1_tower;
  logic [7:0] s3_tower;
  logic [7:0] s5_tower;
  logic [7:0] s1_cube;
  logic [7:0] s1_fifth;
  logic       level_one;
  logic       level_three;

  assign s1_tower = to_tower(in_s1);
  assign s3_tower = to_tower(in_s3);
  assign s5_tower = to_tower(in_s5);
  assign s1_cube = tower_multiply(tower_square(s1_tower), s1_tower);
  assign s1_fifth = tower_multiply(tower_square(tower_square(s1_tower)), s1_tower);
  assign level_one = (in_level != 2'd2) && (in_level != 2'd3);
  assign level_three = in_level == 2'd3;

  logic                 stage1_level2;
  logic                 stage1_level3;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [7:0]           stage1_s1;
  logic [7:0]           stage1_s1_cube;
  logic [7:0]           stage1_dt;
  logic [7:0]           stage1_e;
  logic [7:0]           stage1_delta5;

  always_ff @(posedge clk) begin
    stage1_level2 <= in_level == 2'd2;
    stage1_level3 <= level_three;
    stage1_tag <= in_tag;
    stage1_s1 <= s1_tower;
    stage1_s1_cube <= s1_cube;
    stage1_dt <= level_one ? 8'h00 : s1_cube ^ s3_tower;
    stage1_e <= s1_fifth ^ s5_tower;
    stage1_delta5 <= level_three ? s5_tower : s1_fifth;
  end

  // Stage 2: inverse and cube root
  logic [7:0] inverse;
  logic       dt_zero;
  logic       e_zero;
  logic       early_fail;

  assign inverse = tower_inverse(stage1_level2 ? stage1_s1_cube : stage1_dt);
  assign dt_zero = stage1_dt == 8'h00;
  assign e_zero = stage1_e == 8'h00;

  logic       table_mode;
  logic       cube_mode;
  logic       is_cube;
  logic [7:0] cube_root;

  assign table_mode = stage1_level3 && !dt_zero && !e_zero;
  assign cube_mode = stage1_level3 && !dt_zero && e_zero;

  gccd_bch_cube_root u_cube_root (
    .value   (stage1_dt),
    .is_cube (is_cube),
    .root    (cube_root)
  );

  // Level 2 with S1 = 0 and S3 != 0, level 3 with dt = 0 and S5 != S1^5
  assign early_fail = (stage1_level2 && stage1_s1 == 8'h00 && !dt_zero)
                    || (stage1_level3 && dt_zero && !e_zero);

  // The numerator is e for the cubic table and dt elsewhere
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [7:0]           stage2_s1;
  logic [7:0]           stage2_s3;
  logic [7:0]           stage2_numerator;
  logic [7:0]           stage2_cube_root;
  logic                 stage2_is_cube;
  logic [7:0]           stage2_inverse;
  logic [7:0]           stage2_delta5;
  logic                 stage2_fail;
  logic                 stage2_quadratic;
  logic                 stage2_cube;

  always_ff @(posedge clk) begin
    stage2_tag <= stage1_tag;
    stage2_s1 <= stage1_s1;
    stage2_s3 <= stage1_s1_cube ^ stage1_dt;
    stage2_numerator <= table_mode ? stage1_e : stage1_dt;
    stage2_cube_root <= cube_root;
    stage2_is_cube <= is_cube;
    stage2_inverse <= inverse;
    stage2_delta5 <= stage1_delta5;
    stage2_fail <= early_fail;
    stage2_quadratic <= !stage1_level3 || dt_zero;
    stage2_cube <= cube_mode;
  end

  // Stage 3: quotient and product
  // The quotient is c = dt / S1^3 for the quadratic and p = e / dt for the cubic. The product is
  // z = p^3 / dt^2 = v^2 p for the cubic table, with v = e / dt^2, and otherwise
  // delta5 = S1^5 (1 + c + c^2), which also gives S5 at level 3 with dt = 0.
  logic [7:0] quotient;
  logic [7:0] v;
  logic [7:0] product;
  logic [7:0] scale;
  logic       root_fail;

  assign quotient = tower_multiply(stage2_numerator, stage2_inverse);
  assign v = tower_multiply(stage2_numerator, tower_square(stage2_inverse));

  assign product = tower_multiply(
    stage2_quadratic ? stage2_delta5 : tower_square(v),
    stage2_quadratic ? 8'h01 ^ quotient ^ tower_square(quotient) : quotient);

  always_comb begin
    if (stage2_quadratic) begin
      scale = stage2_s1;
      root_fail = tower_trace(quotient);
    end else if (stage2_cube) begin
      scale = stage2_cube_root;
      root_fail = !stage2_is_cube;
    end else begin
      scale = tower_square_root(quotient);
      root_fail = 1'b0;
    end
  end

  logic [TAG_WIDTH-1:0] stage3_tag;
  logic [7:0]           stage3_s1;
  logic [7:0]           stage3_s3;
  logic [7:0]           stage3_product;
  logic [7:0]           stage3_auxiliary;
  logic [7:0]           stage3_scale;
  logic                 stage3_fail;
  logic                 stage3_quadratic;
  logic                 stage3_cube;

  always_ff @(posedge clk) begin
    stage3_tag <= stage2_tag;
    stage3_s1 <= stage2_s1;
    stage3_s3 <= stage2_s3;
    stage3_product <= product;
    stage3_auxiliary <= stage2_quadratic ? quadratic_root(quotient) : stage2_delta5;
    stage3_scale <= scale;
    stage3_fail <= stage2_fail || root_fail;
    stage3_quadratic <= stage2_quadratic;
    stage3_cube <= stage2_cube;
  end

  // Stage 4: roots u of u^3 + u + c with 1 / c^2 = z
  logic       three_roots;
  logic [7:0] table_root0;
  logic [7:0] table_root1;
  logic [7:0] root0;
  logic [7:0] root1;

  gccd_bch_cubic_table u_cubic_table (
    .z           (stage3_product),
    .three_roots (three_roots),
    .root0       (table_root0),
    .root1       (table_root1)
  );

  // Root pairs: the quadratic gives w = S1 y0, S1 and S1 (y0 + 1), where w = S1 is the root X = 0,
  // and p = 0 gives w = r, r omega and r omega^2 for the cube root r of dt
  always_comb begin
    if (stage3_quadratic) begin
      root0 = stage3_auxiliary;
      root1 = 8'h01;
    end else if (stage3_cube) begin
      root0 = 8'h01;
      root1 = CUBE_UNITY;
    end else begin
      root0 = table_root0;
      root1 = table_root1;
    end
  end

  logic [TAG_WIDTH-1:0] stage4_tag;
  logic [7:0]           stage4_s1;
  logic [7:0]           stage4_s3;
  logic [7:0]           stage4_delta5;
  logic [7:0]           stage4_scale;
  logic [7:0]           stage4_root0;
  logic [7:0]           stage4_root1;
  logic                 stage4_fail;

  always_ff @(posedge clk) begin
    stage4_tag <= stage3_tag;
    stage4_s1 <= stage3_s1;
    stage4_s3 <= stage3_s3;
    stage4_delta5 <= stage3_quadratic ? stage3_product : stage3_auxiliary;
    stage4_scale <= stage3_scale;
    stage4_root0 <= root0;
    stage4_root1 <= root1;
    stage4_fail <= stage3_fail || (!stage3_quadratic && !stage3_cube && !three_roots);
  end

  // Stage 5: locators X = S1 + w, the third w being the sum of the other two
  logic [7:0] w0;
  logic [7:0] w1;

  assign w0 = tower_multiply(stage4_scale, stage4_root0);
  assign w1 = tower_multiply(stage4_scale, stage4_root1);

  logic [TAG_WIDTH-1:0] stage5_tag;
  logic [2:0][7:0]      stage5_locator;
  logic [7:0]           stage5_s1;
  logic [7:0]           stage5_s3;
  logic [7:0]           stage5_delta5;
  logic                 stage5_fail;

  always_ff @(posedge clk) begin
    stage5_tag <= stage4_tag;
    stage5_locator[0] <= stage4_s1 ^ w0;
    stage5_locator[1] <= stage4_s1 ^ w1;
    stage5_locator[2] <= stage4_s1 ^ w0 ^ w1;
    stage5_s1 <= stage4_s1;
    stage5_s3 <= stage4_s3;
    stage5_delta5 <= stage4_delta5;
    stage5_fail <= stage4_fail;
  end

  // Stage 6: line indices
  logic [2:0]      in_range;
  logic [2:0][6:0] index;
  logic [2:0]      present;
  logic            fail;

  for (genvar root = 0; root < 3; root++) begin : g_index
    gccd_bch_index_table u_index_table (
      .locator  (stage5_locator[root]),
      .in_range (in_range[root]),
      .index    (index[root])
    );

    assign present[root] = stage5_locator[root] != 8'h00;
  end

  assign fail = stage5_fail || |(present & ~in_range);

  // Entries fill from 0 up, and those at out_count and above carry no meaning
  always_ff @(posedge clk) begin
    out_tag <= stage5_tag;
    out_fail <= fail;
    out_index[0] <= present[0] ? index[0] : present[1] ? index[1] : index[2];
    out_index[1] <= (present[0] && present[1]) ? index[1] : index[2];
    out_index[2] <= index[2];
    if (fail) begin
      out_count <= 2'd0;
      out_delta1 <= 8'h00;
      out_delta3 <= 8'h00;
      out_delta5 <= 8'h00;
    end else begin
      out_count <= 2'(present[0]) + 2'(present[1]) + 2'(present[2]);
      out_delta1 <= from_tower(stage5_s1);
      out_delta3 <= from_tower(stage5_s3);
      out_delta5 <= from_tower(stage5_delta5);
    end
  end

endmodule
