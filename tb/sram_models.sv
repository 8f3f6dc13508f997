`timescale 1ns / 1ps

// SRAM simulation models with fault injection

// Single-port core with a BIST port
module stowe_sram_core #(
  parameter int DATA_WIDTH = 64,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic [DATA_WIDTH-1:0] A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] A_BIST_BM
);

  localparam int FAULT_SLOTS = 8;

  typedef enum logic [1:0] {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_FLIP
  } fault_kind_t;

  logic [DATA_WIDTH-1:0] memory [2**ADDR_WIDTH];
  logic [DATA_WIDTH-1:0] read_data;

  fault_kind_t fault_kind [FAULT_SLOTS];
  int          fault_bit [FAULT_SLOTS];
  logic        fault_value [FAULT_SLOTS];
  int          fault_address [FAULT_SLOTS];
  real         fault_from [FAULT_SLOTS];
  real         fault_to [FAULT_SLOTS];
  bit          fault_done [FAULT_SLOTS];

  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [ADDR_WIDTH-1:0] address;
  logic [DATA_WIDTH-1:0] din;
  logic [DATA_WIDTH-1:0] mask;
  logic                  clock;

  // Select the BIST port
  assign men     = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen     = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren     = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din     = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;
  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;

  assign A_DOUT = read_data;

  // Split a plusarg at its commas
  function automatic void split(input string text, output string fields [$]);
    int start;
    fields.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        fields.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Read the faults that name this macro
  // Each +sram_faultN (N from 0 to 7) holds KIND,INSTANCE,... and applies to
  // every macro whose path contains INSTANCE. A stuck fault takes
  // BIT,VALUE,FROM_NS,TO_NS and holds the bit of every read in that time; a
  // flip takes ADDRESS,BIT,AT_NS and inverts the stored bit at the first
  // clock edge from then on. The strings stand outside the block, so that
  // %m gives the macro's path.
  string path;
  string text;
  string fields [$];

  initial begin
    path = $sformatf("%m");
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_kind[slot]    = FAULT_NONE;
      fault_done[slot]    = 1'b0;
      fault_bit[slot]     = 0;
      fault_value[slot]   = 1'b0;
      fault_address[slot] = 0;
      fault_from[slot]    = 0.0;
      fault_to[slot]      = 0.0;
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", slot), text)) continue;
      split(text, fields);
      if (fields.size() < 2) $fatal(1, "sram fault %0d: cannot read '%s'", slot, text);
      if (!contains(path, fields[1])) continue;
      if (fields[0] == "stuck" && fields.size() == 6) begin
        fault_kind[slot]  = FAULT_STUCK;
        fault_bit[slot]   = fields[2].atoi();
        fault_value[slot] = fields[3].atoi() != 0;
        fault_from[slot]  = fields[4].atoreal();
        fault_to[slot]    = fields[5].atoreal();
      end else if (fields[0] == "flip" && fields.size() == 5) begin
        fault_kind[slot]    = FAULT_FLIP;
        fault_address[slot] = fields[2].atoi();
        fault_bit[slot]     = fields[3].atoi();
        fault_from[slot]    = fields[4].atoreal();
      end else begin
        $fatal(1, "sram fault %0d: cannot read '%s'", slot, text);
      end
      if (fault_bit[slot] < 0 || fault_bit[slot] >= DATA_WIDTH || fault_address[slot] < 0
          || fault_address[slot] >= 2**ADDR_WIDTH)
        $fatal(1, "sram fault %0d: bit or address out of range in '%s'", slot, text);
      $display("sram fault %0d on %s: %s", slot, path, text);
    end
  end

  // Apply the read faults of this moment
  function automatic logic [DATA_WIDTH-1:0] faulty(input logic [DATA_WIDTH-1:0] word);
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      if (fault_kind[slot] == FAULT_STUCK && $realtime >= fault_from[slot] && $realtime < fault_to[slot])
        word[fault_bit[slot]] = fault_value[slot];
    return word;
  endfunction

  // Check the pin rules
  // The kit's operation table makes every state of the unselected port a
  // no-operation, so only that port's memory enable is judged, as an access
  // that would be lost. Its read and write enables may still hold a request
  // that a reset cut short. The kit allows no access in the cycle before or
  // after a change of A_BIST_EN. The macro clock is gated, so the cycle is
  // taken from the bench's period_ns. Pins are judged only once the first
  // reset has had time to act, because gate-level runs start from random
  // flip-flops.
  localparam int SETTLE_CYCLES = 8;

  real     period_ns;
  realtime judge_from_ns;
  realtime access_ns;
  realtime select_ns;
  logic    select_seen;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    judge_from_ns = SETTLE_CYCLES * period_ns;
    access_ns = -1.0e9;
    select_ns = -1.0e9;
    select_seen = 1'bx;
  end

  task automatic pin_error(input string rule);
    $display("FAIL at %0.3f ns: %s: %s", $realtime, path, rule);
    $error("%s: %s", path, rule);
  endtask

  always @(posedge clock) begin
    if ($realtime >= judge_from_ns) begin
      if (wen === 1'b1 && ren === 1'b1)
        pin_error($sformatf("read and write enables high together (A_BIST_EN %b)", A_BIST_EN));
      if (A_BIST_EN === 1'b1 && A_MEN === 1'b1)
        pin_error($sformatf("functional access with the test port selected (A_MEN %b)", A_MEN));
      if (A_BIST_EN === 1'b0 && A_BIST_MEN === 1'b1)
        pin_error($sformatf("test access with the function port selected (A_BIST_MEN %b)", A_BIST_MEN));
      if ((A_MEN === 1'b1 || A_BIST_MEN === 1'b1) && $realtime - select_ns < 1.5 * period_ns)
        pin_error($sformatf("access in the cycle after A_BIST_EN changed at %0.3f ns", select_ns));
    end
    if (A_MEN === 1'b1 || A_BIST_MEN === 1'b1) access_ns = $realtime;
  end

  // Time each change of A_BIST_EN
  // The flip-flop that drives A_BIST_EN changes in the time step of the
  // clock edge, after the macro has sampled its pins. An access at that
  // edge is therefore in the cycle before the change.
  always @(A_BIST_EN) begin
    if (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) begin
      if ($realtime >= judge_from_ns && select_seen !== 1'bx && A_BIST_EN !== select_seen) begin
        if ($realtime - access_ns < 0.5 * period_ns)
          pin_error($sformatf("access at %0.3f ns in the cycle before A_BIST_EN changed to %b",
                              access_ns, A_BIST_EN));
        select_ns = $realtime;
      end
      select_seen = A_BIST_EN;
    end
  end

  // Access the array
  // A write with the read enable high also reads the new word (write-through).
  always @(posedge clock) begin
    for (int slot = 0; slot < FAULT_SLOTS; slot++)
      if (fault_kind[slot] == FAULT_FLIP && !fault_done[slot] && $realtime >= fault_from[slot]) begin
        memory[fault_address[slot]][fault_bit[slot]] = !memory[fault_address[slot]][fault_bit[slot]];
        fault_done[slot] = 1'b1;
      end
    if (men === 1'b1 && wen === 1'b1) begin
      memory[address] = (memory[address] & ~mask) | (din & mask);
      if (ren === 1'b1) read_data <= faulty(memory[address]);
    end else if (men === 1'b1 && ren === 1'b1) begin
      read_data <= faulty(memory[address]);
    end
  end

endmodule

// 512x64 macro
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  stowe_sram_core #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

// 256x32 macro
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  stowe_sram_core #(
    .DATA_WIDTH (32),
    .ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
