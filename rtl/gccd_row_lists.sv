// Per-row correction lists, up to three {column, value, valid} entries for each row.
// The 128 lists form a ring of 32 groups, group g holding rows g, g+32, g+64 and g+96.
// A row pass writes row r into the head group as r completes and turns the ring one step,
// and a column pass reads the head group for slice r0 and turns it again, so after each
// pass of 128 steps the ring is back where it started and no list needs an address.
module gccd_row_lists (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic [1:0]           write_quarter,
  input  logic [2:0]           write_entry_valid,
  input  logic [2:0][6:0]      write_column,
  input  logic [2:0]           write_value,

  input  logic                 read_valid,
  input  logic [1:0]           read_tile,

  output logic [3:0][31:0]     bank_mask,
  output logic [3:0][31:0]     bank_value
);

  localparam int GROUPS = 32;
  localparam int GATES = 4;
  localparam int ENTRIES = 3;
  localparam int QUARTERS = 4;

  typedef struct packed {
    logic       valid;
    logic       value;
    logic [6:0] column;
  } row_entry_t;

  typedef row_entry_t [QUARTERS-1:0][ENTRIES-1:0] row_group_t;

  typedef struct packed {
    logic       active;
    logic       value;
    logic [4:0] bit_index;
  } bank_entry_t;

  // Packed, so that the ring is read as registers and not as a memory with eight write clocks
  row_group_t [GROUPS-1:0] ring;
  row_group_t  head_next;
  logic        turn;
  logic [GATES-1:0] ring_clk;
  bank_entry_t [3:0][ENTRIES-1:0] selected;

  assign turn = write_valid || read_valid;

  // Head group with the completed row's entries
  always_comb begin
    head_next = ring[0];
    if (write_valid) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_next[write_quarter][entry].valid = write_entry_valid[entry];
        head_next[write_quarter][entry].value = write_value[entry];
        head_next[write_quarter][entry].column = write_column[entry];
      end
    end
  end

  // Ring
  for (genvar gate = 0; gate < GATES; gate++) begin : g_ring_gate
    gccd_clock_gate u_gate (
      .clk        (clk),
      .enable     (turn),
      .test_enable(scan_en),
      .gated_clk  (ring_clk[gate])
    );
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_ring
    if (group == GROUPS - 1) begin : g_tail
      always_ff @(posedge ring_clk[group / (GROUPS / GATES)]) begin
        ring[group] <= head_next;
      end
    end else begin : g_body
      always_ff @(posedge ring_clk[group / (GROUPS / GATES)]) begin
        ring[group] <= ring[group + 1];
      end
    end
  end

  // Entries of the slice's rows in tile column c, sorted by bank (m + c) mod 4
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        selected[bank][entry].active <= read_valid
          && ring[0][2'(bank) - read_tile][entry].valid
          && ring[0][2'(bank) - read_tile][entry].column[6:5] == read_tile;
        selected[bank][entry].value <= ring[0][2'(bank) - read_tile][entry].value;
        selected[bank][entry].bit_index <= ring[0][2'(bank) - read_tile][entry].column[4:0];
      end
    end
  end

  // Write masks for the next cycle
  always_comb begin
    bank_mask = '0;
    bank_value = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (selected[bank][entry].active) begin
          bank_mask[bank][selected[bank][entry].bit_index] = 1'b1;
          bank_value[bank][selected[bank][entry].bit_index] = selected[bank][entry].value;
        end
      end
    end
  end

endmodule
