// BCH syndrome front end for a 128-bit line that arrives as four 32-bit chunks.
// Each chunk is reduced to three partial syndromes, which are registered and then folded in
// by Horner's rule (S <- S alpha^(32k) + partial), since chunk 0 holds the highest positions.
// The syndromes are valid for one cycle, two cycles after chunk 3.
module gccd_bch_syndrome (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chunk_valid,
  input  logic        chunk_first,
  input  logic [31:0] chunk_data,
  output logic        syndrome_valid,
  output logic [7:0]  s1,
  output logic [7:0]  s3,
  output logic [7:0]  s5
);

  import gccd_gf_pkg::*;

  // Chunk bit b sits at position 31 - b within its chunk and adds alpha^(k (31 - b))
  typedef logic [31:0][7:0] chunk_columns_t;

  function automatic chunk_columns_t build_columns(input int power);
    chunk_columns_t columns;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      columns[bit_index] = gf_alpha_pow(power * (31 - bit_index));
    end
    return columns;
  endfunction

  localparam chunk_columns_t COLUMNS1 = build_columns(1);
  localparam chunk_columns_t COLUMNS3 = build_columns(3);
  localparam chunk_columns_t COLUMNS5 = build_columns(5);

  localparam logic [7:0] SHIFT1 = gf_alpha_pow(32);
  localparam logic [7:0] SHIFT3 = gf_alpha_pow(96);
  localparam logic [7:0] SHIFT5 = gf_alpha_pow(160);

  function automatic logic [7:0] partial_syndrome(input logic [31:0] data, input chunk_columns_t columns);
    logic [7:0] sum;
    sum = 8'h00;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) begin
        sum = sum ^ columns[bit_index];
      end
    end
    return sum;
  endfunction

  // Chunk position
  logic [1:0] position;
  logic [1:0] next_position;
  logic       last_chunk;

  assign next_position = chunk_first ? 2'd0 : position;
  assign last_chunk = chunk_valid && next_position == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (chunk_valid) begin
      position <= next_position + 2'd1;
    end
  end

  // Partial syndromes
  logic       partial_last;
  logic       partial_first;
  logic [7:0] partial1;
  logic [7:0] partial3;
  logic [7:0] partial5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_last <= 1'b0;
    end else begin
      partial_last <= last_chunk;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= chunk_first;
    partial1 <= partial_syndrome(chunk_data, COLUMNS1);
    partial3 <= partial_syndrome(chunk_data, COLUMNS3);
    partial5 <= partial_syndrome(chunk_data, COLUMNS5);
  end

  // Accumulators, which hold the line syndromes in the cycle after its last partial
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    s1 <= (partial_first ? 8'h00 : gf_mul(s1, SHIFT1)) ^ partial1;
    s3 <= (partial_first ? 8'h00 : gf_mul(s3, SHIFT3)) ^ partial3;
    s5 <= (partial_first ? 8'h00 : gf_mul(s5, SHIFT5)) ^ partial5;
  end

endmodule
