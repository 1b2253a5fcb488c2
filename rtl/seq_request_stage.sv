// ===========================================================================
// seq_request_stage.sv : decoded host request register for the band
// ===========================================================================

module seq_request_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [2:0]  req_kind,
  input  logic [1:0]  req_domain,
  input  logic        req_bank,
  input  logic        req_table,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_data,
  output logic        request_valid,
  output logic [2:0]  request_kind,
  output logic [1:0]  request_domain,
  output logic        request_bank,
  output logic        request_table,
  output logic [7:0]  request_addr,
  output logic [63:0] request_data
);

  // fields are loaded every cycle and qualified by the valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_kind   <= 3'd0;
      request_domain <= 2'd0;
      request_bank   <= 1'b0;
      request_table  <= 1'b0;
      request_addr   <= 8'd0;
      request_data   <= 64'd0;
    end else begin
      request_valid  <= req_valid;
      request_kind   <= req_kind;
      request_domain <= req_domain;
      request_bank   <= req_bank;
      request_table  <= req_table;
      request_addr   <= req_addr;
      request_data   <= req_data;
    end
  end

endmodule
