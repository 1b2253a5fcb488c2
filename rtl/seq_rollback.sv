// ===========================================================================
// seq_rollback.sv : history of issued vectors for rollback
// ===========================================================================

module seq_rollback (
  input  logic        clk_seq,
  input  logic        rst_n,

  // port A, written at issue
  input  logic        history_write,
  input  logic [7:0]  history_write_addr,
  input  logic [31:0] history_write_data,

  // port B, read by ROLLBACK
  input  logic        history_read,
  input  logic [7:0]  history_read_addr,
  output logic [31:0] history_read_data
);

  logic [31:0] macro_rdata;

  seq_sram_2p_256x32 u_history (
    .clk          (clk_seq),
    .write_enable (history_write),
    .write_addr   (history_write_addr),
    .write_data   (history_write_data),
    .read_enable  (history_read),
    .read_addr    (history_read_addr),
    .read_data    (macro_rdata)
  );

  // capture register beside the macro
  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      history_read_data <= '0;
    end else begin
      history_read_data <= macro_rdata;
    end
  end

endmodule
