// Proof that what an APB read returns changes only at pclk edges while presetn is high
module proof_reset_crossing
  import gccd_pkg::*;
(
  input  logic                   global_clock,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   det_valid,
  input  logic [63:0]            det_data,
  input  logic                   det_last,
  input  logic                   dec_ready,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  gccd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .det_valid  (det_valid),
    .det_data   (det_data),
    .det_last   (det_last),
    .det_ready  (),
    .dec_valid  (),
    .dec_data   (),
    .dec_last   (),
    .dec_status (),
    .dec_ready  (dec_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // Registers that a read returns
  logic [4:0][31:0] counters;
  logic [1:0]       status;
  logic             control;

  assign counters = {dut.u_apb_regs.codewords_in, dut.u_apb_regs.codewords_out,
                     dut.u_apb_regs.uncorrectable, dut.u_apb_regs.framing,
                     dut.u_apb_regs.corrected_bits};
  assign status = {dut.u_apb_regs.uncorrectable_seen, dut.u_apb_regs.core_active};
  assign control = dut.u_apb_regs.hold_input;

  // APB end of the event crossing
  logic [3:0] request;

  assign request = {dut.u_event_sync.u_request_sync.first_stage,
                    dut.u_event_sync.u_request_sync.q, dut.u_event_sync.request_seen,
                    dut.event_update};

  // Totals that the counters add
  logic [29:0] totals;

  assign totals = {dut.event_in_count, dut.event_out_count, dut.event_uncorrectable_count,
                   dut.event_framing_count, dut.event_corrected_sum};

  // Values one solver step earlier
  // read_slang has no $global_clock, so the script turns the flops on global_clock into flops
  // of the solver step (formalff -clk2ff), and the value of global_clock plays no part.
  logic             started = 1'b0;
  logic             pclk_before = 1'b0;
  logic             clk_before = 1'b0;
  logic             rst_n_before = 1'b0;
  logic             update_before = 1'b0;
  logic [4:0][31:0] counters_before = '0;
  logic [1:0]       status_before = '0;
  logic             control_before = 1'b0;
  logic [3:0]       request_before = '0;
  logic [29:0]      totals_before = '0;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    pclk_before <= pclk;
    clk_before <= clk;
    rst_n_before <= rst_n;
    update_before <= dut.event_update;
    counters_before <= counters;
    status_before <= status;
    control_before <= control;
    request_before <= request;
    totals_before <= totals;
  end

  logic pclk_rose;
  logic clk_rose;

  assign pclk_rose = pclk && !pclk_before;
  assign clk_rose = clk && !clk_before;

  // Both resets at the first step
  always_comb begin
    if (!started) assume (!rst_n && !presetn);
  end

  // rst_n spans two rising edges of pclk
  // The minimum reset length of 4 cycles of the slower clock (Homburg-GCCD interface, section
  // Resets) holds rst_n low across at least three. We assume only the two that the counters'
  // synchronizer needs. With one, rst_n clears the crossing's core end while its APB end goes
  // on, and a send can change the held totals while event_update is high.
  logic [1:0] reset_edges = '0;

  always_ff @(posedge global_clock) begin
    if (!started || rst_n || rst_n_before) begin
      reset_edges <= '0;
    end else if (pclk_rose && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (started && rst_n && !rst_n_before) assume (reset_edges == 2'd2);
  end

  // Properties, in every solver step in which presetn is high
  // A register that a read returns, and the crossing's APB end, keep their value of the step
  // before unless pclk rises in this step. The totals keep their value of the step before in
  // every step in which event_update is high or was high one step earlier, so up to and
  // including the pclk edge that adds them. A step in which presetn rises is checked too,
  // since nothing may change in it.
  always_comb begin
    if (started && presetn && !pclk_rose) begin
      counters_steady: assert (counters == counters_before);
      status_steady: assert (status == status_before);
      control_steady: assert (control == control_before);
      request_steady: assert (request == request_before);
    end
    if (started && presetn && (dut.event_update || update_before)) begin
      totals_steady: assert (totals == totals_before);
    end
  end

  // Reach of the proof
  // A reset of the core alone that starts with a counter above 0 and lasts 4 edges of each
  // clock, then a counter above 0 again after its release.
  logic       loaded_reset = 1'b0;
  logic [2:0] reset_pclk_edges = '0;
  logic [2:0] reset_clk_edges = '0;
  logic       full_reset_done = 1'b0;

  always_ff @(posedge global_clock) begin
    if (!presetn) begin
      loaded_reset <= 1'b0;
      full_reset_done <= 1'b0;
    end else if (!rst_n && rst_n_before) begin
      loaded_reset <= counters_before != '0;
      full_reset_done <= 1'b0;
      reset_pclk_edges <= '0;
      reset_clk_edges <= '0;
    end else if (!rst_n) begin
      if (pclk_rose && reset_pclk_edges != 3'd4) reset_pclk_edges <= reset_pclk_edges + 3'd1;
      if (clk_rose && reset_clk_edges != 3'd4) reset_clk_edges <= reset_clk_edges + 3'd1;
    end else if (!rst_n_before) begin
      full_reset_done <= loaded_reset && reset_pclk_edges == 3'd4 && reset_clk_edges == 3'd4;
    end
  end

  always_comb begin
    if (started && presetn) begin
      fault_reached: cover (!rst_n && rst_n_before && counters_before != '0);
      counted_after_reset: cover (full_reset_done && rst_n && counters != '0);
    end
  end

endmodule
