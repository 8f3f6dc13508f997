// Hsiao SEC-DED encoder

module secded_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // Build the data masks of each check bit
  // Data bit i takes the i-th eight-bit number with exactly three ones.
  function automatic logic [447:0] hsiao_masks();
    logic [447:0] masks;
    logic [7:0]   number;
    integer       ones;
    integer       found;
    masks = '0;
    found = 0;
    for (integer value = 0; value < 256; value = value + 1) begin
      number = value[7:0];
      ones = 0;
      for (integer position = 0; position < 8; position = position + 1) begin
        ones = ones + number[position];
      end
      if (ones == 3) begin
        for (integer position = 0; position < 8; position = position + 1) begin
          masks[position*56 + found] = number[position];
        end
        found = found + 1;
      end
    end
    hsiao_masks = masks;
  endfunction

  localparam logic [447:0] MASKS = hsiao_masks();

  // Form the check byte as stored
  // Bits 1:0 are inverted so that an all-zero word decodes as a double error.
  for (genvar position = 0; position < 8; position++) begin : g_check
    assign check[position] = ^(data & MASKS[position*56 +: 56]) ^ (position < 2);
  end

endmodule
