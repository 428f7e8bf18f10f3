// Packet bus pass-through

module l2_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [527:0] pt_in,
  output logic [527:0] pt_out
);

  localparam int LANES = 4;
  localparam int LANE_BITS = 128;

  logic [511:0] stage2_data;
  logic [15:0]  stage1_side;
  logic [15:0]  stage2_side;
  logic         stage1_side_clk;
  logic         stage2_side_clk;

  // Split the data bits into lanes of 128
  // Every edge carries a beat, so the gates stay open. They serve scan and
  // split the clock load along the west and east strips.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 stage1_clk;
    logic                 stage2_clk;
    logic [LANE_BITS-1:0] stage1;
    logic [LANE_BITS-1:0] stage2;

    l2_clock_gate u_stage1_gate (
      .clk       (clk),
      .enable    (1'b1),
      .scan_en   (scan_en),
      .gated_clk (stage1_clk)
    );

    l2_clock_gate u_stage2_gate (
      .clk       (clk),
      .enable    (1'b1),
      .scan_en   (scan_en),
      .gated_clk (stage2_clk)
    );

    // Move data bits without reset
    always_ff @(posedge stage1_clk) begin
      stage1 <= pt_in[lane*LANE_BITS +: LANE_BITS];
    end

    always_ff @(posedge stage2_clk) begin
      stage2 <= stage1;
    end

    assign stage2_data[lane*LANE_BITS +: LANE_BITS] = stage2;
  end

  // Gate the sideband
  l2_clock_gate u_stage1_side_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (stage1_side_clk)
  );

  l2_clock_gate u_stage2_side_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (stage2_side_clk)
  );

  // Hold the sideband idle in reset
  always_ff @(posedge stage1_side_clk) begin
    if (rst) begin
      stage1_side <= '0;
    end else begin
      stage1_side <= pt_in[527:512];
    end
  end

  always_ff @(posedge stage2_side_clk) begin
    if (rst) begin
      stage2_side <= '0;
    end else begin
      stage2_side <= stage1_side;
    end
  end

  assign pt_out = {stage2_side, stage2_data};

endmodule
