// ===========================================================================
// reset_x_tb.sv : control outputs known after every reset
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real SEQ_NS  = 7.518;
  localparam real HOST_NS = 10.0;
  localparam real SYNC_NS = 20.0;

  // Outputs are sampled from this many cycles of their own clock after the
  // reset is released, which covers the two-flop synchronizer and the reset
  // stage behind it.
  localparam int SETTLE_CYCLES = 6;
  localparam int WATCH_CYCLES  = 40;

  logic clk_seq    = 1'b0;
  logic clk_host   = 1'b0;
  logic clk_sync   = 1'b0;
  logic rst_seq_n;
  logic rst_host_n;
  logic rst_sync_n;

  always #(SEQ_NS / 2.0)  clk_seq  = ~clk_seq;
  always #(HOST_NS / 2.0) clk_host = ~clk_host;
  always #(SYNC_NS / 2.0) clk_sync = ~clk_sync;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Every input is held at a known value, so an unknown output can only
  // come from the design's own state.
  logic [63:0] host_rx_data  = '0;
  logic        host_rx_valid = 1'b0;
  logic        host_tx_ready = 1'b1;
  logic [7:0]  sync_rx_token = '0;
  logic        sync_rx_valid = 1'b0;
  logic [3:0][31:0] fmt_cmp_data = '0;
  logic        scan_en       = 1'b0;
  logic [19:0] scan_in       = '0;

  logic        host_rx_ready;
  logic [63:0] host_tx_data;
  logic        host_tx_valid;
  logic [7:0]  sync_tx_token;
  logic        sync_tx_valid;
  logic [3:0][63:0] fmt_pin_code;
  logic [3:0][3:0]  fmt_tset;
  logic [3:0]  fmt_valid;
  logic [19:0] scan_out;

  olesno_seq dut (
    .clk_seq       (clk_seq),
    .clk_host      (clk_host),
    .clk_sync      (clk_sync),
    .rst_seq_n     (rst_seq_n),
    .rst_host_n    (rst_host_n),
    .rst_sync_n    (rst_sync_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .sync_rx_token (sync_rx_token),
    .sync_rx_valid (sync_rx_valid),
    .sync_tx_token (sync_tx_token),
    .sync_tx_valid (sync_tx_valid),
    .fmt0_pin_code (fmt_pin_code[0]),
    .fmt0_tset     (fmt_tset[0]),
    .fmt0_valid    (fmt_valid[0]),
    .fmt0_cmp_data (fmt_cmp_data[0]),
    .fmt1_pin_code (fmt_pin_code[1]),
    .fmt1_tset     (fmt_tset[1]),
    .fmt1_valid    (fmt_valid[1]),
    .fmt1_cmp_data (fmt_cmp_data[1]),
    .fmt2_pin_code (fmt_pin_code[2]),
    .fmt2_tset     (fmt_tset[2]),
    .fmt2_valid    (fmt_valid[2]),
    .fmt2_cmp_data (fmt_cmp_data[2]),
    .fmt3_pin_code (fmt_pin_code[3]),
    .fmt3_tset     (fmt_tset[3]),
    .fmt3_valid    (fmt_valid[3]),
    .fmt3_cmp_data (fmt_cmp_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A domain's outputs are watched from SETTLE_CYCLES after its reset ends
  // until the next reset of that domain begins.
  bit watch_seq  = 1'b0;
  bit watch_host = 1'b0;
  bit watch_sync = 1'b0;
  int errors     = 0;
  int samples    = 0;
  string phase   = "power-on";

  function automatic void expect_known(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $error("%s is %b at %t after %s reset", name, value, $time, phase);
    end
  endfunction

  always @(negedge clk_seq)
    if (watch_seq)
      for (int k = 0; k < 4; k++)
        expect_known($sformatf("fmt%0d_valid", k), fmt_valid[k]);

  always @(negedge clk_host)
    if (watch_host) begin
      expect_known("host_rx_ready", host_rx_ready);
      expect_known("host_tx_valid", host_tx_valid);
    end

  always @(negedge clk_sync)
    if (watch_sync)
      expect_known("sync_tx_valid", sync_tx_valid);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic release_seq();
    @(negedge clk_seq) rst_seq_n = 1'b1;
    $display("%t: rst_seq_n released", $time);
    repeat (SETTLE_CYCLES) @(posedge clk_seq);
    watch_seq = 1'b1;
  endtask

  task automatic release_host();
    @(negedge clk_host) rst_host_n = 1'b1;
    $display("%t: rst_host_n released", $time);
    repeat (SETTLE_CYCLES) @(posedge clk_host);
    watch_host = 1'b1;
  endtask

  task automatic release_sync();
    @(negedge clk_sync) rst_sync_n = 1'b1;
    $display("%t: rst_sync_n released", $time);
    repeat (SETTLE_CYCLES) @(posedge clk_sync);
    watch_sync = 1'b1;
  endtask

  // The resets fall from unknown at time 0, so the asynchronous resets see
  // an edge before the first clock. A declared initial value would give none.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_seq_n  = 1'b0;
    rst_host_n = 1'b0;
    rst_sync_n = 1'b0;
    repeat (8) @(posedge clk_sync);
    fork
      release_seq();
      release_host();
      release_sync();
    join
    repeat (WATCH_CYCLES) @(posedge clk_sync);

    // each reset alone, while the other two domains run
    phase = "rst_host_n";
    watch_host = 1'b0;
    @(negedge clk_host) rst_host_n = 1'b0;
    repeat (8) @(posedge clk_host);
    release_host();
    repeat (WATCH_CYCLES) @(posedge clk_host);

    phase = "rst_sync_n";
    watch_sync = 1'b0;
    @(negedge clk_sync) rst_sync_n = 1'b0;
    repeat (8) @(posedge clk_sync);
    release_sync();
    repeat (WATCH_CYCLES) @(posedge clk_sync);

    phase = "rst_seq_n";
    watch_seq = 1'b0;
    @(negedge clk_seq) rst_seq_n = 1'b0;
    $display("%t: rst_seq_n asserted", $time);
    repeat (8) @(posedge clk_seq);
    release_seq();
    repeat (WATCH_CYCLES) @(posedge clk_sync);

    if (samples == 0)
      $fatal(1, "no output was sampled");
    if (errors > 0)
      $fatal(1, "RESET_X FAIL %0d unknown samples of %0d", errors, samples);
    $display("RESET_X PASS %0d samples of 7 control outputs, all known after each reset", samples);
    $finish;
  end

endmodule
