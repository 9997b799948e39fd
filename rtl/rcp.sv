// ----------------------------------------------------------------------------
// rcp.sv : range-Doppler-angle cube processor top
// ----------------------------------------------------------------------------

module rcp #(
  parameter int N_ENG = 4
) (
  // north
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // south
  input  logic        clk_rx,
  input  logic        rst_rx_n,

  // receiver (clk_rx)
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_sof,
  output logic        rx_ready,

  // report (clk_core)
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        irq_frame,

  // register ring (clk_ring)
  input  logic        ring_in,
  output logic        ring_out,

  // scan
  // Scan chains are stitched in the layout, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  assign scan_out = 8'h00;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The units' assertions are held off by core_rst_n, which lint counts as a
  // synchronous use beside the asynchronous clears.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rx_rst_n;
  logic ring_rst_n;

  rcp_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rcp_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_rst_n)
  );

  rcp_reset_sync u_rst_ring (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // ingest to cube store
  logic                        accept;
  logic                        in_valid;
  logic                        in_g;
  logic [5:0]                  in_r;
  logic [5:0]                  in_p;
  logic [63:0]                 in_data;
  logic                        frame_first;
  logic                        frame_done;
  logic [7:0]                  marker_errors;

  // FFT control and engines
  logic                        fft_start;
  logic                        fft_done;
  logic                        fft_busy;
  logic                        fr_valid;
  logic [1:0]                  fr_pairs;
  logic [5:0]                  fr_r;
  logic [3:0][5:0]             fr_p;
  logic                        fo_valid;
  logic [1:0][3:0][63:0]       fo_data;
  logic                        fw_valid;
  logic [5:0]                  fw_r;
  logic [3:0][5:0]             fw_p;
  logic [1:0][3:0][63:0]       fw_data;
  logic [1:0][1:0]             fw_half;
  logic [N_ENG-1:0][3:0][31:0] eng_op_data;
  logic [3:1][15:0]            eng_op_twiddle_re;
  logic [3:1][16:0]            eng_op_twiddle_diff;
  logic [3:1][16:0]            eng_op_twiddle_sum;
  logic [N_ENG-1:0][3:0][31:0] eng_res_data;

  // reader A, shared by the detector and the readback
  logic                        ra_valid;
  logic                        ra_ready;
  logic [5:0]                  ra_r;
  logic [5:0]                  ra_p;
  logic                        ra_data_valid;
  logic [1:0][63:0]            ra_data;
  logic                        det_ra_valid;
  logic [5:0]                  det_ra_r;
  logic [5:0]                  det_ra_p;
  logic                        rpt_ra_valid;
  logic [5:0]                  rpt_ra_r;
  logic [5:0]                  rpt_ra_p;
  logic                        reader_a_report;

  // reader B, beamformer
  logic                        rb_valid;
  logic                        rb_ready;
  logic [5:0]                  rb_r;
  logic [5:0]                  rb_p;
  logic                        rb_data_valid;
  logic [1:0][63:0]            rb_data;

  // detection
  logic                        detect_start;
  logic                        det_done;
  logic                        cand_valid;
  logic [5:0]                  cand_r;
  logic [5:0]                  cand_d;
  logic [16:0]                 cand_mag;
  logic [6:0]                  det_count;
  logic                        det_overflow;
  logic                        bf_rd_valid;
  logic                        bf_rd_ready;
  logic [5:0]                  bf_rd_index;
  logic                        bf_rd_data_valid;
  logic [63:0]                 bf_rd_data;
  logic                        bf_wr_valid;
  logic                        bf_wr_ready;
  logic [5:0]                  bf_wr_index;
  logic [4:0]                  bf_wr_beam;
  logic [29:0]                 bf_wr_power;
  logic                        list_valid;
  logic                        list_ready;
  logic [5:0]                  list_index;
  logic                        list_data_valid;
  logic [63:0]                 list_data;
  logic                        bf_done;
  logic                        trk_valid;
  logic                        trk_ready;
  logic [5:0]                  trk_r;
  logic [5:0]                  trk_d;
  logic [4:0]                  trk_beam;
  logic                        trk_done;

  // track table and status
  logic [3:0]                  trk_index;
  logic [1:0]                  trk_state;
  logic [11:0]                 trk_range;
  logic [11:0]                 trk_rate;
  logic [10:0]                 trk_angle;
  logic [10:0]                 trk_arate;
  logic [5:0]                  trk_doppler;
  logic [2:0]                  trk_hits;
  logic [2:0]                  trk_misses;
  logic [4:0]                  live_count;
  logic [6:0]                  dropped_frame;
  logic [15:0]                 dropped_total;

  // report and sequence
  logic                        report_start;
  logic [1:0]                  report_readback;
  logic                        last_cube_read;
  logic                        report_done;
  logic [15:0]                 frame_count;
  logic [12:0]                 doppler_cycles;
  logic [6:0]                  last_det_count;
  logic                        last_det_overflow;

  // registers
  logic [1:0]                  readback;
  logic [1:0]                  cfar_train_log2;
  logic [2:0]                  cfar_guard;
  logic [7:0]                  cfar_scale;
  logic [3:0]                  gate_range;
  logic [3:0]                  gate_doppler;
  logic [3:0]                  gate_angle;
  logic [7:0]                  alpha;
  logic [7:0]                  beta;
  logic [2:0]                  confirm;
  logic [2:0]                  misses;
  logic [3:0][31:0]            cal;

  // clock gates
  logic                        engine_enable;
  logic                        beamformer_enable;
  logic                        tracker_enable;
  logic                        clk_bf;
  logic                        clk_trk;

  // ==========================================================================
  // Ingest and cube store
  // ==========================================================================

  rcp_ingest u_ingest (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_sof        (rx_sof),
    .rx_ready      (rx_ready),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .accept        (accept),
    .in_valid      (in_valid),
    .in_g          (in_g),
    .in_r          (in_r),
    .in_p          (in_p),
    .in_data       (in_data),
    .frame_first   (frame_first),
    .frame_done    (frame_done),
    .marker_errors (marker_errors)
  );

  // The detector owns reader A during detection and the readback during the
  // report. The sequencer switches it only while both are idle.
  assign ra_valid = reader_a_report ? rpt_ra_valid : det_ra_valid;
  assign ra_r     = reader_a_report ? rpt_ra_r     : det_ra_r;
  assign ra_p     = reader_a_report ? rpt_ra_p     : det_ra_p;

  rcp_cube #(.N_ENG(N_ENG)) u_cube (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_g          (in_g),
    .in_r          (in_r),
    .in_p          (in_p),
    .in_data       (in_data),
    .fr_valid      (fr_valid),
    .fr_pairs      (fr_pairs),
    .fr_r          (fr_r),
    .fr_p          (fr_p),
    .fo_valid      (fo_valid),
    .fo_data       (fo_data),
    .fw_valid      (fw_valid),
    .fw_r          (fw_r),
    .fw_p          (fw_p),
    .fw_data       (fw_data),
    .fw_half       (fw_half),
    .ra_valid      (ra_valid),
    .ra_ready      (ra_ready),
    .ra_r          (ra_r),
    .ra_p          (ra_p),
    .ra_data_valid (ra_data_valid),
    .ra_data       (ra_data),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_r          (rb_r),
    .rb_p          (rb_p),
    .rb_data_valid (rb_data_valid),
    .rb_data       (rb_data)
  );

  // ==========================================================================
  // Doppler pass
  // ==========================================================================

  rcp_fft_ctrl #(.N_ENG(N_ENG)) u_fft_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .start               (fft_start),
    .done                (fft_done),
    .busy                (fft_busy),
    .fr_valid            (fr_valid),
    .fr_pairs            (fr_pairs),
    .fr_r                (fr_r),
    .fr_p                (fr_p),
    .fo_valid            (fo_valid),
    .fo_data             (fo_data),
    .fw_valid            (fw_valid),
    .fw_r                (fw_r),
    .fw_p                (fw_p),
    .fw_data             (fw_data),
    .fw_half             (fw_half),
    .eng_op_data         (eng_op_data),
    .eng_op_twiddle_re   (eng_op_twiddle_re),
    .eng_op_twiddle_diff (eng_op_twiddle_diff),
    .eng_op_twiddle_sum  (eng_op_twiddle_sum),
    .eng_res_data        (eng_res_data)
  );

  for (genvar e = 0; e < N_ENG; e++) begin : g_eng
    logic clk_eng;

    rcp_clock_gate u_cg_eng (
      .clk     (clk_core),
      .enable  (engine_enable),
      .scan_en (scan_en),
      .gclk    (clk_eng)
    );

    rcp_fft_engine u_eng (
      .clk             (clk_eng),
      .op_data         (eng_op_data[e]),
      .op_twiddle_re   (eng_op_twiddle_re),
      .op_twiddle_diff (eng_op_twiddle_diff),
      .op_twiddle_sum  (eng_op_twiddle_sum),
      .res_data        (eng_res_data[e])
    );
  end

  // ==========================================================================
  // Detection, beamforming and tracking
  // ==========================================================================

  rcp_detector u_det (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start           (detect_start),
    .done            (det_done),
    .cfar_train_log2 (cfar_train_log2),
    .cfar_guard      (cfar_guard),
    .cfar_scale      (cfar_scale),
    .ra_valid        (det_ra_valid),
    .ra_ready        (ra_ready & !reader_a_report),
    .ra_r            (det_ra_r),
    .ra_p            (det_ra_p),
    .ra_data_valid   (ra_data_valid & !reader_a_report),
    .ra_data         (ra_data),
    .cand_valid      (cand_valid),
    .cand_r          (cand_r),
    .cand_d          (cand_d),
    .cand_mag        (cand_mag)
  );

  rcp_det_list u_dlist (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .start            (detect_start),
    .cand_valid       (cand_valid),
    .cand_r           (cand_r),
    .cand_d           (cand_d),
    .cand_mag         (cand_mag),
    .count            (det_count),
    .overflow         (det_overflow),
    .bf_rd_valid      (bf_rd_valid),
    .bf_rd_ready      (bf_rd_ready),
    .bf_rd_index      (bf_rd_index),
    .bf_rd_data_valid (bf_rd_data_valid),
    .bf_rd_data       (bf_rd_data),
    .bf_wr_valid      (bf_wr_valid),
    .bf_wr_ready      (bf_wr_ready),
    .bf_wr_index      (bf_wr_index),
    .bf_wr_beam       (bf_wr_beam),
    .bf_wr_power      (bf_wr_power),
    .rb_rd_valid      (list_valid),
    .rb_rd_ready      (list_ready),
    .rb_rd_index      (list_index),
    .rb_rd_data_valid (list_data_valid),
    .rb_rd_data       (list_data)
  );

  rcp_clock_gate u_cg_bf (
    .clk     (clk_core),
    .enable  (beamformer_enable),
    .scan_en (scan_en),
    .gclk    (clk_bf)
  );

  rcp_beamformer u_bf (
    .clk              (clk_bf),
    .rst_n            (core_rst_n),
    .start            (detect_start),
    .scan_done        (det_done),
    .count            (det_count),
    .cal              (cal),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_r             (rb_r),
    .rb_p             (rb_p),
    .rb_data_valid    (rb_data_valid),
    .rb_data          (rb_data),
    .bf_rd_valid      (bf_rd_valid),
    .bf_rd_ready      (bf_rd_ready),
    .bf_rd_index      (bf_rd_index),
    .bf_rd_data_valid (bf_rd_data_valid),
    .bf_rd_data       (bf_rd_data),
    .bf_wr_valid      (bf_wr_valid),
    .bf_wr_ready      (bf_wr_ready),
    .bf_wr_index      (bf_wr_index),
    .bf_wr_beam       (bf_wr_beam),
    .bf_wr_power      (bf_wr_power),
    .trk_valid        (trk_valid),
    .trk_ready        (trk_ready),
    .trk_r            (trk_r),
    .trk_d            (trk_d),
    .trk_beam         (trk_beam),
    .done             (bf_done)
  );

  rcp_clock_gate u_cg_trk (
    .clk     (clk_core),
    .enable  (tracker_enable),
    .scan_en (scan_en),
    .gclk    (clk_trk)
  );

  rcp_tracker u_trk (
    .clk           (clk_trk),
    .rst_n         (core_rst_n),
    .start         (detect_start),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_r         (trk_r),
    .trk_d         (trk_d),
    .trk_beam      (trk_beam),
    .dets_done     (bf_done),
    .done          (trk_done),
    .gate_range    (gate_range),
    .gate_doppler  (gate_doppler),
    .gate_angle    (gate_angle),
    .alpha         (alpha),
    .beta          (beta),
    .confirm       (confirm),
    .misses        (misses),
    .rd_index      (trk_index),
    .rd_state      (trk_state),
    .rd_range      (trk_range),
    .rd_rate       (trk_rate),
    .rd_angle      (trk_angle),
    .rd_arate      (trk_arate),
    .rd_doppler    (trk_doppler),
    .rd_hits       (trk_hits),
    .rd_misses     (trk_misses),
    .live_count    (live_count),
    .dropped_frame (dropped_frame),
    .dropped_total (dropped_total)
  );

  // ==========================================================================
  // Report, sequence and registers
  // ==========================================================================

  rcp_report u_rpt (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start           (report_start),
    .readback        (report_readback),
    .frame_number    (frame_count),
    .det_count       (last_det_count),
    .det_overflow    (last_det_overflow),
    .live_tracks     (live_count),
    .dropped_frame   (dropped_frame),
    .doppler_cycles  (doppler_cycles),
    .trk_index       (trk_index),
    .trk_state       (trk_state),
    .trk_range       (trk_range),
    .trk_rate        (trk_rate),
    .trk_angle       (trk_angle),
    .trk_arate       (trk_arate),
    .trk_doppler     (trk_doppler),
    .trk_hits        (trk_hits),
    .trk_misses      (trk_misses),
    .ra_valid        (rpt_ra_valid),
    .ra_ready        (ra_ready & reader_a_report),
    .ra_r            (rpt_ra_r),
    .ra_p            (rpt_ra_p),
    .ra_data_valid   (ra_data_valid & reader_a_report),
    .ra_data         (ra_data),
    .list_valid      (list_valid),
    .list_index      (list_index),
    .list_ready      (list_ready),
    .list_data_valid (list_data_valid),
    .list_data       (list_data),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .irq_frame       (irq_frame),
    .last_cube_read  (last_cube_read),
    .done            (report_done)
  );

  rcp_sequencer u_seq (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .accept            (accept),
    .frame_first       (frame_first),
    .frame_done        (frame_done),
    .readback          (readback),
    .fft_start         (fft_start),
    .fft_done          (fft_done),
    .fft_busy          (fft_busy),
    .detect_start      (detect_start),
    .det_done          (det_done),
    .bf_done           (bf_done),
    .trk_done          (trk_done),
    .det_count         (det_count),
    .det_overflow      (det_overflow),
    .report_start      (report_start),
    .report_readback   (report_readback),
    .irq_frame         (irq_frame),
    .last_cube_read    (last_cube_read),
    .report_done       (report_done),
    .reader_a_report   (reader_a_report),
    .engine_enable     (engine_enable),
    .beamformer_enable (beamformer_enable),
    .tracker_enable    (tracker_enable),
    .frame_count       (frame_count),
    .doppler_cycles    (doppler_cycles),
    .last_det_count    (last_det_count),
    .last_det_overflow (last_det_overflow)
  );

  rcp_ring u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .readback        (readback),
    .cfar_train_log2 (cfar_train_log2),
    .cfar_guard      (cfar_guard),
    .cfar_scale      (cfar_scale),
    .gate_range      (gate_range),
    .gate_doppler    (gate_doppler),
    .gate_angle      (gate_angle),
    .alpha           (alpha),
    .beta            (beta),
    .confirm         (confirm),
    .misses          (misses),
    .cal             (cal),
    .frames          (frame_count),
    .marker_errors   (marker_errors),
    .det_overflow    (last_det_overflow),
    .det_count       (last_det_count),
    .dropped_total   (dropped_total),
    .live_tracks     (live_count)
  );

endmodule
