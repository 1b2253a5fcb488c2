// ===========================================================================
// seq_fmt_qualify.sv : formatter valid of one domain
// ===========================================================================

module seq_fmt_qualify (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_enable,
  input  logic fmt_valid,
  output logic fmt_valid_out
);

  // Own copy of q, placed beside the formatter port. It passes each vector
  // once and keeps fmt_valid low while the domain is halted.
  logic partition_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_cycle <= 1'b1;
    end else begin
      partition_cycle <= gate_enable;
    end
  end

  assign fmt_valid_out = fmt_valid & partition_cycle;

endmodule
