// Row delay line of a lane, with the chunk feed of the syndrome front ends.
// A row read in a row pass (or a fill row at level 1) enters stage 0 and moves one stage a
// cycle. Stages 0 to 3 give each front end its row 32 bits at a time, and the row stays in
// the line until its decode returns, when the corrected bits are taken from the last stage.
// Drained rows pass through the first two stages to the drain output without being decoded.
module gccd_lane_rows #(
  parameter int D = 4,
  parameter int LOOKUP_STAGE = 4,
  parameter int TAP_STAGE = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic                  in_decode,
  input  logic [6:0]            in_row,
  input  logic [127:0]          in_data,

  output logic [D-1:0]          chunk_valid,
  output logic [D-1:0]          chunk_first,
  output logic [D-1:0][31:0]    chunk_data,

  output logic                  lookup_valid,
  output logic [6:0]            lookup_row,

  output logic                  tap_valid,
  output logic [6:0]            tap_row,
  output logic [127:0]          tap_data,

  output logic                  head_drain,
  output logic [127:0]          head_data,
  output logic                  next_drain,
  output logic [6:0]            next_row,
  output logic [127:0]          next_data
);

  localparam int STAGES = TAP_STAGE + 1;
  localparam int CHUNKS = 4;

  logic [1:0]        stage_valid;
  logic [STAGES-1:0] stage_decode;
  logic [6:0]        stage_row [STAGES];
  logic [127:0]      stage_data [STAGES];
  logic [STAGES-1:0] stage_clk;

  // A drained row goes no further than stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_decode <= '0;
    end else begin
      stage_valid <= {stage_valid[0], in_valid};
      stage_decode <= {stage_decode[STAGES-2:0], in_valid && in_decode};
    end
  end

  // Each stage is clocked only when a row moves into it
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic load;

    if (stage == 0) begin : g_first
      assign load = in_valid;
    end else if (stage == 1) begin : g_second
      assign load = stage_valid[0];
    end else begin : g_later
      assign load = stage_decode[stage - 1];
    end

    gccd_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );

    logic [6:0]   row_index;
    logic [127:0] data;

    if (stage == 0) begin : g_first_data
      always_ff @(posedge stage_clk[stage]) begin
        row_index <= in_row;
        data <= in_data;
      end
    end else begin : g_later_data
      always_ff @(posedge stage_clk[stage]) begin
        row_index <= stage_row[stage - 1];
        data <= stage_data[stage - 1];
      end
    end

    assign stage_row[stage] = row_index;
    assign stage_data[stage] = data;
  end

  // Chunk n of a row goes to front end (row mod D) while the row is in stage n
  always_comb begin
    chunk_valid = '0;
    chunk_first = '0;
    chunk_data = '0;
    for (int unit = 0; unit < D; unit++) begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        if (stage_decode[chunk] && int'(stage_row[chunk]) % D == unit) begin
          chunk_valid[unit] = 1'b1;
          chunk_first[unit] = chunk == 0;
          chunk_data[unit] = stage_data[chunk][32 * chunk +: 32];
        end
      end
    end
  end

  // Taps
  assign lookup_valid = stage_decode[LOOKUP_STAGE];
  assign lookup_row = stage_row[LOOKUP_STAGE];
  assign tap_valid = stage_decode[TAP_STAGE];
  assign tap_row = stage_row[TAP_STAGE];
  assign tap_data = stage_data[TAP_STAGE];

  assign head_drain = stage_valid[0] && !stage_decode[0];
  assign head_data = stage_data[0];
  assign next_drain = stage_valid[1] && !stage_decode[1];
  assign next_row = stage_row[1];
  assign next_data = stage_data[1];

endmodule
