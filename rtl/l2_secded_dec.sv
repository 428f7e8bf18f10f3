// Tag row SEC-DED decoder

module l2_secded_dec (
  input  logic [63:0] code,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic        parity_error;
  logic [55:0] flip;
  logic        column_match;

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

  // Recompute the check bits against the stored ones
  always_comb begin
    syndrome = code[61:56];
    for (int i = 0; i < 56; i++) begin
      syndrome = syndrome ^ (column(i) & {6{code[i]}});
    end
  end

  // Bit 63 is not covered by the code
  assign parity_error = ^code[62:0];

  // Locate a single data error
  for (genvar i = 0; i < 56; i++) begin : g_flip
    assign flip[i] = parity_error && syndrome == column(i);
  end

  assign column_match = |flip;
  assign data = code[55:0] ^ flip;

  // Classify the error
  // An odd error whose syndrome names no bit (the unused column) is taken as uncorrectable.
  assign corrected = parity_error && (syndrome == 6'd0 || (syndrome & (syndrome - 6'd1)) == 6'd0 || column_match);
  assign uncorrectable = (!parity_error && syndrome != 6'd0) || (parity_error && !corrected);

endmodule
