// ----------------------------------------------------------------------------
// rcp_fft_ctrl.sv : Doppler FFT schedule and cube store access
// ----------------------------------------------------------------------------

module rcp_fft_ctrl #(
  parameter int N_ENG = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Sequencer
  input  logic                        start,
  output logic                        done,
  output logic                        busy,

  // Cube store read issue
  output logic                        fr_valid,
  output logic [1:0]                  fr_pairs,
  output logic [5:0]                  fr_r,
  output logic [3:0][5:0]             fr_p,

  // Cube store operands
  input  logic                        fo_valid,
  input  logic [1:0][3:0][63:0]       fo_data,

  // Cube store write
  output logic                        fw_valid,
  output logic [5:0]                  fw_r,
  output logic [3:0][5:0]             fw_p,
  output logic [1:0][3:0][63:0]       fw_data,
  output logic [1:0][1:0]             fw_half,

  // Engines
  output logic [N_ENG-1:0][3:0][31:0] eng_op_data,
  output logic [3:1][15:0]            eng_op_twiddle_re,
  output logic [3:1][16:0]            eng_op_twiddle_diff,
  output logic [3:1][16:0]            eng_op_twiddle_sum,
  input  logic [N_ENG-1:0][3:0][31:0] eng_res_data
);

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------
  localparam logic        TWO_PASSES = (N_ENG < 4);
  localparam logic [11:0] LAST_ISSUE = {2'd2, 4'd15, 6'd63};

  // Cycle after fr_valid in which each tag is used. The twiddles are looked
  // up one cycle ahead of the engine stage that takes them, and the write
  // issue registers show the write at cycle 7.
  localparam int OPERAND_CYCLE = 4;
  localparam int TWIDDLE_CYCLE = 4;
  localparam int WRITE_CYCLE   = 6;

  // p of point j in a stage; the same position takes output j
  function automatic logic [5:0] point_position(input logic [1:0] stage,
                                                input logic [3:0] group,
                                                input logic [1:0] digit);
    case (stage)
      2'd0:    point_position = {digit, group};
      2'd1:    point_position = {group[3:2], digit, group[1:0]};
      default: point_position = {group, digit};
    endcase
  endfunction

  function automatic logic [5:0] twiddle_exponent(input logic [1:0] stage,
                                                  input logic [3:0] group,
                                                  input logic [1:0] output_index);
    case (stage)
      2'd0:    twiddle_exponent = {4'd0, output_index} * {2'd0, group};
      2'd1:    twiddle_exponent = {2'd0, output_index, 2'd0} * {4'd0, group[1:0]};
      default: twiddle_exponent = 6'd0;
    endcase
  endfunction

  function automatic logic [1:0] read_pairs(input logic pass);
    if (N_ENG == 4) begin
      return 2'b11;
    end
    if (N_ENG == 3) begin
      return pass ? 2'b10 : 2'b11;
    end
    return pass ? 2'b10 : 2'b01;
  endfunction

  function automatic logic [1:0][1:0] write_halves(input logic pass);
    if (N_ENG == 4) begin
      return {2'b11, 2'b11};
    end
    if (N_ENG == 3) begin
      return pass ? {2'b10, 2'b00} : {2'b01, 2'b11};
    end
    return pass ? {2'b11, 2'b00} : {2'b00, 2'b11};
  endfunction

  // --------------------------------------------------------------------------
  // Issue counter
  // --------------------------------------------------------------------------
  logic        accept;
  logic        issue_busy;
  logic        issue_pass;
  logic [11:0] issue_index;
  logic        write_pass;
  logic [11:0] write_index;
  logic        write_last;

  assign accept = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (write_last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy  <= 1'b0;
      issue_index <= '0;
    end else if (!issue_busy) begin
      issue_busy <= accept;
    end else if (issue_index == LAST_ISSUE) begin
      issue_busy  <= TWO_PASSES && !issue_pass;
      issue_index <= '0;
    end else begin
      issue_index <= issue_index + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_pairs <= 2'b00;
      fr_r     <= '0;
      fr_p     <= '0;
    end else begin
      fr_valid <= issue_busy;
      fr_pairs <= read_pairs(issue_pass);
      fr_r     <= issue_index[5:0];
      for (int j = 0; j < 4; j++) begin
        fr_p[j] <= point_position(issue_index[11:10], issue_index[9:6], 2'(j));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline tags
  // --------------------------------------------------------------------------
  logic [WRITE_CYCLE:1] flow_valid;
  logic [1:0]           stage_pipe [0:TWIDDLE_CYCLE];
  logic [3:0]           group_pipe [0:TWIDDLE_CYCLE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_valid <= '0;
      for (int k = 0; k <= TWIDDLE_CYCLE; k++) begin
        stage_pipe[k] <= '0;
        group_pipe[k] <= '0;
      end
    end else begin
      flow_valid    <= {flow_valid[WRITE_CYCLE-1:1], fr_valid};
      stage_pipe[0] <= issue_index[11:10];
      group_pipe[0] <= issue_index[9:6];
      for (int k = 1; k <= TWIDDLE_CYCLE; k++) begin
        stage_pipe[k] <= stage_pipe[k-1];
        group_pipe[k] <= group_pipe[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twiddles
  // --------------------------------------------------------------------------
  logic [3:1][31:0] twiddle;

  for (genvar q = 1; q < 4; q++) begin : g_twiddle
    rcp_twiddle_rom u_twiddle_rom (
      .exponent (twiddle_exponent(stage_pipe[TWIDDLE_CYCLE], group_pipe[TWIDDLE_CYCLE], 2'(q))),
      .twiddle  (twiddle[q])
    );
  end

  always_ff @(posedge clk) begin
    for (int q = 1; q < 4; q++) begin
      eng_op_twiddle_re[q]   <= twiddle[q][15:0];
      eng_op_twiddle_diff[q] <= 17'($signed(twiddle[q][31:16])) - 17'($signed(twiddle[q][15:0]));
      eng_op_twiddle_sum[q]  <= 17'($signed(twiddle[q][31:16])) + 17'($signed(twiddle[q][15:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Passes and operand routing
  // --------------------------------------------------------------------------
  if (N_ENG == 4) begin : g_one_pass
    assign issue_pass = 1'b0;
    assign write_pass = 1'b0;

    for (genvar e = 0; e < 4; e++) begin : g_engine
      for (genvar j = 0; j < 4; j++) begin : g_point
        assign eng_op_data[e][j] = fo_data[e/2][j][32*(e%2) +: 32];
      end
    end
  end else begin : g_two_passes
    logic [OPERAND_CYCLE:0] pass_pipe;
    logic                   operand_pass;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_pass <= 1'b0;
        write_pass <= 1'b0;
        pass_pipe  <= '0;
      end else begin
        if (issue_busy && issue_index == LAST_ISSUE) begin
          issue_pass <= !issue_pass;
        end
        if (flow_valid[WRITE_CYCLE] && write_index == LAST_ISSUE) begin
          write_pass <= !write_pass;
        end
        pass_pipe <= {pass_pipe[OPERAND_CYCLE-1:0], issue_pass};
      end
    end

    // The pass bit travels with the read so that the operand selection
    // switches with the first operand of the second pass
    assign operand_pass = pass_pipe[OPERAND_CYCLE];

    for (genvar j = 0; j < 4; j++) begin : g_point
      if (N_ENG == 3) begin : g_three
        assign eng_op_data[0][j] = fo_data[0][j][31:0];
        assign eng_op_data[1][j] = fo_data[0][j][63:32];
        assign eng_op_data[2][j] = operand_pass ? fo_data[1][j][63:32] : fo_data[1][j][31:0];
      end else begin : g_two
        assign eng_op_data[0][j] = operand_pass ? fo_data[1][j][31:0] : fo_data[0][j][31:0];
        assign eng_op_data[1][j] = operand_pass ? fo_data[1][j][63:32] : fo_data[0][j][63:32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write issue
  // --------------------------------------------------------------------------

  // The engines' result registers drive the write data directly. That keeps
  // the read-to-write latency odd (7), so the reads and writes of one cycle
  // use opposite halves of the store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (flow_valid[WRITE_CYCLE]) begin
      if (write_index == LAST_ISSUE) begin
        write_index <= '0;
      end else begin
        write_index <= write_index + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_valid   <= 1'b0;
      fw_r       <= '0;
      fw_p       <= '0;
      fw_half    <= '0;
      write_last <= 1'b0;
      done       <= 1'b0;
    end else begin
      fw_valid <= flow_valid[WRITE_CYCLE];
      fw_r     <= write_index[5:0];
      for (int j = 0; j < 4; j++) begin
        fw_p[j] <= point_position(write_index[11:10], write_index[9:6], 2'(j));
      end
      fw_half    <= write_halves(write_pass);
      write_last <= flow_valid[WRITE_CYCLE] && write_index == LAST_ISSUE && (write_pass || !TWO_PASSES);
      done       <= write_last;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_result
    if (N_ENG == 4) begin : g_four
      assign fw_data[0][j] = {eng_res_data[1][j], eng_res_data[0][j]};
      assign fw_data[1][j] = {eng_res_data[3][j], eng_res_data[2][j]};
    end else if (N_ENG == 3) begin : g_three
      assign fw_data[0][j] = {eng_res_data[1][j], eng_res_data[0][j]};
      assign fw_data[1][j] = {eng_res_data[2][j], eng_res_data[2][j]};
    end else begin : g_two
      assign fw_data[0][j] = {eng_res_data[1][j], eng_res_data[0][j]};
      assign fw_data[1][j] = {eng_res_data[1][j], eng_res_data[0][j]};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !busy || (fo_valid == flow_valid[OPERAND_CYCLE]))
    else $error("operands not 4 cycles after the read issue");

endmodule
