// ===========================================================================
// seq_period_gen.sv : timing-set periods and vector-rate accumulator
// ===========================================================================

module seq_period_gen (
  input  logic        clk_seq,
  input  logic        rst_n,

  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [39:0] cfg_data,

  input  logic        acc_clear,
  input  logic        play_active,
  input  logic        issue,
  input  logic [3:0]  issue_tset,
  output logic        vector_due
);

  localparam logic [39:0] ONE = 40'h00_0001_0000;

  // -------------------------------------------------------------------------
  // Timing-set table
  // -------------------------------------------------------------------------

  // Each entry holds its period minus 1.0, floored at 0, so that a period
  // below 1.0 counts as 1.0 and the issue step is a single add.
  logic [39:0] period_step [16];
  logic [39:0] written_step;

  assign written_step = (cfg_data[39:16] == 24'd0) ? 40'd0 : cfg_data - ONE;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        period_step[i] <= '0;
      end
    end else if (cfg_write && (cfg_addr[7:4] == 4'h0)) begin
      period_step[cfg_addr[3:0]] <= written_step;
    end
  end

  // -------------------------------------------------------------------------
  // Accumulator, 24.16
  // -------------------------------------------------------------------------

  logic [39:0] accumulator;

  assign vector_due = (accumulator[39:16] == 24'd0);

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (acc_clear) begin
      accumulator <= '0;
    end else if (issue) begin
      accumulator <= accumulator + period_step[issue_tset];
    end else if (play_active && !vector_due) begin
      accumulator <= accumulator - ONE;
    end
  end

endmodule
