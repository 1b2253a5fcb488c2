// ===========================================================================
// seq_gray_sync.sv : two-flop synchronizer bank for a Gray-coded bus
// ===========================================================================

module seq_gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    seq_sync_2ff u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (gray_in[i]),
      .sync_out (gray_out[i])
    );
  end

endmodule
