// ===========================================================================
// olesno_seq_extra_tb.sv : directed runs on timing, halts, resets, counters and fetches
// ===========================================================================

`timescale 1ns/1ps

module olesno_seq_extra_tb;

  // =========================================================================
  // Run options
  // =========================================================================

  string test_name;
  real   seq_period_ns;
  real   host_period_ns;
  real   sync_period_ns;
  real   watchdog_ns;
  int    error_count;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "timing_sets";
    if (!$value$plusargs("period_ns=%f", seq_period_ns))
      seq_period_ns = 7.518;
    host_period_ns = 10.0;
    sync_period_ns = 20.0;
    watchdog_ns    = (test_name == "lost_carry") ? 600000.0 : (test_name == "dcfg_burst") ? 400000.0 : 150000.0;
    error_count    = 0;
  end

  function automatic void fail(string message);
    error_count++;
    $display("%0.3f ns: error: %s", $realtime, message);
  endfunction

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk_seq    = 1'b0;
  logic clk_host   = 1'b0;
  logic clk_sync   = 1'b0;
  logic rst_seq_n  = 1'b1;
  logic rst_host_n = 1'b1;
  logic rst_sync_n = 1'b1;

  // The resets fall before the first edge of any clock, so every
  // asynchronous reset acts on an edge whatever the start state.
  initial begin
    #1.0;
    rst_seq_n  = 1'b0;
    rst_host_n = 1'b0;
    rst_sync_n = 1'b0;
  end

  initial begin
    #1.7;
    forever #(seq_period_ns / 2.0) clk_seq = ~clk_seq;
  end

  initial begin
    #2.9;
    forever #(host_period_ns / 2.0) clk_host = ~clk_host;
  end

  initial begin
    #4.3;
    forever #(sync_period_ns / 2.0) clk_sync = ~clk_sync;
  end

  // ports are read only after one edge of their clock in reset
  bit host_reset_seen = 1'b0;
  bit sync_reset_seen = 1'b0;

  always @(posedge clk_host)
    if (!rst_host_n)
      host_reset_seen <= 1'b1;

  always @(posedge clk_sync)
    if (!rst_sync_n)
      sync_reset_seen <= 1'b1;

  longint seq_edge = 0;

  always @(posedge clk_seq)
    seq_edge <= seq_edge + 1;

  longint sync_edge   = 0;
  real    seq_rise_ns = 0.0;

  always @(posedge clk_sync)
    sync_edge <= sync_edge + 1;

  always @(posedge clk_seq)
    seq_rise_ns <= $realtime;

  // =========================================================================
  // Design
  // =========================================================================

  logic [63:0] host_rx_data  = '0;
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
  // Packet and instruction words
  // =========================================================================

  localparam logic [3:0] CMD_RUN    = 4'd0;
  localparam logic [3:0] CMD_HALT   = 4'd1;
  localparam logic [3:0] CMD_RESUME = 4'd2;
  localparam logic [3:0] CMD_STATUS = 4'd3;
  localparam logic [3:0] CMD_STOP   = 4'd4;

  localparam logic [7:0] REG_PIN_ENABLE   = 8'h11;
  localparam logic [7:0] REG_CMP_MASK     = 8'h12;
  localparam logic [7:0] REG_MATCH_ENABLE = 8'h15;

  localparam logic [7:0] TOP_START_PC  = 8'h00;
  localparam logic [7:0] TOP_HALT_TIME = 8'h09;
  localparam logic [7:0] TOP_HALT_ARM  = 8'h0A;

  function automatic logic [63:0] vload_header(int k, int bank, int start, int count);
    return {4'h1, 2'b00, 2'(k), 7'd0, 1'(bank), 8'(start), 8'(count - 1), 32'd0};
  endfunction

  function automatic logic [63:0] dcfg_word(int k, logic [7:0] address, logic [39:0] value);
    return {4'h2, 2'b00, 2'(k), 8'd0, address, value};
  endfunction

  function automatic logic [63:0] twrite_header(int index);
    return {4'h3, 11'd0, 1'b0, 8'(index), 40'd0};
  endfunction

  function automatic logic [63:0] tcfg_word(logic [7:0] address, logic [39:0] value);
    return {4'h4, 12'd0, address, value};
  endfunction

  function automatic logic [63:0] cmd_word(logic [3:0] mask, logic [3:0] code);
    return {4'h5, 8'd0, mask, 4'd0, code, 40'd0};
  endfunction

  function automatic logic [63:0] token_word(logic [7:0] token);
    return {4'h6, 52'd0, token};
  endfunction

  typedef struct {
    bit gated;
    int bank;
    int start;
    int last;
    int passes;
    int tset;
  } segment_t;

  function automatic logic [63:0] play_instruction(segment_t segment);
    return {4'h1, 12'd0, segment.gated, 1'b0, 1'(segment.bank), 8'(segment.start), 8'(segment.last),
            16'(segment.passes), 4'(segment.tset), 9'd0};
  endfunction

  function automatic logic [63:0] wait_instruction(logic [31:0] target);
    return {4'h5, 28'd0, target};
  endfunction

  localparam logic [63:0] STOP_INSTRUCTION = 64'd0;

  // drive codes 0 to 7 only, so no pin is compared
  function automatic logic [63:0] vector_word(int k, int bank, int address);
    logic [63:0] word;
    for (int p = 0; p < 16; p++)
      word[4*p +: 4] = 4'((address * 5 + p * 3 + k * 7 + bank) % 8);
    return word;
  endfunction

  // =========================================================================
  // Host link
  // =========================================================================

  logic [63:0] rx_queue[$];
  bit          tx_ready_enable = 1'b1;

  always @(negedge clk_host)
    if (rx_queue.size() > 0) begin
      host_rx_valid <= 1'b1;
      host_rx_data  <= rx_queue[0];
    end else begin
      host_rx_valid <= 1'b0;
      host_rx_data  <= '0;
    end

  always @(posedge clk_host)
    if (host_reset_seen && host_rx_valid === 1'b1 && host_rx_ready === 1'b1)
      void'(rx_queue.pop_front());

  task automatic send(logic [63:0] word);
    rx_queue.push_back(word);
  endtask

  task automatic load_bank(int k, int bank);
    send(vload_header(k, bank, 0, 256));
    for (int address = 0; address < 256; address++)
      send(vector_word(k, bank, address));
  endtask

  task automatic write_program(int base, logic [63:0] code[$]);
    foreach (code[index]) begin
      send(twrite_header(base + index));
      send(code[index]);
    end
  endtask

  // egress records
  int unsigned done_words[4];
  int unsigned fail_records[4];
  int unsigned status_words[4];
  logic [31:0] status_value[4][5];
  bit          fail_v_waiting;
  logic [3:0]  halted_masks[$];
  logic [3:0]  resumed_masks[$];
  logic [63:0] control_words[$];
  int unsigned egress_words = 0;
  int unsigned words_by_type[16];
  logic [7:0]  tokens_received[$];

  initial begin
    fail_v_waiting = 1'b0;
    for (int k = 0; k < 4; k++) begin
      done_words[k]   = 0;
      fail_records[k] = 0;
      status_words[k] = 0;
    end
    foreach (words_by_type[kind])
      words_by_type[kind] = 0;
  end

  always @(negedge clk_host)
    host_tx_ready <= tx_ready_enable;

  always @(posedge clk_host)
    if (host_reset_seen && rst_host_n && host_tx_valid === 1'b1 && host_tx_ready === 1'b1)
      egress_word(host_tx_data);

  function automatic logic [63:0] field(int high, int low);
    logic [63:0] mask;
    mask = '0;
    for (int b = low; b <= high; b++)
      mask[b] = 1'b1;
    return mask;
  endfunction

  // bits named by each word type, type and domain fields included
  function automatic logic [63:0] named_bits(logic [3:0] kind);
    case (kind)
      4'h1, 4'h2: return field(63, 58) | field(31, 0);
      4'h3:       return field(63, 58) | field(48, 46) | field(8, 0);
      4'h4:       return field(63, 58) | field(33, 0);
      4'h5:       return field(63, 60) | field(51, 48) | field(32, 0);
      4'h6:       return field(63, 60) | field(51, 48);
      4'h7:       return field(63, 58) | field(55, 52) | field(31, 0);
      4'h8:       return field(63, 60) | field(7, 0);
      4'h9:       return field(63, 58);
      default:    return '0;
    endcase
  endfunction

  function automatic void egress_word(logic [63:0] word);
    egress_words++;
    if ($isunknown(word)) begin
      fail($sformatf("egress word %h has unknown bits", word));
      return;
    end
    words_by_type[word[63:60]]++;
    if (named_bits(word[63:60]) == '0)
      fail($sformatf("egress word %h has an undefined type", word));
    else if ((word & ~named_bits(word[63:60])) != '0)
      fail($sformatf("egress word %h of type %h has unnamed bits %h set", word, word[63:60],
                     word & ~named_bits(word[63:60])));
    if (fail_v_waiting && word[63:60] != 4'h2)
      fail($sformatf("egress word %h between a FAIL_V and its FAIL_B", word));
    fail_v_waiting = (word[63:60] == 4'h1);
    case (word[63:60])
      4'h2: fail_records[word[59:58]]++;
      4'h5: begin
        halted_masks.push_back(word[51:48]);
        control_words.push_back(word);
      end
      4'h6: begin
        resumed_masks.push_back(word[51:48]);
        control_words.push_back(word);
      end
      4'h7: begin
        if (word[55:52] < 4'd5)
          status_value[word[59:58]][word[55:52]] = word[31:0];
        status_words[word[59:58]]++;
      end
      4'h8: tokens_received.push_back(word[7:0]);
      4'h9: done_words[word[59:58]]++;
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Sync bus
  // =========================================================================

  logic [7:0] sync_rx_queue[$];
  logic [7:0] tokens_expected[$];

  always @(negedge clk_sync)
    if (sync_rx_queue.size() > 0) begin
      sync_rx_valid <= 1'b1;
      sync_rx_token <= sync_rx_queue.pop_front();
    end else begin
      sync_rx_valid <= 1'b0;
      sync_rx_token <= '0;
    end

  // every token sent must be the next one that a TOKEN packet asked for
  always @(posedge clk_sync)
    if (sync_reset_seen && rst_sync_n && sync_tx_valid === 1'b1) begin
      if ($isunknown(sync_tx_token))
        fail("sync_tx_token unknown while valid");
      else if (tokens_expected.size() == 0)
        fail($sformatf("token %h sent on the sync bus, none expected", sync_tx_token));
      else if (tokens_expected[0] !== sync_tx_token) begin
        fail($sformatf("token %h sent on the sync bus, expected %h", sync_tx_token, tokens_expected[0]));
        void'(tokens_expected.pop_front());
      end else
        void'(tokens_expected.pop_front());
    end

  task automatic send_token(logic [7:0] token);
    send(token_word(token));
    tokens_expected.push_back(token);
  endtask

  // time load token, then the value low byte first
  task automatic load_time(logic [31:0] value);
    sync_rx_queue.push_back(8'hF0);
    for (int index = 0; index < 4; index++)
      sync_rx_queue.push_back(value[8*index +: 8]);
  endtask

  // =========================================================================
  // Formatter ports
  // =========================================================================

  typedef struct {
    longint      edge_index;
    logic [63:0] code;
    logic [3:0]  tset;
  } vector_t;

  typedef struct {
    logic [63:0] code;
    logic [3:0]  tset;
    int          gap;
  } expected_t;

  vector_t vectors[4][$];
  bit      watch_formatter = 1'b0;

  always @(negedge clk_seq)
    if (watch_formatter && rst_seq_n)
      for (int k = 0; k < 4; k++)
        if (fmt_valid[k] === 1'b1)
          vectors[k].push_back('{seq_edge, fmt_pin_code[k], fmt_tset[k]});
        else if (fmt_valid[k] !== 1'b0)
          fail($sformatf("fmt%0d_valid unknown at edge %0d", k, seq_edge));

  // Expected vectors of a list of segments. The gap is the number of edges
  // from the previous vector, checked inside a segment only, where the next
  // vector is always ready; 0 leaves it open.
  function automatic void expand(int k, segment_t segments[$], int cycles[16], ref expected_t stream[$]);
    expected_t entry;
    foreach (segments[index])
      for (int pass = 0; pass < segments[index].passes; pass++)
        for (int address = segments[index].start; address <= segments[index].last; address++) begin
          entry.code = vector_word(k, segments[index].bank, address);
          entry.tset = 4'(segments[index].tset);
          entry.gap  = (pass == 0 && address == segments[index].start) ? 0 : cycles[segments[index].tset];
          stream.push_back(entry);
        end
  endfunction

  function automatic void check_stream(int k, expected_t stream[$]);
    if (vectors[k].size() != stream.size())
      fail($sformatf("domain %0d presented %0d vectors, expected %0d", k, vectors[k].size(), stream.size()));
    for (int index = 0; index < vectors[k].size() && index < stream.size(); index++) begin
      longint gap;
      if (vectors[k][index].code !== stream[index].code || vectors[k][index].tset !== stream[index].tset) begin
        fail($sformatf("domain %0d vector %0d is %h tset %0d, expected %h tset %0d", k, index,
                       vectors[k][index].code, vectors[k][index].tset, stream[index].code, stream[index].tset));
        return;
      end
      gap = (index > 0) ? vectors[k][index].edge_index - vectors[k][index - 1].edge_index : 0;
      if (stream[index].gap > 0 && gap != stream[index].gap) begin
        fail($sformatf("domain %0d vector %0d (tset %0d) came %0d edges after the one before, expected %0d",
                       k, index, vectors[k][index].tset, gap, stream[index].gap));
        return;
      end
    end
  endfunction

  // =========================================================================
  // Waits
  // =========================================================================

  task automatic finish_run();
    $display("egress words by type 1 to 9: %0d %0d %0d %0d %0d %0d %0d %0d %0d", words_by_type[1],
             words_by_type[2], words_by_type[3], words_by_type[4], words_by_type[5], words_by_type[6],
             words_by_type[7], words_by_type[8], words_by_type[9]);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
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

  task automatic wait_host_idle(int limit = 20000);
    int cycles;
    cycles = 0;
    while (rx_queue.size() > 0) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("the host queue to drain (%0d words left)", rx_queue.size()));
    end
  endtask

  task automatic wait_link(int limit = 400);
    int cycles;
    cycles = 0;
    while (host_rx_ready !== 1'b1) begin
      @(negedge clk_host);
      if (++cycles > limit)
        timeout("host_rx_ready");
    end
  endtask

  task automatic wait_vectors(int k, int count, int limit);
    int cycles;
    cycles = 0;
    while (vectors[k].size() < count) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("vector %0d of domain %0d (%0d presented)", count, k, vectors[k].size()));
    end
  endtask

  task automatic wait_done(int limit = 4000);
    int cycles;
    cycles = 0;
    while (done_words[0] == 0 || done_words[1] == 0 || done_words[2] == 0 || done_words[3] == 0) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("DONE words (%0d %0d %0d %0d)", done_words[0], done_words[1], done_words[2],
                          done_words[3]));
    end
  endtask

  task automatic wait_tokens(int limit = 2000);
    int cycles;
    cycles = 0;
    while (tokens_expected.size() > 0) begin
      @(negedge clk_seq);
      if (++cycles > limit)
        timeout($sformatf("%0d tokens on the sync bus, next %h", tokens_expected.size(), tokens_expected[0]));
    end
  endtask

  task automatic power_on_reset();
    #60.0;
    rst_host_n = 1'b1;
    #7.3;
    rst_sync_n = 1'b1;
    #11.1;
    rst_seq_n = 1'b1;
    wait_seq(4);
    watch_formatter = 1'b1;
    wait_link();
  endtask

  // =========================================================================
  // Test: timing sets and passes
  // =========================================================================

  // Entries 5 and 9 are written first, and every later configuration word
  // must leave them alone. Entry 11 is below 1.0 and counts as 1.0. Each
  // ring slot sees passes with bits 0 to 6 both set and clear.
  task automatic test_timing_sets();
    int          cycles[16] = '{1, 2, 3, 1, 2, 3, 4, 2, 1, 5, 2, 1, 3, 1, 4, 2};
    int          order[16]  = '{5, 9, 0, 1, 2, 3, 4, 6, 7, 8, 10, 11, 12, 13, 14, 15};
    int          passes[8]  = '{'h56, 'h2B, 'h56, 'h2B, 'h2B, 'h56, 'h2B, 'h56};
    logic [39:0] period;
    segment_t    segments[$];
    segment_t    segment;
    logic [63:0] code[$];
    expected_t   stream[$];

    // segments: every timing set, then eight one-word segments of many passes
    segment = '{1'b0, 0, 0, 5, 1, 5};
    segments.push_back(segment);
    segment = '{1'b0, 0, 6, 9, 1, 9};
    segments.push_back(segment);
    for (int index = 2; index < 16; index++) begin
      segment = '{1'b0, 0, 10 + 3 * (index - 2), 12 + 3 * (index - 2), 1, order[index]};
      segments.push_back(segment);
    end
    for (int index = 0; index < 8; index++) begin
      segment = '{1'b0, 0, 60 + index, 60 + index, passes[index], 3};
      segments.push_back(segment);
    end

    for (int k = 0; k < 4; k++)
      load_bank(k, 0);

    foreach (segments[index])
      code.push_back(play_instruction(segments[index]));
    code.push_back(STOP_INSTRUCTION);
    for (int k = 0; k < 4; k++)
      write_program(32 * k, code);

    foreach (order[index])
      for (int k = 0; k < 4; k++) begin
        period = (order[index] == 11) ? 40'h00_0000_8000 : {24'(cycles[order[index]]), 16'h0000};
        send(dcfg_word(k, 8'(order[index]), period));
      end
    for (int k = 0; k < 4; k++) begin
      send(dcfg_word(k, REG_PIN_ENABLE, 40'h00_0000_FFFF));
      send(dcfg_word(k, REG_CMP_MASK, 40'h00_FFFF_FFFF));
      send(tcfg_word(TOP_START_PC + 8'(k), 40'(32 * k)));
    end
    send(cmd_word(4'hF, CMD_RUN));
    wait_host_idle();

    for (int k = 0; k < 4; k++) begin
      stream.delete();
      expand(k, segments, cycles, stream);
      wait_vectors(k, stream.size(), 8000);
    end
    wait_done();
    wait_seq(200);
    for (int k = 0; k < 4; k++) begin
      stream.delete();
      expand(k, segments, cycles, stream);
      check_stream(k, stream);
    end
  endtask

  // =========================================================================
  // Test: halt on the START of a gated segment
  // =========================================================================

  // Each domain waits on a gated segment for a WAIT_TIME whose target is
  // also the armed halt time, so START and the halt fall due together. The
  // segment must then be played to its end, whatever part of it came before
  // the halt, once from its start and again from a halt point no later than
  // where it stopped.
  task automatic test_halt_start();
    int          cycles[16] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    logic [31:0] time_base = 32'h0001_0000;
    logic [31:0] target;
    segment_t    segments[$];
    segment_t    segment;
    logic [63:0] code[$];
    expected_t   stream[$];
    int          waited;

    target = time_base + 32'd200;
    segment = '{1'b1, 0, 0, 15, 1, 0};
    segments.push_back(segment);
    code.push_back(play_instruction(segment));
    code.push_back(wait_instruction(target));
    code.push_back(STOP_INSTRUCTION);

    for (int k = 0; k < 4; k++) begin
      load_bank(k, 0);
      write_program(16 * k, code);
      send(tcfg_word(TOP_START_PC + 8'(k), 40'(16 * k)));
    end
    wait_host_idle();

    load_time(time_base);
    send(tcfg_word(TOP_HALT_TIME, 40'(target)));
    send(tcfg_word(TOP_HALT_ARM, 40'h1F));
    send(cmd_word(4'hF, CMD_RUN));
    wait_host_idle();

    waited = 0;
    while (halted_masks.size() == 0) begin
      @(negedge clk_seq);
      if (++waited > 2000)
        timeout("the HALTED word of the armed halt");
    end
    if (halted_masks[0] !== 4'hF)
      fail($sformatf("HALTED word names domains %b, expected 1111", halted_masks[0]));

    wait_seq(40);
    send(cmd_word(4'hF, CMD_RESUME));

    waited = 0;
    while (resumed_masks.size() == 0) begin
      @(negedge clk_seq);
      if (++waited > 2000)
        timeout("the RESUMED word");
    end
    if (resumed_masks[0] !== 4'hF)
      fail($sformatf("RESUMED word names domains %b, expected 1111", resumed_masks[0]));

    wait_done();
    wait_seq(200);
    if (halted_masks.size() != 1 || resumed_masks.size() != 1)
      fail($sformatf("%0d HALTED and %0d RESUMED words, expected one each", halted_masks.size(),
                     resumed_masks.size()));

    for (int k = 0; k < 4; k++) begin
      int  count;
      bit  found;
      stream.delete();
      expand(k, segments, cycles, stream);
      count = vectors[k].size();
      found = 1'b0;

      // a prefix of played vectors, then a replay to the end from a point
      // no later than the end of that prefix
      for (int resume_from = 0; resume_from <= 16 && !found; resume_from++) begin
        int played;
        bit same;
        played = count - (16 - resume_from);
        if (played < resume_from || played > 16)
          continue;
        same = 1'b1;
        for (int index = 0; index < count; index++) begin
          int wanted;
          wanted = (index < played) ? index : resume_from + (index - played);
          if (vectors[k][index].code !== stream[wanted].code || vectors[k][index].tset !== stream[wanted].tset)
            same = 1'b0;
        end
        found = same;
      end
      if (!found)
        fail($sformatf("domain %0d presented %0d vectors that are not its gated segment played to the end",
                       k, count));
    end
  endtask

  // =========================================================================
  // Test: clk_seq resets against the token link
  // =========================================================================

  // Short rst_seq_n pulses between token bursts, at phases spread over a
  // clk_sync cycle. The token FIFO must come back empty, and every token
  // sent after the reset must leave once, in order.
  task automatic test_link_reset();
    real pulse_ns[6] = '{3.0, 40.0, 1.0, 12.0, 3.0, 25.0};
    int  token;

    token = 8'h41;
    for (int trial = 0; trial < 6; trial++) begin
      for (int index = 0; index < 3; index++)
        send_token(8'(token++));
      wait_host_idle();
      wait_tokens();
      wait_seq(10);

      @(posedge clk_sync);
      #(2.0 + 3.3 * trial);
      rst_seq_n = 1'b0;
      #(pulse_ns[trial]);
      rst_seq_n = 1'b1;

      repeat (40) @(posedge clk_sync);
      wait_link();
      for (int index = 0; index < 2; index++)
        send_token(8'(token++));
      wait_host_idle();
      wait_tokens();
    end
    repeat (40) @(posedge clk_sync);
  endtask

  // =========================================================================
  // Test: lost records past 16 bits
  // =========================================================================

  // Every pin compares high against a comparator held low, so every vector
  // fails. With the egress link stopped the partition FIFOs fill and the
  // rest of the 65,792 records are lost, which takes the lost-records
  // counter across its 16-bit carry. Sent and lost records must add up.
  task automatic test_lost_carry();
    int       total;
    int       quiet;
    int       seen;
    segment_t segment;
    logic [63:0] code[$];

    segment = '{1'b0, 0, 0, 255, 257, 0};
    total = 256 * 257;
    code.push_back(play_instruction(segment));
    code.push_back(STOP_INSTRUCTION);

    for (int k = 0; k < 4; k++) begin
      send(vload_header(k, 0, 0, 256));
      for (int address = 0; address < 256; address++)
        send(64'h9999_9999_9999_9999);
      write_program(16 * k, code);
      send(tcfg_word(TOP_START_PC + 8'(k), 40'(16 * k)));
    end
    wait_host_idle();

    tx_ready_enable = 1'b0;
    send(cmd_word(4'hF, CMD_RUN));
    wait_host_idle();
    for (int k = 0; k < 4; k++)
      wait_vectors(k, total, total + 2000);
    wait_seq(100);

    // drain the egress link until it is quiet
    tx_ready_enable = 1'b1;
    wait_done();
    quiet = 0;
    seen = egress_words;
    while (quiet < 400) begin
      @(negedge clk_seq);
      quiet = (egress_words == seen) ? quiet + 1 : 0;
      seen = egress_words;
    end

    send(cmd_word(4'hF, CMD_STATUS));
    quiet = 0;
    while (status_words[0] < 5 || status_words[1] < 5 || status_words[2] < 5 || status_words[3] < 5) begin
      @(negedge clk_seq);
      if (++quiet > 4000)
        timeout("STATUS words");
    end

    for (int k = 0; k < 4; k++) begin
      if (vectors[k].size() != total)
        fail($sformatf("domain %0d presented %0d vectors, expected %0d", k, vectors[k].size(), total));
      if (status_value[k][2] != fail_records[k])
        fail($sformatf("domain %0d fail-records counter is %0d, %0d records were received", k,
                       status_value[k][2], fail_records[k]));
      if (status_value[k][3] != 32'(total) - fail_records[k])
        fail($sformatf("domain %0d lost-records counter is %0d, expected %0d", k, status_value[k][3],
                       total - int'(fail_records[k])));
      if (status_value[k][3] < 32'd65536)
        fail($sformatf("domain %0d lost %0d records, too few to carry into bit 16", k, status_value[k][3]));
    end
  endtask

  // =========================================================================
  // Test: order of table fetches
  // =========================================================================

  // Each masked domain plays bank 0 words 0 to 7 once and stops. The order
  // gives the domains from the one whose first fetch is served first, or is
  // empty where it is not checked.
  task automatic run_fetch_round(logic [3:0] mask, int order[$]);
    int base[4];
    int done_base[4];
    int cycles;
    bit waiting;

    for (int k = 0; k < 4; k++) begin
      base[k]      = vectors[k].size();
      done_base[k] = done_words[k];
    end
    send(cmd_word(mask, CMD_RUN));
    wait_host_idle();

    cycles  = 0;
    waiting = 1'b1;
    while (waiting) begin
      @(negedge clk_seq);
      waiting = 1'b0;
      for (int k = 0; k < 4; k++)
        if (mask[k] && done_words[k] == done_base[k])
          waiting = 1'b1;
      if (++cycles > 4000)
        timeout($sformatf("DONE words of the RUN with mask %b", mask));
    end
    wait_seq(100);

    for (int k = 0; k < 4; k++) begin
      int count;
      count = vectors[k].size() - base[k];
      if (count != (mask[k] ? 8 : 0)) begin
        fail($sformatf("RUN with mask %b: domain %0d presented %0d vectors, expected %0d", mask, k, count,
                       mask[k] ? 8 : 0));
        return;
      end
      for (int index = 0; index < count; index++)
        if (vectors[k][base[k] + index].code !== vector_word(k, 0, index)) begin
          fail($sformatf("RUN with mask %b: domain %0d vector %0d is %h, expected %h", mask, k, index,
                         vectors[k][base[k] + index].code, vector_word(k, 0, index)));
          return;
        end
    end

    // first vectors one edge apart in the order of service
    foreach (order[position]) begin
      longint offset;
      offset = vectors[order[position]][base[order[position]]].edge_index
             - vectors[order[0]][base[order[0]]].edge_index;
      if (offset != position)
        fail($sformatf("RUN with mask %b: domain %0d started %0d edges after domain %0d, expected %0d", mask,
                       order[position], offset, order[0], position));
    end
  endtask

  // A RUN of all four makes every sequencer ask the branch table for its
  // first instruction in one cycle. Fetches are served one a cycle and the
  // path from fetch to formatter port is alike in every domain, so the first
  // vectors leave one edge apart in service order: 0, 1, 2, 3 after reset.
  // A RUN of domain 2 alone makes it the one served last, so the next RUN of
  // all four is served 3, 0, 1, 2. In the middle round domain 2 matches every
  // response and two tokens arrive, to have MATCH and TOKEN words.
  task automatic test_fetch_order();
    int          empty[$];
    segment_t    segment;
    logic [63:0] code[$];

    segment = '{1'b0, 0, 0, 7, 1, 0};
    code.push_back(play_instruction(segment));
    code.push_back(STOP_INSTRUCTION);
    for (int k = 0; k < 4; k++) begin
      load_bank(k, 0);
      write_program(16 * k, code);
      send(tcfg_word(TOP_START_PC + 8'(k), 40'(16 * k)));
    end
    wait_host_idle();
    wait_seq(100);

    run_fetch_round(4'hF, '{0, 1, 2, 3});

    load_time(32'h0002_0000);
    sync_rx_queue.push_back(8'h5A);
    sync_rx_queue.push_back(8'hA5);
    send(dcfg_word(2, REG_MATCH_ENABLE, 40'h1));
    wait_host_idle();
    wait_seq(100);
    run_fetch_round(4'h4, empty);

    send(dcfg_word(2, REG_MATCH_ENABLE, 40'h0));
    wait_host_idle();
    wait_seq(100);
    run_fetch_round(4'hF, '{3, 0, 1, 2});

    if (tokens_received.size() != 2 || tokens_received[0] !== 8'h5A || tokens_received[1] !== 8'hA5)
      fail($sformatf("%0d TOKEN words %p, expected 5a then a5", tokens_received.size(), tokens_received));
    if (words_by_type[4] == 0)
      fail("no MATCH word from the matches of domain 2");
  endtask

  // =========================================================================
  // Test: HALTED words behind a stopped egress link
  // =========================================================================

  typedef struct {
    logic [3:0] mask;
    bit         time_valid;
    longint     sync_index;
  } halt_note_t;

  logic [31:0] time_base   = '0;
  longint      time_edge   = 0;
  bit          time_loaded = 1'b0;

  // The count is the loaded value from the clk_sync cycle after the last
  // byte is taken, one up in each cycle after that.
  task automatic settle_time(logic [31:0] value);
    load_time(value);
    while (sync_rx_queue.size() > 0)
      @(negedge clk_sync);
    @(posedge clk_sync);
    time_base   = value;
    time_edge   = sync_edge + 1;
    time_loaded = 1'b1;
  endtask

  task automatic wait_egress_quiet(int cycles);
    int          quiet;
    int unsigned seen;
    quiet = 0;
    seen  = egress_words;
    while (quiet < cycles) begin
      @(negedge clk_seq);
      quiet = (egress_words == seen) ? quiet + 1 : 0;
      seen  = egress_words;
    end
  endtask

  task automatic send_halt(logic [3:0] mask, ref halt_note_t notes[$]);
    halt_note_t note;
    send(cmd_word(mask, CMD_HALT));
    note.mask       = mask;
    note.time_valid = time_loaded;
    note.sync_index = sync_edge;
    notes.push_back(note);
  endtask

  function automatic string mask_list(halt_note_t notes[$]);
    string text;
    text = "";
    foreach (notes[index])
      text = {text, (index > 0) ? " " : "", $sformatf("%b", notes[index].mask)};
    return text;
  endfunction

  // Four halts of idle domains and a resume of all four, then more halts,
  // all while the host holds host_tx_ready low behind two STATUS commands.
  // Each decision must reach the host as its own HALTED word, in decision
  // order, once the link runs. The RESUMED word cannot pass the HALTED
  // words that waited before it. A HALTED word carries time valid only once
  // a time load has landed, and then the count at its decoding, checked
  // within a window that covers the link and the time synchronizer.
  task automatic run_halt_round(int round, logic [3:0] first[4], int spacing[4], logic [3:0] later[$]);
    halt_note_t  notes[$];
    logic [63:0] halted[$];
    int          halted_at[$];
    logic [3:0]  resumed[$];
    int          resumed_at[$];
    int          status_base[4];
    int          control_base;
    int          resumed_base;
    int          waited;
    logic [3:0]  still_halted;

    wait_egress_quiet(100);
    tx_ready_enable = 1'b0;
    wait_seq(4);
    control_words.delete();
    for (int k = 0; k < 4; k++)
      status_base[k] = status_words[k];

    // egress FIFO and output register full
    send(cmd_word(4'hF, CMD_STATUS));
    send(cmd_word(4'hF, CMD_STATUS));
    wait_host_idle();
    wait_seq(200);

    foreach (first[index]) begin
      send_halt(first[index], notes);
      wait_seq(spacing[index]);
    end
    wait_host_idle();

    send(cmd_word(4'hF, CMD_RESUME));
    if (!time_loaded)
      settle_time(32'h0004_0000);
    wait_seq(400);

    still_halted = '0;
    foreach (later[index]) begin
      send_halt(later[index], notes);
      still_halted |= later[index];
      wait_seq(40);
    end
    wait_seq(360);

    tx_ready_enable = 1'b1;
    wait_egress_quiet(300);

    // HALTED and RESUMED words in arrival order
    foreach (control_words[index])
      if (control_words[index][63:60] == 4'h5) begin
        halted.push_back(control_words[index]);
        halted_at.push_back(index);
      end else begin
        resumed.push_back(control_words[index][51:48]);
        resumed_at.push_back(index);
      end

    if (halted.size() != notes.size())
      fail($sformatf("round %0d: %0d HALTED words for %0d halt decisions, expected one each (masks %s)", round,
                     halted.size(), notes.size(), mask_list(notes)));
    for (int index = 0; index < halted.size() && index < notes.size(); index++) begin
      logic [31:0] expected;
      logic [31:0] difference;
      if (halted[index][51:48] !== notes[index].mask) begin
        fail($sformatf("round %0d: HALTED word %0d names domains %b, expected %b (masks %s)", round, index + 1,
                       halted[index][51:48], notes[index].mask, mask_list(notes)));
        break;
      end
      if (halted[index][32] !== notes[index].time_valid) begin
        fail($sformatf("round %0d: HALTED word %0d (domains %b) has time valid %b, expected %b", round,
                       index + 1, notes[index].mask, halted[index][32], notes[index].time_valid));
        continue;
      end
      if (!notes[index].time_valid)
        continue;
      expected   = time_base + 32'(notes[index].sync_index - time_edge);
      difference = halted[index][31:0] - expected;
      if ($signed(difference) < -4 || $signed(difference) > 8)
        fail($sformatf("round %0d: HALTED word %0d (domains %b) has time %0d, expected %0d to %0d", round,
                       index + 1, notes[index].mask, halted[index][31:0], expected - 32'd4, expected + 32'd8));
    end

    if (resumed.size() != 1 || resumed[0] !== 4'hF)
      fail($sformatf("round %0d: RESUMED words %p, expected one naming 1111", round, resumed));
    else if (halted_at.size() >= 4 && resumed_at[0] < halted_at[3])
      fail($sformatf("round %0d: RESUMED word came ahead of the HALTED word of the fourth halt", round));

    for (int k = 0; k < 4; k++)
      if (status_words[k] < status_base[k] + 5)
        fail($sformatf("round %0d: domain %0d sent %0d STATUS words, expected at least 5", round, k,
                       status_words[k] - status_base[k]));

    // the later halts stand
    control_base = control_words.size();
    resumed_base = resumed_masks.size();
    send(cmd_word(still_halted, CMD_RESUME));
    waited = 0;
    while (resumed_masks.size() == resumed_base) begin
      @(negedge clk_seq);
      if (++waited > 2000)
        timeout($sformatf("the RESUMED word of the resume of %b", still_halted));
    end
    if (resumed_masks[resumed_base] !== still_halted)
      fail($sformatf("round %0d: RESUMED word names domains %b, expected %b", round,
                     resumed_masks[resumed_base], still_halted));
    wait_egress_quiet(200);
    if (control_words.size() != control_base + 1)
      fail($sformatf("round %0d: %0d HALTED or RESUMED words after the last resume, expected one", round,
                     control_words.size() - control_base));
  endtask

  // Round 1 starts with the time invalid and loads it during the first
  // resume. Round 2 reorders the halts and changes the spacing. Round 3
  // halts every domain again after the resume, which gives the most
  // decisions that can wait, because the next resume waits for the
  // RESUMED word.
  task automatic test_halted_queue();
    run_halt_round(1, '{4'h1, 4'h2, 4'h4, 4'h8}, '{10, 25, 40, 20}, '{4'h1, 4'h2});
    run_halt_round(2, '{4'h8, 4'h1, 4'h4, 4'h2}, '{40, 10, 25, 30}, '{4'h4, 4'h8});
    run_halt_round(3, '{4'h2, 4'h8, 4'h1, 4'h4}, '{25, 40, 10, 15}, '{4'h4, 4'h1, 4'h8, 4'h2});
  endtask

  // =========================================================================
  // Test: DCFG packets right behind a command
  // =========================================================================

  int          burst_stall_cycles = 0;
  bit          in_burst           = 1'b0;
  int          expected_period[4][16];

  always @(posedge clk_host)
    if (in_burst && host_rx_valid === 1'b1 && host_rx_ready !== 1'b1)
      burst_stall_cycles++;

  // Returns one clk_host cycle before a rising edge whose offset from the
  // last clk_seq rising edge lies up to 0.15 ns above the target. A word
  // sent on return is taken at that edge.
  task automatic wait_host_offset(real target_ns, output real offset_ns);
    real offset;
    real distance;
    int  cycles;
    bit  found;
    cycles = 0;
    found  = 1'b0;
    while (!found) begin
      @(posedge clk_host);
      offset = $realtime + host_period_ns - seq_rise_ns;
      while (offset >= seq_period_ns)
        offset -= seq_period_ns;
      distance = offset - target_ns;
      if (distance < 0.0)
        distance += seq_period_ns;
      found = (distance < 0.15);
      if (++cycles > 2000)
        timeout($sformatf("a clk_host edge %0.2f ns after a clk_seq edge", target_ns));
    end
    offset_ns = offset;
  endtask

  task automatic read_status(int k);
    int base;
    int waited;
    base = status_words[k];
    send(cmd_word(4'(1 << k), CMD_STATUS));
    waited = 0;
    while (status_words[k] < base + 5) begin
      @(negedge clk_seq);
      if (++waited > 2000)
        timeout($sformatf("STATUS words of domain %0d", k));
    end
    wait_seq(20);
  endtask

  function automatic logic [39:0] period_value(int cycles);
    return {24'(cycles), 16'h0000};
  endfunction

  // Plays timing sets 1 to 4, two vectors each, and returns a bit for each
  // set whose vectors were not its expected period apart.
  task automatic play_check(int k, int burst, output logic [4:0] wrong);
    segment_t  segments[$];
    segment_t  segment;
    expected_t stream[$];
    int        cycles[16];

    wrong = '0;
    for (int set = 1; set <= 4; set++) begin
      segment = '{1'b0, 0, 2 * (set - 1), 2 * (set - 1) + 1, 1, set};
      segments.push_back(segment);
    end
    foreach (cycles[set])
      cycles[set] = expected_period[k][set];
    expand(k, segments, cycles, stream);

    vectors[k].delete();
    send(cmd_word(4'(1 << k), CMD_RUN));
    wait_host_idle();
    wait_vectors(k, stream.size(), 2000);
    wait_seq(60);

    if (vectors[k].size() != stream.size()) begin
      fail($sformatf("burst %0d: domain %0d presented %0d vectors, expected %0d", burst, k, vectors[k].size(),
                     stream.size()));
      wrong[0] = 1'b1;
      return;
    end
    foreach (stream[index])
      if (vectors[k][index].code !== stream[index].code || vectors[k][index].tset !== stream[index].tset) begin
        fail($sformatf("burst %0d: domain %0d vector %0d is %h tset %0d, expected %h tset %0d", burst, k, index,
                       vectors[k][index].code, vectors[k][index].tset, stream[index].code, stream[index].tset));
        wrong[0] = 1'b1;
        return;
      end
    for (int set = 1; set <= 4; set++) begin
      longint gap;
      gap = vectors[k][2 * set - 1].edge_index - vectors[k][2 * set - 2].edge_index;
      if (gap != longint'(expected_period[k][set]))
        wrong[set] = 1'b1;
    end
  endtask

  // Every burst is a command for one idle domain followed at once by DCFG
  // packets to TSET_PERIOD[1] upward, a word in every clk_host cycle. The
  // values alternate from burst to burst, so a write that does not act
  // leaves the previous value and shows in the playback that follows. The
  // start of each burst is placed at its own offset from clk_seq, in steps
  // of 1/24 of its period, because the decoding cycle of each packet
  // depends on that offset. After a mismatch the registers are written
  // again one at a time, so every burst is judged on its own.
  task automatic test_dcfg_burst();
    string       kind_name[5]   = '{"STOP then 2 DCFG", "RUN of a STOP then 2 DCFG", "STOP then 3 DCFG",
                                    "STOP then 4 DCFG", "RUN of a STOP then 4 DCFG"};
    bit          kind_run[5]    = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
    int          kind_writes[5] = '{2, 2, 3, 4, 4};
    int          writes_done[4];
    logic [31:0] dropped_last[4];
    logic [63:0] code[$];
    segment_t    segment;
    int          burst;
    int          lost_bursts;

    // playback program at 16k, a lone STOP at 16k + 8
    for (int set = 1; set <= 4; set++) begin
      segment = '{1'b0, 0, 2 * (set - 1), 2 * (set - 1) + 1, 1, set};
      code.push_back(play_instruction(segment));
    end
    code.push_back(STOP_INSTRUCTION);
    for (int k = 0; k < 4; k++) begin
      load_bank(k, 0);
      write_program(16 * k, code);
      send(twrite_header(16 * k + 8));
      send(STOP_INSTRUCTION);
      send(tcfg_word(TOP_START_PC + 8'(k), 40'(16 * k)));
      writes_done[k]  = 0;
      dropped_last[k] = '0;
      for (int set = 0; set < 16; set++)
        expected_period[k][set] = 1;
    end
    wait_host_idle();
    wait_seq(100);

    burst       = 0;
    lost_bursts = 0;
    for (int variant = 0; variant < 5; variant++)
      for (int step = 0; step < 6; step++)
        for (int k = 0; k < 4; k++) begin
          real         offset;
          string       setting;
          int          done_base;
          logic [4:0]  wrong;
          logic [31:0] dropped;
          logic [63:0] words[$];

          if (kind_run[variant]) begin
            send(tcfg_word(TOP_START_PC + 8'(k), 40'(16 * k + 8)));
            wait_host_idle();
            wait_seq(10);
          end
          done_base = done_words[k];
          vectors[k].delete();

          words.push_back(cmd_word(4'(1 << k), kind_run[variant] ? CMD_RUN : CMD_STOP));
          for (int set = 1; set <= kind_writes[variant]; set++) begin
            expected_period[k][set] = set + 1 + 2 * (writes_done[k] % 2);
            words.push_back(dcfg_word(k, 8'(set), period_value(expected_period[k][set])));
          end
          writes_done[k]++;

          wait_host_offset(seq_period_ns * real'((burst * 7) % 24) / 24.0, offset);
          in_burst = 1'b1;
          foreach (words[index])
            send(words[index]);
          wait_host_idle();
          in_burst = 1'b0;
          wait_seq(20);

          if (kind_run[variant]) begin
            int waited;
            waited = 0;
            while (done_words[k] == done_base) begin
              @(negedge clk_seq);
              if (++waited > 2000)
                timeout($sformatf("burst %0d: DONE word of domain %0d", burst, k));
            end
            send(tcfg_word(TOP_START_PC + 8'(k), 40'(16 * k)));
            wait_host_idle();
          end
          if (vectors[k].size() != 0)
            fail($sformatf("burst %0d: domain %0d presented %0d vectors before its playback", burst, k,
                           vectors[k].size()));

          play_check(k, burst, wrong);
          read_status(k);
          dropped = status_value[k][0];

          setting = $sformatf("burst %0d (domain %0d, %s, first word %0.2f ns after clk_seq)", burst, k,
                              kind_name[variant], offset);
          for (int set = 1; set <= 4; set++)
            if (wrong[set])
              fail($sformatf("%s: timing set %0d vectors %0d edges apart, expected %0d", setting, set,
                             vectors[k][2 * set - 1].edge_index - vectors[k][2 * set - 2].edge_index,
                             expected_period[k][set]));
          if (dropped != dropped_last[k])
            fail($sformatf("%s: dropped counter went from %0d to %0d", setting, dropped_last[k], dropped));

          if (wrong != '0 || dropped != dropped_last[k]) begin
            lost_bursts++;
            for (int set = 1; set <= 4; set++) begin
              send(dcfg_word(k, 8'(set), period_value(expected_period[k][set])));
              wait_host_idle();
              wait_seq(10);
            end
          end
          dropped_last[k] = dropped;
          burst++;
        end

    // whole-run counters
    for (int k = 0; k < 4; k++)
      read_status(k);
    for (int k = 0; k < 4; k++)
      if (status_value[k][0] != 32'd0)
        fail($sformatf("domain %0d dropped counter is %0d after the bursts, expected 0", k,
                       status_value[k][0]));
    if (burst_stall_cycles != 0)
      fail($sformatf("host_rx_ready was 0 in %0d cycles inside bursts, so the link was not back to back",
                     burst_stall_cycles));
    $display("%0d of %0d bursts lost a DCFG write", lost_bursts, burst);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    #0.002;
    fork
      begin
        while ($realtime < watchdog_ns)
          #1000.0;
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    join_none

    power_on_reset();
    case (test_name)
      "timing_sets": test_timing_sets();
      "halt_start":  test_halt_start();
      "link_reset":  test_link_reset();
      "lost_carry":  test_lost_carry();
      "fetch_order": test_fetch_order();
      "halted_queue": test_halted_queue();
      "dcfg_burst":  test_dcfg_burst();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
