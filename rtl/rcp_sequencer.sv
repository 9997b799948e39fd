// ----------------------------------------------------------------------------
// rcp_sequencer.sv : frame phases, start pulses, clock enables
// ----------------------------------------------------------------------------

module rcp_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // ingest
  output logic        accept,
  input  logic        frame_first,
  input  logic        frame_done,
  input  logic [1:0]  readback,

  // Doppler pass
  output logic        fft_start,
  input  logic        fft_done,
  input  logic        fft_busy,

  // detection
  output logic        detect_start,
  input  logic        det_done,
  input  logic        bf_done,
  input  logic        trk_done,
  input  logic [6:0]  det_count,
  input  logic        det_overflow,

  // report
  output logic        report_start,
  output logic [1:0]  report_readback,
  input  logic        irq_frame,
  input  logic        last_cube_read,
  input  logic        report_done,
  output logic        reader_a_report,

  // clock gates
  output logic        engine_enable,
  output logic        beamformer_enable,
  output logic        tracker_enable,

  // counts
  output logic [15:0] frame_count,
  output logic [12:0] doppler_cycles,
  output logic [6:0]  last_det_count,
  output logic        last_det_overflow
);

  localparam logic [1:0] READBACK_CUBE = 2'd1;

  logic       stored;
  logic [1:0] readback_next;
  logic       doppler_phase;
  logic       detect_phase;
  logic       report_phase;
  logic       det_seen;
  logic       bf_seen;
  logic       trk_seen;
  logic       detect_end;
  logic       store_free;
  logic       start_doppler;

  // --------------------------------------------------------------------------
  // Cube store ownership
  // --------------------------------------------------------------------------
  // CTRL.READBACK is sampled at the first beat of a frame and follows that
  // frame into processing. With the cube readback armed, the store stays
  // closed to ingest until the readback has read its last cell.

  assign store_free = (report_readback == READBACK_CUBE) ? last_cube_read
                                                         : (bf_done & detect_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept        <= 1'b1;
      stored        <= 1'b0;
      readback_next <= 2'd0;
    end else begin
      if (frame_done) begin
        accept <= 1'b0;
      end else if (store_free) begin
        accept <= 1'b1;
      end

      if (frame_done) begin
        stored <= 1'b1;
      end else if (start_doppler) begin
        stored <= 1'b0;
      end

      if (frame_first) begin
        readback_next <= readback;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  assign start_doppler = stored & !doppler_phase & !detect_phase & !report_phase;
  assign detect_end    = detect_phase & (det_seen | det_done) & (bf_seen | bf_done)
                       & (trk_seen | trk_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_phase   <= 1'b0;
      detect_phase    <= 1'b0;
      report_phase    <= 1'b0;
      det_seen        <= 1'b0;
      bf_seen         <= 1'b0;
      trk_seen        <= 1'b0;
      report_readback <= 2'd0;
      fft_start       <= 1'b0;
      detect_start    <= 1'b0;
      report_start    <= 1'b0;
    end else begin
      fft_start    <= start_doppler;
      detect_start <= doppler_phase & fft_done;
      report_start <= detect_end;

      if (start_doppler) begin
        doppler_phase   <= 1'b1;
        report_readback <= readback_next;
      end else if (fft_done) begin
        doppler_phase <= 1'b0;
      end

      if (doppler_phase & fft_done) begin
        detect_phase <= 1'b1;
        det_seen     <= 1'b0;
        bf_seen      <= 1'b0;
        trk_seen     <= 1'b0;
      end else if (detect_end) begin
        detect_phase <= 1'b0;
      end else begin
        det_seen <= det_seen | det_done;
        bf_seen  <= bf_seen | bf_done;
        trk_seen <= trk_seen | trk_done;
      end

      if (detect_end) begin
        report_phase <= 1'b1;
      end else if (report_done) begin
        report_phase <= 1'b0;
      end
    end
  end

  assign reader_a_report = report_phase;
  assign engine_enable   = fft_busy;

  // The beamformer and tracker gates are open during reset, so that their
  // flops see clock edges while it is low. A reset that is already low at
  // power-up has no asserting edge, and a simulation from a random start then
  // clears these flops only on a clock edge. The engines have no reset flops.
  assign beamformer_enable = detect_phase | !rst_n;
  assign tracker_enable    = detect_phase | !rst_n;

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  // The Doppler count runs from the cycle of the start pulse up to the cycle
  // of the done pulse, that cycle excluded, and saturates at 8,191.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count       <= 16'd0;
      doppler_cycles    <= 13'd0;
      last_det_count    <= 7'd0;
      last_det_overflow <= 1'b0;
    end else begin
      if (irq_frame) begin
        frame_count <= frame_count + 16'd1;
      end

      if (start_doppler) begin
        doppler_cycles <= 13'd0;
      end else if (doppler_phase & !fft_done & (doppler_cycles != 13'h1fff)) begin
        doppler_cycles <= doppler_cycles + 13'd1;
      end

      if (detect_end) begin
        last_det_count    <= det_count;
        last_det_overflow <= det_overflow;
      end
    end
  end

endmodule
