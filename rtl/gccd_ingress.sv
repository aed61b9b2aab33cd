// Detector stream into the staging SRAMs.
// Two beats make one 128-bit row, which waits in a row register until the staging
// SRAMs have a cycle free of dispatch reads and is then written to all four at once.
// A codeword that ends early is closed with a short row, and dispatch sends zeros for
// the rows that never arrived. det_ready is registered, so it is worked out from the
// state that the current cycle leaves behind.
module gccd_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold_input,

  input  logic              det_valid,
  input  logic [63:0]       det_data,
  input  logic              det_last,
  output logic              det_ready,

  input  logic              read_request,
  input  logic [7:0]        read_address,
  output logic              stage_enable,
  output logic              stage_write,
  output logic              stage_read,
  output logic [7:0]        stage_address,
  output logic [127:0]      stage_write_data,

  output logic [1:0]        slot_full,
  output logic [1:0][6:0]   slot_last_row,
  input  logic              slot_release,
  input  logic              slot_release_index,

  output logic [15:0]       framing_flags,
  output logic              codeword_in
);

  // Beat pairing
  logic        high_beat;
  logic [6:0]  row_index;
  logic        write_slot;
  logic [63:0] low_half;
  logic        short_row;
  logic [6:0]  short_row_index;
  logic        short_row_slot;
  logic [3:0]  sequence_number;
  logic        codeword_framing;

  // Row register, which also drives the SRAM data pins
  logic        row_pending;
  logic [6:0]  row_number;
  logic        row_slot;
  logic        row_final;

  logic accept;
  logic accept_high;
  logic accept_low;
  logic last_row;
  logic ends_codeword;
  logic framing_error;
  logic move_short_row;
  logic write_grant;
  logic load_row;

  assign accept = det_valid && det_ready;
  assign accept_high = accept && high_beat;
  assign accept_low = accept && !high_beat;
  assign last_row = row_index == 7'd127;

  // A codeword ends on det_last or on its 256th beat, whichever comes first
  assign ends_codeword = accept_high ? (det_last || last_row) : (accept_low && det_last);
  assign framing_error = accept_high ? (det_last != last_row) : 1'b1;

  assign write_grant = row_pending && !read_request;
  assign move_short_row = short_row && !row_pending;
  assign load_row = accept_high || move_short_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_beat <= 1'b0;
      row_index <= '0;
      write_slot <= 1'b0;
      short_row <= 1'b0;
      short_row_index <= '0;
      short_row_slot <= 1'b0;
      sequence_number <= '0;
      framing_flags <= '0;
      codeword_in <= 1'b0;
      codeword_framing <= 1'b0;
    end else begin
      codeword_in <= ends_codeword;
      codeword_framing <= framing_error;

      // Bookkeeping a cycle late keeps it off the det_valid paths
      if (codeword_in) begin
        sequence_number <= sequence_number + 4'd1;
        framing_flags[sequence_number] <= codeword_framing;
      end

      if (accept) begin
        high_beat <= !high_beat && !det_last;
      end

      if (ends_codeword) begin
        row_index <= '0;
        write_slot <= !write_slot;
      end else if (accept_high) begin
        row_index <= row_index + 7'd1;
      end

      if (accept_low && det_last) begin
        short_row <= 1'b1;
        short_row_index <= row_index;
        short_row_slot <= write_slot;
      end else if (move_short_row) begin
        short_row <= 1'b0;
      end
    end
  end

  // The data registers load whenever their beat could arrive, accepted or not, which keeps
  // det_valid off their enables. A beat that was not accepted is overwritten before use.
  logic load_low;
  logic load_high;

  assign load_low = !high_beat && !short_row;
  assign load_high = (high_beat || short_row) && !row_pending;

  always_ff @(posedge clk) begin
    if (load_low) begin
      low_half <= det_data;
    end
  end

  // Row register
  always_ff @(posedge clk) begin
    if (load_high) begin
      stage_write_data <= {det_data & {64{!short_row}}, low_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      row_number <= '0;
      row_slot <= 1'b0;
      row_final <= 1'b0;
    end else if (accept_high) begin
      row_pending <= 1'b1;
      row_number <= row_index;
      row_slot <= write_slot;
      row_final <= det_last || last_row;
    end else if (move_short_row) begin
      row_pending <= 1'b1;
      row_number <= short_row_index;
      row_slot <= short_row_slot;
      row_final <= 1'b1;
    end else if (write_grant) begin
      row_pending <= 1'b0;
    end
  end

  // Staging slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_last_row <= '0;
    end else begin
      if (write_grant && row_final) begin
        slot_full[row_slot] <= 1'b1;
        slot_last_row[row_slot] <= row_number;
      end
      if (slot_release) begin
        slot_full[slot_release_index] <= 1'b0;
      end
    end
  end

  // SRAM port: dispatch reads win, a waiting row goes in the next free cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_address <= '0;
    end else begin
      stage_enable <= read_request || row_pending;
      stage_write <= write_grant;
      stage_read <= read_request;
      stage_address <= read_request ? read_address : {row_slot, row_number};
    end
  end

  // Ready for the next cycle
  // The row register is still read by the SRAM in the cycle after its grant, so a new
  // row may load only once the pending flag has cleared.
  logic       next_high_beat;
  logic       next_first_beat;
  logic       next_slot;
  logic       next_row_pending;
  logic       next_short_row;
  logic       next_ready;

  assign next_high_beat = accept ? (!high_beat && !det_last) : high_beat;
  assign next_first_beat = ends_codeword || (!high_beat && row_index == 7'd0 && !accept);
  assign next_slot = ends_codeword ? !write_slot : write_slot;
  assign next_row_pending = load_row || (row_pending && read_request);
  assign next_short_row = (accept_low && det_last) || (short_row && row_pending);

  always_comb begin
    next_ready = !hold_input && !next_short_row;
    if (next_high_beat) begin
      next_ready = next_ready && !next_row_pending;
    end
    if (next_first_beat) begin
      next_ready = next_ready && !slot_full[next_slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= next_ready;
    end
  end

endmodule
