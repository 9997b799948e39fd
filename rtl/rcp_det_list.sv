// ----------------------------------------------------------------------------
// rcp_det_list.sv : detection list and its access arbitration
// ----------------------------------------------------------------------------

module rcp_det_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        cand_valid,
  input  logic [5:0]  cand_r,
  input  logic [5:0]  cand_d,
  input  logic [16:0] cand_mag,
  output logic [6:0]  count,
  output logic        overflow,
  input  logic        bf_rd_valid,
  output logic        bf_rd_ready,
  input  logic [5:0]  bf_rd_index,
  output logic        bf_rd_data_valid,
  output logic [63:0] bf_rd_data,
  input  logic        bf_wr_valid,
  output logic        bf_wr_ready,
  input  logic [5:0]  bf_wr_index,
  input  logic [4:0]  bf_wr_beam,
  input  logic [29:0] bf_wr_power,
  input  logic        rb_rd_valid,
  output logic        rb_rd_ready,
  input  logic [5:0]  rb_rd_index,
  output logic        rb_rd_data_valid,
  output logic [63:0] rb_rd_data
);

  // --------------------------------------------------------------------------
  // Push register
  // --------------------------------------------------------------------------

  logic        push_valid;
  logic [28:0] push_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      push_valid <= 1'b0;
    else
      push_valid <= cand_valid;
  end

  always_ff @(posedge clk) begin
    push_entry <= {cand_mag, cand_d, cand_r};
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Order: detector push, beamformer write, beamformer read, readback
  logic       push_write;
  logic       bf_wr_take;
  logic       bf_rd_take;
  logic       rb_rd_take;
  logic [5:0] addr;

  assign bf_wr_ready = !push_valid;
  assign bf_rd_ready = !push_valid && !bf_wr_valid;
  assign rb_rd_ready = !push_valid && !bf_wr_valid && !bf_rd_valid;

  assign push_write = push_valid && !count[6];
  assign bf_wr_take = bf_wr_valid && bf_wr_ready;
  assign bf_rd_take = bf_rd_valid && bf_rd_ready;
  assign rb_rd_take = rb_rd_valid && rb_rd_ready;

  always_comb begin
    if (push_valid)
      addr = count[5:0];
    else if (bf_wr_valid)
      addr = bf_wr_index;
    else if (bf_rd_valid)
      addr = bf_rd_index;
    else
      addr = rb_rd_index;
  end

  // --------------------------------------------------------------------------
  // List memory
  // --------------------------------------------------------------------------

  // A push clears the beam and power fields, a beamformer write fills them
  // under the bit mask
  logic [63:0] mem_wr_data;
  logic [63:0] mem_wr_mask;
  logic [63:0] mem_rd_data;

  assign mem_wr_data = {push_valid ? 35'd0 : {bf_wr_power, bf_wr_beam}, push_entry};
  assign mem_wr_mask = {{35{1'b1}}, {29{push_valid}}};

  rcp_sram_1p64x64 u_list (
    .clk     (clk),
    .enable  (push_write || bf_wr_take || bf_rd_take || rb_rd_take),
    .write   (push_write || bf_wr_take),
    .read    (bf_rd_take || rb_rd_take),
    .addr    (addr),
    .wr_data (mem_wr_data),
    .wr_mask (mem_wr_mask),
    .rd_data (mem_rd_data)
  );

  // --------------------------------------------------------------------------
  // Count and overflow
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      overflow <= 1'b0;
    end else if (start) begin
      count    <= '0;
      overflow <= 1'b0;
    end else if (push_valid) begin
      if (count[6])
        overflow <= 1'b1;
      else
        count <= count + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The SRAM output is registered at its pins. Data is valid two cycles after
  // the read is taken, for that cycle only.
  logic [63:0] rd_q;
  logic        bf_rd_pending;
  logic        rb_rd_pending;

  always_ff @(posedge clk) begin
    rd_q <= mem_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_rd_pending    <= 1'b0;
      rb_rd_pending    <= 1'b0;
      bf_rd_data_valid <= 1'b0;
      rb_rd_data_valid <= 1'b0;
    end else begin
      bf_rd_pending    <= bf_rd_take;
      rb_rd_pending    <= rb_rd_take;
      bf_rd_data_valid <= bf_rd_pending;
      rb_rd_data_valid <= rb_rd_pending;
    end
  end

  assign bf_rd_data = rd_q;
  assign rb_rd_data = rd_q;

endmodule
