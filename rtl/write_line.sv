// Classifier write line

module write_line #(
  parameter int HIDDEN_UNITS = 6
) (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cfg_line,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic [9:1]      line_we,
  output logic [9:1][7:0] line_addr,
  output logic [9:1][31:0] line_wdata
);

  localparam int LOW_BITS  = 4 * (HIDDEN_UNITS < 8 ? HIDDEN_UNITS : 8);
  localparam int HIGH_BITS = 4 * (HIDDEN_UNITS > 8 ? HIDDEN_UNITS - 8 : 0);
  localparam int LATE_BITS = LOW_BITS > 17 ? LOW_BITS : 17;

  // Keep only the data bits that a later tap reads
  // Hidden weights leave at stage 5, tree nodes and output weights at stage
  // 8 and leaves at stage 9.
  function automatic int stage_bits(input int stage);
    if (stage <= 5)
      return 32;
    if (stage <= 8)
      return LATE_BITS > HIGH_BITS ? LATE_BITS : HIGH_BITS;
    return 3;
  endfunction

  // Move the tokens one stage an edge
  logic gclk_valid;

  clock_gate u_gate_valid (
    .clk     (clk_core),
    .en      (cfg_line || |line_we),
    .test_en (scan_en),
    .gclk    (gclk_valid)
  );

  always_ff @(posedge gclk_valid or negedge rst_n) begin
    if (!rst_n)
      line_we <= '0;
    else
      line_we <= {line_we[8:1], cfg_line};
  end

  // Carry each write's address and data behind its own gate
  for (genvar stage = 1; stage <= 9; stage++) begin : g_stage
    localparam int BITS = stage_bits(stage);

    logic            load;
    logic [7:0]      source_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]     source_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic            gclk_stage;
    logic [7:0]      address;
    logic [BITS-1:0] data;

    if (stage == 1) begin : g_first
      assign load        = cfg_line;
      assign source_addr = cfg_addr;
      assign source_data = cfg_wdata;
    end else begin : g_next
      assign load        = line_we[stage-1];
      assign source_addr = line_addr[stage-1];
      assign source_data = line_wdata[stage-1];
    end

    clock_gate u_gate_stage (
      .clk     (clk_core),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk_stage)
    );

    always_ff @(posedge gclk_stage) begin
      address <= source_addr;
      data    <= source_data[BITS-1:0];
    end

    assign line_addr[stage]  = address;
    assign line_wdata[stage] = 32'(data);
  end

endmodule
