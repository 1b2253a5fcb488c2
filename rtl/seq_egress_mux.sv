// ===========================================================================
// seq_egress_mux.sv : egress word arbitration into the egress FIFO
// ===========================================================================

module seq_egress_mux (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       match_event,
  input  logic [3:0]       match_recorded,
  input  logic             event_time_valid,
  input  logic [31:0]      event_time,
  input  logic             halted_event,
  input  logic [3:0]       halted_mask,
  input  logic             resumed_event,
  input  logic [3:0]       resumed_mask,
  output logic             resumed_busy,
  input  logic [3:0]       done_event,
  input  logic             token_event,
  input  logic [7:0]       token_value,
  input  logic             bank_valid,
  input  logic [63:0]      bank_word,
  output logic             bank_taken,
  input  logic             status_valid,
  input  logic [63:0]      status_word,
  output logic             status_taken,
  input  logic [3:0]       record_valid,
  input  logic [3:0][63:0] record_data,
  output logic [3:0]       record_taken,
  input  logic             tx_room1,
  input  logic             tx_room2,
  output logic             tx_valid,
  output logic [63:0]      tx_data,
  output logic [3:0]       fail_sent,
  output logic [3:0]       fail_unsent
);

  // ---------------------------------------------------------------------------
  // Event queues
  // ---------------------------------------------------------------------------

  logic             match_head_valid;
  logic [40:0]      match_head;
  logic             match_pop;
  logic [3:0]       match_served;
  logic [3:0]       match_remaining;
  logic [3:0]       match_recorded_head;
  logic             halted_head_valid;
  logic [36:0]      halted_head;
  logic             halted_full;
  logic             halted_pop;
  logic             token_head_valid;
  logic [7:0]       token_head;
  logic             token_pop;

  // Matches of one cycle share an entry with their time. A cycle of matches
  // that finds the four entries full sends no MATCH words; the matches are
  // still counted, so the host can tell from the counter.
  seq_event_queue #(
    .WIDTH (41),
    .INDEX (2)
  ) u_match_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (match_event != 4'd0),
    .push_data  ({match_event, match_recorded, event_time_valid, event_time}),
    .pop        (match_pop),
    .head_valid (match_head_valid),
    .head_data  (match_head),
    .full       ()
  );

  // While the egress waits, the one RESUMED word lets a single resume
  // through, and each decision stops a domain that was running. At most
  // four decisions fall before that resume and four after it, so eight
  // entries are never exceeded.
  seq_event_queue #(
    .WIDTH (37),
    .INDEX (3)
  ) u_halted_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (halted_event),
    .push_data  ({halted_mask, event_time_valid, event_time}),
    .pop        (halted_pop),
    .head_valid (halted_head_valid),
    .head_data  (halted_head),
    .full       (halted_full)
  );

  assert property (@(posedge clk) disable iff (!rst_n) halted_event |-> !halted_full);

  seq_event_queue #(
    .WIDTH (8),
    .INDEX (2)
  ) u_token_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (token_event),
    .push_data  (token_value),
    .pop        (token_pop),
    .head_valid (token_head_valid),
    .head_data  (token_head),
    .full       ()
  );

  logic [3:0] resumed_held;
  logic       resumed_pop;
  logic [3:0] done_pending;
  logic [3:0] done_pop;

  // the next resume waits until this word has gone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resumed_busy <= 1'b0;
      resumed_held <= 4'd0;
      done_pending <= 4'd0;
    end else begin
      if (resumed_event) begin
        resumed_busy <= 1'b1;
        resumed_held <= resumed_mask;
      end else if (resumed_pop) begin
        resumed_busy <= 1'b0;
      end
      done_pending <= (done_pending & ~done_pop) | done_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic        out_second;
  logic [1:0]  out_domain;
  logic        second_valid;
  logic [1:0]  second_domain;
  logic [31:0] second_bits;
  logic        allow_word;
  logic        allow_record;
  logic        control_any;
  logic        record_any;
  logic        prefer_record;
  logic        choose_record;
  logic        choose_control;
  logic [1:0]  match_pick;
  logic        match_any;
  logic        match_word;
  logic [1:0]  record_last;
  logic [1:0]  record_pick;
  logic [1:0]  done_pick;
  logic [63:0] control_word;

  // A word in the output register is written in this cycle, so a new word
  // needs room for two, and a fail record an empty output register.
  assign allow_word   = !second_valid && (out_valid ? tx_room2 : tx_room1);
  assign allow_record = !second_valid && !out_valid && tx_room2;

  assign match_remaining     = match_head_valid ? (match_head[40:37] & ~match_served) : 4'd0;
  assign match_recorded_head = match_head[36:33];
  assign match_any       = match_remaining != 4'd0;

  always_comb begin
    record_pick = record_last;
    for (int step = 4; step >= 1; step--) begin
      if (record_valid[2'(record_last + 2'(step))]) begin
        record_pick = 2'(record_last + 2'(step));
      end
    end
    done_pick  = 2'd0;
    match_pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (done_pending[k]) begin
        done_pick = 2'(k);
      end
      if (match_remaining[k]) begin
        match_pick = 2'(k);
      end
    end
  end

  assign record_any  = record_valid != 4'd0;
  assign control_any = halted_head_valid
                    || resumed_busy
                    || token_head_valid
                    || (done_pending != 4'd0)
                    || bank_valid
                    || status_valid
                    || match_any;

  // fail records and other words take turns when both wait
  assign choose_record  = record_any && allow_record && (!control_any || prefer_record);
  assign choose_control = control_any && allow_word && !(record_any && prefer_record);

  // halted, resumed, token, done, bank, status, match
  always_comb begin
    halted_pop   = 1'b0;
    resumed_pop  = 1'b0;
    token_pop    = 1'b0;
    done_pop     = 4'd0;
    bank_taken   = 1'b0;
    status_taken = 1'b0;
    match_word   = 1'b0;
    control_word = 64'd0;
    if (halted_head_valid) begin
      halted_pop   = choose_control;
      control_word = {4'h5, 8'd0, halted_head[36:33], 15'd0, halted_head[32:0]};
    end else if (resumed_busy) begin
      resumed_pop  = choose_control;
      control_word = {4'h6, 8'd0, resumed_held, 48'd0};
    end else if (token_head_valid) begin
      token_pop    = choose_control;
      control_word = {4'h8, 52'd0, token_head};
    end else if (done_pending != 4'd0) begin
      done_pop     = choose_control ? (4'd1 << done_pick) : 4'd0;
      control_word = {4'h9, done_pick, 58'd0};
    end else if (bank_valid) begin
      bank_taken   = choose_control;
      control_word = bank_word;
    end else if (status_valid) begin
      status_taken = choose_control;
      control_word = status_word;
    end else if (match_any) begin
      match_word   = choose_control;
      control_word = {4'h4, match_pick, 24'd0, match_recorded_head[match_pick], match_head[32:0]};
    end
  end

  // the entry leaves with its last domain's word
  assign match_pop = match_word && (match_remaining == (4'd1 << match_pick));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_served <= 4'd0;
    end else if (match_pop) begin
      match_served <= 4'd0;
    end else if (match_word) begin
      match_served <= match_served | (4'd1 << match_pick);
    end
  end

  assign record_taken = choose_record ? (4'd1 << record_pick) : 4'd0;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic word_waiting;
  logic word_clk;
  logic record_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_second    <= 1'b0;
      out_domain    <= 2'd0;
      second_valid  <= 1'b0;
      prefer_record <= 1'b0;
    end else begin
      if (second_valid) begin
        out_valid    <= 1'b1;
        out_second   <= 1'b1;
        out_domain   <= second_domain;
        second_valid <= 1'b0;
      end else if (choose_record) begin
        out_valid    <= 1'b1;
        out_second   <= 1'b0;
        second_valid <= 1'b1;
      end else if (choose_control) begin
        out_valid  <= 1'b1;
        out_second <= 1'b0;
      end else begin
        out_valid  <= 1'b0;
        out_second <= 1'b0;
      end

      if (choose_record) begin
        prefer_record <= 1'b0;
      end else if (choose_control) begin
        prefer_record <= 1'b1;
      end
    end
  end

  // The word gates open whenever a source is waiting, which comes straight
  // from registers. The arbitration passes the room test and the queue
  // heads, so it stays in front of the registers.
  assign word_waiting = second_valid
                     || record_any
                     || halted_head_valid
                     || resumed_busy
                     || token_head_valid
                     || (done_pending != 4'd0)
                     || bank_valid
                     || status_valid
                     || match_head_valid;

  seq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_waiting),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 64'd0;
    end else if (second_valid) begin
      tx_data <= {4'h2, second_domain, 26'd0, second_bits};
    end else if (choose_record) begin
      tx_data <= {4'h1, record_pick, 26'd0, record_data[record_pick][63:32]};
    end else if (choose_control) begin
      tx_data <= control_word;
    end
  end

  // the second beat of a record waits here while the first goes out
  seq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_any),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_domain <= 2'd0;
      second_bits   <= 32'd0;
      record_last   <= 2'd3;
    end else if (choose_record) begin
      second_domain <= record_pick;
      second_bits   <= record_data[record_pick][31:0];
      record_last   <= record_pick;
    end
  end

  // Room can vanish only when the host side goes into reset. A FAIL_B word
  // not written then is counted as a lost record here, because the egress
  // FIFO counts a flushed record by its FAIL_B word alone.
  assign tx_valid = out_valid && tx_room1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_sent   <= 4'd0;
      fail_unsent <= 4'd0;
    end else begin
      fail_sent   <= (out_valid && out_second && tx_room1) ? (4'd1 << out_domain) : 4'd0;
      fail_unsent <= (out_valid && out_second && !tx_room1) ? (4'd1 << out_domain) : 4'd0;
    end
  end

endmodule
