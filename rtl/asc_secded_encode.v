// SEC-DED (64,56) encoder: data in bits 55:0, Hamming check bits in 62:56, overall parity in 63.
module asc_secded_encode (
  input  wire [55:0] data,
  output wire [63:0] code
);

  // Data bits 0 to 34 take the 7-bit columns of weight 3 in increasing order
  // and bits 35 to 55 those of weight 5, so a single error always gives an
  // odd-weight syndrome and a double error an even one.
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

  function [55:0] check_mask;
    input integer check;
    integer position;
    reg [6:0] entry;
    begin
      check_mask = 56'd0;
      for (position = 0; position < 56; position = position + 1) begin
        entry = column(position);
        check_mask[position] = entry[check];
      end
    end
  endfunction

  wire [6:0] checks;

  genvar check;
  generate
    for (check = 0; check < 7; check = check + 1) begin : g_check
      localparam [55:0] MASK = check_mask(check);
      assign checks[check] = ^(data & MASK);
    end
  endgenerate

  assign code[55:0] = data;
  assign code[62:56] = checks;
  assign code[63] = ^{checks, data};

endmodule
