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
  // Cube write port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid    <= 1'b0;
      in_g        <= 1'b0;
      in_r        <= 6'd0;
      in_p        <= 6'd0;
      frame_first <= 1'b0;
      frame_done  <= 1'b0;
    end else begin
      in_valid    <= take & (opens | in_order);
      in_g        <= opens ? 1'b0 : beat[0];
      in_r        <= opens ? 6'd0 : beat[6:1];
      in_p        <= opens ? 6'd0 : pulse;
      frame_first <= take & opens;
      frame_done  <= take & last_beat;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      in_data <= pop_data[63:0];
    end
  end

endmodule
