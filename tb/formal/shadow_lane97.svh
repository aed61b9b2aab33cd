  // Shadow of lane mutant 97: entry 2 of column 102 recording its value on a miss. The value
  // of an entry is read only into the slice write of its tile column, so the shadow must agree
  // with the design wherever that write takes the entry.
  localparam int SHADOW_COLUMN = 102;
  localparam int SHADOW_ENTRY = 2;
  localparam int SHADOW_TILE = SHADOW_COLUMN / 32;

  if (D != 1) begin : g_shadow_width
    $error("the shadow of lane mutant 97 is written for one decoder unit");
  end

  logic shadow_value;
  logic shadow_read;

  always_ff @(posedge clk) begin
    if (record && flip[SHADOW_COLUMN] && !u_column_lists.hit[SHADOW_COLUMN][SHADOW_ENTRY]) begin
      shadow_value <= corrected_row[SHADOW_COLUMN];
    end
  end

  assign shadow_read = u_column_lists.mask_tile == 2'(SHADOW_TILE)
    && u_column_lists.recorded[SHADOW_TILE] && u_column_lists.hit[SHADOW_COLUMN][SHADOW_ENTRY];

  // Fill bursts as the top sends them: 128 rows in consecutive cycles, the first only while
  // the lane reports itself free
  logic [6:0] shadow_fill_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_fill_rows <= 7'd0;
    end else if (fill_valid) begin
      shadow_fill_rows <= fill_first ? 7'd127 : shadow_fill_rows - 7'd1;
    end
  end

  always_comb begin
    if (shadow_fill_rows != 7'd0) begin
      shadow_fill_burst: assume (fill_valid && !fill_first);
    end else begin
      shadow_fill_start: assume (!fill_valid || (fill_first && own_free));
    end
  end

  // The back end's results are cut loose. A decode at level L finds at most L errors (a level
  // of 0 decodes as level 1), as the decoder's own proof shows for the level that it took seven
  // cycles before.
  logic [DECODER_LATENCY:1][1:0] shadow_level;

  always_ff @(posedge clk) begin
    shadow_level <= {shadow_level[DECODER_LATENCY-1:1], pass_level};
  end

  always_comb begin
    if (decoder_valid[0]) begin
      shadow_count: assume (decoder_count[0] <= shadow_level[DECODER_LATENCY] || decoder_count[0] == 2'd1);
    end
  end

  // Pass state
  logic [1:0] shadow_engine;
  logic [2:0] shadow_pass;
  logic       shadow_running;
  logic       shadow_resting;
  logic       shadow_row_run;
  logic       shadow_column_run;
  logic [7:0] shadow_issued;
  logic [7:0] shadow_results;

  assign shadow_engine = u_ctrl.engine;
  assign shadow_pass = u_ctrl.pass_index;
  assign shadow_running = shadow_engine == 2'd2 || shadow_engine == 2'd3;
  assign shadow_resting = shadow_engine == 2'd0 || shadow_engine == 2'd1;
  assign shadow_row_run = shadow_running && !pass_column;
  assign shadow_column_run = shadow_running && pass_column;
  assign shadow_issued = shadow_engine == 2'd3 ? 8'd128 : 8'(u_ctrl.issue_count);
  assign shadow_results = 8'd128 - u_ctrl.lines_left;

  // Lines in flight by age, in cycles since their read was issued: the read pipeline (1 to 4),
  // the delay line feeding the front end (5 to 8), the front end (9, 10), the back-end input
  // (11), the back end (12 to 17) and its result (18)
  logic [18:1] shadow_row_age;
  logic [3:0]  shadow_slice_age;
  logic [3:0]  shadow_last_slice_age;
  logic [3:0]  shadow_drain_age;
  logic [7:0]  shadow_row_count;
  logic [7:0]  shadow_slice_count;
  logic [7:0]  shadow_back_count;
  logic [7:0]  shadow_loads;

  always_comb begin
    shadow_row_age[1] = access_valid && !access_slice && !access_drain;
    shadow_row_age[2] = sram_valid && !sram_slice && !sram_drain;
    shadow_row_age[3] = capture_valid && !capture_slice && !capture_drain;
    shadow_row_age[4] = rotate_valid && !rotate_slice && !rotate_drain;
    for (int stage = 0; stage < 4; stage++) begin
      shadow_row_age[5 + stage] = u_rows.stage_decode[stage];
    end
    shadow_row_age[9] = g_front[0].u_syndrome.partial_last;
    shadow_row_age[10] = syndrome_valid[0];
    shadow_row_age[11] = decode_valid[0];
    for (int stage = 1; stage <= 6; stage++) begin
      shadow_row_age[11 + stage] = g_back[0].u_decoder.stage_valid[stage];
    end
    shadow_row_age[18] = decoder_valid[0];

    shadow_slice_age = {rotate_valid && rotate_slice, capture_valid && capture_slice,
                        sram_valid && sram_slice, access_valid && access_slice};
    shadow_last_slice_age = shadow_slice_age & {rotate_line[4:0] == 5'd31, capture_line[4:0] == 5'd31,
                                                sram_line[4:0] == 5'd31, access_line[4:0] == 5'd31};
    shadow_drain_age = {rotate_valid && rotate_drain, capture_valid && capture_drain,
                        sram_valid && sram_drain, access_valid && access_drain};

    shadow_row_count = '0;
    for (int age = 1; age <= 18; age++) begin
      shadow_row_count = shadow_row_count + 8'(shadow_row_age[age]);
    end
    shadow_slice_count = '0;
    for (int age = 0; age < 4; age++) begin
      shadow_slice_count = shadow_slice_count + 8'(shadow_slice_age[age]);
    end
    shadow_back_count = '0;
    for (int age = 11; age <= 18; age++) begin
      shadow_back_count = shadow_back_count + 8'(shadow_row_age[age]);
    end
    shadow_loads = (shadow_issued - shadow_slice_count) >> 5;
  end

  // Back-end results, oldest first, with their tags
  logic [7:0][6:0] shadow_back_tag;
  logic [7:0]      shadow_back_valid;

  always_comb begin
    shadow_back_valid[0] = decoder_valid[0];
    shadow_back_tag[0] = decoder_tag[0];
    shadow_back_valid[1] = g_back[0].u_decoder.stage_valid[6];
    shadow_back_tag[1] = g_back[0].u_decoder.stage6_tag;
    shadow_back_valid[2] = g_back[0].u_decoder.stage_valid[5];
    shadow_back_tag[2] = g_back[0].u_decoder.stage5_tag;
    shadow_back_valid[3] = g_back[0].u_decoder.stage_valid[4];
    shadow_back_tag[3] = g_back[0].u_decoder.stage4_tag;
    shadow_back_valid[4] = g_back[0].u_decoder.stage_valid[3];
    shadow_back_tag[4] = g_back[0].u_decoder.stage3_tag;
    shadow_back_valid[5] = g_back[0].u_decoder.stage_valid[2];
    shadow_back_tag[5] = g_back[0].u_decoder.stage2_tag;
    shadow_back_valid[6] = g_back[0].u_decoder.stage_valid[1];
    shadow_back_tag[6] = g_back[0].u_decoder.stage1_tag;
    shadow_back_valid[7] = decode_valid[0];
    shadow_back_tag[7] = decode_line[0];
  end

  // Orderings
  logic          shadow_row_spaced;
  logic          shadow_row_phased;
  logic [6:1]    shadow_drain_row;
  logic [6:0]    shadow_drain_line [1:6];
  int            shadow_drain_first;
  logic          shadow_drain_ordered;
  logic [6:0]    shadow_slice_line [4];
  logic [7:0]    shadow_slice_expected;
  logic          shadow_slices_ordered;
  logic [6:0]    shadow_expected;
  logic          shadow_ordered;
  logic          shadow_levels;

  assign shadow_drain_row = {u_rows.stage_valid[1] && !u_rows.stage_decode[1],
                             u_rows.stage_valid[0] && !u_rows.stage_decode[0], shadow_drain_age};
  assign shadow_drain_line = '{access_line, sram_line, capture_line, rotate_line, u_rows.g_stage[0].row_index,
                               u_rows.g_stage[1].row_index};
  assign shadow_slice_line = '{access_line, sram_line, capture_line, rotate_line};

  always_comb begin
    // Rows of a row pass four cycles apart
    shadow_row_spaced = 1'b1;
    for (int first = 1; first <= 18; first++) begin
      for (int second = first + 1; second <= 18; second++) begin
        if ((second - first) % 4 != 0 && shadow_row_age[first] && shadow_row_age[second]) begin
          shadow_row_spaced = 1'b0;
        end
      end
    end

    // While rows are issued, each row in flight is a whole number of issue gaps old
    shadow_row_phased = 1'b1;
    for (int age = 1; age <= 18; age++) begin
      if (shadow_row_age[age] && (age + int'(u_ctrl.issue_gap)) % 4 != 0) shadow_row_phased = 1'b0;
    end
    if (u_ctrl.issue_gap != 2'd0 && !shadow_row_age[4 - u_ctrl.issue_gap]) shadow_row_phased = 1'b0;

    // Drain rows one a cycle in row order, up to row 127, which ends the drain at age 6
    shadow_drain_first = 0;
    for (int age = 6; age >= 1; age--) begin
      if (shadow_drain_row[age]) shadow_drain_first = age;
    end
    shadow_drain_ordered = 1'b1;
    for (int age = 1; age <= 6; age++) begin
      if (u_ctrl.drain_issuing) begin
        if (shadow_drain_row[age] != (age <= int'(u_ctrl.drain_row))) shadow_drain_ordered = 1'b0;
        if (shadow_drain_row[age] && shadow_drain_line[age] != 7'(u_ctrl.drain_row - 7'(age))) begin
          shadow_drain_ordered = 1'b0;
        end
      end else if (u_ctrl.drain_active) begin
        if (shadow_drain_first != 0 && age > shadow_drain_first && !shadow_drain_row[age]) shadow_drain_ordered = 1'b0;
        if (shadow_drain_row[age] && shadow_drain_line[age] != 7'(127 + shadow_drain_first - age)) begin
          shadow_drain_ordered = 1'b0;
        end
      end else if (shadow_drain_row[age]) begin
        shadow_drain_ordered = 1'b0;
      end
    end
    if (u_ctrl.drain_active && !u_ctrl.drain_issuing && shadow_drain_first == 0) shadow_drain_ordered = 1'b0;

    // Slices in flight are the last ones issued
    shadow_slices_ordered = 1'b1;
    shadow_slice_expected = shadow_issued - 8'd1;
    for (int age = 0; age < 4; age++) begin
      if (shadow_slice_age[age]) begin
        if (shadow_slice_line[age] != 7'(shadow_slice_expected)) shadow_slices_ordered = 1'b0;
        shadow_slice_expected = shadow_slice_expected - 8'd1;
      end
    end

    // Column results in column order
    shadow_ordered = 1'b1;
    shadow_expected = 7'(shadow_results);
    for (int slot = 0; slot < 8; slot++) begin
      if (shadow_back_valid[slot]) begin
        if (shadow_back_tag[slot] != shadow_expected) shadow_ordered = 1'b0;
        shadow_expected = shadow_expected + 7'd1;
      end
    end

    // Back-end levels
    shadow_levels = 1'b1;
    for (int stage = 1; stage < DECODER_LATENCY; stage++) begin
      if (g_back[0].u_decoder.stage_valid[stage] && shadow_level[stage] != pass_level) shadow_levels = 1'b0;
    end
    if (decoder_valid[0] && shadow_level[DECODER_LATENCY] != pass_level) shadow_levels = 1'b0;
  end

  // The check and the invariants that it rests on, proved together as one property so that
  // k-induction closes over one clock edge
  typedef struct packed {
    logic read;
    logic pass_range;
    logic idle_pass;
    logic rest;
    logic fill;
    logic drain;
    logic drain_order;
    logic slots;
    logic run;
    logic row_pass;
    logic row_lines;
    logic row_spacing;
    logic row_gap;
    logic row_chunk;
    logic column_pass;
    logic column_lines;
    logic column_beats;
    logic column_held;
    logic column_handoff;
    logic column_next;
    logic column_slices;
    logic column_order;
    logic back_level;
    logic entry_valid;
    logic recorded;
    logic recorded_hit;
    logic record_hit;
  } shadow_holds_t;

  shadow_holds_t shadow_holds;

  always_comb begin
    // Every read of the entry's value
    shadow_holds.read = !shadow_read || shadow_value == u_column_lists.entry_value[SHADOW_COLUMN][SHADOW_ENTRY];

    // Pass engine and outer-code hand-over
    shadow_holds.pass_range = shadow_pass <= 3'd5;
    shadow_holds.idle_pass = (shadow_engine != 2'd0 || ((shadow_pass == 3'd0 || shadow_pass == 3'd5) && emit_enable))
      && (!u_ctrl.rs3_wait || shadow_pass >= 3'd2) && (!u_ctrl.rs5_wait || shadow_pass >= 3'd4);
    shadow_holds.rest = !shadow_resting
      || (shadow_row_age == '0 && shadow_slice_age == '0 && u_column_syndrome.beats_left == '0);

    // Fills, drains and slots
    shadow_holds.fill = u_ctrl.fill_active == (shadow_fill_rows != 7'd0)
      && (shadow_fill_rows == 7'd0 || 7'(u_ctrl.fill_row_held + shadow_fill_rows) == 7'd0);
    shadow_holds.drain = ((shadow_drain_age == '0 && !u_ctrl.drain_issuing) || u_ctrl.drain_active)
      && !(u_ctrl.drain_active && u_ctrl.fill_active);
    shadow_holds.drain_order = shadow_drain_ordered;
    shadow_holds.slots = (u_ctrl.slot_done & ~u_ctrl.slot_busy) == 2'b00
      && (shadow_engine == 2'd0 || (u_ctrl.slot_busy[u_ctrl.engine_slot] && !u_ctrl.slot_done[u_ctrl.engine_slot]))
      && (!u_ctrl.drain_active || !u_ctrl.slot_done[u_ctrl.drain_slot])
      && (!u_ctrl.drain_active || shadow_engine == 2'd0 || u_ctrl.drain_slot != u_ctrl.engine_slot);
    shadow_holds.run = !shadow_running
      || (shadow_drain_age == '0 && !u_ctrl.drain_active && !u_ctrl.fill_active
          && u_ctrl.lines_left != 8'd0 && u_ctrl.lines_left <= 8'd128);

    // Row pass
    shadow_holds.row_pass = !shadow_row_run
      || (shadow_slice_age == '0 && u_column_syndrome.beats_left == '0 && emit_enable);
    shadow_holds.row_lines = !shadow_row_run || u_ctrl.lines_left == 8'd128 - shadow_issued + shadow_row_count;
    shadow_holds.row_spacing = !shadow_row_run || shadow_row_spaced;
    shadow_holds.row_gap = !shadow_row_run || shadow_engine != 2'd2 || shadow_row_phased;
    shadow_holds.row_chunk = !shadow_row_run
      || ((!u_rows.stage_decode[1] || g_front[0].u_syndrome.position == 2'd1)
          && (!u_rows.stage_decode[2] || g_front[0].u_syndrome.position == 2'd2)
          && (!u_rows.stage_decode[3] || g_front[0].u_syndrome.position == 2'd3));

    // Column pass, 32 results for each tile column loaded
    shadow_holds.column_pass = !shadow_column_run || shadow_row_age[10:1] == '0;
    shadow_holds.column_lines = !shadow_column_run
      || u_ctrl.lines_left
         == 8'd128 - (shadow_loads << 5) + 8'(u_column_syndrome.beats_left) + shadow_back_count;
    shadow_holds.column_beats = !shadow_column_run
      || (u_column_syndrome.beats_left <= 6'd32 && (shadow_loads != 8'd0 || u_column_syndrome.beats_left == '0));
    shadow_holds.column_held = !shadow_column_run || emit_enable
      || (shadow_issued <= 8'd63 && (u_column_syndrome.beats_left == '0 || u_column_syndrome.beats_left == 6'd32)
          && u_ctrl.lines_left == 8'd128 && shadow_back_count == 8'd0);
    shadow_holds.column_handoff = !shadow_column_run
      || ((!shadow_last_slice_age[0] || u_column_syndrome.beats_left <= 6'd2)
          && (!shadow_last_slice_age[1] || u_column_syndrome.beats_left <= 6'd1)
          && (shadow_last_slice_age[3:2] == '0 || u_column_syndrome.beats_left == '0)
          && (shadow_last_slice_age == '0 || u_column_syndrome.beats_left == '0 || emit_enable));
    shadow_holds.column_next = !shadow_column_run || u_column_syndrome.beats_left == '0
      || (u_column_syndrome.next_column == 5'(6'd32 - u_column_syndrome.beats_left)
          && u_column_syndrome.handoff_tile == 2'(shadow_loads - 8'd1));
    shadow_holds.column_slices = !shadow_column_run || shadow_slices_ordered;
    shadow_holds.column_order = !shadow_column_run || shadow_ordered;
    shadow_holds.back_level = !shadow_running || shadow_levels;

    // The third entry of the column is valid only from its decode in C3 until C1 of the next
    // codeword decodes the column again, and the recorded flag of its tile column is clear
    // over that time, so its hit never meets the flag
    shadow_holds.entry_valid = !u_column_lists.entry_valid[SHADOW_COLUMN][SHADOW_ENTRY]
      || shadow_pass == 3'd0
      || (shadow_pass == 3'd1 && (!shadow_running || shadow_results <= 8'(SHADOW_COLUMN)))
      || (shadow_pass == 3'd5 && (shadow_engine == 2'd0 || (shadow_running && shadow_results > 8'(SHADOW_COLUMN))));
    shadow_holds.recorded = !u_column_lists.recorded[SHADOW_TILE]
      || shadow_pass == 3'd2 || shadow_pass == 3'd4
      || ((shadow_pass == 3'd3 || shadow_pass == 3'd5)
          && (shadow_engine == 2'd1 || (shadow_running && shadow_results <= 8'(32 * SHADOW_TILE))));
    shadow_holds.recorded_hit = !u_column_lists.recorded[SHADOW_TILE]
      || !u_column_lists.hit[SHADOW_COLUMN][SHADOW_ENTRY];
    shadow_holds.record_hit = !(shadow_row_age[4] && pass_apply) || !u_column_lists.hit[SHADOW_COLUMN][SHADOW_ENTRY];
  end

  always_comb begin
    shadow_check: assert (shadow_holds == '1);
  end
