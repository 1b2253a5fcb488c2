// ===========================================================================
// seq_fmt_qualify.sv : formatter valid with an unreset output register
// ===========================================================================

// Stands in for the project's unit in the reset test's negative run. The
// output register has no reset and loads only with a vector, so fmtk_valid
// stays unknown after reset.
module seq_fmt_qualify (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_enable,
  input  logic fmt_valid,
  output logic fmt_valid_out
);

  always_ff @(posedge clk) begin
    if (fmt_valid) begin
      fmt_valid_out <= gate_enable;
    end
  end

endmodule
