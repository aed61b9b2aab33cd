// BCH decoder back end. It takes one set of effective syndromes a cycle at level t = 1, 2 or 3
// and gives the error line indices and their syndrome sums seven cycles later.
// With X = S1 + w every locator becomes w^3 + p w + dt = 0, which we solve with a linear
// quadratic solver (degree 2 or less), a cube root (p = 0) or a table of u^3 + u + c,
// and a root X = 0 stands for a term that a lower degree lacks.
// The datapath runs in the composite field of gccd_bch_field_pkg, where a division becomes a
// product and a GF(16) scaling, so no stage chains more than one full product.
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
  logic [6:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], in_valid};
      out_valid <= stage_valid[6];
    end
  end

  // Stage 1: tower basis, with the squares that the products of stage 2 take
  // We register the squares here. In one stage with the products, synthesis folds them together
  // and trades the speed of the result for area.
  logic [7:0] s1_tower;

  assign s1_tower = to_tower(in_s1);

  logic                 stage1_level2;
  logic                 stage1_level3;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [7:0]           stage1_s1;
  logic [7:0]           stage1_s1_square;
  logic [7:0]           stage1_s1_fourth;
  logic [7:0]           stage1_s3;
  logic [7:0]           stage1_s5;

  always_ff @(posedge clk) begin
    stage1_level2 <= in_level == 2'd2;
    stage1_level3 <= in_level == 2'd3;
    stage1_tag <= in_tag;
    stage1_s1 <= s1_tower;
    stage1_s1_square <= tower_square(s1_tower);
    stage1_s1_fourth <= tower_fourth_power(s1_tower);
    stage1_s3 <= to_tower(in_s3);
    stage1_s5 <= to_tower(in_s5);
  end

  // Stage 2: dt = S1^3 + S3 and e = S1^5 + S5
  // The quotient is c = dt / S1^3 for the quadratic and p = e / dt for the cubic. A level of 0
  // decodes as level 1, where the numerator is 0. Every addend is chosen apart from the products,
  // so that a product meets a single XOR before its register.
  logic       level_one;
  logic [7:0] s1_cube;
  logic [7:0] s1_fifth;
  logic [7:0] numerator_product;
  logic [7:0] numerator_addend;
  logic [7:0] denominator_addend;
  logic [7:0] dt;

  assign level_one = !stage1_level2 && !stage1_level3;
  assign s1_cube = tower_multiply(stage1_s1, stage1_s1_square);
  assign s1_fifth = tower_multiply(stage1_s1, stage1_s1_fourth);
  assign numerator_product = stage1_level2 ? s1_cube : stage1_level3 ? s1_fifth : 8'h00;
  assign numerator_addend = stage1_level2 ? stage1_s3 : stage1_level3 ? stage1_s5 : 8'h00;
  assign denominator_addend = stage1_level2 ? 8'h00 : stage1_s3;
  assign dt = s1_cube ^ stage1_s3;

  logic                 stage2_level2;
  logic                 stage2_level3;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [7:0]           stage2_s1;
  logic [7:0]           stage2_s3;
  logic                 stage2_dt_zero;
  logic [7:0]           stage2_e;
  logic [7:0]           stage2_numerator;
  logic [7:0]           stage2_denominator;
  logic [7:0]           stage2_delta5;

  always_ff @(posedge clk) begin
    stage2_level2 <= stage1_level2;
    stage2_level3 <= stage1_level3;
    stage2_tag <= stage1_tag;
    stage2_s1 <= stage1_s1;
    stage2_s3 <= level_one ? s1_cube : stage1_s3;
    stage2_dt_zero <= dt == 8'h00;
    stage2_e <= s1_fifth ^ stage1_s5;
    stage2_numerator <= numerator_product ^ numerator_addend;
    stage2_denominator <= s1_cube ^ denominator_addend;
    stage2_delta5 <= stage1_level3 ? stage1_s5 : s1_fifth;
  end

  // Stage 3: norm N and fifth power of the denominator d, and e^3
  // A division takes the conjugate d^16 and the GF(16) scalar N^-1, as 1 / d = d^16 N^-1. The cubic
  // table takes z = p^3 / dt^2 = e^3 dt^80 N^-5, where dt^80 is the conjugate of dt^5.
  logic [3:0] norm;
  logic [7:0] fifth;
  logic [7:0] e_cube;
  logic       e_zero;
  logic       early_fail;

  assign norm = tower_norm(stage2_denominator);
  assign fifth = tower_multiply(stage2_denominator, tower_fourth_power(stage2_denominator));
  assign e_cube = tower_multiply(stage2_e, tower_square(stage2_e));
  assign e_zero = stage2_e == 8'h00;

  // Level 2 with S1 = 0 and S3 != 0, level 3 with dt = 0 and S5 != S1^5
  assign early_fail = (stage2_level2 && stage2_s1 == 8'h00 && !stage2_dt_zero)
                    || (stage2_level3 && stage2_dt_zero && !e_zero);

  logic [TAG_WIDTH-1:0] stage3_tag;
  logic [7:0]           stage3_s1;
  logic [7:0]           stage3_s3;
  logic [7:0]           stage3_delta5;
  logic [7:0]           stage3_numerator;
  logic [7:0]           stage3_denominator;
  logic [3:0]           stage3_norm;
  logic [3:0]           stage3_norm_inverse;
  logic [3:0]           stage3_norm_inverse5;
  logic [7:0]           stage3_fifth;
  logic [7:0]           stage3_e_cube;
  logic                 stage3_fail;
  logic                 stage3_quadratic;
  logic                 stage3_cube;

  always_ff @(posedge clk) begin
    stage3_tag <= stage2_tag;
    stage3_s1 <= stage2_s1;
    stage3_s3 <= stage2_s3;
    stage3_delta5 <= stage2_delta5;
    stage3_numerator <= stage2_numerator;
    stage3_denominator <= stage2_denominator;
    stage3_norm <= norm;
    stage3_norm_inverse <= subfield_inverse(norm);
    stage3_norm_inverse5 <= subfield_power(subfield_inverse(norm), 5);
    stage3_fifth <= fifth;
    stage3_e_cube <= e_cube;
    stage3_fail <= early_fail;
    stage3_quadratic <= !stage2_level3 || stage2_dt_zero;
    stage3_cube <= stage2_level3 && !stage2_dt_zero && e_zero;
  end

  // Stage 4: quotient, table index and cube root
  logic [7:0] quotient;
  logic [7:0] table_index;
  logic       is_cube;
  logic [7:0] cube_root;

  assign quotient = tower_scale(tower_multiply(stage3_numerator, tower_conjugate(stage3_denominator)),
                               stage3_norm_inverse);
  assign table_index = tower_scale(tower_multiply(stage3_e_cube, tower_conjugate(stage3_fifth)),
                                  stage3_norm_inverse5);

  gccd_bch_cube_root u_cube_root (
    .norm    (stage3_norm),
    .fifth   (stage3_fifth),
    .is_cube (is_cube),
    .root    (cube_root)
  );

  logic [TAG_WIDTH-1:0] stage4_tag;
  logic [7:0]           stage4_s1;
  logic [7:0]           stage4_s3;
  logic [7:0]           stage4_delta5;
  logic [7:0]           stage4_quotient;
  logic [7:0]           stage4_table_index;
  logic [7:0]           stage4_cube_root;
  logic                 stage4_is_cube;
  logic                 stage4_fail;
  logic                 stage4_quadratic;
  logic                 stage4_cube;

  always_ff @(posedge clk) begin
    stage4_tag <= stage3_tag;
    stage4_s1 <= stage3_s1;
    stage4_s3 <= stage3_s3;
    stage4_delta5 <= stage3_delta5;
    stage4_quotient <= quotient;
    stage4_table_index <= table_index;
    stage4_cube_root <= cube_root;
    stage4_is_cube <= is_cube;
    stage4_fail <= stage3_fail;
    stage4_quadratic <= stage3_quadratic;
    stage4_cube <= stage3_cube;
  end

  // Stage 5: roots u of u^3 + u + c with 1 / c^2 = z, and the quadratic's root
  logic       three_roots;
  logic [7:0] table_root0;
  logic [7:0] table_root1;

  gccd_bch_cubic_table u_cubic_table (
    .z           (stage4_table_index),
    .three_roots (three_roots),
    .root0       (table_root0),
    .root1       (table_root1)
  );

  // Root pairs: the quadratic gives w = S1 y0, S1 and S1 (y0 + 1), where w = S1 is the root X = 0,
  // p = 0 gives w = r, r omega and r omega^2 for the cube root r of dt, and the table gives
  // w = sqrt(p) u. At level 3 delta5 is S5 itself, and below it S1^5 (1 + c + c^2).
  logic [7:0] scale;
  logic [7:0] root0;
  logic [7:0] root1;
  logic       root_fail;
  logic [7:0] delta5;

  always_comb begin
    if (stage4_quadratic) begin
      scale = stage4_s1;
      root0 = quadratic_root(stage4_quotient);
      root1 = 8'h01;
      root_fail = tower_trace(stage4_quotient);
    end else if (stage4_cube) begin
      scale = stage4_cube_root;
      root0 = 8'h01;
      root1 = CUBE_UNITY;
      root_fail = !stage4_is_cube;
    end else begin
      scale = tower_square_root(stage4_quotient);
      root0 = table_root0;
      root1 = table_root1;
      root_fail = !three_roots;
    end
  end

  assign delta5 = tower_multiply(stage4_delta5,
    stage4_quadratic ? 8'h01 ^ stage4_quotient ^ tower_square(stage4_quotient) : 8'h01);

  logic [TAG_WIDTH-1:0] stage5_tag;
  logic [7:0]           stage5_s1;
  logic [7:0]           stage5_s3;
  logic [7:0]           stage5_delta5;
  logic [7:0]           stage5_scale;
  logic [7:0]           stage5_root0;
  logic [7:0]           stage5_root1;
  logic                 stage5_fail;

  always_ff @(posedge clk) begin
    stage5_tag <= stage4_tag;
    stage5_s1 <= stage4_s1;
    stage5_s3 <= stage4_s3;
    stage5_delta5 <= delta5;
    stage5_scale <= scale;
    stage5_root0 <= root0;
    stage5_root1 <= root1;
    stage5_fail <= stage4_fail || root_fail;
  end

  // Stage 6: locators X = S1 + w, the third w being the sum of the other two
  logic [7:0] w0;
  logic [7:0] w1;

  assign w0 = tower_multiply(stage5_scale, stage5_root0);
  assign w1 = tower_multiply(stage5_scale, stage5_root1);

  logic [TAG_WIDTH-1:0] stage6_tag;
  logic [2:0][7:0]      stage6_locator;
  logic [7:0]           stage6_s1;
  logic [7:0]           stage6_s3;
  logic [7:0]           stage6_delta5;
  logic                 stage6_fail;

  always_ff @(posedge clk) begin
    stage6_tag <= stage5_tag;
    stage6_locator[0] <= stage5_s1 ^ w0;
    stage6_locator[1] <= stage5_s1 ^ w1;
    stage6_locator[2] <= stage5_s1 ^ w0 ^ w1;
    stage6_s1 <= stage5_s1;
    stage6_s3 <= stage5_s3;
    stage6_delta5 <= stage5_delta5;
    stage6_fail <= stage5_fail;
  end

  // Stage 7: line indices
  logic [2:0]      in_range;
  logic [2:0][6:0] index;
  logic [2:0]      present;
  logic            fail;

  for (genvar root = 0; root < 3; root++) begin : g_index
    gccd_bch_index_table u_index_table (
      .locator  (stage6_locator[root]),
      .in_range (in_range[root]),
      .index    (index[root])
    );

    assign present[root] = stage6_locator[root] != 8'h00;
  end

  assign fail = stage6_fail || |(present & ~in_range);

  // Entries fill from 0 up, and those at out_count and above carry no meaning
  always_ff @(posedge clk) begin
    out_tag <= stage6_tag;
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
      out_delta1 <= from_tower(stage6_s1);
      out_delta3 <= from_tower(stage6_s3);
      out_delta5 <= from_tower(stage6_delta5);
    end
  end

endmodule
