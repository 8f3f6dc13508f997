// Tile statistics

module tile_stats (
  input  logic        clk_core,
  input  logic        gclk_out,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic [31:0] tile_rdata,
  output logic        tile_rhit,
  input  logic        strip_start,
  input  logic        clean_valid,
  input  logic        clean_dilated,
  input  logic [10:0] clean_column,
  input  logic        clean_eol,
  input  logic        clean_eos,
  input  logic        clean_last_row,
  output logic [31:0] tile_pending,
  input  logic        resp_valid,
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_pop,
  output logic        resp_clear,
  output logic        tile_waiting,
  output logic        tile_active
);

  logic        gclk_threshold;
  logic        gclk_threshold_active;
  logic        gclk_row;
  logic        gclk_pending;
  logic        gclk_pending_row;
  logic        gclk_snapshot;
  logic        gclk_move;
  logic        gclk_move_data;
  logic        gclk_product;
  logic        gclk_product_data;
  logic        gclk_records_ahead;

  logic [7:0]  drop_threshold;
  logic [7:0]  threshold_active;

  logic [13:0] row;
  logic [4:0]  tile;
  logic        tile_complete;
  logic [7:0]  pending_row;
  logic        pending_strip_end;
  logic [31:0] snapshot;

  logic [31:0][12:0] cloud;
  logic [31:0][12:0] count;

  logic [2:0]  queue_space;
  logic        queue_room;
  logic        move;
  logic [4:0]  move_tile;
  logic [31:0] move_mask;

  logic        move_valid;
  logic        move_tag;
  logic [4:0]  move_column;
  logic [7:0]  move_row;
  logic        move_strip_end;
  logic [12:0] move_cloud;
  logic [12:0] move_count;

  logic        product_valid;
  logic        product_tag;
  logic [4:0]  product_column;
  logic [7:0]  product_row;
  logic        product_strip_end;
  logic [12:0] product_cloud;
  logic [12:0] product_count;
  logic [20:0] product;
  logic        drop;

  logic [40:0] head;
  logic [2:0]  records_ahead;

  // Decode the drop threshold register
  clock_gate u_gate_threshold (
    .clk     (clk_core),
    .en      (cfg_we && cfg_addr == 16'h0007),
    .test_en (scan_en),
    .gclk    (gclk_threshold)
  );

  always_ff @(posedge gclk_threshold or negedge rst_n) begin
    if (!rst_n) begin
      drop_threshold <= 8'h80;
    end else begin
      drop_threshold <= cfg_wdata;
    end
  end

  // Copy it for the strip
  clock_gate u_gate_threshold_active (
    .clk     (clk_core),
    .en      (strip_start),
    .test_en (scan_en),
    .gclk    (gclk_threshold_active)
  );

  always_ff @(posedge gclk_threshold_active or negedge rst_n) begin
    if (!rst_n) begin
      threshold_active <= 8'h80;
    end else begin
      threshold_active <= drop_threshold;
    end
  end

  assign tile_rhit  = cfg_addr == 16'h0007;
  assign tile_rdata = tile_rhit ? {24'd0, drop_threshold} : 32'd0;

  // Count rows of the strip
  clock_gate u_gate_row (
    .clk     (gclk_out),
    .en      (clean_valid && clean_eol),
    .test_en (scan_en),
    .gclk    (gclk_row)
  );

  always_ff @(posedge gclk_row or negedge rst_n) begin
    if (!rst_n) begin
      row <= 14'd0;
    end else begin
      row <= clean_eos ? 14'd0 : row + 14'd1;
    end
  end

  // Find a completed tile
  assign tile = clean_column[10:6];
  assign tile_complete = clean_valid
                      && (clean_column[5:0] == 6'd63 || clean_eol)
                      && (row[5:0] == 6'd63 || clean_last_row);

  // Count each tile behind its own gate
  for (genvar i = 0; i < 32; i++) begin : g_tile
    logic        gclk_counter;
    logic [12:0] tile_cloud;
    logic [12:0] tile_count;

    clock_gate u_gate_counter (
      .clk     (gclk_out),
      .en      ((clean_valid && tile == 5'(i)) || move_mask[i]),
      .test_en (scan_en),
      .gclk    (gclk_counter)
    );

    always_ff @(posedge gclk_counter or negedge rst_n) begin
      if (!rst_n) begin
        tile_cloud <= 13'd0;
        tile_count <= 13'd0;
      end else if (move_mask[i]) begin
        tile_cloud <= 13'd0;
        tile_count <= 13'd0;
      end else begin
        tile_cloud <= tile_cloud + 13'(clean_dilated);
        tile_count <= tile_count + 13'd1;
      end
    end

    assign cloud[i] = tile_cloud;
    assign count[i] = tile_count;
  end

  // Hold completed tiles until they are queued
  clock_gate u_gate_pending (
    .clk     (gclk_out),
    .en      (tile_complete || move),
    .test_en (scan_en),
    .gclk    (gclk_pending)
  );

  always_ff @(posedge gclk_pending or negedge rst_n) begin
    if (!rst_n) begin
      tile_pending <= 32'd0;
    end else begin
      tile_pending <= (tile_pending | (32'(tile_complete) << tile)) & ~move_mask;
    end
  end

  // Keep the tile row of the pending records
  // Every pending record belongs to the same tile row, because the
  // morphology cannot pass a pending counter to complete the next one.
  clock_gate u_gate_pending_row (
    .clk     (gclk_out),
    .en      (tile_complete),
    .test_en (scan_en),
    .gclk    (gclk_pending_row)
  );

  always_ff @(posedge gclk_pending_row) begin
    pending_row       <= row[13:6];
    pending_strip_end <= clean_last_row;
  end

  // Take the lowest pending tile
  always_comb begin
    move_tile = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (tile_pending[i]) begin
        move_tile = 5'(i);
      end
    end
  end

  assign queue_room = queue_space > 3'(move_valid) + 3'(product_valid);
  assign move = tile_pending != 32'd0 && queue_room;
  assign move_mask = 32'(move) << move_tile;

  // Snapshot the tiles that a read response must follow
  clock_gate u_gate_snapshot (
    .clk     (gclk_out),
    .en      (resp_valid || move),
    .test_en (scan_en),
    .gclk    (gclk_snapshot)
  );

  always_ff @(posedge gclk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= 32'd0;
    end else begin
      snapshot <= (resp_valid ? tile_pending : snapshot) & ~move_mask;
    end
  end

  // Read the counter of the moving tile
  clock_gate u_gate_move (
    .clk     (gclk_out),
    .en      (move || move_valid),
    .test_en (scan_en),
    .gclk    (gclk_move)
  );

  always_ff @(posedge gclk_move or negedge rst_n) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
      move_tag   <= 1'b0;
    end else begin
      move_valid <= move;
      move_tag   <= move && (resp_valid || snapshot[move_tile]);
    end
  end

  clock_gate u_gate_move_data (
    .clk     (gclk_out),
    .en      (move),
    .test_en (scan_en),
    .gclk    (gclk_move_data)
  );

  always_ff @(posedge gclk_move_data) begin
    move_column    <= move_tile;
    move_row       <= pending_row;
    move_strip_end <= pending_strip_end;
    move_cloud     <= cloud[move_tile];
    move_count     <= count[move_tile];
  end

  // Multiply the threshold by the count
  // Register the product ahead of the compare, because the 8x13 multiply
  // and the 21-bit compare together exceed the stage budget.
  clock_gate u_gate_product (
    .clk     (gclk_out),
    .en      (move_valid || product_valid),
    .test_en (scan_en),
    .gclk    (gclk_product)
  );

  always_ff @(posedge gclk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tag   <= 1'b0;
    end else begin
      product_valid <= move_valid;
      product_tag   <= move_valid && (move_tag || resp_valid);
    end
  end

  clock_gate u_gate_product_data (
    .clk     (gclk_out),
    .en      (move_valid),
    .test_en (scan_en),
    .gclk    (gclk_product_data)
  );

  always_ff @(posedge gclk_product_data) begin
    product_column    <= move_column;
    product_row       <= move_row;
    product_strip_end <= move_strip_end;
    product_cloud     <= move_cloud;
    product_count     <= move_count;
    product           <= threshold_active * move_count;
  end

  // Compare and queue the record
  assign drop = {product_cloud, 8'd0} > product;

  sync_fifo #(
    .WIDTH (41),
    .DEPTH (4)
  ) u_records (
    .clk        (gclk_out),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (product_valid),
    .push_data  ({product_count, product_cloud, product_column, product_row, product_strip_end, drop}),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (head),
    .space      (queue_space)
  );

  assign record_data = {17'd0, head[40:15], head[14:10], head[9:2], 4'd0, head[1], head[0], 2'b00};

  // Count the queued records ahead of a read response
  // Records that the response must follow always form the front of the
  // queue, which makes a count of them enough.
  clock_gate u_gate_records_ahead (
    .clk     (gclk_out),
    .en      (resp_valid || record_pop || product_valid),
    .test_en (scan_en),
    .gclk    (gclk_records_ahead)
  );

  always_ff @(posedge gclk_records_ahead or negedge rst_n) begin
    if (!rst_n) begin
      records_ahead <= 3'd0;
    end else if (resp_valid) begin
      records_ahead <= 3'd4 - queue_space + 3'(product_valid) - 3'(record_pop);
    end else begin
      records_ahead <= records_ahead + 3'(product_valid && product_tag) - 3'(record_pop && records_ahead != 3'd0);
    end
  end

  assign resp_clear = snapshot == 32'd0
                   && !(move_valid && move_tag)
                   && !(product_valid && product_tag)
                   && records_ahead == 3'd0;

  assign tile_waiting = tile_pending != 32'd0 || move_valid || product_valid;
  assign tile_active = tile_waiting || record_valid;

  // Check the counter and queue rules
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge gclk_out) disable iff (!rst_n) !(clean_valid && tile_pending[tile]))
    else $error("tile_stats: pixel reached a pending tile counter");
  assert property (@(posedge gclk_out) disable iff (!rst_n) product_valid && product_tag |-> records_ahead == 3'd4 - queue_space)
    else $error("tile_stats: response-ordered record behind a later one");
  /* verilator lint_on SYNCASYNCNET */

endmodule
