// ----------------------------------------------------------------------------
// rcp_det_local_max.sv : 3x3 local maximum over the range-Doppler map
// ----------------------------------------------------------------------------

module rcp_det_local_max (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  input  logic [12:0] col_index,
  input  logic [16:0] col_top,
  input  logic [16:0] col_mid,
  input  logic        col_mid_hit,
  input  logic [16:0] col_bot,
  output logic        cand_valid,
  output logic [5:0]  cand_r,
  output logic [5:0]  cand_d,
  output logic [16:0] cand_mag,
  output logic        last
);

  // Scan index of the columns that complete the first and the last reported
  // center. The scan starts with a copy of Doppler row 63, and a center is
  // judged when the column after it arrives in the next row.
  localparam logic [12:0] FIRST_COLUMN = 13'd129;
  localparam logic [12:0] LAST_COLUMN  = 13'd4224;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // Column 0 holds the center, column 1 its left neighbors, and the incoming
  // column is the right one. Row bot is the newest Doppler row.
  logic [1:0][16:0] win_top;
  logic [1:0][16:0] win_mid;
  logic [1:0][16:0] win_bot;
  logic             center_hit;

  always_ff @(posedge clk) begin
    if (col_valid) begin
      win_top    <= {win_top[0], col_top};
      win_mid    <= {win_mid[0], col_mid};
      win_bot    <= {win_bot[0], col_bot};
      center_hit <= col_mid_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbor compare
  // --------------------------------------------------------------------------

  // Range neighbors beyond bin 0 or 63 count as zero. A tie goes to the cell
  // whose neighbor comes later in the scan.
  logic [11:0] center;
  logic        mask_left;
  logic        mask_right;
  logic [16:0] center_mag;
  logic [16:0] left_top;
  logic [16:0] left_mid;
  logic [16:0] left_bot;
  logic [16:0] right_top;
  logic [16:0] right_mid;
  logic [16:0] right_bot;
  logic        beats_all;

  assign center     = col_index[11:0] - FIRST_COLUMN[11:0];
  assign mask_left  = center[5:0] == 6'd0;
  assign mask_right = center[5:0] == 6'd63;

  assign center_mag = win_mid[0];
  assign left_top   = mask_left ? 17'd0 : win_top[1];
  assign left_mid   = mask_left ? 17'd0 : win_mid[1];
  assign left_bot   = mask_left ? 17'd0 : win_bot[1];
  assign right_top  = mask_right ? 17'd0 : col_top;
  assign right_mid  = mask_right ? 17'd0 : col_mid;
  assign right_bot  = mask_right ? 17'd0 : col_bot;

  assign beats_all = (center_mag > left_top)
                  && (center_mag > win_top[0])
                  && (center_mag > right_top)
                  && (center_mag > left_mid)
                  && (center_mag >= right_mid)
                  && (center_mag >= left_bot)
                  && (center_mag >= win_bot[0])
                  && (center_mag >= right_bot);

  // --------------------------------------------------------------------------
  // Candidate
  // --------------------------------------------------------------------------

  logic in_list_range;

  assign in_list_range = (col_index >= FIRST_COLUMN) && (col_index <= LAST_COLUMN);

  always_ff @(posedge clk) begin
    cand_d   <= center[11:6];
    cand_r   <= center[5:0];
    cand_mag <= center_mag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      last       <= 1'b0;
    end else begin
      cand_valid <= col_valid && in_list_range && center_hit && beats_all;
      last       <= col_valid && (col_index == LAST_COLUMN);
    end
  end

endmodule
