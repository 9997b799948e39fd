// ----------------------------------------------------------------------------
// rcp_detector.sv : range-Doppler detector with CA-CFAR
// ----------------------------------------------------------------------------

module rcp_detector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  input  logic [1:0]       cfar_train_log2,
  input  logic [2:0]       cfar_guard,
  input  logic [7:0]       cfar_scale,
  output logic             ra_valid,
  input  logic             ra_ready,
  output logic [5:0]       ra_r,
  output logic [5:0]       ra_p,
  input  logic             ra_data_valid,
  input  logic [1:0][63:0] ra_data,
  output logic             cand_valid,
  output logic [5:0]       cand_r,
  output logic [5:0]       cand_d,
  output logic [16:0]      cand_mag
);

  // --------------------------------------------------------------------------
  // Frame settings
  // --------------------------------------------------------------------------

  logic [1:0] train_log2;
  logic [2:0] guard;
  logic [7:0] scale;
  logic [3:0] span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_log2 <= '0;
      guard      <= '0;
      scale      <= '0;
    end else if (start) begin
      train_log2 <= cfar_train_log2;
      guard      <= cfar_guard;
      scale      <= cfar_scale;
    end
  end

  assign span = 4'(guard) + (4'd1 << train_log2);

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Rows 63, 0, 1, ..., 63, 0 are read, so that the 3x3 window wraps in
  // Doppler. After the last cell, G + T + 1 flush cells without a read push
  // the last cells through the CFAR.
  logic [5:0] scan_d;
  logic [6:0] scan_row;
  logic       scan_accept;
  logic       flush;
  logic [3:0] flush_count;

  assign scan_accept = ra_valid && ra_ready;
  assign ra_p        = {scan_d[1:0], scan_d[3:2], scan_d[5:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_valid    <= 1'b0;
      ra_r        <= '0;
      scan_d      <= '0;
      scan_row    <= '0;
      flush       <= 1'b0;
      flush_count <= '0;
    end else if (start) begin
      ra_valid    <= 1'b1;
      ra_r        <= '0;
      scan_d      <= 6'd63;
      scan_row    <= '0;
      flush       <= 1'b0;
      flush_count <= '0;
    end else begin
      if (scan_accept) begin
        ra_r <= ra_r + 6'd1;
        if (ra_r == 6'd63) begin
          scan_d   <= scan_d + 6'd1;
          scan_row <= scan_row + 7'd1;
          if (scan_row == 7'd65) begin
            ra_valid <= 1'b0;
            flush    <= 1'b1;
          end
        end
      end
      if (flush) begin
        flush_count <= flush_count + 4'd1;
        if (flush_count == span)
          flush <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic [3:0] read_pending;
  logic [3:0] flush_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= '0;
      flush_pending <= '0;
    end else begin
      read_pending  <= {read_pending[2:0], scan_accept};
      flush_pending <= {flush_pending[2:0], flush};
    end
  end

  // Reader A returns data exactly four cycles after the request is taken
  assert property (@(posedge clk) disable iff (!rst_n) !read_pending[3] || ra_data_valid);

  // --------------------------------------------------------------------------
  // Magnitude and CFAR
  // --------------------------------------------------------------------------

  logic        mag_valid;
  logic [16:0] mag;
  logic        item_early;
  logic        item_valid;
  logic        item_hit;
  logic [16:0] item_mag;

  rcp_det_magnitude u_mag (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (read_pending[3] || flush_pending[3]),
    .in_flush  (flush_pending[3]),
    .in_data   (ra_data),
    .out_valid (mag_valid),
    .out_mag   (mag)
  );

  rcp_det_cfar u_cfar (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .train_log2  (train_log2),
    .guard       (guard),
    .scale       (scale),
    .in_valid    (mag_valid),
    .in_mag      (mag),
    .early_valid (item_early),
    .out_valid   (item_valid),
    .out_hit     (item_hit),
    .out_mag     (item_mag)
  );

  // --------------------------------------------------------------------------
  // Row buffers
  // --------------------------------------------------------------------------

  // Row buffering as in "Hardware Realization of Video Stitching Algorithm on
  // FPGAs", sections 3.3 and 5.2. Row 0 holds the previous Doppler row and row
  // 1 the one before, each entry as {CFAR hit, magnitude[14:0]}. Magnitude
  // bits 16:15 shift through flops beside the SRAMs, so that magnitudes above
  // 15 bits compare in full. An entry is read two cycles before its cell
  // leaves the CFAR, which leaves a cycle to register the slow SRAM output,
  // and is rewritten when the cell leaves.
  logic [5:0]       rd_index;
  logic [12:0]      wr_index;
  logic [15:0]      row0_data;
  logic [15:0]      row1_data;
  logic [15:0]      row0_q;
  logic [14:0]      row1_q;
  logic             unused_row1_hit;
  logic [63:0][1:0] row0_upper;
  logic [63:0][1:0] row1_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_index <= '0;
      wr_index <= '0;
    end else if (start) begin
      rd_index <= '0;
      wr_index <= '0;
    end else begin
      if (item_early)
        rd_index <= rd_index + 6'd1;
      if (item_valid)
        wr_index <= wr_index + 13'd1;
    end
  end

  assign unused_row1_hit = row1_data[15];

  always_ff @(posedge clk) begin
    row0_q <= row0_data;
    row1_q <= row1_data[14:0];
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      row0_upper <= {row0_upper[62:0], item_mag[16:15]};
      row1_upper <= {row1_upper[62:0], row0_upper[63]};
    end
  end

  rcp_sram_2p512x16 u_row_0 (
    .clk     (clk),
    .wr_en   (item_valid),
    .wr_addr ({3'd0, wr_index[5:0]}),
    .wr_data ({item_hit, item_mag[14:0]}),
    .rd_en   (item_early),
    .rd_addr ({3'd0, rd_index}),
    .rd_data (row0_data)
  );

  rcp_sram_2p512x16 u_row_1 (
    .clk     (clk),
    .wr_en   (item_valid),
    .wr_addr ({3'd0, wr_index[5:0]}),
    .wr_data (row0_q),
    .rd_en   (item_early),
    .rd_addr ({3'd0, rd_index}),
    .rd_data (row1_data)
  );

  // --------------------------------------------------------------------------
  // Local maximum
  // --------------------------------------------------------------------------

  logic last;

  rcp_det_local_max u_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .col_valid   (item_valid),
    .col_index   (wr_index),
    .col_top     ({row1_upper[63], row1_q}),
    .col_mid     ({row0_upper[63], row0_q[14:0]}),
    .col_mid_hit (row0_q[15]),
    .col_bot     (item_mag),
    .cand_valid  (cand_valid),
    .cand_r      (cand_r),
    .cand_d      (cand_d),
    .cand_mag    (cand_mag),
    .last        (last)
  );

  // --------------------------------------------------------------------------
  // Done
  // --------------------------------------------------------------------------

  // The detection list takes two cycles to count a candidate, so done waits
  // two cycles after the last one
  logic [1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_delay <= '0;
    else
      last_delay <= {last_delay[0], last};
  end

  assign done = last_delay[1];

endmodule
