// ===========================================================================
// seq_event_queue.sv : small FIFO of egress events
// ===========================================================================

module seq_event_queue #(
  parameter int WIDTH = 8,
  parameter int INDEX = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int DEPTH = 1 << INDEX;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX-1:0]            read_index;
  logic [INDEX-1:0]            write_index;
  logic [INDEX:0]              count;
  logic                        write;
  logic                        read;

  // an event that finds the queue full is not stored
  assign full       = count == (INDEX + 1)'(DEPTH);
  assign head_valid = count != '0;
  assign head_data  = entry[read_index];
  assign write      = push && !full;
  assign read       = pop && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry       <= '0;
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (write) begin
        entry[write_index] <= push_data;
        write_index        <= write_index + 1'b1;
      end
      if (read) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX{1'b0}}, write} - {{INDEX{1'b0}}, read};
    end
  end

endmodule
