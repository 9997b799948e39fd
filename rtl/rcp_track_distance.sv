// ----------------------------------------------------------------------------
// rcp_track_distance.sv : gate and distance of one track
// ----------------------------------------------------------------------------

module rcp_track_distance (
  input  logic [5:0]  det_range,
  input  logic [5:0]  det_doppler,
  input  logic [4:0]  det_beam,
  input  logic [3:0]  gate_range,
  input  logic [3:0]  gate_doppler,
  input  logic [3:0]  gate_angle,
  input  logic [11:0] track_range,
  input  logic [5:0]  track_doppler,
  input  logic [10:0] track_angle,
  output logic        gated,
  output logic [11:0] distance
);

  // --------------------------------------------------------------------------
  // Residuals
  // --------------------------------------------------------------------------

  logic signed [12:0] range_error;
  logic signed [11:0] angle_error;
  logic [5:0]         doppler_step;
  logic [11:0]        range_size;
  logic [10:0]        angle_size;
  logic [5:0]         doppler_size;

  assign range_error  = 13'({1'b0, det_range, 6'd0}) - 13'({1'b0, track_range});
  assign angle_error  = 12'($signed({det_beam, 6'd0})) - 12'($signed(track_angle));
  assign doppler_step = det_doppler - track_doppler;

  assign range_size   = range_error[12] ? 12'(-range_error) : range_error[11:0];
  assign angle_size   = angle_error[11] ? 11'(-angle_error) : angle_error[10:0];
  assign doppler_size = doppler_step[5] ? 6'(-doppler_step) : doppler_step;

  // --------------------------------------------------------------------------
  // Gate and distance
  // --------------------------------------------------------------------------

  // Inside the gate each term is below 1,024, so 12 bits hold the sum
  assign gated = (range_size <= 12'({gate_range, 6'd0}))
              && (doppler_size <= 6'(gate_doppler))
              && (angle_size <= 11'({gate_angle, 6'd0}));

  assign distance = 12'(range_size[9:0]) + 12'(angle_size[9:0]) + {2'd0, doppler_size[3:0], 6'd0};

endmodule
