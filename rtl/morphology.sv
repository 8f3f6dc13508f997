// Morphology

module morphology (
  input  logic        clk_core,
  input  logic        gclk_morph,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s11_valid,
  input  logic [15:11] s11_flags,
  input  logic [1:0]  s11_class,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [3:1]  cfg_wdata,
  output logic [31:0] morph_rdata,
  output logic        morph_rhit,
  input  logic        strip_start,
  input  logic [10:0] win_start,
  input  logic [11:0] win_width,
  input  logic [3:0]  clean_space,
  input  logic [31:0] tile_pending,
  output logic [4:0]  morph_space,
  output logic        clean_valid,
  output logic [1:0]  clean_code,
  output logic [10:0] clean_column,
  output logic        clean_eol,
  output logic        clean_eos,
  output logic        clean_last_row,
  output logic        morph_active,
  input  logic        bist_mode,
  input  logic        bist_req_small,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [1:0] PHASE_WAIT = 2'd0;
  localparam logic [1:0] PHASE_PAD  = 2'd1;
  localparam logic [1:0] PHASE_EOL  = 2'd2;
  localparam logic [1:0] PHASE_ZERO = 2'd3;

  logic        gclk_classes;
  logic        gclk_classes_active;
  logic        gclk_sequence;
  logic        gclk_slot;
  logic        gclk_column;
  logic        gclk_class_word;
  logic        gclk_mask_word;
  logic        gclk_neighbourhood;
  logic        gclk_clean;
  logic        gclk_trail;

  logic [2:0]  cloud_classes;
  logic [2:0]  cloud_active;
  logic [3:0]  cloud_map;

  logic        head_valid;
  logic [6:0]  head;
  logic [1:0]  head_class;
  logic        head_sol;
  logic        head_eol;
  logic        head_sos;
  logic        head_eos;
  logic        head_marker;
  logic        consume;

  logic [1:0]  phase;
  logic        strip_open;
  logic        line_open;
  logic        end_strip;
  logic        flushing;
  logic [1:0]  zero_line;
  logic [2:0]  row_count;
  logic [11:0] position;
  logic [10:0] out_column;

  logic [1:0]  phase_next;
  logic        strip_open_next;
  logic        line_open_next;
  logic        end_strip_next;
  logic        flushing_next;
  logic [1:0]  zero_line_next;
  logic [2:0]  row_count_next;
  logic [11:0] position_next;
  logic [10:0] out_column_next;

  logic [11:0] last_position;
  logic [11:0] last_slot;
  logic        row_end_request;
  logic        strip_end_request;
  logic        line_end_request;
  logic        fire;
  logic [1:0]  fire_class;
  logic        produces_output;
  logic [4:0]  out_tile;
  logic        tile_busy;
  logic        credit_busy;
  logic        stall;

  logic        slot_valid;
  logic [1:0]  slot_class;
  logic [11:0] slot_position;
  logic [10:0] slot_column;
  logic [2:0]  slot_row;
  logic        slot_window;
  logic        slot_output;
  logic        slot_last_row;

  logic        slot_line_end;
  logic        slot_tile_end;
  logic        mask_window;
  logic        class_first;
  logic        mask_first;
  logic        bypass;
  logic [31:0] class_rdata;
  logic [31:0] mask_rdata;
  logic        class_rdata_valid;
  logic        mask_rdata_valid;
  logic [31:0] class_source;
  logic [31:0] mask_source;
  logic [31:0] class_held;
  logic [31:0] class_assembly;
  logic [31:0] mask_held;
  logic [31:0] mask_assembly;
  logic [1:0]  line_above;
  logic [1:0]  line_above_2;
  logic        mask_now;
  logic        mask_above;
  logic        mask_above_2;
  logic        vertical;
  logic        vertical_1;
  logic        vertical_2;
  logic        eroded;
  logic        eroded_above_2;
  logic        eroded_above_3;
  logic        eroded_above_4;
  logic        eroded_above_5;
  logic        band;
  logic        band_1;
  logic        band_2;
  logic        band_3;
  logic        band_4;
  logic        dilated;
  logic        core_1;
  logic        core_2;

  logic [7:0]  slot_word;
  logic [7:0]  window_word;
  logic        class_read;
  logic        class_write;
  logic [7:0]  class_read_addr;
  logic [7:0]  class_addr;
  logic        mask_read;
  logic        mask_write;
  logic [7:0]  mask_read_addr;
  logic [7:0]  mask_addr;

  logic [2:0]  trail;
  logic        clean_tile_end;

  // Decode the cloud classes register
  clock_gate u_gate_classes (
    .clk     (clk_core),
    .en      (cfg_we && cfg_addr == 16'h0006),
    .test_en (scan_en),
    .gclk    (gclk_classes)
  );

  always_ff @(posedge gclk_classes or negedge rst_n) begin
    if (!rst_n) begin
      cloud_classes <= 3'b100;
    end else begin
      cloud_classes <= cfg_wdata[3:1];
    end
  end

  // Copy it for the strip
  clock_gate u_gate_classes_active (
    .clk     (clk_core),
    .en      (strip_start),
    .test_en (scan_en),
    .gclk    (gclk_classes_active)
  );

  always_ff @(posedge gclk_classes_active or negedge rst_n) begin
    if (!rst_n) begin
      cloud_active <= 3'b100;
    end else begin
      cloud_active <= cloud_classes;
    end
  end

  assign morph_rhit  = cfg_addr == 16'h0006;
  assign morph_rdata = morph_rhit ? {28'd0, cloud_classes, 1'b0} : 32'd0;

  // Queue every token
  sync_fifo #(
    .WIDTH (7),
    .DEPTH (16)
  ) u_tokens (
    .clk        (gclk_morph),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (s11_valid),
    .push_data  ({s11_flags, s11_class}),
    .pop        (consume),
    .head_valid (head_valid),
    .head_data  (head),
    .space      (morph_space)
  );

  assign head_class  = head[1:0];
  assign head_sol    = head[2];
  assign head_eol    = head[3];
  assign head_sos    = head[4];
  assign head_eos    = head[5];
  assign head_marker = head[6];

  // Check the slot against the output side
  // A slot is held while its cleaned pixel would meet a tile counter that
  // still holds a record, including a completion still in this pipeline.
  assign produces_output = row_count >= 3'd3 && position >= 12'd3;
  assign out_tile = out_column[10:6];
  assign clean_tile_end = clean_column[5:0] == 6'd63 || clean_eol;
  assign tile_busy = tile_pending[out_tile]
                  || (slot_valid && slot_tile_end && slot_column[10:6] == out_tile)
                  || (clean_valid && clean_tile_end && clean_column[10:6] == out_tile);
  assign credit_busy = 4'(slot_valid && slot_output) + 4'(clean_valid) >= clean_space;
  assign stall = produces_output && (tile_busy || credit_busy);

  // Sequence the slots
  assign last_position = win_width - 12'd1;
  assign last_slot = win_width + 12'd2;
  assign strip_end_request = strip_open && (head_marker ? head_eos : head_sos);
  assign line_end_request = line_open && (head_marker ? !head_eos : head_sol);

  always_comb begin
    phase_next      = phase;
    strip_open_next = strip_open;
    line_open_next  = line_open;
    end_strip_next  = end_strip;
    flushing_next   = flushing;
    zero_line_next  = zero_line;
    row_count_next  = row_count;
    position_next   = position + 12'd1;
    out_column_next = out_column + 11'd1;
    fire            = 1'b0;
    fire_class      = 2'd0;
    consume         = 1'b0;
    row_end_request = 1'b0;

    unique case (phase)
      PHASE_WAIT: begin
        if (head_valid) begin
          if (strip_end_request) begin
            consume = head_marker;
            if (line_open) begin
              line_open_next = 1'b0;
              end_strip_next = 1'b1;
              phase_next     = PHASE_PAD;
            end else begin
              flushing_next  = 1'b1;
              zero_line_next = 2'd0;
              phase_next     = PHASE_ZERO;
            end
          end else if (line_end_request) begin
            consume        = head_marker;
            line_open_next = 1'b0;
            phase_next     = PHASE_PAD;
          end else if (head_marker || (!line_open && !head_sol)) begin
            consume = 1'b1;
          end else if (!stall) begin
            fire            = 1'b1;
            fire_class      = head_class;
            consume         = 1'b1;
            strip_open_next = 1'b1;
            line_open_next  = 1'b1;
            if (position == last_position) begin
              line_open_next = 1'b0;
              end_strip_next = head_eos;
              phase_next     = PHASE_EOL;
            end else if (head_eol || head_eos) begin
              line_open_next = 1'b0;
              end_strip_next = head_eos;
              phase_next     = PHASE_PAD;
            end
          end
        end
      end

      PHASE_PAD, PHASE_ZERO: begin
        fire = !stall;
        if (position == last_position) begin
          phase_next = PHASE_EOL;
        end
      end

      PHASE_EOL: begin
        fire = !stall;
        row_end_request = position == last_slot;
      end
    endcase

    // Close the row after its third end-of-line slot
    if (row_end_request) begin
      position_next   = 12'd0;
      out_column_next = win_start - 11'd3;
      row_count_next  = row_count == 3'd5 ? row_count : row_count + 3'd1;
      if (flushing) begin
        if (zero_line == 2'd2) begin
          flushing_next   = 1'b0;
          strip_open_next = 1'b0;
          row_count_next  = 3'd0;
          phase_next      = PHASE_WAIT;
        end else begin
          zero_line_next = zero_line + 2'd1;
          phase_next     = PHASE_ZERO;
        end
      end else if (end_strip) begin
        end_strip_next = 1'b0;
        flushing_next  = 1'b1;
        zero_line_next = 2'd0;
        phase_next     = PHASE_ZERO;
      end else begin
        phase_next = PHASE_WAIT;
      end
    end
  end


  // Hold the sequencer state
  clock_gate u_gate_sequence (
    .clk     (gclk_morph),
    .en      (fire || (phase == PHASE_WAIT && head_valid)),
    .test_en (scan_en),
    .gclk    (gclk_sequence)
  );

  always_ff @(posedge gclk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_WAIT;
      strip_open <= 1'b0;
      line_open  <= 1'b0;
      end_strip  <= 1'b0;
      flushing   <= 1'b0;
      zero_line  <= 2'd0;
    end else begin
      phase      <= phase_next;
      strip_open <= strip_open_next;
      line_open  <= line_open_next;
      end_strip  <= end_strip_next;
      flushing   <= flushing_next;
      zero_line  <= zero_line_next;
    end
  end

  // Count the slot position
  clock_gate u_gate_column (
    .clk     (gclk_morph),
    .en      (fire),
    .test_en (scan_en),
    .gclk    (gclk_column)
  );

  always_ff @(posedge gclk_column or negedge rst_n) begin
    if (!rst_n) begin
      row_count  <= 3'd0;
      position   <= 12'd0;
      out_column <= 11'd0;
    end else begin
      row_count  <= row_count_next;
      position   <= position_next;
      out_column <= out_column_next;
    end
  end

  // Issue the slot
  clock_gate u_gate_slot (
    .clk     (gclk_morph),
    .en      (fire || slot_valid),
    .test_en (scan_en),
    .gclk    (gclk_slot)
  );

  always_ff @(posedge gclk_slot or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= fire;
    end
  end

  always_ff @(posedge gclk_slot) begin
    slot_class    <= fire_class;
    slot_position <= position;
    slot_column   <= out_column;
    slot_row      <= row_count;
    slot_window   <= phase != PHASE_EOL;
    slot_output   <= produces_output;
    slot_last_row <= flushing && zero_line == 2'd2;
  end

  // Locate the slot in its row and words
  assign slot_line_end = slot_position == last_slot;
  assign slot_tile_end = slot_output && (slot_column[5:0] == 6'd63 || slot_line_end);
  assign mask_window = slot_valid && slot_position != 12'd0 && slot_position <= win_width;
  assign class_first = slot_valid && slot_window && slot_position[2:0] == 3'd0;
  assign mask_first = mask_window && slot_position[2:0] == 3'd1;

  // Take the older lines from the line buffers
  // A one-word window reads its own assembly register instead, because the
  // word written at the end of a row cannot be read back in time.
  assign bypass = win_width == 12'd8;
  assign class_source = class_first ? (bypass ? class_assembly : class_rdata) : class_held;
  assign mask_source = mask_first ? (bypass ? mask_assembly : mask_rdata) : mask_held;

  // Zero the rows above the strip
  assign line_above   = slot_window && slot_row >= 3'd1 ? class_source[1:0] : 2'd0;
  assign line_above_2 = slot_window && slot_row >= 3'd2 ? class_source[3:2] : 2'd0;
  assign eroded_above_2 = mask_window && slot_row >= 3'd2 && mask_source[0];
  assign eroded_above_3 = mask_window && slot_row >= 3'd3 && mask_source[1];
  assign eroded_above_4 = mask_window && slot_row >= 3'd4 && mask_source[2];
  assign eroded_above_5 = mask_window && slot_row >= 3'd5 && mask_source[3];

  // Erode over 3x3
  assign cloud_map    = {cloud_active, 1'b0};
  assign mask_now     = cloud_map[slot_class];
  assign mask_above   = cloud_map[line_above];
  assign mask_above_2 = cloud_map[line_above_2];
  assign vertical = mask_now && mask_above && mask_above_2;
  assign eroded = vertical && vertical_1 && vertical_2;

  // Dilate over 5x5
  assign band = eroded || eroded_above_2 || eroded_above_3 || eroded_above_4 || eroded_above_5;
  assign dilated = band || band_1 || band_2 || band_3 || band_4;

  // Shift the neighbourhood by one column
  clock_gate u_gate_neighbourhood (
    .clk     (gclk_morph),
    .en      (slot_valid),
    .test_en (scan_en),
    .gclk    (gclk_neighbourhood)
  );

  always_ff @(posedge gclk_neighbourhood or negedge rst_n) begin
    if (!rst_n) begin
      vertical_1 <= 1'b0;
      vertical_2 <= 1'b0;
      band_1     <= 1'b0;
      band_2     <= 1'b0;
      band_3     <= 1'b0;
      band_4     <= 1'b0;
      core_1     <= 1'b0;
      core_2     <= 1'b0;
    end else begin
      vertical_1 <= vertical;
      vertical_2 <= vertical_1;
      band_1     <= band;
      band_2     <= band_1;
      band_3     <= band_2;
      band_4     <= band_3;
      core_1     <= eroded_above_3;
      core_2     <= core_1;
    end
  end

  // Assemble the words to write back
  clock_gate u_gate_class_word (
    .clk     (gclk_morph),
    .en      (slot_valid && slot_window),
    .test_en (scan_en),
    .gclk    (gclk_class_word)
  );

  always_ff @(posedge gclk_class_word) begin
    class_held     <= {4'd0, class_source[31:4]};
    class_assembly <= {line_above, slot_class, class_assembly[31:4]};
  end

  clock_gate u_gate_mask_word (
    .clk     (gclk_morph),
    .en      (mask_window),
    .test_en (scan_en),
    .gclk    (gclk_mask_word)
  );

  always_ff @(posedge gclk_mask_word) begin
    mask_held     <= {4'd0, mask_source[31:4]};
    mask_assembly <= {eroded_above_4, eroded_above_3, eroded_above_2, eroded, mask_assembly[31:4]};
  end

  // Schedule the line buffer accesses
  // Each word is read four slots before its first use and written in the
  // slot after its last column. Accesses to one macro are then four slots
  // apart at least.
  assign slot_word = slot_position[10:3];
  assign window_word = win_start[10:3];

  assign class_read = slot_valid && slot_window && slot_position[2:0] == 3'd4 && !bypass;
  assign class_read_addr = slot_position + 12'd4 < win_width ? window_word + slot_word + 8'd1 : window_word;
  assign class_write = slot_valid && slot_position[2:0] == 3'd0 && slot_position >= 12'd8 && slot_position <= win_width;
  assign class_addr = class_write ? window_word + slot_word - 8'd1 : class_read_addr;

  assign mask_read = mask_window && slot_position[2:0] == 3'd5 && !bypass;
  assign mask_read_addr = slot_position + 12'd3 < win_width ? window_word + slot_word + 8'd1 : window_word;
  assign mask_write = slot_valid && slot_position[2:0] == 3'd1 && slot_position >= 12'd9 && slot_position <= last_slot - 12'd1;
  assign mask_addr = mask_write ? window_word + slot_word - 8'd1 : mask_read_addr;

  // Line buffers
  sram_256x32 u_linebuf_class (
    .clk         (gclk_morph),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (class_read || class_write),
    .we          (class_write),
    .addr        (class_addr),
    .wdata       (class_assembly),
    .rdata       (class_rdata),
    .rdata_valid (class_rdata_valid),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req_small),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_256x32 u_linebuf_mask (
    .clk         (gclk_morph),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (mask_read || mask_write),
    .we          (mask_write),
    .addr        (mask_addr),
    .wdata       (mask_assembly),
    .rdata       (mask_rdata),
    .rdata_valid (mask_rdata_valid),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req_small),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // Register the cleaned pixel
  clock_gate u_gate_clean (
    .clk     (gclk_morph),
    .en      (slot_valid || clean_valid),
    .test_en (scan_en),
    .gclk    (gclk_clean)
  );

  always_ff @(posedge gclk_clean or negedge rst_n) begin
    if (!rst_n) begin
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= slot_valid && slot_output;
    end
  end

  always_ff @(posedge gclk_clean) begin
    clean_code     <= {core_2, dilated};
    clean_column   <= slot_column;
    clean_eol      <= slot_line_end;
    clean_eos      <= slot_line_end && slot_last_row;
    clean_last_row <= slot_last_row;
  end

  // Keep the clock until the last read is captured
  clock_gate u_gate_trail (
    .clk     (gclk_morph),
    .en      (slot_valid || trail != 3'd0),
    .test_en (scan_en),
    .gclk    (gclk_trail)
  );

  always_ff @(posedge gclk_trail or negedge rst_n) begin
    if (!rst_n) begin
      trail <= 3'd0;
    end else begin
      trail <= {trail[1:0], slot_valid};
    end
  end

  assign morph_active = head_valid || phase != PHASE_WAIT || slot_valid || clean_valid || trail != 3'd0;

  // Check the read schedule
  // The checks read a history that the reset clears, because the gates pass
  // two edges before the reset acts and a read taken then is never captured.
`ifndef SYNTHESIS
  logic [3:0] class_read_history;
  logic [3:0] mask_read_history;

  always_ff @(posedge gclk_morph or negedge rst_n) begin
    if (!rst_n) begin
      class_read_history <= 4'd0;
      mask_read_history  <= 4'd0;
    end else begin
      class_read_history <= {class_read_history[2:0], class_read};
      mask_read_history  <= {mask_read_history[2:0], mask_read};
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge gclk_morph) disable iff (!rst_n) class_read_history[3] |-> class_rdata_valid)
    else $error("morphology: class word late");
  assert property (@(posedge gclk_morph) disable iff (!rst_n) mask_read_history[3] |-> mask_rdata_valid)
    else $error("morphology: mask word late");
  assert property (@(posedge gclk_morph) disable iff (!rst_n)
                   class_first && !bypass |-> class_read_history[2:0] == 3'd0)
    else $error("morphology: class word used before its capture");
  assert property (@(posedge gclk_morph) disable iff (!rst_n)
                   mask_first && !bypass |-> mask_read_history[2:0] == 3'd0)
    else $error("morphology: mask word used before its capture");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
