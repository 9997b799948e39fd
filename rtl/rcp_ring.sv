// ----------------------------------------------------------------------------
// rcp_ring.sv : register ring node and core handshake
// ----------------------------------------------------------------------------

module rcp_ring (
  // ring
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic             ring_in,
  output logic             ring_out,

  // core
  input  logic             clk_core,
  input  logic             rst_core_n,

  // configuration
  output logic [1:0]       readback,
  output logic [1:0]       cfar_train_log2,
  output logic [2:0]       cfar_guard,
  output logic [7:0]       cfar_scale,
  output logic [3:0]       gate_range,
  output logic [3:0]       gate_doppler,
  output logic [3:0]       gate_angle,
  output logic [7:0]       alpha,
  output logic [7:0]       beta,
  output logic [2:0]       confirm,
  output logic [2:0]       misses,
  output logic [3:0][31:0] cal,

  // status
  input  logic [15:0]      frames,
  input  logic [7:0]       marker_errors,
  input  logic             det_overflow,
  input  logic [6:0]       det_count,
  input  logic [15:0]      dropped_total,
  input  logic [4:0]       live_tracks
);

  localparam logic [3:0] NODE_ADDRESS = 4'h3;

  // --------------------------------------------------------------------------
  // Half resets
  // --------------------------------------------------------------------------
  // Each half of the handshake is cleared asynchronously by its own reset and
  // synchronously while the other side is in reset. The toggles cross through
  // one stage more than these levels, so a toggle cleared by a reset reaches
  // the far side only after the far side has been put in reset.
  //
  // A minimum-length rst_core_n can end before the ring half has seen it, so
  // the core half raises core_ready only once the ring half reports that it
  // has stopped, and takes requests only once the ring half runs again. A
  // request toggle left over from before the reset can then never run.

  logic ring_out_of_reset;
  logic ring_running_core;
  logic core_ready;
  logic handshake_running;
  logic ring_stopped;
  logic ring_stopped_core;
  logic core_serving;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_of_reset <= 1'b0;
    end else begin
      ring_out_of_reset <= 1'b1;
    end
  end

  rcp_sync u_sync_ring_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ring_out_of_reset),
    .q     (ring_running_core)
  );

  rcp_sync u_sync_ring_stopped (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ring_stopped),
    .q     (ring_stopped_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else if (!ring_running_core) begin
      core_ready <= 1'b0;
    end else if (ring_stopped_core) begin
      core_ready <= 1'b1;
    end
  end

  assign core_serving = ring_running_core & core_ready & !ring_stopped_core;

  rcp_sync u_sync_core_ready (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_ready),
    .q     (handshake_running)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_stopped <= 1'b0;
    end else begin
      ring_stopped <= !handshake_running;
    end
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic        active;
  logic [5:0]  position;
  logic [12:0] header;
  logic [31:0] data_shift;
  logic        addressed;
  logic        access_ok;
  logic        answer_loaded;
  logic        request;
  logic        acknowledge_ring2;
  logic        acknowledge_ring;
  logic        header_match;
  logic        packet_write;
  logic        answer_arrived;
  logic        answer_take;
  logic        status_ok;
  logic [31:0] answer;
  logic        acknowledge;

  assign header_match   = header[12:9] == NODE_ADDRESS;
  assign packet_write   = header[8];
  assign answer_arrived = (acknowledge_ring == request)
                        & (position >= 6'd15)
                        & (position <= 6'd21);
  assign answer_take    = active & addressed & !packet_write & access_ok
                        & answer_arrived & !answer_loaded;
  assign status_ok      = access_ok & handshake_running;

  rcp_sync u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acknowledge),
    .q     (acknowledge_ring2)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      acknowledge_ring <= 1'b0;
    end else begin
      acknowledge_ring <= acknowledge_ring2;
    end
  end

  // Bit position
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      active   <= 1'b0;
      position <= 6'd0;
    end else if (active) begin
      active   <= position != 6'd55;
      position <= position + 6'd1;
    end else if (ring_in) begin
      active   <= 1'b1;
      position <= 6'd1;
    end
  end

  // Packet fields and status
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      header        <= 13'd0;
      addressed     <= 1'b0;
      access_ok     <= 1'b0;
      answer_loaded <= 1'b0;
    end else if (active) begin
      if (position <= 6'd13) begin
        header <= {header[11:0], ring_in};
      end

      if (position == 6'd14) begin
        addressed     <= header_match;
        access_ok     <= handshake_running;
        answer_loaded <= 1'b0;
      end else if ((position == 6'd22) & !packet_write & !answer_loaded) begin
        access_ok <= 1'b0;
      end else begin
        access_ok <= status_ok;
      end

      if (answer_take) begin
        answer_loaded <= 1'b1;
      end
    end
  end

  // Data field, shifted in for a write and out for a read
  always_ff @(posedge clk_ring) begin
    if (answer_take) begin
      data_shift <= answer;
    end else if (active & (position >= 6'd22) & (position <= 6'd53)) begin
      data_shift <= {data_shift[30:0], ring_in};
    end
  end

  // Output, one clk_ring cycle behind ring_in
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out <= 1'b0;
    end else if (active & addressed & (position == 6'd54)) begin
      ring_out <= !status_ok;
    end else if (active & addressed & (position == 6'd55)) begin
      ring_out <= access_ok;
    end else if (active & addressed & !packet_write & answer_loaded
                 & (position >= 6'd22) & (position <= 6'd53)) begin
      ring_out <= data_shift[31];
    end else begin
      ring_out <= ring_in;
    end
  end

  // Request toggle: a read leaves after the register address, a write after
  // the data field.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (!handshake_running) begin
      request <= 1'b0;
    end else if (active & (position == 6'd14) & header_match & !packet_write) begin
      request <= !request;
    end else if (active & addressed & (position == 6'd54) & packet_write & access_ok) begin
      request <= !request;
    end
  end

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------
  // The address, write flag and data are held in the ring node while a
  // request is open, and are sampled only after the request toggle.

  logic        request_core2;
  logic        request_core;
  logic        request_seen;
  logic        access;
  logic        write_en;
  logic [31:0] read_data;

  rcp_sync u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core2)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_core <= 1'b0;
    end else begin
      request_core <= request_core2;
    end
  end

  assign access   = core_serving & (request_core != request_seen);
  assign write_en = access & packet_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else if (!core_serving) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_core;
      acknowledge  <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access & !packet_write) begin
      answer <= read_data;
    end
  end

  rcp_regfile u_regfile (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .write_en        (write_en),
    .address         (header[7:0]),
    .write_data      (data_shift),
    .read_data       (read_data),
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
    .frames          (frames),
    .marker_errors   (marker_errors),
    .det_overflow    (det_overflow),
    .det_count       (det_count),
    .dropped_total   (dropped_total),
    .live_tracks     (live_tracks)
  );

endmodule
