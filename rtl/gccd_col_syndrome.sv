// Column syndrome accumulator of a column pass, with a hand-off buffer.
// Slice r0 brings bits of rows r0 + 32m (m = 0..3) for the 32 columns of a tile column, so
// each syndrome steps by Horner's rule, S_k <- S_k * alpha^k + sum_m y_m alpha^(32k(3-m)),
// and holds S_k of the whole column after slice 31. The finished set moves to the hand-off
// buffer, which gives D columns a cycle to the back ends while the next tile column streams in.
module gccd_col_syndrome #(
  parameter int D = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  slice_valid,
  input  logic                  slice_first,
  input  logic                  slice_last,
  input  logic [1:0]            slice_tile,
  input  logic [127:0]          slice_data,

  input  logic                  emit_enable,
  output logic                  handoff_ready,
  output logic                  out_valid,
  output logic [D-1:0][6:0]     out_column,
  output logic [D-1:0][7:0]     out_s1,
  output logic [D-1:0][7:0]     out_s3,
  output logic [D-1:0][7:0]     out_s5
);

  import gccd_gf_pkg::*;

  localparam int COLUMNS = 32;
  localparam int BEATS = COLUMNS / D;

  typedef struct packed {
    logic [7:0] s1;
    logic [7:0] s3;
    logic [7:0] s5;
  } syndrome_set_t;

  syndrome_set_t [COLUMNS-1:0] accumulator;
  syndrome_set_t [COLUMNS-1:0] accumulator_next;
  syndrome_set_t [COLUMNS-1:0] handoff;
  logic [$clog2(BEATS+1)-1:0] beats_left;
  logic [4:0]                 next_column;
  logic [BEATS-1:0]           beat_select;
  logic [1:0]                 handoff_tile;
  logic                       emit;
  logic                       load;
  logic                       accumulator_clk;
  logic                       handoff_clk;

  // Step constants, row r0 + 32m of the slice at position (31 - r0) + 32(3 - m)
  localparam logic [7:0] STEP_S1 = gf_alpha_pow(1);
  localparam logic [7:0] STEP_S3 = gf_alpha_pow(3);
  localparam logic [7:0] STEP_S5 = gf_alpha_pow(5);
  localparam logic [3:0][7:0] TERM_S1 = {gf_alpha_pow(0), gf_alpha_pow(32), gf_alpha_pow(64), gf_alpha_pow(96)};
  localparam logic [3:0][7:0] TERM_S3 = {gf_alpha_pow(0), gf_alpha_pow(96), gf_alpha_pow(192), gf_alpha_pow(288)};
  localparam logic [3:0][7:0] TERM_S5 = {gf_alpha_pow(0), gf_alpha_pow(160), gf_alpha_pow(320), gf_alpha_pow(480)};

  // Horner step
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      syndrome_set_t step;
      if (slice_first) begin
        step = '0;
      end else begin
        step.s1 = gf_mul(accumulator[column].s1, STEP_S1);
        step.s3 = gf_mul(accumulator[column].s3, STEP_S3);
        step.s5 = gf_mul(accumulator[column].s5, STEP_S5);
      end
      for (int row_group = 0; row_group < 4; row_group++) begin
        if (slice_data[32 * row_group + column]) begin
          step.s1 = step.s1 ^ TERM_S1[row_group];
          step.s3 = step.s3 ^ TERM_S3[row_group];
          step.s5 = step.s5 ^ TERM_S5[row_group];
        end
      end
      accumulator_next[column] = step;
    end
  end

  gccd_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (slice_valid),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  // Hand-off buffer
  assign load = slice_valid && slice_last;
  assign emit = emit_enable && beats_left != '0;

  gccd_clock_gate u_handoff_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    handoff <= accumulator_next;
    handoff_tile <= slice_tile;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      next_column <= '0;
      beat_select <= '0;
    end else if (load) begin
      beats_left <= $bits(beats_left)'(BEATS);
      next_column <= '0;
      beat_select <= BEATS'(1);
    end else if (emit) begin
      beats_left <= beats_left - 1'b1;
      next_column <= next_column + 5'(D);
      beat_select <= beat_select << 1;
    end
  end

  // A slice reaches the accumulator three cycles after its read is issued, so the last
  // slice of a tile column may be issued once at most three beats are left here.
  assign handoff_ready = beats_left == '0 || (emit_enable && beats_left <= 3);

  // Columns to the back ends
  assign out_valid = emit;

  always_comb begin
    for (int unit = 0; unit < D; unit++) begin
      syndrome_set_t selected;
      selected = '0;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat_select[beat]) begin
          selected = selected | handoff[D * beat + unit];
        end
      end
      out_column[unit] = {handoff_tile, next_column + 5'(unit)};
      out_s1[unit] = selected.s1;
      out_s3[unit] = selected.s3;
      out_s5[unit] = selected.s5;
    end
  end

endmodule
