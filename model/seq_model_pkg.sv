// ===========================================================================
// seq_model_pkg.sv : reference model of the Olesno-SEQ ports
// ===========================================================================

package seq_model_pkg;

  // =========================================================================
  // Codes and register addresses
  // =========================================================================

  localparam logic [3:0] PKT_VLOAD       = 4'h1;
  localparam logic [3:0] PKT_DCFG        = 4'h2;
  localparam logic [3:0] PKT_TWRITE      = 4'h3;
  localparam logic [3:0] PKT_TCFG        = 4'h4;
  localparam logic [3:0] PKT_CMD         = 4'h5;
  localparam logic [3:0] PKT_TOKEN       = 4'h6;

  localparam logic [3:0] CMD_RUN         = 4'd0;
  localparam logic [3:0] CMD_HALT        = 4'd1;
  localparam logic [3:0] CMD_RESUME      = 4'd2;
  localparam logic [3:0] CMD_STATUS      = 4'd3;
  localparam logic [3:0] CMD_STOP        = 4'd4;

  localparam logic [3:0] EGR_FAIL_V      = 4'h1;
  localparam logic [3:0] EGR_FAIL_B      = 4'h2;
  localparam logic [3:0] EGR_BANK        = 4'h3;
  localparam logic [3:0] EGR_MATCH       = 4'h4;
  localparam logic [3:0] EGR_HALTED      = 4'h5;
  localparam logic [3:0] EGR_RESUMED     = 4'h6;
  localparam logic [3:0] EGR_STATUS      = 4'h7;
  localparam logic [3:0] EGR_TOKEN       = 4'h8;
  localparam logic [3:0] EGR_DONE        = 4'h9;

  localparam logic [7:0] REG_TSET_PERIOD = 8'h00;
  localparam logic [7:0] REG_ROUND_TRIP  = 8'h10;
  localparam logic [7:0] REG_PIN_ENABLE  = 8'h11;
  localparam logic [7:0] REG_CMP_MASK    = 8'h12;
  localparam logic [7:0] REG_MATCH_MASK  = 8'h13;
  localparam logic [7:0] REG_MATCH_VALUE = 8'h14;
  localparam logic [7:0] REG_MATCH_ENABLE = 8'h15;

  localparam logic [7:0] TOP_START_PC    = 8'h00;
  localparam logic [7:0] TOP_HALT_GROUP  = 8'h04;
  localparam logic [7:0] TOP_HALT_ON_MATCH = 8'h08;
  localparam logic [7:0] TOP_HALT_TIME   = 8'h09;
  localparam logic [7:0] TOP_HALT_ARM    = 8'h0A;
  localparam logic [7:0] TOP_SYNC_TX_ON_HALT = 8'h0B;

  localparam logic [3:0] OP_STOP         = 4'h0;
  localparam logic [3:0] OP_PLAY         = 4'h1;
  localparam logic [3:0] OP_JUMP         = 4'h2;
  localparam logic [3:0] OP_CALL         = 4'h3;
  localparam logic [3:0] OP_RET          = 4'h4;
  localparam logic [3:0] OP_WAIT_TIME    = 4'h5;
  localparam logic [3:0] OP_BR_MATCH     = 4'h6;

  localparam int         BANK_FREE       = 0;
  localparam int         BANK_FILLING    = 1;
  localparam int         BANK_FULL       = 2;

  localparam int         CNT_DROPPED     = 0;
  localparam int         CNT_UNDERRUNS   = 1;
  localparam int         CNT_FAILS       = 2;
  localparam int         CNT_LOST        = 3;
  localparam int         CNT_MATCHES     = 4;

  // vector content styles
  localparam int         STYLE_MIXED     = 0;
  localparam int         STYLE_DRIVE     = 1;
  localparam int         STYLE_WALK      = 2;
  localparam int         STYLE_COMPARE   = 3;

  // 24.16 fixed point
  localparam longint unsigned ONE        = 64'h1_0000;

  // compare to match register, then four edges to the halt decision
  localparam int         PORT_TO_COMPARE = 2;
  localparam int         MATCH_TO_DECISION = 4;

  // =========================================================================
  // Error reporting
  // =========================================================================

  int unsigned error_total = 0;
  int unsigned error_print_limit = 40;

  // Errors are printed, not raised, so that one run shows every miss. The
  // bench raises a single $error when it ends.
  function automatic void report_error(string message);
    error_total++;
    if (error_total <= error_print_limit)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (error_total == error_print_limit + 1)
      $display("further errors are counted, not printed");
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  // The bench draws from its own generator so that both simulators see the
  // same traffic for one seed.
  class seq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned per_mille);
      return below(1000) < per_mille;
    endfunction

    function logic [31:0] word32();
      return next() >> 16;
    endfunction
  endclass

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // =========================================================================
  // Host packets
  // =========================================================================

  function automatic logic [63:0] vload_header(int domain, int bank, int start, int count);
    logic [63:0] word;
    word = '0;
    word[63:60] = PKT_VLOAD;
    word[57:56] = 2'(domain);
    word[48] = 1'(bank);
    word[47:40] = 8'(start);
    word[39:32] = 8'(count - 1);
    return word;
  endfunction

  function automatic logic [63:0] dcfg_word(int domain, logic [7:0] address, logic [39:0] value);
    logic [63:0] word;
    word = '0;
    word[63:60] = PKT_DCFG;
    word[57:56] = 2'(domain);
    word[47:40] = address;
    word[39:0] = value;
    return word;
  endfunction

  function automatic logic [63:0] twrite_header(int table_select, int index);
    logic [63:0] word;
    word = '0;
    word[63:60] = PKT_TWRITE;
    word[48] = 1'(table_select);
    word[47:40] = 8'(index);
    return word;
  endfunction

  function automatic logic [63:0] tcfg_word(logic [7:0] address, logic [39:0] value);
    logic [63:0] word;
    word = '0;
    word[63:60] = PKT_TCFG;
    word[47:40] = address;
    word[39:0] = value;
    return word;
  endfunction

  function automatic logic [63:0] cmd_word(logic [3:0] mask, logic [3:0] code);
    logic [63:0] word;
    word = '0;
    word[63:60] = PKT_CMD;
    word[51:48] = mask;
    word[43:40] = code;
    return word;
  endfunction

  function automatic logic [63:0] token_word(logic [7:0] token);
    logic [63:0] word;
    word = '0;
    word[63:60] = PKT_TOKEN;
    word[7:0] = token;
    return word;
  endfunction

  // =========================================================================
  // Instructions
  // =========================================================================

  function automatic logic [47:0] play_arg(bit gated, bit release_bank, int bank, int start,
                                            int last, int passes, int tset);
    logic [47:0] arg;
    arg = '0;
    arg[47] = gated;
    arg[46] = release_bank;
    arg[45] = 1'(bank);
    arg[44:37] = 8'(start);
    arg[36:29] = 8'(last);
    arg[28:13] = 16'(passes);
    arg[12:9] = 4'(tset);
    return arg;
  endfunction

  function automatic logic [63:0] ins_play(bit gated, bit release_bank, int bank, int start,
                                           int last, int passes, int tset);
    return {OP_PLAY, 12'h000, play_arg(gated, release_bank, bank, start, last, passes, tset)};
  endfunction

  function automatic logic [63:0] ins_jump(int target);
    return {OP_JUMP, 60'(target & 255)};
  endfunction

  function automatic logic [63:0] ins_call(int target);
    return {OP_CALL, 60'(target & 255)};
  endfunction

  function automatic logic [63:0] ins_ret();
    return {OP_RET, 60'h0};
  endfunction

  function automatic logic [63:0] ins_wait_time(logic [31:0] time_value);
    return {OP_WAIT_TIME, 28'h0, time_value};
  endfunction

  function automatic logic [63:0] ins_br_match(int target);
    return {OP_BR_MATCH, 60'(target & 255)};
  endfunction

  function automatic logic [63:0] ins_stop();
    return {OP_STOP, 60'h0};
  endfunction

  // =========================================================================
  // Vector content
  // =========================================================================

  // Every bank word is a pure function of its place, so a word sent twice
  // is the same word and a lost or doubled fill word shifts the bank.
  function automatic logic [63:0] vector_word(int unsigned seed, int domain, int bank, int generation,
                                              int address, int style);
    logic [63:0] hash;
    logic [63:0] word;
    hash = mix64({seed, 8'(domain), 4'(bank), 12'(generation), 8'(address)});
    word = hash;
    case (style)
      STYLE_DRIVE:
        word = hash & 64'h7777_7777_7777_7777;
      STYLE_WALK: begin
        for (int pin = 0; pin < 12; pin++)
          word[4*pin +: 4] = 4'(address + pin + 5 * bank + 3 * generation + 7 * domain);
        word[63:48] = hash[63:48] & 16'h7777;
      end
      STYLE_COMPARE: begin
        for (int pin = 0; pin < 16; pin++) begin
          logic [3:0] nibble;
          nibble = hash[4*pin +: 4];
          word[4*pin +: 4] = (nibble < 12) ? 4'(8 + nibble % 3) : nibble;
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  // =========================================================================
  // Pin decode, compare and match
  // =========================================================================

  function automatic void pin_decode(input  logic [63:0] word,
                                     input  logic [15:0] pin_enable,
                                     output logic [63:0] fmt_code,
                                     output logic [31:0] expected,
                                     output logic [31:0] care);
    fmt_code = '0;
    expected = '0;
    care = '0;
    for (int pin = 0; pin < 16; pin++) begin
      logic [3:0] code;
      code = word[4*pin +: 4];
      if (!pin_enable[pin]) begin
        fmt_code[4*pin +: 4] = 4'h2;
      end else begin
        fmt_code[4*pin +: 4] = code;
        case (code)
          4'h8: begin expected[2*pin] = 1'b0; expected[2*pin+1] = 1'b1; care[2*pin +: 2] = 2'b11; end
          4'h9: begin expected[2*pin] = 1'b1; expected[2*pin+1] = 1'b0; care[2*pin +: 2] = 2'b11; end
          4'hA: begin expected[2*pin] = 1'b0; expected[2*pin+1] = 1'b0; care[2*pin +: 2] = 2'b11; end
          default: ;
        endcase
      end
    end
  endfunction

  function automatic logic [31:0] fail_bits(logic [31:0] response, logic [31:0] expected,
                                            logic [31:0] care, logic [31:0] cmp_mask);
    return (response ^ expected) & care & ~cmp_mask;
  endfunction

  function automatic bit is_match(logic [31:0] response, bit enable, logic [31:0] mask,
                                  logic [31:0] value);
    return enable && (((response ^ value) & mask) == 32'h0);
  endfunction

  // =========================================================================
  // Period generator
  // =========================================================================

  class seq_period_model;
    longint unsigned period[16];
    longint unsigned accumulator;

    function new();
      for (int tset = 0; tset < 16; tset++)
        period[tset] = ONE;
      accumulator = 0;
    endfunction

    function void set_period(int tset, logic [39:0] value);
      longint unsigned wide;
      wide = longint'(value);
      period[tset] = (wide < ONE) ? ONE : wide;
    endfunction

    function void restart();
      accumulator = 0;
    endfunction

    // Issues one vector and returns the cycles until the next one is due.
    function int unsigned issue(int tset);
      int unsigned gap;
      gap = 1;
      accumulator = accumulator + period[tset] - ONE;
      while (accumulator >= ONE) begin
        accumulator = accumulator - ONE;
        gap++;
      end
      return gap;
    endfunction
  endclass

  // =========================================================================
  // Program
  // =========================================================================

  typedef struct {
    bit          gated;
    bit          release_bank;
    int          bank;
    int          start;
    int          last;
    int          passes;
    int          tset;
    int          generation;
    bit          seamless;
  } segment_t;

  function automatic segment_t decode_play(logic [47:0] arg);
    segment_t segment;
    segment.gated = arg[47];
    segment.release_bank = arg[46];
    segment.bank = int'(arg[45]);
    segment.start = int'(arg[44:37]);
    segment.last = int'(arg[36:29]);
    segment.passes = (arg[28:13] == 0) ? 1 : int'(arg[28:13]);
    segment.tset = int'(arg[12:9]);
    segment.generation = 0;
    segment.seamless = 1'b0;
    return segment;
  endfunction

  class seq_program_model;
    logic [63:0] branch_table[256];
    logic [63:0] subroutine_table[256];
    segment_t    segments[$];
    logic [31:0] wait_times[$];
    bit          br_decisions[$];
    bit          reached_stop;
    int unsigned steps;

    function new();
      for (int index = 0; index < 256; index++) begin
        branch_table[index] = '0;
        subroutine_table[index] = '0;
      end
    endfunction

    function void write(int table_select, int index, logic [63:0] data);
      if (table_select == 0)
        branch_table[index & 255] = data;
      else
        subroutine_table[index & 255] = data;
    endfunction

    // Walks the program as the sequencer will. Every released bank is taken
    // to be refilled before its next PLAY, so each PLAY of a bank after a
    // release plays the next generation of its content.
    function void run(int start_pc, int generation0, int generation1, int max_segments);
      int          pc;
      bit          in_subroutine;
      int          return_point;
      int          generation[2];
      int          decision;
      logic [63:0] instruction;
      segment_t    segment;

      segments.delete();
      wait_times.delete();
      reached_stop = 1'b0;
      steps = 0;
      pc = start_pc & 255;
      in_subroutine = 1'b0;
      return_point = 0;
      generation[0] = generation0;
      generation[1] = generation1;
      decision = 0;

      while (steps < 4096 && segments.size() < max_segments) begin
        steps++;
        instruction = in_subroutine ? subroutine_table[pc] : branch_table[pc];
        case (instruction[63:60])
          OP_STOP: begin
            reached_stop = 1'b1;
            break;
          end
          OP_PLAY: begin
            segment = decode_play(instruction[47:0]);
            segment.generation = generation[segment.bank];
            if (segment.release_bank)
              generation[segment.bank]++;
            segments.push_back(segment);
            pc = pc + 1;
          end
          OP_JUMP:
            pc = int'(instruction[7:0]);
          OP_CALL: begin
            return_point = pc;
            in_subroutine = 1'b1;
            pc = int'(instruction[7:0]);
          end
          OP_RET: begin
            in_subroutine = 1'b0;
            pc = return_point + 1;
          end
          OP_WAIT_TIME: begin
            wait_times.push_back(instruction[31:0]);
            pc = pc + 1;
          end
          OP_BR_MATCH: begin
            if (decision < br_decisions.size() && br_decisions[decision])
              pc = int'(instruction[7:0]);
            else
              pc = pc + 1;
            decision++;
          end
          default:
            pc = pc + 1;
        endcase
        pc = pc & 255;
      end
    endfunction
  endclass

  // =========================================================================
  // Domain stream
  // =========================================================================

  typedef struct {
    int unsigned vn;
    int          segment;
    int          bank;
    int          address;
    int          generation;
    logic [63:0] word;
    logic [3:0]  tset;
    bit          first;
    bit          last;
    bit          seamless;
    bit          gated;
    bit          release_bank;
  } vector_t;

  typedef struct {
    int unsigned vn;
    longint      edge_index;
    logic [31:0] fail;
    bit          match;
  } presentation_t;

  typedef struct {
    int unsigned vn;
    logic [31:0] bits;
  } fail_record_t;

  typedef struct {
    bit          recorded_only;
    bit          time_valid;
    logic [31:0] time_value;
  } match_word_t;

  typedef struct {
    int unsigned vn;
    longint      capture_edge;
  } match_event_t;

  // Expected formatter stream of one domain, with the compare results that
  // the domain must store and the halt point of each halt.
  class seq_domain_model;
    int              domain;
    int unsigned     content_seed;
    int              content_style;

    // configuration
    seq_period_model period;
    int              round_trip;
    logic [15:0]     pin_enable;
    logic [31:0]     cmp_mask;
    logic [31:0]     match_mask;
    logic [31:0]     match_value;
    bit              match_enable;
    logic [15:0]     pin_enable_next;
    bit              pin_enable_pending;
    bit              pin_enable_landed;

    // expected stream
    segment_t        segments[$];
    vector_t         stream[$];

    // play state
    int unsigned     next_vn;
    bit              have_last;
    longint          last_edge;
    int unsigned     due_gap;
    bit              restart_pending;
    bit              resume_pending;
    longint          restart_edge;
    bit              restarted;
    longint          underruns;
    int unsigned     presented;

    // halt state
    bit              halted;
    int unsigned     hp_low;
    int unsigned     hp_high;
    int unsigned     halt_count;

    // compare results
    presentation_t   pending[$];
    fail_record_t    committed_fails[$];
    match_event_t    committed_matches[$];
    fail_record_t    received_fails[$];
    match_word_t     match_words[$];

    // bookkeeping per segment
    longint          segment_first_edge[$];
    longint          segment_last_edge[$];
    bit              segment_interrupted[$];
    int unsigned     releases_played[2];

    // responses waiting for their cycle
    logic [31:0]     response_at[longint];

    function new(int domain_index, int unsigned seed, int style);
      domain = domain_index;
      content_seed = seed;
      content_style = style;
      period = new();
      round_trip = 1;
      pin_enable = 16'hFFFF;
      cmp_mask = '0;
      match_mask = '0;
      match_value = '0;
      match_enable = 1'b0;
      pin_enable_pending = 1'b0;
      pin_enable_landed = 1'b0;
      underruns = 0;
      halt_count = 0;
      releases_played[0] = 0;
      releases_played[1] = 0;
      clear_run();
    endfunction

    function void error(string message);
      report_error($sformatf("domain %0d: %s", domain, message));
    endfunction

    // ---------------------------------------------------------------------
    // Configuration mirror
    // ---------------------------------------------------------------------

    function void configure(logic [7:0] address, logic [39:0] value);
      if (address < 8'h10)
        period.set_period(int'(address[3:0]), value);
      else
        case (address)
          REG_ROUND_TRIP:   round_trip = (value[4:0] == 0) ? 1 : int'(value[4:0]);
          REG_PIN_ENABLE:   pin_enable = value[15:0];
          REG_CMP_MASK:     cmp_mask = value[31:0];
          REG_MATCH_MASK:   match_mask = value[31:0];
          REG_MATCH_VALUE:  match_value = value[31:0];
          REG_MATCH_ENABLE: match_enable = value[0];
          default: ;
        endcase
    endfunction

    // ---------------------------------------------------------------------
    // Stream from segments
    // ---------------------------------------------------------------------

    function logic [63:0] content(int bank, int generation, int address);
      return vector_word(content_seed, domain, bank, generation, address, content_style);
    endfunction

    function void load_segments(segment_t program_segments[$]);
      vector_t vector;
      int      length;
      segments = program_segments;
      stream.delete();
      segment_first_edge.delete();
      segment_last_edge.delete();
      segment_interrupted.delete();
      for (int index = 0; index < segments.size(); index++) begin
        length = ((segments[index].last - segments[index].start) & 255) + 1;
        segment_first_edge.push_back(-1);
        segment_last_edge.push_back(-1);
        segment_interrupted.push_back(1'b0);
        for (int pass = 0; pass < segments[index].passes; pass++)
          for (int offset = 0; offset < length; offset++) begin
            vector.vn = stream.size();
            vector.segment = index;
            vector.bank = segments[index].bank;
            vector.address = (segments[index].start + offset) & 255;
            vector.generation = segments[index].generation;
            vector.word = content(vector.bank, vector.generation, vector.address);
            vector.tset = 4'(segments[index].tset);
            vector.first = (pass == 0 && offset == 0);
            vector.last = (pass == segments[index].passes - 1 && offset == length - 1);
            vector.seamless = segments[index].seamless;
            vector.gated = segments[index].gated;
            vector.release_bank = segments[index].release_bank;
            stream.push_back(vector);
          end
      end
    endfunction

    function void clear_run();
      next_vn = 0;
      have_last = 1'b0;
      last_edge = 0;
      due_gap = 1;
      restart_pending = 1'b1;
      resume_pending = 1'b0;
      restarted = 1'b0;
      halted = 1'b0;
      presented = 0;
      period.restart();
    endfunction

    // vector numbers from 0 and the period generator at phase 0 after RUN
    function void start_run();
      commit_all();
      clear_run();
    endfunction

    // nothing more plays after a STOP from the host until the next RUN
    function void stop_run();
      commit_all();
      while (stream.size() > next_vn)
        void'(stream.pop_back());
    endfunction

    function bit finished();
      return next_vn >= stream.size() && !halted;
    endfunction

    // ---------------------------------------------------------------------
    // Presentation at the formatter port
    // ---------------------------------------------------------------------

    function void expected_codes(int unsigned vn, logic [15:0] enable, output logic [63:0] fmt_code,
                                 output logic [31:0] expected, output logic [31:0] care);
      pin_decode(stream[vn].word, enable, fmt_code, expected, care);
    endfunction

    function bit codes_match(int unsigned vn, logic [63:0] pin_code, logic [3:0] tset, logic [15:0] enable);
      logic [63:0] fmt_code;
      logic [31:0] expected;
      logic [31:0] care;
      if (vn >= stream.size())
        return 1'b0;
      expected_codes(vn, enable, fmt_code, expected, care);
      return fmt_code === pin_code && stream[vn].tset === tset;
    endfunction

    // Takes one vector seen at the port, launched at clk_seq edge
    // edge_index, and returns its vector number, or -1 when it fits no
    // expected vector.
    function int present(longint edge_index, logic [63:0] pin_code, logic [3:0] tset);
      int unsigned vn;
      longint      gap;
      vector_t     vector;
      logic [63:0] fmt_code;
      logic [31:0] expected;
      logic [31:0] care;
      bit          found;

      if (halted && !resume_pending) begin
        error($sformatf("vector %h tset %0d at edge %0d while the domain is halted", pin_code, tset, edge_index));
        return -1;
      end

      // first vector after resume: the halt point
      if (resume_pending) begin
        found = 1'b0;
        for (int unsigned candidate = hp_low; candidate <= hp_high && !found; candidate++)
          if (codes_match(candidate, pin_code, tset, pin_enable) ||
              (pin_enable_pending && codes_match(candidate, pin_code, tset, pin_enable_next))) begin
            vn = candidate;
            found = 1'b1;
          end
        if (!found) begin
          if (hp_low == hp_high && hp_low < stream.size()) begin
            expected_codes(hp_low, pin_enable, fmt_code, expected, care);
            error($sformatf("first vector after resume at edge %0d is %h tset %0d, expected halt point %0d: %h tset %0d",
                            edge_index, pin_code, tset, hp_low, fmt_code, stream[hp_low].tset));
          end else
            error($sformatf("first vector after resume at edge %0d is %h tset %0d, not any halt point from %0d to %0d",
                            edge_index, pin_code, tset, hp_low, hp_high));
          resume_pending = 1'b0;
          halted = 1'b0;
          return -1;
        end
        commit(vn);

        // a release from the halt point on is played again
        for (int unsigned index = vn; index < next_vn && index < stream.size(); index++)
          if (stream[index].last && stream[index].release_bank)
            releases_played[stream[index].bank]--;
        next_vn = vn;
        resume_pending = 1'b0;
        halted = 1'b0;
        restart_pending = 1'b1;
      end

      if (next_vn >= stream.size()) begin
        error($sformatf("vector %h at edge %0d after the last expected vector %0d", pin_code, edge_index, stream.size()));
        return -1;
      end
      vn = next_vn;
      vector = stream[vn];

      // content, with a configuration write that may land around a halt
      expected_codes(vn, pin_enable, fmt_code, expected, care);
      if (fmt_code !== pin_code && pin_enable_pending) begin
        logic [63:0] next_code;
        expected_codes(vn, pin_enable_next, next_code, expected, care);
        if (next_code === pin_code) begin
          pin_enable = pin_enable_next;
          pin_enable_pending = 1'b0;
          pin_enable_landed = 1'b1;
          fmt_code = next_code;
        end
      end
      if (fmt_code !== pin_code || vector.tset !== tset)
        error($sformatf("vector %0d (bank %0d address %0d) at edge %0d: pins %h tset %0d, expected %h tset %0d",
                        vn, vector.bank, vector.address, edge_index, pin_code, tset, fmt_code, vector.tset));

      // spacing from the period generator
      if (restart_pending) begin
        period.restart();
        restart_pending = 1'b0;
        restart_edge = edge_index;
        restarted = 1'b1;
      end else if (vector.gated && vector.first) begin
        period.restart();
      end else begin
        gap = edge_index - last_edge;
        if (gap < longint'(due_gap))
          error($sformatf("vector %0d at edge %0d is %0d cycles after the previous one, the period gives %0d",
                          vn, edge_index, gap, due_gap));
        else if (gap > longint'(due_gap)) begin
          if (vector.first && !vector.seamless)
            underruns += gap - longint'(due_gap);
          else
            error($sformatf("vector %0d at edge %0d is %0d cycles after the previous one, the period gives %0d",
                            vn, edge_index, gap, due_gap));
        end
      end
      due_gap = period.issue(int'(vector.tset));
      last_edge = edge_index;
      have_last = 1'b1;
      presented++;

      if (segment_first_edge[vector.segment] < 0 || vector.first)
        segment_first_edge[vector.segment] = edge_index;
      segment_last_edge[vector.segment] = edge_index;
      if (vector.last && vector.release_bank)
        releases_played[vector.bank]++;

      next_vn = vn + 1;
      return int'(vn);
    endfunction

    // Stores the response chosen for a presented vector and returns its
    // expected fail bits.
    function logic [31:0] respond(int unsigned vn, longint edge_index, logic [31:0] response);
      presentation_t entry;
      logic [63:0]   fmt_code;
      logic [31:0]   expected;
      logic [31:0]   care;
      expected_codes(vn, pin_enable, fmt_code, expected, care);
      entry.vn = vn;
      entry.edge_index = edge_index;
      entry.fail = fail_bits(response, expected, care, cmp_mask);
      entry.match = is_match(response, match_enable, match_mask, match_value);
      pending.push_back(entry);
      response_at[edge_index + round_trip] = response;
      return entry.fail;
    endfunction

    // ---------------------------------------------------------------------
    // Halt and resume
    // ---------------------------------------------------------------------

    // Oldest vector whose compare result was not stored by edge e4. Its
    // response reaches the port register at launch + round trip + 1 and the
    // compare register one edge later.
    function int unsigned halt_point(longint e4);
      foreach (pending[index])
        if (pending[index].edge_index + round_trip + PORT_TO_COMPARE > e4)
          return pending[index].vn;
      return next_vn;
    endfunction

    // Edges that can have been the domain's last edge E4, from what the
    // port has shown since the last restart.
    function void last_edge_window(output longint low, output longint high);
      bit continuous;
      if (!have_last || pending.size() == 0) begin
        low = 0;
        high = 64'sh3FFF_FFFF_FFFF_FFFF;
        return;
      end
      continuous = next_vn < stream.size() && !stream[next_vn].first;
      low = last_edge;
      high = continuous ? last_edge + longint'(due_gap) - 1 : 64'sh3FFF_FFFF_FFFF_FFFF;
    endfunction

    function void set_halt(longint e4_low, longint e4_high);
      halt_count++;

      // halted again before the first vector after a resume
      if (resume_pending) begin
        resume_pending = 1'b0;
        return;
      end

      foreach (pending[index])
        if (pending[index].edge_index > e4_high)
          error($sformatf("vector %0d was presented at edge %0d, after the last edge %0d of the halt",
                          pending[index].vn, pending[index].edge_index, e4_high));
      hp_low = halt_point(e4_low);
      hp_high = halt_point(e4_high);
      halted = 1'b1;
    endfunction

    // Halt whose last edge is known from the match that set it. A domain
    // that plays without a gap must have presented every vector due by E4.
    function void halt_at(longint e4);
      if (have_last && pending.size() > 0 && next_vn < stream.size() && !stream[next_vn].first &&
          last_edge + longint'(due_gap) <= e4)
        error($sformatf("stopped before the common edge %0d: last vector at edge %0d, next was due at %0d",
                        e4, last_edge, last_edge + due_gap));
      set_halt(e4, e4);
    endfunction

    function void expect_resume();
      if (!halted)
        error("resume expected while the model has no halt");
      restarted = 1'b0;

      // nothing left to play again
      if (hp_low >= stream.size()) begin
        commit(hp_low);
        next_vn = hp_low;
        halted = 1'b0;
        resume_pending = 1'b0;
        return;
      end
      resume_pending = 1'b1;
    endfunction

    // ---------------------------------------------------------------------
    // Compare results
    // ---------------------------------------------------------------------

    function void commit(int unsigned halt_vn);
      fail_record_t record;
      match_event_t event_entry;
      foreach (pending[index]) begin
        if (pending[index].vn < halt_vn) begin
          if (pending[index].fail != 0) begin
            record.vn = pending[index].vn;
            record.bits = pending[index].fail;
            committed_fails.push_back(record);
          end
          if (pending[index].match) begin
            event_entry.vn = pending[index].vn;
            event_entry.capture_edge = pending[index].edge_index + round_trip + PORT_TO_COMPARE + 2;
            committed_matches.push_back(event_entry);
          end
        end else if (pending[index].vn < stream.size() && stream[pending[index].vn].segment < segment_interrupted.size())
          segment_interrupted[stream[pending[index].vn].segment] = 1'b1;
      end
      pending.delete();
    endfunction

    function void commit_all();
      commit(32'hFFFF_FFFF);
    endfunction

    function string missing_records(int limit);
      string       text;
      int unsigned position;
      int          shown;
      text = "";
      position = 0;
      shown = 0;
      foreach (committed_fails[index]) begin
        if (position < received_fails.size() && received_fails[position].vn == committed_fails[index].vn)
          position++;
        else if (shown < limit) begin
          text = {text, $sformatf(" %0d", committed_fails[index].vn)};
          shown++;
        end
      end
      return text;
    endfunction

    // Fail records on the link must be the stored records in order. With
    // allow_lost set, records may be missing, as when the fail FIFO is full.
    function int unsigned check_fail_records(bit allow_lost);
      int unsigned position;
      int unsigned matched;
      position = 0;
      matched = 0;
      foreach (received_fails[index]) begin
        while (allow_lost && position < committed_fails.size() &&
               committed_fails[position].vn != received_fails[index].vn)
          position++;
        if (position >= committed_fails.size()) begin
          error($sformatf("fail record for vector %0d bits %h was not expected (record %0d of %0d received, %0d stored)",
                          received_fails[index].vn, received_fails[index].bits, index + 1,
                          received_fails.size(), committed_fails.size()));
          return matched;
        end
        if (committed_fails[position].vn != received_fails[index].vn ||
            committed_fails[position].bits !== received_fails[index].bits) begin
          error($sformatf("fail record %0d is vector %0d bits %h, expected vector %0d bits %h",
                          index, received_fails[index].vn, received_fails[index].bits,
                          committed_fails[position].vn, committed_fails[position].bits));
          return matched;
        end
        position++;
        matched++;
      end
      if (!allow_lost && received_fails.size() != committed_fails.size()) begin
        if (received_fails.size() < committed_fails.size())
          error($sformatf("%0d fail records received, %0d expected; first missing: vector %0d bits %h",
                          received_fails.size(), committed_fails.size(),
                          committed_fails[received_fails.size()].vn, committed_fails[received_fails.size()].bits));
        else
          error($sformatf("%0d fail records received, %0d expected", received_fails.size(), committed_fails.size()));
      end
      return matched;
    endfunction

    // Runs that the next RUN cut short, given by where each starts in the
    // stored and in the received records. A run's records that arrived are
    // its first ones, in order, at least one, and the last run is complete.
    // Records that RUN cleared are taken out of the stored list.
    function void check_cut_runs(int unsigned stored_from[$], int unsigned received_from[$]);
      fail_record_t kept[$];
      fail_record_t stored;
      fail_record_t received;
      int unsigned  runs;
      int unsigned  stored_count;
      int unsigned  arrived;

      runs = stored_from.size() - 1;
      for (int unsigned index = 0; index < stored_from[0]; index++)
        kept.push_back(committed_fails[index]);
      for (int unsigned run = 0; run < runs; run++) begin
        stored_count = stored_from[run + 1] - stored_from[run];
        arrived = received_from[run + 1] - received_from[run];
        if (arrived == 0 || arrived > stored_count || (run == runs - 1 && arrived != stored_count))
          error($sformatf("run %0d of %0d: %0d of its %0d fail records arrived", run + 1, runs, arrived,
                          stored_count));
        for (int unsigned offset = 0; offset < arrived && offset < stored_count; offset++) begin
          stored = committed_fails[stored_from[run] + offset];
          received = received_fails[received_from[run] + offset];
          if (received.vn != stored.vn || received.bits !== stored.bits) begin
            error($sformatf("run %0d of %0d: fail record %0d is vector %0d bits %h, expected vector %0d bits %h",
                            run + 1, runs, offset, received.vn, received.bits, stored.vn, stored.bits));
            break;
          end
          kept.push_back(stored);
        end
      end
      committed_fails = kept;
    endfunction
  endclass

  // =========================================================================
  // Sync bus transmit
  // =========================================================================

  localparam logic [7:0] TOKEN_HALT       = 8'h10;
  localparam int         TX_TOKEN_ENTRIES = 8;

  // Tokens 0x10 to 0x1F halt the other site.
  function automatic bit is_halt_token(logic [7:0] token);
    return token[7:4] == TOKEN_HALT[7:4];
  endfunction

  function automatic logic [7:0] halt_token(logic [3:0] mask);
    return TOKEN_HALT | 8'(mask);
  endfunction

  // A HALT command sends its own halt token whatever the state of the
  // domains that it names, so the other site stops with this one.
  function automatic bit command_sends_token(bit sync_tx_on_halt, logic [3:0] mask);
    return sync_tx_on_halt && mask != 4'h0;
  endfunction

  // The last free entry of the transmit FIFO is kept for a halt token.
  function automatic bit token_fits(logic [7:0] token, int free_entries);
    return is_halt_token(token) ? free_entries >= 1 : free_entries >= 2;
  endfunction

  typedef struct {
    logic [7:0] token;
    bit         required;
  } tx_token_t;

  // Tokens written to the transmit FIFO from an empty start, in link order,
  // and the tokens seen on the bus. The FIFO drains while it fills, so only
  // a lower bound of its free entries is known: a token that fits that
  // bound must be sent, and any other may be dropped.
  class seq_sync_tx_model;
    tx_token_t  expected[$];
    logic [7:0] seen[$];
    int         free_low;

    function new();
      start();
    endfunction

    // the FIFO is empty and both sides have settled
    function void start();
      expected.delete();
      seen.delete();
      free_low = TX_TOKEN_ENTRIES;
    endfunction

    // A token that may be dropped leaves the bound as it was: written, an
    // ordinary token still leaves one entry free.
    function void expect_token(logic [7:0] token);
      tx_token_t entry;
      entry.token = token;
      entry.required = token_fits(token, free_low);
      if (entry.required)
        free_low--;
      expected.push_back(entry);
    endfunction

    function void observe(logic [7:0] token);
      seen.push_back(token);
    endfunction

    function string listing();
      string text;
      text = " expected";
      foreach (expected[index])
        text = {text, $sformatf(" %h%s", expected[index].token, expected[index].required ? "" : "?")};
      text = {text, ", seen"};
      foreach (seen[index])
        text = {text, $sformatf(" %h", seen[index])};
      return text;
    endfunction

    // Seen tokens must be expected ones, in order and each at most once,
    // and every required token must be seen. Returns the number of
    // expected tokens that were dropped.
    function int unsigned check(string name);
      int unsigned position;
      int unsigned dropped;
      position = 0;
      dropped = 0;
      foreach (seen[index]) begin
        while (position < expected.size() && expected[position].token != seen[index]) begin
          if (expected[position].required) begin
            report_error($sformatf("%s: token %h was not sent on the sync bus;%s", name,
                                   expected[position].token, listing()));
            return dropped;
          end
          dropped++;
          position++;
        end
        if (position >= expected.size()) begin
          report_error($sformatf("%s: token %h on the sync bus was not expected there;%s", name, seen[index],
                                 listing()));
          return dropped;
        end
        position++;
      end
      for (; position < expected.size(); position++) begin
        if (expected[position].required) begin
          report_error($sformatf("%s: token %h was not sent on the sync bus;%s", name, expected[position].token,
                                 listing()));
          return dropped;
        end
        dropped++;
      end
      return dropped;
    endfunction
  endclass

endpackage
