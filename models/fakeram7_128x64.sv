// Tag macro model

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import l2_tag_fault_pkg::*;

  logic [63:0] memory [0:127];
  int          number;
  string       path;
  bit          in_digits;
  logic        selected;
  logic        writes_row;
  logic [63:0] word;

  // Take the macro number from the last number in the instance path
  initial begin
    path = $sformatf("%m");
    number = -1;
    in_digits = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] >= "0" && path[i] <= "9") begin
        if (!in_digits) begin
          number = 0;
        end
        number = number * 10 + int'(path[i] - "0");
        in_digits = 1;
      end else begin
        in_digits = 0;
      end
    end
  end

  always @(posedge clk) begin
    selected = arm && (macro_number < 0 || macro_number == number);
    writes_row = ce_in && we_in && addr_in == row;

    // Read or write the addressed row
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end

    // Corrupt the armed row and disarm
    // The arm is cleared with a blocking write, so only one macro takes the
    // fault even when several write the row at the same edge.
    if (selected && (writes_row || at_once)) begin
      word = writes_row ? wd_in : memory[row];
      memory[row] <= word ^ flip;
      arm = 0;
      injected = injected + 1;
    end
  end

endmodule
