// Memory controller model

module l2_memory_controller (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         fill_valid,
  output logic [1:0]   fill_mshr,
  output logic         fill_beat,
  output logic [255:0] fill_data,
  input  logic         fill_credit,
  input  logic         evict_valid,
  input  logic         evict_cmd,
  input  logic [33:0]  evict_line,
  input  logic [1:0]   evict_mshr,
  input  logic         evict_beat,
  input  logic [255:0] evict_data,
  output logic         evict_credit
);

  import l2_ref_model_pkg::*;
  import l2_tb_pkg::*;

  localparam int FILL_CREDITS = 8;

  typedef struct {
    bit [1:0] mshr;
    line_t    line;
    bit       beat;
    beat_t    data;
    longint   due;
    bit       held;
  } fill_beat_t;

  typedef struct {
    line_t  line;
    bit     beat;
    longint at_edge;
  } link_record_t;

  fill_beat_t pending[$];
  bit     started = 0;
  int     credits_held = 0;
  int     credits_unreturned = 0;
  int     evict_granted = 0;
  bit     mshr_busy[4];
  bit     write_back_open = 0;
  line_t  write_back_line = '0;
  longint fill_beats_sent = 0;
  longint fill_starved_edges = 0;
  longint fill_requests_seen = 0;
  bit     hold_after_write_back_start = 0;

  // Held beats wait for release_beat, and the latest link events are kept
  bit           hold_fills = 0;
  longint       last_request_edge = 0;
  link_record_t beats_sent[$];
  longint       credit_edges[$];

  initial begin
    fill_valid = 0;
    fill_mshr = '0;
    fill_beat = 0;
    fill_data = '0;
    evict_credit = 0;
    foreach (mshr_busy[m]) mshr_busy[m] = 0;
  end

  function automatic int pending_beats();
    return pending.size();
  endfunction

  function automatic bit line_pending(line_t line);
    foreach (pending[i]) begin
      if (pending[i].line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void clear();
    pending.delete();
    started = 0;
    credits_held = 0;
    credits_unreturned = 0;
    evict_granted = 0;
    foreach (mshr_busy[m]) mshr_busy[m] = 0;
    write_back_open = 0;
  endfunction

  // Release a held fill beat to go out a number of edges from now
  function automatic bit release_beat(line_t line, bit beat, int delay);
    foreach (pending[i]) begin
      if (pending[i].held && pending[i].line == line && pending[i].beat == beat) begin
        pending[i].held = 0;
        pending[i].due = core_edge + longint'(delay);
        return 1;
      end
    end
    return 0;
  endfunction

  // Take a fill request and schedule both beats
  function automatic void take_fill_request(longint edge_number);
    fill_beat_t entry;
    if (evict_beat != 0 || evict_data != '0) begin
      model.error($sformatf("edge %0d: fill request for line %h with beat %0d and nonzero data", edge_number, evict_line,
                            evict_beat));
    end
    if (mshr_busy[evict_mshr]) begin
      model.error($sformatf("edge %0d: fill request for line %h on MSHR %0d, whose fill is still outstanding", edge_number,
                            evict_line, evict_mshr));
    end
    if (line_pending(evict_line)) begin
      model.error($sformatf("edge %0d: second fill request for line %h while its fill is outstanding", edge_number, evict_line));
    end
    model.fill_request(evict_line, edge_number);
    fill_requests_seen++;
    last_request_edge = edge_number;
    mshr_busy[evict_mshr] = 1;
    for (int beat = 0; beat < 2; beat++) begin
      entry.mshr = evict_mshr;
      entry.line = evict_line;
      entry.beat = beat[0];
      entry.data = model.memory_value({evict_line, beat[0]});
      entry.due = edge_number + longint'(random_range(fill_delay_min, fill_delay_max));
      entry.held = hold_fills;
      pending.push_back(entry);
    end
  endfunction

  // Take one write-back beat into memory
  function automatic void take_write_back(longint edge_number);
    if (evict_mshr != 0) begin
      model.error($sformatf("edge %0d: write-back of line %h with MSHR %0d", edge_number, evict_line, evict_mshr));
    end
    if (evict_beat == 0 && write_back_open) begin
      model.error($sformatf("edge %0d: write-back of line %h starts before beat 1 of line %h", edge_number, evict_line,
                            write_back_line));
    end
    if (evict_beat == 1 && (!write_back_open || write_back_line != evict_line)) begin
      model.error($sformatf("edge %0d: write-back beat 1 of line %h without its beat 0", edge_number, evict_line));
    end
    write_back_open = evict_beat == 0;
    if (evict_beat == 0 && hold_after_write_back_start) begin
      evict_credit_budget = 0;
    end
    write_back_line = evict_line;
    model.write_back(evict_line, evict_beat, evict_data, edge_number);
  endfunction

  // Drive at the falling edge for the coming rising edge, then observe it
  always @(negedge core_clk) begin
    longint edge_number;
    int choice;
    int ready[$];
    bit was_started;
    edge_number = core_edge + 1;
    was_started = started;

    if (!core_rst_n) begin
      clear();
      fill_valid = 0;
      evict_credit = 0;
    end else begin

      // Send one fill beat that is due
      fill_valid = 0;
      ready.delete();
      foreach (pending[i]) begin
        if (pending[i].due <= edge_number && !pending[i].held) begin
          ready.push_back(i);
        end
      end
      if (ready.size() > 0 && credits_held == 0) begin
        fill_starved_edges++;
      end
      if (ready.size() > 0 && credits_held > 0 && fill_budget != 0) begin
        choice = ready[random_range(0, ready.size() - 1)];
        fill_valid = 1;
        fill_mshr = pending[choice].mshr;
        fill_beat = pending[choice].beat;
        fill_data = pending[choice].data;
        beats_sent.push_back('{pending[choice].line, fill_beat, edge_number});
        pending.delete(choice);
        credits_held--;
        credits_unreturned++;
        fill_beats_sent++;
        if (beats_sent.size() > 16) begin
          void'(beats_sent.pop_front());
        end
        if (fill_budget > 0) begin
          fill_budget--;
        end
        mshr_busy[fill_mshr] = 0;
        foreach (pending[i]) begin
          if (pending[i].mshr == fill_mshr) begin
            mshr_busy[fill_mshr] = 1;
          end
        end
      end

      // Count returned fill credits
      if (fill_credit && !core_held(core_rst_n)) begin
        if (credits_unreturned > 0) begin
          credits_unreturned--;
        end
        credits_held++;
        started = 1;
        credit_edges.push_back(edge_number);
        if (credit_edges.size() > 16) begin
          void'(credit_edges.pop_front());
        end
        if (credits_held + credits_unreturned > FILL_CREDITS) begin
          model.error($sformatf("edge %0d: fill credit beyond the %0d that the link has", edge_number, FILL_CREDITS));
        end
      end

      // Take an evict beat
      if (evict_valid && !core_held(core_rst_n) && trace) begin
        $display("edge %0d: evict %s line %h MSHR %0d beat %0d", edge_number, evict_cmd ? "write-back" : "fill request", evict_line,
                 evict_mshr, evict_beat);
      end
      if (fill_valid && trace) begin
        $display("edge %0d: fill MSHR %0d beat %0d", edge_number, fill_mshr, fill_beat);
      end
      if (evict_valid && !core_held(core_rst_n)) begin
        if (evict_granted == 0) begin
          model.error($sformatf("edge %0d: evict beat without an evict credit", edge_number));
        end else begin
          evict_granted--;
        end
        if (evict_cmd == 0) begin
          take_fill_request(edge_number);
        end else begin
          take_write_back(edge_number);
        end
      end

      // Grant an evict credit
      evict_credit = 0;
      if (was_started && evict_granted < evict_credit_limit && evict_credit_budget != 0 && random_percent(evict_credit_percent)) begin
        evict_credit = 1;
        evict_granted++;
        if (evict_credit_budget > 0) begin
          evict_credit_budget--;
        end
      end
    end
  end

endmodule
