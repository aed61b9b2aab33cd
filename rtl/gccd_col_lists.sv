// Per-column correction lists, up to three {row, value, valid} entries for each column.
// A column pass writes a column's entries once its tile column is decoded. The next row pass
// compares every entry with the row it reads, flips the hits in the row data and records the
// corrected bit, and the column pass after that writes the recorded bits into the banks.
// Every compare is made a cycle ahead into hit registers, since the read order is fixed.
module gccd_col_lists #(
  parameter int D = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [D-1:0]           write_valid,
  input  logic [D-1:0][6:0]      write_column,
  input  logic [D-1:0][2:0]      write_entry_valid,
  input  logic [D-1:0][2:0][6:0] write_row,

  input  logic                   compare_valid,
  input  logic                   compare_slice,
  input  logic [6:0]             compare_line,

  input  logic                   record_valid,
  input  logic [127:0]           record_data,
  output logic [127:0]           flip,

  input  logic [1:0]             mask_tile,
  output logic [3:0][31:0]       bank_mask,
  output logic [3:0][31:0]       bank_value
);

  localparam int COLUMNS = 128;
  localparam int ENTRIES = 3;
  localparam int TILES = 4;
  localparam int WIDTH = 32;
  localparam int GROUPS = COLUMNS / D;

  logic [ENTRIES-1:0][6:0] entry_row [COLUMNS];
  logic [ENTRIES-1:0]      entry_value [COLUMNS];
  logic [ENTRIES-1:0]      entry_valid [COLUMNS];
  logic [ENTRIES-1:0]      hit [COLUMNS];
  logic [TILES-1:0]                     recorded;
  logic [TILES-1:0]                     tile_write;
  logic                                 hit_clk;

  // A row pass records every entry that it finds, so the recorded flag is kept once per tile
  // column. The row pass sets it, and the tile column's new entries clear it.
  always_comb begin
    tile_write = '0;
    for (int unit = 0; unit < D; unit++) begin
      if (write_valid[unit]) begin
        tile_write[write_column[unit][6:5]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded <= '0;
    end else if (record_valid) begin
      recorded <= '1;
    end else begin
      recorded <= recorded & ~tile_write;
    end
  end

  // Entries of the D columns written together
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic load;
    logic found;
    logic load_clk;
    logic record_clk;

    assign load = write_valid[0] && int'(write_column[0]) / D == group;
    assign found = record_valid && |flip[group * D +: D];

    gccd_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
    );

    gccd_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (found),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    for (genvar unit = 0; unit < D; unit++) begin : g_column
      localparam int COLUMN = group * D + unit;

      logic [ENTRIES-1:0][6:0] row_index;
      logic [ENTRIES-1:0]      valid;
      logic [ENTRIES-1:0]      value;

      always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= '0;
        end else begin
          valid <= write_entry_valid[unit];
        end
      end

      always_ff @(posedge load_clk) begin
        row_index <= write_row[unit];
      end

      always_ff @(posedge record_clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (hit[COLUMN][entry]) begin
            value[entry] <= record_data[COLUMN];
          end
        end
      end

      assign entry_row[COLUMN] = row_index;
      assign entry_valid[COLUMN] = valid;
      assign entry_value[COLUMN] = value;
    end
  end

  // Compares, on the whole row for a row read and on r0 for a slice
  gccd_clock_gate u_hit_gate (
    .clk        (clk),
    .enable     (compare_valid),
    .test_enable(scan_en),
    .gated_clk  (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit[column][entry] <= entry_valid[column][entry]
          && entry_row[column][entry][4:0] == compare_line[4:0]
          && (compare_slice || entry_row[column][entry][6:5] == compare_line[6:5]);
      end
    end
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      flip[column] = |hit[column];
    end
  end

  // Slice write masks, row r0 + 32m of tile column c going to bank (m + c) mod 4
  logic [WIDTH-1:0][ENTRIES-1:0]      tile_hit;
  logic [WIDTH-1:0][ENTRIES-1:0][1:0] tile_quarter;
  logic [WIDTH-1:0][ENTRIES-1:0]      tile_value;
  logic [3:0][WIDTH-1:0]              quarter_mask;
  logic [3:0][WIDTH-1:0]              quarter_value;

  always_comb begin
    quarter_mask = '0;
    quarter_value = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        tile_hit[bit_index][entry] = hit[WIDTH * mask_tile + bit_index][entry] && recorded[mask_tile];
        tile_quarter[bit_index][entry] = entry_row[WIDTH * mask_tile + bit_index][entry][6:5];
        tile_value[bit_index][entry] = entry_value[WIDTH * mask_tile + bit_index][entry];
        if (tile_hit[bit_index][entry]) begin
          quarter_mask[tile_quarter[bit_index][entry]][bit_index] = 1'b1;
          quarter_value[tile_quarter[bit_index][entry]][bit_index] = tile_value[bit_index][entry];
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_mask[bank] = quarter_mask[2'(bank) - mask_tile];
      bank_value[bank] = quarter_value[2'(bank) - mask_tile];
    end
  end

endmodule
