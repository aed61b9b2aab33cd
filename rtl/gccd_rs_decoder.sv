// Outer Reed-Solomon decoder of one coset vector, T = 2 or 3.
// We run Berlekamp-Massey on the 2T syndromes at two cycles an iteration, search the 128
// line indices ten a cycle, and take each root's value by Forney's rule in a four-stage
// pipeline that starts while the search goes on. Done comes exactly LATENCY cycles after
// start (31 at T = 3, 26 at T = 2), and the results hold until the next start.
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

  localparam int SEARCH_WIDTH = 10;
  localparam int SEARCH_GROUPS = (128 + SEARCH_WIDTH - 1) / SEARCH_WIDTH;
  localparam int LAST_UPDATE = 4 * T - 2;
  localparam int SEARCH_FIRST = LAST_UPDATE + 1;
  localparam int SEARCH_LAST = SEARCH_FIRST + SEARCH_GROUPS - 1;
  localparam int CAPTURE_LAST = SEARCH_LAST + 1;
  localparam int LATENCY = CAPTURE_LAST + T + 4;

  // The evaluation point of line index k is alpha^(k + 128). We take the power for the
  // upper four bits of k from a table and add the lower three by constant multipliers.
  function automatic logic [15:0][7:0] locator_bases();
    logic [15:0][7:0] bases;
    for (int high = 0; high < 16; high++) begin
      bases[high] = ALPHA[(8 * high + 128) % 255];
    end
    return bases;
  endfunction

  localparam logic [15:0][7:0] LOCATOR_BASE = locator_bases();

  function automatic logic [7:0] locator_of(input logic [6:0] index);
    logic [7:0] point;
    point = LOCATOR_BASE[index[6:3]];
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (index[bit_index]) begin
        point = gf_mul(point, ALPHA[1 << bit_index]);
      end
    end
    return point;
  endfunction

  function automatic logic in_range(input logic [5:0] value, input int low, input int high);
    return int'(value) >= low && int'(value) <= high;
  endfunction

  // Sequencing
  // The phase flags are decoded from the next step and registered, to keep the decode
  // off the multiplier paths.
  logic [5:0] step;
  logic [5:0] step_next;
  logic       busy_next;
  logic       first_step;
  logic       update_step;
  logic       discrepancy_step;
  logic       evaluator_step;
  logic       evaluator_first;
  logic       rotate_step;
  logic       search_last;
  logic       capture_step;
  logic       finish_step;
  logic [2:0] iteration;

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
      update_step <= 1'b0;
      discrepancy_step <= 1'b0;
      evaluator_step <= 1'b0;
      evaluator_first <= 1'b0;
      rotate_step <= 1'b0;
      search_last <= 1'b0;
      capture_step <= 1'b0;
      finish_step <= 1'b0;
    end else begin
      step <= step_next;
      busy <= busy_next;
      first_step <= busy_next && step_next == 6'd1;
      update_step <= busy_next && in_range(step_next, 2, LAST_UPDATE) && !step_next[0];
      discrepancy_step <= busy_next && in_range(step_next, 3, LAST_UPDATE - 1) && step_next[0];
      evaluator_step <= busy_next && in_range(step_next, SEARCH_FIRST + 1, SEARCH_FIRST + T - 1);
      evaluator_first <= busy_next && int'(step_next) == SEARCH_FIRST + 1;
      rotate_step <= busy_next && (step_next == 6'd1 || (in_range(step_next, 2, LAST_UPDATE) && !step_next[0])
                                   || in_range(step_next, SEARCH_FIRST, SEARCH_FIRST + T - 2));
      search_last <= busy_next && int'(step_next) == SEARCH_LAST;
      capture_step <= busy_next && in_range(step_next, SEARCH_FIRST + 1, CAPTURE_LAST);
      finish_step <= busy_next && int'(step_next) == LATENCY - 1;
    end
  end

  // Iteration r updates at step 2r
  assign iteration = step[3:1];

  // Key equation state
  // The syndromes rotate once an iteration, so that S_(r+1) down to S_(r-2) always sit
  // at the same places. The discrepancy register is the only input of the inverse.
  logic [2*T-1:0][7:0] syndrome;
  logic [T:1][7:0]     lambda;
  logic [T:1][7:0]     lambda_load;
  logic [T:1][7:0]     auxiliary;
  logic [7:0]          discrepancy;
  logic [7:0]          inverse;
  logic                scale_pending;
  logic [2:0]          length;
  logic                lengthen;
  logic [T-1:1][7:0]   evaluator;

  // Root state
  logic [SEARCH_WIDTH-1:0] roots;
  logic [2:0]              root_count;
  logic [6:0]              capture_base;
  logic [T-1:0]            nth_valid;
  logic [T-1:0][3:0]       nth_position;
  logic [T-1:0]            slot_write;
  logic [T-1:0][6:0]       slot_index;
  logic [2:0]              roots_found;

  // Forney pipeline
  logic [1:0]      forney_next;
  logic            forney_start;
  logic [3:1]      forney_valid;
  logic [3:1][1:0] forney_slot;
  logic [6:0]      forney_index;
  logic [7:0]      locator;
  logic [2:1][7:0] locator_power;
  logic [7:0]      omega_at_root;
  logic [7:0]      omega_held;
  logic [7:0]      omega_sum;
  logic [7:0]      derivative_sum;

  // Multipliers
  logic [T:1][7:0] dot_syndrome;
  logic [7:0]      newest_syndrome;
  logic [T:1][7:0] dot_product;
  logic [7:0]      dot_sum;
  logic [T:2][7:0] scale_left;
  logic [T:2][7:0] scale_product;
  logic [7:0]      inverse_out;

  assign newest_syndrome = syndrome[0];

  for (genvar i = 1; i <= T; i++) begin : g_tap
    assign dot_syndrome[i] = syndrome[2*T-i];
  end

  assign locator_power[1] = locator;
  assign locator_power[2] = gf_square_linear(locator);

  // Dot multipliers
  for (genvar i = 1; i <= T; i++) begin : g_dot
    logic [7:0] forney_left;
    logic [7:0] forney_right;
    logic       masked;
    logic [7:0] left;
    logic [7:0] right;

    if (i < T) begin : g_omega
      assign forney_left = evaluator[i];
      assign forney_right = locator_power[i];
    end else if (i % 2 == 1) begin : g_derivative
      assign forney_left = lambda[i];
      assign forney_right = locator_power[i-1];
    end else begin : g_idle
      assign forney_left = 8'h00;
      assign forney_right = 8'h00;
    end

    // Omega_k must not see the syndromes that rotated round past S_1
    if (i >= 3) begin : g_mask_always
      assign masked = evaluator_step;
    end else if (i == 2) begin : g_mask_first
      assign masked = evaluator_first;
    end else begin : g_mask_never
      assign masked = 1'b0;
    end

    always_comb begin
      if (forney_valid[1]) begin
        left = forney_left;
        right = forney_right;
      end else if (update_step) begin
        left = discrepancy;
        right = auxiliary[i];
      end else if (masked) begin
        left = 8'h00;
        right = dot_syndrome[i];
      end else begin
        left = lambda[i];
        right = dot_syndrome[i];
      end
    end

    assign dot_product[i] = gf_mul(left, right);
  end

  always_comb begin
    dot_sum = newest_syndrome;
    for (int i = 1; i <= T; i++) begin
      dot_sum = dot_sum ^ dot_product[i];
    end
  end

  // Scale multipliers
  always_comb begin
    for (int i = 2; i <= T; i++) begin
      scale_left[i] = auxiliary[i];
    end
    if (forney_valid[3]) begin
      scale_left[2] = omega_held;
    end
    for (int i = 2; i <= T; i++) begin
      scale_product[i] = gf_mul(scale_left[i], inverse);
    end
  end

  assign inverse_out = gf_inverse(discrepancy);

  // Locator after the step
  // The first step does iteration 0 outright, because its discrepancy is S_1.
  always_comb begin
    if (first_step) begin
      lambda_load = '0;
      lambda_load[1] = syndrome[0];
    end else begin
      for (int i = 1; i <= T; i++) begin
        lambda_load[i] = lambda[i] ^ dot_product[i];
      end
    end
  end

  assign lengthen = discrepancy != 8'h00 && {length, 1'b0} <= {1'b0, iteration};

  always_ff @(posedge clk) begin
    if (start) begin
      syndrome <= syndromes;
    end else if (rotate_step) begin
      syndrome <= {syndrome[0], syndrome[2*T-1:1]};
    end

    if (first_step || update_step) begin
      lambda <= lambda_load;
    end

    if (start) begin
      discrepancy <= syndromes[0];
    end else if (first_step) begin
      discrepancy <= syndrome[1] ^ gf_square_linear(syndrome[0]);
    end else if (discrepancy_step) begin
      discrepancy <= dot_sum;
    end else if (forney_valid[1]) begin
      discrepancy <= derivative_sum;
    end

    if (first_step) begin
      auxiliary <= '0;
      auxiliary[1] <= inverse_out;
      auxiliary[2] <= {7'd0, syndrome[0] == 8'h00};
    end else if (update_step && lengthen) begin
      auxiliary[1] <= 8'h01;
      for (int i = 2; i <= T; i++) begin
        auxiliary[i] <= lambda[i-1];
      end
    end else if (update_step) begin
      auxiliary[1] <= 8'h00;
      for (int i = 2; i <= T; i++) begin
        auxiliary[i] <= auxiliary[i-1];
      end
    end else if (discrepancy_step && scale_pending) begin
      auxiliary[1] <= inverse;
      for (int i = 2; i <= T; i++) begin
        auxiliary[i] <= scale_product[i];
      end
    end

    inverse <= inverse_out;

    if (evaluator_step) begin
      for (int k = 1; k < T - 1; k++) begin
        evaluator[k] <= evaluator[k+1];
      end
      evaluator[T-1] <= dot_sum;
    end

    // Forney stages 1 to 3
    // Lambda' at the root goes through the discrepancy register to the inverse.
    locator <= locator_of(forney_index);
    omega_at_root <= omega_sum;
    omega_held <= omega_at_root;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
      scale_pending <= 1'b0;
    end else if (first_step) begin
      length <= {2'd0, syndrome[0] != 8'h00};
      scale_pending <= 1'b0;
    end else if (update_step && lengthen) begin
      length <= iteration + 3'd1 - length;
      scale_pending <= 1'b1;
    end else if (discrepancy_step) begin
      scale_pending <= 1'b0;
    end
  end

  // Search
  gccd_rs_chien #(
    .T(T),
    .WIDTH(SEARCH_WIDTH),
    .GROUPS(SEARCH_GROUPS)
  ) u_chien (
    .clk(clk),
    .load(first_step || update_step),
    .coefficients(lambda_load),
    .last(search_last),
    .roots(roots)
  );

  // Roots of the group in order
  // A locator of degree T or less has at most T roots, so the n-th root of a group goes
  // to slot root_count + n and no slot is ever lost.
  always_comb begin
    logic [2:0] below;
    nth_valid = '0;
    nth_position = '0;
    below = 3'd0;
    for (int j = 0; j < SEARCH_WIDTH; j++) begin
      for (int n = 0; n < T; n++) begin
        if (roots[j] && int'(below) == n) begin
          nth_valid[n] = 1'b1;
          nth_position[n] = nth_position[n] | 4'(j);
        end
      end
      below = below + {2'd0, roots[j]};
    end
    roots_found = below;
  end

  always_comb begin
    slot_write = '0;
    slot_index = '0;
    for (int s = 0; s < T; s++) begin
      for (int n = 0; n <= s; n++) begin
        if (int'(root_count) + n == s) begin
          slot_write[s] = nth_valid[n];
          slot_index[s] = capture_base + 7'(nth_position[n]);
        end
      end
    end
  end

  // Forney terms
  assign forney_start = busy && {1'b0, forney_next} < root_count;

  always_comb begin
    forney_index = error_index[0];
    for (int s = 1; s < T; s++) begin
      if (int'(forney_next) == s) begin
        forney_index = error_index[s];
      end
    end
  end

  // Omega_0 is S_1, which the rotation leaves at place T + 1
  always_comb begin
    omega_sum = syndrome[T+1];
    for (int i = 1; i < T; i++) begin
      omega_sum = omega_sum ^ dot_product[i];
    end
    derivative_sum = lambda[1];
    if (T % 2 == 1) begin
      derivative_sum = derivative_sum ^ dot_product[T];
    end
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
      capture_base <= '0;
      forney_next <= '0;
      forney_valid <= '0;
      forney_slot <= '0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
      error_valid <= '0;
      root_count <= '0;
      capture_base <= '0;
      forney_next <= '0;
      forney_valid <= '0;
    end else begin
      done <= finish_step;

      if (capture_step) begin
        for (int s = 0; s < T; s++) begin
          if (slot_write[s]) begin
            error_index[s] <= slot_index[s];
          end
        end
        root_count <= root_count + roots_found;
        capture_base <= capture_base + 7'(SEARCH_WIDTH);
      end

      if (forney_start) begin
        forney_next <= forney_next + 2'd1;
      end
      forney_valid <= {forney_valid[2:1], forney_start};
      forney_slot <= {forney_slot[2:1], forney_next};

      // Forney stage 4
      if (forney_valid[3]) begin
        error_value[forney_slot[3]] <= scale_product[2];
      end

      if (finish_step) begin
        fail <= int'(length) > T || root_count != length;
        for (int s = 0; s < T; s++) begin
          error_valid[s] <= int'(length) <= T && root_count == length && s < int'(root_count);
        end
      end
    end
  end

endmodule
