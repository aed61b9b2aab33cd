// Lane control: slots, fill, the six passes, the outer-code hand-over and the drain.
// One pass engine takes a codeword from its fill through R1, C1, R2, C2, R3 and C3, issuing
// one bank read per row or slice, and moves on when all 128 lines of a pass have their
// results. Three cycles later the outer syndromes of the next pass are final, so the RS
// decoders start and the accumulators clear. Drains run between passes of the engine.
module gccd_lane_ctrl #(
  parameter int D = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_valid,
  input  logic        fill_first,
  input  logic        grant,
  output logic        fill_slot,
  output logic [6:0]  fill_row,
  output logic        fill_decode,

  output logic        issue_valid,
  output logic        issue_slice,
  output logic        issue_drain,
  output logic        issue_slot,
  output logic [6:0]  issue_line,
  input  logic        handoff_ready,

  output logic [1:0]  pass_level,
  output logic        pass_column,
  output logic        pass_apply,
  output logic        pass_rs_fail,
  output logic        emit_enable,

  input  logic        result_valid,
  input  logic [3:0]  result_corrected,
  input  logic        result_fail,

  output logic        vector_clear,
  output logic        rs3_start,
  output logic        rs5_start,
  input  logic        rs3_done,
  input  logic        rs3_fail,
  input  logic        rs5_done,
  input  logic        rs5_fail,

  input  logic        drain_last_out,
  output logic [9:0]  drain_corrected,
  output logic        drain_uncorrectable,

  output logic        own_free,
  output logic        own_done
);

  localparam int ROW_SPACING = 4 / D;
  localparam int LAST_PASS = 5;
  localparam logic [9:0] CORRECTED_MAX = '1;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_ISSUE,
    ENGINE_TAIL
  } engine_state_t;

  engine_state_t engine;
  logic          engine_slot;
  logic [2:0]    pass_index;
  logic [6:0]    issue_count;
  logic [1:0]    issue_gap;
  logic [7:0]    lines_left;
  logic          pass_last;
  logic          last_result;
  logic          pass_finished;
  logic          fill_pass;
  logic          start_ok;
  logic          engine_row;
  logic          engine_slice;

  logic [1:0]    vector_timer;
  logic          vector_pending;
  logic          rs3_wait;
  logic          rs5_wait;
  logic          rs_fail;
  logic          rs_ready;
  logic          handover;

  logic [1:0]    slot_busy;
  logic [1:0]    slot_done;
  logic          older_slot;
  logic          fill_active;
  logic          fill_slot_held;
  logic [6:0]    fill_row_held;
  logic          fill_start;

  logic          grant_pending;
  logic          drain_active;
  logic          drain_issuing;
  logic          drain_slot;
  logic [6:0]    drain_row;
  logic          drain_start;

  logic [1:0][9:0] corrected;
  logic [1:0]      uncorrectable;
  logic [3:0]      corrected_add;
  logic            corrected_slot;
  logic [10:0]     corrected_sum;

  // Pass attributes
  assign pass_column = pass_index[0];
  assign pass_level = pass_index[2:1] + 2'd1;
  assign pass_apply = !pass_index[0] && pass_index != 3'd0;
  assign pass_last = pass_index == 3'(LAST_PASS);
  assign pass_rs_fail = rs_fail;

  // At D = 4 the level-1 row pass runs on the fill stream itself
  assign fill_decode = D == 4;
  assign fill_pass = D == 4 && pass_index == 3'd0;

  // Fill
  assign fill_start = fill_valid && fill_first;
  assign fill_row = fill_first ? 7'd0 : fill_row_held;
  assign fill_slot = fill_first ? slot_busy[0] : fill_slot_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_slot_held <= 1'b0;
      fill_row_held <= 7'd0;
    end else if (fill_valid) begin
      fill_active <= fill_row != 7'd127;
      fill_slot_held <= fill_slot;
      fill_row_held <= fill_row + 7'd1;
    end
  end

  // Issue
  assign engine_row = engine == ENGINE_ISSUE && !pass_column && !fill_pass && issue_gap == 2'd0;
  assign engine_slice = engine == ENGINE_ISSUE && pass_column
    && (issue_count[4:0] != 5'd31 || issue_count[6:5] == 2'd0 || handoff_ready);

  assign issue_valid = engine_row || engine_slice || drain_issuing;
  assign issue_slice = engine_slice;
  assign issue_drain = drain_issuing;
  assign issue_line = drain_issuing ? drain_row : issue_count;
  assign issue_slot = drain_issuing ? drain_slot : engine_slot;

  // Pass engine, counting one line a result in a row pass and D in a column pass
  assign last_result = lines_left == (pass_column ? 8'(D) : 8'd1);
  assign pass_finished = engine == ENGINE_TAIL && result_valid && last_result;
  assign rs_ready = !vector_pending && !rs3_wait && !rs5_wait;
  assign emit_enable = rs_ready;
  assign start_ok = !slot_busy[!engine_slot] && !drain_active && !fill_active && (pass_column || rs_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      engine_slot <= 1'b0;
      pass_index <= 3'd0;
      issue_count <= 7'd0;
      issue_gap <= 2'd0;
    end else if (fill_start) begin
      engine <= D == 4 ? ENGINE_ISSUE : ENGINE_WAIT;
      engine_slot <= fill_slot;
      pass_index <= 3'd0;
    end else begin
      case (engine)
        ENGINE_WAIT: begin
          if (start_ok) begin
            engine <= ENGINE_ISSUE;
            issue_count <= 7'd0;
            issue_gap <= 2'd0;
          end
        end

        ENGINE_ISSUE: begin
          if (fill_pass) begin
            if (fill_valid && fill_row == 7'd127) begin
              engine <= ENGINE_TAIL;
            end
          end else if (engine_row) begin
            issue_count <= issue_count + 7'd1;
            issue_gap <= 2'(ROW_SPACING - 1);
            if (issue_count == 7'd127) begin
              engine <= ENGINE_TAIL;
            end
          end else if (engine_slice) begin
            issue_count <= issue_count + 7'd1;
            if (issue_count == 7'd127) begin
              engine <= ENGINE_TAIL;
            end
          end else if (!pass_column) begin
            issue_gap <= issue_gap - 2'd1;
          end
        end

        ENGINE_TAIL: begin
          if (pass_finished) begin
            if (pass_last) begin
              engine <= ENGINE_IDLE;
            end else begin
              engine <= ENGINE_WAIT;
              pass_index <= pass_index + 3'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Lines still to come, reloaded while no pass runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_left <= 8'd128;
    end else if (engine == ENGINE_IDLE || engine == ENGINE_WAIT) begin
      lines_left <= 8'd128;
    end else if (result_valid) begin
      lines_left <= lines_left - (pass_column ? 8'(D) : 8'd1);
    end
  end

  // Outer-code hand-over, three cycles after the last line while the syndromes settle
  assign handover = vector_pending && vector_timer == 2'd0;
  assign vector_clear = handover;
  assign rs3_start = handover && pass_index >= 3'd2;
  assign rs5_start = handover && pass_index >= 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_pending <= 1'b0;
      vector_timer <= 2'd0;
      rs3_wait <= 1'b0;
      rs5_wait <= 1'b0;
      rs_fail <= 1'b0;
    end else begin
      if (pass_finished && !pass_last) begin
        vector_pending <= 1'b1;
        vector_timer <= 2'd2;
      end else if (handover) begin
        vector_pending <= 1'b0;
      end else if (vector_pending) begin
        vector_timer <= vector_timer - 2'd1;
      end

      if (fill_start) begin
        rs_fail <= 1'b0;
      end else if (handover) begin
        rs3_wait <= rs3_start;
        rs5_wait <= rs5_start;
        rs_fail <= 1'b0;
      end else begin
        if (rs3_wait && rs3_done) begin
          rs3_wait <= 1'b0;
        end
        if (rs5_wait && rs5_done) begin
          rs5_wait <= 1'b0;
        end
        rs_fail <= rs_fail || (rs3_wait && rs3_done && rs3_fail) || (rs5_wait && rs5_done && rs5_fail);
      end
    end
  end

  // Drain, after a grant, once no level-1 row decode is in flight
  assign drain_start = grant_pending && slot_done[older_slot] && !drain_active && !fill_active
    && engine != ENGINE_ISSUE && engine != ENGINE_TAIL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pending <= 1'b0;
      drain_active <= 1'b0;
      drain_issuing <= 1'b0;
      drain_slot <= 1'b0;
      drain_row <= 7'd0;
    end else begin
      // A grant while no codeword is finished is dropped
      if (drain_start) begin
        grant_pending <= 1'b0;
      end else if (grant && own_done) begin
        grant_pending <= 1'b1;
      end

      if (drain_start) begin
        drain_active <= 1'b1;
        drain_issuing <= 1'b1;
        drain_slot <= older_slot;
        drain_row <= 7'd0;
      end else begin
        if (drain_issuing) begin
          drain_row <= drain_row + 7'd1;
          if (drain_row == 7'd127) begin
            drain_issuing <= 1'b0;
          end
        end
        if (drain_last_out) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  // Slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_done <= 2'b00;
      older_slot <= 1'b0;
    end else begin
      if (fill_start) begin
        slot_busy[fill_slot] <= 1'b1;
        slot_done[fill_slot] <= 1'b0;
        older_slot <= slot_busy[!fill_slot] ? !fill_slot : fill_slot;
      end

      if (engine == ENGINE_TAIL && pass_finished && pass_last) begin
        slot_done[engine_slot] <= 1'b1;
      end

      if (drain_start) begin
        slot_done[older_slot] <= 1'b0;
      end

      if (drain_last_out) begin
        slot_busy[drain_slot] <= 1'b0;
        older_slot <= !drain_slot;
      end
    end
  end

  // Status of each slot
  assign corrected_sum = {1'b0, corrected[corrected_slot]} + 11'(corrected_add);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_add <= 4'd0;
      corrected_slot <= 1'b0;
      corrected <= '0;
      uncorrectable <= 2'b00;
    end else begin
      corrected_add <= result_corrected;
      corrected_slot <= engine_slot;

      if (corrected_sum > 11'(CORRECTED_MAX)) begin
        corrected[corrected_slot] <= CORRECTED_MAX;
      end else begin
        corrected[corrected_slot] <= corrected_sum[9:0];
      end

      if (pass_last && engine != ENGINE_IDLE && (result_fail || (pass_finished && rs_fail))) begin
        uncorrectable[engine_slot] <= 1'b1;
      end

      if (fill_start) begin
        corrected[fill_slot] <= 10'd0;
        uncorrectable[fill_slot] <= 1'b0;
      end
    end
  end

  assign drain_corrected = corrected[drain_slot];
  assign drain_uncorrectable = uncorrectable[drain_slot];

  // Status to the top
  assign own_free = !(&slot_busy) && engine == ENGINE_IDLE && !fill_active && !drain_active && !grant_pending;
  assign own_done = slot_done[older_slot] && !grant_pending && !drain_active;

endmodule
