// ===========================================================================
// scan_shift_olesno_seq.sv : top-level ports for the scan shift testbench
// ===========================================================================

module scan_dut #(
  parameter int CHAINS = 20
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Every clock port shifts on the same 25 MHz clock, and the resets are
  // held inactive, so the synchronizer flops in the chains keep shifting.
  olesno_seq u_level (
    .clk_seq       (clk),
    .clk_host      (clk),
    .clk_sync      (clk),
    .rst_seq_n     (rst_n),
    .rst_host_n    (rst_n),
    .rst_sync_n    (rst_n),
    .host_rx_data  ('0),
    .host_rx_valid (1'b0),
    .host_rx_ready (),
    .host_tx_data  (),
    .host_tx_valid (),
    .host_tx_ready (1'b0),
    .sync_rx_token ('0),
    .sync_rx_valid (1'b0),
    .sync_tx_token (),
    .sync_tx_valid (),
    .fmt0_pin_code (),
    .fmt0_tset     (),
    .fmt0_valid    (),
    .fmt0_cmp_data ('0),
    .fmt1_pin_code (),
    .fmt1_tset     (),
    .fmt1_valid    (),
    .fmt1_cmp_data ('0),
    .fmt2_pin_code (),
    .fmt2_tset     (),
    .fmt2_valid    (),
    .fmt2_cmp_data ('0),
    .fmt3_pin_code (),
    .fmt3_tset     (),
    .fmt3_valid    (),
    .fmt3_cmp_data ('0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
