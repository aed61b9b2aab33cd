  // Top mutant 20: the hand-over never clears the correction syndromes in the cycle of a
  // correction step. The checks below count every line from its read to its result, so
  // that k-induction closes. They follow the pipeline of one decoder unit.
  if (D != 1) begin : g_shadow_units
    $error("the lane proof of top mutant 20 is written for D = 1");
  end

  localparam logic [1:0] SHADOW_IDLE = 2'd0;
  localparam logic [1:0] SHADOW_WAIT = 2'd1;
  localparam logic [1:0] SHADOW_ISSUE = 2'd2;
  localparam logic [1:0] SHADOW_TAIL = 2'd3;

  // Fill bursts of 128 rows, the first only while the lane is free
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

  // Row index of the delay line's first two stages
  logic [6:0] shadow_line_1;
  logic [6:0] shadow_line_2;

  always_ff @(posedge clk) begin
    shadow_line_1 <= fill_valid ? fill_row : rotate_line;
    shadow_line_2 <= shadow_line_1;
  end

  // Engine
  logic [1:0] shadow_engine;
  logic       shadow_running;
  logic       shadow_issue;
  logic       shadow_row_pass;
  logic       shadow_column_pass;

  assign shadow_engine = u_ctrl.engine;
  assign shadow_running = shadow_engine == SHADOW_ISSUE || shadow_engine == SHADOW_TAIL;
  assign shadow_issue = shadow_engine == SHADOW_ISSUE;
  assign shadow_row_pass = shadow_running && !pass_column;
  assign shadow_column_pass = shadow_running && pass_column;

  // Rows from their read to their result, by place in the pipeline
  logic [17:0] shadow_rows;
  logic [7:0]  shadow_results;

  assign shadow_rows[0] = access_valid && !access_slice && !access_drain;
  assign shadow_rows[1] = sram_valid && !sram_slice && !sram_drain;
  assign shadow_rows[2] = capture_valid && !capture_slice && !capture_drain;
  assign shadow_rows[3] = rotate_valid && !rotate_slice && !rotate_drain;
  assign shadow_rows[7:4] = u_rows.stage_decode[3:0];
  assign shadow_rows[8] = g_front[0].u_syndrome.partial_last;
  assign shadow_rows[9] = syndrome_valid[0];
  assign shadow_rows[17:10] = shadow_results;
  assign shadow_results = {decoder_valid[0], g_back[0].u_decoder.stage_valid[6:1], decode_valid[0]};

  // Slices up to the accumulator
  logic [3:0] shadow_slices;
  logic [3:0] shadow_slice_last;

  assign shadow_slices[0] = access_valid && access_slice;
  assign shadow_slices[1] = sram_valid && sram_slice;
  assign shadow_slices[2] = capture_valid && capture_slice;
  assign shadow_slices[3] = rotate_valid && rotate_slice;
  assign shadow_slice_last = shadow_slices & {rotate_line[4:0] == 5'd31, capture_line[4:0] == 5'd31,
                                              sram_line[4:0] == 5'd31, access_line[4:0] == 5'd31};

  // Drained rows up to the drain output
  logic [5:0]      shadow_drains;
  logic [5:0][6:0] shadow_drain_line;

  assign shadow_drains[0] = access_valid && access_drain && !access_slice;
  assign shadow_drains[1] = sram_valid && sram_drain && !sram_slice;
  assign shadow_drains[2] = capture_valid && capture_drain && !capture_slice;
  assign shadow_drains[3] = rotate_valid && rotate_drain && !rotate_slice;
  assign shadow_drains[4] = u_rows.stage_valid[0] && !u_rows.stage_decode[0];
  assign shadow_drains[5] = next_drain;
  assign shadow_drain_line = {shadow_line_2, shadow_line_1, rotate_line, capture_line, sram_line,
                              access_line};

  // Lines left in a pass
  logic [8:0] shadow_issued;
  logic [8:0] shadow_absorbed;
  logic [8:0] shadow_row_left;
  logic [8:0] shadow_column_left;

  assign shadow_issued = shadow_issue ? 9'(u_ctrl.issue_count) : 9'd128;
  assign shadow_absorbed = shadow_issued - 9'($countones(shadow_slices));
  assign shadow_row_left = 9'd128 - shadow_issued + 9'($countones(shadow_rows));
  assign shadow_column_left = 9'd128 - {shadow_absorbed[8:5], 5'd0} + 9'(u_column_syndrome.beats_left)
    + 9'($countones(shadow_results));

  // Drain order
  for (genvar place = 0; place < 6; place++) begin : g_shadow_drain
    logic newest;

    assign newest = shadow_drains[place] && (shadow_drains & 6'((1 << place) - 1)) == 6'd0;

    always_comb begin
      if (newest && !u_ctrl.drain_issuing) begin
        shadow_drain_newest: assert (shadow_drain_line[place] == 7'd127);
      end
      if (place < 5) begin
        if (shadow_drains[place] && shadow_drains[place + 1]) begin
          shadow_drain_next: assert (shadow_drain_line[place] != 7'd0
                                     && shadow_drain_line[place + 1] == shadow_drain_line[place] - 7'd1);
        end
        if (shadow_drains[place] && !shadow_drains[place + 1]) begin
          shadow_drain_gap: assert ((shadow_drains >> place) == 6'd1);
        end
      end
    end
  end

  // Row spacing and chunk position
  for (genvar place = 0; place < 8; place++) begin : g_shadow_row
    always_comb begin
      if (place < 3 && shadow_row_pass && shadow_issue) begin
        shadow_row_gap: assert (shadow_rows[place] == (u_ctrl.issue_gap == 2'(3 - place)));
      end
      if (place < 7 && shadow_rows[place]) begin
        shadow_row_spacing: assert (((shadow_rows[7:0] >> (place + 1)) & 8'b111) == 8'd0);
      end
      if (place > 4 && u_rows.stage_decode[place - 4]) begin
        shadow_row_chunk: assert (g_front[0].u_syndrome.position == 2'(place - 4));
      end
    end
  end

  always_comb begin
    // Passes and slots
    shadow_pass_index: assert (u_ctrl.pass_index <= 3'd5);
    shadow_tail_count: assert (shadow_engine != SHADOW_TAIL || u_ctrl.issue_count == 7'd0);
    shadow_lines_range: assert (u_ctrl.lines_left <= 8'd128
                                && (!shadow_running || u_ctrl.lines_left != 8'd0));
    shadow_done_busy: assert ((u_ctrl.slot_done & ~u_ctrl.slot_busy) == 2'b00);
    shadow_engine_slot: assert (shadow_engine == SHADOW_IDLE
                                || (u_ctrl.slot_busy[u_ctrl.engine_slot]
                                    && !u_ctrl.slot_done[u_ctrl.engine_slot]));
    shadow_other_slot: assert (!(shadow_running
                                 || (shadow_engine == SHADOW_WAIT && u_ctrl.pass_index != 3'd0))
                               || !u_ctrl.slot_busy[!u_ctrl.engine_slot]);

    // Fill
    shadow_fill_active: assert (u_ctrl.fill_active == (shadow_fill_rows != 7'd0));
    shadow_fill_row: assert (shadow_fill_rows == 7'd0
                             || (u_ctrl.fill_row_held + shadow_fill_rows == 7'd0
                                 && shadow_engine == SHADOW_WAIT && u_ctrl.pass_index == 3'd0
                                 && !u_ctrl.drain_active));

    // Drain, between passes only
    shadow_drain_issuing: assert (!u_ctrl.drain_issuing || u_ctrl.drain_active);
    shadow_drain_engine: assert (!u_ctrl.drain_active || shadow_engine == SHADOW_IDLE
                                 || (shadow_engine == SHADOW_WAIT && u_ctrl.pass_index == 3'd0
                                     && u_ctrl.engine_slot != u_ctrl.drain_slot));
    shadow_drain_slot: assert (!u_ctrl.drain_active
                               || (u_ctrl.slot_busy[u_ctrl.drain_slot]
                                   && !u_ctrl.slot_done[u_ctrl.drain_slot]));
    shadow_drain_active: assert (u_ctrl.drain_active == (u_ctrl.drain_issuing || shadow_drains != 6'd0));
    shadow_drain_first: assert (!u_ctrl.drain_issuing
                                || (u_ctrl.drain_row == 7'd0 ? shadow_drains == 6'd0
                                    : shadow_drains[0] && access_line == u_ctrl.drain_row - 7'd1));
    if (u_rows.stage_valid[0]) shadow_stage_row0: assert (u_rows.g_stage[0].row_index == shadow_line_1);
    if (u_rows.stage_valid[1]) shadow_stage_row1: assert (u_rows.g_stage[1].row_index == shadow_line_2);

    // Row pass
    if (shadow_row_pass) begin
      shadow_row_count: assert (9'(u_ctrl.lines_left) == shadow_row_left);
      shadow_row_slices: assert (shadow_slices == 4'd0 && u_column_syndrome.beats_left == '0);
    end

    // Column pass. The last slice of a tile column reaches the accumulator only after the
    // previous hand-off has ended.
    if (shadow_column_pass) begin
      shadow_column_count: assert (9'(u_ctrl.lines_left) == shadow_column_left);
      shadow_column_rows: assert (shadow_rows[9:0] == 10'd0);
      shadow_column_issued: assert (9'($countones(shadow_slices)) <= shadow_issued);
      shadow_slice_line0: assert (!shadow_slices[0] || access_line == u_ctrl.issue_count - 7'd1);
      shadow_slice_line1: assert (!shadow_slices[1]
                                  || sram_line == u_ctrl.issue_count - 7'd1 - 7'(shadow_slices[0]));
      shadow_slice_line2: assert (!shadow_slices[2]
                                  || capture_line == u_ctrl.issue_count - 7'd1
                                                     - 7'($countones(shadow_slices[1:0])));
      shadow_slice_line3: assert (!shadow_slices[3]
                                  || rotate_line == u_ctrl.issue_count - 7'd1
                                                    - 7'($countones(shadow_slices[2:0])));
      shadow_handoff0: assert (!shadow_slice_last[0] || (u_column_syndrome.beats_left <= 2
                               && (u_column_syndrome.beats_left == '0 || emit_enable)));
      shadow_handoff1: assert (!shadow_slice_last[1] || (u_column_syndrome.beats_left <= 1
                               && (u_column_syndrome.beats_left == '0 || emit_enable)));
      shadow_handoff2: assert (shadow_slice_last[3:2] == 2'b00 || u_column_syndrome.beats_left == '0);
    end

    // Between passes
    if (!shadow_running) begin
      shadow_idle_lines: assert (shadow_rows == 18'd0 && shadow_slices == 4'd0
                                 && u_column_syndrome.beats_left == '0);
    end

    // Hand-over, while a column pass may begin
    if (u_ctrl.vector_pending) begin
      shadow_pending_lines: assert (shadow_rows == 18'd0 && u_column_syndrome.beats_left == '0
                                    && u_ctrl.pass_index != 3'd0 && u_ctrl.vector_timer <= 2'd2);
      shadow_pending_engine: assert (shadow_engine == SHADOW_WAIT
                                     || (shadow_engine == SHADOW_ISSUE && pass_column
                                         && u_ctrl.vector_timer != 2'd2
                                         && u_ctrl.issue_count <= 7'(2 - u_ctrl.vector_timer)));
      shadow_pending_step: assert (u_ctrl.vector_timer == 2'd2 || !delta_valid);
    end
  end

  // Mutant 20
  always_comb begin
    shadow_clear_step: assert (!(vector_clear && delta_valid));
  end
