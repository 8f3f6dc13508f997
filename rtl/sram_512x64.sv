// 512x64 SRAM wrapper
// The address and data registers in front of the macro are the bank's,
// shared by its four macros (coef_bank); the wrapper registers the
// enables of its own macro on the edge that loads the address.

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr_q,
  input  logic [63:0] din_q,
  output logic [63:0] rdata,
  output logic        rdata_valid,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr_q,
  input  logic        bist_din,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men;
  logic        wen;
  logic        ren;
  logic        bist_start;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_en;
  logic        access;
  logic        read_issue;
  logic        read_wait;
  logic        read_capture;
  logic        bist_issue;
  logic [2:0]  bist_check;
  logic [2:0]  bist_expect;
  logic [63:0] dout;
  logic        gclk_macro;
  logic        gclk_capture;

  // Register the functional request
  // The flops in front of the macro have no reset, so a reset cannot move
  // the address or data inside the macro's setup and hold window. The bank
  // loads addr_q on the same edge, for a request to any of its macros, and
  // din_q with it for a write.
  always_ff @(posedge clk) begin
    men <= req;
    wen <= req && we;
    ren <= req && !we;
  end

  // Register the test request
  // The bank loads bist_addr_q and bist_din on the same edge.
  assign bist_start = bist_mode && bist_req;

  always_ff @(posedge clk) begin
    bist_men <= bist_start;
    bist_wen <= bist_start && bist_we;
    bist_ren <= bist_start && !bist_we;
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  // Instantiate the macro
  // The enables are held low while scan_en shifts the request flops.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (gclk_macro),
    .A_MEN       (men && !scan_en),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (gclk_macro),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men && !scan_en),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_din}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Track reads to the capture edge
  // A_DOUT settles 6.42 ns after the macro edge at the slow corner, so it
  // is captured two edges later under a two-cycle path.
  assign read_issue = (men && ren) || (bist_men && bist_ren);
  assign bist_issue = bist_en && bist_men && bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait    <= 1'b0;
      read_capture <= 1'b0;
      rdata_valid  <= 1'b0;
      bist_check   <= '0;
      bist_expect  <= '0;
    end else begin
      read_wait    <= read_issue;
      read_capture <= read_wait;
      rdata_valid  <= read_capture;
      bist_check   <= {bist_check[1:0], bist_issue};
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check[2] && rdata != {64{bist_expect[2]}}) begin
      bist_fail <= 1'b1;
    end
  end

  // Check the access schedule
  // The checks read a history that the reset clears, so that none looks
  // back across a reset.
`ifndef SYNTHESIS
  logic [1:0] access_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_history <= 2'd0;
    end else begin
      access_history <= {access_history[0], access};
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) access |=> !access)
    else $error("sram_512x64: access on two consecutive cycles");
  assert property (@(posedge clk) disable iff (!rst_n) read_capture |-> access_history == 2'b10)
    else $error("sram_512x64: capture not two edges after its access");
  assert property (@(posedge clk) disable iff (!rst_n) bist_mode != bist_en |-> !access && !access_history[0])
    else $error("sram_512x64: access before a change of A_BIST_EN");
  assert property (@(posedge clk) disable iff (!rst_n) bist_mode != bist_en |=> !access)
    else $error("sram_512x64: access after a change of A_BIST_EN");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
