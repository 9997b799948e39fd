// ----------------------------------------------------------------------------
// rcp_track_assoc.sv : nearest gated free track of a detection
// ----------------------------------------------------------------------------

module rcp_track_assoc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0]        det_range,
  input  logic [5:0]        det_doppler,
  input  logic [4:0]        det_beam,
  input  logic [3:0]        gate_range,
  input  logic [3:0]        gate_doppler,
  input  logic [3:0]        gate_angle,
  input  logic [15:0]       open,
  input  logic [15:0][11:0] track_range,
  input  logic [15:0][5:0]  track_doppler,
  input  logic [15:0][10:0] track_angle,
  output logic              found,
  output logic [3:0]        index
);

  // --------------------------------------------------------------------------
  // Distances
  // --------------------------------------------------------------------------

  logic [15:0]       gated;
  logic [15:0][11:0] distance;
  logic [15:0]       candidate;
  logic [15:0][11:0] candidate_distance;

  for (genvar t = 0; t < 16; t++) begin : g_track
    rcp_track_distance u_distance (
      .det_range     (det_range),
      .det_doppler   (det_doppler),
      .det_beam      (det_beam),
      .gate_range    (gate_range),
      .gate_doppler  (gate_doppler),
      .gate_angle    (gate_angle),
      .track_range   (track_range[t]),
      .track_doppler (track_doppler[t]),
      .track_angle   (track_angle[t]),
      .gated         (gated[t]),
      .distance      (distance[t])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= gated & open;
    end
  end

  always_ff @(posedge clk) begin
    candidate_distance <= distance;
  end

  // --------------------------------------------------------------------------
  // Minimum over two cycles
  // --------------------------------------------------------------------------

  // The right operand holds the higher indexes, so it wins only when strictly
  // nearer, which gives ties to the lower index.
  function automatic logic right_wins(input logic        left_valid,
                                      input logic [11:0] left_distance,
                                      input logic        right_valid,
                                      input logic [11:0] right_distance);
    return right_valid && (!left_valid || (right_distance < left_distance));
  endfunction

  // 16 to 4
  logic [3:0]       group_valid;
  logic [3:0][11:0] group_distance;
  logic [3:0][1:0]  group_member;
  logic [3:0]       group_valid_q;
  logic [3:0][11:0] group_distance_q;
  logic [3:0][1:0]  group_member_q;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic        low_valid;
      logic [11:0] low_distance;
      logic        low_member;
      logic        high_valid;
      logic [11:0] high_distance;
      logic        high_member;
      low_member    = right_wins(candidate[4 * g], candidate_distance[4 * g],
                                 candidate[4 * g + 1], candidate_distance[4 * g + 1]);
      low_valid     = candidate[4 * g + 32'(low_member)];
      low_distance  = candidate_distance[4 * g + 32'(low_member)];
      high_member   = right_wins(candidate[4 * g + 2], candidate_distance[4 * g + 2],
                                 candidate[4 * g + 3], candidate_distance[4 * g + 3]);
      high_valid    = candidate[4 * g + 2 + 32'(high_member)];
      high_distance = candidate_distance[4 * g + 2 + 32'(high_member)];
      if (right_wins(low_valid, low_distance, high_valid, high_distance)) begin
        group_valid[g]    = high_valid;
        group_distance[g] = high_distance;
        group_member[g]   = {1'b1, high_member};
      end else begin
        group_valid[g]    = low_valid;
        group_distance[g] = low_distance;
        group_member[g]   = {1'b0, low_member};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid_q <= '0;
    end else begin
      group_valid_q <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_distance_q <= group_distance;
    group_member_q   <= group_member;
  end

  // 4 to 1
  logic       low_group;
  logic       high_group;
  logic       low_valid;
  logic       high_valid;
  logic [1:0] winner;

  always_comb begin
    low_group  = right_wins(group_valid_q[0], group_distance_q[0], group_valid_q[1], group_distance_q[1]);
    high_group = right_wins(group_valid_q[2], group_distance_q[2], group_valid_q[3], group_distance_q[3]);
    low_valid  = group_valid_q[{1'b0, low_group}];
    high_valid = group_valid_q[{1'b1, high_group}];
    if (right_wins(low_valid, group_distance_q[{1'b0, low_group}], high_valid, group_distance_q[{1'b1, high_group}])) begin
      winner = {1'b1, high_group};
    end else begin
      winner = {1'b0, low_group};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      index <= '0;
    end else begin
      found <= group_valid_q[winner];
      index <= {winner, group_member_q[winner]};
    end
  end

endmodule
