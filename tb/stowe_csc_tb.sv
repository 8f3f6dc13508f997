`timescale 1ns / 1ps

// Stowe-CSC top-level testbench

module stowe_csc_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int ENTRY_DEPTH = 1 << 18;
  localparam int RECORD_DEPTH = 1 << 16;
  localparam int FIRST_RESET_CYCLES = 8;
  localparam int STALL_LIMIT = 300_000;
  localparam int TAIL_CYCLES = 2_000;
  localparam int QUIET_CYCLES = 256;
  localparam int PROGRESS_INTERVAL = 20_000;
  localparam int CLASS_LATENCY_LIMIT = 16;
  localparam int CLEAN_EXCESS_LIMIT = 64;
  localparam int REFETCH_WAIT_LIMIT = 10;
  localparam int PIXEL_CYCLES = 2;
  // March C- makes ten accesses to each of 512 words, one every two cycles
  localparam int MEMORY_TEST_CYCLES = 10 * 512 * 2;
  localparam real KPIXEL_CYCLES_LIMIT = 2000.0;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam real SCAN_HALF_NS = SCAN_PERIOD_NS / 2.0;
  localparam real SCAN_CHECK_NS = 1.0;
  localparam real JUDGE_LEAD_NS = 0.1;
  localparam int SCAN_WAIT_LIMIT = 64;
  localparam int SCAN_SETTLE_EDGES = 4;
  localparam logic [31:0] NO_PIXEL = 32'hFFFF_FFFF;

  // stimulus commands
  localparam logic [7:0] COMMAND_BEAT = 8'h01;
  localparam logic [7:0] COMMAND_BEAT_AT = 8'h02;
  localparam logic [7:0] COMMAND_CLS_READY = 8'h10;
  localparam logic [7:0] COMMAND_TILE_READY = 8'h11;
  localparam logic [7:0] COMMAND_RESET = 8'h20;
  localparam logic [7:0] COMMAND_TEST_RESET = 8'h21;
  localparam logic [7:0] COMMAND_WAIT = 8'h30;
  localparam logic [7:0] COMMAND_DRAIN = 8'h31;
  localparam logic [7:0] COMMAND_MARK = 8'h32;

  // entry kinds
  localparam logic [7:0] KIND_OUTPUT = 8'h00;
  localparam logic [7:0] KIND_RESET = 8'h01;
  localparam logic [7:0] KIND_END = 8'hFF;

  typedef enum logic [3:0] {
    STATE_FETCH,
    STATE_BEAT,
    STATE_WAIT,
    STATE_RESET,
    STATE_TEST_WAIT,
    STATE_TEST,
    STATE_DRAIN,
    STATE_END,
    STATE_TAIL
  } engine_state_t;

  // design under test
  logic clk = 1'b0;
  logic rst_n;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic cls_valid;
  logic cls_ready;
  logic [31:0] cls_data;
  logic tile_valid;
  logic tile_ready;
  logic [63:0] tile_data;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  stowe_csc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .cls_valid(cls_valid),
    .cls_ready(cls_ready),
    .cls_data(cls_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [127:0] stim [STIM_DEPTH];
  logic [63:0] exp_unf [ENTRY_DEPTH];
  logic [127:0] exp_clean [ENTRY_DEPTH];
  logic [71:0] exp_tile [RECORD_DEPTH];
  logic [71:0] exp_resp [RECORD_DEPTH];
  logic [31:0] exp_meta [16];
  int accept_edge [ENTRY_DEPTH];

  string run_name;
  string case_dir;
  real period_ns;
  real low_ns;
  real high_ns;
  real judge_ns;
  int line_period;
  int stim_length;
  int cycle_bound;

  bit running = 1'b0;
  bit failed = 1'b0;

  // time and reset
  int edge_count;
  int judge_from;
  int release_edge;
  int reset_enter;
  int reset_leave;
  int reset_first_low;
  int reset_length;
  bit reset_by_command;
  bit marker_pending;
  int resets_done;

  // first beat after a reset, and the test-mode section
  int reset_wait_edges;
  logic [1:0] reset_wait_kind;
  int test_start_edge;
  int test_pulse;
  bit test_finished;
  event test_start;

  // command engine
  engine_state_t engine;
  int command_index;
  logic [127:0] command;
  int beat_earliest;
  logic [63:0] beat_word;
  logic [31:0] beat_pixel;
  int last_accept_edge;
  int accepted_edge;
  int wait_until;
  int tail_until;
  int quiet_count;
  int stall_count;

  // ready generators
  int cls_percent;
  int tile_percent;
  logic [31:0] cls_random;
  logic [31:0] tile_random;
  bit ready_always_high;
  bit cls_always_high;

  // stream shape and pix_ready waits
  bit stream_regular;
  bit previous_kept;
  logic [63:0] previous_word;
  bit after_reset;
  int leave_edge;
  bit idle_since_drain;
  int waits_checked;
  int window_takes;

  // strip state and memory tests, from the accepted beats
  bit strip_open_seen;
  int test_start_edge_seen;
  int test_busy_until;

  // output pointers and counts
  int unf_pointer;
  int clean_pointer;
  int tile_pointer;
  int resp_pointer;
  int unf_matched;
  int clean_matched;
  int tile_matched;
  int resp_matched;
  int kept_count;
  int reads_accepted;
  int responses_since_reset;

  // protocol history
  bit cls_stalled;
  bit tile_stalled;
  logic [31:0] cls_held;
  logic [63:0] tile_held;

  // figures
  int class_latency_max;
  int class_samples;
  int clean_excess_max;
  int clean_samples;
  int first_pixel_edge;
  int last_pixel_edge;
  int pixel_count;

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_random(input logic [23:0] seed);
    logic [31:0] value;
    value = {8'h00, seed} ^ 32'h2545_F491;
    return (value == 0) ? 32'h1 : value;
  endfunction

  // a write to 0x0010 to 0x008F
  function automatic bit classifier_write(input logic [63:0] word);
    return word[49:48] == 2'd1 && word[15:8] == 8'h00 && word[7:4] >= 4'h1 && word[7:4] <= 4'h8;
  endfunction

  // pix_ready in the cycle after an accepted beat
  function automatic bit window_allowed(input logic [63:0] taken, input logic valid, input logic [63:0] presented);
    return classifier_write(taken) && valid === 1'b1 && classifier_write(presented);
  endfunction

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    running = 1'b0;
    $display("FAIL at cycle %0d (%0.3f ns): %s", edge_count, $realtime, reason);
    $display("matched %0d unfiltered, %0d cleaned, %0d tile records, %0d responses; command %0d of %0d",
             unf_matched, clean_matched, tile_matched, resp_matched, command_index, stim_length);
    $display("took %0d classifier writes in the window behind another", window_takes);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endtask

  task automatic open_check(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(descriptor);
  endtask

  task automatic check_length(input string name, input int found, input int expected);
    if (found < 0)
      fail($sformatf("%s has no end entry", name));
    else if (found != expected)
      fail($sformatf("%s has %0d entries before its end, exp_meta gives %0d", name, found, expected));
  endtask

  task automatic load_cases();
    int found;

    foreach (exp_meta[i]) exp_meta[i] = 32'h0;
    open_check({case_dir, "exp_meta.hex"});
    open_check({case_dir, "stim.hex"});
    open_check({case_dir, "exp_unf.hex"});
    open_check({case_dir, "exp_clean.hex"});
    open_check({case_dir, "exp_tile.hex"});
    open_check({case_dir, "exp_resp.hex"});
    if (failed) return;

    $readmemh({case_dir, "exp_meta.hex"}, exp_meta);
    line_period = int'(exp_meta[0]);
    for (int i = 1; i <= 4; i++)
      if (exp_meta[i] >= ENTRY_DEPTH || (i >= 3 && exp_meta[i] >= RECORD_DEPTH)) begin
        fail($sformatf("exp_meta entry %0d (%0d) exceeds the testbench arrays", i, exp_meta[i]));
        return;
      end

    $readmemh({case_dir, "stim.hex"}, stim);
    $readmemh({case_dir, "exp_unf.hex"}, exp_unf);
    $readmemh({case_dir, "exp_clean.hex"}, exp_clean);
    $readmemh({case_dir, "exp_tile.hex"}, exp_tile);
    $readmemh({case_dir, "exp_resp.hex"}, exp_resp);

    // locate the end of every file
    stim_length = -1;
    for (int i = 0; i < STIM_DEPTH; i++)
      if (stim[i][127:120] == KIND_END) begin
        stim_length = i;
        break;
      end
    if (stim_length < 0) begin
      fail($sformatf("stim has no end command within %0d commands", STIM_DEPTH));
      return;
    end

    found = -1;
    for (int i = 0; i < ENTRY_DEPTH; i++)
      if (exp_unf[i][63:56] == KIND_END) begin
        found = i;
        break;
      end
    check_length("exp_unf", found, int'(exp_meta[1]));

    found = -1;
    for (int i = 0; i < ENTRY_DEPTH; i++)
      if (exp_clean[i][127:120] == KIND_END) begin
        found = i;
        break;
      end
    check_length("exp_clean", found, int'(exp_meta[2]));

    found = -1;
    for (int i = 0; i < RECORD_DEPTH; i++)
      if (exp_tile[i][71:64] == KIND_END) begin
        found = i;
        break;
      end
    check_length("exp_tile", found, int'(exp_meta[3]));

    found = -1;
    for (int i = 0; i < RECORD_DEPTH; i++)
      if (exp_resp[i][71:64] == KIND_END) begin
        found = i;
        break;
      end
    check_length("exp_resp", found, int'(exp_meta[4]));
  endtask

  // Estimate the run length from the stimulus, then allow three times that
  // plus room for memory tests and refetch waits that the stimulus does not show.
  task automatic estimate_bound();
    int estimate;
    logic [127:0] entry;
    estimate = 0;
    for (int i = 0; i < stim_length; i++) begin
      entry = stim[i];
      case (entry[127:120])
        COMMAND_BEAT: estimate += larger(int'(entry[119:96]), 2) + 12;
        COMMAND_BEAT_AT: estimate = larger(estimate, int'(entry[119:96])) + 12;
        COMMAND_RESET: estimate += int'(entry[119:96]) + int'(entry[71:64]) + 12;
        COMMAND_TEST_RESET: estimate += int'(entry[119:96]) + 400;
        COMMAND_WAIT: estimate += int'(entry[119:96]);
        COMMAND_DRAIN: estimate += 20_000;
        default: estimate += 1;
      endcase
    end
    cycle_bound = 3 * estimate + 500_000;
  endtask

  // Find out whether every line is closed by eol and every strip by eos.
  // The cleaned latency bound holds only for such streams, so a discarded
  // pixel, a start of line or strip inside an open one, or a CONTROL end of
  // strip leaves the bound unchecked. So does a write inside a line, because
  // it holds the pixels that complete the neighbourhood of the row above.
  task automatic scan_stream();
    logic [127:0] entry;
    logic [63:0] word;
    bit line_open;
    bit strip_open;
    stream_regular = 1'b1;
    line_open = 1'b0;
    strip_open = 1'b0;
    for (int i = 0; i < stim_length && stream_regular; i++) begin
      entry = stim[i];
      word = entry[63:0];
      if (entry[127:120] == COMMAND_RESET || entry[127:120] == COMMAND_TEST_RESET) begin
        line_open = 1'b0;
        strip_open = 1'b0;
      end else if (entry[127:120] == COMMAND_BEAT || entry[127:120] == COMMAND_BEAT_AT) begin
        if (word[49:48] == 2'd0) begin
          if (entry[95:64] == NO_PIXEL) stream_regular = 1'b0;
          if (word[52] && strip_open) stream_regular = 1'b0;
          if (word[50] && line_open) stream_regular = 1'b0;
          if (word[50] || word[52]) strip_open = 1'b1;
          if (word[50]) line_open = 1'b1;
          if (word[51] || word[53]) line_open = 1'b0;
          if (word[53]) strip_open = 1'b0;
        end else if (word[49:48] == 2'd1) begin
          if (line_open || (word[15:0] == 16'h0001 && word[16] && strip_open)) stream_regular = 1'b0;
        end
      end
    end
  endtask

  // Step past the next reset entry of every stream
  task automatic skip_to_reset_entries();
    while (exp_unf[unf_pointer][63:56] == KIND_OUTPUT) unf_pointer++;
    while (exp_clean[clean_pointer][127:120] == KIND_OUTPUT) clean_pointer++;
    while (exp_tile[tile_pointer][71:64] == KIND_OUTPUT) tile_pointer++;
    while (exp_resp[resp_pointer][71:64] == KIND_OUTPUT) resp_pointer++;

    if (exp_unf[unf_pointer][63:56] != KIND_RESET)
      fail($sformatf("exp_unf has no reset entry for reset %0d", resets_done + 1));
    else if (exp_clean[clean_pointer][127:120] != KIND_RESET)
      fail($sformatf("exp_clean has no reset entry for reset %0d", resets_done + 1));
    else if (exp_tile[tile_pointer][71:64] != KIND_RESET)
      fail($sformatf("exp_tile has no reset entry for reset %0d", resets_done + 1));
    else if (exp_resp[resp_pointer][71:64] != KIND_RESET)
      fail($sformatf("exp_resp has no reset entry for reset %0d", resets_done + 1));
    if (failed) return;

    unf_pointer++;
    clean_pointer++;
    tile_pointer++;
    resp_pointer++;
    kept_count = 0;
    reads_accepted = 0;
    responses_since_reset = 0;
    resets_done++;
    marker_pending = 1'b0;
  endtask

  function automatic string entry_state(input logic [7:0] kind);
    if (kind == KIND_END) return "after the last expected entry";
    if (kind == KIND_RESET) return "beyond the entries expected before the reset";
    return $sformatf("with unknown entry kind %02h", kind);
  endfunction

  task automatic check_unfiltered(input logic [15:0] code, input int transfer_edge);
    logic [63:0] entry;
    logic [31:0] pixel;
    entry = exp_unf[unf_pointer];
    if (entry[63:56] != KIND_OUTPUT) begin
      fail($sformatf("unfiltered code %04h arrived %s (exp_unf entry %0d)",
                     code, entry_state(entry[63:56]), unf_pointer));
      return;
    end
    if (entry[15:0] !== code) begin
      fail($sformatf("unfiltered code mismatch at exp_unf entry %0d (pixel %0d): expected %04h, got %04h",
                     unf_pointer, entry[47:16], entry[15:0], code));
      return;
    end
    pixel = entry[47:16];
    if (pixel < kept_count) begin
      class_latency_max = larger(class_latency_max, transfer_edge - accept_edge[pixel]);
      class_samples++;
      if (cls_always_high && transfer_edge - accept_edge[pixel] > CLASS_LATENCY_LIMIT) begin
        fail($sformatf("unfiltered code of pixel %0d left %0d cycles after its acceptance, limit %0d",
                       pixel, transfer_edge - accept_edge[pixel], CLASS_LATENCY_LIMIT));
        return;
      end
    end
    unf_pointer++;
    unf_matched++;
  endtask

  task automatic check_cleaned(input logic [15:0] code, input int transfer_edge);
    logic [127:0] entry;
    logic [31:0] pixel;
    logic [31:0] below;
    int three_lines;
    entry = exp_clean[clean_pointer];
    if (entry[127:120] != KIND_OUTPUT) begin
      fail($sformatf("cleaned code %04h arrived %s (exp_clean entry %0d)",
                     code, entry_state(entry[127:120]), clean_pointer));
      return;
    end
    if (entry[15:0] !== code) begin
      fail($sformatf("cleaned code mismatch at exp_clean entry %0d (pixel %0d): expected %04h, got %04h",
                     clean_pointer, $signed(entry[47:16]), entry[15:0], code));
      return;
    end
    clean_pointer++;
    clean_matched++;

    // measure against three line periods
    pixel = entry[47:16];
    below = entry[79:48];
    if (pixel == NO_PIXEL || pixel >= kept_count) return;
    if (below != NO_PIXEL) begin
      if (below >= kept_count) return;
      three_lines = accept_edge[below] - accept_edge[pixel];
    end else if (line_period != 0) begin
      three_lines = 3 * line_period;
    end else begin
      return;
    end
    if (clean_samples == 0 || transfer_edge - accept_edge[pixel] - three_lines > clean_excess_max)
      clean_excess_max = transfer_edge - accept_edge[pixel] - three_lines;
    clean_samples++;
    if (ready_always_high && stream_regular && transfer_edge - accept_edge[pixel] - three_lines > CLEAN_EXCESS_LIMIT)
      fail($sformatf("cleaned code of pixel %0d left %0d cycles after three line periods, limit %0d",
                     pixel, transfer_edge - accept_edge[pixel] - three_lines, CLEAN_EXCESS_LIMIT));
  endtask

  task automatic check_tile(input logic [63:0] word);
    logic [71:0] entry;
    if (word[1:0] == 2'd0) begin
      entry = exp_tile[tile_pointer];
      if (entry[71:64] != KIND_OUTPUT)
        fail($sformatf("tile record %016h arrived %s (exp_tile entry %0d)",
                       word, entry_state(entry[71:64]), tile_pointer));
      else if (entry[63:0] !== word)
        fail($sformatf("tile record mismatch at exp_tile entry %0d: expected %016h, got %016h",
                       tile_pointer, entry[63:0], word));
      tile_pointer++;
      tile_matched++;
    end else if (word[1:0] == 2'd1) begin
      entry = exp_resp[resp_pointer];
      if (entry[71:64] != KIND_OUTPUT)
        fail($sformatf("read response %016h arrived %s (exp_resp entry %0d)",
                       word, entry_state(entry[71:64]), resp_pointer));
      else if (entry[63:0] !== word)
        fail($sformatf("read response mismatch at exp_resp entry %0d: expected %016h, got %016h",
                       resp_pointer, entry[63:0], word));
      resp_pointer++;
      resp_matched++;
      responses_since_reset++;
    end else begin
      fail($sformatf("tile beat %016h has type %0d", word, word[1:0]));
    end
  endtask

  // Check the pix_ready waits that the interface document bounds. A kept
  // pixel that continues its line is taken two cycles after the pixel before
  // it, or in the cycle after it is presented if it comes later. After a
  // commit, a window write or a reset, pix_ready may stay low for ten cycles
  // while the words are fetched again. A start of line is left out unless a
  // drain has emptied the back end, because it may wait for the morphology.
  // No wait is counted from a classifier write, because one taken in the
  // window goes on at a later edge that the ports do not show.
  task automatic check_wait(input int transfer_edge);
    bit refetch_write;
    int limit_edge;
    string after;
    if (!ready_always_high) return;
    if (beat_word[49:48] != 2'd0 || beat_pixel == NO_PIXEL) return;

    refetch_write = previous_word[49:48] == 2'd1 && (previous_word[15:0] == 16'h0103
                    || previous_word[15:0] == 16'h0004 || previous_word[15:0] == 16'h0005);
    if ((refetch_write || after_reset) && (!beat_word[50] || idle_since_drain)) begin
      limit_edge = (after_reset ? leave_edge : last_accept_edge) + REFETCH_WAIT_LIMIT + 1;
      after = after_reset ? "leaving reset" : "a commit or window write";
    end else if (!beat_word[50] && previous_kept) begin
      limit_edge = last_accept_edge + PIXEL_CYCLES;
      after = "the previous pixel of its line";
    end else begin
      return;
    end
    limit_edge = larger(limit_edge, beat_earliest + 1);
    waits_checked++;
    if (transfer_edge > limit_edge)
      fail($sformatf("pixel %0d accepted at edge %0d after %s, %0d edges later than allowed",
                     beat_pixel, transfer_edge, after, transfer_edge - limit_edge));
  endtask

  // Follow the strip state of the interface document, so that a start of
  // the memory test is known, and check that no beat is taken while the
  // test runs.
  task automatic track_memory_test(input int transfer_edge);
    bit kept;
    if (transfer_edge < test_busy_until) begin
      fail($sformatf("beat %016h taken %0d edges after the start of a memory test, which lasts at least %0d",
                     beat_word, transfer_edge - test_start_edge_seen, MEMORY_TEST_CYCLES));
      return;
    end
    if (test_busy_until != 0) begin
      $display("cycle %0d: first beat after the memory test taken %0d edges after its start",
               transfer_edge, transfer_edge - test_start_edge_seen);
      test_busy_until = 0;
    end

    kept = beat_pixel != NO_PIXEL;
    case (beat_word[49:48])
      2'd0: begin
        if (beat_word[52] || (beat_word[50] && !strip_open_seen)) strip_open_seen = 1'b1;
        if (kept && beat_word[53]) strip_open_seen = 1'b0;
      end
      2'd1: begin
        if (beat_word[15:0] == 16'h0001 && beat_word[16]) strip_open_seen = 1'b0;
        if (beat_word[15:0] == 16'h0110 && beat_word[16] && !strip_open_seen) begin
          test_start_edge_seen = transfer_edge;
          test_busy_until = transfer_edge + MEMORY_TEST_CYCLES;
        end
      end
      default: ;
    endcase
  endtask

  task automatic accept_beat(input int transfer_edge);
    check_wait(transfer_edge);
    if (failed) return;
    track_memory_test(transfer_edge);
    if (failed) return;

    // measure a beat that waited through the release
    if (after_reset && beat_earliest <= leave_edge) begin
      reset_wait_edges = transfer_edge - leave_edge;
      reset_wait_kind = beat_word[49:48];
      $display("cycle %0d: first beat after reset taken %0d edges after the block left reset",
               transfer_edge, reset_wait_edges);
    end
    if (accepted_edge == transfer_edge - 1 && window_allowed(previous_word, 1'b1, beat_word))
      window_takes++;
    previous_kept = beat_word[49:48] == 2'd0 && beat_pixel != NO_PIXEL;
    previous_word = beat_word;
    if (previous_kept) idle_since_drain = 1'b0;
    after_reset = 1'b0;
    last_accept_edge = transfer_edge;
    accepted_edge = transfer_edge;
    quiet_count = 0;

    if (beat_pixel != NO_PIXEL) begin
      if (beat_pixel >= ENTRY_DEPTH) begin
        fail($sformatf("command %0d carries pixel index %0d beyond the testbench arrays", command_index, beat_pixel));
        return;
      end
      accept_edge[beat_pixel] = transfer_edge;
      kept_count = int'(beat_pixel) + 1;
    end

    case (beat_word[49:48])
      2'd0: begin
        if (pixel_count == 0) first_pixel_edge = transfer_edge;
        last_pixel_edge = transfer_edge;
        pixel_count++;
      end
      2'd2: reads_accepted++;
      default: ;
    endcase

    command_index++;
    engine = STATE_FETCH;
  endtask

  function automatic bit outputs_complete();
    return exp_unf[unf_pointer][63:56] == KIND_END && exp_clean[clean_pointer][127:120] == KIND_END &&
           exp_tile[tile_pointer][71:64] == KIND_END && exp_resp[resp_pointer][71:64] == KIND_END;
  endfunction

  function automatic bit reset_entry_left();
    return exp_unf[unf_pointer][63:56] == KIND_RESET || exp_clean[clean_pointer][127:120] == KIND_RESET ||
           exp_tile[tile_pointer][71:64] == KIND_RESET || exp_resp[resp_pointer][71:64] == KIND_RESET;
  endfunction

  function automatic bit drained();
    if (exp_unf[unf_pointer][63:56] == KIND_OUTPUT && exp_unf[unf_pointer][47:16] < kept_count) return 1'b0;
    if (responses_since_reset < reads_accepted) return 1'b0;
    return quiet_count >= QUIET_CYCLES;
  endfunction

  task automatic print_figures();
    real kpixel_cycles;
    if (run_name == "workload") begin
      if (pixel_count == 0) begin
        fail("workload accepted no pixel, cycles_per_kpixel cannot be measured");
        return;
      end
      kpixel_cycles = 1000.0 * real'(last_pixel_edge - first_pixel_edge + 2) / real'(pixel_count);
      $display("FIGURE cycles_per_kpixel %0.3f", kpixel_cycles);
      if (kpixel_cycles > KPIXEL_CYCLES_LIMIT) begin
        fail($sformatf("workload took %0.3f cycles per 1,000 pixels, limit %0.0f", kpixel_cycles, KPIXEL_CYCLES_LIMIT));
        return;
      end
    end
    $display("checked the pix_ready wait of %0d pixels", waits_checked);
    $display("took %0d classifier writes in the window behind another", window_takes);
    if (!ready_always_high) return;
    if (class_samples > 0)
      $display("FIGURE class_latency_cycles %0d", class_latency_max);
    if (clean_samples > 0)
      $display("FIGURE clean_latency_excess_cycles %0d", clean_excess_max);
    if (class_samples == 0 && clean_samples == 0)
      $display("no pixel measured, latency figures left out");
  endtask

  task automatic finish_pass();
    print_figures();
    if (failed) return;
    $display("matched %0d unfiltered, %0d cleaned, %0d tile records, %0d responses in %0d cycles",
             unf_matched, clean_matched, tile_matched, resp_matched, edge_count);
    $display("BENCH PASS");
    running = 1'b0;
    $finish;
  endtask

  function automatic bit outputs_low();
    return pix_ready === 1'b0 && cls_valid === 1'b0 && tile_valid === 1'b0;
  endfunction

  task automatic scan_cycle(input real low_ns);
    #(low_ns) scan_clk = 1'b1;
    #(SCAN_HALF_NS) scan_clk = 1'b0;
  endtask

  // Reset through the test-mode bypass on the scan clock. The beat is
  // presented until pix_ready rises, and rst_n falls before the edge that
  // would take it. The handshake outputs must fall at once, because the
  // bypass hands rst_n to the block without the synchronizer. The same beat
  // then waits through the release, and must be taken as many edges after
  // it as after a functional reset, counted from the edge at which the
  // block leaves reset.
  task automatic test_section();
    int edges;
    $display("cycle %0d: test mode, scan_clk at %0.1f ns", edge_count, SCAN_PERIOD_NS);

    // wait for pix_ready in test mode
    pix_valid = 1'b1;
    pix_data = beat_word;
    edges = 0;
    do begin
      scan_cycle(SCAN_HALF_NS);
      edges++;
    end while (pix_ready !== 1'b1 && edges < SCAN_WAIT_LIMIT);
    if (pix_ready !== 1'b1) begin
      fail($sformatf("pix_ready stayed low for %0d scan_clk edges in test mode", edges));
      return;
    end

    // reset before the transfer
    rst_n = 1'b0;
    #(SCAN_CHECK_NS);
    if (!outputs_low()) begin
      fail($sformatf("handshake outputs did not fall with rst_n in test mode: pix_ready %b, cls_valid %b, tile_valid %b",
                     pix_ready, cls_valid, tile_valid));
      return;
    end
    skip_to_reset_entries();
    if (failed) return;
    for (int cycle = 0; cycle < test_pulse; cycle++) begin
      scan_cycle(cycle == 0 ? SCAN_HALF_NS - SCAN_CHECK_NS : SCAN_HALF_NS);
      if (!outputs_low()) begin
        fail($sformatf("handshake output active in a test-mode reset: pix_ready %b, cls_valid %b, tile_valid %b",
                       pix_ready, cls_valid, tile_valid));
        return;
      end
    end

    // release with the beat waiting
    rst_n = 1'b1;
    edges = 0;
    do begin
      scan_cycle(SCAN_HALF_NS);
      edges++;
    end while (pix_ready !== 1'b1 && edges < SCAN_WAIT_LIMIT);
    if (pix_ready !== 1'b1) begin
      fail($sformatf("pix_ready stayed low for %0d scan_clk edges after a test-mode reset", edges));
      return;
    end
    scan_cycle(SCAN_HALF_NS);
    edges++;

    // pix_ready can follow pix_valid through logic, so let it settle
    pix_valid = 1'b0;
    #(SCAN_CHECK_NS);
    if (pix_ready !== 1'b0 && !window_allowed(beat_word, pix_valid, pix_data)) begin
      fail($sformatf("pix_ready %b in the cycle after a beat taken in test mode (%016h), with %s presented",
                     pix_ready, beat_word, pix_valid ? $sformatf("%016h", pix_data) : "no beat"));
      return;
    end
    $display("cycle %0d: beat taken %0d scan_clk edges after the test-mode release, %0d edges after a functional one",
             edge_count, edges, reset_wait_edges);
    if (reset_wait_edges < 0 || reset_wait_kind != beat_word[49:48]) begin
      fail("no beat of the same kind waited through a functional reset before the test-mode reset");
      return;
    end
    if (edges != reset_wait_edges) begin
      fail($sformatf("beat taken %0d edges after the test-mode release but %0d after a functional one",
                     edges, reset_wait_edges));
      return;
    end

    // let the synchronizer see rst_n high before the clock returns
    for (int cycle = 0; cycle < SCAN_SETTLE_EDGES; cycle++) begin
      scan_cycle(cycle == 0 ? SCAN_HALF_NS - SCAN_CHECK_NS : SCAN_HALF_NS);
      if (!outputs_low()) begin
        fail($sformatf("handshake output active in test mode with no work: pix_ready %b, cls_valid %b, tile_valid %b",
                       pix_ready, cls_valid, tile_valid));
        return;
      end
    end
    test_finished = 1'b1;
  endtask

  always @(test_start) test_section();

  // Go on in functional mode as if the beat had been taken just now
  task automatic finish_test_section(input int next_edge);
    $display("cycle %0d: back to functional mode", edge_count);
    last_accept_edge = next_edge - 1;
    accepted_edge = -1;
    previous_kept = 1'b0;
    previous_word = beat_word;
    after_reset = 1'b0;
    idle_since_drain = 1'b1;
    strip_open_seen = 1'b0;
    test_busy_until = 0;
    cls_stalled = 1'b0;
    tile_stalled = 1'b0;
    quiet_count = 0;
    command_index++;
    engine = STATE_FETCH;
  endtask

  // Run the stimulus until a command has to wait for a later edge. Edges are
  // counted from the start, and cycle 0 of BEAT_AT is the edge at which the
  // block leaves the first reset. A gap or reset wait of n after a beat
  // accepted at edge a starts the next beat or the reset pulse at edge a + n.
  task automatic run_engine(input int next_edge, output bit waiting_on_design);
    bit blocked;
    logic [7:0] mark;
    blocked = 1'b0;
    waiting_on_design = 1'b0;

    while (!blocked && !failed) begin
      case (engine)
        STATE_FETCH: begin
          command = stim[command_index];
          case (command[127:120])
            COMMAND_BEAT: begin
              beat_earliest = larger(next_edge, last_accept_edge + int'(command[119:96]));
              beat_word = command[63:0];
              beat_pixel = command[95:64];
              engine = STATE_BEAT;
            end
            COMMAND_BEAT_AT: begin
              beat_earliest = larger(next_edge, release_edge + int'(command[119:96]));
              beat_word = command[63:0];
              beat_pixel = command[95:64];
              engine = STATE_BEAT;
            end
            COMMAND_CLS_READY: begin
              cls_percent = int'(command[71:64]);
              cls_random = seed_random(command[119:96]);
              if (cls_percent < 100) begin
                ready_always_high = 1'b0;
                cls_always_high = 1'b0;
              end
              command_index++;
            end
            COMMAND_TILE_READY: begin
              tile_percent = int'(command[71:64]);
              tile_random = seed_random(command[119:96]);
              if (tile_percent < 100) ready_always_high = 1'b0;
              command_index++;
            end
            COMMAND_RESET: begin
              reset_length = int'(command[71:64]);
              if (reset_length < 4) begin
                fail($sformatf("command %0d holds reset for %0d cycles, fewer than four", command_index, reset_length));
              end else begin
                reset_first_low = larger(next_edge, last_accept_edge + int'(command[119:96]));

                // Judge outputs low from two edges after rst_n is first seen low
                // until two edges after it is first seen high. Edges in between
                // may go either way, depending on how the synchronizer is used.
                reset_enter = reset_first_low + 2;
                reset_leave = reset_first_low + reset_length + 2;
                reset_by_command = 1'b1;
                marker_pending = 1'b1;
                engine = STATE_RESET;
              end
            end
            COMMAND_TEST_RESET: begin
              test_start_edge = larger(next_edge, last_accept_edge + int'(command[119:96]));
              test_pulse = int'(command[71:64]);
              beat_word = command[63:0];
              beat_pixel = NO_PIXEL;
              if (test_pulse < 1)
                fail($sformatf("command %0d holds the test-mode reset for no scan_clk cycle", command_index));
              else
                engine = STATE_TEST_WAIT;
            end
            COMMAND_WAIT: begin
              wait_until = edge_count + int'(command[119:96]);
              engine = STATE_WAIT;
            end
            COMMAND_DRAIN: engine = STATE_DRAIN;
            COMMAND_MARK: begin
              mark = command[71:64];
              if (mark == 8'd1)
                $display("FIGURE traffic_start_ns %0d", $rtoi($realtime + 0.5));
              else if (mark == 8'd2)
                $display("FIGURE traffic_end_ns %0d", $rtoi($realtime + 0.5));
              else
                fail($sformatf("command %0d has unknown mark %0d", command_index, mark));
              command_index++;
            end
            KIND_END: engine = STATE_END;
            default: fail($sformatf("command %0d has unknown code %02h", command_index, command[127:120]));
          endcase
        end

        STATE_BEAT: begin
          if (next_edge >= beat_earliest) begin
            pix_valid = 1'b1;
            pix_data = beat_word;
            waiting_on_design = 1'b1;
          end
          blocked = 1'b1;
        end

        STATE_WAIT: begin
          if (edge_count >= wait_until) begin
            command_index++;
            engine = STATE_FETCH;
          end else begin
            blocked = 1'b1;
          end
        end

        STATE_RESET: begin
          if (next_edge >= reset_first_low + reset_length) begin
            rst_n = 1'b1;
            leave_edge = reset_first_low + reset_length + 3;
            after_reset = 1'b1;
            previous_kept = 1'b0;
            strip_open_seen = 1'b0;
            test_busy_until = 0;
            previous_word = '0;
            if (reset_by_command) command_index++;
            engine = STATE_FETCH;
          end else begin
            rst_n = (next_edge < reset_first_low);
            blocked = 1'b1;
          end
        end

        // Both clocks are low here, so the clock mux switches cleanly
        STATE_TEST_WAIT: begin
          if (next_edge >= test_start_edge) begin
            test_mode = 1'b1;
            test_finished = 1'b0;
            engine = STATE_TEST;
            -> test_start;
          end
          blocked = 1'b1;
        end

        STATE_TEST: begin
          if (test_finished) begin
            test_mode = 1'b0;
            finish_test_section(next_edge);
          end else begin
            blocked = 1'b1;
          end
        end

        STATE_DRAIN: begin
          if (drained()) begin
            idle_since_drain = 1'b1;
            command_index++;
            engine = STATE_FETCH;
          end else begin
            waiting_on_design = 1'b1;
            blocked = 1'b1;
          end
        end

        STATE_END: begin
          if (outputs_complete()) begin
            $display("cycle %0d: every expected output arrived, watching %0d more cycles", edge_count, TAIL_CYCLES);
            tail_until = edge_count + TAIL_CYCLES;
            engine = STATE_TAIL;
          end else if (reset_entry_left()) begin
            fail("an expected file holds a reset entry that no reset command matches");
          end else begin
            waiting_on_design = 1'b1;
            blocked = 1'b1;
          end
        end

        STATE_TAIL: begin
          if (edge_count >= tail_until) finish_pass();
          blocked = 1'b1;
        end

        default: fail("command engine in an unknown state");
      endcase
    end
  endtask

  // Observe at the falling edge and drive for the next rising edge. Judge
  // the pixel transfer just before that edge, because pix_ready can follow
  // pix_valid and pix_data through logic, which the simulator evaluates only
  // once this process waits.
  task automatic step();
    int next_edge;
    bit judging;
    bit in_reset;
    bit waiting_on_design;
    bit progress;
    bit presented;

    edge_count++;
    next_edge = edge_count + 1;
    judging = edge_count >= judge_from;
    in_reset = edge_count >= reset_enter && edge_count < reset_leave;

    if (edge_count == reset_enter && marker_pending) skip_to_reset_entries();
    if (failed) return;

    // leave the ports to the test-mode section while it runs
    if (engine == STATE_TEST && !test_finished) return;

    // check the outputs of the last edge
    if (judging) begin
      if ($isunknown({pix_ready, cls_valid, tile_valid})) begin
        fail($sformatf("unknown handshake output: pix_ready %b, cls_valid %b, tile_valid %b",
                       pix_ready, cls_valid, tile_valid));
        return;
      end
      if (in_reset && (pix_ready || cls_valid || tile_valid)) begin
        fail($sformatf("output active in reset: pix_ready %0b, cls_valid %0b, tile_valid %0b",
                       pix_ready, cls_valid, tile_valid));
        return;
      end
      if (edge_count < reset_enter - 1 || edge_count >= reset_leave) begin
        if (cls_stalled && (cls_valid !== 1'b1 || cls_data !== cls_held)) begin
          fail($sformatf("class beat changed while stalled: valid %0b, data %08h, held %08h",
                         cls_valid, cls_data, cls_held));
          return;
        end
        if (tile_stalled && (tile_valid !== 1'b1 || tile_data !== tile_held)) begin
          fail($sformatf("tile beat changed while stalled: valid %0b, data %016h, held %016h",
                         tile_valid, tile_data, tile_held));
          return;
        end
      end
      if (engine == STATE_TAIL && (cls_valid || tile_valid)) begin
        fail($sformatf("extra output after the last expected one: cls_valid %0b (%08h), tile_valid %0b (%016h)",
                       cls_valid, cls_data, tile_valid, tile_data));
        return;
      end
    end
    quiet_count = (cls_valid || tile_valid) ? 0 : quiet_count + 1;

    // drive the stimulus
    pix_valid = 1'b0;
    run_engine(next_edge, waiting_on_design);
    if (failed || !running) return;
    presented = pix_valid;

    // draw the ready inputs
    if (cls_percent >= 100) begin
      cls_ready = 1'b1;
    end else begin
      cls_random = next_random(cls_random);
      cls_ready = (cls_random % 100) < cls_percent;
    end
    if (tile_percent >= 100) begin
      tile_ready = 1'b1;
    end else begin
      tile_random = next_random(tile_random);
      tile_ready = (tile_random % 100) < tile_percent;
    end

    // check the output transfers of the next edge
    progress = 1'b0;
    if (judging) begin
      if (cls_valid && cls_ready) begin
        progress = 1'b1;
        if (!cls_data[0] && !cls_data[16]) begin
          fail($sformatf("class beat %08h has neither half valid", cls_data));
          return;
        end
        if ((!cls_data[0] && cls_data[15:0] != 16'h0) || (!cls_data[16] && cls_data[31:16] != 16'h0)) begin
          fail($sformatf("class beat %08h has a half that is not valid but not zero", cls_data));
          return;
        end
        if (cls_data[0]) check_unfiltered(cls_data[15:0], next_edge);
        if (cls_data[16]) check_cleaned(cls_data[31:16], next_edge);
      end
      if (tile_valid && tile_ready) begin
        progress = 1'b1;
        check_tile(tile_data);
      end
      if (failed) return;
      cls_stalled = cls_valid && !cls_ready;
      tile_stalled = tile_valid && !tile_ready;
      cls_held = cls_data;
      tile_held = tile_data;
    end

    // judge the pixel transfer on settled values
    #(judge_ns);
    if (failed || !running) return;
    if (judging) begin
      if ($isunknown(pix_ready)) begin
        fail($sformatf("unknown pix_ready before the edge, pix_valid %b", pix_valid));
        return;
      end
      if (in_reset && pix_ready) begin
        fail("pix_ready high in reset before the edge");
        return;
      end
      if (accepted_edge == edge_count && pix_ready && !window_allowed(previous_word, presented, pix_data)) begin
        fail($sformatf("pix_ready high in the cycle after an accepted beat (%016h), with %s presented",
                       previous_word, presented ? $sformatf("%016h", pix_data) : "no beat"));
        return;
      end
      if (presented && pix_ready) begin
        progress = 1'b1;
        accept_beat(next_edge);
        if (failed) return;
      end
    end

    // watch for a hang
    stall_count = (waiting_on_design && !progress) ? stall_count + 1 : 0;
    if (stall_count >= STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles at command %0d (engine %s); next entries: unf %0d, clean %0d, tile %0d, resp %0d",
                     STALL_LIMIT, command_index, engine.name(), unf_pointer, clean_pointer, tile_pointer, resp_pointer));
      return;
    end
    if (edge_count >= cycle_bound) begin
      fail($sformatf("run exceeded its bound of %0d cycles", cycle_bound));
      return;
    end

    if (edge_count % PROGRESS_INTERVAL == 0)
      $display("cycle %0d: command %0d of %0d, matched %0d unfiltered, %0d cleaned, %0d tile, %0d responses",
               edge_count, command_index, stim_length, unf_matched, clean_matched, tile_matched, resp_matched);
  endtask

  always @(negedge clk) if (running) step();

  initial begin
    // hold the test inputs and the reset
    rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = 64'h0;
    cls_ready = 1'b1;
    tile_ready = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;

    // reset the bench state
    edge_count = 0;
    stim_length = 0;
    judge_from = 3;
    release_edge = FIRST_RESET_CYCLES + 3;
    reset_enter = 3;
    reset_leave = FIRST_RESET_CYCLES + 3;
    reset_first_low = 1;
    reset_length = FIRST_RESET_CYCLES;
    reset_by_command = 1'b0;
    marker_pending = 1'b0;
    resets_done = 0;
    reset_wait_edges = -1;
    reset_wait_kind = 2'd0;
    test_start_edge = 0;
    test_pulse = 0;
    test_finished = 1'b0;
    engine = STATE_RESET;
    command_index = 0;
    command = '0;
    beat_earliest = 0;
    beat_word = '0;
    beat_pixel = NO_PIXEL;
    last_accept_edge = -(1 << 30);
    accepted_edge = -1;
    wait_until = 0;
    tail_until = 0;
    quiet_count = 0;
    stall_count = 0;
    cls_percent = 100;
    tile_percent = 100;
    cls_random = 32'h1;
    tile_random = 32'h1;
    ready_always_high = 1'b1;
    cls_always_high = 1'b1;
    stream_regular = 1'b1;
    previous_kept = 1'b0;
    previous_word = '0;
    after_reset = 1'b0;
    leave_edge = 0;
    idle_since_drain = 1'b1;
    waits_checked = 0;
    window_takes = 0;
    strip_open_seen = 1'b0;
    test_start_edge_seen = 0;
    test_busy_until = 0;
    unf_pointer = 0;
    clean_pointer = 0;
    tile_pointer = 0;
    resp_pointer = 0;
    unf_matched = 0;
    clean_matched = 0;
    tile_matched = 0;
    resp_matched = 0;
    kept_count = 0;
    reads_accepted = 0;
    responses_since_reset = 0;
    cls_stalled = 1'b0;
    tile_stalled = 1'b0;
    cls_held = '0;
    tile_held = '0;
    class_latency_max = 0;
    class_samples = 0;
    clean_excess_max = 0;
    clean_samples = 0;
    first_pixel_edge = 0;
    last_pixel_edge = 0;
    pixel_count = 0;

    // read the plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "";
      fail("no run given, use +test=RUN");
    end
    if (period_ns <= 0.0) fail($sformatf("period_ns %f is not positive", period_ns));
    case_dir = {"tests/cases/", run_name, "/"};

    // load the case files
    if (!failed) load_cases();
    if (!failed) begin
      estimate_bound();
      scan_stream();
      if (!stream_regular)
        $display("some lines or strips are not closed by eol or eos, so cleaned latency is not bounded");

      // Split the period on the 1 ps grid so that it adds up exactly.
      low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      high_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - low_ns;
      judge_ns = low_ns - JUDGE_LEAD_NS;
      if (judge_ns <= 0.0)
        fail($sformatf("period_ns %0.3f leaves no time to judge pix_ready before the rising edge", period_ns));
      $display("run %s: %0d commands, %0d unfiltered, %0d cleaned, %0d tile, %0d responses expected, period %0.3f ns",
               run_name, stim_length, exp_meta[1], exp_meta[2], exp_meta[3], exp_meta[4], period_ns);

      // The first reset is held by the engine until edge 8, as for a reset command.
      running = 1'b1;
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    end
  end

endmodule
