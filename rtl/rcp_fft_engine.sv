// ----------------------------------------------------------------------------
// rcp_fft_engine.sv : radix-4 butterfly engine
// ----------------------------------------------------------------------------

module rcp_fft_engine (
  input  logic             clk,
  input  logic [3:0][31:0] op_data,
  input  logic [3:1][15:0] op_twiddle_re,
  input  logic [3:1][16:0] op_twiddle_diff,
  input  logic [3:1][16:0] op_twiddle_sum,
  output logic [3:0][31:0] res_data
);

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // In a Doppler pass every result stays within +-23,172, because the Hann
  // gains of a butterfly add up to 2.0; only other inputs reach the limits
  function automatic logic [15:0] round_saturate(input logic signed [33:0] value);
    logic signed [17:0] scaled;
    scaled = 18'(value >>> 16);
    if (scaled > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Radix-4 butterfly
  // --------------------------------------------------------------------------
  logic signed [15:0] point_re [4];
  logic signed [15:0] point_im [4];

  for (genvar j = 0; j < 4; j++) begin : g_point
    assign point_re[j] = op_data[j][15:0];
    assign point_im[j] = op_data[j][31:16];
  end

  logic signed [16:0] sum_even_re;
  logic signed [16:0] sum_even_im;
  logic signed [16:0] diff_even_re;
  logic signed [16:0] diff_even_im;
  logic signed [16:0] sum_odd_re;
  logic signed [16:0] sum_odd_im;
  logic signed [16:0] diff_odd_re;
  logic signed [16:0] diff_odd_im;
  logic signed [17:0] diff_even_cross;
  logic signed [17:0] diff_odd_cross;

  always_comb begin
    sum_even_re     = 17'(point_re[0]) + 17'(point_re[2]);
    sum_even_im     = 17'(point_im[0]) + 17'(point_im[2]);
    diff_even_re    = 17'(point_re[0]) - 17'(point_re[2]);
    diff_even_im    = 17'(point_im[0]) - 17'(point_im[2]);
    sum_odd_re      = 17'(point_re[1]) + 17'(point_re[3]);
    sum_odd_im      = 17'(point_im[1]) + 17'(point_im[3]);
    diff_odd_re     = 17'(point_re[1]) - 17'(point_re[3]);
    diff_odd_im     = 17'(point_im[1]) - 17'(point_im[3]);
    diff_even_cross = 18'(diff_even_re) + 18'(diff_even_im);
    diff_odd_cross  = 18'(diff_odd_im) - 18'(diff_odd_re);
  end

  logic signed [17:0] spectrum_re [4];
  logic signed [17:0] spectrum_im [4];
  logic signed [18:0] spectrum_cross [1:3];

  always_ff @(posedge clk) begin
    spectrum_re[0]    <= 18'(sum_even_re) + 18'(sum_odd_re);
    spectrum_im[0]    <= 18'(sum_even_im) + 18'(sum_odd_im);
    spectrum_re[1]    <= 18'(diff_even_re) + 18'(diff_odd_im);
    spectrum_im[1]    <= 18'(diff_even_im) - 18'(diff_odd_re);
    spectrum_re[2]    <= 18'(sum_even_re) - 18'(sum_odd_re);
    spectrum_im[2]    <= 18'(sum_even_im) - 18'(sum_odd_im);
    spectrum_re[3]    <= 18'(diff_even_re) - 18'(diff_odd_im);
    spectrum_im[3]    <= 18'(diff_even_im) + 18'(diff_odd_re);
    spectrum_cross[1] <= 19'(diff_even_cross) + 19'(diff_odd_cross);
    spectrum_cross[2] <= 19'(sum_even_re) + 19'(sum_even_im) - 19'(sum_odd_re) - 19'(sum_odd_im);
    spectrum_cross[3] <= 19'(diff_even_cross) - 19'(diff_odd_cross);
  end

  // --------------------------------------------------------------------------
  // Twiddle products
  // --------------------------------------------------------------------------

  // A complex product takes three multipliers: shared = (X.I + X.Q) W.I,
  // I = shared - X.Q (W.I + W.Q) and Q = shared + X.I (W.Q - W.I). The last
  // two fit 33 bits because |W.Q +- W.I| stays below 23,171 for every W64^k.
  logic signed [33:0] product_shared [1:3];
  logic signed [32:0] product_re [1:3];
  logic signed [32:0] product_im [1:3];
  logic signed [17:0] direct_re;
  logic signed [17:0] direct_im;

  always_ff @(posedge clk) begin
    for (int q = 1; q < 4; q++) begin
      product_shared[q] <= 34'(spectrum_cross[q]) * 34'($signed(op_twiddle_re[q]));
      product_re[q]     <= 33'(spectrum_re[q]) * 33'($signed(op_twiddle_diff[q]));
      product_im[q]     <= 33'(spectrum_im[q]) * 33'($signed(op_twiddle_sum[q]));
    end
    direct_re <= spectrum_re[0];
    direct_im <= spectrum_im[0];
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------
  logic signed [15:0] direct_re_rounded;
  logic signed [15:0] direct_im_rounded;

  // Output 0 is scaled by W64^0 = 16,384, which reduces to (X + 2) >>> 2 and
  // never saturates
  always_comb begin
    direct_re_rounded = 16'((direct_re + 18'sd2) >>> 2);
    direct_im_rounded = 16'((direct_im + 18'sd2) >>> 2);
  end

  // The 34-bit sums may wrap on the way, but their final values fit
  always_ff @(posedge clk) begin
    res_data[0] <= {direct_im_rounded, direct_re_rounded};
    for (int q = 1; q < 4; q++) begin
      res_data[q][15:0]  <= round_saturate(product_shared[q] - 34'(product_im[q]) + 34'sd32768);
      res_data[q][31:16] <= round_saturate(product_shared[q] + 34'(product_re[q]) + 34'sd32768);
    end
  end

endmodule
