// Synchronous FIFO

module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] space
);

  localparam int PointerWidth = $clog2(DEPTH);

  logic                              gclk_state;
  logic [PointerWidth-1:0]           write_ptr;
  logic [PointerWidth-1:0]           read_ptr;
  logic [DEPTH-1:0][WIDTH-1:0]       entries;
  logic                              filled;

  // Store each entry behind its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gclk_entry;
    logic [WIDTH-1:0] data;

    clock_gate u_gate_entry (
      .clk     (clk),
      .en      (push && write_ptr == PointerWidth'(i)),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  // Track pointers and fill level
  clock_gate u_gate_state (
    .clk     (clk),
    .en      (push || pop),
    .test_en (scan_en),
    .gclk    (gclk_state)
  );

  always_ff @(posedge gclk_state or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      filled    <= 1'b0;
      space     <= ($clog2(DEPTH)+1)'(DEPTH);
    end else begin
      write_ptr <= write_ptr + PointerWidth'(push);
      read_ptr  <= read_ptr + PointerWidth'(pop);
      filled    <= push || (pop ? space != ($clog2(DEPTH)+1)'(DEPTH - 1) : filled);
      space     <= space - ($clog2(DEPTH)+1)'(push) + ($clog2(DEPTH)+1)'(pop);
    end
  end

  // Present the oldest entry
  assign head_valid = filled;
  assign head_data  = entries[read_ptr];

  // Check for overflow and underflow
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) push |-> space != '0);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
