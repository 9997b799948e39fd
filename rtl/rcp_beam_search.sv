// ----------------------------------------------------------------------------
// rcp_beam_search.sv : beam DFT, power and largest beam
// ----------------------------------------------------------------------------

module rcp_beam_search (
  input  logic             clk,
  input  logic [2:0]       step,
  input  logic [3:0][33:0] twiddled,
  output logic [4:0]       beam,
  output logic [36:8]      power
);

  // --------------------------------------------------------------------------
  // 4-point DFT
  // --------------------------------------------------------------------------

  logic signed [16:0] z_re [4];
  logic signed [16:0] z_im [4];
  logic signed [17:0] even_sum_re;
  logic signed [17:0] even_sum_im;
  logic signed [17:0] even_diff_re;
  logic signed [17:0] even_diff_im;
  logic signed [17:0] odd_sum_re;
  logic signed [17:0] odd_sum_im;
  logic signed [17:0] odd_diff_re;
  logic signed [17:0] odd_diff_im;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      z_re[a] = twiddled[a][16:0];
      z_im[a] = twiddled[a][33:17];
    end
    even_sum_re  = 18'(z_re[0]) + 18'(z_re[2]);
    even_sum_im  = 18'(z_im[0]) + 18'(z_im[2]);
    even_diff_re = 18'(z_re[0]) - 18'(z_re[2]);
    even_diff_im = 18'(z_im[0]) - 18'(z_im[2]);
    odd_sum_re   = 18'(z_re[1]) + 18'(z_re[3]);
    odd_sum_im   = 18'(z_im[1]) + 18'(z_im[3]);
    odd_diff_re  = 18'(z_re[1]) - 18'(z_re[3]);
    odd_diff_im  = 18'(z_im[1]) - 18'(z_im[3]);
  end

  // Zq, q = 0 to 3
  logic signed [18:0] spectrum_re [4];
  logic signed [18:0] spectrum_im [4];

  always_ff @(posedge clk) begin
    spectrum_re[0] <= 19'(even_sum_re) + 19'(odd_sum_re);
    spectrum_im[0] <= 19'(even_sum_im) + 19'(odd_sum_im);
    spectrum_re[1] <= 19'(even_diff_re) + 19'(odd_diff_im);
    spectrum_im[1] <= 19'(even_diff_im) - 19'(odd_diff_re);
    spectrum_re[2] <= 19'(even_sum_re) - 19'(odd_sum_re);
    spectrum_im[2] <= 19'(even_sum_im) - 19'(odd_sum_im);
    spectrum_re[3] <= 19'(even_diff_re) - 19'(odd_diff_im);
    spectrum_im[3] <= 19'(even_diff_im) + 19'(odd_diff_re);
  end

  // --------------------------------------------------------------------------
  // Power
  // --------------------------------------------------------------------------

  // |Zq| stays below 2^18, so each square fits 36 bits unsigned
  logic [35:0] square_re [4];
  logic [35:0] square_im [4];
  logic [36:0] beam_power [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      square_re[q] = 36'(spectrum_re[q] * spectrum_re[q]);
      square_im[q] = 36'(spectrum_im[q] * spectrum_im[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      beam_power[q] <= 37'(square_re[q]) + 37'(square_im[q]);
    end
  end

  // --------------------------------------------------------------------------
  // Largest beam
  // --------------------------------------------------------------------------

  // Steps 0 to 7 bring k = 4, 0, 1, 7, 2, 6, 3, 5 into beam_power. A key of
  // {power, ~m} makes the lower m win a tie of powers.
  localparam logic [7:0][2:0] STEP_K = {3'd5, 3'd3, 3'd6, 3'd2, 3'd7, 3'd1, 3'd0, 3'd4};

  logic [2:0]  k;
  logic [41:0] key [4];
  logic [41:0] lower_pair;
  logic [41:0] upper_pair;
  logic [41:0] candidate;
  logic [41:0] best;
  logic [41:0] largest;

  assign k = STEP_K[step];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      key[q] = {beam_power[q], ~{2'(q), k}};
    end
    lower_pair = (key[1] > key[0]) ? key[1] : key[0];
    upper_pair = (key[3] > key[2]) ? key[3] : key[2];
    candidate  = (upper_pair > lower_pair) ? upper_pair : lower_pair;
    if (step == 3'd0 || candidate > best) begin
      largest = candidate;
    end else begin
      largest = best;
    end
  end

  always_ff @(posedge clk) begin
    best <= largest;
  end

  assign power = largest[41:13];
  assign beam  = ~largest[4:0];

endmodule
