// Hsiao SEC-DED decoder

module secded_decode (
  input  logic [63:0] word,
  output logic [55:0] data,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic        check_bit_error;

  // List the columns of the code
  function automatic logic [447:0] hsiao_columns();
    logic [447:0] columns;
    logic [7:0]   number;
    integer       ones;
    integer       found;
    columns = '0;
    found = 0;
    for (integer value = 0; value < 256; value = value + 1) begin
      number = value[7:0];
      ones = 0;
      for (integer position = 0; position < 8; position = position + 1) begin
        ones = ones + number[position];
      end
      if (ones == 3) begin
        columns[found*8 +: 8] = number;
        found = found + 1;
      end
    end
    hsiao_columns = columns;
  endfunction

  localparam logic [447:0] COLUMNS = hsiao_columns();

  // Recompute the check byte and form the syndrome
  secded_encode u_encode (
    .data  (word[55:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[63:56];

  // Locate a single data bit error
  for (genvar column = 0; column < 56; column++) begin : g_flip
    assign flip[column] = syndrome == COLUMNS[column*8 +: 8];
  end

  // Classify the word
  assign check_bit_error = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;
  assign single_error = check_bit_error || |flip;
  assign double_error = syndrome != 8'd0 && !single_error;

  // Correct a single data bit and pass a double error through
  assign data = word[55:0] ^ flip;

endmodule
