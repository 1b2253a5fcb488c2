// ===========================================================================
// short_chain.v : a chain of three scan flops where four are listed
// ===========================================================================

// Stands in for a level netlist in the scan shift negative run. The chain
// trace beside it lists four flops, as if a flop had been cut out of the
// chain, so the pattern must arrive one edge early and fail the check.
module scan_dut #(
  parameter int CHAINS = 1
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire [CHAINS-1:0] scan_in,
  output wire [CHAINS-1:0] scan_out
);

  wire q0;
  wire q1;

  sg13g2_sdfrbpq_1 u_flop0 (.Q(q0), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop1 (.Q(q1), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_flop2 (.Q(scan_out[0]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en));

endmodule
