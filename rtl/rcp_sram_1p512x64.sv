// ----------------------------------------------------------------------------
// rcp_sram_1p512x64.sv : cube bank slice around a 512x64 SRAM
// ----------------------------------------------------------------------------

module rcp_sram_1p512x64 #(
  parameter bit HALF_WRITE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_half,

  output logic        read_issued,
  output logic [63:0] read_data
);

  logic        command_enable;
  logic        command_write;
  logic        command_read;
  logic [8:0]  command_address;
  logic [63:0] write_word;
  logic [63:0] bit_mask;
  logic [63:0] sram_data;

  // ----------------------------------------------------------------------------
  // Command and write registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write  <= 1'b0;
      command_read   <= 1'b0;
    end else begin
      command_enable <= read | write;
      command_write  <= write;
      command_read   <= read;
    end
  end

  always_ff @(posedge clk) begin
    command_address <= address;
    write_word      <= write_data;
  end

  assign read_issued = command_read;

  // half-word mask, only with three engines
  if (HALF_WRITE) begin : g_half
    logic [1:0] write_mask;

    always_ff @(posedge clk) begin
      write_mask <= write_half;
    end

    assign bit_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};
  end else begin : g_full
    logic unused_half;

    assign unused_half = ^write_half;
    assign bit_mask    = '1;
  end

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (command_enable),
    .A_WEN       (command_write),
    .A_REN       (command_read),
    .A_ADDR      (command_address),
    .A_DIN       (write_word),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read register, nothing between A_DOUT and its D pins
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
