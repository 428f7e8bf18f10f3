// Reset synchronizer

module l2_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Synchronize both edges
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
