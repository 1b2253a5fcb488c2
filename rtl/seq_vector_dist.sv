// ===========================================================================
// seq_vector_dist.sv : bank fill, configuration and fail collection
// ===========================================================================

module seq_vector_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request_valid,
  input  logic [2:0]       request_kind,
  input  logic [1:0]       request_domain,
  input  logic             request_bank,
  input  logic [7:0]       request_addr,
  input  logic [63:0]      request_data,
  input  logic [3:0]       gate_enable,
  input  logic [3:0]       halt_condition,
  input  logic [3:0]       resuming,
  input  logic             host_down,
  input  logic [3:0]       command_valid,
  input  logic [3:0][3:0]  command_op,
  input  logic [3:0]       command_stop_mode,
  output logic [3:0]       command_taken,
  input  logic [3:0]       play_valid,
  input  logic [3:0][47:0] play_arg,
  output logic [3:0]       play_taken,
  input  logic [3:0]       bank_report,
  output logic [7:0]       bank_full,
  output logic [3:0]       slot_free,
  output logic [3:0]       ready,
  output logic [3:0]       underrun,
  output logic [3:0]       fail_lost,
  output logic [3:0]       dropped,
  output logic [3:0][1:0]  config_release,
  output logic [3:0]       vq_valid,
  output logic [3:0]       vq_bank,
  output logic [3:0][7:0]  vq_addr,
  output logic [3:0][63:0] vq_data,
  output logic [3:0]       cmd_valid,
  output logic [3:0][3:0]  cmd_op,
  output logic [3:0][47:0] cmd_arg,
  output logic [3:0]       fail_pop,
  input  logic [3:0]       evt_slot_free,
  input  logic [3:0]       evt_bank_free,
  input  logic [3:0]       evt_bank_id,
  input  logic [3:0]       evt_ready,
  input  logic [3:0]       evt_underrun,
  input  logic [3:0]       evt_fail_lost,
  input  logic [3:0]       fail_valid,
  input  logic [3:0][31:0] fail_data,
  input  logic [3:0]       fail_last,
  output logic             bank_valid,
  output logic [63:0]      bank_word,
  input  logic             bank_taken,
  output logic [3:0]       record_valid,
  output logic [3:0][63:0] record_data,
  input  logic [3:0]       record_taken
);

  localparam logic [2:0] KIND_DROP  = 3'd0;
  localparam logic [2:0] KIND_VLOAD = 3'd1;
  localparam logic [2:0] KIND_DCFG  = 3'd2;
  localparam logic [2:0] KIND_CUT   = 3'd7;

  // ---------------------------------------------------------------------------
  // Accept or drop
  // ---------------------------------------------------------------------------

  logic [8:0]      fill_pointer [8];
  logic [2:0]      request_bank_index;
  logic [8:0]      request_pointer;
  logic [3:0]      blocked;
  logic            request_blocked;
  logic            vload;
  logic            dcfg;
  logic            cut;
  logic            drop;
  logic            vload_accept;
  logic            dcfg_accept;
  logic [3:0]      config_valid;
  logic [3:0]      config_taken;

  // D is never set without H, so H covers a halted domain too
  assign blocked            = halt_condition | resuming;
  assign request_bank_index = {request_domain, request_bank};
  assign request_pointer    = fill_pointer[request_bank_index];
  assign request_blocked    = blocked[request_domain];

  assign vload = request_valid && (request_kind == KIND_VLOAD);
  assign dcfg  = request_valid && (request_kind == KIND_DCFG);
  assign cut   = request_valid && (request_kind == KIND_CUT);
  assign drop  = request_valid && (request_kind == KIND_DROP);

  // a word continues the fill of a bank that is not FULL, or is dropped
  assign vload_accept = vload
                     && !request_blocked
                     && !request_pointer[8]
                     && (request_addr == request_pointer[7:0]);

  // the decoder sends a DCFG only with one of its domain's entries free
  assign dcfg_accept = dcfg && !request_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 4'd0;
    end else begin
      dropped <= ((vload && !vload_accept) || (dcfg && !dcfg_accept) || cut || drop)
               ? (4'd1 << request_domain)
               : 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank states
  // ---------------------------------------------------------------------------

  logic [3:0] bank_free;
  logic [3:0] bank_id;
  logic [8:0] next_pointer;

  // one word is accepted a cycle, so the banks share one incrementer
  assign next_pointer = request_pointer + 9'd1;

  // The pointer alone gives the state: 0 FREE, 1 to 255 FILLING, 256 FULL.
  // Its gate opens on a release or on any VLOAD word for the bank, and the
  // address and state test of vload_accept stays in front of the register.
  for (genvar index = 0; index < 8; index++) begin : g_fill
    logic addressed;
    logic released;
    logic pointer_clk;

    assign addressed = vload && (request_bank_index == 3'(index));
    assign released  = bank_free[index / 2] && (bank_id[index / 2] == 1'(index % 2));

    seq_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (released || addressed),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_pointer[index] <= 9'd0;
      end else if (released) begin
        fill_pointer[index] <= 9'd0;
      end else if (vload_accept) begin
        fill_pointer[index] <= next_pointer;
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_full
    assign bank_full[index] = fill_pointer[index][8];
  end

  // ---------------------------------------------------------------------------
  // BANK reports
  // ---------------------------------------------------------------------------

  logic [7:0] report_pending;
  logic [7:0] report_set;
  logic [2:0] report_pick;
  logic [8:0] report_pointer;
  logic [1:0] report_state;

  // every bank after reset and while the host side is in reset, after a
  // resume and for STATUS, and a bank that the partition released
  always_comb begin
    report_set = 8'd0;
    for (int index = 0; index < 8; index++) begin
      report_set[index] = bank_report[index / 2]
                       || (bank_free[index / 2] && (bank_id[index / 2] == index[0]))
                       || host_down;
    end
  end

  always_comb begin
    report_pick = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (report_pending[index]) begin
        report_pick = 3'(index);
      end
    end
  end

  assign report_pointer = fill_pointer[report_pick];
  assign report_state   = report_pointer[8] ? 2'd2 : ((report_pointer == 9'd0) ? 2'd0 : 2'd1);
  assign bank_valid     = report_pending != 8'd0;
  assign bank_word      = {4'h3, report_pick[2:1], 9'd0, report_pick[0], report_state, 37'd0, report_pointer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 8'hFF;
    end else begin
      report_pending <= (report_pending & ~((bank_taken ? 8'd1 : 8'd0) << report_pick)) | report_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill and configuration
  // ---------------------------------------------------------------------------

  logic [3:0]       fill_load;
  logic [47:0]      config_arg [4];

  // An accepted word goes straight to its tap on the broadcast bus. It is
  // accepted only while the domain's gate is open and H is 0, which is
  // exactly when the tap loads.
  assign fill_load = vload_accept ? (4'd1 << request_domain) : 4'd0;

  // Two DCFG entries per domain wait behind sequencer commands at the tap.
  // Each entry returns to the decoder once its DCFG has gone to the tap or
  // been dropped. Both can happen in one cycle, so a domain returns up to
  // two entries at a time.
  for (genvar k = 0; k < 4; k++) begin : g_config
    logic        addressed;
    logic        write;
    logic        write_index;
    logic        read_index;
    logic [1:0]  count;
    logic [47:0] entry [2];

    assign addressed       = dcfg && (request_domain == 2'(k));
    assign write           = dcfg_accept && (request_domain == 2'(k));
    assign config_valid[k] = count != 2'd0;
    assign config_arg[k]   = entry[read_index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= 1'b0;
        read_index  <= 1'b0;
        count       <= 2'd0;
      end else begin
        if (write) begin
          write_index <= !write_index;
        end
        if (config_taken[k]) begin
          read_index <= !read_index;
        end
        count <= count + {1'b0, write} - {1'b0, config_taken[k]};
      end
    end

    // any DCFG for the entry opens its gate, and the drop test stays in front
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic entry_clk;

      seq_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (addressed && (write_index == 1'(i))),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[i] <= 48'd0;
        end else if (write) begin
          entry[i] <= {request_addr, request_data[39:0]};
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) write |-> (count != 2'd2));
  end

  logic [3:0] config_refused;

  assign config_refused = (dcfg && !dcfg_accept) ? (4'd1 << request_domain) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_release <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        config_release[k] <= {1'b0, config_taken[k]} + {1'b0, config_refused[k]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition boundaries
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_port
    seq_partition_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .gate_enable       (gate_enable[k]),
      .halt_condition    (halt_condition[k]),
      .host_down         (host_down),
      .fill_load         (fill_load[k]),
      .fill_bank         (request_bank),
      .fill_addr         (request_addr),
      .fill_data         (request_data),
      .command_valid     (command_valid[k]),
      .command_op        (command_op[k]),
      .command_stop_mode (command_stop_mode[k]),
      .command_taken     (command_taken[k]),
      .config_valid      (config_valid[k]),
      .config_arg        (config_arg[k]),
      .config_taken      (config_taken[k]),
      .play_valid        (play_valid[k]),
      .play_arg          (play_arg[k]),
      .play_taken        (play_taken[k]),
      .vq_valid          (vq_valid[k]),
      .vq_bank           (vq_bank[k]),
      .vq_addr           (vq_addr[k]),
      .vq_data           (vq_data[k]),
      .cmd_valid         (cmd_valid[k]),
      .cmd_op            (cmd_op[k]),
      .cmd_arg           (cmd_arg[k]),
      .fail_pop          (fail_pop[k]),
      .evt_slot_free     (evt_slot_free[k]),
      .evt_bank_free     (evt_bank_free[k]),
      .evt_bank_id       (evt_bank_id[k]),
      .evt_ready         (evt_ready[k]),
      .evt_underrun      (evt_underrun[k]),
      .evt_fail_lost     (evt_fail_lost[k]),
      .fail_valid        (fail_valid[k]),
      .fail_data         (fail_data[k]),
      .fail_last         (fail_last[k]),
      .slot_free         (slot_free[k]),
      .bank_free         (bank_free[k]),
      .bank_id           (bank_id[k]),
      .ready             (ready[k]),
      .underrun          (underrun[k]),
      .fail_lost         (fail_lost[k]),
      .record_valid      (record_valid[k]),
      .record_data       (record_data[k]),
      .record_taken      (record_taken[k])
    );
  end

endmodule
