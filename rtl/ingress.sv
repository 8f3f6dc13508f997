// Beat ingress

module ingress #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic [53:0] pix_data,
  output logic        pix_ready,
  output logic        bank_beat,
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
  output logic        cfg_line,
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
  input  logic [7:0]  metal_revision,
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
  localparam logic [15:0] ADDR_COMMIT = 16'h0103;
  localparam logic [15:0] ADDR_READ_ADDR = 16'h0104;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0110;
  localparam logic [31:0] ID_VALUE = 32'h5C5C0000 + 32'(HIDDEN_UNITS);

  // Hold reads for eight edges after a classifier write
  // A leaf write lands ten edges after its acceptance. A read decided
  // after the count has run out is accepted at edge 10 or later and
  // captures the registers after that edge.
  localparam logic [3:0] LINE_WAIT = 4'd8;

  // Name the writes that the ingress and the read-ahead act on
  // The next beat waits for their effect, as it did for every write.
  function automatic logic locked_address(input logic [15:0] address);
    return address == ADDR_CONTROL || address == ADDR_WIN_START || address == ADDR_WIN_WIDTH
        || address == ADDR_COMMIT || address == ADDR_READ_ADDR || address == ADDR_BIST_CTRL;
  endfunction

  // Name the classifier registers, which take their writes from the line
  function automatic logic line_address(input logic [15:4] address);
    return address[15:8] == 8'd0 && address[7:4] != 4'd0 && (!address[7] || address[6:4] == 3'd0);
  endfunction

  // Beat being decided
  logic        decide_held;
  logic        decide_pins;
  logic        decide_valid;
  logic [1:0]  port_kind;
  logic        port_pixel;
  logic        port_write;
  logic        port_read;
  logic        port_sol;
  logic        port_sos;
  logic [15:0] port_address;
  logic        port_bit0;

  // Beat register
  logic        beat_valid;
  logic        beat_ready;
  logic        held;
  logic        line_going;
  logic [53:0] beat_data;
  logic        beat_pixel;
  logic        tag_sol;
  logic        tag_eol;
  logic        tag_sos;
  logic        tag_eos;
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
  logic [3:0]  write_wait;
  logic [14:1] flight_valid;
  logic [14:1] flight_pixel;
  logic [1:0]  hold;
  logic        marker_pending;
  logic        marker_eos;
  logic        line_marker;
  logic        ends_short;
  logic        short_wait;
  logic        gclk_short;
  logic        gclk_write_wait;
  logic        resp_valid_late;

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
  logic        port_starts_strip;
  logic        port_kept;
  logic        port_column_match;
  logic        port_marker_due;
  logic        starts_strip;
  logic        kept;
  logic        column_match;
  logic [10:0] beat_start;
  logic [10:0] beat_column;
  logic        head_at_window_start;
  logic        head_at_active_start;
  logic        head_at_next;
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
  logic        response_pending;
  logic        quiet;
  logic        strip_ready;
  logic        pixel_ok;
  logic        port_end_strip;
  logic        port_bist_start;
  logic        end_strip_write;
  logic        write_ok;
  logic        read_ok;
  logic        beat_ok;
  logic        ready_next;
  logic        strip_marker;
  logic        line_marker_due;
  logic        clear_counters;

  // Decision registered with pix_ready
  logic        ready_kept;
  logic        ready_discard;
  logic        ready_starts_strip;
  logic        ready_write;
  logic        ready_read;

  // Register reads
  logic [31:0] own_rdata;
  logic        own_rhit;

  logic        gclk_state;
  logic        gclk_window;
  logic        gclk_window_regs;
  logic        gclk_frame_errors;
  logic        gclk_s0;
  logic        gclk_flight;
  logic        gclk_cfg;
  logic        gclk_refetch;
  logic        gclk_response;

  // Pick the beat to decide
  // A held beat (a classifier write taken in a window) is decided from the
  // register until it goes on. Every other decision is on the beat at the
  // pins: the beat in the register while it waits, or a new beat while the
  // register is empty or its held write goes on. The beat at the pins is
  // not decided again while it goes on.
  assign decide_held = held && !accept;
  assign decide_pins = pix_valid && !decide_held && !(beat_valid && !held && accept);
  assign decide_valid = decide_held || decide_pins;

  // Decode the beat being decided
  assign port_kind = decide_held ? beat_data[49:48] : pix_data[49:48];
  assign port_pixel = port_kind == 2'd0;
  assign port_write = port_kind == 2'd1;
  assign port_read = port_kind == 2'd2;
  assign port_sol = decide_held ? beat_data[50] : pix_data[50];
  assign port_sos = decide_held ? beat_data[52] : pix_data[52];
  assign port_address = decide_held ? beat_data[15:0] : pix_data[15:0];
  assign port_bit0 = decide_held ? beat_data[16] : pix_data[16];

  // Decode the beat register
  assign beat_pixel = beat_data[49:48] == 2'd0;
  assign tag_sol = beat_data[50];
  assign tag_eol = beat_data[51];
  assign tag_sos = beat_data[52];
  assign tag_eos = beat_data[53];
  assign beat_address = beat_data[15:0];
  assign beat_wdata = beat_data[47:16];

  // Compare the queue head with each possible column
  // The compares use flops alone, and the beat's flags only pick one.
  assign next_column = {1'b0, last_column} + 12'd1;
  assign line_full = next_column == active_end;
  assign head_at_window_start = head_column == window_start;
  assign head_at_active_start = head_column == active_start;
  assign head_at_next = {1'b0, head_column} == next_column;

  // Classify the presented pixel
  assign port_starts_strip = port_pixel && (port_sos || (port_sol && !strip_open));
  assign port_kept = port_pixel && (port_sol || (line_open && !port_starts_strip && !line_full));
  assign port_marker_due = port_pixel && port_sol && !port_starts_strip && line_open && !line_full;

  always_comb begin
    if (!port_sol) begin
      port_column_match = head_valid && head_at_next;
    end else if (port_starts_strip) begin
      port_column_match = head_valid && head_at_window_start;
    end else begin
      port_column_match = head_valid && head_at_active_start;
    end
  end

  // Classify the pixel in the beat register
  assign starts_strip = beat_pixel && (tag_sos || (tag_sol && !strip_open));
  assign kept = beat_pixel && (tag_sol || (line_open && !starts_strip && !line_full));
  assign line_marker_due = beat_pixel && tag_sol && !starts_strip && line_open && !line_full;
  assign beat_start = starts_strip ? window_start : active_start;
  assign beat_column = tag_sol ? beat_start : next_column[10:0];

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
  assign response_pending = resp_busy || cfg_re || resp_valid || resp_valid_late;

  // Decide whether the presented beat can be taken at the next edge
  assign accept = beat_valid && beat_ready;
  assign quiet = !bist_busy && !beat_hold && hold == 2'd0 && !marker_pending && !sequencer_request;
  assign strip_ready = !strip_open && back_idle && tokens_clear;
  assign pixel_ok = !short_wait && !port_marker_due && (!port_starts_strip || strip_ready)
                 && (!port_kept || (port_column_match && head_ready && pixel_room && token_room));

  // Take other writes without waiting for earlier pixels
  // A classifier register takes its write from the line as the token
  // passes, and the other registers are read only by later beats.
  assign port_end_strip = port_address == ADDR_CONTROL && port_bit0 && strip_open;
  assign port_bist_start = port_address == ADDR_BIST_CTRL && port_bit0;
  assign write_ok = (!locked_address(port_address) || !config_busy) && (!port_end_strip || token_room)
                 && (!port_bist_start || strip_open || (back_idle && tokens_clear && !response_pending));
  assign read_ok = !response_pending && write_wait == 4'd0 && !line_going;

  always_comb begin
    if (port_pixel) begin
      beat_ok = pixel_ok;
    end else if (port_write) begin
      beat_ok = write_ok;
    end else if (port_read) begin
      beat_ok = read_ok;
    end else begin
      beat_ok = 1'b1;
    end
  end

  // Decide beside a held write that goes on
  // A held beat is a classifier write, which changes nothing that a
  // decision reads but the wait of reads, so a read waits a cycle and
  // every other beat is decided at once.
  assign line_going = accept && ready_write && line_address(beat_address[15:4]);
  assign ready_next = decide_valid && quiet && beat_ok;

  // Register the decision beside the pins
  beat_port u_port (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .rst_early_n        (rst_early_n),
    .scan_en            (scan_en),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_ready          (pix_ready),
    .ready_next         (ready_next),
    .decide_held        (decide_held),
    .line_going         (line_going),
    .next_kept          (port_kept),
    .next_discard       (port_pixel && !port_kept),
    .next_starts_strip  (port_starts_strip),
    .next_write         (port_write),
    .next_read          (port_read),
    .beat_ready         (beat_ready),
    .beat_valid         (beat_valid),
    .held               (held),
    .beat_data          (beat_data),
    .ready_kept         (ready_kept),
    .ready_discard      (ready_discard),
    .ready_starts_strip (ready_starts_strip),
    .ready_write        (ready_write),
    .ready_read         (ready_read)
  );

  // Close an open strip ahead of a strip start
  assign strip_marker = beat_valid && starts_strip && strip_open && !beat_ready && quiet && token_room;

  // Close a short line ahead of a sol in its middle
  // The padding of the short line must run before the new line is taken,
  // or it would sit in front of the new line's pixels in the morphology.
  assign line_marker = beat_valid && line_marker_due && !beat_ready && quiet && token_room;

  // Track the line and strip state
  clock_gate u_gate_state (
    .clk     (clk_core),
    .en      (beat_ready || marker_pending),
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
    .en      (beat_ready && ready_starts_strip),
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
    .en      ((beat_ready && ready_discard) || clear_counters),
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
    .en      ((beat_ready && ready_kept) || marker_pending),
    .test_en (scan_en),
    .gclk    (gclk_s0)
  );

  always_ff @(posedge gclk_s0) begin
    if (marker_pending) begin
      s0_sb <= {1'b0, 1'b1, marker_eos, 1'b0, !marker_eos, 1'b0, last_column};
    end else begin
      s0_sb <= {1'b0, 1'b0, tag_eos, starts_strip, tag_eol, tag_sol, beat_column};
    end
    s0_bands <= beat_data[47:0];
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
  // pix_ready stays low for three cycles after a write that the ingress or
  // the read-ahead acts on (memory test start, commit, read-back, window
  // change, CONTROL), so that the next decision sees its effect.
  assign end_strip_write = beat_address == ADDR_CONTROL && beat_wdata[0] && strip_open;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we         <= 1'b0;
      cfg_line       <= 1'b0;
      cfg_re         <= 1'b0;
      hold           <= '0;
      marker_pending <= 1'b0;
      marker_eos     <= 1'b0;
    end else begin
      cfg_we         <= accept && ready_write;
      cfg_line       <= accept && ready_write && line_address(beat_address[15:4]);
      cfg_re         <= accept && ready_read;
      marker_pending <= strip_marker || line_marker || (accept && ready_write && end_strip_write);
      marker_eos     <= !line_marker;
      if (accept && ready_write && locked_address(beat_address)) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  clock_gate u_gate_cfg (
    .clk     (clk_core),
    .en      (beat_ready && (ready_write || ready_read)),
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

  // Hold reads behind writes still in the line
  clock_gate u_gate_write_wait (
    .clk     (clk_core),
    .en      ((accept && ready_write && line_address(beat_address[15:4])) || write_wait != 4'd0),
    .test_en (scan_en),
    .gclk    (gclk_write_wait)
  );

  always_ff @(posedge gclk_write_wait or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= '0;
    end else if (accept && ready_write && line_address(beat_address[15:4])) begin
      write_wait <= LINE_WAIT;
    end else if (write_wait != 4'd0) begin
      write_wait <= write_wait - 4'd1;
    end
  end

  // Request a refetch for a beat whose column is not at the head
  // The beat register sees a beat one cycle after it is first presented.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      refetch <= 1'b0;
    end else begin
      refetch <= beat_valid && kept && !column_match && !beat_ready && !refetch && !beat_hold && !bist_busy;
    end
  end

  clock_gate u_gate_refetch (
    .clk     (clk_core),
    .en      (beat_valid),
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
      ADDR_ID:           own_rdata = {ID_VALUE[31:16], metal_revision, ID_VALUE[7:0]};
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
  assign busy = s0_valid || beat_ready || held || hold != 2'd0 || cfg_we || marker_pending || refetch;
  assign bank_beat = beat_ready && !(ready_write && line_address(beat_address[15:4]));
  assign wake_cls = |flight_valid[10:1];
  assign wake_back = |flight_valid[12:8] || cfg_re || resp_valid || (beat_ready && ready_starts_strip) || strip_start;

endmodule
