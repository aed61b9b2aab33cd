// Codeword events from the core into the APB domain.
// The core side adds up its events while a transfer is under way and hands the totals
// over with a toggle request, holding them until the acknowledge returns. The APB side
// adds a total once per toggle, so no event is counted twice. Both sides take the reset
// of either domain, which drops whatever was in transit.
module gccd_event_sync #(
  parameter int COUNT_WIDTH = 4,
  parameter int SUM_WIDTH = 14
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   codeword_in,
  input  logic                   codeword_out,
  input  logic                   out_uncorrectable,
  input  logic                   out_framing,
  input  logic [9:0]             out_corrected,

  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  output logic                   apb_update,
  output logic [COUNT_WIDTH-1:0] apb_in_count,
  output logic [COUNT_WIDTH-1:0] apb_out_count,
  output logic [COUNT_WIDTH-1:0] apb_uncorrectable_count,
  output logic [COUNT_WIDTH-1:0] apb_framing_count,
  output logic [SUM_WIDTH-1:0]   apb_corrected_sum
);

  // Core side
  logic                   request;
  logic                   acknowledge;
  logic [COUNT_WIDTH-1:0] pending_in;
  logic [COUNT_WIDTH-1:0] pending_out;
  logic [COUNT_WIDTH-1:0] pending_uncorrectable;
  logic [COUNT_WIDTH-1:0] pending_framing;
  logic [SUM_WIDTH-1:0]   pending_sum;
  logic [COUNT_WIDTH-1:0] held_in;
  logic [COUNT_WIDTH-1:0] held_out;
  logic [COUNT_WIDTH-1:0] held_uncorrectable;
  logic [COUNT_WIDTH-1:0] held_framing;
  logic [SUM_WIDTH-1:0]   held_sum;

  logic                   busy;
  logic                   send;
  logic [COUNT_WIDTH-1:0] new_in;
  logic [COUNT_WIDTH-1:0] new_out;
  logic [COUNT_WIDTH-1:0] new_uncorrectable;
  logic [COUNT_WIDTH-1:0] new_framing;
  logic [SUM_WIDTH-1:0]   new_sum;

  assign busy = request ^ acknowledge;
  assign send = !busy && (pending_in != '0 || pending_out != '0);

  // The out_ fields are zero unless codeword_out is set
  assign new_in = COUNT_WIDTH'(codeword_in);
  assign new_out = COUNT_WIDTH'(codeword_out);
  assign new_uncorrectable = COUNT_WIDTH'(out_uncorrectable);
  assign new_framing = COUNT_WIDTH'(out_framing);
  assign new_sum = SUM_WIDTH'(out_corrected);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      pending_in <= '0;
      pending_out <= '0;
      pending_uncorrectable <= '0;
      pending_framing <= '0;
      pending_sum <= '0;
      held_in <= '0;
      held_out <= '0;
      held_uncorrectable <= '0;
      held_framing <= '0;
      held_sum <= '0;
    end else if (send) begin
      request <= !request;
      held_in <= pending_in;
      held_out <= pending_out;
      held_uncorrectable <= pending_uncorrectable;
      held_framing <= pending_framing;
      held_sum <= pending_sum;
      pending_in <= new_in;
      pending_out <= new_out;
      pending_uncorrectable <= new_uncorrectable;
      pending_framing <= new_framing;
      pending_sum <= new_sum;
    end else begin
      pending_in <= pending_in + new_in;
      pending_out <= pending_out + new_out;
      pending_uncorrectable <= pending_uncorrectable + new_uncorrectable;
      pending_framing <= pending_framing + new_framing;
      pending_sum <= pending_sum + new_sum;
    end
  end

  // APB side
  logic request_synced;
  logic request_seen;

  gccd_sync u_request_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // The held totals stay still from the request toggle until the acknowledge returns
  assign apb_update = request_synced ^ request_seen;
  assign apb_in_count = held_in;
  assign apb_out_count = held_out;
  assign apb_uncorrectable_count = held_uncorrectable;
  assign apb_framing_count = held_framing;
  assign apb_corrected_sum = held_sum;

  gccd_sync u_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request_seen),
    .q    (acknowledge)
  );

endmodule
