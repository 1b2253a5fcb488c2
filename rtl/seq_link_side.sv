// ===========================================================================
// seq_link_side.sv : one side of a crossing's reset handshake
// ===========================================================================

module seq_link_side (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [1:0] peer_state,
  output logic [1:0] state,
  output logic       linked,
  output logic       run
);

  // ---------------------------------------------------------------------------
  // States
  // ---------------------------------------------------------------------------

  // Bit 0 says that this side is up, bit 1 that it has been linked. The code
  // is Gray along every synchronous step, so the peer reads it through a
  // plain synchronizer bank.
  localparam logic [1:0] RESET_WAIT = 2'b00;
  localparam logic [1:0] RAISED     = 2'b01;
  localparam logic [1:0] LINKED     = 2'b11;
  localparam logic [1:0] DROPPED    = 2'b10;

  logic [1:0] peer_seen;
  logic       peer_up;
  logic [1:0] primed;
  logic [1:0] state_next;

  // ---------------------------------------------------------------------------
  // Peer state
  // ---------------------------------------------------------------------------

  seq_gray_sync #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .gray_in  (peer_state),
    .gray_out (peer_seen)
  );

  assign peer_up = peer_seen[0];

  // The bank's reset value reads as a peer in RESET_WAIT, so it is trusted
  // only from the second edge after this side's reset, once both stages
  // hold samples of the real peer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= '0;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A side out of reset stays down until the peer is seen out of LINKED, so
  // the peer has stopped and cleared its pointer whatever the length of the
  // reset. A linked side that sees the peer go down drops, clears, and waits
  // in DROPPED until the peer is up again.
  always_comb begin
    state_next = state;
    case (state)
      RESET_WAIT: begin
        if (primed[1] && peer_seen != LINKED) begin
          state_next = RAISED;
        end
      end
      RAISED: begin
        if (peer_up) begin
          state_next = LINKED;
        end
      end
      LINKED: begin
        if (!peer_up) begin
          state_next = DROPPED;
        end
      end
      default: begin
        if (peer_up && !hold) begin
          state_next = LINKED;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_WAIT;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign linked = (state == LINKED);
  assign run    = linked & peer_up;

endmodule
