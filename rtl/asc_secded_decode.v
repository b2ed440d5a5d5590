// SEC-DED (64,56) decoder: corrects one flipped bit and flags two.
module asc_secded_decode (
  input  wire [63:0] code,
  output wire [55:0] data,
  output wire        uncorrectable
);

  function [6:0] column;
    input integer position;
    integer value;
    integer weight;
    integer rank;
    integer target_weight;
    integer target_rank;
    integer bit_index;
    begin
      column = 7'd0;
      rank = 0;
      target_weight = (position < 35) ? 3 : 5;
      target_rank = (position < 35) ? position : position - 35;
      for (value = 1; value < 128; value = value + 1) begin
        weight = 0;
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
          weight = weight + ((value >> bit_index) & 1);
        end
        if (weight == target_weight) begin
          if (rank == target_rank) begin
            column = value[6:0];
          end
          rank = rank + 1;
        end
      end
    end
  endfunction

  // SYNDROME
  wire [63:0] expected;

  asc_secded_encode u_encode (
    .data (code[55:0]),
    .code (expected)
  );

  wire [6:0] syndrome = expected[62:56] ^ code[62:56];
  wire       parity_error = ^code;
  wire       syndrome_zero = (syndrome == 7'd0);
  wire       syndrome_even = ~^syndrome;
  wire       syndrome_full = &syndrome;

  // CORRECTION
  wire [55:0] flip;

  genvar position;
  generate
    for (position = 0; position < 56; position = position + 1) begin : g_flip
      localparam [6:0] COLUMN = column(position);
      assign flip[position] = (syndrome == COLUMN);
    end
  endgenerate

  assign data = code[55:0] ^ (flip & {56{parity_error}});

  // An odd error count with an even or all-ones syndrome is three or more flips
  assign uncorrectable = parity_error ? (~syndrome_zero & (syndrome_even | syndrome_full)) : ~syndrome_zero;

endmodule
