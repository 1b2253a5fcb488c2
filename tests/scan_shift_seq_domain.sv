// ===========================================================================
// scan_shift_seq_domain.sv : partition ports for the scan shift testbench
// ===========================================================================

module scan_dut #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Functional inputs are held low, since shift takes only SCD.
  seq_domain u_level (
    .clk_seq       (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fmt_pin_code  (),
    .fmt_tset      (),
    .fmt_valid     (),
    .fmt_cmp_data  ('0),
    .vq_valid      (1'b0),
    .vq_bank       (1'b0),
    .vq_addr       ('0),
    .vq_data       ('0),
    .cmd_valid     (1'b0),
    .cmd_op        ('0),
    .cmd_arg       ('0),
    .cmd_halt      (1'b0),
    .evt_match     (),
    .evt_slot_free (),
    .evt_bank_free (),
    .evt_bank_id   (),
    .evt_ready     (),
    .evt_underrun  (),
    .evt_fail_lost (),
    .fail_pop      (1'b0),
    .fail_valid    (),
    .fail_data     (),
    .fail_last     ()
  );

endmodule
