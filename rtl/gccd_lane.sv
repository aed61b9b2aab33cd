// One decoder lane: two codeword slots in four banks, the correction lists, the column
// syndrome accumulator, D inner BCH units and the outer RS decoders.
// A codeword is filled row by row, decoded in six passes that alternate rows and columns,
// and drained row by row with its status on the last row. Corrections reach the banks
// through masked write-through when the next pass on the other axis reads their words.
module gccd_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         near_fill_valid,
  input  logic         near_fill_first,
  input  logic [1:0]   near_fill_hop,
  input  logic [127:0] near_fill_data,
  output logic         far_fill_valid,
  output logic         far_fill_first,
  output logic [1:0]   far_fill_hop,
  output logic [127:0] far_fill_data,

  input  logic         far_drain_valid,
  input  logic         far_drain_last,
  input  logic [127:0] far_drain_data,
  input  logic [10:0]  far_drain_status,
  output logic         near_drain_valid,
  output logic         near_drain_last,
  output logic [127:0] near_drain_data,
  output logic [10:0]  near_drain_status,

  input  logic         near_ctl_valid,
  input  logic [1:0]   near_ctl_hop,
  output logic         far_ctl_valid,
  output logic [1:0]   far_ctl_hop,

  input  logic [3:0]   far_stat_free,
  input  logic [3:0]   far_stat_done,
  output logic [3:0]   near_stat_free,
  output logic [3:0]   near_stat_done
);

  import gccd_gf_pkg::*;

  localparam int D = gccd_pkg::D;
  localparam int T3 = gccd_pkg::RS_T3;
  localparam int T5 = gccd_pkg::RS_T5;
  localparam int ENTRIES = 3;

  // The delay line taps rest on these latencies of the BCH units, from chunk 3 to syndrome_valid
  // and from in_valid to out_valid. The assertions at the end check them.
  localparam int SYNDROME_LATENCY = gccd_pkg::BCH_SYNDROME_LATENCY;
  localparam int DECODER_LATENCY = gccd_pkg::BCH_DECODER_LATENCY;
  localparam int LOOKUP_STAGE = 3 + SYNDROME_LATENCY;
  localparam int TAP_STAGE = LOOKUP_STAGE + 1 + DECODER_LATENCY;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Edge registers
  logic         fill_valid;
  logic         fill_first;
  logic [127:0] fill_data;
  logic         grant;
  logic         own_drain_valid;
  logic         own_drain_last;
  logic [127:0] own_drain_data;
  logic [10:0]  own_drain_status;
  logic         own_free;
  logic         own_done;

  gccd_lane_ports u_ports (
    .clk              (clk),
    .rst_n            (rst_n),
    .near_fill_valid  (near_fill_valid),
    .near_fill_first  (near_fill_first),
    .near_fill_hop    (near_fill_hop),
    .near_fill_data   (near_fill_data),
    .far_fill_valid   (far_fill_valid),
    .far_fill_first   (far_fill_first),
    .far_fill_hop     (far_fill_hop),
    .far_fill_data    (far_fill_data),
    .far_drain_valid  (far_drain_valid),
    .far_drain_last   (far_drain_last),
    .far_drain_data   (far_drain_data),
    .far_drain_status (far_drain_status),
    .near_drain_valid (near_drain_valid),
    .near_drain_last  (near_drain_last),
    .near_drain_data  (near_drain_data),
    .near_drain_status(near_drain_status),
    .near_ctl_valid   (near_ctl_valid),
    .near_ctl_hop     (near_ctl_hop),
    .far_ctl_valid    (far_ctl_valid),
    .far_ctl_hop      (far_ctl_hop),
    .far_stat_free    (far_stat_free),
    .far_stat_done    (far_stat_done),
    .near_stat_free   (near_stat_free),
    .near_stat_done   (near_stat_done),
    .fill_valid       (fill_valid),
    .fill_first       (fill_first),
    .fill_data        (fill_data),
    .grant            (grant),
    .own_drain_valid  (own_drain_valid),
    .own_drain_last   (own_drain_last),
    .own_drain_data   (own_drain_data),
    .own_drain_status (own_drain_status),
    .own_free         (own_free),
    .own_done         (own_done)
  );

  // Control
  logic        fill_slot;
  logic [6:0]  fill_row;
  logic        fill_decode;
  logic        issue_valid;
  logic        issue_slice;
  logic        issue_drain;
  logic        issue_slot;
  logic [6:0]  issue_line;
  logic        handoff_ready;
  logic [1:0]  pass_level;
  logic        pass_column;
  logic        pass_apply;
  logic        pass_rs_fail;
  logic        emit_enable;
  logic        result_valid;
  logic [3:0]  result_corrected;
  logic        result_fail;
  logic        vector_clear;
  logic        rs3_start;
  logic        rs5_start;
  logic        rs3_done;
  logic        rs3_fail;
  logic        rs5_done;
  logic        rs5_fail;
  logic        drain_last_out;
  logic [9:0]  drain_corrected;
  logic        drain_uncorrectable;

  gccd_lane_ctrl #(.D(D)) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .fill_valid         (fill_valid),
    .fill_first         (fill_first),
    .grant              (grant),
    .fill_slot          (fill_slot),
    .fill_row           (fill_row),
    .fill_decode        (fill_decode),
    .issue_valid        (issue_valid),
    .issue_slice        (issue_slice),
    .issue_drain        (issue_drain),
    .issue_slot         (issue_slot),
    .issue_line         (issue_line),
    .handoff_ready      (handoff_ready),
    .pass_level         (pass_level),
    .pass_column        (pass_column),
    .pass_apply         (pass_apply),
    .pass_rs_fail       (pass_rs_fail),
    .emit_enable        (emit_enable),
    .result_valid       (result_valid),
    .result_corrected   (result_corrected),
    .result_fail        (result_fail),
    .vector_clear       (vector_clear),
    .rs3_start          (rs3_start),
    .rs5_start          (rs5_start),
    .rs3_done           (rs3_done),
    .rs3_fail           (rs3_fail),
    .rs5_done           (rs5_done),
    .rs5_fail           (rs5_fail),
    .drain_last_out     (drain_last_out),
    .drain_corrected    (drain_corrected),
    .drain_uncorrectable(drain_uncorrectable),
    .own_free           (own_free),
    .own_done           (own_done)
  );

  // Read pipeline: issue, SRAM inputs, SRAM read, capture, rotation
  logic       access_valid;
  logic       access_slice;
  logic       access_drain;
  logic       access_slot;
  logic [6:0] access_line;
  logic       sram_valid;
  logic       sram_slice;
  logic       sram_drain;
  logic [6:0] sram_line;
  logic       capture_valid;
  logic       capture_slice;
  logic       capture_drain;
  logic [6:0] capture_line;
  logic       rotate_valid;
  logic       rotate_slice;
  logic       rotate_drain;
  logic [6:0] rotate_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      sram_valid <= 1'b0;
      capture_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      sram_valid <= access_valid;
      capture_valid <= sram_valid;
      rotate_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_slice <= issue_slice;
    access_drain <= issue_drain;
    access_slot <= issue_slot;
    access_line <= issue_line;
    sram_slice <= access_slice;
    sram_drain <= access_drain;
    sram_line <= access_line;
    capture_slice <= sram_slice;
    capture_drain <= sram_drain;
    capture_line <= sram_line;
    rotate_slice <= capture_slice;
    rotate_drain <= capture_drain;
    rotate_line <= capture_line;
  end

  // Banks
  logic [3:0][31:0] row_mask;
  logic [3:0][31:0] row_value;
  logic [3:0][31:0] column_mask;
  logic [3:0][31:0] column_value;
  logic [127:0]     read_data;

  gccd_bank_array u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .read_valid  (access_valid),
    .read_slice  (access_slice),
    .slot        (fill_valid ? fill_slot : access_slot),
    .line        (fill_valid ? fill_row : access_line),
    .row_mask    (row_mask),
    .row_value   (row_value),
    .column_mask (column_mask),
    .column_value(column_value),
    .read_data   (read_data)
  );

  // Back-end results
  logic [D-1:0]           decoder_valid;
  logic [D-1:0][6:0]      decoder_tag;
  logic [D-1:0]           decoder_fail;
  logic [D-1:0][1:0]      decoder_count;
  logic [D-1:0][2:0][6:0] decoder_index;
  logic [D-1:0][7:0]      decoder_delta1;
  logic [D-1:0][7:0]      decoder_delta3;
  logic [D-1:0][7:0]      decoder_delta5;

  // Column lists, compared a cycle before their results are used
  logic [127:0]             flip;
  logic [127:0]             corrected_row;
  logic                     apply;
  logic                     record;
  logic [D-1:0]             column_write;
  logic [D-1:0][2:0]        column_entry_valid;

  assign apply = rotate_drain || pass_apply;
  assign record = rotate_valid && !rotate_slice && !rotate_drain && pass_apply;
  assign corrected_row = apply ? read_data ^ flip : read_data;

  gccd_col_lists #(.D(D)) u_column_lists (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (column_write),
    .write_column     (decoder_tag),
    .write_entry_valid(column_entry_valid),
    .write_row        (decoder_index),
    .compare_valid    ((issue_valid && issue_slice) || (capture_valid && !capture_slice)),
    .compare_slice    (issue_valid && issue_slice),
    .compare_line     (issue_valid && issue_slice ? issue_line : capture_line),
    .record_valid     (record),
    .record_data      (corrected_row),
    .flip             (flip),
    .mask_tile        (access_line[6:5]),
    .bank_mask        (column_mask),
    .bank_value       (column_value)
  );

  // Row lists
  logic             row_write;
  logic [6:0]       row_tag;
  logic [1:0]       row_count;
  logic [2:0][6:0]  row_index;
  logic [2:0]       row_entry_valid;
  logic [2:0]       row_entry_value;
  logic [7:0]       row_delta1;
  logic [7:0]       row_delta3;
  logic [7:0]       row_delta5;

  gccd_row_lists u_row_lists (
    .clk              (clk),
    .scan_en          (scan_en),
    .write_valid      (row_write),
    .write_quarter    (row_tag[6:5]),
    .write_entry_valid(row_entry_valid),
    .write_column     (row_index),
    .write_value      (row_entry_value),
    .read_valid       (issue_valid && issue_slice),
    .read_tile        (issue_line[6:5]),
    .bank_mask        (row_mask),
    .bank_value       (row_value)
  );

  // Row delay line and front-end feed
  logic [D-1:0]       chunk_valid;
  logic [D-1:0]       chunk_first;
  logic [D-1:0][31:0] chunk_data;
  logic               lookup_row_valid;
  logic [6:0]         lookup_row;
  logic               tap_valid;
  logic [6:0]         tap_row;
  logic [127:0]       tap_data;
  logic               head_drain;
  logic [127:0]       head_data;
  logic               next_drain;
  logic [6:0]         next_row;
  logic [127:0]       next_data;

  gccd_lane_rows #(
    .D           (D),
    .LOOKUP_STAGE(LOOKUP_STAGE),
    .TAP_STAGE   (TAP_STAGE)
  ) u_rows (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        ((fill_valid && fill_decode) || (rotate_valid && !rotate_slice)),
    .in_decode       (fill_valid || !rotate_drain),
    .in_row          (fill_valid ? fill_row : rotate_line),
    .in_data         (fill_valid ? fill_data : corrected_row),
    .chunk_valid     (chunk_valid),
    .chunk_first     (chunk_first),
    .chunk_data      (chunk_data),
    .lookup_valid    (lookup_row_valid),
    .lookup_row      (lookup_row),
    .tap_valid       (tap_valid),
    .tap_row         (tap_row),
    .tap_data        (tap_data),
    .head_drain      (head_drain),
    .head_data       (head_data),
    .next_drain      (next_drain),
    .next_row        (next_row),
    .next_data       (next_data)
  );

  // Column syndromes
  logic               column_valid;
  logic [D-1:0][6:0]  column_index;
  logic [D-1:0][7:0]  column_s1;
  logic [D-1:0][7:0]  column_s3;
  logic [D-1:0][7:0]  column_s5;

  gccd_col_syndrome #(.D(D)) u_column_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_valid  (rotate_valid && rotate_slice),
    .slice_first  (rotate_line[4:0] == 5'd0),
    .slice_last   (rotate_line[4:0] == 5'd31),
    .slice_tile   (rotate_line[6:5]),
    .slice_data   (read_data),
    .emit_enable  (emit_enable),
    .handoff_ready(handoff_ready),
    .out_valid    (column_valid),
    .out_column   (column_index),
    .out_s1       (column_s1),
    .out_s3       (column_s3),
    .out_s5       (column_s5)
  );

  // Syndrome front ends
  logic [D-1:0]      syndrome_valid;
  logic [D-1:0][7:0] syndrome_s1;
  logic [D-1:0][7:0] syndrome_s3;
  logic [D-1:0][7:0] syndrome_s5;

  for (genvar unit = 0; unit < D; unit++) begin : g_front
    gccd_bch_syndrome u_syndrome (
      .clk           (clk),
      .rst_n         (rst_n),
      .chunk_valid   (chunk_valid[unit]),
      .chunk_first   (chunk_first[unit]),
      .chunk_data    (chunk_data[unit]),
      .syndrome_valid(syndrome_valid[unit]),
      .s1            (syndrome_s1[unit]),
      .s3            (syndrome_s3[unit]),
      .s5            (syndrome_s5[unit])
    );
  end

  // Line syndromes of this cycle, rows from the front ends or columns from the hand-off
  logic [D-1:0]      line_valid;
  logic [D-1:0][6:0] line_index;
  logic [D-1:0][7:0] line_s1;
  logic [D-1:0][7:0] line_s3;
  logic [D-1:0][7:0] line_s5;
  logic [D-1:0][7:0] line_e3;
  logic [D-1:0][7:0] line_e5;

  logic [T3-1:0]      rs3_error_valid;
  logic [T3-1:0][6:0] rs3_error_index;
  logic [T3-1:0][7:0] rs3_error_value;
  logic [T5-1:0]      rs5_error_valid;
  logic [T5-1:0][6:0] rs5_error_index;
  logic [T5-1:0][7:0] rs5_error_value;

  always_comb begin
    for (int unit = 0; unit < D; unit++) begin
      if (pass_column) begin
        line_valid[unit] = column_valid;
        line_index[unit] = column_index[unit];
        line_s1[unit] = column_s1[unit];
        line_s3[unit] = column_s3[unit];
        line_s5[unit] = column_s5[unit];
      end else begin
        line_valid[unit] = syndrome_valid[unit];
        line_index[unit] = lookup_row;
        line_s1[unit] = syndrome_s1[unit];
        line_s3[unit] = syndrome_s3[unit];
        line_s5[unit] = syndrome_s5[unit];
      end
    end
  end

  // Effective S3 and S5 of a line are its outer-code error values
  always_comb begin
    for (int unit = 0; unit < D; unit++) begin
      line_e3[unit] = 8'd0;
      line_e5[unit] = 8'd0;
      for (int entry = 0; entry < T3; entry++) begin
        if (rs3_error_valid[entry] && rs3_error_index[entry] == line_index[unit]) begin
          line_e3[unit] = rs3_error_value[entry];
        end
      end
      for (int entry = 0; entry < T5; entry++) begin
        if (rs5_error_valid[entry] && rs5_error_index[entry] == line_index[unit]) begin
          line_e5[unit] = rs5_error_value[entry];
        end
      end
    end
  end

  // Back-end inputs
  logic [D-1:0]      decode_valid;
  logic [D-1:0][6:0] decode_line;
  logic [D-1:0][7:0] decode_s1;
  logic [D-1:0][7:0] decode_s3;
  logic [D-1:0][7:0] decode_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= '0;
    end else begin
      decode_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_line <= line_index;
    decode_s1 <= line_s1;
    decode_s3 <= line_e3;
    decode_s5 <= line_e5;
  end

  // Back ends
  for (genvar unit = 0; unit < D; unit++) begin : g_back
    gccd_bch_decoder #(.TAG_WIDTH(7)) u_decoder (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (decode_valid[unit]),
      .in_level  (pass_level),
      .in_s1     (decode_s1[unit]),
      .in_s3     (decode_s3[unit]),
      .in_s5     (decode_s5[unit]),
      .in_tag    (decode_line[unit]),
      .out_valid (decoder_valid[unit]),
      .out_tag   (decoder_tag[unit]),
      .out_fail  (decoder_fail[unit]),
      .out_count (decoder_count[unit]),
      .out_index (decoder_index[unit]),
      .out_delta1(decoder_delta1[unit]),
      .out_delta3(decoder_delta3[unit]),
      .out_delta5(decoder_delta5[unit])
    );
  end

  // Results, dropped in a pass whose outer decode failed
  logic correct;

  assign correct = !pass_rs_fail;

  always_comb begin
    row_tag = '0;
    row_count = '0;
    row_index = '0;
    row_delta1 = '0;
    row_delta3 = '0;
    row_delta5 = '0;
    for (int unit = 0; unit < D; unit++) begin
      if (decoder_valid[unit]) begin
        row_tag = row_tag | decoder_tag[unit];
        row_count = row_count | decoder_count[unit];
        row_index = row_index | decoder_index[unit];
        row_delta1 = row_delta1 | decoder_delta1[unit];
        row_delta3 = row_delta3 | decoder_delta3[unit];
        row_delta5 = row_delta5 | decoder_delta5[unit];
      end
    end
  end

  assign row_write = |decoder_valid && !pass_column;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row_entry_valid[entry] = correct && 2'(entry) < row_count;
      row_entry_value[entry] = !tap_data[row_index[entry]];
    end
  end

  always_comb begin
    for (int unit = 0; unit < D; unit++) begin
      column_write[unit] = decoder_valid[unit] && pass_column;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        column_entry_valid[unit][entry] = correct && 2'(entry) < decoder_count[unit];
      end
    end
  end

  assign result_valid = |decoder_valid;

  always_comb begin
    result_corrected = '0;
    result_fail = 1'b0;
    for (int unit = 0; unit < D; unit++) begin
      if (decoder_valid[unit]) begin
        result_fail = result_fail | decoder_fail[unit];
        if (correct) begin
          result_corrected = result_corrected + 4'(decoder_count[unit]);
        end
      end
    end
  end

  // Outer syndromes of the next pass, from the read syndromes and the corrections apart
  logic                 read_valid;
  logic                 read_group;
  logic [D-1:0][7:0]    read_s1;
  logic [D-1:0][7:0]    read_s3;
  logic [D-1:0][7:0]    read_s5;
  logic                 delta_valid;
  logic                 delta_group;
  logic [D-1:0][7:0]    delta_s1;
  logic [D-1:0][7:0]    delta_s3;
  logic [D-1:0][7:0]    delta_s5;
  logic [2*T3-1:0][7:0] read_syndromes3;
  logic [2*T3-1:0][7:0] delta_syndromes3;
  logic [2*T5-1:0][7:0] read_syndromes5;
  logic [2*T5-1:0][7:0] delta_syndromes5;

  // The feeds are registered, since the step terms behind them are deep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      read_valid <= |line_valid;
      delta_valid <= |decoder_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= pass_column;
    delta_group <= pass_column;
    read_s1 <= '0;
    read_s3 <= '0;
    read_s5 <= '0;
    delta_s1 <= '0;
    delta_s3 <= '0;
    delta_s5 <= '0;
    if (pass_column) begin
      read_s1 <= line_s1;
      read_s3 <= line_s3;
      read_s5 <= line_s5;
      if (correct) begin
        delta_s1 <= decoder_delta1;
        delta_s3 <= decoder_delta3;
        delta_s5 <= decoder_delta5;
      end
    end else begin
      for (int unit = 0; unit < D; unit++) begin
        if (line_valid[unit]) begin
          read_s1[0] <= line_s1[unit];
          read_s3[0] <= line_s3[unit];
          read_s5[0] <= line_s5[unit];
        end
      end
      if (correct) begin
        delta_s1[0] <= row_delta1;
        delta_s3[0] <= row_delta3;
        delta_s5[0] <= row_delta5;
      end
    end
  end

  gccd_rs_syndrome #(.WEIGHT(3), .T(T3), .GROUP(D)) u_read_syndromes3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (vector_clear),
    .in_valid (read_valid),
    .in_group (read_group),
    .in_s1    (read_s1),
    .in_s3    (read_s3),
    .in_s5    (read_s5),
    .syndromes(read_syndromes3)
  );

  gccd_rs_syndrome #(.WEIGHT(5), .T(T5), .GROUP(D)) u_read_syndromes5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (vector_clear),
    .in_valid (read_valid),
    .in_group (read_group),
    .in_s1    (read_s1),
    .in_s3    (read_s3),
    .in_s5    (read_s5),
    .syndromes(read_syndromes5)
  );

  gccd_rs_syndrome #(.WEIGHT(3), .T(T3), .GROUP(D)) u_delta_syndromes3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (vector_clear),
    .in_valid (delta_valid),
    .in_group (delta_group),
    .in_s1    (delta_s1),
    .in_s3    (delta_s3),
    .in_s5    (delta_s5),
    .syndromes(delta_syndromes3)
  );

  gccd_rs_syndrome #(.WEIGHT(5), .T(T5), .GROUP(D)) u_delta_syndromes5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (vector_clear),
    .in_valid (delta_valid),
    .in_group (delta_group),
    .in_s1    (delta_s1),
    .in_s3    (delta_s3),
    .in_s5    (delta_s5),
    .syndromes(delta_syndromes5)
  );

  // Outer decoders, run between passes
  gccd_rs_decoder #(.T(T3)) u_rs_decoder3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (rs3_start),
    .syndromes  (read_syndromes3 ^ delta_syndromes3),
    .busy       (),
    .done       (rs3_done),
    .fail       (rs3_fail),
    .error_valid(rs3_error_valid),
    .error_index(rs3_error_index),
    .error_value(rs3_error_value)
  );

  gccd_rs_decoder #(.T(T5)) u_rs_decoder5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (rs5_start),
    .syndromes  (read_syndromes5 ^ delta_syndromes5),
    .busy       (),
    .done       (rs5_done),
    .fail       (rs5_fail),
    .error_valid(rs5_error_valid),
    .error_index(rs5_error_index),
    .error_value(rs5_error_value)
  );

  // Drain rows and their S1 check
  function automatic logic [127:0][7:0] row_s1_weights();
    logic [127:0][7:0] weights;
    for (int column = 0; column < 128; column++) begin
      weights[column] = gf_alpha_pow(127 - column);
    end
    return weights;
  endfunction

  localparam logic [127:0][7:0] S1_WEIGHT = row_s1_weights();

  logic [7:0] head_s1;
  logic [7:0] drain_s1;
  logic       drain_row_bad;
  logic       drain_bad;

  always_comb begin
    head_s1 = 8'd0;
    for (int column = 0; column < 128; column++) begin
      if (head_data[column]) begin
        head_s1 = head_s1 ^ S1_WEIGHT[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_drain) begin
      drain_s1 <= head_s1;
    end
  end

  assign drain_row_bad = drain_s1 != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bad <= 1'b0;
    end else if (next_drain) begin
      drain_bad <= (drain_bad && next_row != 7'd0) || drain_row_bad;
    end
  end

  assign own_drain_valid = next_drain;
  assign own_drain_last = next_row == 7'd127;
  assign own_drain_data = next_data;
  assign own_drain_status = {drain_uncorrectable || drain_row_bad || (drain_bad && next_row != 7'd0), drain_corrected};
  assign drain_last_out = next_drain && next_row == 7'd127;

  // The row at the tap must be the one whose decode returns
  always @(posedge clk) begin
    if (rst_n && row_write) begin
      assert (tap_valid && tap_row == row_tag);
    end
    if (rst_n && !pass_column && |syndrome_valid) begin
      assert (lookup_row_valid);
    end
  end

endmodule
