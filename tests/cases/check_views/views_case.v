// ===========================================================================
// views_case.v : one-register block for the view check
// ===========================================================================
// Written by hand, with cells of the kit's slow library.

module views_case (clk, a, y);
 input clk;
 input a;
 output y;

 wire q;

 sg13g2_dfrbp_1 r (.CLK(clk), .D(a), .RESET_B(1'b1), .Q(q), .Q_N());
 sg13g2_buf_1 b (.A(q), .X(y));
endmodule
