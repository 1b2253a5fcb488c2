// ===========================================================================
// seq_response_compare.sv : expectation delay line, compare and match
// ===========================================================================

module seq_response_compare (
  input  logic        clk_seq,
  input  logic        rst_n,

  input  logic [31:0] fmt_cmp_data,

  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        run_clear,
  input  logic        pipe_flush,
  input  logic        last_clear,

  // expectation beside P5
  input  logic        expect_valid,
  input  logic [31:0] expect_level,
  input  logic [31:0] expect_care,
  input  logic        expect_last,

  // compare results (E0)
  output logic [31:0] compare_number,
  output logic        compare_retire,
  output logic        fail_push,
  output logic [63:0] fail_record,

  output logic        evt_match
);

  localparam logic [7:0] ADDR_ROUND_TRIP   = 8'h10;
  localparam logic [7:0] ADDR_MATCH_MASK   = 8'h13;
  localparam logic [7:0] ADDR_MATCH_VALUE  = 8'h14;
  localparam logic [7:0] ADDR_MATCH_ENABLE = 8'h15;

  // -------------------------------------------------------------------------
  // Port register
  // -------------------------------------------------------------------------

  logic [31:0] response;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      response <= '0;
    end else begin
      response <= fmt_cmp_data;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  logic [4:0]  round_trip;
  logic [31:0] match_mask;
  logic [31:0] match_value;
  logic        match_enable;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      round_trip   <= 5'd1;
      match_mask   <= '0;
      match_value  <= '0;
      match_enable <= 1'b0;
    end else if (cfg_write) begin
      if (cfg_addr == ADDR_ROUND_TRIP) begin
        round_trip <= cfg_data[4:0];
      end
      if (cfg_addr == ADDR_MATCH_MASK) begin
        match_mask <= cfg_data;
      end
      if (cfg_addr == ADDR_MATCH_VALUE) begin
        match_value <= cfg_data;
      end
      if (cfg_addr == ADDR_MATCH_ENABLE) begin
        match_enable <= cfg_data[0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Expectation delay line
  // -------------------------------------------------------------------------

  // Stage k holds the expectation of the vector presented k + 1 cycles ago.
  // The tap register takes stage ROUND_TRIP - 1, so it holds the expectation
  // in the same cycle as the port register holds the response to it.
  logic        stage_valid [31];
  logic        stage_last  [31];
  logic [31:0] stage_level [31];
  logic [31:0] stage_care  [31];
  logic [4:0]  tap_index;

  assign tap_index = (round_trip == 5'd0) ? 5'd0 : round_trip - 5'd1;

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 31; k++) begin
        stage_valid[k] <= 1'b0;
        stage_last[k]  <= 1'b0;
        stage_level[k] <= '0;
        stage_care[k]  <= '0;
      end
    end else begin
      stage_valid[0] <= expect_valid && !pipe_flush;
      stage_last[0]  <= expect_last && !last_clear;
      stage_level[0] <= expect_level;
      stage_care[0]  <= expect_care;
      for (int k = 1; k < 31; k++) begin
        stage_valid[k] <= stage_valid[k-1] && !pipe_flush;
        stage_last[k]  <= stage_last[k-1] && !last_clear;
        stage_level[k] <= stage_level[k-1];
        stage_care[k]  <= stage_care[k-1];
      end
    end
  end

  // tap register
  logic        tap_valid;
  logic        tap_last;
  logic [31:0] tap_level;
  logic [31:0] tap_care;

  // index 31 is never selected, it only completes the multiplexer
  logic        source_valid [32];
  logic        source_last  [32];
  logic [31:0] source_level [32];
  logic [31:0] source_care  [32];

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      source_valid[k] = stage_valid[k];
      source_last[k]  = stage_last[k];
      source_level[k] = stage_level[k];
      source_care[k]  = stage_care[k];
    end
    source_valid[31] = 1'b0;
    source_last[31]  = 1'b0;
    source_level[31] = '0;
    source_care[31]  = '0;
  end

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last  <= 1'b0;
      tap_level <= '0;
      tap_care  <= '0;
    end else begin
      tap_valid <= source_valid[tap_index] && !pipe_flush;
      tap_last  <= source_last[tap_index] && !last_clear;
      tap_level <= source_level[tap_index];
      tap_care  <= source_care[tap_index];
    end
  end

  // -------------------------------------------------------------------------
  // Compare and match (E0)
  // -------------------------------------------------------------------------

  logic        compare_enable;
  logic [31:0] fail_bits;
  logic        matched;
  logic        match_q;

  assign compare_enable = tap_valid && !pipe_flush;
  assign fail_bits      = (response ^ tap_level) & tap_care;
  assign matched        = match_enable && (((response ^ match_value) & match_mask) == 32'd0);

  always_ff @(posedge clk_seq or negedge rst_n) begin
    if (!rst_n) begin
      compare_number <= '0;
      compare_retire <= 1'b0;
      fail_push      <= 1'b0;
      fail_record    <= '0;
      match_q        <= 1'b0;
      evt_match      <= 1'b0;
    end else begin
      if (run_clear) begin
        compare_number <= '0;
      end else if (compare_enable) begin
        compare_number <= compare_number + 32'd1;
      end
      compare_retire <= compare_enable && tap_last && !last_clear;
      fail_push      <= compare_enable && (fail_bits != 32'd0);
      fail_record    <= {compare_number, fail_bits};
      match_q        <= compare_enable && matched;
      evt_match      <= match_q;
    end
  end

endmodule
