// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int EXTRA_BITS = 64;
  localparam real PERIOD    = 40.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  rcp dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .clk_ring   (clock),
    .rst_ring_n (1'b1),
    .clk_rx     (clock),
    .rst_rx_n   (1'b1),
    .rx_data    (64'd0),
    .rx_valid   (1'b0),
    .rx_sop     (1'b0),
    .rx_sof     (1'b0),
    .rx_ready   (),
    .rpt_data   (),
    .rpt_valid  (),
    .rpt_ready  (1'b0),
    .irq_frame  (),
    .ring_in    (1'b0),
    .ring_out   (),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Expected chain lengths, in flops, from the stitching's chain list
  int length [CHAINS];
  int longest;
  bit pattern [CHAINS][];

  initial begin
    int errors;
    int seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + EXTRA_BITS];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = $urandom(seed) & 1;
        seed = seed * 1103515245 + 12345;
      end
    end

    // Bits go in after each falling edge and come out before the next one
    errors = 0;
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (errors < 10) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], pattern[chain][cycle - length[chain]]);
            end
            errors++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    if (errors != 0) begin
      $error("%0d mismatches", errors);
      $display("FAIL");
    end else begin
      $display("PASS: %0d chains shifted, longest %0d flops", CHAINS, longest);
    end
    $finish;
  end

endmodule
