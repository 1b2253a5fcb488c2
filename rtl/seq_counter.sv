// ===========================================================================
// seq_counter.sv : saturating 32-bit event counter in two halves
// ===========================================================================

module seq_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  increment,
  output logic [31:0] value,
  output logic        settled
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;
  logic        overflow;
  logic        full;

  // The carry out of the low half reaches the high half one cycle later,
  // which keeps each carry chain at 16 bits. The value is exact whenever
  // no carry is pending, and a reader waits for that.
  assign low_sum  = {1'b0, low} + {15'd0, increment};
  assign overflow = carry && (high == 16'hFFFF);
  assign full     = (high == 16'hFFFF) && (low == 16'hFFFF);
  assign value    = {high, low};
  assign settled  = !carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low   <= 16'd0;
      high  <= 16'd0;
      carry <= 1'b0;
    end else if (overflow) begin
      low   <= 16'hFFFF;
      high  <= 16'hFFFF;
      carry <= 1'b0;
    end else if (!full) begin
      low   <= low_sum[15:0];
      high  <= high + {15'd0, carry};
      carry <= low_sum[16];
    end
  end

endmodule
