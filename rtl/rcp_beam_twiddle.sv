// ----------------------------------------------------------------------------
// rcp_beam_twiddle.sv : pre-twiddle of one antenna for eight beams
// ----------------------------------------------------------------------------

module rcp_beam_twiddle #(
  parameter int ANTENNA = 1
) (
  input  logic        clk,
  input  logic [2:0]  step,
  input  logic [31:0] calibrated,
  output logic [33:0] twiddled
);

  // --------------------------------------------------------------------------
  // Twiddles
  // --------------------------------------------------------------------------

  // W32^(a k) for the pairs {k, 8 - k} = {4}, {1, 7}, {2, 6}, {3, 5}, indexed
  // by the step's pair and taken for the first k of the pair. Since the table
  // is rounded symmetrically, W32^(a (8 - k)) is W32^(a k) conjugated and
  // turned by (-j)^a, so both k of a pair come from the same four products.
  localparam int TWIDDLE_RE [1:3][4] = '{
    '{ 11585, 16069, 15137,  13623},
    '{     0, 15137, 11585,   6270},
    '{-11585, 13623,  6270,  -3196}
  };
  localparam int TWIDDLE_IM [1:3][4] = '{
    '{-11585,  -3196,  -6270,  -9102},
    '{-16384,  -6270, -11585, -15137},
    '{-11585,  -9102, -15137, -16069}
  };

  logic [1:0]         pair;
  logic               half;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  assign pair = step[2:1];
  assign half = step[0];

  always_comb begin
    twiddle_re = '0;
    twiddle_im = '0;
    for (int i = 0; i < 4; i++) begin
      if (pair == 2'(i)) begin
        twiddle_re = 16'(TWIDDLE_RE[ANTENNA][i]);
        twiddle_im = 16'(TWIDDLE_IM[ANTENNA][i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Half 0 forms y.I W.I and y.Q W.Q, half 1 forms y.I W.Q and y.Q W.I
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [30:0] product_re;
  logic signed [30:0] product_im;
  logic [2:0]         step_d;

  assign sample_re = calibrated[15:0];
  assign sample_im = calibrated[31:16];
  assign factor_re = half ? twiddle_im : twiddle_re;
  assign factor_im = half ? twiddle_re : twiddle_im;

  always_ff @(posedge clk) begin
    product_re <= 31'(sample_re * factor_re);
    product_im <= 31'(sample_im * factor_im);
    step_d     <= step;
  end

  // --------------------------------------------------------------------------
  // Sums of products
  // --------------------------------------------------------------------------

  // near is the first k of the pair, far is 8 - k
  function automatic logic signed [16:0] round14(input logic signed [31:0] value);
    return 17'((value + 32'sd8192) >>> 14);
  endfunction

  logic signed [31:0] sum;
  logic signed [31:0] difference;
  logic signed [31:0] near;
  logic signed [31:0] far;

  assign sum        = 32'(product_re) + 32'(product_im);
  assign difference = 32'(product_re) - 32'(product_im);
  assign near       = step_d[0] ? sum : difference;

  if (ANTENNA == 1) begin : g_far_1
    assign far = step_d[0] ? -difference : -sum;
  end else if (ANTENNA == 2) begin : g_far_2
    assign far = step_d[0] ? difference : -sum;
  end else begin : g_far_3
    assign far = step_d[0] ? difference : sum;
  end

  // --------------------------------------------------------------------------
  // Output order
  // --------------------------------------------------------------------------

  // Half 1 sends k. The following half 0 sends 8 - k, except after pair {4},
  // where it sends k = 0, which is the calibrated sample unchanged.
  localparam bit FAR_RE_FIRST = (ANTENNA == 2);

  logic signed [16:0] near_re;
  logic signed [16:0] far_re;
  logic signed [16:0] far_im;

  always_ff @(posedge clk) begin
    if (!step_d[0]) begin
      near_re <= round14(near);
      if (FAR_RE_FIRST) begin
        far_re <= round14(far);
      end else begin
        far_im <= round14(far);
      end
      if (step_d[2:1] == 2'd1) begin
        twiddled <= {17'(sample_im), 17'(sample_re)};
      end else begin
        twiddled <= {far_im, far_re};
      end
    end else begin
      twiddled <= {round14(near), near_re};
      if (FAR_RE_FIRST) begin
        far_im <= round14(far);
      end else begin
        far_re <= round14(far);
      end
    end
  end

endmodule
