  // Shadow of lane mutant 90: the mask that the mutant's tap_shift would build, and checks
  // that every consumer of the taps sees the same sums under it
  logic [T:1]      shadow_valid;
  logic            shadow_shift;
  logic [T:0][7:0] shadow_product;
  logic [7:0]      shadow_tap_sum;
  logic [7:0]      shadow_derivative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_shift <= 1'b0;
    end else begin
      shadow_shift <= busy_next && (in_range(step_next, 2, LAST_UPDATE) && !step_next[0]
                                    || !(int'(step_next) >= EVALUATOR_FIRST) && int'(step_next) <= EVALUATOR_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (taps_clear) begin
      shadow_valid <= '0;
    end else if (shadow_shift) begin
      shadow_valid <= {shadow_valid[T-1:1], 1'b1};
    end
  end

  always_comb begin
    for (int i = 0; i <= T; i++) begin
      logic [7:0] operand;
      operand = i == 0 ? ring[2*T] : shadow_valid[i] ? ring[2*T-2*i] : 8'h00;
      if (gamma_select[i]) begin
        operand = gamma;
      end else if (i % 2 == 1 && point_select[i]) begin
        operand = point_power[i-1];
      end
      shadow_product[i] = gf_mul(lambda[i], operand);
    end
    shadow_tap_sum = 8'h00;
    for (int i = 0; i <= T; i++) begin
      shadow_tap_sum = shadow_tap_sum ^ shadow_product[i];
    end
    shadow_derivative = 8'h00;
    for (int i = 1; i <= T; i = i + 2) begin
      shadow_derivative = shadow_derivative ^ shadow_product[i];
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) begin
      assert (!busy || int'(step) <= LATENCY - 1);
      if (discrepancy_step || evaluator_step) assert (shadow_tap_sum == tap_sum);
      if (lambda_load && !first_step) assert (shadow_product == lambda_product);
      if (forney_valid != '0 || forney_issue) assert (shadow_derivative == derivative_at_point);
    end
  end
