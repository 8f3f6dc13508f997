// March C- memory test

module march_bist (
  input  logic        clk_core,
  input  logic        gclk_bist,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  // Reads decode cfg_addr alone and BIST_CTRL defines only bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cfg_re,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bist_rdata,
  output logic        bist_rhit,
  input  logic        system_idle,
  output logic        bist_busy,
  output logic        bist_wake,
  output logic        bist_mode,
  output logic        bist_req,
  output logic        bist_req_small,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [9:0]  bist_fail
);

  localparam logic [15:0] ADDR_CTRL = 16'h0110;
  localparam logic [15:0] ADDR_STATUS = 16'h0111;

  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_REFUSED = 2'd3;

  localparam logic [2:0] ENTER_CYCLES = 3'd4;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam logic [2:0] LEAVE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_LEAVE,
    PHASE_DONE
  } phase_t;

  phase_t      phase_q;
  logic [2:0]  wait_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        second_q;
  logic        gap_q;
  logic        mode_q;
  logic        req_q;
  logic        req_small_q;
  logic        we_q;
  logic        data_q;
  logic        clear_q;

  logic        busy_q;
  logic [12:0] status_q;
  logic        gclk_status;

  logic        ctrl_write;
  logic        start_request;
  logic        start_accept;
  logic        finish;

  logic        op_we;
  logic        op_data;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        last_op;

  // Decode the control write
  assign ctrl_write = cfg_we && cfg_addr == ADDR_CTRL;
  assign start_request = ctrl_write && cfg_wdata[0];
  assign start_accept = start_request && system_idle;
  assign finish = phase_q == PHASE_DONE;

  // Gate the status bank
  clock_gate u_gate_status (
    .clk     (clk_core),
    .en      (ctrl_write || finish),
    .test_en (scan_en),
    .gclk    (gclk_status)
  );

  // Update busy flag and status
  // A refused start changes only the state field, so the last result stays
  // readable.
  always_ff @(posedge gclk_status or negedge rst_n) begin
    if (!rst_n) begin
      busy_q   <= 1'b0;
      status_q <= '0;
    end else if (finish) begin
      busy_q   <= 1'b0;
      status_q <= {bist_fail, ~|bist_fail, STATE_DONE};
    end else if (start_accept && !busy_q) begin
      busy_q   <= 1'b1;
    end else if (start_request && !busy_q) begin
      status_q[1:0] <= STATE_REFUSED;
    end
  end

  // Raise busy in the write cycle itself
  // The ingress can then register pix_ready low before the first free
  // cycle. A refused start costs one extra cycle of pix_ready low.
  assign bist_busy = busy_q || start_request;

  // Keep the branches awake until the sequencer is idle
  assign bist_wake = busy_q || phase_q != PHASE_IDLE;

  // Read back
  assign bist_rhit = cfg_addr == ADDR_CTRL || cfg_addr == ADDR_STATUS;
  assign bist_rdata = cfg_addr == ADDR_STATUS ? {19'd0, status_q} : 32'd0;

  // Decode the current operation
  always_comb begin
    unique case (element_q)
      // up w0
      3'd0: begin
        op_we = 1'b1;
        op_data = 1'b0;
      end
      // up r0 w1, down r0 w1
      3'd1, 3'd3: begin
        op_we = second_q;
        op_data = second_q;
      end
      // up r1 w0, down r1 w0
      3'd2, 3'd4: begin
        op_we = second_q;
        op_data = !second_q;
      end
      // down r0
      default: begin
        op_we = 1'b0;
        op_data = 1'b0;
      end
    endcase
  end

  // Find the end of an element and of the test
  assign two_ops = element_q != 3'd0 && element_q != 3'd5;
  assign descending = element_q >= 3'd3;
  assign last_address = descending ? address_q == 9'd0 : address_q == 9'd511;
  assign last_op = last_address && element_q == 3'd5;

  // Sequence the test
  // An operation is issued on every other cycle and the address moves in
  // the gap, so no macro is accessed on two consecutive cycles.
  always_ff @(posedge gclk_bist or negedge rst_n) begin
    if (!rst_n) begin
      phase_q     <= PHASE_IDLE;
      wait_q      <= '0;
      element_q   <= '0;
      address_q   <= '0;
      second_q    <= 1'b0;
      gap_q       <= 1'b0;
      mode_q      <= 1'b0;
      req_q       <= 1'b0;
      req_small_q <= 1'b0;
      we_q        <= 1'b0;
      data_q      <= 1'b0;
      clear_q     <= 1'b0;
    end else begin
      unique case (phase_q)
        PHASE_IDLE: begin
          if (busy_q) begin
            phase_q <= PHASE_CLEAR;
            clear_q <= 1'b1;
          end
        end

        PHASE_CLEAR: begin
          phase_q   <= PHASE_ENTER;
          clear_q   <= 1'b0;
          mode_q    <= 1'b1;
          // The first march cycle is free as well, so wait one cycle less
          wait_q    <= ENTER_CYCLES - 3'd2;
          element_q <= '0;
          address_q <= '0;
          second_q  <= 1'b0;
          gap_q     <= 1'b0;
        end

        PHASE_ENTER: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == '0) begin
            phase_q <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          gap_q <= !gap_q;
          if (!gap_q) begin
            req_q       <= 1'b1;
            req_small_q <= !address_q[8];
            we_q        <= op_we;
            data_q      <= op_data;
          end else begin
            req_q       <= 1'b0;
            req_small_q <= 1'b0;
            if (last_op) begin
              phase_q <= PHASE_DRAIN;
              wait_q  <= DRAIN_CYCLES - 3'd1;
            end else if (two_ops && !second_q) begin
              second_q <= 1'b1;
            end else begin
              second_q <= 1'b0;
              if (last_address) begin
                element_q <= element_q + 3'd1;
                address_q <= element_q >= 3'd2 ? 9'd511 : 9'd0;
              end else if (descending) begin
                address_q <= address_q - 9'd1;
              end else begin
                address_q <= address_q + 9'd1;
              end
            end
          end
        end

        PHASE_DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == '0) begin
            phase_q <= PHASE_LEAVE;
            mode_q  <= 1'b0;
            wait_q  <= LEAVE_CYCLES - 3'd1;
          end
        end

        PHASE_LEAVE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == '0) begin
            phase_q <= PHASE_DONE;
          end
        end

        PHASE_DONE: begin
          phase_q <= PHASE_IDLE;
        end

        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Drive the macro wrappers
  assign bist_mode = mode_q;
  assign bist_req = req_q;
  assign bist_req_small = req_small_q;
  assign bist_we = we_q;
  assign bist_addr = address_q;
  assign bist_data = data_q;
  assign bist_clear = clear_q;

  // Check the access spacing
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge gclk_bist) disable iff (!rst_n) bist_req |=> !bist_req);
  assert property (@(posedge gclk_bist) disable iff (!rst_n) bist_req |-> bist_mode);
  /* verilator lint_on SYNCASYNCNET */

endmodule
