// Reorder SRAMs out to the decoded stream.
// Rows of a full reorder slot are read in order while a small row buffer has room for
// them, counting the reads still on their way through the SRAM and capture register.
// Each buffered row leaves as two 64-bit beats, and the status word goes out on the
// last beat of a codeword. A drain into the reorder SRAMs only holds back further reads,
// so the output register keeps its beat until dec_ready takes it.
module gccd_egress #(
  parameter int BUFFER_ROWS = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        slot_full,
  input  logic [1:0][10:0]  slot_status,
  output logic              slot_release,
  output logic              slot_release_index,
  input  logic [15:0]       framing_flags,
  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic              read_grant,
  input  logic [127:0]      reorder_read_data,

  output logic              dec_valid,
  output logic [63:0]       dec_data,
  output logic              dec_last,
  output logic [15:0]       dec_status,
  input  logic              dec_ready,

  output logic              codeword_out,
  output logic              out_uncorrectable,
  output logic              out_framing,
  output logic [9:0]        out_corrected
);

  localparam int POINTER_BITS = $clog2(BUFFER_ROWS);
  localparam int COUNT_BITS = $clog2(BUFFER_ROWS + 1);

  // Reads
  logic                  read_slot;
  logic [6:0]            read_row;
  logic [COUNT_BITS-1:0] reserved;
  logic                  pop;

  assign read_request = slot_full[read_slot] && reserved < COUNT_BITS'(BUFFER_ROWS);
  assign read_address = {read_slot, read_row};
  assign slot_release = read_grant && read_row == 7'd127;
  assign slot_release_index = read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_row <= '0;
      reserved <= '0;
    end else begin
      if (read_grant) begin
        read_row <= read_row + 7'd1;
        if (read_row == 7'd127) begin
          read_slot <= !read_slot;
        end
      end
      if (read_grant && !pop) begin
        reserved <= reserved + COUNT_BITS'(1);
      end else if (pop && !read_grant) begin
        reserved <= reserved - COUNT_BITS'(1);
      end
    end
  end

  // Read pipeline: SRAM port, SRAM read, capture
  logic [2:0] read_valid;
  logic [2:0] read_end;
  logic [2:0] read_from;
  logic [127:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_end <= '0;
      read_from <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_grant};
      read_end <= {read_end[1:0], read_row == 7'd127};
      read_from <= {read_from[1:0], read_slot};
    end
  end

  // Capture straight at the SRAM outputs
  always_ff @(posedge clk) begin
    capture <= reorder_read_data;
  end

  // Row buffer
  logic [BUFFER_ROWS-1:0][127:0] buffer_data;
  logic [BUFFER_ROWS-1:0][15:0]  buffer_status;
  logic [BUFFER_ROWS-1:0]        buffer_last;
  logic [POINTER_BITS-1:0]       buffer_head;
  logic [POINTER_BITS-1:0]       buffer_tail;
  logic [COUNT_BITS-1:0]         buffer_count;
  logic [3:0]                    push_sequence;
  logic                          push;
  logic [10:0]                   push_lane_status;
  logic [15:0]                   push_status;

  assign push = read_valid[2];
  assign push_lane_status = slot_status[read_from[2]];
  assign push_status = {push_lane_status[10], framing_flags[push_sequence], push_lane_status[9:0], push_sequence};

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_tail] <= capture;
      buffer_status[buffer_tail] <= push_status;
      buffer_last[buffer_tail] <= read_end[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      push_sequence <= '0;
    end else begin
      if (push) begin
        buffer_tail <= (buffer_tail == POINTER_BITS'(BUFFER_ROWS - 1)) ? '0 : buffer_tail + POINTER_BITS'(1);
        if (read_end[2]) begin
          push_sequence <= push_sequence + 4'd1;
        end
      end
      if (pop) begin
        buffer_head <= (buffer_head == POINTER_BITS'(BUFFER_ROWS - 1)) ? '0 : buffer_head + POINTER_BITS'(1);
      end
      if (push && !pop) begin
        buffer_count <= buffer_count + COUNT_BITS'(1);
      end else if (pop && !push) begin
        buffer_count <= buffer_count - COUNT_BITS'(1);
      end
    end
  end

  // Buffer head
  logic [127:0] head_data;
  logic [15:0]  head_status;
  logic         head_end;

  always_comb begin
    head_data = buffer_data[0];
    head_status = buffer_status[0];
    head_end = buffer_last[0];
    for (int entry = 1; entry < BUFFER_ROWS; entry++) begin
      if (buffer_head == POINTER_BITS'(entry)) begin
        head_data = buffer_data[entry];
        head_status = buffer_status[entry];
        head_end = buffer_last[entry];
      end
    end
  end

  // Output register
  // dec_ready only enables these registers, and what they load depends on state alone.
  logic output_free;
  logic upper_half;
  logic have_beat;
  logic beat_last;

  assign have_beat = buffer_count != '0;
  assign beat_last = have_beat && upper_half && head_end;
  assign output_free = !dec_valid || dec_ready;
  assign pop = output_free && have_beat && upper_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      dec_status <= '0;
      upper_half <= 1'b0;
    end else if (output_free) begin
      dec_valid <= have_beat;
      dec_last <= beat_last;
      dec_status <= beat_last ? head_status : '0;
      if (have_beat) begin
        upper_half <= !upper_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      dec_data <= upper_half ? head_data[127:64] : head_data[63:0];
    end
  end

  // Counter events, zero between codewords
  logic sent_last;

  assign sent_last = dec_valid && dec_ready && dec_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_out <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_framing <= 1'b0;
      out_corrected <= '0;
    end else begin
      codeword_out <= sent_last;
      out_uncorrectable <= sent_last && dec_status[15];
      out_framing <= sent_last && dec_status[14];
      out_corrected <= sent_last ? dec_status[13:4] : '0;
    end
  end

endmodule
