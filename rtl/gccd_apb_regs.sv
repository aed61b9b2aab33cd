// APB3 registers.
// Every access completes with no wait state. The read data and the error flag are
// registered from the address phase and load on every edge, reset or not, so an access
// in the first cycle after the reset ends already sees the register values.
module gccd_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        counter_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        hold_input,

  input  logic        event_update,
  input  logic [3:0]  event_in_count,
  input  logic [3:0]  event_out_count,
  input  logic [3:0]  event_uncorrectable_count,
  input  logic [3:0]  event_framing_count,
  input  logic [13:0] event_corrected_sum
);

  import gccd_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CODEWORDS_IN = 12'h010;
  localparam logic [11:0] ADDR_CODEWORDS_OUT = 12'h014;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h018;
  localparam logic [11:0] ADDR_FRAMING = 12'h01C;
  localparam logic [11:0] ADDR_CORRECTED_BITS = 12'h020;

  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_VERSION, 4'(LANES), 4'(D)};

  logic        core_active;
  logic [31:0] codewords_in;
  logic [31:0] codewords_out;
  logic [31:0] uncorrectable;
  logic [31:0] framing;
  logic [31:0] corrected_bits;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        control_write;

  // Core state as seen here
  gccd_sync u_core_active_sync (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (core_rst_n),
    .q    (core_active)
  );

  // Address decode
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, hold_input};
        writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {31'd0, core_active};
      end
      ADDR_CODEWORDS_IN: begin
        read_value = codewords_in;
      end
      ADDR_CODEWORDS_OUT: begin
        read_value = codewords_out;
      end
      ADDR_UNCORRECTABLE: begin
        read_value = uncorrectable;
      end
      ADDR_FRAMING: begin
        read_value = framing;
      end
      ADDR_CORRECTED_BITS: begin
        read_value = corrected_bits;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Response
  logic access_error;

  always_ff @(posedge pclk) begin
    apb_prdata <= (apb_psel && !apb_pwrite) ? read_value : '0;
    access_error <= apb_psel && (!mapped || (apb_pwrite && !writable));
  end

  // Both flags stay low while the APB domain is in reset
  assign apb_pready = rst_n;
  assign apb_pslverr = access_error && rst_n;

  // Control register
  assign control_write = apb_psel && apb_penable && apb_pwrite && apb_pready && apb_paddr == ADDR_CTRL;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_input <= 1'b0;
    end else if (control_write) begin
      hold_input <= apb_pwdata[0];
    end
  end

  // Counters, cleared by either reset
  always_ff @(posedge pclk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      codewords_in <= '0;
      codewords_out <= '0;
      uncorrectable <= '0;
      framing <= '0;
      corrected_bits <= '0;
    end else if (event_update) begin
      codewords_in <= codewords_in + 32'(event_in_count);
      codewords_out <= codewords_out + 32'(event_out_count);
      uncorrectable <= uncorrectable + 32'(event_uncorrectable_count);
      framing <= framing + 32'(event_framing_count);
      corrected_bits <= corrected_bits + 32'(event_corrected_sum);
    end
  end

endmodule
