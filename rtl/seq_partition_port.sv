// ===========================================================================
// seq_partition_port.sv : taps and captures at one partition boundary
// ===========================================================================

module seq_partition_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_enable,
  input  logic        halt_condition,
  input  logic        host_down,
  input  logic        fill_load,
  input  logic        fill_bank,
  input  logic [7:0]  fill_addr,
  input  logic [63:0] fill_data,
  input  logic        command_valid,
  input  logic [3:0]  command_op,
  input  logic        command_stop_mode,
  output logic        command_taken,
  input  logic        config_valid,
  input  logic [47:0] config_arg,
  output logic        config_taken,
  input  logic        play_valid,
  input  logic [47:0] play_arg,
  output logic        play_taken,
  output logic        vq_valid,
  output logic        vq_bank,
  output logic [7:0]  vq_addr,
  output logic [63:0] vq_data,
  output logic        cmd_valid,
  output logic [3:0]  cmd_op,
  output logic [47:0] cmd_arg,
  output logic        fail_pop,
  input  logic        evt_slot_free,
  input  logic        evt_bank_free,
  input  logic        evt_bank_id,
  input  logic        evt_ready,
  input  logic        evt_underrun,
  input  logic        evt_fail_lost,
  input  logic        fail_valid,
  input  logic [31:0] fail_data,
  input  logic        fail_last,
  output logic        slot_free,
  output logic        bank_free,
  output logic        bank_id,
  output logic        ready,
  output logic        underrun,
  output logic        fail_lost,
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_taken
);

  localparam logic [3:0] OP_CFG  = 4'd1;
  localparam logic [3:0] OP_PLAY = 4'd2;

  logic partition_cycle;
  logic issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_cycle <= 1'b1;
    end else begin
      partition_cycle <= gate_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Taps into the partition
  // ---------------------------------------------------------------------------

  // Taps load only while the gate is enabled and hold otherwise. Once the
  // halt condition is set they take no new word, so none waits in a tap
  // across a halt. The gate is never closed while H is 0. The fields follow
  // the bus in every cycle and count only with their valid bit, which is 0
  // for as long as the gate is closed.
  assign issue = gate_enable && !halt_condition;

  assign command_taken = issue && command_valid;
  assign config_taken  = issue && !command_valid && config_valid;
  assign play_taken    = issue && !command_valid && !config_valid && play_valid;

  assert property (@(posedge clk) disable iff (!rst_n) fill_load |-> issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vq_valid <= 1'b0;
    end else if (gate_enable) begin
      vq_valid <= fill_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vq_bank <= 1'b0;
      vq_addr <= 8'd0;
      vq_data <= 64'd0;
    end else begin
      vq_bank <= fill_bank;
      vq_addr <= fill_addr;
      vq_data <= fill_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (gate_enable) begin
      cmd_valid <= command_taken || config_taken || play_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_op  <= 4'd0;
      cmd_arg <= 48'd0;
    end else if (command_valid) begin
      cmd_op  <= command_op;
      cmd_arg <= {47'd0, command_stop_mode};
    end else if (config_valid) begin
      cmd_op  <= OP_CFG;
      cmd_arg <= config_arg;
    end else begin
      cmd_op  <= OP_PLAY;
      cmd_arg <= play_arg;
    end
  end

  // ---------------------------------------------------------------------------
  // Captures from the partition
  // ---------------------------------------------------------------------------

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
      bank_free <= 1'b0;
      bank_id   <= 1'b0;
      ready     <= 1'b0;
      underrun  <= 1'b0;
      fail_lost <= 1'b0;
    end else begin
      slot_free <= evt_slot_free & partition_cycle;
      bank_free <= evt_bank_free & partition_cycle;
      bank_id   <= partition_cycle ? evt_bank_id : bank_id;
      ready     <= evt_ready & partition_cycle;
      underrun  <= evt_underrun & partition_cycle;
      fail_lost <= evt_fail_lost & partition_cycle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_data  <= 32'd0;
      capture_last  <= 1'b0;
    end else if (partition_cycle) begin
      capture_valid <= fail_valid;
      capture_data  <= fail_data;
      capture_last  <= fail_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Fail beat collection
  // ---------------------------------------------------------------------------

  logic        pop_request;
  logic        pop_left;
  logic        pop_now;
  logic        settling;
  logic [1:0]  settle_count;
  logic        look;
  logic        have_first;
  logic        record_complete;
  logic [31:0] vector_number;

  // The beat after a pop is shown from the second partition edge after the
  // pop left its tap and captured at the next. Three partition cycles are
  // counted before the capture is read again. A first beat is popped from
  // the cycle that reads it, a second beat once the egress has taken it.
  assign pop_left = fail_pop && gate_enable;
  assign look     = capture_valid
                 && issue
                 && !pop_request
                 && !fail_pop
                 && !settling
                 && !record_complete
                 && !host_down;
  assign pop_now  = (look && !(capture_last && have_first)) || (pop_request && issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_pop <= 1'b0;
    end else if (gate_enable) begin
      fail_pop <= pop_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_request  <= 1'b0;
      settling     <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (record_taken) begin
        pop_request <= 1'b1;
      end else if (issue) begin
        pop_request <= 1'b0;
      end

      if (pop_left) begin
        settling     <= 1'b1;
        settle_count <= 2'd0;
      end else if (settling && partition_cycle) begin
        settle_count <= settle_count + 2'd1;
        settling     <= settle_count != 2'd2;
      end
    end
  end

  // The second beat stays in the capture register, unpopped, until the
  // record has gone to the egress. A second beat without a first one is
  // popped and dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_first      <= 1'b0;
      record_complete <= 1'b0;
      vector_number   <= 32'd0;
    end else begin
      if (look && !capture_last) begin
        have_first    <= 1'b1;
        vector_number <= capture_data;
      end else if (look && have_first) begin
        have_first      <= 1'b0;
        record_complete <= 1'b1;
      end else if (record_taken || !capture_valid || !capture_last) begin
        record_complete <= 1'b0;
      end
    end
  end

  // a RUN that empties the partition's FIFO takes the waiting beat with it
  assign record_valid = record_complete && capture_valid && capture_last;
  assign record_data  = {vector_number, capture_data};

endmodule
