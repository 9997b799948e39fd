// ----------------------------------------------------------------------------
// rcp_beam_calibrate.sv : antenna calibration for the beamformer
// ----------------------------------------------------------------------------

module rcp_beam_calibrate (
  input  logic             clk,
  input  logic [2:0]       step,
  input  logic [3:0][31:0] sample,
  input  logic [3:0][31:0] cal,
  output logic [3:0][31:0] calibrated
);

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Step {antenna, part} takes two cycles an antenna: the real part first,
  // then the imaginary part.
  logic [1:0]         antenna;
  logic               part;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] cal_re;
  logic signed [15:0] cal_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic [2:0]         step_d;

  assign antenna   = step[2:1];
  assign part      = step[0];
  assign sample_re = sample[antenna][15:0];
  assign sample_im = sample[antenna][31:16];
  assign cal_re    = cal[antenna][15:0];
  assign cal_im    = cal[antenna][31:16];
  assign factor_re = part ? cal_im : cal_re;
  assign factor_im = part ? cal_re : cal_im;

  always_ff @(posedge clk) begin
    product_re <= sample_re * factor_re;
    product_im <= sample_im * factor_im;
    step_d     <= step;
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  logic signed [32:0] sum;
  logic signed [18:0] scaled;
  logic [15:0]        result;

  always_comb begin
    if (step_d[0]) begin
      sum = 33'(product_re) + 33'(product_im);
    end else begin
      sum = 33'(product_re) - 33'(product_im);
    end
    scaled = 19'((sum + 33'sd8192) >>> 14);
    if (scaled > 19'sd32767) begin
      result = 16'h7FFF;
    end else if (scaled < -19'sd32768) begin
      result = 16'h8000;
    end else begin
      result = scaled[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Calibrated samples
  // --------------------------------------------------------------------------

  // Antennas 0 to 2 wait in pending while the beams of the previous detection
  // still read calibrated. The last result loads all four at once.
  logic [2:0][31:0] pending;
  logic [15:0]      pending_re3;

  always_ff @(posedge clk) begin
    if (step_d[2:1] != 2'd3 && !step_d[0]) begin
      pending[step_d[2:1]][15:0] <= result;
    end else if (step_d[2:1] != 2'd3) begin
      pending[step_d[2:1]][31:16] <= result;
    end else if (!step_d[0]) begin
      pending_re3 <= result;
    end else begin
      calibrated <= {result, pending_re3, pending};
    end
  end

endmodule
