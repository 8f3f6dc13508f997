// 256x32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        rdata_valid,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr_q;
  logic [31:0] din_q;
  logic        bist_start;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr_q;
  logic        bist_din;
  logic        bist_en;
  logic        access;
  logic        read_wait;
  logic        read_capture;
  logic [2:0]  bist_check;
  logic [2:0]  bist_expect;
  logic        tracking;
  logic [31:0] dout;
  logic        gclk_request;
  logic        gclk_address;
  logic        gclk_bist_request;
  logic        gclk_bist_mode;
  logic        gclk_macro;
  logic        gclk_track;
  logic        gclk_capture;
  logic        gclk_fail;

  // Register the functional request
  // Keep the flops in front of the macro free of reset, because a reset
  // edge must not move the address or data inside the macro's setup and
  // hold window.
  clock_gate u_gate_request (
    .clk     (clk),
    .en      (req || men),
    .test_en (scan_en),
    .gclk    (gclk_request)
  );

  always_ff @(posedge gclk_request) begin
    men <= req;
    wen <= req && we;
    ren <= req && !we;
  end

  clock_gate u_gate_address (
    .clk     (clk),
    .en      (req),
    .test_en (scan_en),
    .gclk    (gclk_address)
  );

  always_ff @(posedge gclk_address) begin
    addr_q <= addr;
    din_q  <= wdata;
  end

  // Register the test request
  assign bist_start = bist_mode && bist_req;

  clock_gate u_gate_bist_request (
    .clk     (clk),
    .en      (bist_start || bist_men),
    .test_en (scan_en),
    .gclk    (gclk_bist_request)
  );

  always_ff @(posedge gclk_bist_request) begin
    bist_men    <= bist_start;
    bist_wen    <= bist_start && bist_we;
    bist_ren    <= bist_start && !bist_we;
    bist_addr_q <= bist_addr;
    bist_din    <= bist_data;
  end

  clock_gate u_gate_bist_mode (
    .clk     (clk),
    .en      (bist_mode != bist_en),
    .test_en (scan_en),
    .gclk    (gclk_bist_mode)
  );

  always_ff @(posedge gclk_bist_mode or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else begin
      bist_en <= bist_mode;
    end
  end

  // Open the macro clock only for an access
  assign access = men || bist_men;

  clock_gate u_gate_macro (
    .clk     (clk),
    .en      (access),
    .test_en (scan_en),
    .gclk    (gclk_macro)
  );

  // Macro
  // The enables are held low while scan_en shifts the request flops.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (gclk_macro),
    .A_MEN       (men && !scan_en),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gclk_macro),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men && !scan_en),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{bist_din}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Track reads to the capture edge
  // A_DOUT settles 5.13 ns after the macro edge at the slow corner and is
  // captured two edges later, under a two-cycle path.
  assign tracking = ren || bist_ren || read_wait || read_capture || rdata_valid || (|bist_check);

  clock_gate u_gate_track (
    .clk     (clk),
    .en      (tracking),
    .test_en (scan_en),
    .gclk    (gclk_track)
  );

  always_ff @(posedge gclk_track or negedge rst_n) begin
    if (!rst_n) begin
      read_wait    <= 1'b0;
      read_capture <= 1'b0;
      rdata_valid  <= 1'b0;
      bist_check   <= '0;
      bist_expect  <= '0;
    end else begin
      read_wait    <= ren || bist_ren;
      read_capture <= read_wait;
      rdata_valid  <= read_capture && !bist_check[1];
      bist_check   <= {bist_check[1:0], bist_ren};
      bist_expect  <= {bist_expect[1:0], bist_din};
    end
  end

  // Capture the read data
  clock_gate u_gate_capture (
    .clk     (clk),
    .en      (read_capture),
    .test_en (scan_en),
    .gclk    (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    rdata <= dout;
  end

  // Compare test reads with the background
  clock_gate u_gate_fail (
    .clk     (clk),
    .en      (bist_clear || bist_check[2]),
    .test_en (scan_en),
    .gclk    (gclk_fail)
  );

  always_ff @(posedge gclk_fail or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= !bist_clear && (bist_fail || rdata != {32{bist_expect[2]}});
    end
  end

  // Check the access schedule
  // The checks read a history that the reset clears, so that none looks
  // back across a reset.
`ifndef SYNTHESIS
  logic [1:0] access_history;
  logic [1:0] read_history;
  logic       bist_en_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_history <= 2'd0;
      read_history   <= 2'd0;
      bist_en_last   <= 1'b0;
    end else begin
      access_history <= {access_history[0], access};
      read_history   <= {read_history[0], ren || bist_ren};
      bist_en_last   <= bist_en;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) access |=> !access)
    else $error("sram_256x32: access on two consecutive cycles");
  assert property (@(posedge clk) disable iff (!rst_n) read_capture |-> read_history[1] && !access_history[0])
    else $error("sram_256x32: capture not two edges after its access");
  assert property (@(posedge clk) disable iff (!rst_n) bist_en != bist_en_last |-> !access && access_history == 2'd0)
    else $error("sram_256x32: access within two cycles before a change of A_BIST_EN");
  assert property (@(posedge clk) disable iff (!rst_n) bist_en != bist_en_last |=> !access)
    else $error("sram_256x32: access within two cycles after a change of A_BIST_EN");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
