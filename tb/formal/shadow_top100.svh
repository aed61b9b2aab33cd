  // Shadow of top mutant 100: the error values that the mutant would hold, written in every
  // cycle, and a check that every slot marked valid holds the same value. The roots, the
  // locator's length and the values come in free, so the proof holds for any of them. A
  // locator of degree T or less with a nonzero constant term has at most T roots.
  logic [T-1:0][7:0] shadow_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_value <= '0;
    end else begin
      shadow_value[value_slot] <= free_value;
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    assume (int'(root_count) + int'(ranked_count) <= T);
    if (started) begin
      for (int s = 0; s < T; s++) begin
        if (error_valid[s]) assert (shadow_value[s] == error_value[s]);
      end
    end
  end
