// ===========================================================================
// olesno_seq_tb.sv : self-checking testbench of olesno_seq
// ===========================================================================

`timescale 1ns/1ps

module olesno_seq_tb;

  import seq_model_pkg::*;

  // =========================================================================
  // Run options
  // =========================================================================

  string       test_name;
  int unsigned seed;
  real         seq_period_ns;
  real         host_period_ns;
  real         sync_period_ns;
  real         watchdog_ns;
  bit          trace;

  seq_random   rng_test;
  seq_random   rng_response;
  seq_random   rng_host;
  seq_random   rng_sync;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", seq_period_ns))
      seq_period_ns = 7.518;
    trace = $test$plusargs("trace");
    host_period_ns = 10.0;
    sync_period_ns = 20.0;
    // the underrun run takes its counters past 16 bits
    watchdog_ns = (test_name == "underrun") ? 1200000.0 : 400000.0;
    rng_test = new(64'(seed) * 3 + 1);
    rng_response = new(64'(seed) * 5 + 2);
    rng_host = new(64'(seed) * 7 + 3);
    rng_sync = new(64'(seed) * 11 + 4);
  end

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk_seq = 1'b0;
  logic clk_host = 1'b0;
  logic clk_sync = 1'b0;
  logic rst_seq_n = 1'b1;
  logic rst_host_n = 1'b1;
  logic rst_sync_n = 1'b1;

  // The resets fall at 1 ns, before the first edge of any clock, so that
  // every asynchronous reset acts on an edge. Held at 0 from time 0, a
  // two-state start state would meet the first clock edge unreset, at the
  // edge where the assertions sample it.
  initial begin
    #1.0;
    rst_seq_n = 1'b0;
    rst_host_n = 1'b0;
    rst_sync_n = 1'b0;
  end

  // A synchronized reset whose start state is already 0 has no edge, so its
  // registers are reset only by the first clock edge and show their start
  // state until then. The host and sync ports are recorded only after one
  // edge of their clock in reset. The flags are set by a nonblocking
  // assignment, so the recorders also skip the edge that sets them.
  bit host_reset_seen = 1'b0;
  bit sync_reset_seen = 1'b0;

  always @(posedge clk_host)
    if (!rst_host_n)
      host_reset_seen <= 1'b1;

  always @(posedge clk_sync)
    if (!rst_sync_n)
      sync_reset_seen <= 1'b1;

  // the three clocks start at unrelated phases
  initial begin
    #0.001;
    #(1.0 + (seed % 7) * 0.913);
    forever #(seq_period_ns / 2.0) clk_seq = ~clk_seq;
  end

  initial begin
    #0.001;
    #(2.0 + (seed % 5) * 1.37);
    forever #(host_period_ns / 2.0) clk_host = ~clk_host;
  end

  initial begin
    #0.001;
    #(3.0 + (seed % 3) * 2.71);
    forever #(sync_period_ns / 2.0) clk_sync = ~clk_sync;
  end

  // A vector seen at a falling edge of clk_seq was launched at edge
  // seq_edge.
  longint seq_edge = 0;

  always @(posedge clk_seq) seq_edge <= seq_edge + 1;

  // Edges and time of the last rise, for reads aimed at a given edge.
  longint seq_rises = 0;
  real    seq_rise_ns = 0.0;

  always @(posedge clk_seq) begin
    seq_rises++;
    seq_rise_ns = $realtime;
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic [63:0] host_rx_data = '0;
  logic        host_rx_valid = 1'b0;
  wire         host_rx_ready;
  wire  [63:0] host_tx_data;
  wire         host_tx_valid;
  logic        host_tx_ready = 1'b0;
  logic [7:0]  sync_rx_token = '0;
  logic        sync_rx_valid = 1'b0;
  wire  [7:0]  sync_tx_token;
  wire         sync_tx_valid;
  wire  [63:0] fmt_pin_code [4];
  wire  [3:0]  fmt_tset [4];
  wire         fmt_valid [4];
  logic [31:0] fmt_cmp_data [4];
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  initial
    for (int k = 0; k < 4; k++)
      fmt_cmp_data[k] = '0;

  olesno_seq dut (
    .clk_seq       (clk_seq),
    .clk_host      (clk_host),
    .clk_sync      (clk_sync),
    .rst_seq_n     (rst_seq_n),
    .rst_host_n    (rst_host_n),
    .rst_sync_n    (rst_sync_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .sync_rx_token (sync_rx_token),
    .sync_rx_valid (sync_rx_valid),
    .sync_tx_token (sync_tx_token),
    .sync_tx_valid (sync_tx_valid),
    .fmt0_pin_code (fmt_pin_code[0]),
    .fmt0_tset     (fmt_tset[0]),
    .fmt0_valid    (fmt_valid[0]),
    .fmt0_cmp_data (fmt_cmp_data[0]),
    .fmt1_pin_code (fmt_pin_code[1]),
    .fmt1_tset     (fmt_tset[1]),
    .fmt1_valid    (fmt_valid[1]),
    .fmt1_cmp_data (fmt_cmp_data[1]),
    .fmt2_pin_code (fmt_pin_code[2]),
    .fmt2_tset     (fmt_tset[2]),
    .fmt2_valid    (fmt_valid[2]),
    .fmt2_cmp_data (fmt_cmp_data[2]),
    .fmt3_pin_code (fmt_pin_code[3]),
    .fmt3_tset     (fmt_tset[3]),
    .fmt3_valid    (fmt_valid[3]),
    .fmt3_cmp_data (fmt_cmp_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Bench state
  // =========================================================================

  seq_domain_model  model[4];
  seq_program_model program_model;

  // top configuration mirror
  logic [7:0]  start_pc[4];
  logic [3:0]  halt_group[4];
  logic [3:0]  halt_on_match;
  bit          sync_tx_on_halt;

  // host view of the banks
  int          bank_state[4][2];
  int          bank_fill[4][2];
  int          bank_generation[4][2];
  int          generation_limit[4][2];
  int unsigned releases_handled[4][2];
  bit          refill_enable;

  // expected counters that the model does not keep
  int unsigned expected_dropped[4];
  bit          dropped_uncertain[4];
  int unsigned expected_lost[4];
  bit          fail_counter_range[4];
  int unsigned expected_done[4];
  int          tx_token_must_from;
  int          rx_token_must_from;

  // stimulus at the comparator inputs
  int unsigned fail_per_mille[4];
  bit          fail_once[4][int unsigned];
  bit          match_once[4][int unsigned];
  int unsigned fail_from[4];
  int unsigned fail_to[4];
  int unsigned fail_period[4];
  bit          idle_match[4];
  bit          match_words_full[4];

  // link and egress records
  logic [63:0] rx_queue[$];
  int unsigned rx_gap_per_mille;
  longint      rx_words_sent;
  real         rx_taken_ns;
  longint      stall_cycles;
  bit          tx_ready_low;
  int unsigned tx_backpressure_per_mille;

  logic [31:0] status_value[4][5];
  int unsigned status_words[4];
  int unsigned bank_words[4];
  int          bank_report_state[4][2];
  int          bank_report_fill[4][2];
  int unsigned done_words[4];
  logic [3:0]  resumed_masks[$];
  logic [7:0]  token_words[$];
  bit          fail_v_pending;
  int          fail_v_domain;
  logic [31:0] fail_v_vn;
  longint      egress_words;

  // sync bus
  logic [7:0]  sync_rx_queue[$];
  logic [7:0]  rx_tokens_sent[$];
  logic [7:0]  tx_tokens_sent[$];
  logic [7:0]  tx_tokens_seen[$];
  logic [7:0]  halt_tokens_expected[$];

  // sync transmit in link order, for the halt token run
  seq_sync_tx_model sync_tx;
  bit          tx_ordered;

  // time base as loaded by the bench
  bit          time_loaded;
  logic [31:0] time_origin_value;
  real         time_origin_ns;

  // halts
  typedef struct {
    logic [3:0] mask;
    bit         known;
    longint     e0;
    longint     e4;
    bit         time_valid;
    logic [31:0] time_low;
    logic [31:0] time_high;
    bit         time_checked;
  } expected_halt_t;

  typedef struct {
    int         domain;
    longint     from_edge;
    longint     until_edge;
  } halt_window_t;

  typedef struct {
    int         domain;
    int unsigned vn;
    longint     capture_edge;
    bit         time_valid;
    real        capture_ns;
  } match_note_t;

  expected_halt_t expected_halts[$];
  halt_window_t   halt_windows[$];
  match_note_t    match_notes[$];
  int unsigned    halted_words;
  longint         halt_latency_worst;
  bit             halt_latency_measured;
  bit             halts_may_merge;
  int unsigned    merged_halts;

  // checks of outputs
  bit          xcheck_on;
  bit          seq_in_reset;
  bit          host_in_reset;
  bit          shown[4];
  logic [63:0] shown_pin_code[4];
  logic [3:0]  shown_tset[4];
  bit          tx_waiting;
  logic [63:0] tx_waiting_data;
  real         first_vector_ns[4];
  int          seq_edges_in_reset;

  initial begin
    program_model = new();
    for (int k = 0; k < 4; k++) begin
      model[k] = new(k, seed * 4 + 17, STYLE_MIXED);
      start_pc[k] = '0;
      halt_group[k] = 4'(1 << k);
      expected_dropped[k] = 0;
      dropped_uncertain[k] = 1'b0;
      expected_lost[k] = 0;
      fail_counter_range[k] = 1'b0;
      expected_done[k] = 0;
      fail_per_mille[k] = 0;
      fail_from[k] = 0;
      fail_to[k] = 0;
      fail_period[k] = 0;
      idle_match[k] = 1'b0;
      match_words_full[k] = 1'b0;
      status_words[k] = 0;
      bank_words[k] = 0;
      done_words[k] = 0;
      shown[k] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_state[k][b] = BANK_FREE;
        bank_fill[k][b] = 0;
        bank_generation[k][b] = -1;
        generation_limit[k][b] = 0;
        releases_handled[k][b] = 0;
        bank_report_state[k][b] = -1;
        bank_report_fill[k][b] = -1;
      end
    end
    halt_on_match = '0;
    sync_tx_on_halt = 1'b0;
    refill_enable = 1'b0;
    tx_token_must_from = 0;
    rx_token_must_from = 0;
    rx_gap_per_mille = 0;
    rx_words_sent = 0;
    stall_cycles = 0;
    tx_ready_low = 1'b0;
    tx_backpressure_per_mille = 0;
    fail_v_pending = 1'b0;
    egress_words = 0;
    time_loaded = 1'b0;
    halted_words = 0;
    halt_latency_worst = 0;
    halt_latency_measured = 1'b0;
    halts_may_merge = 1'b0;
    merged_halts = 0;
    sync_tx = new();
    tx_ordered = 1'b0;
    xcheck_on = 1'b0;
    seq_in_reset = 1'b1;
    host_in_reset = 1'b1;
    tx_waiting = 1'b0;
  end

  function automatic void fail(string message);
    report_error(message);
  endfunction

  // =========================================================================
  // Host ingress
  // =========================================================================

  always @(negedge clk_host) begin
    if (rx_queue.size() > 0 && !(rx_gap_per_mille > 0 && rng_host.chance(rx_gap_per_mille))) begin
      host_rx_valid <= 1'b1;
      host_rx_data <= rx_queue[0];
    end else begin
      host_rx_valid <= 1'b0;
      host_rx_data <= {rng_host.word32(), rng_host.word32()};
    end
  end

  always @(posedge clk_host) begin
    if (host_reset_seen && host_rx_valid === 1'b1 && host_rx_ready === 1'b1) begin
      if (trace)
        $display("%0.3f ns: ingress %h", $realtime, host_rx_data);
      void'(rx_queue.pop_front());
      rx_words_sent++;
      rx_taken_ns = $realtime;
    end
    if (host_rx_valid === 1'b1 && host_rx_ready !== 1'b1 && !host_in_reset && !seq_in_reset)
      stall_cycles++;
  end

  task automatic send(logic [63:0] word);
    rx_queue.push_back(word);
  endtask

  // =========================================================================
  // Host egress
  // =========================================================================

  always @(negedge clk_host)
    host_tx_ready <= !tx_ready_low &&
                     !(tx_backpressure_per_mille > 0 && rng_host.chance(tx_backpressure_per_mille));

  always @(posedge clk_host) begin
    if (xcheck_on && rst_host_n && tx_waiting) begin
      if (host_tx_valid !== 1'b1)
        fail($sformatf("host_tx_valid fell while word %h waited for host_tx_ready", tx_waiting_data));
      else if (host_tx_data !== tx_waiting_data)
        fail($sformatf("host_tx_data changed from %h to %h while waiting for host_tx_ready",
                       tx_waiting_data, host_tx_data));
    end
    tx_waiting = rst_host_n && host_tx_valid === 1'b1 && host_tx_ready !== 1'b1;
    tx_waiting_data = host_tx_data;
    if (host_reset_seen && host_tx_valid === 1'b1 && host_tx_ready === 1'b1)
      egress_word(host_tx_data);
  end

  function automatic void egress_word(logic [63:0] word);
    int          domain;
    logic [3:0]  kind;
    fail_record_t record;
    match_word_t  match_entry;

    egress_words++;
    if (trace)
      $display("%0.3f ns: egress %h", $realtime, word);
    kind = word[63:60];
    domain = int'(word[59:58]);
    if ($isunknown(word)) begin
      fail($sformatf("egress word %h has unknown bits", word));
      return;
    end
    if (fail_v_pending && kind != EGR_FAIL_B) begin
      fail($sformatf("egress word %h between FAIL_V of domain %0d vector %0d and its FAIL_B",
                     word, fail_v_domain, fail_v_vn));
      fail_v_pending = 1'b0;
    end

    case (kind)
      EGR_FAIL_V: begin
        fail_v_pending = 1'b1;
        fail_v_domain = domain;
        fail_v_vn = word[31:0];
      end
      EGR_FAIL_B: begin
        if (!fail_v_pending || fail_v_domain != domain)
          fail($sformatf("FAIL_B %h without its FAIL_V", word));
        else begin
          record.vn = fail_v_vn;
          record.bits = word[31:0];
          model[domain].received_fails.push_back(record);
        end
        fail_v_pending = 1'b0;
      end
      EGR_BANK:
        bank_report(domain, int'(word[48]), int'(word[47:46]), int'(word[8:0]));
      EGR_MATCH: begin
        match_entry.recorded_only = word[33];
        match_entry.time_valid = word[32];
        match_entry.time_value = word[31:0];
        model[domain].match_words.push_back(match_entry);
      end
      EGR_HALTED:
        halted_report(word[51:48], word[32], word[31:0]);
      EGR_RESUMED:
        resumed_masks.push_back(word[51:48]);
      EGR_STATUS: begin
        if (word[55:52] > 4)
          fail($sformatf("STATUS word %h names counter %0d", word, word[55:52]));
        else
          status_value[domain][word[55:52]] = word[31:0];
        status_words[domain]++;
      end
      EGR_TOKEN:
        token_words.push_back(word[7:0]);
      EGR_DONE:
        done_words[domain]++;
      default:
        fail($sformatf("egress word %h has no known type", word));
    endcase
  endfunction

  function automatic void bank_report(int domain, int bank, int state, int fill);
    bank_words[domain]++;
    if (state > BANK_FULL || (state == BANK_FREE && fill != 0) || (state == BANK_FULL && fill != 256) ||
        (state == BANK_FILLING && (fill == 0 || fill > 255)))
      fail($sformatf("BANK word of domain %0d bank %0d: state %0d with fill pointer %0d", domain, bank, state, fill));
    bank_report_state[domain][bank] = state;
    bank_report_fill[domain][bank] = fill;
    if (state != BANK_FREE)
      return;

    // refill a released bank with its next generation
    if (refill_enable && model[domain].releases_played[bank] > releases_handled[domain][bank] &&
        bank_generation[domain][bank] < generation_limit[domain][bank]) begin
      releases_handled[domain][bank]++;
      bank_state[domain][bank] = BANK_FREE;
      bank_fill[domain][bank] = 0;
      queue_vload(domain, bank, 0, 256, bank_generation[domain][bank] + 1);
    end else if (model[domain].releases_played[bank] > releases_handled[domain][bank]) begin
      releases_handled[domain][bank]++;
      bank_state[domain][bank] = BANK_FREE;
      bank_fill[domain][bank] = 0;
    end
  endfunction

  // =========================================================================
  // Sync bus and time base
  // =========================================================================

  // Only tokens outside halts and time loads come back as TOKEN words.
  int load_bytes_left = 0;

  always @(negedge clk_sync) begin
    if (sync_rx_queue.size() > 0) begin
      sync_rx_valid <= 1'b1;
      sync_rx_token <= sync_rx_queue[0];
      if (load_bytes_left > 0)
        load_bytes_left--;
      else if (sync_rx_queue[0] == 8'hF0)
        load_bytes_left = 4;
      else if (sync_rx_queue[0][7:4] != 4'h1)
        rx_tokens_sent.push_back(sync_rx_queue[0]);
      void'(sync_rx_queue.pop_front());
    end else begin
      sync_rx_valid <= 1'b0;
      sync_rx_token <= 8'(rng_sync.below(256));
    end
  end

  always @(posedge clk_sync)
    if (sync_reset_seen && sync_tx_valid === 1'b1)
      sync_token_seen(sync_tx_token);

  function automatic void sync_token_seen(logic [7:0] token);
    if (trace)
      $display("%0.3f ns: sync transmit %h", $realtime, token);
    if (tx_ordered) begin
      sync_tx.observe(token);
      return;
    end
    foreach (halt_tokens_expected[index])
      if (halt_tokens_expected[index] == token) begin
        halt_tokens_expected.delete(index);
        return;
      end
    tx_tokens_seen.push_back(token);
  endfunction

  // The count equals the loaded value in the clk_sync cycle after the last
  // byte is taken and then counts one per clk_sync cycle.
  task automatic load_time(logic [31:0] value);
    wait (sync_rx_queue.size() == 0);
    sync_rx_queue.push_back(8'hF0);
    for (int index = 0; index < 4; index++)
      sync_rx_queue.push_back(value[8*index +: 8]);
    wait (sync_rx_queue.size() == 0);
    @(posedge clk_sync);
    @(posedge clk_sync);
    time_origin_ns = $realtime;
    time_origin_value = value;
    time_loaded = 1'b1;
  endtask

  function automatic longint time_at(real at_ns);
    return longint'(time_origin_value) + longint'($floor((at_ns - time_origin_ns) / sync_period_ns));
  endfunction

  function automatic real time_reached_ns(logic [31:0] target);
    return time_origin_ns + real'(signed'(target - time_origin_value)) * sync_period_ns;
  endfunction

  // =========================================================================
  // Formatter ports and comparator inputs
  // =========================================================================

  always @(negedge clk_seq)
    seq_edges_in_reset = rst_seq_n ? 0 : seq_edges_in_reset + 1;

  always @(negedge clk_seq)
    for (int k = 0; k < 4; k++) begin
      formatter_port(k);
      if (model[k].response_at.exists(seq_edge)) begin
        fmt_cmp_data[k] <= model[k].response_at[seq_edge];
        model[k].response_at.delete(seq_edge);
      end else if (idle_match[k])
        fmt_cmp_data[k] <= (rng_response.word32() & ~model[k].match_mask) |
                           (model[k].match_value & model[k].match_mask);
      else
        fmt_cmp_data[k] <= rng_response.word32();
    end

  function automatic void formatter_port(int k);
    int          vn;
    logic [63:0] fmt_code;
    logic [31:0] expected;
    logic [31:0] care;
    logic [31:0] response;

    if (!xcheck_on)
      return;
    if (seq_in_reset)
      shown[k] = 1'b0;
    if ($isunknown(fmt_valid[k])) begin
      fail($sformatf("fmt%0d_valid is unknown at edge %0d", k, seq_edge));
      return;
    end
    if (fmt_valid[k] !== 1'b1) begin
      if (shown[k] && (fmt_pin_code[k] !== shown_pin_code[k] || fmt_tset[k] !== shown_tset[k]))
        fail($sformatf("fmt%0d_pin_code changed from %h to %h with fmt%0d_valid 0 at edge %0d",
                       k, shown_pin_code[k], fmt_pin_code[k], k, seq_edge));
      shown[k] = 1'b0;
      return;
    end
    shown[k] = 1'b1;
    shown_pin_code[k] = fmt_pin_code[k];
    shown_tset[k] = fmt_tset[k];
    if (seq_in_reset) begin
      shown[k] = 1'b0;
      if (seq_edges_in_reset > 2)
        fail($sformatf("fmt%0d_valid is 1 at edge %0d during rst_seq_n", k, seq_edge));
      return;
    end

    vn = model[k].present(seq_edge, fmt_pin_code[k], fmt_tset[k]);
    if (vn < 0)
      return;
    if (model[k].presented == 1)
      first_vector_ns[k] = $realtime;
    model[k].expected_codes(vn, model[k].pin_enable, fmt_code, expected, care);
    response = choose_response(k, vn, expected, care);
    void'(model[k].respond(vn, seq_edge, response));
    if (model[k].pending[$].match)
      note_match(k, vn, seq_edge);
  endfunction

  // A pass response drives the expected levels on compared bits and noise
  // elsewhere. Fails flip compared bits, and masked bits are flipped freely.
  function automatic logic [31:0] choose_response(int k, int unsigned vn, logic [31:0] expected, logic [31:0] care);
    logic [31:0] response;
    logic [31:0] compared;
    logic [31:0] free;
    bit          want_fail;
    bit          want_match;

    response = (rng_response.word32() & ~care) | (expected & care);
    compared = care & ~model[k].cmp_mask;
    if (rng_response.chance(300))
      response = response ^ (care & model[k].cmp_mask & rng_response.word32());

    want_fail = fail_per_mille[k] > 0 && rng_response.chance(fail_per_mille[k]);
    if (fail_once[k].exists(vn)) begin
      want_fail = 1'b1;
      fail_once[k].delete(vn);
    end
    if (vn >= fail_from[k] && vn < fail_to[k])
      want_fail = 1'b1;
    if (fail_period[k] > 0 && vn % fail_period[k] == 0)
      want_fail = 1'b1;
    if (want_fail && compared != 0) begin
      logic [31:0] left;
      left = compared;
      for (int flips = 0; flips < 3 && left != 0; flips++) begin
        int bit_index;
        bit_index = int'(rng_response.below(32));
        while (!left[bit_index])
          bit_index = (bit_index + 1) % 32;
        response[bit_index] = ~response[bit_index];
        left[bit_index] = 1'b0;
        if (!rng_response.chance(400))
          break;
      end
    end

    want_match = match_once[k].exists(vn);
    if (want_match) begin
      match_once[k].delete(vn);
      response = (response & ~model[k].match_mask) | (model[k].match_value & model[k].match_mask);
    end else if (is_match(response, model[k].match_enable, model[k].match_mask, model[k].match_value)) begin
      free = model[k].match_mask & ~compared;
      if (free != 0) begin
        for (int bit_index = 0; bit_index < 32; bit_index++)
          if (free[bit_index]) begin
            response[bit_index] = ~response[bit_index];
            break;
          end
      end
    end
    return response;
  endfunction

  // =========================================================================
  // Matches and halts
  // =========================================================================

  function automatic bit in_halt_window(int k, longint edge_index);
    foreach (halt_windows[index])
      if (halt_windows[index].domain == k && halt_windows[index].from_edge <= edge_index &&
          edge_index < halt_windows[index].until_edge)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void open_halt_window(int k, longint from_edge);
    halt_window_t window;
    window.domain = k;
    window.from_edge = from_edge;
    window.until_edge = 64'sh3FFF_FFFF_FFFF_FFFF;
    halt_windows.push_back(window);
  endfunction

  function automatic void close_halt_window(int k, longint until_edge);
    foreach (halt_windows[index])
      if (halt_windows[index].domain == k && halt_windows[index].until_edge == 64'sh3FFF_FFFF_FFFF_FFFF)
        halt_windows[index].until_edge = until_edge;
  endfunction

  // The response of a vector launched at edge L is at the port register at
  // L + round trip + 1, so the match register loads at E0 = L + round trip
  // + 2, the top captures it at E2 and the decision register loads at E4.
  function automatic void note_match(int k, int unsigned vn, longint edge_index);
    match_note_t    note;
    expected_halt_t halt;
    longint         e0;
    logic [3:0]     group;
    bit             recorded_only;

    e0 = edge_index + model[k].round_trip + PORT_TO_COMPARE;
    note.domain = k;
    note.vn = vn;
    note.capture_edge = e0 + 2;
    note.time_valid = time_loaded;
    note.capture_ns = $realtime + real'(model[k].round_trip + PORT_TO_COMPARE + 2) * seq_period_ns;
    match_notes.push_back(note);

    if (!halt_on_match[k])
      return;
    group = halt_group[k] | 4'(1 << k);
    recorded_only = 1'b0;
    for (int j = 0; j < 4; j++)
      if (group[j] && in_halt_window(j, e0 + 2))
        recorded_only = 1'b1;
    if (recorded_only || halt_group[k] == 0)
      return;

    for (int j = 0; j < 4; j++)
      if (halt_group[k][j])
        open_halt_window(j, e0 + 3);
    halt.mask = halt_group[k];
    halt.known = 1'b1;
    halt.e0 = e0;
    halt.e4 = e0 + MATCH_TO_DECISION;
    halt.time_valid = time_loaded;
    halt.time_low = 32'(time_at(note.capture_ns) - 2);
    halt.time_high = 32'(time_at(note.capture_ns) + 3);
    halt.time_checked = time_loaded;
    expected_halts.push_back(halt);
    if (sync_tx_on_halt)
      expect_halt_token(halt_group[k]);
  endfunction

  function automatic void expect_halt_token(logic [3:0] mask);
    if (tx_ordered)
      sync_tx.expect_token(halt_token(mask));
    else
      halt_tokens_expected.push_back(halt_token(mask));
  endfunction

  // Halts that the bench requests by command, token or time, whose last
  // edge is found from the ports.
  function automatic void expect_halt(logic [3:0] mask);
    expected_halt_t halt;
    halt.mask = mask;
    halt.known = 1'b0;
    halt.e0 = 0;
    halt.e4 = 0;
    halt.time_valid = time_loaded;
    halt.time_checked = 1'b0;
    expected_halts.push_back(halt);
  endfunction

  // Two requests that set halt conditions in one cycle make one decision.
  // The expected halt of that mask is taken, or else two expected halts
  // whose masks join to it, timed by the one whose last edge is known.
  function automatic expected_halt_t take_halt(logic [3:0] mask);
    expected_halt_t halt;
    foreach (expected_halts[index])
      if (expected_halts[index].mask == mask) begin
        halt = expected_halts[index];
        expected_halts.delete(index);
        return halt;
      end
    for (int first = 0; first < expected_halts.size(); first++)
      for (int second = first + 1; second < expected_halts.size(); second++)
        if ((expected_halts[first].mask | expected_halts[second].mask) == mask &&
            (expected_halts[first].mask & expected_halts[second].mask) == 4'h0) begin
          halt = expected_halts[first].known ? expected_halts[first] : expected_halts[second];
          halt.mask = mask;
          expected_halts.delete(second);
          expected_halts.delete(first);
          merged_halts++;
          if (halt.known)
            for (int k = 0; k < 4; k++)
              if (mask[k] && !in_halt_window(k, halt.e0 + 3))
                open_halt_window(k, halt.e0 + 3);
          return halt;
        end
    return expected_halts.pop_front();
  endfunction

  function automatic void halted_report(logic [3:0] mask, bit time_valid, logic [31:0] time_value);
    expected_halt_t halt;
    longint         low;
    longint         high;
    longint         domain_low;
    longint         domain_high;

    halted_words++;
    if (expected_halts.size() == 0) begin
      fail($sformatf("HALTED word for mask %b that no request explains", mask));
      return;
    end
    if (halts_may_merge)
      halt = take_halt(mask);
    else
      halt = expected_halts.pop_front();
    if (mask != halt.mask)
      fail($sformatf("HALTED word names domains %b, expected %b", mask, halt.mask));
    if (time_valid != halt.time_valid)
      fail($sformatf("HALTED word has time valid %0d, expected %0d", time_valid, halt.time_valid));
    if (halt.time_checked && time_valid &&
        (signed'(time_value - halt.time_low) < 0 || signed'(halt.time_high - time_value) < 0))
      fail($sformatf("HALTED word has time %h, expected %h to %h", time_value, halt.time_low, halt.time_high));

    if (halt.known) begin
      for (int k = 0; k < 4; k++)
        if (halt.mask[k]) begin
          if (model[k].have_last && model[k].pending.size() > 0) begin
            if (model[k].last_edge - halt.e0 > halt_latency_worst || !halt_latency_measured)
              halt_latency_worst = model[k].last_edge - halt.e0;
            halt_latency_measured = 1'b1;
          end
          model[k].halt_at(halt.e4);
        end
      return;
    end

    // common last edge of every halted domain
    low = 0;
    high = 64'sh3FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < 4; k++)
      if (halt.mask[k]) begin
        model[k].last_edge_window(domain_low, domain_high);
        if (domain_low > low)
          low = domain_low;
        if (domain_high < high)
          high = domain_high;
      end
    if (low > high) begin
      fail($sformatf("domains %b did not stop on a common edge: latest last vector at edge %0d, earliest bound %0d",
                     halt.mask, low, high));
      high = low;
    end
    for (int k = 0; k < 4; k++)
      if (halt.mask[k]) begin
        model[k].set_halt(low, high);
        if (!in_halt_window(k, low))
          open_halt_window(k, low - 1);
      end
  endfunction

  // =========================================================================
  // Unknown values and reset behaviour at the ports
  // =========================================================================

  int host_edges_in_seq_reset;
  int host_edges_in_host_reset;
  int sync_edges_in_reset;

  always @(negedge clk_host) begin
    host_edges_in_seq_reset = rst_seq_n ? 0 : host_edges_in_seq_reset + 1;
    host_edges_in_host_reset = rst_host_n ? 0 : host_edges_in_host_reset + 1;
    if (xcheck_on) begin
      if ($isunknown(host_rx_ready) || $isunknown(host_tx_valid))
        fail($sformatf("host_rx_ready %b or host_tx_valid %b unknown", host_rx_ready, host_tx_valid));
      if (host_tx_valid === 1'b1 && $isunknown(host_tx_data))
        fail($sformatf("host_tx_data %h unknown while valid", host_tx_data));
      if ((host_edges_in_seq_reset > 3 || host_edges_in_host_reset > 3) &&
          (host_rx_ready !== 1'b0 || host_tx_valid !== 1'b0))
        fail($sformatf("host_rx_ready %b host_tx_valid %b during reset (rst_seq_n %b rst_host_n %b)",
                       host_rx_ready, host_tx_valid, rst_seq_n, rst_host_n));
    end
  end

  always @(negedge clk_sync) begin
    sync_edges_in_reset = (rst_seq_n && rst_sync_n) ? 0 : sync_edges_in_reset + 1;
    if (xcheck_on) begin
      if ($isunknown(sync_tx_valid))
        fail("sync_tx_valid unknown");
      if (sync_tx_valid === 1'b1 && $isunknown(sync_tx_token))
        fail("sync_tx_token unknown while valid");
      if (sync_edges_in_reset > 3 && sync_tx_valid !== 1'b0)
        fail($sformatf("sync_tx_valid %b during reset (rst_seq_n %b rst_sync_n %b)",
                       sync_tx_valid, rst_seq_n, rst_sync_n));
    end
  end

  // =========================================================================
  // Waits
  // =========================================================================

  task automatic finish_run();
    if (fail_v_pending)
      fail("FAIL_V without FAIL_B at the end of the run");
    if (error_total == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", error_total, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic timeout(string what);
    fail($sformatf("timeout waiting for %s", what));
    finish_run();
  endtask

  task automatic wait_seq(int cycles);
    repeat (cycles) @(negedge clk_seq);
  endtask

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime)
      #(at_ns - $realtime);
  endtask

  task automatic wait_host_idle(int limit = 20000);
    int cycles;
    cycles = 0;
    while (rx_queue.size() > 0) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("the host queue to drain (%0d words left)", rx_queue.size()));
    end
  endtask

  task automatic wait_vector(int k, int unsigned vn, int limit = 20000);
    int cycles;
    cycles = 0;
    while (model[k].next_vn < vn || model[k].halted) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("vector %0d of domain %0d (at %0d)", vn, k, model[k].next_vn));
    end
  endtask

  task automatic wait_halted(int unsigned count, int limit = 5000);
    int cycles;
    cycles = 0;
    while (halted_words < count) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("HALTED word %0d", count));
    end
  endtask

  task automatic wait_finished(logic [3:0] mask, int limit = 40000);
    int cycles;
    bit all_done;
    cycles = 0;
    do begin
      @(negedge clk_seq);
      all_done = 1'b1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && !model[k].finished())
          all_done = 1'b0;
      if (++cycles > limit) begin
        for (int k = 0; k < 4; k++)
          if (mask[k])
            $display("domain %0d at vector %0d of %0d, halted %0d", k, model[k].next_vn,
                     model[k].stream.size(), model[k].halted);
        timeout($sformatf("domains %b to play their programs", mask));
      end
    end while (!all_done);
  endtask

  task automatic wait_done(logic [3:0] mask, int unsigned count, int limit = 4000);
    int cycles;
    bit all_done;
    cycles = 0;
    do begin
      @(negedge clk_seq);
      all_done = 1'b1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && done_words[k] < count)
          all_done = 1'b0;
      if (++cycles > limit)
        timeout($sformatf("DONE words of domains %b", mask));
    end while (!all_done);
  endtask

  // =========================================================================
  // Host packets
  // =========================================================================

  task automatic set_register(int k, logic [7:0] address, logic [39:0] value);
    send(dcfg_word(k, address, value));
    model[k].configure(address, value);
  endtask

  task automatic set_top(logic [7:0] address, logic [39:0] value);
    send(tcfg_word(address, value));
    if (address < 8'h04)
      start_pc[address] = value[7:0];
    else if (address < 8'h08)
      halt_group[address - 4] = value[3:0];
    else if (address == TOP_HALT_ON_MATCH)
      halt_on_match = value[3:0];
    else if (address == TOP_SYNC_TX_ON_HALT)
      sync_tx_on_halt = value[0];
  endtask

  task automatic send_command(logic [3:0] mask, logic [3:0] code);
    send(cmd_word(mask, code));
    if (code == CMD_HALT && command_sends_token(sync_tx_on_halt, mask))
      expect_halt_token(mask);
  endtask

  task automatic send_token(logic [7:0] token);
    send(token_word(token));
    if (tx_ordered)
      sync_tx.expect_token(token);
    else
      tx_tokens_sent.push_back(token);
  endtask

  task automatic write_code(int table_select, int base, logic [63:0] code[$]);
    foreach (code[index]) begin
      send(twrite_header(table_select, base + index));
      send(code[index]);
      program_model.write(table_select, base + index, code[index]);
    end
  endtask

  // Queues one VLOAD and follows the drop rules in the host's view of the
  // bank, for a domain that is not halted.
  function automatic void queue_vload(int k, int bank, int start, int count, int generation);
    rx_queue.push_back(vload_header(k, bank, start, count));
    for (int index = 0; index < count; index++) begin
      int address;
      address = (start + index) & 255;
      rx_queue.push_back(model[k].content(bank, generation, address));
      if (bank_state[k][bank] == BANK_FULL || address != bank_fill[k][bank])
        expected_dropped[k]++;
      else begin
        bank_fill[k][bank]++;
        bank_generation[k][bank] = generation;
        bank_state[k][bank] = (bank_fill[k][bank] == 256) ? BANK_FULL : BANK_FILLING;
      end
    end
  endfunction

  task automatic configure_domain(int k, int round_trip, int style);
    model[k].content_style = style;
    set_register(k, REG_ROUND_TRIP, 40'(round_trip));
  endtask

  // RUN with the program model's stream. Segments before seamless_upto
  // follow each other without a gap, and later boundaries may underrun.
  // Without send_run the RUN has already been sent.
  task automatic run_domains(logic [3:0] mask, int seamless_upto = 0, int max_segments = 64,
                             bit send_run = 1'b1);
    segment_t segments[$];
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        program_model.run(int'(start_pc[k]), bank_generation[k][0] < 0 ? 0 : bank_generation[k][0],
                          bank_generation[k][1] < 0 ? 0 : bank_generation[k][1], max_segments);
        segments = program_model.segments;
        for (int index = 1; index < segments.size() && index < seamless_upto; index++)
          segments[index].seamless = 1'b1;
        model[k].load_segments(segments);
        model[k].start_run();
        if (program_model.reached_stop)
          expected_done[k]++;
      end
    if (send_run)
      send_command(mask, CMD_RUN);
  endtask

  // Resume of halted domains: every domain with something left to play
  // must restart at its halt point, all on one edge.
  task automatic resume_domains(logic [3:0] mask, bit wait_restart = 1'b1);
    int unsigned resumed_before;
    int          cycles;
    bit          all_restarted;
    longint      common_edge;
    int          first_domain;

    resumed_before = resumed_masks.size();
    for (int k = 0; k < 4; k++)
      if (mask[k])
        model[k].expect_resume();
    send_command(mask, CMD_RESUME);
    if (!wait_restart)
      return;

    cycles = 0;
    do begin
      @(negedge clk_seq);
      all_restarted = 1'b1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && !model[k].restarted && model[k].hp_low < model[k].stream.size())
          all_restarted = 1'b0;
      if (++cycles > 3000)
        timeout($sformatf("domains %b to restart after RESUME", mask));
    end while (!all_restarted);

    first_domain = -1;
    for (int k = 0; k < 4; k++)
      if (mask[k] && model[k].restarted) begin
        close_halt_window(k, model[k].restart_edge);
        if (first_domain < 0) begin
          first_domain = k;
          common_edge = model[k].restart_edge;
        end else if (model[k].restart_edge != common_edge)
          fail($sformatf("resumed domains restart on different edges: domain %0d at %0d, domain %0d at %0d",
                         first_domain, common_edge, k, model[k].restart_edge));
      end

    cycles = 0;
    while (resumed_masks.size() <= resumed_before) begin
      @(negedge clk_seq);
      if (++cycles > 2000)
        timeout($sformatf("RESUMED word for domains %b", mask));
    end
    if (resumed_masks[resumed_before] != mask)
      fail($sformatf("RESUMED word names domains %b, expected %b", resumed_masks[resumed_before], mask));
  endtask

  // =========================================================================
  // Status and final checks
  // =========================================================================

  task automatic read_status(logic [3:0] mask);
    int unsigned status_before[4];
    int unsigned bank_before[4];
    int          cycles;
    bit          complete;
    for (int k = 0; k < 4; k++) begin
      status_before[k] = status_words[k];
      bank_before[k] = bank_words[k];
    end
    send_command(mask, CMD_STATUS);
    cycles = 0;
    do begin
      @(negedge clk_seq);
      complete = 1'b1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && (status_words[k] < status_before[k] + 5 || bank_words[k] < bank_before[k] + 2))
          complete = 1'b0;
      if (++cycles > 4000)
        timeout($sformatf("STATUS words of domains %b", mask));
    end while (!complete);
    for (int k = 0; k < 4; k++)
      if (mask[k] && status_words[k] != status_before[k] + 5)
        fail($sformatf("domain %0d sent %0d STATUS words, expected 5", k, status_words[k] - status_before[k]));
  endtask

  function automatic void check_counter(int k, int number, longint expected, string name);
    if (longint'(status_value[k][number]) != expected)
      fail($sformatf("domain %0d %s counter is %0d, expected %0d", k, name, status_value[k][number], expected));
  endfunction

  function automatic void check_banks(int k);
    for (int b = 0; b < 2; b++)
      if (bank_report_state[k][b] != bank_state[k][b] || bank_report_fill[k][b] != bank_fill[k][b])
        fail($sformatf("domain %0d bank %0d reported state %0d fill %0d, expected state %0d fill %0d",
                       k, b, bank_report_state[k][b], bank_report_fill[k][b], bank_state[k][b], bank_fill[k][b]));
  endfunction

  function automatic void check_matches(int k);
    int unsigned count;
    match_note_t note;
    bit          recorded_only;
    logic [3:0]  group;
    longint      estimate;

    // A match in every cycle keeps the MATCH queue full, and the words
    // that find it full are not sent.
    count = model[k].committed_matches.size();
    if (match_words_full[k]) begin
      if (model[k].match_words.size() > count)
        fail($sformatf("domain %0d sent %0d MATCH words, %0d responses matched", k,
                       model[k].match_words.size(), count));
      return;
    end
    if (model[k].match_words.size() != count)
      fail($sformatf("domain %0d sent %0d MATCH words, %0d responses matched", k,
                     model[k].match_words.size(), count));
    for (int index = 0; index < count && index < model[k].match_words.size(); index++) begin
      note.domain = -1;
      foreach (match_notes[position])
        if (match_notes[position].domain == k && match_notes[position].vn == model[k].committed_matches[index].vn &&
            match_notes[position].capture_edge == model[k].committed_matches[index].capture_edge)
          note = match_notes[position];
      recorded_only = 1'b0;
      if (halt_on_match[k]) begin
        group = halt_group[k] | 4'(1 << k);
        for (int j = 0; j < 4; j++)
          if (group[j] && in_halt_window(j, model[k].committed_matches[index].capture_edge))
            recorded_only = 1'b1;
      end
      if (model[k].match_words[index].recorded_only != recorded_only)
        fail($sformatf("domain %0d MATCH word for vector %0d has recorded only %0d, expected %0d", k,
                       model[k].committed_matches[index].vn, model[k].match_words[index].recorded_only,
                       recorded_only));
      if (note.domain >= 0 && model[k].match_words[index].time_valid != note.time_valid)
        fail($sformatf("domain %0d MATCH word for vector %0d has time valid %0d, expected %0d", k,
                       model[k].committed_matches[index].vn, model[k].match_words[index].time_valid,
                       note.time_valid));
      if (note.domain >= 0 && note.time_valid && model[k].match_words[index].time_valid) begin
        estimate = time_at(note.capture_ns);
        if (signed'(model[k].match_words[index].time_value - 32'(estimate - 2)) < 0 ||
            signed'(32'(estimate + 3) - model[k].match_words[index].time_value) < 0)
          fail($sformatf("domain %0d MATCH word for vector %0d has time %h, expected about %h", k,
                         model[k].committed_matches[index].vn, model[k].match_words[index].time_value,
                         32'(estimate)));
      end
    end
  endfunction

  // Every check that holds at the quiet end of a run.
  task automatic wait_quiet(int quiet_cycles);
    longint last_count;
    int     quiet;
    quiet = 0;
    last_count = egress_words;
    while (quiet < quiet_cycles) begin
      @(negedge clk_seq);
      if (egress_words != last_count) begin
        quiet = 0;
        last_count = egress_words;
      end else
        quiet++;
    end
  endtask

  // With allow_lost, records may be lost to a full fail FIFO: each failing
  // vector then either arrives, in order, or adds one to the lost counter.
  task automatic final_checks(logic [3:0] mask, bit allow_lost = 1'b0);
    int unsigned received;
    int unsigned lost;
    int unsigned sent;

    wait_seq(100);
    wait_quiet(200);
    for (int k = 0; k < 4; k++)
      model[k].commit_all();
    read_status(mask);
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        received = model[k].check_fail_records(allow_lost);
        lost = status_value[k][CNT_LOST];
        sent = status_value[k][CNT_FAILS];
        if (allow_lost) begin
          if (received + lost != model[k].committed_fails.size())
            fail($sformatf("domain %0d: %0d vectors failed, %0d records arrived and %0d were counted lost; missing vectors%s",
                           k, model[k].committed_fails.size(), received, lost, model[k].missing_records(12)));
          if (!fail_counter_range[k] && sent != received)
            fail($sformatf("domain %0d fail record counter is %0d, %0d records arrived", k, sent, received));
          if (fail_counter_range[k] && (sent < received || sent > received + lost))
            fail($sformatf("domain %0d fail record counter is %0d, with %0d records arrived and %0d lost",
                           k, sent, received, lost));
        end
        check_matches(k);
        if (dropped_uncertain[k]) begin
          if (status_value[k][CNT_DROPPED] != expected_dropped[k] && status_value[k][CNT_DROPPED] != expected_dropped[k] + 1)
            fail($sformatf("domain %0d dropped counter is %0d, expected %0d or %0d", k,
                           status_value[k][CNT_DROPPED], expected_dropped[k], expected_dropped[k] + 1));
        end else
          check_counter(k, CNT_DROPPED, expected_dropped[k], "dropped");
        check_counter(k, CNT_UNDERRUNS, model[k].underruns, "underrun");
        if (!allow_lost) begin
          check_counter(k, CNT_FAILS, model[k].received_fails.size(), "fail record");
          check_counter(k, CNT_LOST, expected_lost[k], "lost record");
        end
        check_counter(k, CNT_MATCHES, model[k].committed_matches.size(), "match");
        check_banks(k);
        if (done_words[k] != expected_done[k])
          fail($sformatf("domain %0d sent %0d DONE words, its programs reached STOP %0d times",
                         k, done_words[k], expected_done[k]));
        for (int b = 0; b < 2; b++)
          if (releases_handled[k][b] != model[k].releases_played[b])
            fail($sformatf("domain %0d bank %0d was released by %0d segments and reported FREE after %0d of them",
                           k, b, model[k].releases_played[b], releases_handled[k][b]));
      end
    if (expected_halts.size() != 0)
      fail($sformatf("%0d expected halts were never reported", expected_halts.size()));
    if (halt_tokens_expected.size() != 0)
      fail($sformatf("halt token %h was not sent on the sync bus", halt_tokens_expected[0]));
    check_token_order("sync transmit", tx_tokens_sent, tx_tokens_seen, tx_token_must_from);
    check_token_order("sync receive", rx_tokens_sent, token_words, rx_token_must_from);
  endtask

  // Tokens seen must be tokens sent, in order, each at most once. Tokens
  // sent from index must_from on must all arrive.
  function automatic void check_token_order(string name, logic [7:0] sent[$], logic [7:0] seen[$], int must_from);
    int position;
    int missing;
    position = 0;
    missing = 0;
    foreach (seen[index]) begin
      while (position < sent.size() && sent[position] != seen[index]) begin
        if (position >= must_from)
          missing++;
        position++;
      end
      if (position >= sent.size()) begin
        fail($sformatf("%s token %h (%0d of %0d seen) was not sent, or is out of order or repeated",
                       name, seen[index], index + 1, seen.size()));
        return;
      end
      position++;
    end
    for (; position < sent.size(); position++)
      if (position >= must_from)
        missing++;
    if (missing > 0) begin
      string text;
      text = "";
      foreach (sent[index])
        if (index >= must_from)
          text = {text, $sformatf(" %h", sent[index])};
      text = {text, " seen"};
      foreach (seen[index])
        text = {text, $sformatf(" %h", seen[index])};
      fail($sformatf("%0d %s tokens sent after the reset were lost; sent%s", missing, name, text));
    end
  endfunction

  // Guards the bench itself: the vector counts of the segments that the
  // program model expects, against the counts the program was written for.
  function automatic void check_program(int k, string lengths);
    string text;
    int    length;
    text = "";
    foreach (model[k].segments[index]) begin
      length = (((model[k].segments[index].last - model[k].segments[index].start) & 255) + 1) *
               model[k].segments[index].passes;
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", length)};
    end
    if (text != lengths)
      fail($sformatf("bench: domain %0d program expands to segments of %s vectors, written for %s", k, text, lengths));
  endfunction

  // The START of a WAIT_TIME follows the time crossing into clk_seq, so the
  // first gated vector comes after the target and within a few cycles.
  function automatic void check_start_time(int k, real target_ns);
    real latest;
    latest = target_ns + 2.0 * sync_period_ns + 40.0 * seq_period_ns;
    if (first_vector_ns[k] < target_ns || first_vector_ns[k] > latest)
      fail($sformatf("domain %0d started at %0.1f ns, expected between %0.1f and %0.1f ns when its time is reached",
                     k, first_vector_ns[k], target_ns, latest));
  endfunction

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic power_on_reset();
    int cycles;
    #(60.0 + rng_test.below(40));
    rst_host_n = 1'b1;
    #(7.3 + rng_test.below(20));
    rst_sync_n = 1'b1;
    #(11.1 + rng_test.below(20));
    rst_seq_n = 1'b1;
    seq_in_reset = 1'b0;
    host_in_reset = 1'b0;
    wait_seq(4);
    xcheck_on = 1'b1;

    cycles = 0;
    while (host_rx_ready !== 1'b1) begin
      @(negedge clk_host);
      if (++cycles > 200)
        timeout("host_rx_ready after reset");
    end
    cycles = 0;
    while (!all_banks_reported()) begin
      @(negedge clk_seq);
      if (++cycles > 1000)
        timeout("BANK words after reset");
    end
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 2; b++)
        if (bank_report_state[k][b] != BANK_FREE || bank_report_fill[k][b] != 0)
          fail($sformatf("after reset domain %0d bank %0d reported state %0d fill %0d", k, b,
                         bank_report_state[k][b], bank_report_fill[k][b]));
  endtask

  function automatic bit all_banks_reported();
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 2; b++)
        if (bank_report_state[k][b] < 0)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void forget_bank_reports();
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 2; b++) begin
        bank_report_state[k][b] = -1;
        bank_report_fill[k][b] = -1;
      end
  endfunction

  // =========================================================================
  // Common set-up
  // =========================================================================

  task automatic preload(logic [3:0] mask, int generation = 0);
    for (int k = 0; k < 4; k++)
      if (mask[k])
        for (int b = 0; b < 2; b++)
          queue_vload(k, b, 0, 256, generation);
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  task automatic test_workload();
    logic [63:0] code[$];
    longint      bank_cycles;
    longint      worst_bank_cycles;

    for (int k = 0; k < 4; k++) begin
      configure_domain(k, 4, STYLE_MIXED);
      fail_per_mille[k] = 20;
      for (int b = 0; b < 2; b++)
        generation_limit[k][b] = 1;
    end
    set_register(0, REG_MATCH_MASK, 40'hFFFF_FFFF);
    set_register(0, REG_MATCH_VALUE, 40'h5A5A_A5A5);
    set_register(0, REG_MATCH_ENABLE, 40'h1);
    set_top(TOP_HALT_ON_MATCH, 40'h1);
    set_top(TOP_HALT_GROUP + 0, 40'hF);
    refill_enable = 1'b1;

    // Both banks are full before RUN. A PLAY is appended as soon as its
    // bank is FULL and a slot is free, so each bank is played as three
    // segments: the next PLAY of a bank then waits for the slot of the
    // segment that released it, and never takes the old content.
    preload(4'hF);
    for (int k = 0; k < 4; k++) begin
      code.delete();
      for (int pass = 0; pass < 2; pass++)
        for (int b = 0; b < 2; b++) begin
          code.push_back(ins_play(0, 0, b, 0, 85, 1, 0));
          code.push_back(ins_play(0, 0, b, 86, 170, 1, 0));
          code.push_back(ins_play(0, 1, b, 171, 255, 1, 0));
        end
      code.push_back(ins_stop());
      write_code(0, 16 * k, code);
      set_top(TOP_START_PC + k, 40'(16 * k));
    end
    wait_host_idle();

    // halt of all four on a match of domain 0 inside bank 0
    match_once[0][100] = 1'b1;
    run_domains(4'hF, 6);
    wait_halted(1);
    if (!halt_latency_measured)
      fail("halt latency was not measured");
    $display("FIGURE halt_latency_cycles %0d", halt_latency_worst);
    wait_seq(30);
    resume_domains(4'hF);

    wait_finished(4'hF, 40000);
    wait_done(4'hF, 1);

    // bank 1 of the preloaded pair, segments 3 to 5
    worst_bank_cycles = 0;
    for (int k = 0; k < 4; k++) begin
      bank_cycles = model[k].segment_last_edge[5] - model[k].segment_first_edge[3] + 1;
      for (int segment = 3; segment <= 5; segment++)
        if (model[k].segment_interrupted[segment])
          fail($sformatf("domain %0d: bank 1 was interrupted, so it gives no bank time", k));
      if (bank_cycles > worst_bank_cycles)
        worst_bank_cycles = bank_cycles;
    end
    $display("FIGURE play_cycles_per_bank %0d", worst_bank_cycles);
    for (int k = 0; k < 4; k++)
      if (model[k].underruns == 0)
        fail($sformatf("domain %0d never waited for a refilled bank, so the load was not sustained", k));

    $display("FIGURE refill_stall_cycles %0d", stall_cycles);
    final_checks(4'hF);
  endtask

  // =========================================================================
  // Test: halts during fills, writes, fail reads and matches
  // =========================================================================

  task automatic test_halt_traffic();
    logic [63:0] code[$];
    int          halts;
    int          fill;
    longint      words_before;
    logic [15:0] enables[4];
    int unsigned landed_rounds;

    for (int k = 0; k < 4; k++)
      configure_domain(k, 3 + k, STYLE_MIXED);
    set_register(3, REG_MATCH_MASK, 40'hFFFF_0000);
    set_register(3, REG_MATCH_VALUE, 40'hC3C3_0000);
    set_register(3, REG_MATCH_ENABLE, 40'h1);
    set_top(TOP_HALT_ON_MATCH, 40'h8);
    set_top(TOP_HALT_GROUP + 3, 40'h8);
    set_top(TOP_SYNC_TX_ON_HALT, 40'h1);
    for (int k = 0; k < 4; k++) begin
      queue_vload(k, 0, 0, 256, 0);
      code.delete();
      if (k == 0) begin
        code.push_back(ins_play(0, 0, 0, 0, 255, 6, 0));
        code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
      end else
        code.push_back(ins_play(0, 0, 0, 0, 255, 16, 0));
      code.push_back(ins_stop());
      write_code(0, 32 * k, code);
      set_top(TOP_START_PC + k, 40'(32 * k));
    end
    wait_host_idle();
    run_domains(4'hF);
    halts = 0;

    // halt token while domain 0's second bank is being filled
    wait_vector(0, 50);
    words_before = rx_words_sent;
    rx_queue.push_back(vload_header(0, 1, 0, 128));
    for (int address = 0; address < 128; address++)
      rx_queue.push_back(model[0].content(1, 0, address));
    rx_queue.push_back(vload_header(0, 1, 128, 128));
    for (int address = 128; address < 256; address++)
      rx_queue.push_back(model[0].content(1, 0, address));
    wait (rx_words_sent >= words_before + 70);
    sync_rx_queue.push_back(8'h11);
    expect_halt(4'h1);
    wait_halted(++halts);
    wait_host_idle();
    wait_seq(20);
    forget_bank_reports();
    resume_domains(4'h1);
    wait_seq(100);
    fill = bank_report_fill[0][1];
    if (fill <= 0 || fill >= 256)
      fail($sformatf("domain 0 bank 1 fill pointer %0d after the halt; the halt did not land inside the fill", fill));
    else begin
      expected_dropped[0] += 256 - fill;
      bank_state[0][1] = BANK_FILLING;
      bank_fill[0][1] = fill;
      bank_generation[0][1] = 0;
      queue_vload(0, 1, fill, 256 - fill, 0);
    end

    // configuration write next to a halt command, in four orders
    enables[0] = 16'h00FF;
    enables[1] = 16'hFFFF;
    enables[2] = 16'hF0F0;
    enables[3] = 16'hFFFF;
    landed_rounds = 0;
    for (int round = 0; round < 4; round++) begin
      wait_host_idle();
      wait_vector(1, model[1].next_vn + 40);
      model[1].pin_enable_next = enables[round];
      model[1].pin_enable_pending = 1'b1;
      model[1].pin_enable_landed = 1'b0;
      expect_halt(4'h2);
      case (round)
        0: begin
          send(dcfg_word(1, REG_PIN_ENABLE, 40'(enables[round])));
          send_command(4'h2, CMD_HALT);
        end
        1: begin
          send_command(4'h2, CMD_HALT);
          send(dcfg_word(1, REG_PIN_ENABLE, 40'(enables[round])));
        end
        2: begin
          send_command(4'h2, CMD_HALT);
          send(64'h0);
          send(dcfg_word(1, REG_PIN_ENABLE, 40'(enables[round])));
        end
        default: begin
          send(dcfg_word(1, REG_PIN_ENABLE, 40'(enables[round])));
          send(64'h0);
          send_command(4'h2, CMD_HALT);
        end
      endcase
      wait_halted(++halts);
      wait_seq(15);
      resume_domains(4'h2);
      wait_vector(1, model[1].next_vn + 60);
      if (model[1].pin_enable_landed)
        landed_rounds++;
      else begin
        model[1].pin_enable_pending = 1'b0;
        expected_dropped[1]++;
      end
      if (!model[1].pin_enable_landed && (round == 0 || round == 3))
        fail($sformatf("PIN_ENABLE written before HALT in round %0d never took effect", round));
    end
    $display("configuration writes next to a halt: %0d of 4 took effect", landed_rounds);

    // consecutive matches in domain 3: one halt, the rest recorded only
    begin
      int unsigned first;
      first = model[3].next_vn + 40;
      for (int offset = 0; offset < 6; offset++)
        match_once[3][first + offset] = 1'b1;
      wait_halted(++halts);
      wait_seq(20);
      resume_domains(4'h8);
      wait_vector(3, first + 200);
      if (halted_words != halts)
        fail("a recorded-only match halted domain 3 again after resume");
    end

    // Halt commands while domain 2 reads back fail records. A run of 12
    // fails, shorter than the smallest fail FIFO, is followed by one fail in
    // every 14 vectors, which keeps the two-beat read busy without filling
    // the FIFO. Each halt then meets the read at another phase.
    fail_from[2] = model[2].next_vn + 30;
    fail_to[2] = fail_from[2] + 12;
    wait_vector(2, fail_from[2] + 7);
    fail_period[2] = 14;
    for (int round = 0; round < 14; round++) begin
      send_command(4'h4, CMD_HALT);
      expect_halt(4'h4);
      wait_halted(++halts);
      wait_seq(10 + round);
      resume_domains(4'h4);
      wait_vector(2, model[2].next_vn + 31 + 2 * round);
    end
    fail_period[2] = 0;
    wait_vector(2, model[2].next_vn + 200);

    wait_finished(4'hF);
    wait_done(4'hF, 1);
    final_checks(4'hF);
  endtask

  // =========================================================================
  // Test: rst_host_n alone
  // =========================================================================

  task automatic test_reset_host();
    logic [63:0] code[$];
    longint      words_before;
    int          fill;
    int          cycles;

    configure_domain(0, 4, STYLE_COMPARE);
    configure_domain(1, 2, STYLE_MIXED);
    fail_per_mille[0] = 40;
    fail_per_mille[1] = 40;
    queue_vload(0, 0, 0, 256, 0);
    queue_vload(1, 0, 0, 256, 0);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 6, 0));
    code.push_back(ins_stop());
    write_code(0, 0, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 4, 0));
    code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8, code);
    set_top(TOP_START_PC + 1, 40'd8);
    wait_host_idle();
    run_domains(4'h3);

    // records pile up behind a stopped link
    wait_vector(0, 150);
    tx_ready_low = 1'b1;
    wait_seq(500);

    // reset in the middle of a fill packet
    words_before = rx_words_sent;
    queue_vload(1, 1, 0, 256, 0);
    wait (rx_words_sent >= words_before + 100);
    #(rng_test.below(9) + 0.37);
    rst_host_n = 1'b0;
    host_in_reset = 1'b1;
    rx_queue.delete();
    bank_state[1][1] = BANK_FILLING;
    forget_bank_reports();
    #(150.0 + rng_test.below(50));
    rst_host_n = 1'b1;
    host_in_reset = 1'b0;

    // first cycle after the reset: a new packet and a ready host
    tx_ready_low = 1'b0;
    send_token(8'h6E);

    cycles = 0;
    while (!all_banks_reported()) begin
      @(negedge clk_seq);
      if (++cycles > 2000)
        timeout("BANK words after rst_host_n");
    end
    fill = bank_report_fill[1][1];
    if (fill <= 0 || fill >= 256)
      fail($sformatf("domain 1 bank 1 fill pointer %0d after the reset, expected inside the packet", fill));
    else begin
      bank_fill[1][1] = fill;
      for (int k = 0; k < 4; k++)
        check_banks(k);
      expected_dropped[1] = 1;
      queue_vload(1, 1, fill, 256 - fill, 0);
    end

    // A record is delivered or counted lost by its own domain. A record
    // flushed from the egress FIFO was counted as sent when it was written,
    // and is counted as lost too.
    wait_finished(4'h3);
    wait_done(4'h3, 1);
    fail_counter_range[0] = 1'b1;
    fail_counter_range[1] = 1'b1;
    final_checks(4'h3, 1'b1);
    if (model[0].committed_fails.size() == model[0].received_fails.size())
      fail("no fail record was queued when rst_host_n came, so the test proves nothing");
    for (int k = 0; k < 2; k++)
      if (status_value[k][CNT_FAILS] == model[k].received_fails.size())
        fail($sformatf("no fail record of domain %0d was flushed from the egress FIFO by rst_host_n, %s", k,
                       "so the test proves nothing"));
  endtask

  // =========================================================================
  // Armed halt among TCFG packets
  // =========================================================================

  // HALT_TIME and HALT_ARM go back to back, then TCFG packets to other
  // registers run at the full link rate from 20 clk_sync cycles before the
  // armed time to 80 after it. A packet holds the halt back only in its own
  // decode cycle, so the HALTED word must still carry the armed time.
  task automatic arm_halt_in_stream(logic [3:0] mask, logic [31:0] target);
    real stream_ns;

    set_top(TOP_HALT_TIME, 40'(target));
    set_top(TOP_HALT_ARM, 40'h10 | 40'(mask));
    wait_host_idle();
    expect_halt(mask);
    expected_halts[$].time_checked = 1'b1;
    expected_halts[$].time_low = target;
    expected_halts[$].time_high = target + 3;

    stream_ns = time_reached_ns(target) - 20.0 * sync_period_ns;
    if ($realtime > stream_ns)
      fail($sformatf("bench: armed time %h is reached before its TCFG stream can start", target));
    wait_until(stream_ns);
    for (int index = 0; index < 100; index++) begin
      set_top(TOP_START_PC + 3, 40'(start_pc[3]));
      set_top(TOP_HALT_GROUP + 3, 40'(halt_group[3]));
    end
  endtask

  // =========================================================================
  // Test: rst_sync_n alone
  // =========================================================================

  task automatic test_reset_sync();
    logic [63:0] code[$];
    logic [31:0] target;
    real         start_ns;
    int          rx_must_from;
    int          tx_must_from;
    int          halts;

    target = 32'h0000_0014;
    for (int k = 0; k < 3; k++)
      configure_domain(k, 3, STYLE_MIXED);
    for (int k = 0; k < 3; k++)
      queue_vload(k, 0, 0, 256, 0);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 10, 0));
    code.push_back(ins_stop());
    write_code(0, 0, code);
    code.delete();
    code.push_back(ins_play(1, 0, 0, 0, 63, 1, 0));
    code.push_back(ins_wait_time(target));
    code.push_back(ins_play(0, 0, 0, 64, 127, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 10, 0));
    code.push_back(ins_stop());
    write_code(0, 16, code);
    set_top(TOP_START_PC + 1, 40'd8);
    set_top(TOP_START_PC + 2, 40'd16);
    set_top(TOP_HALT_TIME, 40'(target));
    set_top(TOP_HALT_ARM, 40'h14);
    wait_host_idle();
    run_domains(4'h7);
    halts = 0;

    // 276 clk_sync cycles before the target
    wait_vector(0, 40);
    load_time(32'hFFFF_FF00);
    if (model[1].next_vn != 0 || halted_words != 0)
      fail("an aligned action fired before any time was loaded");

    // token traffic both ways across the reset
    for (int index = 0; index < 12; index++)
      send_token(8'h20 + 8'(index));
    for (int index = 0; index < 20; index++)
      sync_rx_queue.push_back(8'h40 + 8'(index));
    repeat (30) @(posedge clk_sync);
    #(rng_test.below(15) + 0.21);
    rst_sync_n = 1'b0;
    time_loaded = 1'b0;
    sync_rx_queue.delete();
    #(5 * sync_period_ns);
    rst_sync_n = 1'b1;

    // first cycle after the reset
    sync_rx_queue.push_back(8'h3C);
    rx_must_from = rx_tokens_sent.size() + 11;
    for (int index = 0; index < 30; index++)
      sync_rx_queue.push_back(8'h60 + 8'(index));
    rx_token_must_from = rx_must_from;
    wait_seq(60);
    tx_must_from = tx_tokens_sent.size();
    tx_token_must_from = tx_must_from;
    for (int index = 0; index < 6; index++)
      send_token(8'h80 + 8'(index));

    // a counter restarted from reset would pass the target well within this
    repeat (150) @(posedge clk_sync);
    if (model[1].next_vn != 0)
      fail($sformatf("domain 1 started on WAIT_TIME %h while the time was invalid after rst_sync_n", target));
    if (halted_words != 0)
      fail("the armed halt time fired while the time was invalid after rst_sync_n");

    // the aligned actions follow a new time value
    load_time(32'hFFFF_FFE0);
    expect_halt(4'h4);
    expected_halts[$].time_checked = 1'b1;
    expected_halts[$].time_low = target;
    expected_halts[$].time_high = target + 3;
    start_ns = time_reached_ns(target);
    wait_halted(++halts, 20000);
    wait_vector(1, 1, 5000);
    check_start_time(1, start_ns);
    wait_seq(20);
    resume_domains(4'h4);

    // a second armed halt among TCFG packets
    arm_halt_in_stream(4'h1, target + 32'd150);
    wait_halted(++halts, 20000);
    wait_seq(20);
    resume_domains(4'h1);
    wait_finished(4'h7);
    wait_done(4'h7, 1);
    final_checks(4'h7);
  endtask

  // =========================================================================
  // Test: rst_seq_n alone
  // =========================================================================

  task automatic test_reset_seq();
    logic [63:0] code[$];
    longint      words_before;
    int          cycles;
    int unsigned tokens_before;

    for (int k = 0; k < 4; k++) begin
      configure_domain(k, 2 + k, STYLE_MIXED);
      fail_per_mille[k] = 50;
      queue_vload(k, 0, 0, 256, 0);
    end
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 8, 0));
    code.push_back(ins_stop());
    write_code(0, 0, code);
    wait_host_idle();
    run_domains(4'hF);
    wait_vector(0, 300);

    // a fill whose data words look like packets
    words_before = rx_words_sent;
    rx_queue.push_back(vload_header(2, 1, 0, 256));
    for (int index = 0; index < 256; index++)
      case (index % 4)
        0: rx_queue.push_back(token_word(8'hA0 | 8'(index % 16)));
        1: rx_queue.push_back(cmd_word(4'hF, CMD_RUN));
        2: rx_queue.push_back(vload_header(index % 4, 0, 0, 2));
        default: rx_queue.push_back(cmd_word(4'hF, CMD_STATUS));
      endcase
    rx_queue.push_back(token_word(8'h5D));
    tx_tokens_sent.push_back(8'h5D);
    wait (rx_words_sent >= words_before + 80);
    #(rng_test.below(7) + 0.53);

    rst_seq_n = 1'b0;
    seq_in_reset = 1'b1;
    for (int k = 0; k < 4; k++) begin
      model[k].commit_all();
      model[k] = new(k, seed * 4 + 17, STYLE_MIXED);
      fail_per_mille[k] = 0;
      expected_dropped[k] = 0;
      for (int b = 0; b < 2; b++) begin
        bank_state[k][b] = BANK_FREE;
        bank_fill[k][b] = 0;
        bank_generation[k][b] = -1;
        releases_handled[k][b] = 0;
      end
      done_words[k] = 0;
      expected_done[k] = 0;
    end
    dropped_uncertain[2] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      start_pc[k] = '0;
      halt_group[k] = 4'(1 << k);
    end
    halt_on_match = '0;
    forget_bank_reports();
    #(4 * seq_period_ns);
    // records already on their way out belong to the run before the reset
    for (int k = 0; k < 4; k++)
      model[k].received_fails.delete();
    #(300.0 + rng_test.below(100));
    rst_seq_n = 1'b1;
    seq_in_reset = 1'b0;

    // the rest of the interrupted packet is discarded, not decoded
    cycles = 0;
    while (!all_banks_reported()) begin
      @(negedge clk_seq);
      if (++cycles > 3000)
        timeout("BANK words after rst_seq_n");
    end
    for (int k = 0; k < 4; k++)
      check_banks(k);
    wait_host_idle();
    wait_seq(200);
    foreach (tx_tokens_seen[index])
      if (tx_tokens_seen[index][7:4] == 4'hA)
        fail($sformatf("data word of a cut packet was decoded as TOKEN %h", tx_tokens_seen[index]));
    tokens_before = 0;
    foreach (tx_tokens_seen[index])
      if (tx_tokens_seen[index] == 8'h5D)
        tokens_before++;
    if (tokens_before != 1)
      fail($sformatf("TOKEN 5D after the cut packet was sent %0d times, expected once", tokens_before));
    for (int k = 0; k < 4; k++)
      if (status_words[k] != 0 || model[k].presented != 0)
        fail($sformatf("domain %0d sent STATUS or played after rst_seq_n with no command", k));

    // the block works normally after the reset
    for (int k = 0; k < 4; k++) begin
      configure_domain(k, 3, STYLE_MIXED);
      fail_per_mille[k] = 30;
    end
    queue_vload(2, 1, 0, 256, 0);
    queue_vload(0, 0, 0, 256, 0);
    code.delete();
    code.push_back(ins_play(0, 1, 1, 0, 255, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 40, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 16, 143, 2, 0));
    code.push_back(ins_stop());
    write_code(0, 48, code);
    set_top(TOP_START_PC + 2, 40'd40);
    set_top(TOP_START_PC + 0, 40'd48);
    wait_host_idle();
    run_domains(4'h5);
    wait_finished(4'h5);
    wait_done(4'h5, 1);
    final_checks(4'hF);
  endtask

  // =========================================================================
  // Test: one domain halted while the host loads the others
  // =========================================================================

  task automatic test_link_block();
    logic [63:0] code[$];

    for (int k = 0; k < 3; k++) begin
      configure_domain(k, 3, STYLE_MIXED);
      queue_vload(k, 0, 0, 256, 0);
    end
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 6, 0));
    code.push_back(ins_stop());
    write_code(0, 0, code);
    for (int k = 1; k < 3; k++) begin
      code.delete();
      code.push_back(ins_play(0, 0, 0, 0, 255, 4, 0));
      code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
      code.push_back(ins_stop());
      write_code(0, 8 * k, code);
      set_top(TOP_START_PC + k, 40'(8 * k));
    end
    wait_host_idle();
    run_domains(4'h7);

    wait_vector(0, 100);
    send_command(4'h1, CMD_HALT);
    expect_halt(4'h1);
    wait_halted(1);

    // words for the halted domain are dropped, the rest keep flowing
    queue_vload(1, 1, 0, 128, 0);
    rx_queue.push_back(vload_header(0, 1, 0, 64));
    for (int address = 0; address < 64; address++)
      rx_queue.push_back(model[0].content(1, 0, address));
    expected_dropped[0] += 64;
    queue_vload(1, 1, 128, 128, 0);
    send(dcfg_word(0, REG_PIN_ENABLE, 40'h0F0F));
    expected_dropped[0] += 1;
    queue_vload(2, 1, 0, 256, 0);

    // a fill word decoded right behind the RESUME meets a resuming domain
    resume_domains(4'h1, 1'b0);
    rx_queue.push_back(vload_header(0, 1, 0, 1));
    rx_queue.push_back(model[0].content(1, 0, 0));
    expected_dropped[0] += 1;
    begin
      int cycles;
      cycles = 0;
      while (!model[0].restarted) begin
        @(negedge clk_seq);
        if (++cycles > 4000)
          timeout("domain 0 to restart");
      end
    end

    wait_finished(4'h7);
    wait_done(4'h7, 1);
    if (stall_cycles != 0)
      fail($sformatf("host_rx_ready was low for %0d cycles with a word waiting", stall_cycles));
    final_checks(4'h7);
  endtask

  // =========================================================================
  // Test: resume at a round trip of several cycles
  // =========================================================================

  task automatic test_resume();
    logic [63:0] code[$];
    int unsigned match_vn;

    configure_domain(0, 7, STYLE_MIXED);
    configure_domain(1, 3, STYLE_MIXED);
    configure_domain(2, 12, STYLE_MIXED);
    configure_domain(3, 5, STYLE_MIXED);
    set_register(1, REG_TSET_PERIOD + 0, 40'h1_8000);
    set_register(0, REG_MATCH_MASK, 40'hFFFF_FFFF);
    set_register(0, REG_MATCH_VALUE, 40'h1234_5678);
    set_register(0, REG_MATCH_ENABLE, 40'h1);
    set_top(TOP_HALT_ON_MATCH, 40'h1);
    set_top(TOP_HALT_GROUP + 0, 40'h7);
    set_top(TOP_SYNC_TX_ON_HALT, 40'h1);

    // Domain 0 plays two words for 200 passes, so its halt point lies in
    // pass 75 and its rollback restores a pass number above 63.
    preload(4'hF);
    for (int k = 0; k < 4; k++) begin
      code.delete();
      if (k == 0)
        code.push_back(ins_play(0, 0, 0, 0, 1, 200, 0));
      else
        code.push_back(ins_play(0, 0, 0, 0, 255, 2, 0));
      code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
      code.push_back(ins_stop());
      write_code(0, 8 * k, code);
      set_top(TOP_START_PC + k, 40'(8 * k));
    end
    wait_host_idle();

    // fails around the halt point, on the first playing only
    match_vn = 150;
    match_once[0][match_vn] = 1'b1;
    for (int offset = -4; offset < 12; offset++) begin
      fail_once[0][match_vn + offset] = 1'b1;
      fail_once[2][match_vn + offset] = 1'b1;
      fail_once[1][100 + offset] = 1'b1;
    end
    fail_per_mille[3] = 30;
    run_domains(4'hF, 2);
    wait_halted(1);

    // comparator noise while halted and rolling back must not be compared
    for (int k = 0; k < 3; k++)
      idle_match[k] = 1'b1;
    wait_seq(25);

    // A HALT right behind the RESUME sets H the cycle after RESTART, so
    // domain 0 can stop again before its first vector leaves the pipeline.
    expect_halt(4'h1);
    resume_domains(4'h7, 1'b0);
    send_command(4'h1, CMD_HALT);
    begin
      int  cycles;
      bit  all_restarted;
      cycles = 0;
      do begin
        @(negedge clk_seq);
        all_restarted = model[1].restarted && model[2].restarted &&
                        (model[0].restarted || model[0].halt_count >= 2);
        if (++cycles > 3000)
          timeout("domains 0 to 2 to restart");
      end while (!all_restarted);
      if (model[1].restart_edge != model[2].restart_edge ||
          (model[0].restarted && model[0].restart_edge != model[1].restart_edge))
        fail($sformatf("resumed domains restart on edges %0d, %0d and %0d", model[0].restart_edge,
                       model[1].restart_edge, model[2].restart_edge));
      for (int k = 0; k < 3; k++)
        close_halt_window(k, model[1].restart_edge);
    end
    wait_halted(2);
    for (int k = 0; k < 3; k++)
      idle_match[k] = 1'b0;
    wait_seq(20);
    resume_domains(4'h1);

    wait_finished(4'hF);
    wait_done(4'hF, 1);
    if (resumed_masks.size() != 2 || resumed_masks[0] != 4'h7)
      fail($sformatf("%0d RESUMED words, the first for %b", resumed_masks.size(),
                     resumed_masks.size() > 0 ? resumed_masks[0] : 4'h0));
    final_checks(4'hF);
  endtask

  // =========================================================================
  // Test: halt tokens on the sync bus
  // =========================================================================

  // The transmit FIFO is empty, and its free count settled, once every host
  // word has been decoded and the bus has been idle for a while.
  task automatic wait_sync_quiet();
    int idle;
    wait_host_idle();
    wait_seq(30);
    idle = 0;
    while (idle < 12) begin
      @(posedge clk_sync);
      idle = (sync_tx_valid === 1'b1) ? 0 : idle + 1;
    end
  endtask

  function automatic real edge_ns(longint edge_index);
    return seq_rise_ns - real'(seq_rises - edge_index) * seq_period_ns;
  endfunction

  task automatic check_tokens(string step, output int unsigned dropped);
    wait_sync_quiet();
    dropped = sync_tx.check(step);
    $display("%s:%s", step, sync_tx.listing());
  endtask

  task automatic test_halt_token();
    localparam int PASSES = 28;
    logic [63:0] code[$];
    int          halts;
    int unsigned dropped;
    real         take_ns;
    real         latency_ns;
    int unsigned unions;
    int unsigned apart;

    for (int k = 0; k < 4; k++)
      configure_domain(k, 2 + k, STYLE_MIXED);
    set_register(3, REG_MATCH_MASK, 40'hFFFF_FFFF);
    set_register(3, REG_MATCH_VALUE, 40'h6D3A_91C4);
    set_register(3, REG_MATCH_ENABLE, 40'h1);
    set_top(TOP_HALT_ON_MATCH, 40'h8);
    set_top(TOP_HALT_GROUP + 3, 40'h8);
    set_top(TOP_SYNC_TX_ON_HALT, 40'h1);
    preload(4'hF);
    for (int k = 0; k < 4; k++) begin
      code.delete();
      code.push_back(ins_play(0, 0, 0, 0, 255, PASSES, 0));
      code.push_back(ins_stop());
      write_code(0, 8 * k, code);
      set_top(TOP_START_PC + k, 40'(8 * k));
    end
    wait_host_idle();
    load_time(32'h0040_0000);
    tx_ordered = 1'b1;
    run_domains(4'hF);
    wait_vector(3, 100);
    halts = 0;

    // HALT command alone, which also gives its decode latency
    wait_sync_quiet();
    sync_tx.start();
    send_command(4'h3, CMD_HALT);
    expect_halt(4'h3);
    wait_host_idle();
    take_ns = rx_taken_ns;
    wait_halted(++halts);
    latency_ns = edge_ns(model[0].last_edge - 1) - take_ns;
    $display("HALT command decoded %0.3f ns after the link took it", latency_ns);
    if (latency_ns < 20.0 || latency_ns > 400.0)
      fail($sformatf("bench: HALT decode latency %0.3f ns is out of range", latency_ns));
    wait_seq(20);
    resume_domains(4'h3);
    check_tokens("HALT 0011", dropped);

    // between two TOKEN packets, in link order
    sync_tx.start();
    send_token(8'h21);
    send_command(4'h3, CMD_HALT);
    send_token(8'h22);
    expect_halt(4'h3);
    wait_halted(++halts);
    wait_seq(20);
    resume_domains(4'h3);
    check_tokens("TOKEN, HALT 0011, TOKEN", dropped);

    // SYNC_TX_ON_HALT clear
    sync_tx.start();
    set_top(TOP_SYNC_TX_ON_HALT, 40'h0);
    send_token(8'h23);
    send_command(4'h4, CMD_HALT);
    send_token(8'h24);
    expect_halt(4'h4);
    wait_halted(++halts);
    wait_seq(20);
    resume_domains(4'h4);
    set_top(TOP_SYNC_TX_ON_HALT, 40'h1);
    check_tokens("HALT 0100 with SYNC_TX_ON_HALT clear", dropped);

    // mask 0 halts nothing and sends nothing
    sync_tx.start();
    send_token(8'h25);
    send_command(4'h0, CMD_HALT);
    send_token(8'h26);
    wait_seq(200);
    check_tokens("HALT 0000", dropped);
    if (halted_words != halts)
      fail("HALT with mask 0 was reported as a halt");

    // domains already halted: a token for the whole mask, no new decision
    sync_tx.start();
    send_command(4'h1, CMD_HALT);
    expect_halt(4'h1);
    wait_halted(++halts);
    wait_seq(10);
    send_command(4'h3, CMD_HALT);
    expect_halt(4'h2);
    wait_halted(++halts);
    wait_seq(10);
    send_command(4'h1, CMD_HALT);
    wait_host_idle();
    wait_seq(100);
    if (halted_words != halts)
      fail("HALT of a halted domain was reported as a new halt");
    resume_domains(4'h3);
    check_tokens("HALT of halted domains", dropped);

    // external halt token: no echo
    sync_tx.start();
    sync_rx_queue.push_back(8'h14);
    expect_halt(4'h4);
    wait_halted(++halts);
    wait_seq(20);
    resume_domains(4'h4);
    check_tokens("external halt 0100", dropped);

    // armed halt time: no token
    sync_tx.start();
    begin
      logic [31:0] target;
      target = 32'(time_at($realtime) + 40);
      set_top(TOP_HALT_TIME, 40'(target));
      set_top(TOP_HALT_ARM, 40'h18);
      expect_halt(4'h8);
      expected_halts[$].time_checked = 1'b1;
      expected_halts[$].time_low = target;
      expected_halts[$].time_high = target + 3;
    end
    wait_halted(++halts);
    wait_seq(20);
    resume_domains(4'h8);
    check_tokens("armed halt 1000", dropped);

    // match halt, as before the change
    sync_tx.start();
    match_once[3][model[3].next_vn + 40] = 1'b1;
    wait_halted(++halts);
    wait_seq(20);
    resume_domains(4'h8);
    check_tokens("match halt 1000", dropped);

    // A burst of TOKEN packets fills the FIFO up to its last entry, which
    // the halt token behind it must still find free.
    for (int round = 0; round < 3; round++) begin
      int length;
      string step;
      length = 14 + 2 * round;
      step = $sformatf("%0d TOKEN packets, HALT 0010, 2 TOKEN packets", length);
      sync_tx.start();
      for (int index = 0; index < length; index++)
        send_token(8'h40 + 8'(20 * round + index));
      send_command(4'h2, CMD_HALT);
      expect_halt(4'h2);
      send_token(8'h7E);
      send_token(8'h7F);
      wait_halted(++halts);
      wait_seq(20);
      resume_domains(4'h2);
      check_tokens(step, dropped);
      if (dropped == 0)
        fail($sformatf("bench: %s dropped no token, so the FIFO never reached its last entry", step));
    end

    // the same for a halt token sent by a TOKEN packet
    for (int round = 0; round < 2; round++) begin
      int length;
      string step;
      length = 15 + 2 * round;
      step = $sformatf("%0d TOKEN packets, TOKEN 15", length);
      sync_tx.start();
      for (int index = 0; index < length; index++)
        send_token(8'hA0 + 8'(20 * round + index));
      send_token(8'h15);
      check_tokens(step, dropped);
      if (dropped == 0)
        fail($sformatf("bench: %s dropped no token, so the FIFO never reached its last entry", step));
    end

    // A HALT command and a match halt in one cycle make one decision and
    // send one token for both masks. The command is aimed at the match's
    // E3 from the measured decode latency, at offsets in half cycles that
    // cover the spread of the link crossing.
    halts_may_merge = 1'b1;
    unions = 0;
    apart = 0;
    for (int round = 0; round < 10; round++) begin
      int unsigned vn;
      longint      e3;
      int unsigned merged_before;
      int          cycles;

      wait_sync_quiet();
      sync_tx.start();
      merged_before = merged_halts;
      @(negedge clk_seq);
      if (model[3].halted || model[3].next_vn + 2000 > model[3].stream.size())
        fail("bench: domain 3 is not playing without a gap");
      vn = model[3].next_vn + 30;
      e3 = model[3].last_edge + longint'(vn - model[3].next_vn + 1) + longint'(model[3].round_trip) +
           PORT_TO_COMPARE + 3;
      match_once[3][vn] = 1'b1;
      take_ns = edge_ns(e3) - latency_ns + (real'(round) - 4.5) * 0.5 * seq_period_ns;
      // queued at a rise of clk_host, the word is taken at the next rise
      wait_until(take_ns - 1.5 * host_period_ns);
      @(posedge clk_host);
      send_command(4'h2, CMD_HALT);
      expect_halt(4'h2);
      cycles = 0;
      while (expected_halts.size() > 0) begin
        @(negedge clk_seq);
        if (++cycles > 2000)
          timeout("HALTED words of a HALT command next to a match halt");
      end
      wait_sync_quiet();
      if (merged_halts > merged_before) begin
        unions++;
        if (sync_tx.seen.size() != 1 || sync_tx.seen[0] != 8'h1A)
          fail($sformatf("round %0d: one halt decision for 1010, but the tokens were not 1a alone;%s", round,
                         sync_tx.listing()));
      end else begin
        apart++;
        if (sync_tx.seen.size() != 2 || (sync_tx.seen[0] | sync_tx.seen[1]) != 8'h1A ||
            sync_tx.seen[0] == sync_tx.seen[1])
          fail($sformatf("round %0d: two halt decisions, but the tokens were not 12 and 18;%s", round,
                         sync_tx.listing()));
      end
      $display("HALT command next to a match halt, offset %0.1f cycles: %s;%s", (real'(round) - 4.5) * 0.5,
               (merged_halts > merged_before) ? "one decision" : "two decisions", sync_tx.listing());
      wait_seq(20);
      resume_domains(4'hA);
    end
    halts_may_merge = 1'b0;
    $display("HALT command next to a match halt: %0d rounds in one decision, %0d apart", unions, apart);
    if (unions == 0 || apart == 0)
      fail("bench: the HALT commands did not both meet and miss the match halt");

    for (int k = 0; k < 4; k++)
      $display("domain %0d at vector %0d of %0d after the halt steps", k, model[k].next_vn, model[k].stream.size());
    wait_finished(4'hF, 60000);
    wait_done(4'hF, 1);
    final_checks(4'hF);
  endtask

  // =========================================================================
  // Test: underrun, longest round trip and RUN over a busy domain
  // =========================================================================

  task automatic test_underrun();
    logic [63:0] code[$];
    int unsigned run_committed[$];
    int unsigned run_received[$];

    configure_domain(0, 4, STYLE_MIXED);
    configure_domain(1, 2, STYLE_MIXED);
    configure_domain(3, 31, STYLE_MIXED);
    set_register(1, REG_TSET_PERIOD + 0, 40'h2_0000);
    fail_per_mille[3] = 30;
    queue_vload(0, 0, 0, 256, 0);
    queue_vload(1, 0, 0, 256, 0);
    queue_vload(3, 0, 0, 256, 0);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 1, 0));
    code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 0, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 127, 1, 0));
    code.push_back(ins_play(0, 0, 1, 0, 127, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8, code);
    set_top(TOP_START_PC + 1, 40'd8);

    // six segments at the longest round trip, so slots must come back
    code.delete();
    for (int segment = 0; segment < 6; segment++)
      code.push_back(ins_play(0, 0, 0, 40 * segment, 40 * segment + 39, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 16, code);
    set_top(TOP_START_PC + 3, 40'd16);
    wait_host_idle();
    run_domains(4'hB);

    // the second bank arrives after the first has played out
    wait_vector(0, 200);
    queue_vload(0, 1, 0, 256, 0);
    wait_vector(1, 120);
    queue_vload(1, 1, 0, 256, 0);
    wait_finished(4'hB);
    wait_done(4'hB, 1);
    for (int k = 0; k < 2; k++)
      if (model[k].underruns < 50)
        fail($sformatf("domain %0d waited only %0d cycles for its bank", k, model[k].underruns));
    final_checks(4'hB);

    // RUN while domain 1 plays at full rate, so its compare delay line is
    // full. The old vectors stop at the edge at which RUN reaches the
    // partition, and the new run numbers its vectors from 0 again.
    set_register(1, REG_ROUND_TRIP, 40'd31);
    code.delete();
    code.push_back(ins_play(0, 0, 1, 0, 255, 16, 1));
    code.push_back(ins_stop());
    write_code(0, 24, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 1, 1));
    code.push_back(ins_stop());
    write_code(0, 28, code);
    set_top(TOP_START_PC + 1, 40'd24);
    wait_host_idle();
    run_domains(4'h2);
    wait_vector(1, 300);
    set_top(TOP_START_PC + 1, 40'd28);
    for (int index = 0; index < 4; index++)
      fail_once[1][7 + 30 * index] = 1'b1;
    send_command(4'h2, CMD_RUN);
    begin
      int cycles;
      cycles = 0;
      while (seq_edge - model[1].last_edge < 4) begin
        @(negedge clk_seq);
        if (++cycles > 2000)
          timeout("RUN to cut the run of domain 1");
      end
    end
    model[1].stop_run();
    run_domains(4'h2, 0, 64, 1'b0);
    wait_finished(4'h2);

    // RUN while domain 0 still reads out the records of its last run, at
    // ten phases of the two-beat read. Each run fails on its last 16
    // vectors, whose records just fit the FIFO.
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 63, 1, 1));
    code.push_back(ins_stop());
    write_code(0, 32, code);
    set_top(TOP_START_PC + 0, 40'd32);
    fail_from[0] = 48;
    fail_to[0] = 64;
    wait_host_idle();
    for (int attempt = 0; attempt < 10; attempt++) begin
      run_domains(4'h1);
      run_committed.push_back(model[0].committed_fails.size());
      wait_seq(50);
      run_received.push_back(model[0].received_fails.size());
      wait_finished(4'h1);
      wait_seq(12 + attempt);
    end
    wait_quiet(200);
    model[0].commit_all();
    run_committed.push_back(model[0].committed_fails.size());
    run_received.push_back(model[0].received_fails.size());
    model[0].check_cut_runs(run_committed, run_received);
    final_checks(4'hB);

    wide_counters();
  endtask

  // =========================================================================
  // Counters past the low 16 bits
  // =========================================================================

  // clk_seq rises and phase at a later host edge
  function automatic longint rises_before(real rx_ns);
    return seq_rises + longint'($floor((rx_ns - seq_rise_ns) / seq_period_ns));
  endfunction

  function automatic real seq_phase(real rx_ns);
    return rx_ns - seq_rise_ns - $floor((rx_ns - seq_rise_ns) / seq_period_ns) * seq_period_ns;
  endfunction

  function automatic real phase_distance(real first, real second);
    real distance;
    distance = (first > second) ? first - second : second - first;
    return (distance > seq_period_ns / 2.0) ? seq_period_ns - distance : distance;
  endfunction

  // STATUS read whose request is taken at the next host edge but one
  task automatic counter_read(int k, int number, output logic [31:0] value, output longint rises,
                              output real phase, output bit on_time);
    real rx_ns;
    @(posedge clk_host);
    rx_ns = $realtime + host_period_ns;
    rises = rises_before(rx_ns);
    phase = seq_phase(rx_ns);
    read_status(4'(1 << k));
    value = status_value[k][number];
    on_time = rx_taken_ns > rx_ns - 0.01 && rx_ns + 0.01 > rx_taken_ns;
  endtask

  // A 32-bit count must also read right at the edge at which it passes
  // 65,535, where a counter built of two 16-bit halves can be caught between
  // them. Reads at several phases of clk_host against clk_seq give the delay
  // from a request to the read, and the last read is aimed at that edge.
  // Every read must show at least the count of the one before.
  task automatic read_at_carry(int k, int number, string name, output bit aimed);
    logic [31:0] value;
    logic [31:0] previous;
    longint      rises;
    real         phase;
    bit          on_time;
    real         calibration_phase[$];
    longint      calibration_delay[$];
    real         host_rise_ns;
    longint      chosen;
    real         chosen_margin;

    aimed = 1'b0;
    counter_read(k, number, value, rises, phase, on_time);
    if (value > 62000) begin
      fail($sformatf("bench: domain %0d %s counter is already %0d before its aimed read", k, name, value));
      return;
    end
    wait_seq(int'(62300 - value));

    // The phase of clk_host against clk_seq drifts by about 0.07 ns every
    // three host cycles, so 3,000 cycles of reads see every phase.
    previous = 0;
    for (int index = 0; index < 100 && previous < 65536 - 400; index++) begin
      counter_read(k, number, value, rises, phase, on_time);
      if (value < previous)
        fail($sformatf("domain %0d %s counter read %0d after %0d", k, name, value, previous));
      previous = value;
      if (on_time) begin
        calibration_phase.push_back(phase);
        calibration_delay.push_back(longint'(value) - rises);
      end
      repeat (1 + index % 3) @(posedge clk_host);
    end
    if (calibration_phase.size() < 40) begin
      fail($sformatf("bench: only %0d STATUS requests of domain %0d were taken on time",
                     calibration_phase.size(), k));
      return;
    end

    // The delay at a phase is that of the nearest calibration read, and the
    // edge chosen lies farthest from a read with the other delay.
    @(posedge clk_host);
    host_rise_ns = $realtime;
    chosen = -1;
    chosen_margin = -1.0;
    for (longint step = 2; step < 2000; step++) begin
      real    rx_ns;
      longint delay;
      real    nearest;
      real    margin;
      rx_ns = host_rise_ns + real'(step) * host_period_ns;
      phase = seq_phase(rx_ns);
      nearest = seq_period_ns;
      delay = calibration_delay[0];
      foreach (calibration_phase[index])
        if (phase_distance(phase, calibration_phase[index]) < nearest) begin
          nearest = phase_distance(phase, calibration_phase[index]);
          delay = calibration_delay[index];
        end
      margin = seq_period_ns;
      foreach (calibration_phase[index])
        if (calibration_delay[index] != delay && phase_distance(phase, calibration_phase[index]) < margin)
          margin = phase_distance(phase, calibration_phase[index]);
      if (rises_before(rx_ns) + delay == 65536 && margin > chosen_margin) begin
        chosen = step;
        chosen_margin = margin;
      end
      if (rises_before(rx_ns) + delay > 65536)
        break;
    end
    if (chosen < 0) begin
      $display("domain %0d: no host edge reaches the carry of its %s counter", k, name);
      return;
    end

    // aimed read
    while ($realtime + 2.0 * host_period_ns < host_rise_ns + real'(chosen) * host_period_ns - 0.01)
      @(posedge clk_host);
    counter_read(k, number, value, rises, phase, on_time);
    aimed = on_time;
    $display("domain %0d: read aimed at the carry of its %s counter gives %0d", k, name, value);
    if (value < previous)
      fail($sformatf("domain %0d %s counter read %0d after %0d, with its carry pending", k, name, value, previous));
  endtask

  // Domain 1 loses records behind a stopped link, domain 2 drops fill words
  // into a full bank and waits on an empty one, and domains 3 and 0 match
  // every response, each until its counter has passed 65,535. All of them
  // run side by side.
  task automatic wide_counters();
    logic [63:0] code[$];
    bit          aimed;
    int          aimed_reads;
    int unsigned compared_words;
    int unsigned passes;
    logic [63:0] fmt_code;
    logic [31:0] expected;
    logic [31:0] care;

    // enough failing vectors in domain 1 to lose 65,536 records
    compared_words = 0;
    for (int address = 0; address < 256; address++) begin
      pin_decode(model[1].content(0, bank_generation[1][0], address), model[1].pin_enable, fmt_code, expected, care);
      if ((care & ~model[1].cmp_mask) != 0)
        compared_words++;
    end
    passes = (65536 + 1024) / compared_words + 1;
    set_register(1, REG_ROUND_TRIP, 40'd4);
    fail_per_mille[1] = 0;
    fail_from[1] = 0;
    fail_to[1] = 32'hFFFF_FFFF;
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, passes, 1));
    code.push_back(ins_stop());
    write_code(0, 8'h40, code);
    set_top(TOP_START_PC + 1, 40'h40);

    // domain 2 plays a short segment, then waits for bank 1
    queue_vload(2, 0, 0, 256, 0);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 15, 1, 0));
    code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8'h48, code);
    set_top(TOP_START_PC + 2, 40'h48);

    // every response of domains 3 and 0 matches
    fail_from[0] = 0;
    fail_to[0] = 0;
    fail_per_mille[3] = 0;
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 257, 0));
    code.push_back(ins_stop());
    write_code(0, 8'h50, code);
    for (int k = 0; k < 4; k += 3) begin
      set_register(k, REG_MATCH_MASK, 40'h0);
      set_register(k, REG_MATCH_ENABLE, 40'h1);
      set_top(TOP_START_PC + k, 40'h50);
      match_words_full[k] = 1'b1;
    end
    wait_host_idle();

    // Domains 2, 3 and 0 start about 200 us into the drops, some 5,500
    // cycles apart, so that each counter carries after the link is free
    // again and the reads aimed at one are done before the next.
    tx_ready_low = 1'b1;
    run_domains(4'h2);
    run_domains(4'hD, 0, 64, 1'b0);
    for (int packet = 0; packet < 257; packet++) begin
      if (packet == 80)
        send_command(4'h4, CMD_RUN);
      if (packet == 96)
        send_command(4'h8, CMD_RUN);
      if (packet == 112)
        send_command(4'h1, CMD_RUN);
      queue_vload(2, 0, 0, 256, 0);
    end
    wait_finished(4'h2, 120000);
    wait_host_idle(120000);
    tx_ready_low = 1'b0;

    // One aimed read is enough, but a host edge reaches the carry at only
    // about three phases in four.
    aimed_reads = 0;
    read_at_carry(2, CNT_UNDERRUNS, "underrun", aimed);
    aimed_reads += aimed;
    read_at_carry(3, CNT_MATCHES, "match", aimed);
    aimed_reads += aimed;
    read_at_carry(0, CNT_MATCHES, "match", aimed);
    aimed_reads += aimed;
    if (aimed_reads == 0)
      fail("bench: no STATUS read was aimed at the carry of a counter");

    queue_vload(2, 1, 0, 256, 0);
    wait_finished(4'hF, 20000);
    for (int k = 0; k < 4; k++)
      wait_done(4'(1 << k), expected_done[k]);
    final_checks(4'hF, 1'b1);

    if (status_value[1][CNT_LOST] < 65536)
      fail($sformatf("domain 1 lost only %0d records, so its counter never carried", status_value[1][CNT_LOST]));
    if (status_value[2][CNT_DROPPED] < 65536)
      fail($sformatf("domain 2 dropped only %0d words, so its counter never carried", status_value[2][CNT_DROPPED]));
    if (status_value[2][CNT_UNDERRUNS] < 65536)
      fail($sformatf("domain 2 counted only %0d underruns, so its counter never carried", status_value[2][CNT_UNDERRUNS]));
    for (int k = 0; k < 4; k += 3)
      if (status_value[k][CNT_MATCHES] < 65536)
        fail($sformatf("domain %0d counted only %0d matches, so its counter never carried", k,
                       status_value[k][CNT_MATCHES]));
  endtask

  // =========================================================================
  // Test: sequencer, configuration and fail FIFO
  // =========================================================================

  task automatic test_sequencer();
    logic [63:0] code[$];
    logic [31:0] target;
    real         target_ns;
    int unsigned lost;
    int unsigned received;
    int unsigned phase_records;
    longint      now_time;
    logic [31:0] start_time[3];

    // domain 0: fractional periods, JUMP, CALL and RET. The CALL inside
    // the subroutine replaces the return point with its own place in the
    // subroutine table, so its RET lands on branch entry 0x12.
    configure_domain(0, 2, STYLE_MIXED);
    set_register(0, REG_TSET_PERIOD + 1, 40'h1_8000);
    set_register(0, REG_TSET_PERIOD + 2, 40'h2_4000);
    set_register(0, REG_TSET_PERIOD + 3, 40'h0_8000);
    set_register(0, REG_TSET_PERIOD + 4, 40'h1_0001);
    fail_per_mille[0] = 30;
    code.delete();
    code.push_back(ins_play(0, 0, 0, 20, 59, 1, 1));
    code.push_back(ins_jump(8'h25));
    code.push_back(ins_play(0, 0, 0, 0, 255, 1, 0));
    code.push_back(ins_play(0, 0, 0, 0, 255, 1, 0));
    code.push_back(ins_stop());
    code.push_back(ins_call(8'h10));
    code.push_back(ins_play(0, 0, 1, 100, 131, 2, 2));
    code.push_back({4'hC, 60'h0});
    code.push_back(ins_play(0, 0, 1, 250, 9, 1, 3));
    code.push_back(ins_call(8'h30));
    code.push_back(ins_stop());
    write_code(0, 8'h20, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 64, 79, 1, 4));
    code.push_back(ins_jump(8'h26));
    write_code(0, 8'h12, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 200, 215, 3, 0));
    code.push_back(ins_call(8'h20));
    code.push_back(ins_play(0, 0, 0, 0, 255, 1, 0));
    write_code(1, 8'h10, code);
    code.delete();
    code.push_back(ins_play(0, 0, 1, 0, 15, 1, 1));
    code.push_back(ins_ret());
    write_code(1, 8'h20, code);
    code.delete();
    code.push_back(ins_play(0, 0, 1, 40, 71, 1, 2));
    code.push_back(ins_ret());
    write_code(1, 8'h30, code);
    set_top(TOP_START_PC + 0, 40'h20);

    // domain 1: BR_MATCH taken and not taken, match mask and value
    configure_domain(1, 5, STYLE_MIXED);
    set_register(1, REG_CMP_MASK, 40'h00C0_0000);
    set_register(1, REG_MATCH_MASK, 40'h0000_FF00);
    set_register(1, REG_MATCH_VALUE, 40'h0000_5A00);
    set_register(1, REG_MATCH_ENABLE, 40'h1);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 63, 1, 0));
    code.push_back(ins_play(0, 0, 0, 64, 127, 1, 0));
    code.push_back(ins_play(0, 0, 0, 128, 191, 1, 0));
    code.push_back(ins_play(0, 0, 0, 192, 255, 1, 0));
    code.push_back(ins_play(0, 0, 1, 0, 63, 1, 0));
    code.push_back(ins_br_match(8'h48));
    code.push_back(ins_play(0, 0, 1, 64, 127, 1, 0));
    code.push_back(ins_stop());
    code.push_back(ins_play(0, 0, 1, 128, 191, 1, 0));
    code.push_back(ins_br_match(8'h4C));
    code.push_back(ins_play(0, 0, 1, 192, 255, 1, 0));
    code.push_back(ins_stop());
    code.push_back(ins_play(0, 0, 0, 0, 15, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8'h40, code);
    set_top(TOP_START_PC + 1, 40'h40);
    match_once[1][10] = 1'b1;
    match_once[1][200] = 1'b1;
    program_model.br_decisions.delete();
    program_model.br_decisions.push_back(1'b1);
    program_model.br_decisions.push_back(1'b0);

    // Domains 2 and 3: WAIT_TIME on one target, pin decode and masks.
    // Domain 2 plays 63 vectors before its gated segment, and its last
    // segment uses timing set 12.
    configure_domain(2, 3, STYLE_WALK);
    configure_domain(3, 3, STYLE_MIXED);
    set_register(2, REG_PIN_ENABLE, 40'h5AF3);
    set_register(2, REG_CMP_MASK, 40'h0F00_00F0);
    set_register(2, REG_TSET_PERIOD + 12, 40'h1_4000);
    fail_per_mille[2] = 60;
    fail_per_mille[3] = 30;
    target = 32'h0001_0000 + 32'd400;
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 62, 1, 0));
    code.push_back(ins_play(1, 0, 0, 63, 127, 1, 0));
    code.push_back(ins_wait_time(target));
    code.push_back(ins_play(0, 0, 0, 128, 255, 1, 12));
    code.push_back(ins_stop());
    write_code(0, 8'h80, code);
    code.delete();
    code.push_back(ins_play(1, 0, 0, 32, 95, 1, 0));
    code.push_back(ins_wait_time(target));
    write_code(0, 8'hFE, code);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 96, 159, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8'h00, code);

    // START_PC[3] goes first, so a later write that reached it would show
    set_top(TOP_START_PC + 3, 40'hFE);
    set_top(TOP_START_PC + 2, 40'h80);

    // a match of domain 2 alone, then matches of both in one cycle
    set_register(2, REG_MATCH_MASK, 40'hFF00_0000);
    set_register(2, REG_MATCH_VALUE, 40'h5A00_0000);
    set_register(2, REG_MATCH_ENABLE, 40'h1);
    set_register(3, REG_MATCH_MASK, 40'h0000_00FF);
    set_register(3, REG_MATCH_VALUE, 40'h0000_00A5);
    set_register(3, REG_MATCH_ENABLE, 40'h1);
    match_once[2][30] = 1'b1;
    match_once[2][63 + 20] = 1'b1;
    match_once[3][20] = 1'b1;

    queue_vload(0, 0, 0, 256, 0);
    queue_vload(0, 1, 0, 256, 0);
    queue_vload(1, 0, 0, 256, 0);
    queue_vload(1, 1, 0, 256, 0);
    queue_vload(2, 0, 0, 256, 0);
    queue_vload(3, 0, 0, 256, 0);
    wait_host_idle();
    load_time(32'h0001_0000);
    target_ns = time_reached_ns(target);
    run_domains(4'hF);
    check_program(0, "40 48 16 16 64 16 32");
    check_program(1, "64 64 64 64 64 64 64");
    check_program(2, "63 65 128");
    check_program(3, "64 64");

    // Halt of domain 2 while it waits for START, with every vector
    // compared. Its halt point is the first vector of the gated segment,
    // which after the resume still waits for the time.
    wait_vector(2, 63);
    wait_seq(20);
    send_command(4'h4, CMD_HALT);
    expect_halt(4'h4);
    wait_halted(1);
    wait_seq(10);
    resume_domains(4'h4);

    wait_finished(4'hF);
    wait_done(4'hF, 1);
    if (model[2].segment_first_edge[1] != model[3].segment_first_edge[0])
      fail($sformatf("domains 2 and 3 started on edges %0d and %0d after one WAIT_TIME",
                     model[2].segment_first_edge[1], model[3].segment_first_edge[0]));
    check_start_time(3, target_ns);
    final_checks(4'hF);

    // STOP from the host ends a looping program without DONE
    code.delete();
    code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
    code.push_back(ins_jump(8'hA0));
    write_code(0, 8'hA0, code);
    set_top(TOP_START_PC + 0, 40'hA0);
    wait_host_idle();
    fail_per_mille[0] = 0;
    run_domains(4'h1, 0, 8);
    wait_vector(0, 300);
    send_command(4'h1, CMD_STOP);
    wait_seq(60);
    begin
      int unsigned stopped_at;
      stopped_at = model[0].next_vn;
      model[0].stop_run();
      wait_seq(300);
      if (model[0].next_vn != stopped_at)
        fail("domain 0 went on playing after STOP");
      if (done_words[0] != 1)
        fail("STOP from the host sent a DONE word");
    end

    // fail FIFO full behind a stopped link
    code.delete();
    code.push_back(ins_play(0, 0, 0, 0, 255, 1, 0));
    code.push_back(ins_stop());
    write_code(0, 8'hC0, code);
    set_top(TOP_START_PC + 3, 40'hC0);
    fail_per_mille[3] = 0;
    fail_from[3] = 0;
    fail_to[3] = 120;
    phase_records = model[3].received_fails.size();
    wait_host_idle();
    tx_ready_low = 1'b1;
    run_domains(4'h8);
    wait_vector(3, 200);
    wait_seq(40);
    tx_ready_low = 1'b0;
    wait_finished(4'h8);
    wait_done(4'h8, 2);

    // drop rules of VLOAD
    queue_vload(3, 1, 5, 4, 0);
    queue_vload(3, 1, 0, 10, 0);
    queue_vload(3, 0, 0, 3, 0);
    queue_vload(2, 1, 7, 3, 0);
    wait_host_idle();
    final_checks(4'hF, 1'b1);
    received = model[3].check_fail_records(1'b1);
    lost = status_value[3][CNT_LOST];
    if (received + lost != model[3].committed_fails.size())
      fail($sformatf("domain 3: %0d records failed, %0d arrived, %0d counted lost", model[3].committed_fails.size(),
                     received, lost));
    if (received < 16 || lost == 0)
      fail($sformatf("domain 3: %0d records arrived and %0d were lost behind a stopped link", received, lost));
    // an empty FIFO of at least 16 records keeps the first 16 of the burst
    begin
      int unsigned position;
      position = 0;
      while (position < model[3].received_fails.size() && !(model[3].received_fails[position].vn == 0 &&
             position >= phase_records))
        position++;
      for (int vn = 0; vn < 16; vn++) begin
        if (position >= model[3].received_fails.size() || model[3].received_fails[position].vn != vn)
          fail($sformatf("domain 3 lost the record of vector %0d, one of the first 16 of the burst", vn));
        else
          position++;
      end
    end
    check_counter(3, CNT_FAILS, received, "fail record");
    for (int k = 0; k < 3; k++) begin
      void'(model[k].check_fail_records(1'b0));
      check_counter(k, CNT_FAILS, model[k].received_fails.size(), "fail record");
      check_counter(k, CNT_LOST, 0, "lost record");
    end

    // Domain 0: gated segments behind a segment of 8,193 passes. The first
    // START comes while two gated segments wait behind the long one, and is
    // kept for the older. Segment 4 joins a full ring while gated segment 1
    // plays. Segment 1 ends with the accumulator at 0.5, which the START of
    // segment 2 clears. Segment 3 releases bank 1 from slot 3, and a halt
    // beyond vector 4,096 finds nothing to play again.
    now_time = time_at($realtime);
    start_time[0] = 32'(now_time + 1000);
    start_time[1] = 32'(now_time + 3400);
    start_time[2] = 32'(now_time + 3900);
    code.delete();
    code.push_back(ins_play(0, 0, 0, 5, 5, 8193, 0));
    code.push_back(ins_play(1, 0, 0, 16, 80, 1, 1));
    code.push_back(ins_play(1, 0, 0, 96, 127, 1, 1));
    code.push_back(ins_wait_time(start_time[0]));
    code.push_back(ins_play(0, 1, 1, 0, 63, 1, 0));
    code.push_back(ins_play(1, 0, 0, 128, 159, 1, 0));
    code.push_back(ins_wait_time(start_time[1]));
    code.push_back(ins_wait_time(start_time[2]));
    code.push_back(ins_stop());
    write_code(0, 8'hD0, code);
    set_top(TOP_START_PC + 0, 40'hD0);
    wait_host_idle();
    run_domains(4'h1);
    check_program(0, "8193 65 32 64 32");

    // first START, kept for segment 1
    wait_until(time_reached_ns(start_time[0]));
    if (model[0].next_vn + 1000 > 8193)
      fail($sformatf("bench: domain 0 is at vector %0d at its first START, not inside segment 0", model[0].next_vn));
    wait_vector(0, 8193 + 65, 10000);
    if (model[0].segment_first_edge[1] != model[0].segment_last_edge[0] + 1)
      fail($sformatf("domain 0: gated segment 1 started %0d edges after segment 0, though its START came before",
                     model[0].segment_first_edge[1] - model[0].segment_last_edge[0]));

    // segment 2 waits for the second START
    wait_until(time_reached_ns(start_time[1]));
    if (model[0].segment_first_edge[2] >= 0)
      fail($sformatf("domain 0: gated segment 2 started at edge %0d, before its START", model[0].segment_first_edge[2]));
    wait_vector(0, 8193 + 65 + 1, 60);

    // halt while segment 4 waits, every vector compared
    wait_vector(0, 8193 + 65 + 32 + 64, 2000);
    wait_seq(40);
    send_command(4'h1, CMD_HALT);
    expect_halt(4'h1);
    wait_halted(2);
    wait_seq(10);
    if (model[0].next_vn != 8193 + 65 + 32 + 64 || time_at($realtime) + 100 > longint'(start_time[2]))
      fail("bench: domain 0 did not halt while segment 4 waited for its START");
    resume_domains(4'h1);
    wait_finished(4'h1);
    wait_done(4'h1, 2);
    final_checks(4'h1);
  endtask

  // =========================================================================
  // Test: random programs and traffic
  // =========================================================================

  task automatic test_random();
    logic [63:0] code[$];
    int          halts;
    int          segments;
    logic [3:0]  mask;

    rx_gap_per_mille = 100;
    tx_backpressure_per_mille = 300;
    for (int k = 0; k < 4; k++) begin
      configure_domain(k, rng_test.range(1, 16), STYLE_MIXED);
      for (int tset = 0; tset < 4; tset++)
        set_register(k, REG_TSET_PERIOD + 8'(tset),
                     rng_test.chance(400) ? 40'h1_0000 : 40'(rng_test.range(32'h1_0000, 32'h3_0000)));
      if (rng_test.chance(500))
        set_register(k, REG_PIN_ENABLE, 40'(16'hFFFF & ~(16'h1 << rng_test.below(16)) & ~(16'h1 << rng_test.below(16))));
      if (rng_test.chance(500))
        set_register(k, REG_CMP_MASK, 40'(32'h3 << (2 * rng_test.below(16))));
      set_register(k, REG_MATCH_MASK, 40'(32'hFF << (8 * rng_test.below(4))));
      set_register(k, REG_MATCH_VALUE, 40'(rng_test.word32()));
      set_register(k, REG_MATCH_ENABLE, 40'(rng_test.below(2)));
      fail_per_mille[k] = rng_test.range(0, 80);
      for (int index = 0; index < 3; index++)
        match_once[k][rng_test.range(0, 400)] = 1'b1;

      code.delete();
      segments = rng_test.range(3, 7);
      for (int index = 0; index < segments; index++) begin
        int start;
        int length;
        start = rng_test.range(0, 255);
        length = rng_test.range(8, 96);
        if (rng_test.chance(150)) begin
          code.push_back(ins_jump(64 * k + code.size() + 2));
          code.push_back(ins_play(0, 0, 1, 0, 255, 1, 0));
        end
        code.push_back(ins_play(0, 0, rng_test.below(2), start, (start + length - 1) & 255,
                                rng_test.range(0, 3), rng_test.below(4)));
      end
      code.push_back(ins_stop());
      write_code(0, 64 * k, code);
      set_top(TOP_START_PC + k, 40'(64 * k));
    end
    preload(4'hF);
    wait_host_idle();
    run_domains(4'hF);

    // command halts of random groups, with token traffic
    halts = 0;
    for (int round = 0; round < 2; round++) begin
      wait_seq(rng_test.range(100, 400));
      mask = '0;
      for (int k = 0; k < 4; k++)
        if (model[k].stream.size() > model[k].next_vn + 150 && rng_test.chance(600))
          mask[k] = 1'b1;
      for (int index = 0; index < 3; index++) begin
        send_token(8'h40 + 8'(rng_test.below(128)));
        sync_rx_queue.push_back(8'h40 + 8'(rng_test.below(128)));
      end
      if (mask == 0)
        continue;
      send_command(mask, CMD_HALT);
      expect_halt(mask);
      wait_halted(++halts);
      wait_seq(rng_test.range(5, 60));
      resume_domains(mask);
    end

    wait_finished(4'hF);
    wait_done(4'hF, 1);
    tx_backpressure_per_mille = 0;
    final_checks(4'hF);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    #0.002;
    fork
      begin
        real limit;
        limit = watchdog_ns;
        while ($realtime < limit)
          #1000.0;
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "halt_traffic": test_halt_traffic();
      "reset_host":   test_reset_host();
      "reset_sync":   test_reset_sync();
      "reset_seq":    test_reset_seq();
      "link_block":   test_link_block();
      "resume":       test_resume();
      "halt_token":   test_halt_token();
      "underrun":     test_underrun();
      "sequencer":    test_sequencer();
      "random":       test_random();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
