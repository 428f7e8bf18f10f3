// Pass-through driver and checker

module l2_passthrough_checker (
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  output logic [527:0] pt_in,
  input  logic [527:0] pt_out
);

  import l2_ref_model_pkg::*;
  import l2_tb_pkg::*;

  logic [527:0] sent [0:3];
  longint first_beats_checked = 0;
  bit     after_reset = 0;

  initial begin
    pt_in = '0;
    foreach (sent[i]) sent[i] = '0;
  end

  function automatic logic [527:0] random_bus_beat();
    logic [527:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    value[527:512] = 16'(random32());
    if (value[527:512] == 0) begin
      value[512] = 1;
    end
    return value;
  endfunction

  // Check at the falling edge what the coming rising edge e takes
  // pt_out at edge e must equal pt_in at edge e-2, apart from the reset
  // window, in which only the idle sideband is checked.
  always @(negedge bus_clk) begin
    longint edge_number;
    int index;
    logic [527:0] expected;
    edge_number = bus_edge + 1;
    index = bus_next_index(bus_rst_n);
    expected = sent[edge_number[1:0] - 2'd2];

    // Start after the first reset has reached the stages
    if (!bus_rst_n && index == 4) begin
      bus_started = 1;
      after_reset = 1;
    end

    if (bus_started) begin
      if ((!bus_rst_n && index >= 4) || (bus_rst_n && after_reset && index <= 4)) begin
        pass_idle_checks++;
        if (pt_out[527:512] != 0) begin
          model.error($sformatf("bus edge %0d: pt_out sideband %h in bus reset, %0d edges after the pin changed", edge_number,
                                pt_out[527:512], index));
        end
      end else begin
        pass_beats++;
        if (pt_out !== expected) begin
          model.error($sformatf("bus edge %0d: pt_out %h, expected %h from edge %0d", edge_number, pt_out, expected,
                                edge_number - 2));
        end
        if (bus_rst_n && after_reset && index == 5) begin
          first_beats_checked++;
          $display("bus edge %0d: first beat after bus reset passed", edge_number);
        end
      end
    end

    // Drive the next beat
    pt_in = random_bus_beat();
    sent[edge_number[1:0]] = pt_in;
  end

endmodule
