// ----------------------------------------------------------------------------
// rcp_det_magnitude.sv : cell magnitude summed over four antennas
// ----------------------------------------------------------------------------

module rcp_det_magnitude (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_flush,
  input  logic [1:0][63:0] in_data,
  output logic             out_valid,
  output logic [16:0]      out_mag
);

  // --------------------------------------------------------------------------
  // Stage 1: larger and half the smaller of |I| and |Q|
  // --------------------------------------------------------------------------

  logic [3:0][15:0] abs_i;
  logic [3:0][15:0] abs_q;
  logic [3:0][15:0] larger;
  logic [3:0][14:0] half_smaller;
  logic             stage1_valid;
  logic             stage1_flush;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      abs_i[a] = in_data[a / 2][32 * (a % 2) + 15] ? 16'(-in_data[a / 2][32 * (a % 2) +: 16])
                                                   : in_data[a / 2][32 * (a % 2) +: 16];
      abs_q[a] = in_data[a / 2][32 * (a % 2) + 31] ? 16'(-in_data[a / 2][32 * (a % 2) + 16 +: 16])
                                                   : in_data[a / 2][32 * (a % 2) + 16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (abs_i[a] > abs_q[a]) begin
        larger[a]       <= abs_i[a];
        half_smaller[a] <= abs_q[a][15:1];
      end else begin
        larger[a]       <= abs_q[a];
        half_smaller[a] <= abs_i[a][15:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_flush <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_flush <= in_flush;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: sum and clamp
  // --------------------------------------------------------------------------

  logic [17:0] mag_sum;

  always_comb begin
    mag_sum = '0;
    for (int a = 0; a < 4; a++) begin
      mag_sum = mag_sum + 18'(larger[a]) + 18'(half_smaller[a]);
    end
  end

  // Flush cells carry no data and enter the CFAR as zero
  always_ff @(posedge clk) begin
    if (stage1_flush)
      out_mag <= '0;
    else if (mag_sum[17])
      out_mag <= '1;
    else
      out_mag <= mag_sum[16:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage1_valid;
  end

endmodule
