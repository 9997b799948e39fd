// ----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  // ----------------------------------------------------------------------------
  // Clocks, reset lengths and check window
  // ----------------------------------------------------------------------------

  localparam real CORE_PERIOD        = 8.333;
  localparam real RX_PERIOD          = 16.026;
  localparam real RING_PERIOD        = 50.0;

  localparam real CORE_RESET         = 150.0;
  localparam real RX_RESET           = 50.0;
  localparam real RING_RESET         = 150.0;

  localparam real START              = 2.0;
  localparam real ASYNC_CLEAR        = 4.0;
  localparam int  RING_SETTLE_CYCLES = 10;
  localparam int  CORE_IDLE_CYCLES   = 600;

  // ----------------------------------------------------------------------------
  // Ports, every one X at time 0
  // ----------------------------------------------------------------------------

  logic        clk_core   = 1'bx;
  logic        clk_rx     = 1'bx;
  logic        clk_ring   = 1'bx;
  logic        rst_core_n = 1'bx;
  logic        rst_rx_n   = 1'bx;
  logic        rst_ring_n = 1'bx;
  logic [63:0] rx_data    = 'x;
  logic        rx_valid   = 1'bx;
  logic        rx_sop     = 1'bx;
  logic        rx_sof     = 1'bx;
  logic        rpt_ready  = 1'bx;
  logic        ring_in    = 1'bx;
  logic [7:0]  scan_in    = 'x;
  logic        scan_en    = 1'bx;
  logic        test_mode  = 1'bx;

  wire         rx_ready;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  wire         irq_frame;
  wire         ring_out;
  wire  [7:0]  scan_out;

  rcp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rst_rx_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_sop     (rx_sop),
    .rx_sof     (rx_sof),
    .rx_ready   (rx_ready),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .irq_frame  (irq_frame),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    #(START) clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(START) clk_rx = 1'b0;
    forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
  end

  initial begin
    #(START) clk_ring = 1'b0;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  localparam int CONTROLS = 12;

  wire [CONTROLS-1:0] control = {scan_out, ring_out, irq_frame, rpt_valid, rx_ready};

  function automatic string control_name(int index);
    case (index)
      0:       return "rx_ready";
      1:       return "rpt_valid";
      2:       return "irq_frame";
      3:       return "ring_out";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  int errors = 0;
  bit watching = 1'b0;
  int failures [CONTROLS];

  // One message for each output, every failure counted
  task automatic fail(int index, string message);
    if (failures[index] == 0) $error("%0.3f ns: %s", $realtime, message);
    failures[index]++;
    errors++;
  endtask

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    foreach (value[bit_index]) count += $isunknown(value[bit_index]);
    return count;
  endfunction

  task automatic check_value(string when, int index, logic expected);
    if (control[index] !== expected) begin
      fail(index, $sformatf("%s: %s is %b, expected %b", when, control_name(index), control[index], expected));
    end
  endtask

  // Idle values: rx_ready high, every other output low
  task automatic check_idle(string when);
    for (int index = 0; index < CONTROLS; index++) begin
      check_value(when, index, (index == 0) ? 1'b1 : 1'b0);
    end
  endtask

  // Any change to X or Z while watching, between clock edges too
  always @(control) begin
    if (watching) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          fail(index, $sformatf("%s went to %b", control_name(index), control[index]));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // rx_data, rx_sop and rx_sof are read only on transferred beats, and scan_in
  // only in shift mode, so they stay X throughout.
  initial begin
    string failed;
    int rpt_data_after_reset;
    int rpt_data_worst;

    #(START);
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    rst_core_n = 1'b0;
    rst_rx_n   = 1'b0;
    rst_ring_n = 1'b0;
    rx_valid   = 1'b0;
    rpt_ready  = 1'b0;
    ring_in    = 1'b0;

    // Checked before the first rising clock edge, so that only the
    // asynchronous clear can have set the output flops.
    #(ASYNC_CLEAR);
    for (int index = 0; index < CONTROLS; index++) begin
      check_value("asynchronous clear", index, 1'b0);
    end
    watching = 1'b1;

    fork
      begin
        #(RX_RESET - ASYNC_CLEAR - 0.1);
        check_value("end of rst_rx_n", 0, 1'b0);
        #0.1 rst_rx_n = 1'b1;
      end
      begin
        #(CORE_RESET - ASYNC_CLEAR - 0.1);
        // rx_ready, rpt_valid and irq_frame
        for (int index = 0; index < 3; index++) check_value("end of rst_core_n", index, 1'b0);
        #0.1 rst_core_n = 1'b1;
      end
      begin
        #(RING_RESET - ASYNC_CLEAR - 0.1);
        check_value("end of rst_ring_n", 3, 1'b0);
        #0.1 rst_ring_n = 1'b1;
      end
    join

    // Synchronizers and the FIFO's pointer crossing
    repeat (RING_SETTLE_CYCLES) @(posedge clk_ring);
    @(negedge clk_core);
    check_idle("after reset");
    rpt_data_after_reset = unknown_bits(rpt_data);
    rpt_data_worst = rpt_data_after_reset;
    $display("after reset: rx_ready %b, rpt_valid %b, irq_frame %b, ring_out %b, scan_out %b, rpt_data %0d X bits",
             rx_ready, rpt_valid, irq_frame, ring_out, scan_out, rpt_data_after_reset);

    repeat (CORE_IDLE_CYCLES) begin
      @(negedge clk_core);
      check_idle("idle");
      if (unknown_bits(rpt_data) > rpt_data_worst) rpt_data_worst = unknown_bits(rpt_data);
    end
    watching = 1'b0;
    $display("idle for %0d clk_core cycles: rpt_data at most %0d X bits, %0d at the end",
             CORE_IDLE_CYCLES, rpt_data_worst, unknown_bits(rpt_data));

    failed = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (failures[index] != 0) failed = {failed, $sformatf(" %s (%0d)", control_name(index), failures[index])};
    end
    if (errors != 0) begin
      $error("%0d failed checks", errors);
      $display("FAIL: unknown or wrong control outputs, with failed checks:%s", failed);
    end else begin
      $display("PASS: %0d control outputs known from %0.1f to %0.1f ns, rpt_data %0d of 64 bits X after reset",
               CONTROLS, START + ASYNC_CLEAR, $realtime, rpt_data_after_reset);
    end
    $finish;
  end

endmodule
