// ===========================================================================
// seq_sync_port.sv : sync bus tokens and the backplane time base
// ===========================================================================

module seq_sync_port (
  input  logic        clk_sync,
  input  logic        rst_sync_sync_n,
  input  logic        clk_seq,
  input  logic        rst_seq_sync_n,
  input  logic        scan_en,
  input  logic [7:0]  sync_rx_token,
  input  logic        sync_rx_valid,
  output logic [7:0]  sync_tx_token,
  output logic        sync_tx_valid,
  output logic        rx_valid,
  output logic [7:0]  rx_token,
  input  logic        tx_valid,
  input  logic [7:0]  tx_token,
  output logic        time_valid,
  output logic [31:0] time_now
);

  localparam logic [7:0] TOKEN_TIME_LOAD = 8'hF0;

  function automatic logic [31:0] to_gray(input logic [31:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [31:0] from_gray(input logic [31:0] gray);
    logic [31:0] bin;
    bin[31] = gray[31];
    for (int i = 30; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // clk_sync side
  logic [7:0]  in_token;
  logic        in_valid;
  logic [2:0]  bytes_left;
  logic [23:0] load_shift;
  logic [31:0] load_value;
  logic        load_byte;
  logic        load_done;
  logic        pass_token;
  logic        rx_wr_run;
  logic [3:0]  rx_wr_free;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] count_gray;
  logic [31:0] pending;
  logic        pending_valid;
  logic        announce;
  logic        outstanding;
  logic        load_request;
  logic        ack_seen;
  logic        busy;
  logic        apply_new;
  logic        apply_pending;
  logic        jumped;
  logic        send_request;
  logic [1:0]  time_sync_state;
  logic        time_sync_linked;
  logic        time_sync_run;

  // clk_seq side
  logic        tx_wr_run;
  logic [3:0]  tx_wr_free;
  logic        tx_room;
  logic [1:0]  time_seq_state;
  logic        time_seq_linked;
  logic        time_seq_run;
  logic [31:0] count_gray_seen;
  logic [31:0] time_bin;
  logic        request_seen;
  logic        load_ack;
  logic        settling;
  logic [1:0]  settle_count;

  // ===========================================================================
  // clk_sync side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Bus registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_sync or negedge rst_sync_sync_n) begin
    if (!rst_sync_sync_n) begin
      in_token <= '0;
      in_valid <= 1'b0;
    end else begin
      in_token <= sync_rx_token;
      in_valid <= sync_rx_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Time-load parser
  // ---------------------------------------------------------------------------

  assign load_byte  = in_valid & (bytes_left != 3'd0);
  assign load_done  = load_byte & (bytes_left == 3'd1);
  assign load_value = {in_token, load_shift};
  assign pass_token = in_valid & (bytes_left == 3'd0) & (in_token != TOKEN_TIME_LOAD);

  always_ff @(posedge clk_sync or negedge rst_sync_sync_n) begin
    if (!rst_sync_sync_n) begin
      bytes_left <= '0;
    end else if (load_byte) begin
      bytes_left <= bytes_left - 3'd1;
    end else if (in_valid && in_token == TOKEN_TIME_LOAD) begin
      bytes_left <= 3'd4;
    end
  end

  logic shift_clk;

  seq_clock_gate u_shift_gate (
    .clk         (clk_sync),
    .enable      (load_byte),
    .reset_n     (rst_sync_sync_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_sync_sync_n) begin
    if (!rst_sync_sync_n) begin
      load_shift <= '0;
    end else begin
      load_shift <= load_value[31:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  // The last byte is on the bus one cycle before the parser takes it, so
  // the count is loaded with the value plus one: the time is the loaded
  // value in the cycle after the byte was on the bus. A held load counts on
  // in pending and is applied as a jump once the previous one is
  // acknowledged.
  assign busy          = time_sync_linked & (load_request != ack_seen);
  assign apply_new     = load_done & !busy;
  assign apply_pending = pending_valid & !load_done & !busy;
  assign jumped        = apply_new | apply_pending;
  assign send_request  = time_sync_run & !busy & (jumped | announce);

  always_comb begin
    count_next = count + 32'd1;
    if (apply_new) begin
      count_next = load_value + 32'd1;
    end else if (apply_pending) begin
      count_next = pending + 32'd1;
    end
  end

  always_ff @(posedge clk_sync or negedge rst_sync_sync_n) begin
    if (!rst_sync_sync_n) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      count      <= count_next;
      count_gray <= to_gray(count_next);
    end
  end

  always_ff @(posedge clk_sync or negedge rst_sync_sync_n) begin
    if (!rst_sync_sync_n) begin
      pending       <= '0;
      pending_valid <= 1'b0;
    end else if (load_done && busy) begin
      pending       <= load_value + 32'd1;
      pending_valid <= 1'b1;
    end else begin
      pending <= pending + 32'd1;
      if (jumped) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Load request
  // ---------------------------------------------------------------------------

  // The request toggles on the same edge as the jump, so clk_seq sees it no
  // later than a torn count. A jump made while the link is down, or whose
  // request is still unacknowledged when the link drops, is announced once
  // the link is up again. outstanding is cleared only by an acknowledgement
  // seen while running, because a reset of clk_seq also clears load_ack.
  always_ff @(posedge clk_sync or negedge rst_sync_sync_n) begin
    if (!rst_sync_sync_n) begin
      load_request <= 1'b0;
      announce     <= 1'b0;
      outstanding  <= 1'b0;
    end else begin
      if (!time_sync_linked) begin
        load_request <= 1'b0;
      end else if (send_request) begin
        load_request <= !load_request;
      end

      if (send_request) begin
        outstanding <= 1'b1;
      end else if (time_sync_run && ack_seen == load_request) begin
        outstanding <= 1'b0;
      end

      if (send_request) begin
        announce <= 1'b0;
      end else if (jumped || (outstanding && !time_sync_run)) begin
        announce <= 1'b1;
      end
    end
  end

  seq_sync_2ff u_ack_sync (
    .clk      (clk_sync),
    .rst_n    (rst_sync_sync_n),
    .async_in (load_ack),
    .sync_out (ack_seen)
  );

  seq_link_side u_time_sync_link (
    .clk        (clk_sync),
    .rst_n      (rst_sync_sync_n),
    .hold       (1'b0),
    .peer_state (time_seq_state),
    .state      (time_sync_state),
    .linked     (time_sync_linked),
    .run        (time_sync_run)
  );

  // ===========================================================================
  // Token crossings
  // ===========================================================================

  seq_async_fifo #(
    .WIDTH      (8),
    .ADDR_WIDTH (3)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_sync),
    .wr_rst_n     (rst_sync_sync_n),
    .wr_en        (pass_token & rx_wr_run & (rx_wr_free != 4'd0)),
    .wr_data      (in_token),
    .wr_hold      (1'b0),
    .wr_linked    (),
    .wr_run       (rx_wr_run),
    .wr_free      (rx_wr_free),
    .wr_ptr       (),
    .wr_freed     (),
    .wr_peek_addr (3'd0),
    .wr_peek_data (),
    .rd_clk       (clk_seq),
    .rd_rst_n     (rst_seq_sync_n),
    .rd_ready     (1'b1),
    .rd_valid     (rx_valid),
    .rd_data      (rx_token),
    .rd_run       ()
  );

  // The last free entry is kept for a halt token (0x10 to 0x1F), so a burst
  // of host tokens cannot crowd out the halt that the other site must see.
  assign tx_room = (tx_token[7:4] == 4'h1) ? (tx_wr_free != 4'd0) : (tx_wr_free > 4'd1);

  seq_async_fifo #(
    .WIDTH      (8),
    .ADDR_WIDTH (3)
  ) u_tx_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_seq),
    .wr_rst_n     (rst_seq_sync_n),
    .wr_en        (tx_valid & tx_wr_run & tx_room),
    .wr_data      (tx_token),
    .wr_hold      (1'b0),
    .wr_linked    (),
    .wr_run       (tx_wr_run),
    .wr_free      (tx_wr_free),
    .wr_ptr       (),
    .wr_freed     (),
    .wr_peek_addr (3'd0),
    .wr_peek_data (),
    .rd_clk       (clk_sync),
    .rd_rst_n     (rst_sync_sync_n),
    .rd_ready     (1'b1),
    .rd_valid     (sync_tx_valid),
    .rd_data      (sync_tx_token),
    .rd_run       ()
  );

  // ===========================================================================
  // clk_seq side
  // ===========================================================================

  seq_link_side u_time_seq_link (
    .clk        (clk_seq),
    .rst_n      (rst_seq_sync_n),
    .hold       (1'b0),
    .peer_state (time_sync_state),
    .state      (time_seq_state),
    .linked     (time_seq_linked),
    .run        (time_seq_run)
  );

  // ---------------------------------------------------------------------------
  // Count crossing
  // ---------------------------------------------------------------------------

  seq_gray_sync #(
    .WIDTH (32)
  ) u_count_sync (
    .clk      (clk_seq),
    .rst_n    (rst_seq_sync_n),
    .gray_in  (count_gray),
    .gray_out (count_gray_seen)
  );

  // Two registers follow the synchronizer, so a count torn by a jump or by
  // rst_sync_n reaches time_now only after time_valid has fallen.
  always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      time_bin <= '0;
      time_now <= '0;
    end else begin
      time_bin <= from_gray(count_gray_seen);
      time_now <= time_bin;
    end
  end

  // ---------------------------------------------------------------------------
  // Load handshake
  // ---------------------------------------------------------------------------

  seq_sync_2ff u_request_sync (
    .clk      (clk_seq),
    .rst_n    (rst_seq_sync_n),
    .async_in (load_request),
    .sync_out (request_seen)
  );

  // A request marks the time invalid at once. After four cycles the jump
  // has passed both registers behind the synchronizer, and the time is
  // marked valid and the request acknowledged.
  always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      time_valid   <= 1'b0;
      settling     <= 1'b0;
      settle_count <= '0;
    end else if (!time_seq_run) begin
      time_valid   <= 1'b0;
      settling     <= 1'b0;
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 2'd1;
      if (settle_count == 2'd3) begin
        settling   <= 1'b0;
        time_valid <= 1'b1;
      end
    end else if (request_seen != load_ack) begin
      settling   <= 1'b1;
      time_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      load_ack <= 1'b0;
    end else if (!time_seq_linked) begin
      load_ack <= 1'b0;
    end else if (time_seq_run && settling && settle_count == 2'd3) begin
      load_ack <= request_seen;
    end
  end

endmodule
