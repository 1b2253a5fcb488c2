// ===========================================================================
// scan_shift_tb.sv : a pattern through every scan chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam int  PATTERN   = 128;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // A bit applied before edge t is in the first flop after it and leaves
  // the last flop of a chain of L after edge t + L - 1, so it is seen at
  // scan_out before edge t + L.
  int   length   [CHAINS];
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];
  int   longest  = 0;
  int   failed   = 0;

  function automatic int found_delay(int chain);
    for (int delay = 0; delay <= longest + PATTERN / 2; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < received[chain].size() && match; t++)
        if (t - delay < sent[chain].size() && t >= length[chain])
          match = received[chain][t] === sent[chain][t - delay];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];

    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    rst_n   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int t = 0; t < longest + PATTERN; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(scan_in[chain]);
      end
    end
    @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      for (int t = length[chain]; t < length[chain] + PATTERN; t++)
        if (received[chain][t] !== sent[chain][t - length[chain]])
          wrong++;
      if (wrong == 0) begin
        $display("CHAIN %0d length %0d PASS %0d bits", chain, length[chain], PATTERN);
      end else begin
        failed++;
        $display("CHAIN %0d length %0d FAIL %0d of %0d bits wrong, pattern seen after %0d edges",
                 chain, length[chain], wrong, PATTERN, found_delay(chain));
      end
    end

    if (failed > 0)
      $fatal(1, "SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
