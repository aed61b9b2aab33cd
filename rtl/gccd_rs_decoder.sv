// Outer Reed-Solomon decoder of one coset vector, T = 2 or 3.
// We solve the key equation by the inversionless Berlekamp-Massey form, two cycles an iteration
// with the discrepancy registered between them, and then form Omega on the same multipliers.
// The search tries the 128 line indices eight a cycle, and each root it finds goes through a
// six-stage Forney pipeline that reuses those multipliers and inverts Lambda' in two halves.
// Done comes exactly LATENCY = 5T + 24 cycles after start (39 at T = 3, 34 at T = 2), and the
// results hold until the next start.
module gccd_rs_decoder #(
  parameter int T = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [2*T-1:0][7:0] syndromes,
  output logic                busy,
  output logic                done,
  output logic                fail,
  output logic [T-1:0]        error_valid,
  output logic [T-1:0][6:0]   error_index,
  output logic [T-1:0][7:0]   error_value
);

  import gccd_gf_pkg::*;
  import gccd_rs_pkg::*;

  localparam int SEARCH_WIDTH = 8;
  localparam int SEARCH_GROUPS = 128 / SEARCH_WIDTH;
  localparam int RING = 2 * T + 1;
  localparam int LAST_UPDATE = 4 * T;
  localparam int EVALUATOR_FIRST = LAST_UPDATE + 2;
  localparam int EVALUATOR_LAST = LAST_UPDATE + T + 1;
  localparam int RANK_FIRST = LAST_UPDATE + 2;
  localparam int RANK_LAST = RANK_FIRST + SEARCH_GROUPS - 1;
  localparam int LATENCY = RANK_LAST + T + 7;

  // Evaluation point alpha^(k + 128) of line index k
  function automatic logic [127:0][7:0] point_table();
    logic [127:0][7:0] points;
    for (int index = 0; index < 128; index++) begin
      points[index] = ALPHA[(index + 128) % 255];
    end
    return points;
  endfunction

  localparam logic [127:0][7:0] POINTS = point_table();

  function automatic logic in_range(input logic [5:0] value, input int low, input int high);
    return int'(value) >= low && int'(value) <= high;
  endfunction

  // Sequencing
  // Step 1 sets up and takes the first discrepancy, which is S_1. Iteration r updates in step
  // 2r + 2, and the discrepancy of iteration r + 1 follows in step 2r + 3. The evaluator takes
  // T steps from the second step after the last update, when the ring is back in line. The
  // phase flags are decoded from the next step and registered.
  logic [5:0] step;
  logic [5:0] step_next;
  logic       busy_next;
  logic       first_step;
  logic       discrepancy_step;
  logic       update_step;
  logic       lambda_load;
  logic       ring_double;
  logic       tap_shift;
  logic       taps_clear;
  logic       evaluator_step;
  logic [T:0] gamma_select;
  logic [T:1] point_select;
  logic       rank_step;
  logic       finish_step;

  always_comb begin
    if (start) begin
      step_next = 6'd1;
    end else if (busy) begin
      step_next = step + 6'd1;
    end else begin
      step_next = step;
    end
    busy_next = start || (busy && !finish_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
      first_step <= 1'b0;
      discrepancy_step <= 1'b0;
      update_step <= 1'b0;
      lambda_load <= 1'b0;
      ring_double <= 1'b0;
      tap_shift <= 1'b0;
      taps_clear <= 1'b0;
      evaluator_step <= 1'b0;
      gamma_select <= '0;
      point_select <= '0;
      rank_step <= 1'b0;
      finish_step <= 1'b0;
    end else begin
      step <= step_next;
      busy <= busy_next;
      first_step <= busy_next && step_next == 6'd1;
      discrepancy_step <= busy_next && in_range(step_next, 3, LAST_UPDATE - 1) && step_next[0];
      update_step <= busy_next && in_range(step_next, 2, LAST_UPDATE) && !step_next[0];
      lambda_load <= busy_next && (step_next == 6'd1 || in_range(step_next, 2, LAST_UPDATE) && !step_next[0]);
      ring_double <= busy_next && int'(step_next) > LAST_UPDATE;
      tap_shift <= busy_next && (in_range(step_next, 2, LAST_UPDATE) && !step_next[0]
                                 || in_range(step_next, EVALUATOR_FIRST, EVALUATOR_LAST));
      taps_clear <= busy_next && (step_next == 6'd1 || int'(step_next) == LAST_UPDATE);
      evaluator_step <= busy_next && in_range(step_next, EVALUATOR_FIRST, EVALUATOR_LAST);
      // Each multiplier has its own copy of the operand selects, so that no copy drives more
      // than 16 pins.
      gamma_select <= {(T + 1){busy_next && in_range(step_next, 2, LAST_UPDATE) && !step_next[0]}};
      point_select <= {T{busy_next && int'(step_next) > EVALUATOR_LAST}};
      rank_step <= busy_next && in_range(step_next, RANK_FIRST, RANK_LAST);
      finish_step <= busy_next && int'(step_next) == LATENCY - 1;
    end
  end

  // Key equation state
  // The syndromes sit in a ring of 2T + 1 places, S_j at place 2j - 3 (mod 2T + 1) with one
  // place spare, and the ring turns by one place every cycle. It never holds, so that start is
  // the only select that the port drives. Two turns make an iteration, so the discrepancy of
  // iteration r finds S_(r+1-i) at place 2T - 2i, and tap i is masked until r reaches i. After
  // the last update the ring turns by two, which brings S_1 back to tap 0 one step later, and
  // the evaluator then goes through the same taps once a cycle.
  logic [RING-1:0][7:0] ring;
  logic [RING-1:0][7:0] ring_loaded;
  logic [T:1]          tap_valid;
  logic [T:0][7:0]     lambda;
  logic [T:0][7:0]     lambda_next;
  logic [T-1:0][7:0]   auxiliary;
  logic [7:0]          gamma;
  logic [7:0]          discrepancy;
  logic                length_short;
  logic                lengthen;
  logic [2:0]          length;
  logic [2:0]          iteration;

  // Shared multipliers
  // Lambda_i times a tap gives the discrepancy and the evaluator, times gamma the update,
  // and the odd ones times a power of the point give Lambda' in the Forney pipeline. The
  // auxiliary register is free after the last update, so it holds Omega, and its products
  // give Omega at the point.
  logic [T:0][7:0] tap;
  logic [T-1:0][7:0] point_power;
  logic [T:0][7:0] lambda_operand;
  logic [T:0][7:0] lambda_product;
  logic [T:1][7:0] auxiliary_operand;
  logic [T:1][7:0] auxiliary_product;
  logic [7:0]      tap_sum;
  logic [7:0]      omega_at_point;
  logic [7:0]      derivative_at_point;
  logic [7:0]      point;

  always_comb begin
    ring_loaded = '0;
    for (int j = 1; j <= 2 * T; j++) begin
      ring_loaded[(2 * j - 3 + RING) % RING] = syndromes[j-1];
    end
  end

  assign tap[0] = ring[2*T];
  for (genvar i = 1; i <= T; i++) begin : g_tap
    assign tap[i] = tap_valid[i] ? ring[2*T-2*i] : 8'h00;
  end

  assign point_power[0] = 8'h01;
  assign point_power[1] = point;
  if (T > 2) begin : g_point_square
    assign point_power[2] = gf_square_linear(point);
  end

  for (genvar i = 0; i <= T; i++) begin : g_lambda_product
    if (i % 2 == 1) begin : g_odd
      always_comb begin
        if (gamma_select[i]) begin
          lambda_operand[i] = gamma;
        end else if (point_select[i]) begin
          lambda_operand[i] = point_power[i-1];
        end else begin
          lambda_operand[i] = tap[i];
        end
      end
    end else begin : g_even
      assign lambda_operand[i] = gamma_select[i] ? gamma : tap[i];
    end
    assign lambda_product[i] = gf_mul(lambda[i], lambda_operand[i]);
  end

  for (genvar i = 1; i <= T; i++) begin : g_auxiliary_product
    assign auxiliary_operand[i] = point_select[i] ? point_power[i-1] : discrepancy;
    assign auxiliary_product[i] = gf_mul(auxiliary[i-1], auxiliary_operand[i]);
  end

  always_comb begin
    tap_sum = 8'h00;
    for (int i = 0; i <= T; i++) begin
      tap_sum = tap_sum ^ lambda_product[i];
    end
    omega_at_point = 8'h00;
    for (int i = 1; i <= T; i++) begin
      omega_at_point = omega_at_point ^ auxiliary_product[i];
    end
    derivative_at_point = 8'h00;
    for (int i = 1; i <= T; i = i + 2) begin
      derivative_at_point = derivative_at_point ^ lambda_product[i];
    end
  end

  assign lengthen = discrepancy != 8'h00 && length_short;

  // Locator after the step
  always_comb begin
    if (first_step) begin
      lambda_next = '0;
      lambda_next[0] = 8'h01;
    end else begin
      lambda_next[0] = lambda_product[0];
      for (int i = 1; i <= T; i++) begin
        lambda_next[i] = lambda_product[i] ^ auxiliary_product[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ring <= ring_loaded;
    end else if (ring_double) begin
      ring <= {ring[1:0], ring[RING-1:2]};
    end else begin
      ring <= {ring[0], ring[RING-1:1]};
    end

    if (taps_clear) begin
      tap_valid <= '0;
    end else if (tap_shift) begin
      tap_valid <= {tap_valid[T-1:1], 1'b1};
    end

    if (lambda_load) begin
      lambda <= lambda_next;
    end

    // Omega_k for k = 0 .. T-1 arrives in that order
    if (first_step) begin
      auxiliary <= '0;
      auxiliary[0] <= 8'h01;
      gamma <= 8'h01;
    end else if (update_step && lengthen) begin
      auxiliary <= lambda[T-1:0];
      gamma <= discrepancy;
    end else if (update_step) begin
      auxiliary <= {auxiliary[T-2:0], 8'h00};
    end else if (evaluator_step) begin
      auxiliary <= {tap_sum, auxiliary[T-1:1]};
    end

    // The length test is registered with the discrepancy and the zero test left to the
    // update, to keep both off the end of the multiplier tree.
    if (first_step) begin
      discrepancy <= tap[0];
      length_short <= 1'b1;
    end else if (discrepancy_step) begin
      discrepancy <= tap_sum;
      length_short <= {length, 1'b0} <= {1'b0, iteration};
    end

    if (first_step) begin
      length <= '0;
      iteration <= '0;
    end else if (update_step) begin
      if (lengthen) begin
        length <= iteration + 3'd1 - length;
      end
      iteration <= iteration + 3'd1;
    end
  end

  // Search
  logic [SEARCH_WIDTH-1:0] roots;

  gccd_rs_chien #(
    .T(T),
    .WIDTH(SEARCH_WIDTH)
  ) u_chien (
    .clk(clk),
    .load(lambda_load),
    .coefficients(lambda_next[T:1]),
    .constant_term(lambda[0]),
    .roots(roots)
  );

  // Rank the roots of a group
  // A locator of degree T or less with a nonzero constant term has at most T roots, so only
  // the first T of a group are kept, and the n-th of them goes to slot root_count + n.
  logic [T-1:0]      nth_valid;
  logic [T-1:0][2:0] nth_position;
  logic [3:0]        search_group;
  logic [T-1:0]      ranked_valid;
  logic [T-1:0][2:0] ranked_position;
  logic [3:0]        ranked_group;

  always_comb begin
    logic [2:0] below;
    nth_valid = '0;
    nth_position = '0;
    below = 3'd0;
    for (int j = 0; j < SEARCH_WIDTH; j++) begin
      for (int n = 0; n < T; n++) begin
        if (roots[j] && int'(below) == n) begin
          nth_valid[n] = 1'b1;
          nth_position[n] = 3'(j);
        end
      end
      below = below + {2'd0, roots[j]};
    end
  end

  always_ff @(posedge clk) begin
    ranked_position <= nth_position;
    ranked_group <= search_group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranked_valid <= '0;
      search_group <= '0;
    end else if (rank_step) begin
      ranked_valid <= nth_valid;
      search_group <= search_group + 4'd1;
    end else begin
      ranked_valid <= '0;
      search_group <= '0;
    end
  end

  // Place the ranked roots
  logic [1:0]        root_count;
  logic [1:0]        ranked_count;
  logic [T-1:0]      slot_write;
  logic [T-1:0][6:0] slot_index;

  always_comb begin
    slot_write = '0;
    slot_index = '0;
    ranked_count = 2'd0;
    for (int n = 0; n < T; n++) begin
      ranked_count = ranked_count + {1'b0, ranked_valid[n]};
    end
    for (int s = 0; s < T; s++) begin
      for (int n = 0; n <= s; n++) begin
        if (int'(root_count) + n == s) begin
          slot_write[s] = ranked_valid[n];
          slot_index[s] = {ranked_group, ranked_position[n]};
        end
      end
    end
  end

  // Forney pipeline
  // Stage 1 picks the next root, stage 2 looks up its point, stage 3 evaluates Omega and
  // Lambda' there, stages 4 and 5 invert Lambda', and stage 6 writes the value.
  logic [1:0]      forney_next;
  logic            forney_issue;
  logic [6:0]      forney_index;
  logic [5:1]      forney_valid;
  logic [1:0]      value_slot;
  logic [7:0]      numerator;
  logic [7:0]      derivative;
  logic [2:1][7:0] numerator_held;
  logic [11:0]     inverse_half;
  logic [7:0]      inverse;

  assign forney_issue = forney_next < root_count;

  always_ff @(posedge clk) begin
    forney_index <= error_index[0];
    for (int s = 1; s < T; s++) begin
      if (int'(forney_next) == s) begin
        forney_index <= error_index[s];
      end
    end
    point <= POINTS[forney_index];
    numerator <= omega_at_point;
    derivative <= derivative_at_point;
    inverse_half <= inverse_front(derivative);
    numerator_held[1] <= numerator;
    inverse <= inverse_back(inverse_half);
    numerator_held[2] <= numerator_held[1];
  end

  // Control and results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      error_valid <= '0;
      error_index <= '0;
      error_value <= '0;
      root_count <= '0;
      forney_next <= '0;
      forney_valid <= '0;
      value_slot <= '0;
    end else begin
      // A start in the last step cuts the run short, so it gets no done
      done <= finish_step && !start;

      for (int s = 0; s < T; s++) begin
        if (slot_write[s]) begin
          error_index[s] <= slot_index[s];
        end
      end

      if (first_step) begin
        fail <= 1'b0;
        error_valid <= '0;
        root_count <= '0;
        forney_next <= '0;
        forney_valid <= '0;
        value_slot <= '0;
      end else begin
        root_count <= root_count + ranked_count;
        if (forney_issue) begin
          forney_next <= forney_next + 2'd1;
        end
        forney_valid <= {forney_valid[4:1], forney_issue};
        if (forney_valid[5]) begin
          value_slot <= value_slot + 2'd1;
        end
      end

      // Values come out in slot order
      if (forney_valid[5]) begin
        error_value[value_slot] <= gf_mul(numerator_held[2], inverse);
      end

      if (finish_step && !start) begin
        fail <= int'(length) > T || int'(root_count) != int'(length);
        for (int s = 0; s < T; s++) begin
          error_valid[s] <= int'(length) <= T && int'(root_count) == int'(length) && s < int'(root_count);
        end
      end
    end
  end

endmodule
