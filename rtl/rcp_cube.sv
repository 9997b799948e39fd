// ----------------------------------------------------------------------------
// rcp_cube.sv : cube store banks and crossbars
// ----------------------------------------------------------------------------

module rcp_cube #(
  parameter int N_ENG = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ingest write
  input  logic                  in_valid,
  input  logic                  in_g,
  input  logic [5:0]            in_r,
  input  logic [5:0]            in_p,
  input  logic [63:0]           in_data,

  // FFT read
  input  logic                  fr_valid,
  input  logic [1:0]            fr_pairs,
  input  logic [5:0]            fr_r,
  input  logic [3:0][5:0]       fr_p,
  output logic                  fo_valid,
  output logic [1:0][3:0][63:0] fo_data,

  // FFT write
  input  logic                  fw_valid,
  input  logic [5:0]            fw_r,
  input  logic [3:0][5:0]       fw_p,
  input  logic [1:0][3:0][63:0] fw_data,
  input  logic [1:0][1:0]       fw_half,

  // reader A
  input  logic                  ra_valid,
  output logic                  ra_ready,
  input  logic [5:0]            ra_r,
  input  logic [5:0]            ra_p,
  output logic                  ra_data_valid,
  output logic [1:0][63:0]      ra_data,

  // reader B
  input  logic                  rb_valid,
  output logic                  rb_ready,
  input  logic [5:0]            rb_r,
  input  logic [5:0]            rb_p,
  output logic                  rb_data_valid,
  output logic [1:0][63:0]      rb_data
);

  localparam bit HALF_WRITE = (N_ENG == 3);

  logic              ra_take;
  logic [1:0]        fr_sum;
  logic [1:0]        fw_sum;
  logic [1:0]        ra_sum;
  logic [1:0]        rb_sum;
  logic [15:0]       bank_read;
  logic [15:0]       bank_write;
  logic [15:0][8:0]  bank_address;
  logic [15:0][63:0] bank_data;
  logic [15:0][1:0]  bank_half;
  logic [15:0]       bank_read_issued;
  logic [15:0][63:0] bank_read_data;

  assign rb_ready = 1'b1;

  // ----------------------------------------------------------------------------
  // Crossbars
  // ----------------------------------------------------------------------------

  rcp_xbar_addr u_xbar_addr (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_g         (in_g),
    .in_r         (in_r),
    .in_p         (in_p),
    .fr_valid     (fr_valid),
    .fr_pairs     (fr_pairs),
    .fr_r         (fr_r),
    .fr_p         (fr_p),
    .fw_valid     (fw_valid),
    .fw_half      (fw_half),
    .fw_r         (fw_r),
    .fw_p         (fw_p),
    .ra_valid     (ra_valid),
    .ra_ready     (ra_ready),
    .ra_r         (ra_r),
    .ra_p         (ra_p),
    .rb_valid     (rb_valid),
    .rb_r         (rb_r),
    .rb_p         (rb_p),
    .ra_take      (ra_take),
    .fr_sum       (fr_sum),
    .fw_sum       (fw_sum),
    .ra_sum       (ra_sum),
    .rb_sum       (rb_sum),
    .bank_read    (bank_read),
    .bank_write   (bank_write),
    .bank_address (bank_address)
  );

  rcp_xbar_write u_xbar_write (
    .in_valid    (in_valid),
    .in_g        (in_g),
    .in_odd      (in_r[0]),
    .in_data     (in_data),
    .fw_sum      (fw_sum),
    .fw_half     (fw_half),
    .fw_data     (fw_data),
    .bank_data   (bank_data),
    .bank_half   (bank_half)
  );

  rcp_xbar_read u_xbar_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .fr_valid          (fr_valid),
    .fr_sum            (fr_sum),
    .ra_take           (ra_take),
    .ra_sum            (ra_sum),
    .rb_valid          (rb_valid),
    .rb_sum            (rb_sum),
    .odd_read_issued   (bank_read_issued[15:8]),
    .bank_read_data    (bank_read_data),
    .fo_valid          (fo_valid),
    .fo_data           (fo_data),
    .ra_data_valid     (ra_data_valid),
    .ra_data           (ra_data),
    .rb_data_valid     (rb_data_valid),
    .rb_data           (rb_data)
  );

  // ----------------------------------------------------------------------------
  // Banks, b = {r[0], g, ds}
  // ----------------------------------------------------------------------------

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[0]),
    .write       (bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (bank_data[0]),
    .write_half  (bank_half[0]),
    .read_issued (bank_read_issued[0]),
    .read_data   (bank_read_data[0])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[1]),
    .write       (bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (bank_data[1]),
    .write_half  (bank_half[1]),
    .read_issued (bank_read_issued[1]),
    .read_data   (bank_read_data[1])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[2]),
    .write       (bank_write[2]),
    .address     (bank_address[2]),
    .write_data  (bank_data[2]),
    .write_half  (bank_half[2]),
    .read_issued (bank_read_issued[2]),
    .read_data   (bank_read_data[2])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[3]),
    .write       (bank_write[3]),
    .address     (bank_address[3]),
    .write_data  (bank_data[3]),
    .write_half  (bank_half[3]),
    .read_issued (bank_read_issued[3]),
    .read_data   (bank_read_data[3])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[4]),
    .write       (bank_write[4]),
    .address     (bank_address[4]),
    .write_data  (bank_data[4]),
    .write_half  (bank_half[4]),
    .read_issued (bank_read_issued[4]),
    .read_data   (bank_read_data[4])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[5]),
    .write       (bank_write[5]),
    .address     (bank_address[5]),
    .write_data  (bank_data[5]),
    .write_half  (bank_half[5]),
    .read_issued (bank_read_issued[5]),
    .read_data   (bank_read_data[5])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[6]),
    .write       (bank_write[6]),
    .address     (bank_address[6]),
    .write_data  (bank_data[6]),
    .write_half  (bank_half[6]),
    .read_issued (bank_read_issued[6]),
    .read_data   (bank_read_data[6])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[7]),
    .write       (bank_write[7]),
    .address     (bank_address[7]),
    .write_data  (bank_data[7]),
    .write_half  (bank_half[7]),
    .read_issued (bank_read_issued[7]),
    .read_data   (bank_read_data[7])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[8]),
    .write       (bank_write[8]),
    .address     (bank_address[8]),
    .write_data  (bank_data[8]),
    .write_half  (bank_half[8]),
    .read_issued (bank_read_issued[8]),
    .read_data   (bank_read_data[8])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[9]),
    .write       (bank_write[9]),
    .address     (bank_address[9]),
    .write_data  (bank_data[9]),
    .write_half  (bank_half[9]),
    .read_issued (bank_read_issued[9]),
    .read_data   (bank_read_data[9])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_10 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[10]),
    .write       (bank_write[10]),
    .address     (bank_address[10]),
    .write_data  (bank_data[10]),
    .write_half  (bank_half[10]),
    .read_issued (bank_read_issued[10]),
    .read_data   (bank_read_data[10])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_11 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[11]),
    .write       (bank_write[11]),
    .address     (bank_address[11]),
    .write_data  (bank_data[11]),
    .write_half  (bank_half[11]),
    .read_issued (bank_read_issued[11]),
    .read_data   (bank_read_data[11])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[12]),
    .write       (bank_write[12]),
    .address     (bank_address[12]),
    .write_data  (bank_data[12]),
    .write_half  (bank_half[12]),
    .read_issued (bank_read_issued[12]),
    .read_data   (bank_read_data[12])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_13 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[13]),
    .write       (bank_write[13]),
    .address     (bank_address[13]),
    .write_data  (bank_data[13]),
    .write_half  (bank_half[13]),
    .read_issued (bank_read_issued[13]),
    .read_data   (bank_read_data[13])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_14 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[14]),
    .write       (bank_write[14]),
    .address     (bank_address[14]),
    .write_data  (bank_data[14]),
    .write_half  (bank_half[14]),
    .read_issued (bank_read_issued[14]),
    .read_data   (bank_read_data[14])
  );

  rcp_sram_1p512x64 #(.HALF_WRITE(HALF_WRITE)) u_bank_15 (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (bank_read[15]),
    .write       (bank_write[15]),
    .address     (bank_address[15]),
    .write_data  (bank_data[15]),
    .write_half  (bank_half[15]),
    .read_issued (bank_read_issued[15]),
    .read_data   (bank_read_data[15])
  );

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // Checks are sampled at the clock and held off in reset, so that a random
  // start state is never judged.

  // bank b and bank b + 8 share lane (g, ds)
  a_lane_one_bank : assert property (@(posedge clk) disable iff (!rst_n)
    (bank_read_issued[7:0] & bank_read_issued[15:8]) == 8'd0);

  a_ingest_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || !(fr_valid || fw_valid || ra_valid || rb_valid));

  a_fft_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(fr_valid || fw_valid) || !(ra_valid || rb_valid));

  // whole words unless three engines share the pairs
  a_whole_words : assert property (@(posedge clk) disable iff (!rst_n)
    !fw_valid || HALF_WRITE || ((fw_half[0][0] == fw_half[0][1]) && (fw_half[1][0] == fw_half[1][1])));

endmodule
