// Tag row SEC-DED encoder

module l2_secded_enc (
  input  logic [55:0] data,
  output logic [63:0] code
);

  logic [5:0] check;
  logic       parity;

  // Give each data bit a check column that is not a power of two
  function automatic logic [5:0] column(input int index);
    int found;
    found = 0;
    for (int value = 3; value < 64; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (found == index) begin
          return 6'(value);
        end
        found++;
      end
    end
    return 6'd0;
  endfunction

  // Form the Hamming check bits
  always_comb begin
    check = '0;
    for (int i = 0; i < 56; i++) begin
      check = check ^ (column(i) & {6{data[i]}});
    end
  end

  // Add overall parity and leave bit 63 at zero
  assign parity = ^{check, data};
  assign code = {1'b0, parity, check, data};

endmodule
