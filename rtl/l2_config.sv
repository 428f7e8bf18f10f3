// Lock limit and overflow enable

module l2_config (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       write,
  input  logic [4:0] packet,
  output logic [2:0] limit,
  output logic       overflow_enable
);

  logic change;
  logic config_clk;

  // Gate the config bank
  assign change = rst | write;

  l2_clock_gate u_gate (
    .clk       (clk),
    .enable    (change),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Apply a committed packet
  // A zero limit field leaves the limit as it is.
  always_ff @(posedge config_clk) begin
    if (rst) begin
      limit <= l2_pkg::LIMIT_RESET;
      overflow_enable <= 1'b0;
    end else begin
      if (packet[2:0] != 3'd0) begin
        limit <= packet[2:0];
      end
      if (packet[3]) begin
        overflow_enable <= packet[4];
      end
    end
  end

endmodule
