// ===========================================================================
// olesno_seq.sv : four-domain test-vector sequencer, top level
// ===========================================================================

module olesno_seq (
  input  logic        clk_seq,
  input  logic        clk_host,
  input  logic        clk_sync,
  input  logic        rst_seq_n,
  input  logic        rst_host_n,
  input  logic        rst_sync_n,
  input  logic [63:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [63:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  input  logic [7:0]  sync_rx_token,
  input  logic        sync_rx_valid,
  output logic [7:0]  sync_tx_token,
  output logic        sync_tx_valid,
  output logic [63:0] fmt0_pin_code,
  output logic [3:0]  fmt0_tset,
  output logic        fmt0_valid,
  input  logic [31:0] fmt0_cmp_data,
  output logic [63:0] fmt1_pin_code,
  output logic [3:0]  fmt1_tset,
  output logic        fmt1_valid,
  input  logic [31:0] fmt1_cmp_data,
  output logic [63:0] fmt2_pin_code,
  output logic [3:0]  fmt2_tset,
  output logic        fmt2_valid,
  input  logic [31:0] fmt2_cmp_data,
  output logic [63:0] fmt3_pin_code,
  output logic [3:0]  fmt3_tset,
  output logic        fmt3_valid,
  input  logic [31:0] fmt3_cmp_data,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_seq_sync_n;
  logic rst_host_sync_n;
  logic rst_sync_sync_n;
  logic rst_n;

  seq_reset_sync u_reset_seq (
    .clk       (clk_seq),
    .rst_in_n  (rst_seq_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_seq_sync_n)
  );

  seq_reset_sync u_reset_host (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_host_sync_n)
  );

  seq_reset_sync u_reset_sync (
    .clk       (clk_sync),
    .rst_in_n  (rst_sync_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_sync_sync_n)
  );

  // every clk_seq register, the partitions included, leaves reset on one edge
  seq_reset_stage u_reset_stage (
    .clk        (clk_seq),
    .rst_in_n   (rst_seq_n),
    .rst_sync_n (rst_seq_sync_n),
    .scan_en    (scan_en),
    .rst_out_n  (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Host link and sync bus
  // ---------------------------------------------------------------------------

  logic        req_valid;
  logic [2:0]  req_kind;
  logic [1:0]  req_domain;
  logic        req_bank;
  logic        req_table;
  logic [7:0]  req_addr;
  logic [63:0] req_data;
  logic        egress_valid;
  logic [63:0] egress_data;
  logic        tx_room1;
  logic        tx_room2;
  logic        host_down;
  logic        lost_valid;
  logic [1:0]  lost_domain;
  logic        rx_valid;
  logic [7:0]  rx_token;
  logic        tx_valid;
  logic [7:0]  tx_token;
  logic        time_valid;
  logic [31:0] time_now;
  logic [3:0]  config_blocked;
  logic [3:0][1:0] config_release;

  seq_host_ingress u_host_ingress (
    .clk_host        (clk_host),
    .rst_host_sync_n (rst_host_sync_n),
    .clk_seq         (clk_seq),
    .rst_seq_sync_n  (rst_n),
    .scan_en         (scan_en),
    .host_rx_data    (host_rx_data),
    .host_rx_valid   (host_rx_valid),
    .host_rx_ready   (host_rx_ready),
    .req_valid       (req_valid),
    .req_kind        (req_kind),
    .req_domain      (req_domain),
    .req_bank        (req_bank),
    .req_table       (req_table),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .config_blocked  (config_blocked),
    .config_release  (config_release)
  );

  seq_host_egress u_host_egress (
    .clk_seq         (clk_seq),
    .rst_seq_sync_n  (rst_n),
    .clk_host        (clk_host),
    .rst_host_sync_n (rst_host_sync_n),
    .scan_en         (scan_en),
    .tx_valid        (egress_valid),
    .tx_data         (egress_data),
    .tx_room1        (tx_room1),
    .tx_room2        (tx_room2),
    .host_down       (host_down),
    .lost_valid      (lost_valid),
    .lost_domain     (lost_domain),
    .host_tx_data    (host_tx_data),
    .host_tx_valid   (host_tx_valid),
    .host_tx_ready   (host_tx_ready)
  );

  seq_sync_port u_sync_port (
    .clk_sync        (clk_sync),
    .rst_sync_sync_n (rst_sync_sync_n),
    .clk_seq         (clk_seq),
    .rst_seq_sync_n  (rst_n),
    .scan_en         (scan_en),
    .sync_rx_token   (sync_rx_token),
    .sync_rx_valid   (sync_rx_valid),
    .sync_tx_token   (sync_tx_token),
    .sync_tx_valid   (sync_tx_valid),
    .rx_valid        (rx_valid),
    .rx_token        (rx_token),
    .tx_valid        (tx_valid),
    .tx_token        (tx_token),
    .time_valid      (time_valid),
    .time_now        (time_now)
  );

  // ---------------------------------------------------------------------------
  // Sync controller and tables
  // ---------------------------------------------------------------------------

  logic             request_valid;
  logic [2:0]       request_kind;
  logic [1:0]       request_domain;
  logic             request_bank;
  logic             request_table;
  logic [7:0]       request_addr;
  logic [63:0]      request_data;
  logic [63:0]      table_wdata;
  logic             branch_enable;
  logic             branch_write;
  logic [7:0]       branch_addr;
  logic [63:0]      branch_rdata;
  logic             subroutine_enable;
  logic             subroutine_write;
  logic [7:0]       subroutine_addr;
  logic [63:0]      subroutine_rdata;
  logic [3:0]       halt_condition;
  logic [3:0]       gate_enable;
  logic [3:0]       resuming;
  logic [3:0]       slot_free;
  logic [3:0]       ready;
  logic [7:0]       bank_full;
  logic [3:0]       command_valid;
  logic [3:0][3:0]  command_op;
  logic [3:0]       command_stop_mode;
  logic [3:0]       command_taken;
  logic [3:0]       play_valid;
  logic [3:0][47:0] play_arg;
  logic [3:0]       play_taken;
  logic [3:0]       bank_report;
  logic [3:0]       status_request;
  logic [3:0]       match_event;
  logic [3:0]       match_recorded;
  logic             event_time_valid;
  logic [31:0]      event_time;
  logic             halted_event;
  logic [3:0]       halted_mask;
  logic             resumed_event;
  logic [3:0]       resumed_mask;
  logic             resumed_busy;
  logic [3:0]       done_event;
  logic             token_event;
  logic [7:0]       token_value;
  logic [3:0]       evt_match;

  assign config_blocked = halt_condition | resuming;

  seq_request_stage u_request_stage (
    .clk            (clk_seq),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_domain     (req_domain),
    .req_bank       (req_bank),
    .req_table      (req_table),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .request_valid  (request_valid),
    .request_kind   (request_kind),
    .request_domain (request_domain),
    .request_bank   (request_bank),
    .request_table  (request_table),
    .request_addr   (request_addr),
    .request_data   (request_data)
  );

  seq_sync_ctrl u_sync_ctrl (
    .clk               (clk_seq),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_kind      (request_kind),
    .request_table     (request_table),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .rx_valid          (rx_valid),
    .rx_token          (rx_token),
    .time_valid        (time_valid),
    .time_now          (time_now),
    .tx_valid          (tx_valid),
    .tx_token          (tx_token),
    .table_wdata       (table_wdata),
    .branch_enable     (branch_enable),
    .branch_write      (branch_write),
    .branch_addr       (branch_addr),
    .branch_rdata      (branch_rdata),
    .subroutine_enable (subroutine_enable),
    .subroutine_write  (subroutine_write),
    .subroutine_addr   (subroutine_addr),
    .subroutine_rdata  (subroutine_rdata),
    .evt_match         (evt_match),
    .halt_condition    (halt_condition),
    .gate_enable       (gate_enable),
    .resuming          (resuming),
    .slot_free         (slot_free),
    .ready             (ready),
    .bank_full         (bank_full),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_stop_mode (command_stop_mode),
    .command_taken     (command_taken),
    .play_valid        (play_valid),
    .play_arg          (play_arg),
    .play_taken        (play_taken),
    .bank_report       (bank_report),
    .status_request    (status_request),
    .match_event       (match_event),
    .match_recorded    (match_recorded),
    .event_time_valid  (event_time_valid),
    .event_time        (event_time),
    .halted_event      (halted_event),
    .halted_mask       (halted_mask),
    .resumed_event     (resumed_event),
    .resumed_mask      (resumed_mask),
    .resumed_busy      (resumed_busy),
    .done_event        (done_event),
    .token_event       (token_event),
    .token_value       (token_value)
  );

  seq_table u_branch_table (
    .clk    (clk_seq),
    .rst_n  (rst_n),
    .enable (branch_enable),
    .write  (branch_write),
    .addr   (branch_addr),
    .wdata  (table_wdata),
    .rdata  (branch_rdata)
  );

  seq_table u_sub_table (
    .clk    (clk_seq),
    .rst_n  (rst_n),
    .enable (subroutine_enable),
    .write  (subroutine_write),
    .addr   (subroutine_addr),
    .wdata  (table_wdata),
    .rdata  (subroutine_rdata)
  );

  // ---------------------------------------------------------------------------
  // Vector distribution, status and egress words
  // ---------------------------------------------------------------------------

  logic [3:0]       underrun;
  logic [3:0]       fail_lost;
  logic [3:0]       dropped;
  logic [3:0]       vq_valid;
  logic [3:0]       vq_bank;
  logic [3:0][7:0]  vq_addr;
  logic [3:0][63:0] vq_data;
  logic [3:0]       cmd_valid;
  logic [3:0][3:0]  cmd_op;
  logic [3:0][47:0] cmd_arg;
  logic [3:0]       fail_pop;
  logic [3:0]       evt_slot_free;
  logic [3:0]       evt_bank_free;
  logic [3:0]       evt_bank_id;
  logic [3:0]       evt_ready;
  logic [3:0]       evt_underrun;
  logic [3:0]       evt_fail_lost;
  logic [3:0]       fail_valid;
  logic [3:0][31:0] fail_data;
  logic [3:0]       fail_last;
  logic             bank_valid;
  logic [63:0]      bank_word;
  logic             bank_taken;
  logic [3:0]       record_valid;
  logic [3:0][63:0] record_data;
  logic [3:0]       record_taken;
  logic             status_valid;
  logic [63:0]      status_word;
  logic             status_taken;
  logic [3:0]       fail_sent;
  logic [3:0]       fail_unsent;

  seq_vector_dist u_vector_dist (
    .clk               (clk_seq),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_kind      (request_kind),
    .request_domain    (request_domain),
    .request_bank      (request_bank),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .gate_enable       (gate_enable),
    .halt_condition    (halt_condition),
    .resuming          (resuming),
    .host_down         (host_down),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_stop_mode (command_stop_mode),
    .command_taken     (command_taken),
    .play_valid        (play_valid),
    .play_arg          (play_arg),
    .play_taken        (play_taken),
    .bank_report       (bank_report),
    .bank_full         (bank_full),
    .slot_free         (slot_free),
    .ready             (ready),
    .underrun          (underrun),
    .fail_lost         (fail_lost),
    .dropped           (dropped),
    .config_release    (config_release),
    .vq_valid          (vq_valid),
    .vq_bank           (vq_bank),
    .vq_addr           (vq_addr),
    .vq_data           (vq_data),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .fail_pop          (fail_pop),
    .evt_slot_free     (evt_slot_free),
    .evt_bank_free     (evt_bank_free),
    .evt_bank_id       (evt_bank_id),
    .evt_ready         (evt_ready),
    .evt_underrun      (evt_underrun),
    .evt_fail_lost     (evt_fail_lost),
    .fail_valid        (fail_valid),
    .fail_data         (fail_data),
    .fail_last         (fail_last),
    .bank_valid        (bank_valid),
    .bank_word         (bank_word),
    .bank_taken        (bank_taken),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_taken      (record_taken)
  );

  seq_status u_status (
    .clk            (clk_seq),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dropped        (dropped),
    .underrun       (underrun),
    .fail_sent      (fail_sent),
    .fail_lost      (fail_lost),
    .fail_unsent    (fail_unsent),
    .lost_valid     (lost_valid),
    .lost_domain    (lost_domain),
    .match          (match_event),
    .status_request (status_request),
    .status_valid   (status_valid),
    .status_word    (status_word),
    .status_taken   (status_taken)
  );

  seq_egress_mux u_egress_mux (
    .clk              (clk_seq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_event      (match_event),
    .match_recorded   (match_recorded),
    .event_time_valid (event_time_valid),
    .event_time       (event_time),
    .halted_event     (halted_event),
    .halted_mask      (halted_mask),
    .resumed_event    (resumed_event),
    .resumed_mask     (resumed_mask),
    .resumed_busy     (resumed_busy),
    .done_event       (done_event),
    .token_event      (token_event),
    .token_value      (token_value),
    .bank_valid       (bank_valid),
    .bank_word        (bank_word),
    .bank_taken       (bank_taken),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_taken     (status_taken),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_taken     (record_taken),
    .tx_room1         (tx_room1),
    .tx_room2         (tx_room2),
    .tx_valid         (egress_valid),
    .tx_data          (egress_data),
    .fail_sent        (fail_sent),
    .fail_unsent      (fail_unsent)
  );

  // ---------------------------------------------------------------------------
  // Clock trunk and partitions
  // ---------------------------------------------------------------------------

  logic [3:0]       domain_clk;
  logic [3:0][63:0] fmt_pin_code;
  logic [3:0][3:0]  fmt_tset;
  logic [3:0]       fmt_valid;
  logic [3:0]       fmt_valid_out;
  logic [3:0][31:0] fmt_cmp_data;

  seq_clock_trunk u_trunk (
    .clk_seq     (clk_seq),
    .gate_enable (gate_enable),
    .scan_en     (scan_en),
    .domain_clk  (domain_clk)
  );

  assign fmt_cmp_data = {fmt3_cmp_data, fmt2_cmp_data, fmt1_cmp_data, fmt0_cmp_data};

  seq_domain u_domain0 (
    .clk_seq       (domain_clk[0]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .fmt_pin_code  (fmt_pin_code[0]),
    .fmt_tset      (fmt_tset[0]),
    .fmt_valid     (fmt_valid[0]),
    .fmt_cmp_data  (fmt_cmp_data[0]),
    .vq_valid      (vq_valid[0]),
    .vq_bank       (vq_bank[0]),
    .vq_addr       (vq_addr[0]),
    .vq_data       (vq_data[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op[0]),
    .cmd_arg       (cmd_arg[0]),
    .cmd_halt      (halt_condition[0]),
    .evt_match     (evt_match[0]),
    .evt_slot_free (evt_slot_free[0]),
    .evt_bank_free (evt_bank_free[0]),
    .evt_bank_id   (evt_bank_id[0]),
    .evt_ready     (evt_ready[0]),
    .evt_underrun  (evt_underrun[0]),
    .evt_fail_lost (evt_fail_lost[0]),
    .fail_pop      (fail_pop[0]),
    .fail_valid    (fail_valid[0]),
    .fail_data     (fail_data[0]),
    .fail_last     (fail_last[0])
  );

  seq_domain u_domain1 (
    .clk_seq       (domain_clk[1]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .fmt_pin_code  (fmt_pin_code[1]),
    .fmt_tset      (fmt_tset[1]),
    .fmt_valid     (fmt_valid[1]),
    .fmt_cmp_data  (fmt_cmp_data[1]),
    .vq_valid      (vq_valid[1]),
    .vq_bank       (vq_bank[1]),
    .vq_addr       (vq_addr[1]),
    .vq_data       (vq_data[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op[1]),
    .cmd_arg       (cmd_arg[1]),
    .cmd_halt      (halt_condition[1]),
    .evt_match     (evt_match[1]),
    .evt_slot_free (evt_slot_free[1]),
    .evt_bank_free (evt_bank_free[1]),
    .evt_bank_id   (evt_bank_id[1]),
    .evt_ready     (evt_ready[1]),
    .evt_underrun  (evt_underrun[1]),
    .evt_fail_lost (evt_fail_lost[1]),
    .fail_pop      (fail_pop[1]),
    .fail_valid    (fail_valid[1]),
    .fail_data     (fail_data[1]),
    .fail_last     (fail_last[1])
  );

  seq_domain u_domain2 (
    .clk_seq       (domain_clk[2]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .fmt_pin_code  (fmt_pin_code[2]),
    .fmt_tset      (fmt_tset[2]),
    .fmt_valid     (fmt_valid[2]),
    .fmt_cmp_data  (fmt_cmp_data[2]),
    .vq_valid      (vq_valid[2]),
    .vq_bank       (vq_bank[2]),
    .vq_addr       (vq_addr[2]),
    .vq_data       (vq_data[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_op        (cmd_op[2]),
    .cmd_arg       (cmd_arg[2]),
    .cmd_halt      (halt_condition[2]),
    .evt_match     (evt_match[2]),
    .evt_slot_free (evt_slot_free[2]),
    .evt_bank_free (evt_bank_free[2]),
    .evt_bank_id   (evt_bank_id[2]),
    .evt_ready     (evt_ready[2]),
    .evt_underrun  (evt_underrun[2]),
    .evt_fail_lost (evt_fail_lost[2]),
    .fail_pop      (fail_pop[2]),
    .fail_valid    (fail_valid[2]),
    .fail_data     (fail_data[2]),
    .fail_last     (fail_last[2])
  );

  seq_domain u_domain3 (
    .clk_seq       (domain_clk[3]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .fmt_pin_code  (fmt_pin_code[3]),
    .fmt_tset      (fmt_tset[3]),
    .fmt_valid     (fmt_valid[3]),
    .fmt_cmp_data  (fmt_cmp_data[3]),
    .vq_valid      (vq_valid[3]),
    .vq_bank       (vq_bank[3]),
    .vq_addr       (vq_addr[3]),
    .vq_data       (vq_data[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_op        (cmd_op[3]),
    .cmd_arg       (cmd_arg[3]),
    .cmd_halt      (halt_condition[3]),
    .evt_match     (evt_match[3]),
    .evt_slot_free (evt_slot_free[3]),
    .evt_bank_free (evt_bank_free[3]),
    .evt_bank_id   (evt_bank_id[3]),
    .evt_ready     (evt_ready[3]),
    .evt_underrun  (evt_underrun[3]),
    .evt_fail_lost (evt_fail_lost[3]),
    .fail_pop      (fail_pop[3]),
    .fail_valid    (fail_valid[3]),
    .fail_data     (fail_data[3]),
    .fail_last     (fail_last[3])
  );

  // ---------------------------------------------------------------------------
  // Formatter ports
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_fmt
    seq_fmt_qualify u_fmt_qualify (
      .clk           (clk_seq),
      .rst_n         (rst_n),
      .gate_enable   (gate_enable[k]),
      .fmt_valid     (fmt_valid[k]),
      .fmt_valid_out (fmt_valid_out[k])
    );
  end

  assign fmt0_pin_code = fmt_pin_code[0];
  assign fmt0_tset     = fmt_tset[0];
  assign fmt0_valid    = fmt_valid_out[0];
  assign fmt1_pin_code = fmt_pin_code[1];
  assign fmt1_tset     = fmt_tset[1];
  assign fmt1_valid    = fmt_valid_out[1];
  assign fmt2_pin_code = fmt_pin_code[2];
  assign fmt2_tset     = fmt_tset[2];
  assign fmt2_valid    = fmt_valid_out[2];
  assign fmt3_pin_code = fmt_pin_code[3];
  assign fmt3_tset     = fmt_tset[3];
  assign fmt3_valid    = fmt_valid_out[3];

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
