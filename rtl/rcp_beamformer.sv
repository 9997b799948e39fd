// ----------------------------------------------------------------------------
// rcp_beamformer.sv : 32-beam angle search of each detection
// ----------------------------------------------------------------------------

module rcp_beamformer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             scan_done,
  input  logic [6:0]       count,
  input  logic [3:0][31:0] cal,

  // reader B
  output logic             rb_valid,
  input  logic             rb_ready,
  output logic [5:0]       rb_r,
  output logic [5:0]       rb_p,
  input  logic             rb_data_valid,
  input  logic [1:0][63:0] rb_data,

  // detection list
  output logic             bf_rd_valid,
  input  logic             bf_rd_ready,
  output logic [5:0]       bf_rd_index,
  input  logic             bf_rd_data_valid,
  input  logic [63:0]      bf_rd_data,
  output logic             bf_wr_valid,
  input  logic             bf_wr_ready,
  output logic [5:0]       bf_wr_index,
  output logic [4:0]       bf_wr_beam,
  output logic [29:0]      bf_wr_power,

  // tracker
  output logic             trk_valid,
  input  logic             trk_ready,
  output logic [5:0]       trk_r,
  output logic [5:0]       trk_d,
  output logic [4:0]       trk_beam,

  output logic             done
);

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic       active;
  logic       scan_seen;
  logic [6:0] retired;
  logic       finish;
  logic       read_pending;
  logic       entry_valid;

  // scan_seen is a cycle late, so that count already holds the last push
  assign finish = active && scan_seen && (retired == count) && !entry_valid && !read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      scan_seen <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        active    <= 1'b1;
        scan_seen <= 1'b0;
      end else if (finish) begin
        active    <= 1'b0;
        scan_seen <= 1'b0;
      end else if (scan_done && active) begin
        scan_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // List read
  // --------------------------------------------------------------------------

  logic [6:0] fetch_index;
  logic [5:0] entry_r;
  logic [5:0] entry_d;
  logic       launch;
  logic       unused_entry;

  assign bf_rd_valid  = active && !read_pending && !entry_valid && (fetch_index < count);
  assign bf_rd_index  = fetch_index[5:0];
  assign unused_entry = ^bf_rd_data[63:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index  <= '0;
      read_pending <= 1'b0;
      entry_valid  <= 1'b0;
      entry_r      <= '0;
      entry_d      <= '0;
    end else begin
      if (start) begin
        fetch_index <= '0;
      end else if (bf_rd_valid && bf_rd_ready) begin
        fetch_index <= fetch_index + 7'd1;
      end
      if (bf_rd_valid && bf_rd_ready) begin
        read_pending <= 1'b1;
      end else if (bf_rd_data_valid) begin
        read_pending <= 1'b0;
      end
      if (read_pending && bf_rd_data_valid) begin
        entry_valid <= 1'b1;
        entry_r     <= bf_rd_data[5:0];
        entry_d     <= bf_rd_data[11:6];
      end else if (launch) begin
        entry_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot schedule
  // --------------------------------------------------------------------------

  // A detection takes a slot of 8 cycles in each of four stages: cube read,
  // calibration, pre-twiddle and search. A slot is launched at phase 7 and
  // its cube read is issued at phase 0. The phase stays at 7 while no slot is
  // in flight, so that the first detection launches at once.
  localparam int RING = 4;

  logic [2:0] phase;
  logic [3:0] slot;
  logic [2:0] launched;
  logic [2:0] finished;
  logic [2:0] retire_count;
  logic       parked;
  logic       ring_full;

  assign ring_full = (3'(launched - retire_count) == 3'(RING));
  assign launch    = (phase == 3'd7) && entry_valid && !ring_full;
  assign parked    = (phase == 3'd7) && !launch && (slot == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd7;
      slot  <= '0;
    end else begin
      if (!parked) begin
        phase <= phase + 3'd1;
      end
      if (phase == 3'd7) begin
        slot <= {slot[2:0], launch};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cube read
  // --------------------------------------------------------------------------

  // Doppler bin d lies at pulse digit-reverse-4(d)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_r     <= '0;
      rb_p     <= '0;
    end else begin
      rb_valid <= launch;
      if (launch) begin
        rb_r <= entry_r;
        rb_p <= {entry_d[1:0], entry_d[3:2], entry_d[5:4]};
      end
    end
  end

  // The schedule counts on the fixed read latency
  assert property (@(posedge clk) !rb_valid || rb_ready);

  logic [3:0][31:0] sample;

  always_ff @(posedge clk) begin
    if (rb_data_valid) begin
      sample <= rb_data;
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  // Step offsets from phase 0, the cycle of the cube read: calibration
  // products from cycle 5, pre-twiddle products from cycle 14, the direct
  // antenna from cycle 17, powers of beams from cycle 19.
  logic [2:0]       calibrate_step;
  logic [2:0]       twiddle_step;
  logic [2:0]       search_step;
  logic [3:0][31:0] calibrated;
  logic [33:0]      direct;
  logic [3:1][33:0] lane;
  logic [3:0][33:0] twiddled;
  logic [4:0]       beam;
  logic [36:8]      power;

  assign calibrate_step = phase + 3'd3;
  assign twiddle_step   = phase + 3'd2;
  assign search_step    = phase + 3'd5;

  rcp_beam_calibrate u_calibrate (
    .clk        (clk),
    .step       (calibrate_step),
    .sample     (sample),
    .cal        (cal),
    .calibrated (calibrated)
  );

  // Antenna 0 has no twiddle and is held for the eight steps of its slot
  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      direct <= {17'($signed(calibrated[0][31:16])), 17'($signed(calibrated[0][15:0]))};
    end
  end

  for (genvar a = 1; a < 4; a++) begin : g_twiddle
    rcp_beam_twiddle #(.ANTENNA(a)) u_twiddle (
      .clk        (clk),
      .step       (twiddle_step),
      .calibrated (calibrated[a]),
      .twiddled   (lane[a])
    );
  end

  assign twiddled = {lane, direct};

  rcp_beam_search u_search (
    .clk      (clk),
    .step     (search_step),
    .twiddled (twiddled),
    .beam     (beam),
    .power    (power)
  );

  // --------------------------------------------------------------------------
  // Result ring
  // --------------------------------------------------------------------------

  // An entry is taken at launch and given back when both the list write and
  // the tracker hand-off are done. Results come in launch order.
  logic [RING-1:0][5:0]  ring_r;
  logic [RING-1:0][5:0]  ring_d;
  logic [RING-1:0][4:0]  ring_beam;
  logic [RING-1:0][29:0] ring_power;
  logic [1:0]            head;
  logic                  head_ready;
  logic                  written;
  logic                  handed;
  logic                  write_accept;
  logic                  hand_accept;
  logic                  retire;
  logic                  result;

  assign result       = (phase == 3'd2) && slot[3];
  assign head         = retire_count[1:0];
  assign head_ready   = (finished != retire_count);
  assign write_accept = bf_wr_valid && bf_wr_ready;
  assign hand_accept  = trk_valid && trk_ready;
  assign retire       = head_ready && (written || write_accept) && (handed || hand_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_r     <= '0;
      ring_d     <= '0;
      ring_beam  <= '0;
      ring_power <= '0;
    end else begin
      if (launch) begin
        ring_r[launched[1:0]] <= entry_r;
        ring_d[launched[1:0]] <= entry_d;
      end
      if (result) begin
        ring_beam[finished[1:0]]  <= beam;
        ring_power[finished[1:0]] <= {1'b0, power};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched     <= '0;
      finished     <= '0;
      retire_count <= '0;
      retired      <= '0;
      written      <= 1'b0;
      handed       <= 1'b0;
    end else begin
      if (launch) begin
        launched <= launched + 3'd1;
      end
      if (result) begin
        finished <= finished + 3'd1;
      end
      if (start) begin
        retired <= '0;
      end else if (retire) begin
        retired <= retired + 7'd1;
      end
      if (retire) begin
        retire_count <= retire_count + 3'd1;
        written      <= 1'b0;
        handed       <= 1'b0;
      end else begin
        written <= written || write_accept;
        handed  <= handed || hand_accept;
      end
    end
  end

  // --------------------------------------------------------------------------
  // List write and tracker hand-off
  // --------------------------------------------------------------------------

  assign bf_wr_valid = head_ready && !written;
  assign bf_wr_index = retired[5:0];
  assign bf_wr_beam  = ring_beam[head];
  assign bf_wr_power = ring_power[head];
  assign trk_valid   = head_ready && !handed;
  assign trk_r       = ring_r[head];
  assign trk_d       = ring_d[head];
  assign trk_beam    = ring_beam[head];

endmodule
