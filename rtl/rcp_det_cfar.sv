// ----------------------------------------------------------------------------
// rcp_det_cfar.sv : cell-averaging CFAR along range
// ----------------------------------------------------------------------------

module rcp_det_cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  train_log2,
  input  logic [2:0]  guard,
  input  logic [7:0]  scale,
  input  logic        in_valid,
  input  logic [16:0] in_mag,
  output logic        early_valid,
  output logic        out_valid,
  output logic        out_hit,
  output logic [16:0] out_mag
);

  // --------------------------------------------------------------------------
  // Window geometry
  // --------------------------------------------------------------------------

  logic [3:0] train;
  logic [3:0] span;
  logic [4:0] lag_head;
  logic [4:0] lag_tail;

  assign train    = 4'd1 << train_log2;
  assign span     = 4'(guard) + train;
  assign lag_head = 5'(span) + 5'(guard) + 5'd1;
  assign lag_tail = lag_head + 5'(train);

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  // The cell under test trails the newest cell by G + T, so the leading window
  // is the newest T cells. Each line takes its input at a stage set by G or T
  // and always ends at its last stage, so no read mux is needed.
  //   lead_line[7]  cell leaving the leading window, T back
  //   cell_line[7]  cell under test, G + T back
  //   lag_enter     cell entering the lagging window, 2G + T + 1 back
  //   tail_line[7]  cell leaving the lagging window, 2G + 2T + 1 back

  logic [7:0][16:0] lead_line;
  logic [7:0][16:0] cell_line;
  logic [6:0][16:0] gap_line;
  logic [7:0][16:0] tail_line;
  logic [16:0]      lag_enter;

  assign lag_enter = (guard == 3'd0) ? cell_line[7] : gap_line[6];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lead_line[0] <= in_mag;
      cell_line[0] <= lead_line[7];
      gap_line[0]  <= cell_line[7];
      tail_line[0] <= lag_enter;
      for (int i = 1; i < 8; i++) begin
        lead_line[i] <= (i == 8 - int'(train)) ? in_mag : lead_line[i - 1];
        cell_line[i] <= (i == 7 - int'(guard)) ? lead_line[7] : cell_line[i - 1];
        tail_line[i] <= (i == 8 - int'(train)) ? lag_enter : tail_line[i - 1];
      end
      for (int i = 1; i < 7; i++) begin
        gap_line[i] <= (i == 7 - int'(guard)) ? cell_line[7] : gap_line[i - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------------------

  // fill counts the cells of the frame so far (saturating), so that cells of
  // the previous frame still in the lines never enter a sum
  logic [4:0]  fill;
  logic [5:0]  position;
  logic [19:0] lead_sum;
  logic [19:0] lag_sum;
  logic [19:0] lead_leave;
  logic [19:0] lag_add;
  logic [19:0] lag_leave;

  assign lead_leave = (fill >= 5'(train)) ? 20'(lead_line[7]) : 20'd0;
  assign lag_add    = (fill >= lag_head) ? 20'(lag_enter) : 20'd0;
  assign lag_leave  = (fill >= lag_tail) ? 20'(tail_line[7]) : 20'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill     <= '0;
      position <= '0;
    end else if (start) begin
      fill     <= '0;
      position <= '0;
    end else if (in_valid) begin
      fill     <= (fill == 5'd31) ? fill : fill + 5'd1;
      position <= position + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lead_sum <= '0;
      lag_sum  <= '0;
    end else if (in_valid) begin
      lead_sum <= lead_sum + 20'(in_mag) - lead_leave;
      lag_sum  <= lag_sum + lag_add - lag_leave;
    end
  end

  // --------------------------------------------------------------------------
  // Cell under test
  // --------------------------------------------------------------------------

  logic       cell_valid;
  logic [5:0] cell_range;

  always_ff @(posedge clk) begin
    if (in_valid)
      cell_range <= position - 6'(span);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cell_valid <= 1'b0;
    else
      cell_valid <= in_valid && (fill >= 5'(span));
  end

  // --------------------------------------------------------------------------
  // Noise sum with one-sided windows at the range edges
  // --------------------------------------------------------------------------

  logic        lead_fits;
  logic        lag_fits;
  logic        noise_valid;
  logic [20:0] noise;
  logic [16:0] noise_mag;

  assign lead_fits = (7'(cell_range) + 7'(span)) <= 7'd63;
  assign lag_fits  = cell_range >= 6'(span);

  always_ff @(posedge clk) begin
    noise_mag <= cell_line[7];
    if (lead_fits && lag_fits)
      noise <= 21'(lead_sum) + 21'(lag_sum);
    else if (lead_fits)
      noise <= {lead_sum, 1'b0};
    else
      noise <= {lag_sum, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      noise_valid <= 1'b0;
    else
      noise_valid <= cell_valid;
  end

  // --------------------------------------------------------------------------
  // Threshold
  // --------------------------------------------------------------------------

  logic        threshold_valid;
  logic [28:0] threshold;
  logic [16:0] threshold_mag;

  always_ff @(posedge clk) begin
    threshold     <= 29'(scale) * 29'(noise);
    threshold_mag <= noise_mag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      threshold_valid <= 1'b0;
    else
      threshold_valid <= noise_valid;
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // early_valid announces a decision two cycles ahead, so that the row
  // buffers can be read in time
  logic [28:0] scaled_mag;

  assign scaled_mag  = 29'(threshold_mag) << (5 + int'(train_log2));
  assign early_valid = cell_valid;
  assign out_valid   = threshold_valid;
  assign out_hit     = scaled_mag > threshold;
  assign out_mag     = threshold_mag;

endmodule
