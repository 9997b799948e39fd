// ----------------------------------------------------------------------------
// rcp_tracker.sv : alpha-beta tracker with exclusive association
// ----------------------------------------------------------------------------

module rcp_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // detections in list order
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [5:0]  trk_r,
  input  logic [5:0]  trk_d,
  input  logic [4:0]  trk_beam,
  input  logic        dets_done,
  output logic        done,

  // configuration
  input  logic [3:0]  gate_range,
  input  logic [3:0]  gate_doppler,
  input  logic [3:0]  gate_angle,
  input  logic [7:0]  alpha,
  input  logic [7:0]  beta,
  input  logic [2:0]  confirm,
  input  logic [2:0]  misses,

  // table read
  input  logic [3:0]  rd_index,
  output logic [1:0]  rd_state,
  output logic [11:0] rd_range,
  output logic [11:0] rd_rate,
  output logic [10:0] rd_angle,
  output logic [10:0] rd_arate,
  output logic [5:0]  rd_doppler,
  output logic [2:0]  rd_hits,
  output logic [2:0]  rd_misses,
  output logic [4:0]  live_count,
  output logic [6:0]  dropped_frame,
  output logic [15:0] dropped_total
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] TENTATIVE = 2'd1;
  localparam logic [1:0] CONFIRMED = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    PREDICT,
    ASSOCIATE,
    COAST,
    CREATE
  } step_t;

  // --------------------------------------------------------------------------
  // Track table
  // --------------------------------------------------------------------------

  logic [15:0][1:0]  track_state;
  logic [15:0][11:0] track_range;
  logic [15:0][11:0] track_rate;
  logic [15:0][5:0]  track_doppler;
  logic [15:0][10:0] track_angle;
  logic [15:0][10:0] track_arate;
  logic [15:0][2:0]  track_hits;
  logic [15:0][2:0]  track_misses;
  logic [15:0]       live;

  always_comb begin
    live_count = '0;
    for (int t = 0; t < 16; t++) begin
      live[t]    = (track_state[t] != FREE);
      live_count = live_count + 5'(live[t]);
    end
  end

  // One read port serves prediction, the update and the report. rd_index
  // selects only while the tracker is idle, which is when the report reads.
  step_t       step;
  logic [3:0]  predict_index;
  logic [3:0]  assoc_index;
  logic [3:0]  update_index;
  logic [7:1]  stage;
  logic [3:0]  read_index;
  logic [1:0]  read_state;
  logic [11:0] read_range;
  logic [11:0] read_rate;
  logic [10:0] read_angle;
  logic [10:0] read_arate;
  logic [2:0]  read_hits;

  always_comb begin
    if (step == IDLE) begin
      read_index = rd_index;
    end else if (step == PREDICT) begin
      read_index = predict_index;
    end else if (stage[4]) begin
      read_index = assoc_index;
    end else begin
      read_index = update_index;
    end
  end

  assign read_state = track_state[read_index];
  assign read_range = track_range[read_index];
  assign read_rate  = track_rate[read_index];
  assign read_angle = track_angle[read_index];
  assign read_arate = track_arate[read_index];
  assign read_hits  = track_hits[read_index];

  assign rd_state   = read_state;
  assign rd_range   = read_range;
  assign rd_rate    = read_rate;
  assign rd_angle   = read_angle;
  assign rd_arate   = read_arate;
  assign rd_doppler = track_doppler[read_index];
  assign rd_hits    = read_hits;
  assign rd_misses  = track_misses[read_index];

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------

  logic        dets_seen;
  logic        accept;
  logic        assoc_found;
  logic [6:0]  unassociated;
  logic [4:0]  created;
  logic        any_free;
  logic        create;
  logic        finish;
  logic [15:0] taken;
  logic [16:0] dropped_sum;

  assign trk_ready = (step == ASSOCIATE) && (stage[4:1] == '0);
  assign accept    = trk_valid && trk_ready;
  assign any_free  = (live != 16'hFFFF);
  assign create    = (step == CREATE) && (7'(created) < unassociated) && any_free;
  assign finish    = (step == CREATE) && !create;

  assign dropped_sum = 17'(dropped_total) + 17'(unassociated - 7'(created));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= IDLE;
      predict_index <= '0;
      dets_seen     <= 1'b0;
      stage         <= '0;
      done          <= 1'b0;
      dropped_frame <= '0;
      dropped_total <= '0;
    end else begin
      done <= finish;
      if (start) begin
        step          <= PREDICT;
        predict_index <= '0;
        dets_seen     <= 1'b0;
        stage         <= '0;
        dropped_frame <= '0;
      end else begin
        stage <= {stage[6:5], stage[4] && assoc_found, stage[3:1], accept};
        if (dets_done) begin
          dets_seen <= 1'b1;
        end
        case (step)
          PREDICT: begin
            predict_index <= predict_index + 4'd1;
            if (predict_index == 4'd15) begin
              step <= ASSOCIATE;
            end
          end
          ASSOCIATE: begin
            if ((dets_seen || dets_done) && (stage == '0) && !trk_valid) begin
              step <= COAST;
            end
          end
          COAST: begin
            step <= CREATE;
          end
          CREATE: begin
            if (finish) begin
              step          <= IDLE;
              dets_seen     <= 1'b0;
              dropped_frame <= unassociated - 7'(created);
              dropped_total <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------

  logic signed [13:0] predict_range_sum;
  logic signed [11:0] predict_angle_sum;
  logic [11:0]        predict_range;
  logic [10:0]        predict_angle;

  always_comb begin
    predict_range_sum = 14'($signed({2'b0, read_range})) + 14'($signed(read_rate));
    predict_angle_sum = 12'($signed(read_angle)) + 12'($signed(read_arate));
    if (predict_range_sum < 0) begin
      predict_range = '0;
    end else if (predict_range_sum > 14'sd4095) begin
      predict_range = 12'd4095;
    end else begin
      predict_range = predict_range_sum[11:0];
    end
    if (predict_angle_sum < -12'sd1024) begin
      predict_angle = 11'h400;
    end else if (predict_angle_sum > 12'sd1023) begin
      predict_angle = 11'h3FF;
    end else begin
      predict_angle = predict_angle_sum[10:0];
    end
  end

  // --------------------------------------------------------------------------
  // Association
  // --------------------------------------------------------------------------

  logic [5:0] det_range;
  logic [5:0] det_doppler;
  logic [4:0] det_beam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_range   <= '0;
      det_doppler <= '0;
      det_beam    <= '0;
    end else if (accept) begin
      det_range   <= trk_r;
      det_doppler <= trk_d;
      det_beam    <= trk_beam;
    end
  end

  rcp_track_assoc u_assoc (
    .clk           (clk),
    .rst_n         (rst_n),
    .det_range     (det_range),
    .det_doppler   (det_doppler),
    .det_beam      (det_beam),
    .gate_range    (gate_range),
    .gate_doppler  (gate_doppler),
    .gate_angle    (gate_angle),
    .open          (live & ~taken),
    .track_range   (track_range),
    .track_doppler (track_doppler),
    .track_angle   (track_angle),
    .found         (assoc_found),
    .index         (assoc_index)
  );

  // Unassociated detections wait for the new-track step. Only the first 16
  // can ever find a slot, so the later ones are only counted.
  logic [15:0][5:0] queue_range;
  logic [15:0][5:0] queue_doppler;
  logic [15:0][4:0] queue_beam;
  logic             unplaced;

  assign unplaced = stage[4] && !assoc_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_range   <= '0;
      queue_doppler <= '0;
      queue_beam    <= '0;
    end else if (unplaced && (unassociated < 7'd16)) begin
      queue_range[unassociated[3:0]]   <= det_range;
      queue_doppler[unassociated[3:0]] <= det_doppler;
      queue_beam[unassociated[3:0]]    <= det_beam;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken        <= '0;
      unassociated <= '0;
      created      <= '0;
    end else if (start) begin
      taken        <= '0;
      unassociated <= '0;
      created      <= '0;
    end else begin
      if (stage[4] && assoc_found) begin
        taken[assoc_index] <= 1'b1;
      end
      if (unplaced) begin
        unassociated <= unassociated + 7'd1;
      end
      if (create) begin
        created <= created + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alpha-beta update
  // --------------------------------------------------------------------------

  // Inside the gate both residuals lie within +-960, so 11 bits hold them
  logic [5:0]         update_doppler;
  logic signed [10:0] range_error;
  logic signed [10:0] angle_error;
  logic signed [10:0] error;
  logic signed [19:0] alpha_product;
  logic signed [19:0] beta_product;
  logic signed [10:0] range_alpha;
  logic signed [10:0] range_beta;
  logic signed [10:0] angle_alpha;
  logic signed [10:0] angle_beta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_index   <= '0;
      update_doppler <= '0;
      range_error    <= '0;
      angle_error    <= '0;
    end else if (stage[4]) begin
      update_index   <= assoc_index;
      update_doppler <= det_doppler;
      range_error    <= 11'({det_range, 6'd0} - read_range);
      angle_error    <= 11'({det_beam, 6'd0} - read_angle);
    end
  end

  assign error         = stage[6] ? angle_error : range_error;
  assign alpha_product = $signed({1'b0, alpha}) * error;
  assign beta_product  = $signed({1'b0, beta}) * error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_alpha <= '0;
      range_beta  <= '0;
      angle_alpha <= '0;
      angle_beta  <= '0;
    end else begin
      if (stage[5]) begin
        range_alpha <= 11'(alpha_product >>> 8);
        range_beta  <= 11'(beta_product >>> 8);
      end
      if (stage[6]) begin
        angle_alpha <= 11'(alpha_product >>> 8);
        angle_beta  <= 11'(beta_product >>> 8);
      end
    end
  end

  logic signed [12:0] update_rate_sum;
  logic signed [11:0] update_arate_sum;
  logic [11:0]        update_range;
  logic [11:0]        update_rate;
  logic [10:0]        update_angle;
  logic [10:0]        update_arate;
  logic [2:0]         update_hits;
  logic [1:0]         update_state;

  // With ALPHA below 1, the new range and angle lie between the prediction
  // and the measurement, so their clamps can never act and are left out.
  assign update_range = read_range + 12'(range_alpha);
  assign update_angle = read_angle + angle_alpha;

  always_comb begin
    update_rate_sum  = 13'($signed(read_rate)) + 13'(range_beta);
    update_arate_sum = 12'($signed(read_arate)) + 12'(angle_beta);
    if (update_rate_sum < -13'sd2048) begin
      update_rate = 12'h800;
    end else if (update_rate_sum > 13'sd2047) begin
      update_rate = 12'h7FF;
    end else begin
      update_rate = update_rate_sum[11:0];
    end
    if (update_arate_sum < -12'sd1024) begin
      update_arate = 11'h400;
    end else if (update_arate_sum > 12'sd1023) begin
      update_arate = 11'h3FF;
    end else begin
      update_arate = update_arate_sum[10:0];
    end
    update_hits = (read_hits == 3'd7) ? 3'd7 : read_hits + 3'd1;
    if ((read_state == TENTATIVE) && (update_hits >= confirm)) begin
      update_state = CONFIRMED;
    end else begin
      update_state = read_state;
    end
  end

  // --------------------------------------------------------------------------
  // New tracks
  // --------------------------------------------------------------------------

  logic [3:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int t = 15; t >= 0; t--) begin
      if (!live[t]) begin
        free_slot = 4'(t);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Track writes
  // --------------------------------------------------------------------------

  logic [1:0]  write_state;
  logic [11:0] write_range;
  logic [11:0] write_rate;
  logic [5:0]  write_doppler;
  logic [10:0] write_angle;
  logic [10:0] write_arate;
  logic [2:0]  write_hits;
  logic [3:0]  write_index;
  logic        write_track;
  logic        write_position;
  logic        coast;

  assign write_track    = stage[7] || create;
  assign write_index    = create ? free_slot : update_index;
  assign write_position = (step == PREDICT) && live[predict_index];
  assign coast          = (step == COAST);

  always_comb begin
    if (create) begin
      write_state   = TENTATIVE;
      write_range   = {queue_range[created[3:0]], 6'd0};
      write_rate    = '0;
      write_doppler = queue_doppler[created[3:0]];
      write_angle   = {queue_beam[created[3:0]], 6'd0};
      write_arate   = '0;
      write_hits    = 3'd1;
    end else begin
      write_state   = update_state;
      write_range   = update_range;
      write_rate    = update_rate;
      write_doppler = update_doppler;
      write_angle   = update_angle;
      write_arate   = update_arate;
      write_hits    = update_hits;
    end
  end

  // A live track never holds 7 misses, since 7 is at least MISSES and frees
  // it, so the miss count needs no saturation.
  logic [15:0][2:0] missed;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      missed[t] = track_misses[t] + 3'd1;
    end
  end

  // A coasting track already holds its prediction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_state   <= '0;
      track_range   <= '0;
      track_rate    <= '0;
      track_doppler <= '0;
      track_angle   <= '0;
      track_arate   <= '0;
      track_hits    <= '0;
      track_misses  <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (coast && live[t] && !taken[t]) begin
          track_misses[t] <= missed[t];
          if (missed[t] >= misses) begin
            track_state[t] <= FREE;
          end
        end
        if (write_track && (write_index == 4'(t))) begin
          track_state[t]   <= write_state;
          track_range[t]   <= write_range;
          track_rate[t]    <= write_rate;
          track_doppler[t] <= write_doppler;
          track_angle[t]   <= write_angle;
          track_arate[t]   <= write_arate;
          track_hits[t]    <= write_hits;
          track_misses[t]  <= '0;
        end
        if (write_position && (predict_index == 4'(t))) begin
          track_range[t] <= predict_range;
          track_angle[t] <= predict_angle;
        end
      end
    end
  end

endmodule
