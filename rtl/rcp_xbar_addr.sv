// ----------------------------------------------------------------------------
// rcp_xbar_addr.sv : cube store address crossbar
// ----------------------------------------------------------------------------

module rcp_xbar_addr (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_g,
  input  logic [5:0]       in_r,
  input  logic [5:0]       in_p,

  input  logic             fr_valid,
  input  logic [1:0]       fr_pairs,
  input  logic [5:0]       fr_r,
  input  logic [3:0][5:0]  fr_p,

  input  logic             fw_valid,
  input  logic [1:0][1:0]  fw_half,
  input  logic [5:0]       fw_r,
  input  logic [3:0][5:0]  fw_p,

  input  logic             ra_valid,
  output logic             ra_ready,
  input  logic [5:0]       ra_r,
  input  logic [5:0]       ra_p,

  input  logic             rb_valid,
  input  logic [5:0]       rb_r,
  input  logic [5:0]       rb_p,

  output logic             ra_take,
  output logic [1:0]       fr_sum,
  output logic [1:0]       fw_sum,
  output logic [1:0]       ra_sum,
  output logic [1:0]       rb_sum,

  output logic [15:0]      bank_read,
  output logic [15:0]      bank_write,
  output logic [15:0][8:0] bank_address
);

  function automatic logic [1:0] digit_sum(input logic [5:0] pulse);
    return pulse[5:4] + pulse[3:2] + pulse[1:0];
  endfunction

  logic [1:0]  in_sum;
  logic [15:0] hit_ingest;
  logic [15:0] hit_fft_write;
  logic [15:0] hit_fft_read;
  logic [15:0] hit_reader_a;
  logic [15:0] hit_reader_b;

  // ----------------------------------------------------------------------------
  // Digit sums and reader arbitration
  // ----------------------------------------------------------------------------

  assign in_sum = digit_sum(in_p);
  assign fr_sum = digit_sum(fr_p[0]);
  assign fw_sum = digit_sum(fw_p[0]);
  assign ra_sum = digit_sum(ra_p);
  assign rb_sum = digit_sum(rb_p);

  // reader B wins a shared lane
  assign ra_ready = !(rb_valid && (rb_sum == ra_sum));
  assign ra_take  = ra_valid && ra_ready;

  // ----------------------------------------------------------------------------
  // Bank decode
  // ----------------------------------------------------------------------------

  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam logic       ODD = 1'(b / 8);
    localparam logic       PAIR = 1'((b / 4) % 2);
    localparam logic [1:0] SUM  = 2'(b % 4);

    logic [1:0] read_point;
    logic [1:0] write_point;
    logic [4:0] source;

    // butterfly point j sits on digit sum fr_sum + j
    assign read_point  = SUM - fr_sum;
    assign write_point = SUM - fw_sum;

    assign hit_ingest[b]    = in_valid && (in_g == PAIR) && (in_r[0] == ODD) && (in_sum == SUM);
    assign hit_fft_write[b] = fw_valid && (|fw_half[PAIR]) && (fw_r[0] == ODD);
    assign hit_fft_read[b]  = fr_valid && fr_pairs[PAIR] && (fr_r[0] == ODD);
    // the same decision as ra_ready, taken per digit sum to keep it off this path
    assign hit_reader_a[b]  = ra_valid && (ra_r[0] == ODD) && (ra_sum == SUM) && !(rb_valid && (rb_sum == SUM));
    assign hit_reader_b[b]  = rb_valid && (rb_r[0] == ODD) && (rb_sum == SUM);

    assign bank_address[b] = ({9{hit_ingest[b]}}    & {in_r[5:1], in_p[5:2]})
                           | ({9{hit_fft_write[b]}} & {fw_r[5:1], fw_p[write_point][5:2]})
                           | ({9{hit_fft_read[b]}}  & {fr_r[5:1], fr_p[read_point][5:2]})
                           | ({9{hit_reader_a[b]}}  & {ra_r[5:1], ra_p[5:2]})
                           | ({9{hit_reader_b[b]}}  & {rb_r[5:1], rb_p[5:2]});

    // one access a bank a cycle
    assign source = {hit_ingest[b], hit_fft_write[b], hit_fft_read[b], hit_reader_a[b], hit_reader_b[b]};

    a_one_access : assert property (@(posedge clk) disable iff (!rst_n)
      (source & (source - 5'd1)) == 5'd0);
  end

  assign bank_write  = hit_ingest | hit_fft_write;
  assign bank_read   = hit_fft_read | hit_reader_a | hit_reader_b;

  // ----------------------------------------------------------------------------
  // Butterfly point order
  // ----------------------------------------------------------------------------

  // The rotations assume that point j of a butterfly has digit sum ds(p0) + j.
  for (genvar j = 1; j < 4; j++) begin : g_point
    a_read_point : assert property (@(posedge clk) disable iff (!rst_n)
      !fr_valid || (digit_sum(fr_p[j]) == 2'(fr_sum + j)));

    a_write_point : assert property (@(posedge clk) disable iff (!rst_n)
      !fw_valid || (digit_sum(fw_p[j]) == 2'(fw_sum + j)));
  end

endmodule
