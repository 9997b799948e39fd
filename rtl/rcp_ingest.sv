// ----------------------------------------------------------------------------
// rcp_ingest.sv : receiver interface, marker checks, cube writes
// ----------------------------------------------------------------------------

module rcp_ingest (
  // receiver
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_sof,
  output logic        rx_ready,

  // core
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        accept,
  output logic        in_valid,
  output logic        in_g,
  output logic [5:0]  in_r,
  output logic [5:0]  in_p,
  output logic [63:0] in_data,
  output logic        frame_first,
  output logic        frame_done,
  output logic [7:0]  marker_errors
);

  // --------------------------------------------------------------------------
  // Window helper
  // --------------------------------------------------------------------------

  // The gain is widened by a size cast, because Verilator sign-extended
  // $signed({1'b0, gain}) from 16 bits once it had inlined this function. The
  // 33-bit product is then unsigned, but holds the signed product exactly.
  // Gains below 65,536 keep each part within 16 bits.
  function automatic logic [15:0] apply_window(input logic signed [15:0] part,
                                               input logic        [15:0] part_gain);
    logic signed [32:0] product;
    product = 33'(part) * 33'(part_gain) + 33'd32768;
    return 16'(product >>> 16);
  endfunction

  // --------------------------------------------------------------------------
  // Clock-crossing FIFO
  // --------------------------------------------------------------------------

  logic        pop_valid;
  logic [65:0] pop_data;
  logic        core_running;
  logic        take;

  rcp_ingest_fifo #(.WIDTH(66)) u_fifo (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .push_data    ({rx_sof, rx_sop, rx_data}),
    .push_valid   (rx_valid),
    .push_ready   (rx_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pop_valid    (pop_valid),
    .pop_data     (pop_data),
    .pop          (take),
    .core_running (core_running)
  );

  // --------------------------------------------------------------------------
  // Marker checks
  // --------------------------------------------------------------------------

  logic       frame_open;
  logic       frame_stored;
  logic [5:0] pulse;
  logic [6:0] beat;
  logic       beat_sof;
  logic       beat_sop;
  logic       opens;
  logic       in_order;
  logic       last_beat;
  logic       marker_error;

  assign beat_sof     = pop_data[65];
  assign beat_sop     = pop_data[64];
  assign take         = pop_valid & accept & !frame_stored;
  assign opens        = beat_sof & beat_sop;
  assign in_order     = frame_open & !beat_sof & (beat_sop == (beat == 7'd0));
  assign last_beat    = in_order & (pulse == 6'd63) & (beat == 7'd127);
  assign marker_error = take & frame_open & !in_order;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_open <= 1'b0;
      pulse      <= 6'd0;
      beat       <= 7'd0;
    end else if (!core_running) begin
      frame_open <= 1'b0;
      pulse      <= 6'd0;
      beat       <= 7'd0;
    end else if (take) begin
      if (opens) begin
        frame_open <= 1'b1;
        pulse      <= 6'd0;
        beat       <= 7'd1;
      end else if (in_order) begin
        frame_open <= !last_beat;
        pulse      <= pulse + {5'd0, beat == 7'd127};
        beat       <= beat + 7'd1;
      end else begin
        frame_open <= 1'b0;
      end
    end
  end

  // A complete frame holds the FIFO until the sequencer has taken accept low.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_stored <= 1'b0;
    end else if (take & last_beat) begin
      frame_stored <= 1'b1;
    end else if (!accept) begin
      frame_stored <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      marker_errors <= 8'd0;
    end else if (marker_error & (marker_errors != 8'hff)) begin
      marker_errors <= marker_errors + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  logic        beat_valid;
  logic        beat_g;
  logic [5:0]  beat_r;
  logic [5:0]  beat_p;
  logic        beat_last;
  logic [5:0]  beat_pulse;
  logic [15:0] beat_gain;
  logic [15:0] gain;
  logic [63:0] sample;

  assign beat_pulse = opens ? 6'd0 : pulse;

  rcp_window_rom u_window_rom (
    .index (beat_pulse),
    .gain  (beat_gain)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_valid  <= 1'b0;
      beat_g      <= 1'b0;
      beat_r      <= 6'd0;
      beat_p      <= 6'd0;
      beat_last   <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      beat_valid  <= take & (opens | in_order);
      beat_g      <= opens ? 1'b0 : beat[0];
      beat_r      <= opens ? 6'd0 : beat[6:1];
      beat_p      <= beat_pulse;
      beat_last   <= take & last_beat;
      frame_first <= take & opens;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      sample <= pop_data[63:0];
      gain   <= beat_gain;
    end
  end

  // --------------------------------------------------------------------------
  // Window and cube write port
  // --------------------------------------------------------------------------

  // frame_done follows the last word, so that the Doppler pass starts after
  // the last cube write has been issued.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid   <= 1'b0;
      in_g       <= 1'b0;
      in_r       <= 6'd0;
      in_p       <= 6'd0;
      frame_done <= 1'b0;
    end else begin
      in_valid   <= beat_valid;
      in_g       <= beat_g;
      in_r       <= beat_r;
      in_p       <= beat_p;
      frame_done <= beat_last;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      in_data[16*k +: 16] <= apply_window(sample[16*k +: 16], gain);
    end
  end

endmodule
