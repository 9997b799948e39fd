// ----------------------------------------------------------------------------
// rcp_xbar_write.sv : cube store write data crossbar
// ----------------------------------------------------------------------------

module rcp_xbar_write (
  input  logic                  in_valid,
  input  logic                  in_g,
  input  logic                  in_odd,
  input  logic [63:0]           in_data,

  input  logic [1:0]            fw_sum,
  input  logic [1:0][1:0]       fw_half,
  input  logic [1:0][3:0][63:0] fw_data,

  output logic [15:0][63:0]     bank_data,
  output logic [15:0][1:0]      bank_half
);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam logic       ODD = 1'(b / 8);
    localparam logic       PAIR = 1'((b / 4) % 2);
    localparam logic [1:0] SUM  = 2'(b % 4);

    logic       ingest;
    logic [1:0] point;

    // The ingest word goes to the four banks of its pair and range parity, so
    // that the digit sum stays off the select. Other banks keep the FFT results.
    assign ingest = in_valid && (in_g == PAIR) && (in_odd == ODD);
    assign point  = SUM - fw_sum;

    assign bank_data[b] = ingest ? in_data : fw_data[PAIR][point];
    assign bank_half[b] = ingest ? 2'b11 : fw_half[PAIR];
  end

endmodule
