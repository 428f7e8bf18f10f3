// Response monitor and core reset checks

module l2_response_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         req_ready,
  input logic         rsp_valid,
  input logic [7:0]   rsp_id,
  input logic [2:0]   rsp_status,
  input logic [255:0] rsp_data,
  input logic         evict_valid,
  input logic         fill_credit
);

  import l2_ref_model_pkg::*;
  import l2_tb_pkg::*;

  localparam int READY_INDEX = 132;
  localparam int CREDIT_PULSES = 8;

  bit     after_reset = 0;
  bit     awaiting_ready = 0;
  bit     awaiting_credit = 0;

  // Sample at the falling edge what the coming rising edge takes
  always @(negedge core_clk) begin
    longint edge_number;
    int index;
    edge_number = core_edge + 1;
    index = core_next_index(core_rst_n);

    // Clear the model once the synchronized reset holds the slice
    if (!core_rst_n && index == 3) begin
      model.reset();
      core_started = 1;
      after_reset = 1;
      $display("edge %0d: core reset holds the slice, requests in flight are lost", edge_number);
    end

    if (core_started) begin

      // Check the outputs that the synchronized reset forces low
      if (core_held(core_rst_n) && (req_ready || rsp_valid || evict_valid || fill_credit)) begin
        model.error($sformatf("edge %0d: in core reset, req_ready %0b rsp_valid %0b evict_valid %0b fill_credit %0b", edge_number,
                              req_ready, rsp_valid, evict_valid, fill_credit));
      end

      // Check the release sequence
      if (core_rst_n && after_reset && index >= 3 && index <= READY_INDEX + CREDIT_PULSES) begin
        if (index < READY_INDEX && (req_ready || fill_credit)) begin
          model.error($sformatf("edge %0d: %0d edges after core reset release, req_ready %0b fill_credit %0b during the sweep",
                                edge_number, index, req_ready, fill_credit));
        end
        if (index == READY_INDEX && !req_ready) begin
          model.error($sformatf("edge %0d: req_ready is low %0d edges after core reset release", edge_number, index));
        end
        if (index >= READY_INDEX && index < READY_INDEX + CREDIT_PULSES && !fill_credit) begin
          model.error($sformatf("edge %0d: no fill_credit pulse %0d edges after core reset release", edge_number, index));
        end
      end

      // Report when the slice takes requests again
      if (core_held(core_rst_n)) begin
        awaiting_ready = 1;
        awaiting_credit = 1;
      end
      if (!core_held(core_rst_n) && awaiting_ready && req_ready) begin
        awaiting_ready = 0;
        $display("edge %0d: req_ready high %0d edges after core reset release", edge_number, index);
      end
      if (!core_held(core_rst_n) && awaiting_credit && fill_credit) begin
        awaiting_credit = 0;
        $display("edge %0d: first fill_credit %0d edges after core reset release", edge_number, index);
      end

      // Check the response
      if (rsp_valid && !core_held(core_rst_n)) begin
        if (trace) begin
          $display("edge %0d: answer ID %0d %s", edge_number, rsp_id, status_name(rsp_status));
        end
        model.respond(rsp_id, rsp_status, rsp_data, edge_number);
      end
      model.age_link_events(edge_number);
    end
  end

endmodule
