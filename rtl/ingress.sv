// Beat ingress

module ingress #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  output logic        pix_ready,
  output logic        s0_valid,
  output logic        s0_pixel,
  output logic [16:0] s0_sb,
  output logic [47:0] s0_bands,
  output logic        pixel_accept,
  input  logic        head_valid,
  input  logic        head_ready,
  input  logic [10:0] head_column,
  input  logic        sequencer_request,
  input  logic        config_busy,
  input  logic        memory_busy,
  input  logic        beat_hold,
  output logic        refetch,
  output logic [10:0] refetch_column,
  output logic [10:0] refetch_next,
  output logic [10:0] expect_column,
  output logic [10:0] expect_next,
  output logic [10:0] line_start,
  output logic [11:0] line_end,
  output logic        cfg_we,
  output logic        cfg_re,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_rhit,
  output logic        resp_valid,
  output logic [63:0] resp_data,
  input  logic        resp_busy,
  output logic        strip_start,
  output logic [10:0] win_start,
  output logic [11:0] win_width,
  input  logic [4:0]  unf_space,
  input  logic [4:0]  morph_space,
  input  logic        back_idle,
  input  logic        bist_busy,
  output logic        front_idle,
  output logic        busy,
  output logic        wake_cls,
  output logic        wake_back
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_WIN_START = 16'h0004;
  localparam logic [15:0] ADDR_WIN_WIDTH = 16'h0005;
  localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h000A;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0110;
  localparam logic [31:0] ID_VALUE = 32'h5C5C0000 + 32'(HIDDEN_UNITS);

  // Beat fields
  logic [1:0]  kind;
  logic        tag_sol;
  logic        tag_eol;
  logic        tag_sos;
  logic        tag_eos;
  logic        beat_pixel;
  logic        beat_write;
  logic        beat_read;
  logic [15:0] beat_address;
  logic [31:0] beat_wdata;

  // Ingress state
  logic        strip_open;
  logic        line_open;
  logic [10:0] last_column;
  logic [10:0] active_start;
  logic [11:0] active_width;
  logic [11:0] active_end;
  logic [7:0]  win_start_field;
  logic [8:0]  win_width_field;
  logic [11:0] window_width;
  logic [11:0] window_end;
  logic [15:0] frame_errors;
  logic [14:1] flight_valid;
  logic [14:1] flight_pixel;
  logic [1:0]  hold;
  logic        marker_pending;
  logic        marker_eos;
  logic        line_marker;
  logic        ends_short;
  logic        short_wait;
  logic        gclk_short;
  logic        resp_valid_late;

  // Decision registered with pix_ready
  logic        ready_kept;
  logic        ready_discard;
  logic        ready_starts_strip;
  logic        ready_write;
  logic        ready_read;

  // Window held in the registers
  logic [10:0] window_start;
  logic        window_write;
  logic        start_write;
  logic [7:0]  next_start_field;
  logic [8:0]  next_width_field;
  logic [8:0]  next_room;
  logic [8:0]  next_blocks;
  logic [8:0]  width_blocks;
  logic [8:0]  end_blocks;

  // Beat classification
  logic [11:0] next_column;
  logic        line_full;
  logic        starts_strip;
  logic        kept;
  logic [10:0] beat_start;
  logic [10:0] beat_column;
  logic        head_at_window_start;
  logic        head_at_active_start;
  logic        head_at_next;
  logic        column_match;
  logic [11:0] follow_column;
  logic [10:0] follow_line;
  logic        line_continues;

  // Conditions
  logic        accept;
  logic [3:0]  pixel_count;
  logic [3:0]  token_count;
  logic        pixel_room;
  logic        token_room;
  logic        tokens_clear;
  logic        stages_clear;
  logic        response_pending;
  logic        quiet;
  logic        strip_ready;
  logic        pixel_ok;
  logic        end_strip_write;
  logic        bist_start_write;
  logic        write_ok;
  logic        read_ok;
  logic        beat_ok;
  logic        ready_next;
  logic        strip_marker;
  logic        line_marker_due;
  logic        clear_counters;

  // Register reads
  logic [31:0] own_rdata;
  logic        own_rhit;

  logic        gclk_decision;
  logic        gclk_state;
  logic        gclk_window;
  logic        gclk_window_regs;
  logic        gclk_frame_errors;
  logic        gclk_s0;
  logic        gclk_flight;
  logic        gclk_cfg;
  logic        gclk_refetch;
  logic        gclk_response;

  logic        unused_tag;

  // Decode the presented beat
  assign kind = pix_data[49:48];
  assign tag_sol = pix_data[50];
  assign tag_eol = pix_data[51];
  assign tag_sos = pix_data[52];
  assign tag_eos = pix_data[53];
  assign beat_pixel = kind == 2'd0;
  assign beat_write = kind == 2'd1;
  assign beat_read = kind == 2'd2;
  assign beat_address = pix_data[15:0];
  assign beat_wdata = pix_data[47:16];
  assign unused_tag = ^pix_data[63:54];

  // Classify a pixel beat
  assign next_column = {1'b0, last_column} + 12'd1;
  assign line_full = next_column == active_end;
  assign starts_strip = beat_pixel && (tag_sos || (tag_sol && !strip_open));
  assign kept = beat_pixel && (tag_sol || (line_open && !starts_strip && !line_full));
  assign beat_start = starts_strip ? window_start : active_start;
  assign beat_column = tag_sol ? beat_start : next_column[10:0];

  // Compare the queue head with each possible column
  // The compares use flops alone, and the beat's flags only pick one.
  assign head_at_window_start = head_column == window_start;
  assign head_at_active_start = head_column == active_start;
  assign head_at_next = {1'b0, head_column} == next_column;

  always_comb begin
    if (!tag_sol) begin
      column_match = head_valid && head_at_next;
    end else if (starts_strip) begin
      column_match = head_valid && head_at_window_start;
    end else begin
      column_match = head_valid && head_at_active_start;
    end
  end

  // Predict the column after a continuing pixel
  // A window is at least eight columns wide, so the column after a line
  // start never wraps.
  assign follow_column = next_column + 12'd1;
  assign follow_line = follow_column == active_end ? active_start : follow_column[10:0];

  // Count tokens in flight
  // The window reaches s14 so that space and idle reports that lag by up
  // to two cycles still see every token that has left s11.
  always_comb begin
    pixel_count = {3'd0, s0_pixel};
    token_count = {3'd0, s0_valid};
    for (int stage = 1; stage <= 14; stage++) begin
      pixel_count = pixel_count + {3'd0, flight_pixel[stage]};
      token_count = token_count + {3'd0, flight_valid[stage]};
    end
  end

  assign pixel_room = {1'b0, pixel_count} < unf_space;
  assign token_room = {1'b0, token_count} < morph_space;
  assign tokens_clear = !s0_valid && !(|flight_valid);
  assign stages_clear = !s0_valid && !(|flight_valid[11:1]);
  assign response_pending = resp_busy || cfg_re || resp_valid || resp_valid_late;

  // Decide whether the beat can be taken two edges from now
  assign accept = pix_valid && pix_ready;
  assign quiet = !bist_busy && !beat_hold && hold == 2'd0 && !marker_pending && !sequencer_request;
  assign strip_ready = !strip_open && back_idle && tokens_clear;
  assign pixel_ok = !short_wait && !line_marker_due && (!starts_strip || strip_ready) && (!kept || (column_match && head_ready && pixel_room && token_room));

  assign end_strip_write = beat_address == ADDR_CONTROL && beat_wdata[0] && strip_open;
  assign bist_start_write = beat_address == ADDR_BIST_CTRL && beat_wdata[0];
  assign write_ok = stages_clear && !config_busy && (!end_strip_write || token_room)
                 && (!bist_start_write || strip_open || (back_idle && tokens_clear && !response_pending));
  assign read_ok = !response_pending && !config_busy;

  always_comb begin
    if (beat_pixel) begin
      beat_ok = pixel_ok;
    end else if (beat_write) begin
      beat_ok = write_ok;
    end else if (beat_read) begin
      beat_ok = read_ok;
    end else begin
      beat_ok = 1'b1;
    end
  end

  assign ready_next = pix_valid && !accept && quiet && beat_ok;

  // Close an open strip ahead of a strip start
  assign strip_marker = pix_valid && starts_strip && strip_open && !pix_ready && quiet && token_room;

  // Close a short line ahead of a sol in its middle
  // The padding of the short line must run before the new line is taken,
  // or it would sit in front of the new line's pixels in the morphology.
  assign line_marker_due = beat_pixel && tag_sol && !starts_strip && line_open && !line_full;
  assign line_marker = pix_valid && line_marker_due && !pix_ready && quiet && token_room;

  // Register the ready decision
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next && rst_early_n;
    end
  end

  clock_gate u_gate_decision (
    .clk     (clk_core),
    .en      (pix_valid),
    .test_en (scan_en),
    .gclk    (gclk_decision)
  );

  always_ff @(posedge gclk_decision or negedge rst_n) begin
    if (!rst_n) begin
      ready_kept         <= 1'b0;
      ready_discard      <= 1'b0;
      ready_starts_strip <= 1'b0;
      ready_write        <= 1'b0;
      ready_read         <= 1'b0;
    end else begin
      ready_kept         <= kept;
      ready_discard      <= beat_pixel && !kept;
      ready_starts_strip <= starts_strip;
      ready_write        <= beat_write;
      ready_read         <= beat_read;
    end
  end

  // Track the line and strip state
  clock_gate u_gate_state (
    .clk     (clk_core),
    .en      (pix_ready || marker_pending),
    .test_en (scan_en),
    .gclk    (gclk_state)
  );

  always_ff @(posedge gclk_state or negedge rst_n) begin
    if (!rst_n) begin
      strip_open  <= 1'b0;
      line_open   <= 1'b0;
      last_column <= '0;
    end else if (marker_pending) begin
      strip_open <= strip_open && !marker_eos;
      line_open  <= 1'b0;
    end else if (accept) begin
      if (ready_starts_strip) begin
        strip_open <= 1'b1;
        line_open  <= 1'b0;
      end
      if (ready_kept) begin
        last_column <= beat_column;
        line_open   <= !(tag_eol || tag_eos);
        if (tag_eos) begin
          strip_open <= 1'b0;
        end
      end
    end
  end

  // Hold the next pixel while the padding of a short line runs
  // Padding slots behind later pixels would add to their cleaned latency.
  assign ends_short = ready_kept && (tag_eol || tag_eos) && {1'b0, beat_column} + 12'd1 != (ready_starts_strip ? window_end : active_end);

  clock_gate u_gate_short (
    .clk     (clk_core),
    .en      (accept || line_marker || short_wait),
    .test_en (scan_en),
    .gclk    (gclk_short)
  );

  always_ff @(posedge gclk_short or negedge rst_n) begin
    if (!rst_n) begin
      short_wait <= 1'b0;
    end else if ((accept && ends_short) || line_marker) begin
      short_wait <= 1'b1;
    end else if (back_idle && tokens_clear && !marker_pending) begin
      short_wait <= 1'b0;
    end
  end

  // Latch the window at a strip start
  clock_gate u_gate_window (
    .clk     (clk_core),
    .en      (pix_ready && ready_starts_strip),
    .test_en (scan_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      active_start <= '0;
      active_width <= 12'd2048;
      active_end   <= 12'd2048;
    end else if (accept) begin
      active_start <= window_start;
      active_width <= window_width;
      active_end   <= window_end;
    end
  end

  assign win_start = active_start;
  assign win_width = active_width;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      strip_start <= 1'b0;
    end else begin
      strip_start <= accept && ready_starts_strip;
    end
  end

  // Store the window registers
  // The clipped width and the end column are stored with the raw fields,
  // so the read-ahead prediction starts from flops. Both are multiples of
  // eight and are worked out in blocks of eight columns.
  assign window_write = cfg_we && (cfg_addr == ADDR_WIN_START || cfg_addr == ADDR_WIN_WIDTH);
  assign start_write = cfg_addr == ADDR_WIN_START;
  assign next_start_field = start_write ? cfg_wdata[10:3] : win_start_field;
  assign next_width_field = start_write ? win_width_field : cfg_wdata[11:3];
  assign next_room = 9'd256 - {1'b0, next_start_field};
  assign next_blocks = next_width_field == 9'd0 ? 9'd1 : next_width_field;
  assign width_blocks = next_blocks > next_room ? next_room : next_blocks;
  assign end_blocks = {1'b0, next_start_field} + width_blocks;

  assign window_start = {win_start_field, 3'b000};

  clock_gate u_gate_window_regs (
    .clk     (clk_core),
    .en      (window_write),
    .test_en (scan_en),
    .gclk    (gclk_window_regs)
  );

  always_ff @(posedge gclk_window_regs or negedge rst_n) begin
    if (!rst_n) begin
      win_start_field <= '0;
      win_width_field <= 9'h100;
      window_width     <= 12'd2048;
      window_end       <= 12'd2048;
    end else begin
      win_start_field <= next_start_field;
      win_width_field <= next_width_field;
      window_width     <= {width_blocks, 3'b000};
      window_end       <= {end_blocks, 3'b000};
    end
  end

  // Count discarded pixels
  assign clear_counters = cfg_we && cfg_addr == ADDR_CONTROL && cfg_wdata[1];

  clock_gate u_gate_frame_errors (
    .clk     (clk_core),
    .en      ((pix_ready && ready_discard) || clear_counters),
    .test_en (scan_en),
    .gclk    (gclk_frame_errors)
  );

  always_ff @(posedge gclk_frame_errors or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (clear_counters) begin
      frame_errors <= '0;
    end else if (accept && ready_discard && frame_errors != 16'hFFFF) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // Enter a token into s0
  // A marker (eos with no pixel) ends the open line and strip downstream.
  assign pixel_accept = accept && ready_kept;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_pixel <= 1'b0;
    end else begin
      s0_valid <= pixel_accept || marker_pending;
      s0_pixel <= pixel_accept;
    end
  end

  clock_gate u_gate_s0 (
    .clk     (clk_core),
    .en      ((pix_ready && ready_kept) || marker_pending),
    .test_en (scan_en),
    .gclk    (gclk_s0)
  );

  always_ff @(posedge gclk_s0) begin
    if (marker_pending) begin
      s0_sb <= {1'b0, 1'b1, marker_eos, 1'b0, !marker_eos, 1'b0, last_column};
    end else begin
      s0_sb <= {1'b0, 1'b0, tag_eos, starts_strip, tag_eol, tag_sol, beat_column};
    end
    s0_bands <= pix_data[47:0];
  end

  // Follow tokens through s1 to s14
  clock_gate u_gate_flight (
    .clk     (clk_core),
    .en      (s0_valid || |flight_valid),
    .test_en (scan_en),
    .gclk    (gclk_flight)
  );

  always_ff @(posedge gclk_flight or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_pixel <= '0;
    end else begin
      flight_valid <= {flight_valid[13:1], s0_valid};
      flight_pixel <= {flight_pixel[13:1], s0_pixel};
    end
  end

  // Issue configuration operations
  // pix_ready stays low for three cycles after a write so that the units
  // can react to it (memory test start, commit, window change).
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we         <= 1'b0;
      cfg_re         <= 1'b0;
      hold           <= '0;
      marker_pending <= 1'b0;
      marker_eos     <= 1'b0;
    end else begin
      cfg_we         <= accept && ready_write;
      cfg_re         <= accept && ready_read;
      marker_pending <= strip_marker || line_marker || (accept && ready_write && end_strip_write);
      marker_eos     <= !line_marker;
      if (accept && ready_write) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  clock_gate u_gate_cfg (
    .clk     (clk_core),
    .en      (pix_ready && (ready_write || ready_read)),
    .test_en (scan_en),
    .gclk    (gclk_cfg)
  );

  always_ff @(posedge gclk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_addr  <= beat_address;
      cfg_wdata <= beat_wdata;
    end
  end

  // Request a refetch for a beat whose column is not at the head
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      refetch <= 1'b0;
    end else begin
      refetch <= pix_valid && kept && !column_match && !pix_ready && !refetch && !beat_hold && !bist_busy;
    end
  end

  clock_gate u_gate_refetch (
    .clk     (clk_core),
    .en      (pix_valid),
    .test_en (scan_en),
    .gclk    (gclk_refetch)
  );

  always_ff @(posedge gclk_refetch) begin
    refetch_column <= beat_column;
    if (tag_eos) begin
      refetch_next <= window_start;
    end else if (tag_eol) begin
      refetch_next <= beat_start;
    end else if (tag_sol) begin
      refetch_next <= beat_start + 11'd1;
    end else begin
      refetch_next <= follow_line;
    end
  end

  // Tell the prefetch what to read after an invalidation
  assign line_start = strip_open ? active_start : window_start;
  assign line_end = strip_open ? active_end : window_end;

  assign line_continues = strip_open && line_open && !line_full;
  assign expect_column = line_continues ? next_column[10:0] : line_start;
  assign expect_next = line_continues ? follow_line : line_start + 11'd1;

  // Read the own registers
  always_comb begin
    own_rdata = '0;
    own_rhit = 1'b1;
    case (cfg_addr)
      ADDR_ID:           own_rdata = ID_VALUE;
      ADDR_CONTROL:      own_rdata = '0;
      ADDR_STATUS:       own_rdata = {30'd0, line_open, strip_open};
      ADDR_WIN_START:    own_rdata = {21'd0, win_start_field, 3'b000};
      ADDR_WIN_WIDTH:    own_rdata = {20'd0, win_width_field, 3'b000};
      ADDR_FRAME_ERRORS: own_rdata = {16'd0, frame_errors};
      default:           own_rhit = 1'b0;
    endcase
  end

  // Form the read response
  clock_gate u_gate_response (
    .clk     (clk_core),
    .en      (cfg_re),
    .test_en (scan_en),
    .gclk    (gclk_response)
  );

  always_ff @(posedge gclk_response or negedge rst_n) begin
    if (!rst_n) begin
      resp_data <= '0;
    end else if (own_rhit || cfg_rhit) begin
      resp_data <= {own_rdata | cfg_rdata, cfg_addr, 12'd0, 2'd0, 2'b01};
    end else begin
      resp_data <= {32'd0, cfg_addr, 12'd0, 2'd1, 2'b01};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid      <= 1'b0;
      resp_valid_late <= 1'b0;
    end else begin
      resp_valid      <= cfg_re;
      resp_valid_late <= resp_valid;
    end
  end

  // Report idle and wake requests
  assign front_idle = tokens_clear && !strip_open && !response_pending && !marker_pending && !memory_busy;
  assign busy = s0_valid || pix_ready || hold != 2'd0 || cfg_we || marker_pending || refetch;
  assign wake_cls = |flight_valid[10:1];
  assign wake_back = |flight_valid[12:8] || cfg_re || resp_valid || (pix_ready && ready_starts_strip) || strip_start;

endmodule
