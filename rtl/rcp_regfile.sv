// ----------------------------------------------------------------------------
// rcp_regfile.sv : configuration and status registers
// ----------------------------------------------------------------------------

module rcp_regfile (
  input  logic             clk,
  input  logic             rst_n,

  // access from the ring handshake
  input  logic             write_en,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,

  // configuration
  output logic [1:0]       readback,
  output logic [1:0]       cfar_train_log2,
  output logic [2:0]       cfar_guard,
  output logic [7:0]       cfar_scale,
  output logic [3:0]       gate_range,
  output logic [3:0]       gate_doppler,
  output logic [3:0]       gate_angle,
  output logic [7:0]       alpha,
  output logic [7:0]       beta,
  output logic [2:0]       confirm,
  output logic [2:0]       misses,
  output logic [3:0][31:0] cal,

  // status
  input  logic [15:0]      frames,
  input  logic [7:0]       marker_errors,
  input  logic             det_overflow,
  input  logic [6:0]       det_count,
  input  logic [15:0]      dropped_total,
  input  logic [4:0]       live_tracks
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_CTRL   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS = 8'h02;
  localparam logic [7:0]  ADDR_CFAR   = 8'h03;
  localparam logic [7:0]  ADDR_GATE   = 8'h04;
  localparam logic [7:0]  ADDR_FILTER = 8'h05;
  localparam logic [7:0]  ADDR_TRACKS = 8'h06;
  localparam logic [7:0]  ADDR_CAL0   = 8'h08;
  localparam logic [7:0]  ADDR_CAL1   = 8'h09;
  localparam logic [7:0]  ADDR_CAL2   = 8'h0a;
  localparam logic [7:0]  ADDR_CAL3   = 8'h0b;

  localparam logic [31:0] ID_VALUE    = 32'h5243_5001;
  localparam logic [31:0] CAL_RESET   = 32'h0000_4000;

  // --------------------------------------------------------------------------
  // Writable fields
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback        <= 2'd0;
      cfar_train_log2 <= 2'd1;
      cfar_guard      <= 3'd2;
      cfar_scale      <= 8'h30;
      gate_range      <= 4'd4;
      gate_doppler    <= 4'd2;
      gate_angle      <= 4'd3;
      alpha           <= 8'h80;
      beta            <= 8'h20;
      confirm         <= 3'd3;
      misses          <= 3'd3;
      cal             <= {4{CAL_RESET}};
    end else if (write_en) begin
      case (address)
        ADDR_CTRL: begin
          readback <= write_data[1:0];
        end
        ADDR_CFAR: begin
          cfar_train_log2 <= write_data[1:0];
          cfar_guard      <= write_data[4:2];
          cfar_scale      <= write_data[15:8];
        end
        ADDR_GATE: begin
          gate_range   <= write_data[3:0];
          gate_doppler <= write_data[7:4];
          gate_angle   <= write_data[11:8];
        end
        ADDR_FILTER: begin
          alpha   <= write_data[7:0];
          beta    <= write_data[15:8];
          confirm <= write_data[18:16];
          misses  <= write_data[22:20];
        end
        ADDR_CAL0: begin
          cal[0] <= write_data;
        end
        ADDR_CAL1: begin
          cal[1] <= write_data;
        end
        ADDR_CAL2: begin
          cal[2] <= write_data;
        end
        ADDR_CAL3: begin
          cal[3] <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = 32'd0;
    case (address)
      ADDR_ID:     read_data = ID_VALUE;
      ADDR_CTRL:   read_data = {30'd0, readback};
      ADDR_STATUS: read_data = {det_count, det_overflow, marker_errors, frames};
      ADDR_CFAR:   read_data = {16'd0, cfar_scale, 3'd0, cfar_guard, cfar_train_log2};
      ADDR_GATE:   read_data = {20'd0, gate_angle, gate_doppler, gate_range};
      ADDR_FILTER: read_data = {9'd0, misses, 1'b0, confirm, beta, alpha};
      ADDR_TRACKS: read_data = {11'd0, live_tracks, dropped_total};
      ADDR_CAL0:   read_data = cal[0];
      ADDR_CAL1:   read_data = cal[1];
      ADDR_CAL2:   read_data = cal[2];
      ADDR_CAL3:   read_data = cal[3];
      default:     read_data = 32'd0;
    endcase
  end

endmodule
