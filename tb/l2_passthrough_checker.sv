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
  longint gaps_opened = 0;
  longint gaps_closed = 0;
  logic [511:0] held_data;
  bit     held_valid = 0;
  bit     after_reset = 0;

  initial begin
    pt_in = '0;
    foreach (sent[i]) sent[i] = '0;
  end

  function automatic logic [527:0] random_bus_beat();
    logic [527:0] value;
    logic [31:0]  side;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    side = random32();
    value[527:512] = side[15:0];

    // Leave about one beat in four idle
    if (side[31:30] == 2'd0) begin
      value[527:512] = '0;
    end else if (value[527:512] == 0) begin
      value[512] = 1;
    end
    return value;
  endfunction

  // Check at the falling edge what the coming rising edge e takes
  // pt_out at edge e must equal pt_in at edge e-2. While pt_out is idle its
  // data bits must hold the last non-idle beat that pt_out carried. A bus
  // reset leaves them undefined until the next non-idle beat.
  always @(negedge bus_clk) begin
    longint edge_number;
    int index;
    logic [527:0] expected;
    logic [527:0] previous;
    edge_number = bus_edge + 1;
    index = bus_next_index(bus_rst_n);
    expected = sent[edge_number[1:0] - 2'd2];
    previous = sent[edge_number[1:0] - 2'd3];

    // Start after the first reset has reached the stages
    if (!bus_rst_n && index == 4) begin
      bus_started = 1;
      after_reset = 1;
    end

    if (bus_started) begin
      if ((!bus_rst_n && index >= 4) || (bus_rst_n && after_reset && index <= 4)) begin
        pass_idle_checks++;
        held_valid = 0;
        if (pt_out[527:512] != 0) begin
          model.error($sformatf("bus edge %0d: pt_out sideband %h in bus reset, %0d edges after the pin changed", edge_number,
                                pt_out[527:512], index));
        end
      end else if (expected[527:512] == 0) begin
        if (previous[527:512] != 0) begin
          gaps_opened++;
        end
        if (pt_out[527:512] !== 16'd0) begin
          model.error($sformatf("bus edge %0d: pt_out sideband %h, expected idle from edge %0d", edge_number,
                                pt_out[527:512], edge_number - 2));
        end
        if (held_valid && pt_out[511:0] !== held_data) begin
          model.error($sformatf("bus edge %0d: idle pt_out data %h, expected the held beat %h", edge_number,
                                pt_out[511:0], held_data));
        end
      end else begin
        pass_beats++;
        if (previous[527:512] == 0) begin
          gaps_closed++;
          if (gaps_closed == 1) begin
            $display("bus edge %0d: first beat after an idle gap checked, %0d gaps opened so far", edge_number,
                     gaps_opened);
          end
        end
        if (pt_out !== expected) begin
          model.error($sformatf("bus edge %0d: pt_out %h, expected %h from edge %0d", edge_number, pt_out, expected,
                                edge_number - 2));
        end
        held_data = pt_out[511:0];
        held_valid = 1;
        if (bus_rst_n && after_reset && index == 5) begin
          first_beats_checked++;
          $display("bus edge %0d: first beat after bus reset passed", edge_number);
        end
      end
    end

    // Drive the next beat
    // The first beat that passes after a bus reset is never idle, so that
    // the check of that beat covers its data bits.
    pt_in = random_bus_beat();
    if (bus_rst_n && index == 3) begin
      pt_in[512] = 1;
    end
    sent[edge_number[1:0]] = pt_in;
  end

  // Fail a run whose traffic had no idle gap
  final begin
    if (bus_started && (gaps_opened == 0 || gaps_closed == 0)) begin
      $error("pass-through traffic had no idle gap between non-idle beats");
    end
  end

endmodule
