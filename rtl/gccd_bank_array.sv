// Four tile-skewed banks holding the two codeword slots of a lane.
// Word (r, c) of a slot sits in bank (r/32 + c) mod 4 at address slot*128 + r, so a row
// and a slice (rows r0 + 32m of one tile column) each take one word from every bank.
// Requests are registered straight into the SRAM inputs, and the read words go into
// capture registers at the SRAM outputs before the skew rotation puts them in order.
module gccd_bank_array (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fill_valid,
  input  logic [127:0]         fill_data,
  input  logic                 read_valid,
  input  logic                 read_slice,
  input  logic                 slot,
  input  logic [6:0]           line,

  input  logic [3:0][31:0]     row_mask,
  input  logic [3:0][31:0]     row_value,
  input  logic [3:0][31:0]     column_mask,
  input  logic [3:0][31:0]     column_value,

  output logic [127:0]         read_data
);

  localparam int BANKS = gccd_pkg::BANKS;

  logic             request;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0][31:0] bank_data;
  logic [BANKS-1:0][31:0] bank_mask;
  logic [BANKS-1:0][31:0] bank_dout;
  logic [BANKS-1:0][31:0] capture;
  logic [1:0]       rotate_access;
  logic [1:0]       rotate_sram;
  logic [BANKS-1:0][BANKS-1:0] rotate_select;
  logic             capture_enable;
  logic             request_clk;
  logic             capture_clk;

  assign request = fill_valid || read_valid;

  // SRAM input registers
  gccd_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
    end else begin
      bank_enable <= {BANKS{request}};
      bank_write <= {BANKS{fill_valid || (read_valid && read_slice)}};
      bank_read <= {BANKS{read_valid}};
    end
  end

  // A fill puts tile column (k - r/32) mod 4 into bank k, and a slice reads row r0 + 32m from
  // bank k for the same m = (k - c) mod 4. Where a row correction and a column entry fall on
  // one bit, the row correction is written, since it was decoded later.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_input
    logic [1:0] offset;

    assign offset = 2'(bank) - line[6:5];

    always_ff @(posedge request_clk) begin
      if (read_slice && !fill_valid) begin
        bank_address[bank] <= {slot, offset, line[4:0]};
      end else begin
        bank_address[bank] <= {slot, line};
      end

      if (fill_valid) begin
        bank_data[bank] <= fill_data[32 * offset +: 32];
        bank_mask[bank] <= '1;
      end else begin
        bank_data[bank] <= (row_mask[bank] & row_value[bank]) | (~row_mask[bank] & column_value[bank]);
        bank_mask[bank] <= row_mask[bank] | column_mask[bank];
      end
    end

    gccd_sram_256x32 u_bank (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .write     (bank_write[bank]),
      .read      (bank_read[bank]),
      .address   (bank_address[bank]),
      .write_data(bank_data[bank]),
      .write_mask(bank_mask[bank]),
      .read_data (bank_dout[bank])
    );
  end

  // Capture at the SRAM outputs, a cycle after the SRAM takes the read
  always_ff @(posedge request_clk) begin
    rotate_access <= line[6:5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= bank_read[0];
    end
  end

  always_ff @(posedge clk) begin
    rotate_sram <= rotate_access;
  end

  gccd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // The rotation is kept one-hot, a set of selects for each word, to keep its fan-out low
  always_ff @(posedge capture_clk) begin
    capture <= bank_dout;
    for (int word = 0; word < BANKS; word++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        rotate_select[word][bank] <= 2'(bank) == 2'(word) + rotate_sram;
      end
    end
  end

  // Skew rotation
  always_comb begin
    read_data = '0;
    for (int word = 0; word < BANKS; word++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rotate_select[word][bank]) begin
          read_data[32 * word +: 32] = read_data[32 * word +: 32] | capture[bank];
        end
      end
    end
  end

endmodule
