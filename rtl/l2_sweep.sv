// Reset and unlock-all sweeps, scrub request

module l2_sweep (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       unlock_start,
  output logic       init_done,
  output logic       active,
  output logic       tag_write,
  output logic [6:0] tag_set,
  output logic [1:0] state_write,
  output logic [5:0] state_row,
  output logic       state_whole_row,

  input  logic       scrub_report,
  input  logic [6:0] scrub_report_set,
  input  logic       scrub_clear,
  output logic       scrub_request,
  output logic [6:0] scrub_set
);

  logic       resetting;
  logic       unlocking;
  logic [6:0] count;
  logic       last;
  logic       sweep_clk;
  logic       scrub_load;
  logic       scrub_clk;

  // Step through the rows
  // The reset sweep visits all 128 sets one a cycle, since every tag macro
  // row needs its own write, while the unlock-all sweep takes a row of both
  // state banks at once.
  assign last = resetting ? count == 7'd127 : count == 7'd63;

  l2_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (rst | resetting | unlocking | unlock_start),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      resetting <= 1'b1;
      unlocking <= 1'b0;
      init_done <= 1'b0;
      count <= '0;
    end else if (resetting || unlocking) begin
      count <= last ? 7'd0 : count + 7'd1;
      if (last) begin
        resetting <= 1'b0;
        unlocking <= 1'b0;
        init_done <= 1'b1;
      end
    end else begin
      unlocking <= 1'b1;
      count <= '0;
    end
  end

  assign active = resetting | unlocking;

  // Drive the array writes
  assign tag_write = resetting;
  assign tag_set = count;
  assign state_write = resetting ? {count[0], !count[0]} : {2{unlocking}};
  assign state_row = resetting ? count[6:1] : count[5:0];
  assign state_whole_row = resetting;

  // Hold one set waiting for a scrub
  assign scrub_load = scrub_report && (!scrub_request || scrub_clear);

  l2_clock_gate u_scrub_gate (
    .clk       (clk),
    .enable    (rst | scrub_load | scrub_clear),
    .scan_en   (scan_en),
    .gated_clk (scrub_clk)
  );

  always_ff @(posedge scrub_clk) begin
    if (rst) begin
      scrub_request <= 1'b0;
    end else begin
      scrub_request <= scrub_load || (scrub_request && !scrub_clear);
    end
    if (scrub_load) begin
      scrub_set <= scrub_report_set;
    end
  end

endmodule
