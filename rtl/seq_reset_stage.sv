// ===========================================================================
// seq_reset_stage.sv : registered clk_seq reset for top and partitions
// ===========================================================================

module seq_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_sync_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= rst_sync_n;
    end
  end

  // scan shift holds the reset inactive, as in the synchronizer
  assign rst_out_n = release_q | scan_en;

endmodule
