// Replacement order bench
//
// Checks the victim choice and the pseudo-LRU tree of the Slice interface
// (section Replacement) at the ports of l2_slice. The requests go one at a
// time, and each starts only after the fill of the one before has been
// written, so no way is pending and the tree of each set follows from the
// requests alone. Every line enters the slice through a WRITE miss and is
// therefore dirty, so a victim that holds a line leaves on the evict link as
// a write-back, whose line names the way that the walk chose. The bench's
// driver, response monitor, memory controller and reference model check the
// answers, the data and the links as in the slice testbench.

module l2_replacement_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import l2_ref_model_pkg::*;
  import l2_tb_pkg::*;

  // Ports of the slice, joined by name
  logic core_clk = 0, bus_clk = 0, core_rst_n = 0, bus_rst_n = 0;
  logic req_valid, req_ready, rsp_valid, fill_valid, fill_beat, fill_credit;
  logic evict_valid, evict_cmd, evict_beat, evict_credit;
  logic [2:0] req_op, rsp_status;
  logic [7:0] req_id, rsp_id;
  logic [1:0] fill_mshr, evict_mshr;
  logic [39:0] req_addr;
  logic [33:0] evict_line;
  logic [255:0] req_data, rsp_data, fill_data, evict_data;
  logic [527:0] pt_in = '0, pt_out;
  logic scan_en = 0;
  logic [7:0] scan_in = '0, scan_out;

  l2_slice dut (.*);
  l2_fabric_driver driver (.*);
  l2_response_monitor monitor (.*);
  l2_memory_controller memory (.*);

  // Sets under test, tags per set, locks per set and the waits of a step
  localparam int SETS = 6;
  localparam int TAGS = 14;
  localparam int LOCKS_PER_SET = 3;
  localparam int SETTLE_CYCLES = 24;
  localparam int LINK_WAIT_CYCLES = 400;
  localparam int SET_NUMBERS[SETS] = '{3, 17, 64, 65, 100, 127};

  // What the tree predicts for each set under test
  bit [6:0] tree[SETS];
  line_t    held[SETS][8];
  bit       present[SETS][8];
  bit       pinned[SETS][8];

  // Transfers seen on the evict link during one step, as {cmd, beat, line}
  bit [35:0] seen[$];
  bit [35:0] expected[$];

  // Victims by the walk, walks turned by locked ways, invalid ways taken,
  // and hits and locks that moved the tree
  typedef struct {
    int walks;
    int turned;
    int invalid;
    int hits;
    int locks;
  } tally_t;
  tally_t tally = '{default: 0};
  int steps = 200;
  int seed = 1;

  // Clocks: core_clk at 1.112 ns and bus_clk at 1 ns; the bench times nothing
  always #0.556 core_clk = !core_clk;
  always #0.5 bus_clk = !bus_clk;

  // The package's edge count and reset phase, which the driver, monitor and
  // memory controller read
  always @(posedge core_clk) begin
    core_index = (core_rst_n == core_pin_sampled) ? core_index + 1 : 1;
    core_pin_sampled = core_rst_n;
    core_edge += 1;
  end

  // Record each evict beat at the falling edge before the edge that takes it
  always @(negedge core_clk) begin
    if (core_started && evict_valid && !core_held(core_rst_n)) begin
      seen.push_back({evict_cmd, evict_beat, evict_line});
    end
  end

  function automatic string transfer_name(bit [35:0] transfer);
    return $sformatf("%s line %h%s", transfer[35] ? "write-back" : "fill request", transfer[33:0],
                     transfer[35] ? $sformatf(" beat %0d", transfer[34]) : "");
  endfunction

  // The tree bits on the path to way w point away from it
  function automatic void touch(int s, int w);
    int node;
    bit half;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
      half = w[level];
      tree[s][node] = !half;
      node = 2 * node + 1 + int'(half);
    end
  endfunction

  function automatic bit unlocked_in(int s, int first, int count);
    for (int w = first; w < first + count; w++) begin
      if (!pinned[s][w]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The lowest invalid way (a locked way is valid), or else the walk of the tree, which
  // takes the half that a bit selects unless that half has no unlocked way
  function automatic int victim_of(int s, output bit by_walk, output bit turned);
    int low;
    int size;
    int node;
    bit upper;
    by_walk = 0;
    turned = 0;
    for (int w = 0; w < 8; w++) begin
      if (!present[s][w]) begin
        return w;
      end
    end
    by_walk = 1;
    low = 0;
    size = 8;
    node = 0;
    while (size > 1) begin
      size /= 2;
      upper = tree[s][node];
      if (!unlocked_in(s, upper ? low + size : low, size)) begin
        upper = !upper;
        turned = 1;
      end
      low += upper ? size : 0;
      node = 2 * node + 1 + int'(upper);
    end
    return low;
  endfunction

  function automatic int way_of(int s, line_t line);
    for (int w = 0; w < 8; w++) begin
      if (present[s][w] && held[s][w] == line) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Send one request, wait for its answer and for the evict transfers that
  // it must cause, then let its fill be written and compare the transfers
  task automatic step(bit [2:0] op, line_t line, int beat, string what);
    int waited;
    seen.delete();
    driver.send(op, make_address(line, beat), op == OP_WRITE ? random_beat() : '0);
    waited = 0;
    while (!(driver.idle() && model.outstanding.size() == 0 && seen.size() >= expected.size())
           && waited < LINK_WAIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    while (memory.pending_beats() != 0 && waited < LINK_WAIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (waited >= LINK_WAIT_CYCLES) begin
      model.error($sformatf("edge %0d: %s not finished after %0d cycles (%0d outstanding, %0d evict transfers of %0d)",
                            core_edge, what, waited, model.outstanding.size(), seen.size(), expected.size()));
    end
    if (seen != expected) begin
      model.error($sformatf("edge %0d: %s: the evict link did not carry the transfers due (%0d seen, %0d due)", core_edge,
                            what, seen.size(), expected.size()));
      foreach (expected[i]) $display("  due:  %s", transfer_name(expected[i]));
      foreach (seen[i]) $display("  seen: %s", transfer_name(seen[i]));
    end
    expected.delete();
  endtask

  // A WRITE to a line that no way holds
  task automatic write_miss(int s, line_t line);
    int w;
    bit by_walk;
    bit turned;
    w = victim_of(s, by_walk, turned);
    if (present[s][w]) begin
      expected.push_back({1'b1, 1'b0, held[s][w]});
      expected.push_back({1'b1, 1'b1, held[s][w]});
    end
    expected.push_back({1'b0, 1'b0, line});
    step(OP_WRITE, line, random_range(0, 1),
         $sformatf("WRITE miss of line %h in set %0d, tree %b, victim way %0d", line, SET_NUMBERS[s], tree[s], w));
    if (by_walk) begin
      tally.walks++;
      tally.turned += int'(turned);
    end else begin
      tally.invalid++;
    end
    held[s][w] = line;
    present[s][w] = 1;
    touch(s, w);
  endtask

  // A READ or WRITE to a line that way w holds
  task automatic hit(bit [2:0] op, int s, int w);
    step(op, held[s][w], random_range(0, 1), $sformatf("%s hit in set %0d way %0d", op_name(op), SET_NUMBERS[s], w));
    tally.hits++;
    touch(s, w);
  endtask

  // A LOCK of a line in way w sets its lock bit and moves the tree only
  // when the way was not locked
  task automatic lock(int s, int w);
    step(OP_LOCK, held[s][w], 0, $sformatf("LOCK in set %0d way %0d", SET_NUMBERS[s], w));
    if (!pinned[s][w]) begin
      pinned[s][w] = 1;
      tally.locks++;
      touch(s, w);
    end
  endtask

  task automatic unlock(int s, int w);
    step(OP_UNLOCK, held[s][w], 0, $sformatf("UNLOCK in set %0d way %0d", SET_NUMBERS[s], w));
    pinned[s][w] = 0;
  endtask

  function automatic int locked_ways(int s);
    int count;
    count = 0;
    for (int w = 0; w < 8; w++) count += int'(pinned[s][w]);
    return count;
  endfunction

  // One random request in one set
  task automatic random_step();
    int s;
    int w;
    int choice;
    int tag;
    line_t line;
    s = random_range(0, SETS - 1);
    w = random_range(0, 7);
    choice = random_range(0, 99);
    if (choice < 35) begin
      // A tag that no way of the set holds
      do begin
        tag = random_range(1, TAGS);
        line = make_line(tag, SET_NUMBERS[s]);
      end while (way_of(s, line) >= 0);
      write_miss(s, line);
    end else if (choice < 60) begin
      hit(OP_READ, s, w);
    end else if (choice < 80) begin
      hit(OP_WRITE, s, w);
    end else if (choice < 92) begin
      if (pinned[s][w] || locked_ways(s) < LOCKS_PER_SET) begin
        lock(s, w);
      end
    end else begin
      unlock(s, w);
    end
  endtask

  task automatic finish_run();
    $display("replacement: %0d steps, %0d victims by the walk (%0d turned by locked ways), %0d invalid ways taken, %0d hits and %0d locks that moved the tree",
             steps, tally.walks, tally.turned, tally.invalid, tally.hits, tally.locks);
    $display("replacement: %0d accepted, %0d answered, %0d write-back beats, %0d fill requests", model.accepted,
             model.responses, model.write_backs, model.fill_requests);
    if (tally.walks < steps / 5 || tally.turned == 0 || tally.locks == 0) begin
      model.error("too few walks, walks turned by locked ways or locks to judge the tree");
    end
    if (model.errors == 0) begin
      $display("replacement: PASS");
    end else begin
      $display("replacement: FAIL, %0d errors", model.errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    repeat (1000 + 800 * (steps + 8 * SETS)) @(posedge core_clk);
    model.error($sformatf("edge %0d: watchdog", core_edge));
    finish_run();
  end

  initial begin
    int waited;
    model = new(16);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    trace = $test$plusargs("trace");
    seed_random(seed);
    $display("replacement: seed %0d, %0d steps over sets %p", seed, steps, SET_NUMBERS);
    foreach (tree[s]) begin
      tree[s] = '0;
      for (int w = 0; w < 8; w++) begin
        present[s][w] = 0;
        pinned[s][w] = 0;
      end
    end

    // Reset both domains, then wait for req_ready after the sweep
    repeat (10) @(posedge core_clk);
    #0.1 core_rst_n = 1;
    bus_rst_n = 1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(req_ready && core_index > 2) && waited < 400);
    if (!req_ready) begin
      model.error("req_ready did not rise after reset");
      finish_run();
    end

    // Fill every way of each set in turn, then go on at random
    foreach (SET_NUMBERS[s]) begin
      for (int tag = 1; tag <= 8; tag++) begin
        write_miss(s, make_line(tag, SET_NUMBERS[s]));
      end
    end
    for (int i = 0; i < steps; i++) begin
      random_step();
    end
    finish_run();
  end

endmodule
