// Coefficient bank

module coef_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [10:0] column,
  input  logic [63:0] wdata,
  output logic [63:0] word,
  output logic        word_valid,
  output logic [55:0] data,
  output logic        single_error,
  output logic        double_error,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  logic [3:0]       macro_req;
  logic [3:0][63:0] macro_rdata;
  logic [3:0]       macro_valid;
  logic             bist_start;
  logic             gclk_request;
  logic             gclk_write;
  logic             gclk_bist_request;
  logic [8:0]       addr_q;
  logic [63:0]      din_q;
  logic [8:0]       bist_addr_q;
  logic             bist_din;

  // Register the address and write data once for the four macros
  // Only the macro whose request flop is set is enabled on the next edge,
  // so the others ignore these pins. The data flops load only for a write,
  // since a read leaves A_DIN unused with the write enable low. The flops
  // have no reset, as in the wrappers, so that a reset cannot move a macro
  // input near its edge.
  clock_gate u_gate_request (
    .clk     (clk),
    .en      (req),
    .test_en (scan_en),
    .gclk    (gclk_request)
  );

  clock_gate u_gate_write (
    .clk     (clk),
    .en      (req && we),
    .test_en (scan_en),
    .gclk    (gclk_write)
  );

  always_ff @(posedge gclk_request) begin
    addr_q <= column[8:0];
  end

  always_ff @(posedge gclk_write) begin
    din_q <= wdata;
  end

  // Register the test address and background once for the four macros
  // Every macro of the bank takes each test request.
  assign bist_start = bist_mode && bist_req;

  clock_gate u_gate_bist_request (
    .clk     (clk),
    .en      (bist_start),
    .test_en (scan_en),
    .gclk    (gclk_bist_request)
  );

  always_ff @(posedge gclk_bist_request) begin
    bist_addr_q <= bist_addr;
    bist_din    <= bist_data;
  end

  // Select the macro from the column
  for (genvar macro = 0; macro < 4; macro++) begin : g_select
    assign macro_req[macro] = req && column[10:9] == macro;
  end

  // Instantiate the four macros
  sram_512x64 u_sram_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (macro_req[0]),
    .we          (we),
    .addr_q      (addr_q),
    .din_q       (din_q),
    .rdata       (macro_rdata[0]),
    .rdata_valid (macro_valid[0]),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr_q (bist_addr_q),
    .bist_din    (bist_din),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_512x64 u_sram_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (macro_req[1]),
    .we          (we),
    .addr_q      (addr_q),
    .din_q       (din_q),
    .rdata       (macro_rdata[1]),
    .rdata_valid (macro_valid[1]),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr_q (bist_addr_q),
    .bist_din    (bist_din),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_512x64 u_sram_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (macro_req[2]),
    .we          (we),
    .addr_q      (addr_q),
    .din_q       (din_q),
    .rdata       (macro_rdata[2]),
    .rdata_valid (macro_valid[2]),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr_q (bist_addr_q),
    .bist_din    (bist_din),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_512x64 u_sram_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (macro_req[3]),
    .we          (we),
    .addr_q      (addr_q),
    .din_q       (din_q),
    .rdata       (macro_rdata[3]),
    .rdata_valid (macro_valid[3]),
    .bist_mode   (bist_mode),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr_q (bist_addr_q),
    .bist_din    (bist_din),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  // Merge the captured words
  // At most one wrapper holds a fresh capture in any cycle.
  always_comb begin
    word = '0;
    for (int macro = 0; macro < 4; macro++) begin
      word = word | (macro_rdata[macro] & {64{macro_valid[macro]}});
    end
  end

  assign word_valid = |macro_valid;

  // Decode the merged word
  secded_decode u_decode (
    .word         (word),
    .data         (data),
    .single_error (single_error),
    .double_error (double_error)
  );

endmodule
