// ----------------------------------------------------------------------------
// rcp_xbar_write.sv : cube store write data crossbar
// ----------------------------------------------------------------------------

module rcp_xbar_write (
  input  logic [15:0]           bank_ingest,
  input  logic [63:0]           in_data,

  input  logic [1:0]            fw_sum,
  input  logic [1:0][1:0]       fw_half,
  input  logic [1:0][3:0][63:0] fw_data,

  output logic [15:0][63:0]     bank_data,
  output logic [15:0][1:0]      bank_half
);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam logic       PAIR = 1'((b / 4) % 2);
    localparam logic [1:0] SUM  = 2'(b % 4);

    logic [1:0] point;

    assign point = SUM - fw_sum;

    // a bank that ingest does not write keeps the quiet FFT result bus
    assign bank_data[b] = bank_ingest[b] ? in_data : fw_data[PAIR][point];
    assign bank_half[b] = bank_ingest[b] ? 2'b11 : fw_half[PAIR];
  end

endmodule
