diff -ru a/rtl/seq_sync_ctrl.sv b/rtl/seq_sync_ctrl.sv
--- a/rtl/seq_sync_ctrl.sv
+++ b/rtl/seq_sync_ctrl.sv
@@ -581,11 +581,15 @@
 
   logic       halt_token_valid;
   logic [7:0] halt_token;
+  logic       command_token;
   logic       host_token_waiting;
   logic [7:0] host_token_value;
 
-  assign halt_token_valid = sync_tx_on_halt && (match_halts != 4'd0);
-  assign halt_token       = {4'h1, match_groups};
+  // A HALT command with a mask sends its own halt token, and a match halt
+  // in the same cycle shares it.
+  assign command_token    = sync_tx_on_halt && host_command && (command_code == CODE_HALT) && (command_mask != 4'd0);
+  assign halt_token_valid = (sync_tx_on_halt && (match_halts != 4'd0)) || command_token;
+  assign halt_token       = {4'h1, match_groups | (command_token ? command_mask : 4'd0)};
 
   logic token_clk;
   logic token_wait_clk;
@@ -607,12 +611,12 @@
     end
   end
 
-  // The token gates open on any match capture or host token, and the
-  // halt decode, which passes the halt groups, stays in front of the
-  // registers.
+  // The token gates open on any match capture, command token or host
+  // token, and the halt decode, which passes the halt groups, stays in front
+  // of the registers.
   seq_clock_gate u_token_gate (
     .clk         (clk),
-    .enable      ((sync_tx_on_halt && (match_capture != 4'd0)) || host_token_waiting || host_token),
+    .enable      ((sync_tx_on_halt && (match_capture != 4'd0)) || command_token || host_token_waiting || host_token),
     .reset_n     (rst_n),
     .test_enable (scan_en),
     .gated_clk   (token_clk)
diff -ru a/rtl/seq_sync_port.sv b/rtl/seq_sync_port.sv
--- a/rtl/seq_sync_port.sv
+++ b/rtl/seq_sync_port.sv
@@ -67,6 +67,7 @@
   // clk_seq side
   logic        tx_wr_run;
   logic [3:0]  tx_wr_free;
+  logic        tx_room;
   logic [1:0]  time_seq_state;
   logic        time_seq_linked;
   logic        time_seq_run;
@@ -262,6 +263,10 @@
     .rd_run       ()
   );
 
+  // The last free entry is kept for a halt token (0x10 to 0x1F), so a burst
+  // of host tokens cannot crowd out the halt that the other site must see.
+  assign tx_room = (tx_token[7:4] == 4'h1) ? (tx_wr_free != 4'd0) : (tx_wr_free > 4'd1);
+
   seq_async_fifo #(
     .WIDTH      (8),
     .ADDR_WIDTH (3)
@@ -269,7 +274,7 @@
     .scan_en      (scan_en),
     .wr_clk       (clk_seq),
     .wr_rst_n     (rst_seq_sync_n),
-    .wr_en        (tx_valid & tx_wr_run & (tx_wr_free != 4'd0)),
+    .wr_en        (tx_valid & tx_wr_run & tx_room),
     .wr_data      (tx_token),
     .wr_hold      (1'b0),
     .wr_linked    (),
--- a/model/seq_model_pkg.sv
+++ b/model/seq_model_pkg.sv
@@ -1031,4 +1031,119 @@
     endfunction
   endclass
 
+  // =========================================================================
+  // Sync bus transmit
+  // =========================================================================
+
+  localparam logic [7:0] TOKEN_HALT       = 8'h10;
+  localparam int         TX_TOKEN_ENTRIES = 8;
+
+  // Tokens 0x10 to 0x1F halt the other site.
+  function automatic bit is_halt_token(logic [7:0] token);
+    return token[7:4] == TOKEN_HALT[7:4];
+  endfunction
+
+  function automatic logic [7:0] halt_token(logic [3:0] mask);
+    return TOKEN_HALT | 8'(mask);
+  endfunction
+
+  // A HALT command sends its own halt token whatever the state of the
+  // domains that it names, so the other site stops with this one.
+  function automatic bit command_sends_token(bit sync_tx_on_halt, logic [3:0] mask);
+    return sync_tx_on_halt && mask != 4'h0;
+  endfunction
+
+  // The last free entry of the transmit FIFO is kept for a halt token.
+  function automatic bit token_fits(logic [7:0] token, int free_entries);
+    return is_halt_token(token) ? free_entries >= 1 : free_entries >= 2;
+  endfunction
+
+  typedef struct {
+    logic [7:0] token;
+    bit         required;
+  } tx_token_t;
+
+  // Tokens written to the transmit FIFO from an empty start, in link order,
+  // and the tokens seen on the bus. The FIFO drains while it fills, so only
+  // a lower bound of its free entries is known: a token that fits that
+  // bound must be sent, and any other may be dropped.
+  class seq_sync_tx_model;
+    tx_token_t  expected[$];
+    logic [7:0] seen[$];
+    int         free_low;
+
+    function new();
+      start();
+    endfunction
+
+    // the FIFO is empty and both sides have settled
+    function void start();
+      expected.delete();
+      seen.delete();
+      free_low = TX_TOKEN_ENTRIES;
+    endfunction
+
+    // A token that may be dropped leaves the bound as it was: written, an
+    // ordinary token still leaves one entry free.
+    function void expect_token(logic [7:0] token);
+      tx_token_t entry;
+      entry.token = token;
+      entry.required = token_fits(token, free_low);
+      if (entry.required)
+        free_low--;
+      expected.push_back(entry);
+    endfunction
+
+    function void observe(logic [7:0] token);
+      seen.push_back(token);
+    endfunction
+
+    function string listing();
+      string text;
+      text = " expected";
+      foreach (expected[index])
+        text = {text, $sformatf(" %h%s", expected[index].token, expected[index].required ? "" : "?")};
+      text = {text, ", seen"};
+      foreach (seen[index])
+        text = {text, $sformatf(" %h", seen[index])};
+      return text;
+    endfunction
+
+    // Seen tokens must be expected ones, in order and each at most once,
+    // and every required token must be seen. Returns the number of
+    // expected tokens that were dropped.
+    function int unsigned check(string name);
+      int unsigned position;
+      int unsigned dropped;
+      position = 0;
+      dropped = 0;
+      foreach (seen[index]) begin
+        while (position < expected.size() && expected[position].token != seen[index]) begin
+          if (expected[position].required) begin
+            report_error($sformatf("%s: token %h was not sent on the sync bus;%s", name,
+                                   expected[position].token, listing()));
+            return dropped;
+          end
+          dropped++;
+          position++;
+        end
+        if (position >= expected.size()) begin
+          report_error($sformatf("%s: token %h on the sync bus was not expected there;%s", name, seen[index],
+                                 listing()));
+          return dropped;
+        end
+        position++;
+      end
+      for (; position < expected.size(); position++) begin
+        if (expected[position].required) begin
+          report_error($sformatf("%s: token %h was not sent on the sync bus;%s", name, expected[position].token,
+                                 listing()));
+          return dropped;
+        end
+        dropped++;
+      end
+      return dropped;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/olesno_seq_tb.sv
+++ b/tb/olesno_seq_tb.sv
@@ -248,6 +248,10 @@
   logic [7:0]  tx_tokens_seen[$];
   logic [7:0]  halt_tokens_expected[$];
 
+  // sync transmit in link order, for the halt token run
+  seq_sync_tx_model sync_tx;
+  bit          tx_ordered;
+
   // time base as loaded by the bench
   bit          time_loaded;
   logic [31:0] time_origin_value;
@@ -285,6 +289,8 @@
   int unsigned    halted_words;
   longint         halt_latency_worst;
   bit             halt_latency_measured;
+  bit             halts_may_merge;
+  int unsigned    merged_halts;
 
   // checks of outputs
   bit          xcheck_on;
@@ -345,6 +351,10 @@
     halted_words = 0;
     halt_latency_worst = 0;
     halt_latency_measured = 1'b0;
+    halts_may_merge = 1'b0;
+    merged_halts = 0;
+    sync_tx = new();
+    tx_ordered = 1'b0;
     xcheck_on = 1'b0;
     seq_in_reset = 1'b1;
     host_in_reset = 1'b1;
@@ -527,6 +537,10 @@
   function automatic void sync_token_seen(logic [7:0] token);
     if (trace)
       $display("%0.3f ns: sync transmit %h", $realtime, token);
+    if (tx_ordered) begin
+      sync_tx.observe(token);
+      return;
+    end
     foreach (halt_tokens_expected[index])
       if (halt_tokens_expected[index] == token) begin
         halt_tokens_expected.delete(index);
@@ -744,7 +758,14 @@
     halt.time_checked = time_loaded;
     expected_halts.push_back(halt);
     if (sync_tx_on_halt)
-      halt_tokens_expected.push_back(8'h10 | 8'(halt_group[k]));
+      expect_halt_token(halt_group[k]);
+  endfunction
+
+  function automatic void expect_halt_token(logic [3:0] mask);
+    if (tx_ordered)
+      sync_tx.expect_token(halt_token(mask));
+    else
+      halt_tokens_expected.push_back(halt_token(mask));
   endfunction
 
   // Halts that the bench requests by command, token or time, whose last
@@ -760,6 +781,35 @@
     expected_halts.push_back(halt);
   endfunction
 
+  // Two requests that set halt conditions in one cycle make one decision.
+  // The expected halt of that mask is taken, or else two expected halts
+  // whose masks join to it, timed by the one whose last edge is known.
+  function automatic expected_halt_t take_halt(logic [3:0] mask);
+    expected_halt_t halt;
+    foreach (expected_halts[index])
+      if (expected_halts[index].mask == mask) begin
+        halt = expected_halts[index];
+        expected_halts.delete(index);
+        return halt;
+      end
+    for (int first = 0; first < expected_halts.size(); first++)
+      for (int second = first + 1; second < expected_halts.size(); second++)
+        if ((expected_halts[first].mask | expected_halts[second].mask) == mask &&
+            (expected_halts[first].mask & expected_halts[second].mask) == 4'h0) begin
+          halt = expected_halts[first].known ? expected_halts[first] : expected_halts[second];
+          halt.mask = mask;
+          expected_halts.delete(second);
+          expected_halts.delete(first);
+          merged_halts++;
+          if (halt.known)
+            for (int k = 0; k < 4; k++)
+              if (mask[k] && !in_halt_window(k, halt.e0 + 3))
+                open_halt_window(k, halt.e0 + 3);
+          return halt;
+        end
+    return expected_halts.pop_front();
+  endfunction
+
   function automatic void halted_report(logic [3:0] mask, bit time_valid, logic [31:0] time_value);
     expected_halt_t halt;
     longint         low;
@@ -772,7 +822,10 @@
       fail($sformatf("HALTED word for mask %b that no request explains", mask));
       return;
     end
-    halt = expected_halts.pop_front();
+    if (halts_may_merge)
+      halt = take_halt(mask);
+    else
+      halt = expected_halts.pop_front();
     if (mask != halt.mask)
       fail($sformatf("HALTED word names domains %b, expected %b", mask, halt.mask));
     if (time_valid != halt.time_valid)
@@ -972,11 +1025,16 @@
 
   task automatic send_command(logic [3:0] mask, logic [3:0] code);
     send(cmd_word(mask, code));
+    if (code == CMD_HALT && command_sends_token(sync_tx_on_halt, mask))
+      expect_halt_token(mask);
   endtask
 
   task automatic send_token(logic [7:0] token);
     send(token_word(token));
-    tx_tokens_sent.push_back(token);
+    if (tx_ordered)
+      sync_tx.expect_token(token);
+    else
+      tx_tokens_sent.push_back(token);
   endtask
 
   task automatic write_code(int table_select, int base, logic [63:0] code[$]);
@@ -2081,6 +2139,270 @@
   endtask
 
   // =========================================================================
+  // Test: halt tokens on the sync bus
+  // =========================================================================
+
+  // The transmit FIFO is empty, and its free count settled, once every host
+  // word has been decoded and the bus has been idle for a while.
+  task automatic wait_sync_quiet();
+    int idle;
+    wait_host_idle();
+    wait_seq(30);
+    idle = 0;
+    while (idle < 12) begin
+      @(posedge clk_sync);
+      idle = (sync_tx_valid === 1'b1) ? 0 : idle + 1;
+    end
+  endtask
+
+  function automatic real edge_ns(longint edge_index);
+    return seq_rise_ns - real'(seq_rises - edge_index) * seq_period_ns;
+  endfunction
+
+  task automatic check_tokens(string step, output int unsigned dropped);
+    wait_sync_quiet();
+    dropped = sync_tx.check(step);
+    $display("%s:%s", step, sync_tx.listing());
+  endtask
+
+  task automatic test_halt_token();
+    localparam int PASSES = 28;
+    logic [63:0] code[$];
+    int          halts;
+    int unsigned dropped;
+    real         take_ns;
+    real         latency_ns;
+    int unsigned unions;
+    int unsigned apart;
+
+    for (int k = 0; k < 4; k++)
+      configure_domain(k, 2 + k, STYLE_MIXED);
+    set_register(3, REG_MATCH_MASK, 40'hFFFF_FFFF);
+    set_register(3, REG_MATCH_VALUE, 40'h6D3A_91C4);
+    set_register(3, REG_MATCH_ENABLE, 40'h1);
+    set_top(TOP_HALT_ON_MATCH, 40'h8);
+    set_top(TOP_HALT_GROUP + 3, 40'h8);
+    set_top(TOP_SYNC_TX_ON_HALT, 40'h1);
+    preload(4'hF);
+    for (int k = 0; k < 4; k++) begin
+      code.delete();
+      code.push_back(ins_play(0, 0, 0, 0, 255, PASSES, 0));
+      code.push_back(ins_stop());
+      write_code(0, 8 * k, code);
+      set_top(TOP_START_PC + k, 40'(8 * k));
+    end
+    wait_host_idle();
+    load_time(32'h0040_0000);
+    tx_ordered = 1'b1;
+    run_domains(4'hF);
+    wait_vector(3, 100);
+    halts = 0;
+
+    // HALT command alone, which also gives its decode latency
+    wait_sync_quiet();
+    sync_tx.start();
+    send_command(4'h3, CMD_HALT);
+    expect_halt(4'h3);
+    wait_host_idle();
+    take_ns = rx_taken_ns;
+    wait_halted(++halts);
+    latency_ns = edge_ns(model[0].last_edge - 1) - take_ns;
+    $display("HALT command decoded %0.3f ns after the link took it", latency_ns);
+    if (latency_ns < 20.0 || latency_ns > 400.0)
+      fail($sformatf("bench: HALT decode latency %0.3f ns is out of range", latency_ns));
+    wait_seq(20);
+    resume_domains(4'h3);
+    check_tokens("HALT 0011", dropped);
+
+    // between two TOKEN packets, in link order
+    sync_tx.start();
+    send_token(8'h21);
+    send_command(4'h3, CMD_HALT);
+    send_token(8'h22);
+    expect_halt(4'h3);
+    wait_halted(++halts);
+    wait_seq(20);
+    resume_domains(4'h3);
+    check_tokens("TOKEN, HALT 0011, TOKEN", dropped);
+
+    // SYNC_TX_ON_HALT clear
+    sync_tx.start();
+    set_top(TOP_SYNC_TX_ON_HALT, 40'h0);
+    send_token(8'h23);
+    send_command(4'h4, CMD_HALT);
+    send_token(8'h24);
+    expect_halt(4'h4);
+    wait_halted(++halts);
+    wait_seq(20);
+    resume_domains(4'h4);
+    set_top(TOP_SYNC_TX_ON_HALT, 40'h1);
+    check_tokens("HALT 0100 with SYNC_TX_ON_HALT clear", dropped);
+
+    // mask 0 halts nothing and sends nothing
+    sync_tx.start();
+    send_token(8'h25);
+    send_command(4'h0, CMD_HALT);
+    send_token(8'h26);
+    wait_seq(200);
+    check_tokens("HALT 0000", dropped);
+    if (halted_words != halts)
+      fail("HALT with mask 0 was reported as a halt");
+
+    // domains already halted: a token for the whole mask, no new decision
+    sync_tx.start();
+    send_command(4'h1, CMD_HALT);
+    expect_halt(4'h1);
+    wait_halted(++halts);
+    wait_seq(10);
+    send_command(4'h3, CMD_HALT);
+    expect_halt(4'h2);
+    wait_halted(++halts);
+    wait_seq(10);
+    send_command(4'h1, CMD_HALT);
+    wait_host_idle();
+    wait_seq(100);
+    if (halted_words != halts)
+      fail("HALT of a halted domain was reported as a new halt");
+    resume_domains(4'h3);
+    check_tokens("HALT of halted domains", dropped);
+
+    // external halt token: no echo
+    sync_tx.start();
+    sync_rx_queue.push_back(8'h14);
+    expect_halt(4'h4);
+    wait_halted(++halts);
+    wait_seq(20);
+    resume_domains(4'h4);
+    check_tokens("external halt 0100", dropped);
+
+    // armed halt time: no token
+    sync_tx.start();
+    begin
+      logic [31:0] target;
+      target = 32'(time_at($realtime) + 40);
+      set_top(TOP_HALT_TIME, 40'(target));
+      set_top(TOP_HALT_ARM, 40'h18);
+      expect_halt(4'h8);
+      expected_halts[$].time_checked = 1'b1;
+      expected_halts[$].time_low = target;
+      expected_halts[$].time_high = target + 3;
+    end
+    wait_halted(++halts);
+    wait_seq(20);
+    resume_domains(4'h8);
+    check_tokens("armed halt 1000", dropped);
+
+    // match halt, as before the change
+    sync_tx.start();
+    match_once[3][model[3].next_vn + 40] = 1'b1;
+    wait_halted(++halts);
+    wait_seq(20);
+    resume_domains(4'h8);
+    check_tokens("match halt 1000", dropped);
+
+    // A burst of TOKEN packets fills the FIFO up to its last entry, which
+    // the halt token behind it must still find free.
+    for (int round = 0; round < 3; round++) begin
+      int length;
+      string step;
+      length = 14 + 2 * round;
+      step = $sformatf("%0d TOKEN packets, HALT 0010, 2 TOKEN packets", length);
+      sync_tx.start();
+      for (int index = 0; index < length; index++)
+        send_token(8'h40 + 8'(20 * round + index));
+      send_command(4'h2, CMD_HALT);
+      expect_halt(4'h2);
+      send_token(8'h7E);
+      send_token(8'h7F);
+      wait_halted(++halts);
+      wait_seq(20);
+      resume_domains(4'h2);
+      check_tokens(step, dropped);
+      if (dropped == 0)
+        fail($sformatf("bench: %s dropped no token, so the FIFO never reached its last entry", step));
+    end
+
+    // the same for a halt token sent by a TOKEN packet
+    for (int round = 0; round < 2; round++) begin
+      int length;
+      string step;
+      length = 15 + 2 * round;
+      step = $sformatf("%0d TOKEN packets, TOKEN 15", length);
+      sync_tx.start();
+      for (int index = 0; index < length; index++)
+        send_token(8'hA0 + 8'(20 * round + index));
+      send_token(8'h15);
+      check_tokens(step, dropped);
+      if (dropped == 0)
+        fail($sformatf("bench: %s dropped no token, so the FIFO never reached its last entry", step));
+    end
+
+    // A HALT command and a match halt in one cycle make one decision and
+    // send one token for both masks. The command is aimed at the match's
+    // E3 from the measured decode latency, at offsets in half cycles that
+    // cover the spread of the link crossing.
+    halts_may_merge = 1'b1;
+    unions = 0;
+    apart = 0;
+    for (int round = 0; round < 10; round++) begin
+      int unsigned vn;
+      longint      e3;
+      int unsigned merged_before;
+      int          cycles;
+
+      wait_sync_quiet();
+      sync_tx.start();
+      merged_before = merged_halts;
+      @(negedge clk_seq);
+      if (model[3].halted || model[3].next_vn + 2000 > model[3].stream.size())
+        fail("bench: domain 3 is not playing without a gap");
+      vn = model[3].next_vn + 30;
+      e3 = model[3].last_edge + longint'(vn - model[3].next_vn + 1) + longint'(model[3].round_trip) +
+           PORT_TO_COMPARE + 3;
+      match_once[3][vn] = 1'b1;
+      take_ns = edge_ns(e3) - latency_ns + (real'(round) - 4.5) * 0.5 * seq_period_ns;
+      // queued at a rise of clk_host, the word is taken at the next rise
+      wait_until(take_ns - 1.5 * host_period_ns);
+      @(posedge clk_host);
+      send_command(4'h2, CMD_HALT);
+      expect_halt(4'h2);
+      cycles = 0;
+      while (expected_halts.size() > 0) begin
+        @(negedge clk_seq);
+        if (++cycles > 2000)
+          timeout("HALTED words of a HALT command next to a match halt");
+      end
+      wait_sync_quiet();
+      if (merged_halts > merged_before) begin
+        unions++;
+        if (sync_tx.seen.size() != 1 || sync_tx.seen[0] != 8'h1A)
+          fail($sformatf("round %0d: one halt decision for 1010, but the tokens were not 1a alone;%s", round,
+                         sync_tx.listing()));
+      end else begin
+        apart++;
+        if (sync_tx.seen.size() != 2 || (sync_tx.seen[0] | sync_tx.seen[1]) != 8'h1A ||
+            sync_tx.seen[0] == sync_tx.seen[1])
+          fail($sformatf("round %0d: two halt decisions, but the tokens were not 12 and 18;%s", round,
+                         sync_tx.listing()));
+      end
+      $display("HALT command next to a match halt, offset %0.1f cycles: %s;%s", (real'(round) - 4.5) * 0.5,
+               (merged_halts > merged_before) ? "one decision" : "two decisions", sync_tx.listing());
+      wait_seq(20);
+      resume_domains(4'hA);
+    end
+    halts_may_merge = 1'b0;
+    $display("HALT command next to a match halt: %0d rounds in one decision, %0d apart", unions, apart);
+    if (unions == 0 || apart == 0)
+      fail("bench: the HALT commands did not both meet and miss the match halt");
+
+    for (int k = 0; k < 4; k++)
+      $display("domain %0d at vector %0d of %0d after the halt steps", k, model[k].next_vn, model[k].stream.size());
+    wait_finished(4'hF, 60000);
+    wait_done(4'hF, 1);
+    final_checks(4'hF);
+  endtask
+
+  // =========================================================================
   // Test: underrun, longest round trip and RUN over a busy domain
   // =========================================================================
 
@@ -2818,6 +3140,7 @@
       "reset_seq":    test_reset_seq();
       "link_block":   test_link_block();
       "resume":       test_resume();
+      "halt_token":   test_halt_token();
       "underrun":     test_underrun();
       "sequencer":    test_sequencer();
       "random":       test_random();
