// ===========================================================================
// seq_vector_queue.sv : two vector banks with fill and play ports
// ===========================================================================

module seq_vector_queue (
  input  logic        clk_seq,
  input  logic        rst_n,

  // fill port
  input  logic        vq_valid,
  input  logic        vq_bank,
  input  logic [7:0]  vq_addr,
  input  logic [63:0] vq_data,

  // issue (P0)
  input  logic        issue,
  input  logic        issue_bank,
  input  logic [7:0]  issue_addr,
  input  logic [3:0]  issue_tset,
  input  logic        issue_last,

  input  logic        pipe_flush,
  input  logic        last_clear,

  // bank select register (P3)
  output logic        vector_valid,
  output logic [63:0] vector_word,
  output logic [3:0]  vector_tset,
  output logic        vector_last
);

  // -------------------------------------------------------------------------
  // Fill port registers
  // -------------------------------------------------------------------------

  logic        fill_valid_q;
  logic        fill_bank_q;
  logic [7:0]  fill_addr_q;
  logic [63:0] fill_data_q;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_bank_q  <= 1'b0;
      fill_addr_q  <= '0;
      fill_data_q  <= '0;
    end else begin
      fill_valid_q <= vq_valid;
      fill_bank_q  <= vq_bank;
      fill_addr_q  <= vq_addr;
      fill_data_q  <= vq_data;
    end
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  logic        fill_hit  [2];
  logic        play_hit  [2];
  logic        bank_enable [2];
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  // A bank is filled only while it is not FULL and played only while it is,
  // so the two never meet. The fill would win if they did.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_hit[b]    = fill_valid_q && (fill_bank_q == 1'(b));
      play_hit[b]    = issue && (issue_bank == 1'(b));
      bank_enable[b] = fill_hit[b] || play_hit[b];
      bank_addr[b]   = fill_hit[b] ? fill_addr_q : issue_addr;
    end
  end

  seq_sram_1p_256x64 u_bank0 (
    .clk    (clk_seq),
    .enable (bank_enable[0]),
    .write  (fill_hit[0]),
    .addr   (bank_addr[0]),
    .wdata  (fill_data_q),
    .rdata  (bank_rdata[0])
  );

  seq_sram_1p_256x64 u_bank1 (
    .clk    (clk_seq),
    .enable (bank_enable[1]),
    .write  (fill_hit[1]),
    .addr   (bank_addr[1]),
    .wdata  (fill_data_q),
    .rdata  (bank_rdata[1])
  );

  // judged only out of reset, so an unknown start state is no failure
  fill_play_apart : assert property (
    @(posedge clk_seq) disable iff (!rst_n)
    !((fill_hit[0] && play_hit[0]) || (fill_hit[1] && play_hit[1]))
  );

  // -------------------------------------------------------------------------
  // Capture registers (P2)
  // -------------------------------------------------------------------------

  // Read data goes straight into these registers with no logic in front,
  // because the macro's clock-to-output takes most of the cycle.
  logic [63:0] capture0;
  logic [63:0] capture1;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
      capture1 <= '0;
    end else begin
      capture0 <= bank_rdata[0];
      capture1 <= bank_rdata[1];
    end
  end

  // -------------------------------------------------------------------------
  // Pipeline tags
  // -------------------------------------------------------------------------

  logic       p1_valid;
  logic       p1_bank;
  logic [3:0] p1_tset;
  logic       p1_last;
  logic       p2_valid;
  logic       p2_bank;
  logic [3:0] p2_tset;
  logic       p2_last;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_bank  <= 1'b0;
      p1_tset  <= '0;
      p1_last  <= 1'b0;
      p2_valid <= 1'b0;
      p2_bank  <= 1'b0;
      p2_tset  <= '0;
      p2_last  <= 1'b0;
    end else begin
      p1_valid <= issue && !pipe_flush;
      p1_bank  <= issue_bank;
      p1_tset  <= issue_tset;
      p1_last  <= issue_last && !last_clear;
      p2_valid <= p1_valid && !pipe_flush;
      p2_bank  <= p1_bank;
      p2_tset  <= p1_tset;
      p2_last  <= p1_last && !last_clear;
    end
  end

  // -------------------------------------------------------------------------
  // Bank select (P3)
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_word  <= '0;
      vector_tset  <= '0;
      vector_last  <= 1'b0;
    end else begin
      vector_valid <= p2_valid && !pipe_flush;
      vector_word  <= p2_bank ? capture1 : capture0;
      vector_tset  <= p2_tset;
      vector_last  <= p2_last && !last_clear;
    end
  end

endmodule
