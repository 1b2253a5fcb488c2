// ===========================================================================
// seq_sync_ctrl.sv : sequencers, table fetch, halt and resume
// ===========================================================================

module seq_sync_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request_valid,
  input  logic [2:0]       request_kind,
  input  logic             request_table,
  input  logic [7:0]       request_addr,
  input  logic [63:0]      request_data,
  input  logic             rx_valid,
  input  logic [7:0]       rx_token,
  input  logic             time_valid,
  input  logic [31:0]      time_now,
  output logic             tx_valid,
  output logic [7:0]       tx_token,
  output logic [63:0]      table_wdata,
  output logic             branch_enable,
  output logic             branch_write,
  output logic [7:0]       branch_addr,
  input  logic [63:0]      branch_rdata,
  output logic             subroutine_enable,
  output logic             subroutine_write,
  output logic [7:0]       subroutine_addr,
  input  logic [63:0]      subroutine_rdata,
  input  logic [3:0]       evt_match,
  output logic [3:0]       halt_condition,
  output logic [3:0]       gate_enable,
  output logic [3:0]       resuming,
  input  logic [3:0]       slot_free,
  input  logic [3:0]       ready,
  input  logic [7:0]       bank_full,
  output logic [3:0]       command_valid,
  output logic [3:0][3:0]  command_op,
  output logic [3:0]       command_stop_mode,
  input  logic [3:0]       command_taken,
  output logic [3:0]       play_valid,
  output logic [3:0][47:0] play_arg,
  input  logic [3:0]       play_taken,
  output logic [3:0]       bank_report,
  output logic [3:0]       status_request,
  output logic [3:0]       match_event,
  output logic [3:0]       match_recorded,
  output logic             event_time_valid,
  output logic [31:0]      event_time,
  output logic             halted_event,
  output logic [3:0]       halted_mask,
  output logic             resumed_event,
  output logic [3:0]       resumed_mask,
  input  logic             resumed_busy,
  output logic [3:0]       done_event,
  output logic             token_event,
  output logic [7:0]       token_value
);

  localparam logic [2:0] KIND_TWRITE = 3'd3;
  localparam logic [2:0] KIND_TCFG   = 3'd4;
  localparam logic [2:0] KIND_CMD    = 3'd5;
  localparam logic [2:0] KIND_TOKEN  = 3'd6;

  localparam logic [3:0] CODE_RUN    = 4'd0;
  localparam logic [3:0] CODE_HALT   = 4'd1;
  localparam logic [3:0] CODE_RESUME = 4'd2;
  localparam logic [3:0] CODE_STATUS = 4'd3;
  localparam logic [3:0] CODE_STOP   = 4'd4;

  localparam logic [3:0] OP_RUN      = 4'd3;
  localparam logic [3:0] OP_START    = 4'd4;
  localparam logic [3:0] OP_ROLLBACK = 4'd5;
  localparam logic [3:0] OP_STOP     = 4'd6;
  localparam logic [3:0] OP_RESTART  = 4'd7;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        rx_token_valid;
  logic [7:0]  rx_token_value;
  logic        time_ok;
  logic [31:0] time_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_token_valid <= 1'b0;
      rx_token_value <= 8'd0;
      time_ok        <= 1'b0;
      time_value     <= 32'd0;
    end else begin
      rx_token_valid <= rx_valid;
      rx_token_value <= rx_token;
      time_ok        <= time_valid;
      time_value     <= time_now;
    end
  end

  logic       twrite;
  logic       tcfg;
  logic       host_command;
  logic [3:0] command_mask;
  logic [3:0] command_code;
  logic       host_token;

  assign twrite       = request_valid && (request_kind == KIND_TWRITE);
  assign tcfg         = request_valid && (request_kind == KIND_TCFG);
  assign host_command = request_valid && (request_kind == KIND_CMD);
  assign host_token   = request_valid && (request_kind == KIND_TOKEN);
  assign command_mask = request_data[3:0];
  assign command_code = request_data[7:4];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [7:0]      start_pc [4];
  logic [3:0][3:0] halt_group;
  logic [3:0]      halt_on_match;
  logic [31:0]     halt_time;
  logic [4:0]      halt_arm;
  logic            sync_tx_on_halt;
  logic            arm_settled;
  logic            arm_reached;
  logic            arm_fire;
  logic [31:0]     arm_difference;
  logic            halt_time_clk;

  for (genvar k = 0; k < 4; k++) begin : g_start
    logic start_clk;

    seq_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (tcfg && (request_addr == 8'(k))),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_pc[k] <= 8'd0;
      end else begin
        start_pc[k] <= request_data[7:0];
      end
    end
  end

  seq_clock_gate u_halt_time_gate (
    .clk         (clk),
    .enable      (tcfg && (request_addr == 8'h09)),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (halt_time_clk)
  );

  always_ff @(posedge halt_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_time <= 32'd0;
    end else begin
      halt_time <= request_data[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_group      <= {4'b1000, 4'b0100, 4'b0010, 4'b0001};
      halt_on_match   <= 4'd0;
      halt_arm        <= 5'd0;
      sync_tx_on_halt <= 1'b0;
    end else begin
      if (tcfg) begin
        case (request_addr)
          8'h04: halt_group[0]   <= request_data[3:0];
          8'h05: halt_group[1]   <= request_data[3:0];
          8'h06: halt_group[2]   <= request_data[3:0];
          8'h07: halt_group[3]   <= request_data[3:0];
          8'h08: halt_on_match   <= request_data[3:0];
          8'h0A: halt_arm        <= request_data[4:0];
          8'h0B: sync_tx_on_halt <= request_data[0];
          default: ;
        endcase
      end else if (arm_fire) begin
        halt_arm[4] <= 1'b0;
      end
    end
  end

  // armed halt time, compared one cycle after a write to it
  assign arm_difference = time_value - halt_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_reached <= 1'b0;
      arm_settled <= 1'b0;
    end else begin
      arm_reached <= time_ok && !arm_difference[31];
      arm_settled <= !(tcfg && ((request_addr == 8'h09) || (request_addr == 8'h0A)));
    end
  end

  assign arm_fire = halt_arm[4] && arm_settled && arm_reached && !tcfg;

  // ---------------------------------------------------------------------------
  // Match capture (E2)
  // ---------------------------------------------------------------------------

  logic [3:0] partition_cycle;
  logic [3:0] match_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_cycle <= 4'hF;
      match_capture   <= 4'd0;
    end else begin
      partition_cycle <= gate_enable;
      match_capture   <= evt_match & partition_cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Halt condition (E3) and halt decision (E4)
  // ---------------------------------------------------------------------------

  logic [3:0] halted;
  logic [3:0] pending_halt;
  logic [3:0] recorded_only;
  logic [3:0] match_halts;
  logic [3:0] match_groups;
  logic [3:0] halt_set;
  logic [3:0] halt_clear;
  logic [3:0] to_pending;
  logic [3:0] decision_next;
  logic [3:0] resume_start_set;

  // the gate enable register is the inverse of the decision D
  assign halted = ~gate_enable;

  always_comb begin
    match_groups = 4'd0;
    for (int j = 0; j < 4; j++) begin
      recorded_only[j] = resuming[j] || ((halt_condition & (halt_group[j] | (4'd1 << j))) != 4'd0);
      match_halts[j]   = match_capture[j] && halt_on_match[j] && !recorded_only[j];
      if (match_halts[j]) begin
        match_groups = match_groups | halt_group[j];
      end
    end
  end

  assign halt_set = match_groups
                  | ((host_command && (command_code == CODE_HALT)) ? command_mask : 4'd0)
                  | ((rx_token_valid && (rx_token_value[7:4] == 4'h1)) ? rx_token_value[3:0] : 4'd0)
                  | (arm_fire ? halt_arm[3:0] : 4'd0)
                  | (pending_halt & ~resuming);

  // a halt aimed at a resuming domain waits until its RESTART has left
  assign to_pending    = halt_set & (resuming | resume_start_set);
  assign halt_clear    = resume_start_set;
  assign decision_next = halt_condition & ~halt_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_condition <= 4'd0;
      gate_enable    <= 4'hF;
      pending_halt   <= 4'd0;
    end else begin
      halt_condition <= (halt_condition & ~halt_clear) | (halt_set & ~to_pending);
      gate_enable    <= ~decision_next;
      pending_halt   <= (pending_halt & resuming) | to_pending;
    end
  end

  // the taps and the drop rules rely on D never being set without H
  for (genvar k = 0; k < 4; k++) begin : g_decision_check
    assert property (@(posedge clk) disable iff (!rst_n) !gate_enable[k] |-> halt_condition[k]);
  end

  // ---------------------------------------------------------------------------
  // Resume
  // ---------------------------------------------------------------------------

  logic [3:0] resume_wait;
  logic       resume_active;
  logic [3:0] resume_set;
  logic [3:0] rollback_sent;
  logic [3:0] ready_seen;
  logic [1:0] resume_tail;
  logic       resume_idle;
  logic       resume_start;
  logic [3:0] command_free;
  logic [3:0] send_rollback;
  logic       send_restart;

  assign command_free = ~command_valid | command_taken;

  // a RESUME waits for a decision that is under way in its domains
  assign resume_idle      = !resume_active && (resume_tail == 2'd0) && !resumed_busy;
  assign resume_start     = resume_idle
                         && (resume_wait != 4'd0)
                         && ((resume_wait & halt_condition & ~halted) == 4'd0);
  assign resume_start_set = resume_start ? (resume_wait & halted) : 4'd0;

  assign send_rollback = resume_active ? (resume_set & ~rollback_sent & command_free) : 4'd0;
  assign send_restart  = resume_active
                      && (rollback_sent == resume_set)
                      && ((ready_seen | ~resume_set) == 4'hF)
                      && ((resume_set & ~command_free) == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_wait   <= 4'd0;
      resume_active <= 1'b0;
      resume_set    <= 4'd0;
      rollback_sent <= 4'd0;
      ready_seen    <= 4'd0;
      resume_tail   <= 2'd0;
      resuming      <= 4'd0;
    end else begin
      if (resume_start) begin
        resume_wait <= (host_command && (command_code == CODE_RESUME)) ? command_mask : 4'd0;
      end else if (host_command && (command_code == CODE_RESUME)) begin
        resume_wait <= resume_wait | command_mask;
      end

      resume_tail <= {resume_tail[0], send_restart};

      if (resume_start && (resume_start_set != 4'd0)) begin
        resume_active <= 1'b1;
        resume_set    <= resume_start_set;
        rollback_sent <= 4'd0;
        ready_seen    <= 4'd0;
        resuming      <= resuming | resume_start_set;
      end else if (send_restart) begin
        resume_active <= 1'b0;
      end else begin
        rollback_sent <= rollback_sent | send_rollback;
        ready_seen    <= ready_seen | (ready & resume_set & rollback_sent);
      end

      // resuming ends one cycle after RESTART was loaded for the taps
      if (resume_tail[0]) begin
        resuming <= resuming & ~resume_set;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencers
  // ---------------------------------------------------------------------------

  logic [3:0]       pending_run;
  logic [3:0]       pending_stop;
  logic [3:0]       apply_run;
  logic [3:0]       apply_stop;
  logic [3:0]       blocked;
  logic [3:0]       fetch_request;
  logic [3:0]       fetch_table;
  logic [3:0][7:0]  fetch_addr;
  logic [3:0]       fetch_grant;
  logic [3:0]       fetch_return;
  logic [3:0][63:0] fetch_data;
  logic [3:0]       issue_start;
  logic [3:0]       issue_stop;
  logic [3:0]       flush_taken;
  logic [3:0]       sequencer_free;

  // D is never set without H, so H stands for both here and above
  assign blocked = halt_condition | resuming;

  // host RUN and STOP wait while the domain is halted or resuming
  assign apply_run  = pending_run & ~blocked & ~halt_set & command_free;
  assign apply_stop = pending_stop & ~blocked & ~halt_set & command_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_run  <= 4'd0;
      pending_stop <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (host_command && command_mask[k] && (command_code == CODE_RUN)) begin
          pending_run[k]  <= 1'b1;
          pending_stop[k] <= 1'b0;
        end else if (host_command && command_mask[k] && (command_code == CODE_STOP)) begin
          pending_run[k]  <= 1'b0;
          pending_stop[k] <= 1'b1;
        end else begin
          pending_run[k]  <= pending_run[k] && !apply_run[k];
          pending_stop[k] <= pending_stop[k] && !apply_stop[k];
        end
      end
    end
  end

  assign sequencer_free = command_free & ~apply_run & ~apply_stop;

  for (genvar k = 0; k < 4; k++) begin : g_sequencer
    assign flush_taken[k] = command_taken[k]
                         && ((command_op[k] == OP_RUN)
                          || ((command_op[k] == OP_STOP) && !command_stop_mode[k]));

    seq_sequencer u_sequencer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start_pc        (start_pc[k]),
      .run             (apply_run[k]),
      .stop            (apply_stop[k]),
      .stall           (blocked[k]),
      .partition_cycle (partition_cycle[k]),
      .flush_taken     (flush_taken[k]),
      .time_valid      (time_ok),
      .time_now        (time_value),
      .match           (match_capture[k]),
      .slot_free       (slot_free[k]),
      .bank_full       (bank_full[2*k+1:2*k]),
      .fetch_request   (fetch_request[k]),
      .fetch_table     (fetch_table[k]),
      .fetch_addr      (fetch_addr[k]),
      .fetch_grant     (fetch_grant[k]),
      .fetch_return    (fetch_return[k]),
      .fetch_data      (fetch_data[k]),
      .command_free    (sequencer_free[k]),
      .issue_start     (issue_start[k]),
      .issue_stop      (issue_stop[k]),
      .play_valid      (play_valid[k]),
      .play_arg        (play_arg[k]),
      .play_taken      (play_taken[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid     <= 4'd0;
      command_op        <= '0;
      command_stop_mode <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (send_restart && resume_set[k]) begin
          command_valid[k]     <= 1'b1;
          command_op[k]        <= OP_RESTART;
          command_stop_mode[k] <= 1'b0;
        end else if (send_rollback[k]) begin
          command_valid[k]     <= 1'b1;
          command_op[k]        <= OP_ROLLBACK;
          command_stop_mode[k] <= 1'b0;
        end else if (apply_run[k]) begin
          command_valid[k]     <= 1'b1;
          command_op[k]        <= OP_RUN;
          command_stop_mode[k] <= 1'b0;
        end else if (apply_stop[k]) begin
          command_valid[k]     <= 1'b1;
          command_op[k]        <= OP_STOP;
          command_stop_mode[k] <= 1'b0;
        end else if (issue_start[k]) begin
          command_valid[k]     <= 1'b1;
          command_op[k]        <= OP_START;
          command_stop_mode[k] <= 1'b0;
        end else if (issue_stop[k]) begin
          command_valid[k]     <= 1'b1;
          command_op[k]        <= OP_STOP;
          command_stop_mode[k] <= 1'b1;
        end else if (command_taken[k]) begin
          command_valid[k]     <= 1'b0;
        end
      end
    end
  end

  // RESTART leaves for every resumed domain on one edge
  for (genvar k = 0; k < 4; k++) begin : g_restart_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     (command_valid[k] && (command_op[k] == OP_RESTART)) |-> command_taken[k]);
  end

  // ---------------------------------------------------------------------------
  // Table ports
  // ---------------------------------------------------------------------------

  logic       branch_write_request;
  logic       subroutine_write_request;
  logic [3:0] branch_requests;
  logic [3:0] subroutine_requests;
  logic [3:0] branch_grant;
  logic [3:0] subroutine_grant;
  logic [1:0] branch_last;
  logic [1:0] subroutine_last;
  logic [1:0] branch_pick;
  logic [1:0] subroutine_pick;
  logic       branch_any;
  logic       subroutine_any;

  assign branch_write_request     = twrite && !request_table;
  assign subroutine_write_request = twrite && request_table;
  assign branch_requests          = fetch_request & ~fetch_table;
  assign subroutine_requests      = fetch_request & fetch_table;

  // round robin from the domain after the last one served
  always_comb begin
    branch_pick     = branch_last;
    subroutine_pick = subroutine_last;
    branch_any      = 1'b0;
    subroutine_any  = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (branch_requests[2'(branch_last + 2'(step))]) begin
        branch_pick = 2'(branch_last + 2'(step));
        branch_any  = 1'b1;
      end
      if (subroutine_requests[2'(subroutine_last + 2'(step))]) begin
        subroutine_pick = 2'(subroutine_last + 2'(step));
        subroutine_any  = 1'b1;
      end
    end
  end

  // a table write goes first, the fetch follows in a later cycle
  assign branch_grant     = (branch_any && !branch_write_request) ? (4'd1 << branch_pick) : 4'd0;
  assign subroutine_grant = (subroutine_any && !subroutine_write_request) ? (4'd1 << subroutine_pick) : 4'd0;
  assign fetch_grant      = branch_grant | subroutine_grant;

  logic [2:0] branch_tag_valid;
  logic [2:0] subroutine_tag_valid;
  logic [2:0][1:0] branch_tag;
  logic [2:0][1:0] subroutine_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wdata          <= 64'd0;
      branch_enable        <= 1'b0;
      branch_write         <= 1'b0;
      branch_addr          <= 8'd0;
      subroutine_enable    <= 1'b0;
      subroutine_write     <= 1'b0;
      subroutine_addr      <= 8'd0;
      branch_last          <= 2'd3;
      subroutine_last      <= 2'd3;
      branch_tag_valid     <= 3'd0;
      subroutine_tag_valid <= 3'd0;
      branch_tag           <= '0;
      subroutine_tag       <= '0;
    end else begin
      table_wdata       <= request_data;
      branch_enable     <= branch_write_request || branch_any;
      branch_write      <= branch_write_request;
      branch_addr       <= branch_write_request ? request_addr : fetch_addr[branch_pick];
      subroutine_enable <= subroutine_write_request || subroutine_any;
      subroutine_write  <= subroutine_write_request;
      subroutine_addr   <= subroutine_write_request ? request_addr : fetch_addr[subroutine_pick];

      if (branch_grant != 4'd0) begin
        branch_last <= branch_pick;
      end
      if (subroutine_grant != 4'd0) begin
        subroutine_last <= subroutine_pick;
      end

      // port register, macro read, read register
      branch_tag_valid     <= {branch_tag_valid[1:0], branch_grant != 4'd0};
      subroutine_tag_valid <= {subroutine_tag_valid[1:0], subroutine_grant != 4'd0};
      branch_tag           <= {branch_tag[1:0], branch_pick};
      subroutine_tag       <= {subroutine_tag[1:0], subroutine_pick};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_return
    logic from_branch;
    logic from_subroutine;

    assign from_branch     = branch_tag_valid[2] && (branch_tag[2] == 2'(k));
    assign from_subroutine = subroutine_tag_valid[2] && (subroutine_tag[2] == 2'(k));
    assign fetch_return[k] = from_branch || from_subroutine;
    assign fetch_data[k]   = from_subroutine ? subroutine_rdata : branch_rdata;
  end

  // ---------------------------------------------------------------------------
  // Sync bus tokens
  // ---------------------------------------------------------------------------

  logic       halt_token_valid;
  logic [7:0] halt_token;
  logic       command_token;
  logic       host_token_waiting;
  logic [7:0] host_token_value;

  // A HALT command with a mask sends its own halt token, and a match halt
  // in the same cycle shares it.
  assign command_token    = sync_tx_on_halt && host_command && (command_code == CODE_HALT) && (command_mask != 4'd0);
  assign halt_token_valid = (sync_tx_on_halt && (match_halts != 4'd0)) || command_token;
  assign halt_token       = {4'h1, match_groups | (command_token ? command_mask : 4'd0)};

  logic token_clk;
  logic token_wait_clk;

  // A halt token goes first. A TOKEN packet that finds an earlier one still
  // waiting behind a halt token is dropped, as on a full token FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid           <= 1'b0;
      host_token_waiting <= 1'b0;
    end else begin
      tx_valid <= halt_token_valid || host_token_waiting || host_token;

      if (halt_token_valid && host_token && !host_token_waiting) begin
        host_token_waiting <= 1'b1;
      end else if (!halt_token_valid && host_token_waiting) begin
        host_token_waiting <= host_token;
      end
    end
  end

  // The token gates open on any match capture, command token or host
  // token, and the halt decode, which passes the halt groups, stays in front
  // of the registers.
  seq_clock_gate u_token_gate (
    .clk         (clk),
    .enable      ((sync_tx_on_halt && (match_capture != 4'd0)) || command_token || host_token_waiting || host_token),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_token <= 8'd0;
    end else if (halt_token_valid) begin
      tx_token <= halt_token;
    end else if (host_token_waiting) begin
      tx_token <= host_token_value;
    end else if (host_token) begin
      tx_token <= request_data[7:0];
    end
  end

  seq_clock_gate u_token_wait_gate (
    .clk         (clk),
    .enable      (host_token || host_token_waiting),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (token_wait_clk)
  );

  always_ff @(posedge token_wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_token_value <= 8'd0;
    end else if ((halt_token_valid && host_token && !host_token_waiting)
              || (!halt_token_valid && host_token_waiting)) begin
      host_token_value <= request_data[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Egress events
  // ---------------------------------------------------------------------------

  logic [3:0] decision_new;

  assign decision_new = decision_next & halt_condition & ~halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_event      <= 4'd0;
      match_recorded   <= 4'd0;
      event_time_valid <= 1'b0;
      event_time       <= 32'd0;
      halted_event     <= 1'b0;
      halted_mask      <= 4'd0;
      resumed_event    <= 1'b0;
      resumed_mask     <= 4'd0;
      done_event       <= 4'd0;
      token_event      <= 1'b0;
      token_value      <= 8'd0;
      status_request   <= 4'd0;
      bank_report      <= 4'd0;
    end else begin
      match_event      <= match_capture;
      match_recorded   <= match_capture & halt_on_match & recorded_only;
      event_time_valid <= time_ok;
      event_time       <= time_value;
      halted_event     <= decision_new != 4'd0;
      halted_mask      <= decision_new;
      resumed_event    <= send_restart;
      resumed_mask     <= resume_set;
      done_event       <= issue_stop;
      token_event      <= rx_token_valid && (rx_token_value[7:4] != 4'h1);
      token_value      <= rx_token_value;
      status_request   <= (host_command && (command_code == CODE_STATUS)) ? command_mask : 4'd0;
      bank_report      <= ((host_command && (command_code == CODE_STATUS)) ? command_mask : 4'd0)
                        | (send_restart ? resume_set : 4'd0);
    end
  end

endmodule
