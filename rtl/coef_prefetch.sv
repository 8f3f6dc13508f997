// Coefficient read-ahead and registers

module coef_prefetch (
  input  logic        clk_core,
  input  logic        gclk_cal,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pixel_accept,
  input  logic        s0_pixel,
  input  logic        bank_beat,
  input  logic        refetch,
  input  logic [10:0] refetch_column,
  input  logic [10:0] refetch_next,
  input  logic [10:0] expect_column,
  input  logic [10:0] expect_next,
  input  logic [10:0] line_start,
  input  logic [11:0] line_end,
  output logic        head_valid,
  output logic        head_ready,
  output logic [10:0] head_column,
  output logic        sequencer_request,
  output logic        config_busy,
  output logic        memory_busy,
  output logic        beat_hold,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rhit,
  input  logic        bist_busy,
  output logic [55:0] coef_a,
  output logic [55:0] coef_b,
  output logic        coef_double,
  output logic        bank_req_a,
  output logic        bank_req_b,
  output logic        bank_we,
  output logic [10:0] bank_column,
  output logic [63:0] bank_wdata,
  input  logic [63:0] word_a,
  input  logic [55:0] data_a,
  input  logic        single_a,
  input  logic        double_a,
  input  logic [63:0] word_b,
  input  logic [55:0] data_b,
  input  logic        single_b,
  input  logic        double_b
);

  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_WIN_START = 16'h0004;
  localparam logic [15:0] ADDR_WIN_WIDTH = 16'h0005;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h0008;
  localparam logic [15:0] ADDR_ECC_DOUBLE = 16'h0009;
  localparam logic [15:0] ADDR_STAGE_LOW = 16'h0100;
  localparam logic [15:0] ADDR_STAGE_HIGH = 16'h0101;
  localparam logic [15:0] ADDR_RAW = 16'h0102;
  localparam logic [15:0] ADDR_COMMIT = 16'h0103;
  localparam logic [15:0] ADDR_READ_ADDR = 16'h0104;
  localparam logic [15:0] ADDR_READ_LOW = 16'h0105;
  localparam logic [15:0] ADDR_READ_HIGH = 16'h0106;

  // Slots and sequencer
  logic [1:0][10:0] slot_tag;
  logic [1:0]       slot_queued;
  logic [1:0]       slot_pending;
  logic [1:0]       slot_ready;
  logic [1:0][1:0]  slot_wait;
  logic [1:0]       slot_load;
  logic [115:0]     arriving;
  logic [115:0]     slot_word_0;
  logic [115:0]     slot_word_1;
  logic [3:0]       consumed_flags;
  logic             head;
  logic             consume;
  logic [3:0]       consume_band;
  logic             assigned;
  logic             request_previous;
  logic [1:0]       bist_history;
  logic             readback_pending;
  logic [1:0]       readback_wait;
  logic             readback_bank;
  logic             readback_arrive;

  // Configuration registers
  logic [31:0] stage_low;
  logic [23:0] stage_high;
  logic [8:0]  raw;
  logic [10:0] read_column;
  logic        read_bank;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_double;

  logic        write_stage_low;
  logic        write_stage_high;
  logic        write_raw;
  logic        commit;
  logic        readback;
  logic        window_write;
  logic        clear_counters;
  logic        bist_done;
  logic        invalidate;
  logic        issue_allowed;
  logic        issue_slot;
  logic [11:0] successor;
  logic [10:0] predicted;
  logic [7:0]  encoded_check;
  logic [1:0]  single_count;
  logic [1:0]  double_count;
  logic        count_event;
  logic [16:0] corrected_sum;
  logic [16:0] double_sum;

  logic        gclk_stage_low;
  logic        gclk_stage_high;
  logic        gclk_raw;
  logic        gclk_read_addr;
  logic        gclk_read_word;
  logic        gclk_counters;
  logic        gclk_slot_0;
  logic        gclk_slot_1;

  // Decode register writes
  assign write_stage_low = cfg_we && cfg_addr == ADDR_STAGE_LOW;
  assign write_stage_high = cfg_we && cfg_addr == ADDR_STAGE_HIGH;
  assign write_raw = cfg_we && cfg_addr == ADDR_RAW;
  assign commit = cfg_we && cfg_addr == ADDR_COMMIT;
  assign readback = cfg_we && cfg_addr == ADDR_READ_ADDR;
  assign window_write = cfg_we && (cfg_addr == ADDR_WIN_START || cfg_addr == ADDR_WIN_WIDTH);
  assign clear_counters = cfg_we && cfg_addr == ADDR_CONTROL && cfg_wdata[1];

  // Store the staged word
  clock_gate u_gate_stage_low (
    .clk     (clk_core),
    .en      (write_stage_low),
    .test_en (scan_en),
    .gclk    (gclk_stage_low)
  );

  always_ff @(posedge gclk_stage_low or negedge rst_n) begin
    if (!rst_n) begin
      stage_low <= '0;
    end else begin
      stage_low <= cfg_wdata;
    end
  end

  clock_gate u_gate_stage_high (
    .clk     (clk_core),
    .en      (write_stage_high),
    .test_en (scan_en),
    .gclk    (gclk_stage_high)
  );

  always_ff @(posedge gclk_stage_high or negedge rst_n) begin
    if (!rst_n) begin
      stage_high <= '0;
    end else begin
      stage_high <= cfg_wdata[23:0];
    end
  end

  // Hold the raw check bits until a commit uses them
  clock_gate u_gate_raw (
    .clk     (clk_core),
    .en      (write_raw || commit),
    .test_en (scan_en),
    .gclk    (gclk_raw)
  );

  always_ff @(posedge gclk_raw or negedge rst_n) begin
    if (!rst_n) begin
      raw <= '0;
    end else if (write_raw) begin
      raw <= cfg_wdata[8:0];
    end else begin
      raw <= {1'b0, raw[7:0]};
    end
  end

  // Store the read-back address
  clock_gate u_gate_read_addr (
    .clk     (clk_core),
    .en      (readback),
    .test_en (scan_en),
    .gclk    (gclk_read_addr)
  );

  always_ff @(posedge gclk_read_addr or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
      read_bank   <= 1'b0;
    end else begin
      read_column <= cfg_wdata[10:0];
      read_bank   <= cfg_wdata[12];
    end
  end

  // Capture the read-back word
  clock_gate u_gate_read_word (
    .clk     (clk_core),
    .en      (readback_arrive),
    .test_en (scan_en),
    .gclk    (gclk_read_word)
  );

  always_ff @(posedge gclk_read_word or negedge rst_n) begin
    if (!rst_n) begin
      read_low  <= '0;
      read_high <= '0;
    end else if (readback_bank) begin
      read_low  <= word_b[31:0];
      read_high <= word_b[63:32];
    end else begin
      read_low  <= word_a[31:0];
      read_high <= word_a[63:32];
    end
  end

  // Encode the staged word
  secded_encode u_encode (
    .data  ({stage_high, stage_low}),
    .check (encoded_check)
  );

  // Predict the column after the last queued one
  assign successor = {1'b0, slot_tag[~head]} + 12'd1;
  assign predicted = successor == line_end ? line_start : successor[10:0];

  // Arbitrate the bank requests
  // Queued reads go out only in a cycle in which no beat goes on, or only
  // a classifier write, which reaches no bank, and the previous cycle had
  // no request, so no macro sees two accesses in a row. Of the writes,
  // only those that access a bank or invalidate the slots hold them back,
  // so that refetches go on under a run of other writes.
  assign beat_hold = bist_busy || |bist_history || readback_pending;
  assign issue_allowed = !bank_beat && !request_previous && !beat_hold && !refetch && !invalidate && !readback;
  assign sequencer_request = issue_allowed && |slot_queued;
  assign issue_slot = slot_queued[head] ? head : ~head;

  assign bank_req_a = pixel_accept || sequencer_request || ((commit || readback) && !cfg_wdata[12]);
  assign bank_req_b = pixel_accept || sequencer_request || ((commit || readback) && cfg_wdata[12]);
  assign bank_we = commit;
  assign bank_wdata = {raw[8] ? raw[7:0] : encoded_check, stage_high, stage_low};

  always_comb begin
    if (commit || readback) begin
      bank_column = cfg_wdata[10:0];
    end else if (pixel_accept) begin
      bank_column = predicted;
    end else begin
      bank_column = slot_tag[issue_slot];
    end
  end

  // Invalidate the slots
  // The end of a memory test is taken two cycles after bist_busy falls, so
  // no read reaches a macro next to a change of A_BIST_EN.
  assign bist_done = bist_history[1] && !bist_history[0];
  assign invalidate = commit || window_write || bist_done;

  // Manage the slots
  always_ff @(posedge gclk_cal or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag     <= '0;
      slot_queued    <= '0;
      slot_pending    <= '0;
      slot_ready   <= '0;
      slot_wait    <= '0;
      head         <= 1'b0;
      consume      <= 1'b0;
      consume_band <= '0;
      assigned     <= 1'b0;
      request_previous <= 1'b0;
      bist_history <= '0;
    end else begin
      request_previous <= bank_req_a || bank_req_b;
      bist_history <= {bist_history[0], bist_busy};

      // Count down reads in flight
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_pending[slot]) begin
          if (slot_wait[slot] == 2'd0) begin
            slot_pending[slot]  <= 1'b0;
            slot_ready[slot] <= 1'b1;
          end else begin
            slot_wait[slot] <= slot_wait[slot] - 2'd1;
          end
        end
      end

      // Issue a queued read
      if (sequencer_request) begin
        slot_queued[issue_slot] <= 1'b0;
        slot_pending[issue_slot] <= 1'b1;
        slot_wait[issue_slot] <= 2'd3;
      end

      // Read ahead into the slot that the pixel frees
      if (pixel_accept) begin
        slot_tag[head]   <= predicted;
        slot_queued[head]  <= 1'b0;
        slot_pending[head]  <= 1'b1;
        slot_ready[head] <= 1'b0;
        slot_wait[head]  <= 2'd3;
        head             <= ~head;
        consume          <= head;
        consume_band     <= {4{head}};
      end

      // Drop or reassign both slots
      // A pair without columns (after reset or an invalidation) takes the
      // columns that the ingress expects next.
      if (invalidate) begin
        slot_queued  <= '0;
        slot_pending  <= '0;
        slot_ready <= '0;
        assigned   <= 1'b0;
      end else if (refetch) begin
        slot_tag[head]  <= refetch_column;
        slot_tag[~head] <= refetch_next;
        slot_queued       <= 2'b11;
        slot_pending       <= '0;
        slot_ready      <= '0;
        assigned        <= 1'b1;
      end else if (!assigned && !beat_hold) begin
        slot_tag[head]  <= expect_column;
        slot_tag[~head] <= expect_next;
        slot_queued       <= 2'b11;
        slot_pending       <= '0;
        slot_ready      <= '0;
        assigned        <= 1'b1;
      end
    end
  end

  // Track a read-back
  always_ff @(posedge gclk_cal or negedge rst_n) begin
    if (!rst_n) begin
      readback_pending <= 1'b0;
      readback_wait    <= '0;
      readback_bank    <= 1'b0;
    end else if (readback) begin
      readback_pending <= 1'b1;
      readback_wait    <= 2'd3;
      readback_bank    <= cfg_wdata[12];
    end else if (readback_pending) begin
      if (readback_wait == 2'd0) begin
        readback_pending <= 1'b0;
      end else begin
        readback_wait <= readback_wait - 2'd1;
      end
    end
  end

  assign readback_arrive = readback_pending && readback_wait == 2'd0;

  // Load the decoded words
  // A slot loads when its countdown ends, which is the one cycle in which
  // the banks hold the word that the slot asked for.
  for (genvar slot = 0; slot < 2; slot++) begin : g_load
    assign slot_load[slot] = slot_pending[slot] && slot_wait[slot] == 2'd0;
  end

  // Each slot holds both decoded words and their error flags
  assign arriving = {double_b, double_a, single_b, single_a, data_b, data_a};

  clock_gate u_gate_slot_0 (
    .clk     (gclk_cal),
    .en      (slot_load[0]),
    .test_en (scan_en),
    .gclk    (gclk_slot_0)
  );

  always_ff @(posedge gclk_slot_0) begin
    slot_word_0 <= arriving;
  end

  clock_gate u_gate_slot_1 (
    .clk     (gclk_cal),
    .en      (slot_load[1]),
    .test_en (scan_en),
    .gclk    (gclk_slot_1)
  );

  always_ff @(posedge gclk_slot_1) begin
    slot_word_1 <= arriving;
  end

  // Hand the consumed slot to the calibration
  // Each band has its own copy of the slot select to split the fanout in
  // front of the multipliers.
  assign consumed_flags = consume ? slot_word_1[115:112] : slot_word_0[115:112];
  assign coef_a[27:0] = consume_band[0] ? slot_word_1[27:0] : slot_word_0[27:0];
  assign coef_a[55:28] = consume_band[1] ? slot_word_1[55:28] : slot_word_0[55:28];
  assign coef_b[27:0] = consume_band[2] ? slot_word_1[83:56] : slot_word_0[83:56];
  assign coef_b[55:28] = consume_band[3] ? slot_word_1[111:84] : slot_word_0[111:84];
  assign coef_double = consumed_flags[2] || consumed_flags[3];

  // Count errors in words that kept pixels use
  // Each bank word counts on its own, so one pixel can add two.
  assign single_count = {1'b0, consumed_flags[0]} + {1'b0, consumed_flags[1]};
  assign double_count = {1'b0, consumed_flags[2]} + {1'b0, consumed_flags[3]};
  assign count_event = s0_pixel && (single_count != 2'd0 || double_count != 2'd0);
  assign corrected_sum = {1'b0, ecc_corrected} + {15'd0, single_count};
  assign double_sum = {1'b0, ecc_double} + {15'd0, double_count};

  clock_gate u_gate_counters (
    .clk     (clk_core),
    .en      (count_event || clear_counters),
    .test_en (scan_en),
    .gclk    (gclk_counters)
  );

  always_ff @(posedge gclk_counters or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_double    <= '0;
    end else if (clear_counters) begin
      ecc_corrected <= '0;
      ecc_double    <= '0;
    end else begin
      ecc_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      ecc_double    <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
    end
  end

  // Report the queue head and the busy state
  assign head_valid = slot_queued[head] || slot_pending[head] || slot_ready[head];
  assign head_ready = slot_ready[head] || (slot_pending[head] && slot_wait[head] <= 2'd1);
  assign head_column = slot_tag[head];
  assign memory_busy = !assigned || |slot_queued || |slot_pending || readback_pending || request_previous;
  assign config_busy = memory_busy || beat_hold;

  // Read the registers
  always_comb begin
    cfg_rdata = '0;
    cfg_rhit = 1'b1;
    case (cfg_addr)
      ADDR_ECC_CORRECTED: cfg_rdata = {16'd0, ecc_corrected};
      ADDR_ECC_DOUBLE:    cfg_rdata = {16'd0, ecc_double};
      ADDR_STAGE_LOW:     cfg_rdata = stage_low;
      ADDR_STAGE_HIGH:    cfg_rdata = {8'd0, stage_high};
      ADDR_RAW:           cfg_rdata = {23'd0, raw};
      ADDR_COMMIT:        cfg_rdata = '0;
      ADDR_READ_ADDR:     cfg_rdata = {19'd0, read_bank, 1'b0, read_column};
      ADDR_READ_LOW:      cfg_rdata = read_low;
      ADDR_READ_HIGH:     cfg_rdata = read_high;
      default:            cfg_rhit = 1'b0;
    endcase
  end

  // Check the request arbitration
  // A pixel taken in the cycle after an invalidation, or during a
  // read-back, would use a word read before the write or disturb the
  // read-back word. The invalidation is taken from a flop that the reset
  // clears, so that the check never looks back across a reset.
`ifndef SYNTHESIS
  logic invalidate_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_last <= 1'b0;
    end else begin
      invalidate_last <= invalidate;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge gclk_cal) disable iff (!rst_n)
      $onehot0({pixel_accept, sequencer_request, commit || readback}))
    else $error("coef_prefetch: two bank requests in one cycle");
  assert property (@(posedge clk_core) disable iff (!rst_n)
      !(pixel_accept && (invalidate_last || readback_pending)))
    else $error("coef_prefetch: pixel taken behind an invalidation or a read-back");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
