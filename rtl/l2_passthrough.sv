// Packet bus pass-through

module l2_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [527:0] pt_in,
  output logic [527:0] pt_out
);

  localparam int BANKS = 16;
  localparam int BANK_BITS = 32;

  logic [511:0] stage2_data;
  logic [15:0]  stage1_side;
  logic [15:0]  stage2_side;
  logic         stage1_side_clk;
  logic         stage2_side_clk;
  logic         in_busy;
  logic         stage1_busy;
  logic         stage2_busy;

  // Find the non-idle beats
  // pt_in arrives late in the cycle, so its OR feeds the clock gates
  // directly and nothing else sits on that path.
  assign in_busy = |pt_in[527:512];
  assign stage1_busy = |stage1_side;
  assign stage2_busy = |stage2_side;

  // Split the data bits into banks of 32
  // A bank loads only a non-idle beat and holds while the bus is idle. The
  // banks are small so that each gate's clock runs only a little ahead of
  // its registers, which leaves the late in_busy enough time.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 stage1_clk;
    logic                 stage2_clk;
    logic [BANK_BITS-1:0] stage1;
    logic [BANK_BITS-1:0] stage2;

    l2_clock_gate u_stage1_gate (
      .clk       (clk),
      .enable    (in_busy),
      .scan_en   (scan_en),
      .gated_clk (stage1_clk)
    );

    l2_clock_gate u_stage2_gate (
      .clk       (clk),
      .enable    (stage1_busy),
      .scan_en   (scan_en),
      .gated_clk (stage2_clk)
    );

    // Move data bits without reset
    always_ff @(posedge stage1_clk) begin
      stage1 <= pt_in[bank*BANK_BITS +: BANK_BITS];
    end

    always_ff @(posedge stage2_clk) begin
      stage2 <= stage1;
    end

    assign stage2_data[bank*BANK_BITS +: BANK_BITS] = stage2;
  end

  // Gate the sideband
  // A stage loads while its input or its own value is non-idle, so the idle
  // beat that follows a packet still clears it.
  l2_clock_gate u_stage1_side_gate (
    .clk       (clk),
    .enable    (rst || in_busy || stage1_busy),
    .scan_en   (scan_en),
    .gated_clk (stage1_side_clk)
  );

  l2_clock_gate u_stage2_side_gate (
    .clk       (clk),
    .enable    (rst || stage1_busy || stage2_busy),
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
