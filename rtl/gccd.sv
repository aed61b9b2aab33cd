// Homburg-GCCD decoder top.
// Detector beats are paired into rows and staged, then each codeword goes as one fill
// burst to a free lane over the west bus (lanes 0 and 1) or the east bus (lanes 2 and 3).
// Finished codewords are drained one at a time in arrival order into the reorder SRAMs
// and leave as beats with their status. The APB registers run on pclk.
module gccd
  import gccd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   det_valid,
  input  logic [63:0]            det_data,
  input  logic                   det_last,
  output logic                   det_ready,

  output logic                   dec_valid,
  output logic [63:0]            dec_data,
  output logic                   dec_last,
  output logic [15:0]            dec_status,
  input  logic                   dec_ready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int K = LANE_SCAN_CHAINS;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic either_rst_n;
  logic core_cross_rst_n;
  logic apb_cross_rst_n;

  gccd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  gccd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // The crossings take the reset of either domain, released in their own clock
  assign either_rst_n = rst_n && presetn;

  gccd_reset_sync u_core_cross_reset_sync (
    .clk       (clk),
    .rst_n     (either_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_cross_rst_n)
  );

  gccd_reset_sync u_apb_cross_reset_sync (
    .clk       (pclk),
    .rst_n     (either_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(apb_cross_rst_n)
  );

  // APB registers and event crossing
  logic        hold_input_apb;
  logic        hold_input;
  logic        codeword_in;
  logic        codeword_out;
  logic        out_uncorrectable;
  logic        out_framing;
  logic [9:0]  out_corrected;
  logic        event_update;
  logic [3:0]  event_in_count;
  logic [3:0]  event_out_count;
  logic [3:0]  event_uncorrectable_count;
  logic [3:0]  event_framing_count;
  logic [13:0] event_corrected_sum;

  gccd_apb_regs u_apb_regs (
    .pclk                     (pclk),
    .rst_n                    (apb_rst_n),
    .counter_rst_n            (apb_cross_rst_n),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .core_rst_n               (core_rst_n),
    .hold_input               (hold_input_apb),
    .event_update             (event_update),
    .event_in_count           (event_in_count),
    .event_out_count          (event_out_count),
    .event_uncorrectable_count(event_uncorrectable_count),
    .event_framing_count      (event_framing_count),
    .event_corrected_sum      (event_corrected_sum)
  );

  gccd_event_sync #(
    .COUNT_WIDTH(4),
    .SUM_WIDTH  (14)
  ) u_event_sync (
    .core_clk               (clk),
    .core_rst_n             (core_cross_rst_n),
    .codeword_in            (codeword_in),
    .codeword_out           (codeword_out),
    .out_uncorrectable      (out_uncorrectable),
    .out_framing            (out_framing),
    .out_corrected          (out_corrected),
    .apb_clk                (pclk),
    .apb_rst_n              (apb_cross_rst_n),
    .apb_update             (event_update),
    .apb_in_count           (event_in_count),
    .apb_out_count          (event_out_count),
    .apb_uncorrectable_count(event_uncorrectable_count),
    .apb_framing_count      (event_framing_count),
    .apb_corrected_sum      (event_corrected_sum)
  );

  // Reset to hold, so a core reset alone never lets det_ready rise before the
  // synchronizer has caught up with a hold_input that the APB side still sets
  gccd_sync #(.RESET_VALUE(1'b1)) u_hold_input_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (hold_input_apb),
    .q    (hold_input)
  );

  // Ingress and staging SRAMs
  logic              stage_enable;
  logic              stage_write;
  logic              stage_read;
  logic [7:0]        stage_address;
  logic [127:0]      stage_write_data;
  logic [127:0]      stage_read_data;
  logic              stage_read_request;
  logic [7:0]        stage_read_address;
  logic [1:0]        stage_slot_full;
  logic [1:0][6:0]   stage_slot_last_row;
  logic              stage_slot_release;
  logic              stage_slot_release_index;
  logic [15:0]       framing_flags;

  gccd_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold_input        (hold_input),
    .det_valid         (det_valid),
    .det_data          (det_data),
    .det_last          (det_last),
    .det_ready         (det_ready),
    .read_request      (stage_read_request),
    .read_address      (stage_read_address),
    .stage_enable      (stage_enable),
    .stage_write       (stage_write),
    .stage_read        (stage_read),
    .stage_address     (stage_address),
    .stage_write_data  (stage_write_data),
    .slot_full         (stage_slot_full),
    .slot_last_row     (stage_slot_last_row),
    .slot_release      (stage_slot_release),
    .slot_release_index(stage_slot_release_index),
    .framing_flags     (framing_flags),
    .codeword_in       (codeword_in)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_stage
    gccd_sram_256x32 u_sram (
      .clk       (clk),
      .enable    (stage_enable),
      .write     (stage_write),
      .read      (stage_read),
      .address   (stage_address),
      .write_data(stage_write_data[TILE_BITS*bank +: TILE_BITS]),
      .write_mask({TILE_BITS{1'b1}}),
      .read_data (stage_read_data[TILE_BITS*bank +: TILE_BITS])
    );
  end

  // Dispatch
  logic [3:0]   lane_fillable;
  logic         fill_start;
  logic [1:0]   fill_lane;
  logic         fill_end;
  logic [1:0]   fill_end_lane;
  logic         west_fill_valid;
  logic         west_fill_first;
  logic [1:0]   west_fill_hop;
  logic [127:0] west_fill_data;
  logic         east_fill_valid;
  logic         east_fill_first;
  logic [1:0]   east_fill_hop;
  logic [127:0] east_fill_data;

  gccd_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slot_full         (stage_slot_full),
    .slot_last_row     (stage_slot_last_row),
    .slot_release      (stage_slot_release),
    .slot_release_index(stage_slot_release_index),
    .read_request      (stage_read_request),
    .read_address      (stage_read_address),
    .stage_read_data   (stage_read_data),
    .lane_fillable     (lane_fillable),
    .fill_start        (fill_start),
    .fill_lane         (fill_lane),
    .fill_end          (fill_end),
    .fill_end_lane     (fill_end_lane),
    .west_fill_valid   (west_fill_valid),
    .west_fill_first   (west_fill_first),
    .west_fill_hop     (west_fill_hop),
    .west_fill_data    (west_fill_data),
    .east_fill_valid   (east_fill_valid),
    .east_fill_first   (east_fill_first),
    .east_fill_hop     (east_fill_hop),
    .east_fill_data    (east_fill_data)
  );

  // Lanes
  // Lane 1 and lane 2 sit next to the top and pass everything for lanes 0 and 3.
  logic                        west_drain_valid;
  logic                        west_drain_last;
  logic [LINE_BITS-1:0]        west_drain_data;
  logic [LANE_STATUS_BITS-1:0] west_drain_status;
  logic [3:0]                  west_stat_free;
  logic [3:0]                  west_stat_done;
  logic                        west_ctl_valid;
  logic [1:0]                  west_ctl_hop;
  logic                        east_drain_valid;
  logic                        east_drain_last;
  logic [LINE_BITS-1:0]        east_drain_data;
  logic [LANE_STATUS_BITS-1:0] east_drain_status;
  logic [3:0]                  east_stat_free;
  logic [3:0]                  east_stat_done;
  logic                        east_ctl_valid;
  logic [1:0]                  east_ctl_hop;

  logic                        west_outer_fill_valid;
  logic                        west_outer_fill_first;
  logic [1:0]                  west_outer_fill_hop;
  logic [LINE_BITS-1:0]        west_outer_fill_data;
  logic                        west_outer_drain_valid;
  logic                        west_outer_drain_last;
  logic [LINE_BITS-1:0]        west_outer_drain_data;
  logic [LANE_STATUS_BITS-1:0] west_outer_drain_status;
  logic                        west_outer_ctl_valid;
  logic [1:0]                  west_outer_ctl_hop;
  logic [3:0]                  west_outer_stat_free;
  logic [3:0]                  west_outer_stat_done;

  logic                        east_outer_fill_valid;
  logic                        east_outer_fill_first;
  logic [1:0]                  east_outer_fill_hop;
  logic [LINE_BITS-1:0]        east_outer_fill_data;
  logic                        east_outer_drain_valid;
  logic                        east_outer_drain_last;
  logic [LINE_BITS-1:0]        east_outer_drain_data;
  logic [LANE_STATUS_BITS-1:0] east_outer_drain_status;
  logic                        east_outer_ctl_valid;
  logic [1:0]                  east_outer_ctl_hop;
  logic [3:0]                  east_outer_stat_free;
  logic [3:0]                  east_outer_stat_done;

  gccd_lane u_lane0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*K +: K]),
    .scan_out         (scan_out[0*K +: K]),
    .near_fill_valid  (west_outer_fill_valid),
    .near_fill_first  (west_outer_fill_first),
    .near_fill_hop    (west_outer_fill_hop),
    .near_fill_data   (west_outer_fill_data),
    .far_fill_valid   (),
    .far_fill_first   (),
    .far_fill_hop     (),
    .far_fill_data    (),
    .far_drain_valid  (1'b0),
    .far_drain_last   (1'b0),
    .far_drain_data   ('0),
    .far_drain_status ('0),
    .near_drain_valid (west_outer_drain_valid),
    .near_drain_last  (west_outer_drain_last),
    .near_drain_data  (west_outer_drain_data),
    .near_drain_status(west_outer_drain_status),
    .near_ctl_valid   (west_outer_ctl_valid),
    .near_ctl_hop     (west_outer_ctl_hop),
    .far_ctl_valid    (),
    .far_ctl_hop      (),
    .far_stat_free    (4'd0),
    .far_stat_done    (4'd0),
    .near_stat_free   (west_outer_stat_free),
    .near_stat_done   (west_outer_stat_done)
  );

  gccd_lane u_lane1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*K +: K]),
    .scan_out         (scan_out[1*K +: K]),
    .near_fill_valid  (west_fill_valid),
    .near_fill_first  (west_fill_first),
    .near_fill_hop    (west_fill_hop),
    .near_fill_data   (west_fill_data),
    .far_fill_valid   (west_outer_fill_valid),
    .far_fill_first   (west_outer_fill_first),
    .far_fill_hop     (west_outer_fill_hop),
    .far_fill_data    (west_outer_fill_data),
    .far_drain_valid  (west_outer_drain_valid),
    .far_drain_last   (west_outer_drain_last),
    .far_drain_data   (west_outer_drain_data),
    .far_drain_status (west_outer_drain_status),
    .near_drain_valid (west_drain_valid),
    .near_drain_last  (west_drain_last),
    .near_drain_data  (west_drain_data),
    .near_drain_status(west_drain_status),
    .near_ctl_valid   (west_ctl_valid),
    .near_ctl_hop     (west_ctl_hop),
    .far_ctl_valid    (west_outer_ctl_valid),
    .far_ctl_hop      (west_outer_ctl_hop),
    .far_stat_free    (west_outer_stat_free),
    .far_stat_done    (west_outer_stat_done),
    .near_stat_free   (west_stat_free),
    .near_stat_done   (west_stat_done)
  );

  gccd_lane u_lane2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*K +: K]),
    .scan_out         (scan_out[2*K +: K]),
    .near_fill_valid  (east_fill_valid),
    .near_fill_first  (east_fill_first),
    .near_fill_hop    (east_fill_hop),
    .near_fill_data   (east_fill_data),
    .far_fill_valid   (east_outer_fill_valid),
    .far_fill_first   (east_outer_fill_first),
    .far_fill_hop     (east_outer_fill_hop),
    .far_fill_data    (east_outer_fill_data),
    .far_drain_valid  (east_outer_drain_valid),
    .far_drain_last   (east_outer_drain_last),
    .far_drain_data   (east_outer_drain_data),
    .far_drain_status (east_outer_drain_status),
    .near_drain_valid (east_drain_valid),
    .near_drain_last  (east_drain_last),
    .near_drain_data  (east_drain_data),
    .near_drain_status(east_drain_status),
    .near_ctl_valid   (east_ctl_valid),
    .near_ctl_hop     (east_ctl_hop),
    .far_ctl_valid    (east_outer_ctl_valid),
    .far_ctl_hop      (east_outer_ctl_hop),
    .far_stat_free    (east_outer_stat_free),
    .far_stat_done    (east_outer_stat_done),
    .near_stat_free   (east_stat_free),
    .near_stat_done   (east_stat_done)
  );

  gccd_lane u_lane3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*K +: K]),
    .scan_out         (scan_out[3*K +: K]),
    .near_fill_valid  (east_outer_fill_valid),
    .near_fill_first  (east_outer_fill_first),
    .near_fill_hop    (east_outer_fill_hop),
    .near_fill_data   (east_outer_fill_data),
    .far_fill_valid   (),
    .far_fill_first   (),
    .far_fill_hop     (),
    .far_fill_data    (),
    .far_drain_valid  (1'b0),
    .far_drain_last   (1'b0),
    .far_drain_data   ('0),
    .far_drain_status ('0),
    .near_drain_valid (east_outer_drain_valid),
    .near_drain_last  (east_outer_drain_last),
    .near_drain_data  (east_outer_drain_data),
    .near_drain_status(east_outer_drain_status),
    .near_ctl_valid   (east_outer_ctl_valid),
    .near_ctl_hop     (east_outer_ctl_hop),
    .far_ctl_valid    (),
    .far_ctl_hop      (),
    .far_stat_free    (4'd0),
    .far_stat_done    (4'd0),
    .near_stat_free   (east_outer_stat_free),
    .near_stat_done   (east_outer_stat_done)
  );

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*K] = '0;

  // Collection and reorder SRAMs
  logic              reorder_read_request;
  logic [7:0]        reorder_read_address;
  logic              reorder_read_grant;
  logic [1:0]        reorder_slot_full;
  logic [1:0][10:0]  reorder_slot_status;
  logic              reorder_slot_release;
  logic              reorder_slot_release_index;
  logic              reorder_enable;
  logic              reorder_write;
  logic              reorder_read;
  logic [7:0]        reorder_address;
  logic [127:0]      reorder_write_data;
  logic [127:0]      reorder_read_data;

  gccd_collect u_collect (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .west_drain_valid  (west_drain_valid),
    .west_drain_last   (west_drain_last),
    .west_drain_data   (west_drain_data),
    .west_drain_status (west_drain_status),
    .west_stat_free    (west_stat_free),
    .west_stat_done    (west_stat_done),
    .west_ctl_valid    (west_ctl_valid),
    .west_ctl_hop      (west_ctl_hop),
    .east_drain_valid  (east_drain_valid),
    .east_drain_last   (east_drain_last),
    .east_drain_data   (east_drain_data),
    .east_drain_status (east_drain_status),
    .east_stat_free    (east_stat_free),
    .east_stat_done    (east_stat_done),
    .east_ctl_valid    (east_ctl_valid),
    .east_ctl_hop      (east_ctl_hop),
    .fill_start        (fill_start),
    .fill_lane         (fill_lane),
    .fill_end          (fill_end),
    .fill_end_lane     (fill_end_lane),
    .lane_fillable     (lane_fillable),
    .read_request      (reorder_read_request),
    .read_address      (reorder_read_address),
    .read_grant        (reorder_read_grant),
    .slot_full         (reorder_slot_full),
    .slot_status       (reorder_slot_status),
    .slot_release      (reorder_slot_release),
    .slot_release_index(reorder_slot_release_index),
    .reorder_enable    (reorder_enable),
    .reorder_write     (reorder_write),
    .reorder_read      (reorder_read),
    .reorder_address   (reorder_address),
    .reorder_write_data(reorder_write_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_reorder
    gccd_sram_256x32 u_sram (
      .clk       (clk),
      .enable    (reorder_enable),
      .write     (reorder_write),
      .read      (reorder_read),
      .address   (reorder_address),
      .write_data(reorder_write_data[TILE_BITS*bank +: TILE_BITS]),
      .write_mask({TILE_BITS{1'b1}}),
      .read_data (reorder_read_data[TILE_BITS*bank +: TILE_BITS])
    );
  end

  // Egress
  gccd_egress u_egress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slot_full         (reorder_slot_full),
    .slot_status       (reorder_slot_status),
    .slot_release      (reorder_slot_release),
    .slot_release_index(reorder_slot_release_index),
    .framing_flags     (framing_flags),
    .read_request      (reorder_read_request),
    .read_address      (reorder_read_address),
    .read_grant        (reorder_read_grant),
    .reorder_read_data (reorder_read_data),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_last          (dec_last),
    .dec_status        (dec_status),
    .dec_ready         (dec_ready),
    .codeword_out      (codeword_out),
    .out_uncorrectable (out_uncorrectable),
    .out_framing       (out_framing),
    .out_corrected     (out_corrected)
  );

endmodule
