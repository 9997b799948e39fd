// ----------------------------------------------------------------------------
// rcp_ingest_fifo.sv : receiver to core clock-crossing FIFO
// ----------------------------------------------------------------------------

module rcp_ingest_fifo #(
  parameter int WIDTH = 66
) (
  // receiver side
  input  logic             clk_rx,
  input  logic             rst_rx_n,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_valid,
  output logic             push_ready,

  // core side
  input  logic             clk_core,
  input  logic             rst_core_n,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop,
  output logic             core_running
);

  // --------------------------------------------------------------------------
  // Half resets
  // --------------------------------------------------------------------------
  // Each half is cleared asynchronously by its own reset and synchronously
  // while the other side is in reset. The pointers cross through one stage
  // more than these levels, so a pointer cleared by a reset reaches the far
  // side only after the far side has been put in reset.

  logic rx_out_of_reset;
  logic rx_running_core;
  logic core_ready;
  logic core_ready_rx;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_out_of_reset <= 1'b0;
    end else begin
      rx_out_of_reset <= 1'b1;
    end
  end

  rcp_sync u_sync_rx_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rx_out_of_reset),
    .q     (rx_running_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= rx_running_core;
    end
  end

  rcp_sync u_sync_core_ready (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (core_ready),
    .q     (core_ready_rx)
  );

  assign core_running = rx_running_core;

  // --------------------------------------------------------------------------
  // Receiver half
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] memory [8];
  logic [3:0]       read_bin;
  logic [3:0]       read_gray;
  logic [3:0]       write_bin;
  logic [3:0]       write_gray;
  logic [3:0]       write_bin_next;
  logic [3:0]       read_gray_rx2;
  logic [3:0]       read_gray_rx;
  logic [3:0]       read_bin_rx;
  logic             push;
  logic             full_next;

  rcp_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (read_gray),
    .q     (read_gray_rx2)
  );

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      read_gray_rx <= 4'd0;
    end else begin
      read_gray_rx <= read_gray_rx2;
    end
  end

  assign read_bin_rx[3] = read_gray_rx[3];
  assign read_bin_rx[2] = read_bin_rx[3] ^ read_gray_rx[2];
  assign read_bin_rx[1] = read_bin_rx[2] ^ read_gray_rx[1];
  assign read_bin_rx[0] = read_bin_rx[1] ^ read_gray_rx[0];

  assign push           = push_valid & push_ready;
  assign write_bin_next = write_bin + {3'd0, push};
  assign full_next      = (write_bin_next[3] != read_bin_rx[3])
                        & (write_bin_next[2:0] == read_bin_rx[2:0]);

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
      push_ready <= 1'b0;
    end else if (!core_ready_rx) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
      push_ready <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      push_ready <= !full_next;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (push) begin
      memory[write_bin[2:0]] <= push_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  logic [3:0] read_bin_next;
  logic [3:0] write_gray_core2;
  logic [3:0] write_gray_core;

  rcp_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core2)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_gray_core <= 4'd0;
    end else begin
      write_gray_core <= write_gray_core2;
    end
  end

  assign pop_valid     = rx_running_core & (write_gray_core != read_gray);
  assign pop_data      = memory[read_bin[2:0]];
  assign read_bin_next = read_bin + {3'd0, pop & pop_valid};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (!rx_running_core) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
