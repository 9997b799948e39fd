// ----------------------------------------------------------------------------
// rcp_report.sv : frame report, irq_frame and debug readback
// ----------------------------------------------------------------------------

module rcp_report (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       readback,

  // header fields
  input  logic [15:0]      frame_number,
  input  logic [6:0]       det_count,
  input  logic             det_overflow,
  input  logic [4:0]       live_tracks,
  input  logic [6:0]       dropped_frame,
  input  logic [12:0]      doppler_cycles,

  // track table
  output logic [3:0]       trk_index,
  input  logic [1:0]       trk_state,
  input  logic [11:0]      trk_range,
  input  logic [11:0]      trk_rate,
  input  logic [10:0]      trk_angle,
  input  logic [10:0]      trk_arate,
  input  logic [5:0]       trk_doppler,
  input  logic [2:0]       trk_hits,
  input  logic [2:0]       trk_misses,

  // cube readback on reader A
  output logic             ra_valid,
  input  logic             ra_ready,
  output logic [5:0]       ra_r,
  output logic [5:0]       ra_p,
  input  logic             ra_data_valid,
  input  logic [1:0][63:0] ra_data,

  // detection list readback
  output logic             list_valid,
  output logic [5:0]       list_index,
  input  logic             list_ready,
  input  logic             list_data_valid,
  input  logic [63:0]      list_data,

  // report port
  output logic [63:0]      rpt_data,
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic             irq_frame,
  output logic             last_cube_read,
  output logic             done
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    TRACKS,
    FRAME_END,
    CUBE,
    LIST,
    DRAIN
  } state_t;

  localparam logic [1:0] READBACK_CUBE = 2'd1;
  localparam logic [1:0] READBACK_LIST = 2'd2;

  state_t      state;
  logic [1:0]  mode;
  logic [3:0]  track;
  logic [12:0] cube_cell;
  logic [6:0]  list_next;
  logic [2:0]  count;
  logic [2:0]  reserved;
  logic [2:0]  free;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [63:0] buffer [4];
  logic        rpt_last;
  logic        load;
  logic        pop;
  logic        hold_last;
  logic        frame_taken;
  logic [1:0]  push_count;
  logic [63:0] push_word0;
  logic [63:0] push_word1;
  logic        generate_push;
  logic [63:0] header_beat;
  logic [63:0] track_beat;
  logic        request_next;
  logic        cube_issue;
  logic        cube_accept;
  logic        cube_end;
  logic        list_issue;
  logic        list_accept;
  logic        list_end;
  logic [2:0]  reserve_add;
  logic [2:0]  reserve_sub;

  assign free = 3'd4 - count - reserved;

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  assign header_beat = {2'b11, frame_number, det_count, det_overflow, live_tracks,
                        dropped_frame, doppler_cycles, 13'd0};
  assign track_beat  = {trk_state, trk_index, trk_range, trk_rate, trk_angle,
                        trk_arate, trk_doppler, trk_hits, trk_misses};

  assign trk_index = track;

  assign generate_push = (free != 3'd0)
                       & ((state == HEADER) | ((state == TRACKS) & (trk_state != 2'd0)));

  always_comb begin
    push_count = 2'd0;
    push_word0 = header_beat;
    push_word1 = ra_data[1];
    if (ra_data_valid) begin
      push_count = 2'd2;
      push_word0 = ra_data[0];
    end else if (list_data_valid) begin
      push_count = 2'd1;
      push_word0 = list_data;
    end else if (generate_push) begin
      push_count = 2'd1;
      push_word0 = (state == HEADER) ? header_beat : track_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign frame_taken = rpt_valid & rpt_ready & rpt_last;
  assign cube_accept = ra_valid & ra_ready;
  assign cube_end    = cube_accept & cube_cell[12];
  assign list_accept = list_valid & list_ready;
  assign list_end    = list_accept & (list_next == det_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      mode      <= 2'd0;
      track     <= 4'd0;
      cube_cell <= 13'd0;
      list_next <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
            mode  <= readback;
            track <= 4'd0;
          end
        end
        HEADER: begin
          if (generate_push) begin
            state <= TRACKS;
          end
        end
        TRACKS: begin
          if ((trk_state == 2'd0) | generate_push) begin
            track <= track + 4'd1;
            if (track == 4'd15) begin
              state <= FRAME_END;
            end
          end
        end
        FRAME_END: begin
          cube_cell <= 13'd0;
          list_next <= 7'd0;
          if (frame_taken) begin
            if (mode == READBACK_CUBE) begin
              state <= CUBE;
            end else if ((mode == READBACK_LIST) & (det_count != 7'd0)) begin
              state <= LIST;
            end else begin
              state <= DRAIN;
            end
          end
        end
        CUBE: begin
          if (cube_issue) begin
            cube_cell <= cube_cell + 13'd1;
          end
          if (cube_end) begin
            state <= DRAIN;
          end
        end
        LIST: begin
          if (list_issue) begin
            list_next <= list_next + 7'd1;
          end
          if (list_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if ((count == 3'd0) & (reserved == 3'd0) & !rpt_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Readback requests
  // --------------------------------------------------------------------------
  // A request reserves its words in the buffer when it is presented, so that
  // the data returning at a fixed latency always finds room.

  assign request_next = free >= 3'd2;
  assign cube_issue   = (state == CUBE) & !cube_cell[12] & (!ra_valid | cube_accept) & request_next;
  assign list_issue   = (state == LIST) & (list_next != det_count) & (!list_valid | list_accept)
                      & request_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_valid   <= 1'b0;
      ra_r       <= 6'd0;
      ra_p       <= 6'd0;
      list_valid <= 1'b0;
      list_index <= 6'd0;
    end else begin
      if (cube_issue) begin
        ra_valid <= 1'b1;
        ra_r     <= cube_cell[5:0];
        ra_p     <= {cube_cell[7:6], cube_cell[9:8], cube_cell[11:10]};
      end else if (cube_accept) begin
        ra_valid <= 1'b0;
      end

      if (list_issue) begin
        list_valid <= 1'b1;
        list_index <= list_next[5:0];
      end else if (list_accept) begin
        list_valid <= 1'b0;
      end
    end
  end

  assign reserve_add = cube_issue ? 3'd2 : (list_issue ? 3'd1 : 3'd0);
  assign reserve_sub = {1'b0, push_count} & {3{ra_data_valid | list_data_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + reserve_add - reserve_sub;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cube_read <= 1'b0;
    end else begin
      last_cube_read <= cube_end;
    end
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if ((push_count != 2'd0) & (write_pointer == 2'(i))) begin
        buffer[i] <= push_word0;
      end else if ((push_count == 2'd2) & (write_pointer + 2'd1 == 2'(i))) begin
        buffer[i] <= push_word1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      count         <= count + {1'b0, push_count} - {2'd0, pop};
      write_pointer <= write_pointer + push_count;
      read_pointer  <= read_pointer + {1'b0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The last beat of the frame report is held in the buffer until the track
  // scan has ended, so that it can be marked last when it is loaded.

  assign hold_last = ((state == HEADER) | (state == TRACKS)) & (count == 3'd1);
  assign load      = !rpt_valid | rpt_ready;
  assign pop       = load & (count != 3'd0) & !hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last  <= 1'b0;
      irq_frame <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (load) begin
        rpt_valid <= pop;
        rpt_last  <= pop & (state == FRAME_END) & (count == 3'd1);
      end
      irq_frame <= frame_taken;
      done      <= (state == DRAIN) & (count == 3'd0) & (reserved == 3'd0) & !rpt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rpt_data <= buffer[read_pointer];
    end
  end

endmodule
