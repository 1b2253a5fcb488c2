// ===========================================================================
// seq_table.sv : sequencer table, 256 words of 64 bits
// ===========================================================================

module seq_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  seq_sram_1p_256x64 u_sram (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (macro_rdata)
  );

  // read data straight into a register, no logic in front of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 64'd0;
    end else begin
      rdata <= macro_rdata;
    end
  end

endmodule
