// ----------------------------------------------------------------------------
// rcp_xbar_read.sv : cube store read lanes and operand registers
// ----------------------------------------------------------------------------

module rcp_xbar_read (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fr_valid,
  input  logic [1:0]            fr_sum,
  input  logic                  ra_take,
  input  logic [1:0]            ra_sum,
  input  logic                  rb_valid,
  input  logic [1:0]            rb_sum,

  input  logic [7:0]            odd_read_issued,
  input  logic [15:0][63:0]     bank_read_data,

  output logic                  fo_valid,
  output logic [1:0][3:0][63:0] fo_data,
  output logic                  ra_data_valid,
  output logic [1:0][63:0]      ra_data,
  output logic                  rb_data_valid,
  output logic [1:0][63:0]      rb_data
);

  logic [2:0]            fo_pending;
  logic [2:0]            ra_pending;
  logic [2:0]            rb_pending;
  logic [2:0][1:0]       fo_rotation;
  logic [2:0][1:0]       ra_lane;
  logic [2:0][1:0]       rb_lane;
  logic [7:0]            odd_access;
  logic [7:0]            odd_select;
  logic [1:0][3:0][63:0] lane;
  logic [3:0][1:0]       fo_select;

  // ----------------------------------------------------------------------------
  // Request pipeline
  // ----------------------------------------------------------------------------

  // bit k of a pipeline holds the request k + 1 cycles after its issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_pending    <= '0;
      ra_pending    <= '0;
      rb_pending    <= '0;
      fo_valid      <= 1'b0;
      ra_data_valid <= 1'b0;
      rb_data_valid <= 1'b0;
      fo_rotation   <= '0;
      ra_lane       <= '0;
      rb_lane       <= '0;
      odd_access    <= '0;
      odd_select    <= '0;
    end else begin
      fo_pending    <= {fo_pending[1:0], fr_valid};
      ra_pending    <= {ra_pending[1:0], ra_take};
      rb_pending    <= {rb_pending[1:0], rb_valid};
      fo_valid      <= fo_pending[2];
      ra_data_valid <= ra_pending[2];
      rb_data_valid <= rb_pending[2];
      fo_rotation   <= {fo_rotation[1:0], fr_sum};
      ra_lane       <= {ra_lane[1:0], ra_sum};
      rb_lane       <= {rb_lane[1:0], rb_sum};
      odd_access    <= odd_read_issued;
      odd_select    <= odd_access;
    end
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  // lane (g, ds) carries the even or the odd range bank of that pair and digit sum
  for (genvar g = 0; g < 2; g++) begin : g_pair
    for (genvar d = 0; d < 4; d++) begin : g_sum
      assign lane[g][d] = odd_select[4 * g + d] ? bank_read_data[8 + 4 * g + d] : bank_read_data[4 * g + d];
    end
  end

  // ----------------------------------------------------------------------------
  // Operand registers
  // ----------------------------------------------------------------------------

  // point j of a butterfly comes on lane ds(p0) + j
  for (genvar j = 0; j < 4; j++) begin : g_point
    assign fo_select[j] = fo_rotation[2] + 2'(j);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < 4; j++) begin
        fo_data[g][j] <= lane[g][fo_select[j]];
      end
      ra_data[g] <= lane[g][ra_lane[2]];
      rb_data[g] <= lane[g][rb_lane[2]];
    end
  end

endmodule
