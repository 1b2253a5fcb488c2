// ===========================================================================
// seq_host_ingress.sv : host packet intake, framing and decode
// ===========================================================================

module seq_host_ingress (
  input  logic        clk_host,
  input  logic        rst_host_sync_n,
  input  logic        clk_seq,
  input  logic        rst_seq_sync_n,
  input  logic        scan_en,
  input  logic [63:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic        req_valid,
  output logic [2:0]  req_kind,
  output logic [1:0]  req_domain,
  output logic        req_bank,
  output logic        req_table,
  output logic [7:0]  req_addr,
  output logic [63:0] req_data,
  input  logic [3:0]  config_blocked,
  input  logic [3:0][1:0] config_release
);

  localparam logic [3:0] TYPE_VLOAD  = 4'h1;
  localparam logic [3:0] TYPE_DCFG   = 4'h2;
  localparam logic [3:0] TYPE_TWRITE = 4'h3;
  localparam logic [3:0] TYPE_TCFG   = 4'h4;
  localparam logic [3:0] TYPE_CMD    = 4'h5;
  localparam logic [3:0] TYPE_TOKEN  = 4'h6;

  localparam logic [2:0] KIND_DROP   = 3'd0;
  localparam logic [2:0] KIND_VLOAD  = 3'd1;
  localparam logic [2:0] KIND_DCFG   = 3'd2;
  localparam logic [2:0] KIND_TWRITE = 3'd3;
  localparam logic [2:0] KIND_TCFG   = 3'd4;
  localparam logic [2:0] KIND_CMD    = 3'd5;
  localparam logic [2:0] KIND_TOKEN  = 3'd6;
  localparam logic [2:0] KIND_CUT    = 3'd7;

  // clk_host side
  logic [63:0] in_data;
  logic        in_take;
  logic [8:0]  words_left;
  logic [8:0]  packet_length;
  logic        at_header;
  logic        discard;
  logic        keep;
  logic        wr_run;
  logic [4:0]  wr_free;

  // clk_seq side
  logic        rd_valid;
  logic        word_present;
  logic        hold;
  logic [3:0]  blocked_seen;
  logic [3:0]  config_credit;
  logic [3:0]  config_issue;
  logic [1:0]  config_count [4];
  logic [64:0] rd_word;
  logic        rd_run;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word;
  logic        in_packet;
  logic        packet_vload;
  logic [1:0]  packet_domain;
  logic        packet_select;
  logic [7:0]  packet_addr;
  logic [8:0]  packet_left;

  logic        req_valid_next;
  logic [2:0]  req_kind_next;
  logic [1:0]  req_domain_next;
  logic        req_bank_next;
  logic        req_table_next;
  logic [7:0]  req_addr_next;
  logic [63:0] req_data_next;
  logic        in_packet_next;

  // ===========================================================================
  // clk_host side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // Ready looks three words ahead: the word in the input register, the one
  // on the link now and the one on the link in the next cycle.
  always_ff @(posedge clk_host or negedge rst_host_sync_n) begin
    if (!rst_host_sync_n) begin
      in_data       <= '0;
      in_take       <= 1'b0;
      host_rx_ready <= 1'b0;
    end else begin
      in_data       <= host_rx_data;
      in_take       <= host_rx_valid & host_rx_ready;
      host_rx_ready <= wr_run & (wr_free >= 5'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Framer
  // ---------------------------------------------------------------------------

  // The framer follows every word taken on the link, also while the FIFO is
  // down. Once the link to clk_seq has dropped inside a packet, the rest of
  // that packet is discarded, so clk_seq restarts on a header.
  always_comb begin
    case (in_data[63:60])
      TYPE_VLOAD:  packet_length = {1'b0, in_data[39:32]} + 9'd1;
      TYPE_TWRITE: packet_length = 9'd1;
      default:     packet_length = 9'd0;
    endcase
  end

  assign at_header = (words_left == 9'd0);
  assign keep      = wr_run & (at_header | !discard);

  logic count_clk;

  seq_clock_gate u_count_gate (
    .clk         (clk_host),
    .enable      (in_take),
    .reset_n     (rst_host_sync_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_host_sync_n) begin
    if (!rst_host_sync_n) begin
      words_left <= '0;
    end else if (at_header) begin
      words_left <= packet_length;
    end else begin
      words_left <= words_left - 9'd1;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_sync_n) begin
    if (!rst_host_sync_n) begin
      discard <= 1'b0;
    end else begin
      if (in_take && at_header) begin
        discard <= !wr_run;
      end else if (!wr_run && !at_header) begin
        discard <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Crossing
  // ===========================================================================

  seq_async_fifo #(
    .WIDTH      (65),
    .ADDR_WIDTH (4),
    .GATE_READ  (1'b0)
  ) u_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_host),
    .wr_rst_n     (rst_host_sync_n),
    .wr_en        (in_take & keep),
    .wr_data      ({at_header, in_data}),
    .wr_hold      (1'b0),
    .wr_linked    (),
    .wr_run       (wr_run),
    .wr_free      (wr_free),
    .wr_ptr       (),
    .wr_freed     (),
    .wr_peek_addr (4'd0),
    .wr_peek_data (),
    .rd_clk       (clk_seq),
    .rd_rst_n     (rst_seq_sync_n),
    .rd_ready     (!hold),
    .rd_valid     (rd_valid),
    .rd_data      (rd_word),
    .rd_run       (rd_run)
  );

  // ===========================================================================
  // clk_seq side
  // ===========================================================================

  assign word_present = rd_valid & rd_run;
  assign word_valid   = word_present & !hold;
  assign word_first   = rd_word[64];
  assign word         = rd_word[63:0];

  // ---------------------------------------------------------------------------
  // DCFG entries
  // ---------------------------------------------------------------------------

  // Each domain has two DCFG entries in front of its command tap. A DCFG
  // leaves the decoder only with an entry kept for it, and otherwise waits
  // here, so no DCFG of a running domain is lost behind a sequencer command.
  // For a halted or resuming domain it never waits: it is passed on as a
  // drop, because its entries may stay full until after the resume.
  localparam logic [1:0] CONFIG_ENTRIES = 2'd2;

  always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      blocked_seen <= 4'd0;
    end else begin
      blocked_seen <= config_blocked;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign config_credit[k] = !blocked_seen[k] && (config_count[k] != CONFIG_ENTRIES);
    assign config_issue[k]  = word_valid
                           && word_first
                           && (word[63:60] == TYPE_DCFG)
                           && (word[57:56] == 2'(k))
                           && config_credit[k];

    always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
      if (!rst_seq_sync_n) begin
        config_count[k] <= 2'd0;
      end else begin
        config_count[k] <= config_count[k] + {1'b0, config_issue[k]} - config_release[k];
      end
    end
  end

  assign hold = word_present
             && word_first
             && (word[63:60] == TYPE_DCFG)
             && !blocked_seen[word[57:56]]
             && (config_count[word[57:56]] == CONFIG_ENTRIES);

  // The oldest DCFG of a waiting domain reaches its entry three cycles
  // after the decoder took it, and a host command reaches the tap four
  // cycles after, so only the one decoded just before the DCFG can take the
  // tap then. A host RUN or STOP leaves the sequencer nothing to issue in
  // the next cycle, and the sequencer issues at most once in three, so the
  // entry drains within one command cycle and is counted free two cycles
  // later. A DCFG therefore waits four cycles at most.
  assert property (@(posedge clk_seq) disable iff (!rst_seq_sync_n)
                   !(hold && $past(hold, 1) && $past(hold, 2) && $past(hold, 3)
                     && $past(hold, 4)));

  for (genvar k = 0; k < 4; k++) begin : g_count_check
    assert property (@(posedge clk_seq) disable iff (!rst_seq_sync_n)
                     config_release[k] <= config_count[k]);
    assert property (@(posedge clk_seq) disable iff (!rst_seq_sync_n)
                     config_count[k] <= CONFIG_ENTRIES);
  end

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------

  // packet_select holds the VLOAD bank or the TWRITE table.
  always_comb begin
    req_valid_next  = 1'b0;
    req_kind_next   = '0;
    req_domain_next = '0;
    req_bank_next   = 1'b0;
    req_table_next  = 1'b0;
    req_addr_next   = '0;
    req_data_next   = '0;
    in_packet_next  = in_packet;

    if (!rd_run) begin
      // link to clk_host dropped inside a packet
      in_packet_next = 1'b0;
      if (in_packet) begin
        req_valid_next = 1'b1;
        req_kind_next  = KIND_CUT;
        if (packet_vload) begin
          req_domain_next = packet_domain;
        end
      end
    end else if (word_valid && word_first) begin
      in_packet_next = 1'b0;
      case (word[63:60])
        TYPE_VLOAD: begin
          in_packet_next = 1'b1;
        end
        TYPE_DCFG: begin
          req_valid_next       = 1'b1;
          req_kind_next        = config_credit[word[57:56]] ? KIND_DCFG : KIND_DROP;
          req_domain_next      = word[57:56];
          req_addr_next        = word[47:40];
          req_data_next[39:0]  = word[39:0];
        end
        TYPE_TWRITE: begin
          in_packet_next = 1'b1;
        end
        TYPE_TCFG: begin
          req_valid_next       = 1'b1;
          req_kind_next        = KIND_TCFG;
          req_addr_next        = word[47:40];
          req_data_next[39:0]  = word[39:0];
        end
        TYPE_CMD: begin
          req_valid_next       = 1'b1;
          req_kind_next        = KIND_CMD;
          req_data_next[3:0]   = word[51:48];
          req_data_next[7:4]   = word[43:40];
        end
        TYPE_TOKEN: begin
          req_valid_next       = 1'b1;
          req_kind_next        = KIND_TOKEN;
          req_data_next[7:0]   = word[7:0];
        end
        default: begin
          // other types are ignored
        end
      endcase
    end else if (word_valid && in_packet) begin
      req_valid_next = 1'b1;
      req_addr_next  = packet_addr;
      req_data_next  = word;
      in_packet_next = (packet_left != 9'd1);
      if (packet_vload) begin
        req_kind_next   = KIND_VLOAD;
        req_domain_next = packet_domain;
        req_bank_next   = packet_select;
      end else begin
        req_kind_next   = KIND_TWRITE;
        req_table_next  = packet_select;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      in_packet     <= 1'b0;
      packet_vload  <= 1'b0;
      packet_domain <= '0;
      packet_select <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (word_valid && word_first) begin
        packet_vload  <= (word[63:60] == TYPE_VLOAD);
        packet_domain <= word[57:56];
        packet_select <= word[48];
      end
    end
  end

  logic packet_clk;

  seq_clock_gate u_packet_gate (
    .clk         (clk_seq),
    .enable      (word_valid && (word_first || in_packet)),
    .reset_n     (rst_seq_sync_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      packet_addr <= '0;
      packet_left <= '0;
    end else if (word_first) begin
      packet_addr <= word[47:40];
      if (word[63:60] == TYPE_VLOAD) begin
        packet_left <= {1'b0, word[39:32]} + 9'd1;
      end else begin
        packet_left <= 9'd1;
      end
    end else begin
      packet_addr <= packet_addr + 8'd1;
      packet_left <= packet_left - 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_seq or negedge rst_seq_sync_n) begin
    if (!rst_seq_sync_n) begin
      req_valid  <= 1'b0;
      req_kind   <= '0;
      req_domain <= '0;
      req_bank   <= 1'b0;
      req_table  <= 1'b0;
      req_addr   <= '0;
      req_data   <= '0;
    end else begin
      req_valid  <= req_valid_next;
      req_kind   <= req_kind_next;
      req_domain <= req_domain_next;
      req_bank   <= req_bank_next;
      req_table  <= req_table_next;
      req_addr   <= req_addr_next;
      req_data   <= req_data_next;
    end
  end

endmodule
