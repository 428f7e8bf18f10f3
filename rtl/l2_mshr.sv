// Miss status holding registers

module l2_mshr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        alloc_valid,
  input  logic [1:0]  alloc_kind,
  input  logic [33:0] alloc_line,
  input  logic [2:0]  alloc_way,
  input  logic [4:0]  alloc_entry,
  input  logic        alloc_evict,
  input  logic        alloc_dirty,
  input  logic        alloc_waiter,
  input  logic        alloc_beat,
  input  logic        alloc_read,
  input  logic [7:0]  alloc_id,
  output logic        free_found,
  output logic [1:0]  free_index,
  output logic        wbslot_found,
  output logic        wbslot_index,

  input  logic        join_valid,
  input  logic [1:0]  join_index,
  input  logic        join_beat,
  input  logic        join_read,
  input  logic [7:0]  join_id,

  input  logic        outcome_valid,
  input  logic [1:0]  outcome_index,
  input  logic [2:0]  outcome_kind,
  input  logic        outcome_beat,
  input  logic        outcome_last,
  input  logic        outcome_commit,

  input  logic        lb_arrive_valid,
  input  logic [1:0]  lb_arrive_mshr,
  input  logic        lb_arrive_beat,
  input  logic        wb_release_valid,
  input  logic        wb_release_slot,

  output logic        fill_request,
  output logic [1:0]  fill_index,
  output logic        fill_beat,
  output logic        fill_last,
  output logic        evict_request,
  output logic [1:0]  evict_index,
  output logic        evict_beat,
  output logic        move_request,
  output logic [1:0]  move_index,
  output logic        move_beat,
  input  logic        grant_valid,
  input  logic [1:0]  grant_index,

  input  logic [6:0]  repair_set,
  input  logic [1:0]  repair_pair,
  output logic [55:0] repair_row,

  output logic [3:0]  busy,
  output logic [33:0] line [4],
  output logic [1:0]  kind [4],
  output logic [2:0]  way [4],
  output logic [4:0]  entry [4],
  output logic        wbslot [4],
  output logic        dirty [4],
  output logic [1:0]  waiter_used [4],
  output logic [1:0]  waiter_read [4],
  output logic [7:0]  waiter_id [4][2],
  output logic [1:0]  fill_done [4]
);

  logic [1:0] evict_done [4];
  logic [1:0] move_done [4];
  logic [1:0] arrived [4];
  logic [3:0] wants_fill;
  logic [3:0] wants_evict;
  logic [3:0] wants_move;
  logic [1:0] wb_busy;
  logic       wb_clk;

  // Pick the lowest free MSHR and write-back slot
  always_comb begin
    free_index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = 2'(i);
      end
    end
  end

  assign free_found = ~&busy;
  assign wbslot_found = ~&wb_busy;
  assign wbslot_index = wb_busy[0];

  // Track write-back slots
  l2_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (rst | (alloc_valid & alloc_evict) | wb_release_valid),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (rst) begin
      wb_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (alloc_valid && alloc_evict && wbslot_index == 1'(s)) begin
          wb_busy[s] <= 1'b1;
        end else if (wb_release_valid && wb_release_slot == 1'(s)) begin
          wb_busy[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_mshr
    logic allocate;
    logic joins;
    logic outcome;
    logic arrives;
    logic granted;
    logic static_clk;
    logic flags_clk;
    logic [1:0] waiter_load;

    assign allocate = alloc_valid && free_index == 2'(i);
    assign joins = join_valid && join_index == 2'(i);
    assign outcome = outcome_valid && outcome_index == 2'(i);
    assign arrives = lb_arrive_valid && lb_arrive_mshr == 2'(i);
    assign granted = grant_valid && grant_index == 2'(i);

    // Load the fixed fields at allocation
    logic [33:0] line_q;
    logic [1:0]  kind_q;
    logic [2:0]  way_q;
    logic [4:0]  entry_q;
    logic        evict_q;
    logic        wbslot_q;

    l2_clock_gate u_static_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (static_clk)
    );

    always_ff @(posedge static_clk) begin
      line_q <= alloc_line;
      kind_q <= alloc_kind;
      way_q <= alloc_way;
      entry_q <= alloc_entry;
      evict_q <= alloc_evict;
      wbslot_q <= wbslot_index;
    end

    assign line[i] = line_q;
    assign kind[i] = kind_q;
    assign way[i] = way_q;
    assign entry[i] = entry_q;
    assign wbslot[i] = wbslot_q;

    // Sequence evict reads, move reads and fills
    logic       busy_q;
    logic       inflight_q;
    logic       dirty_q;
    logic [1:0] evict_done_q;
    logic [1:0] move_done_q;
    logic [1:0] arrived_q;
    logic [1:0] fill_done_q;
    logic [1:0] waiter_used_q;
    logic [1:0] waiter_read_q;

    l2_clock_gate u_flags_gate (
      .clk       (clk),
      .enable    (rst | allocate | joins | outcome | arrives | granted),
      .scan_en   (scan_en),
      .gated_clk (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (rst) begin
        busy_q <= 1'b0;
        inflight_q <= 1'b0;
      end else if (allocate) begin
        busy_q <= 1'b1;
        inflight_q <= 1'b0;
        dirty_q <= alloc_dirty;
        evict_done_q <= '0;
        move_done_q <= '0;
        arrived_q <= '0;
        fill_done_q <= '0;
        waiter_used_q <= {alloc_waiter && alloc_beat, alloc_waiter && !alloc_beat};
        waiter_read_q <= {alloc_read && alloc_beat, alloc_read && !alloc_beat};
      end else begin
        if (granted) begin
          inflight_q <= 1'b1;
        end
        if (outcome) begin
          inflight_q <= 1'b0;
        end
        if (outcome && outcome_commit) begin
          if (outcome_kind == l2_pkg::KIND_EVICT_READ) begin
            evict_done_q[outcome_beat] <= 1'b1;
          end
          if (outcome_kind == l2_pkg::KIND_MOVE_READ) begin
            move_done_q[outcome_beat] <= 1'b1;
          end
          if (outcome_kind == l2_pkg::KIND_FILL) begin
            fill_done_q[outcome_beat] <= 1'b1;
            if (outcome_last) begin
              busy_q <= 1'b0;
            end
          end
        end
        if (arrives) begin
          arrived_q[lb_arrive_beat] <= 1'b1;
        end
        if (joins) begin
          waiter_used_q[join_beat] <= 1'b1;
          waiter_read_q[join_beat] <= join_read;
          if (!join_read) begin
            dirty_q <= 1'b1;
          end
        end
      end
    end

    assign busy[i] = busy_q;
    assign dirty[i] = dirty_q;
    assign evict_done[i] = evict_done_q;
    assign move_done[i] = move_done_q;
    assign arrived[i] = arrived_q;
    assign fill_done[i] = fill_done_q;
    assign waiter_used[i] = waiter_used_q;
    assign waiter_read[i] = waiter_read_q;

    // Hold the IDs of waiting reads
    assign waiter_load[0] = (allocate && alloc_read && !alloc_beat) || (joins && !join_beat);
    assign waiter_load[1] = (allocate && alloc_read && alloc_beat) || (joins && join_beat);

    for (genvar b = 0; b < 2; b++) begin : g_waiter
      logic       id_clk;
      logic [7:0] id_q;

      l2_clock_gate u_id_gate (
        .clk       (clk),
        .enable    (waiter_load[b]),
        .scan_en   (scan_en),
        .gated_clk (id_clk)
      );

      always_ff @(posedge id_clk) begin
        id_q <= allocate ? alloc_id : join_id;
      end

      assign waiter_id[i][b] = id_q;
    end

    // Ask for the next operation
    // A beat is filled as soon as it is in, so its credit returns even when
    // the controller holds back the other beat. Fills still wait for the
    // victim's evict reads, so the write-back holds the old line.
    assign wants_evict[i] = busy_q && !inflight_q && evict_q && evict_done_q != 2'b11;
    assign wants_move[i] = busy_q && !inflight_q && kind_q == l2_pkg::MSHR_MOVE && move_done_q != 2'b11;
    assign wants_fill[i] = busy_q && !inflight_q && |(arrived_q & ~fill_done_q) && (!evict_q || evict_done_q == 2'b11);
  end

  // Offer the lowest MSHR of each kind
  always_comb begin
    fill_index = '0;
    evict_index = '0;
    move_index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (wants_fill[i]) begin
        fill_index = 2'(i);
      end
      if (wants_evict[i]) begin
        evict_index = 2'(i);
      end
      if (wants_move[i]) begin
        move_index = 2'(i);
      end
    end
  end

  assign fill_request = |wants_fill;
  assign fill_beat = !(arrived[fill_index][0] && !fill_done[fill_index][0]);
  assign fill_last = fill_done[fill_index][!fill_beat];
  assign evict_request = |wants_evict;
  assign evict_beat = evict_done[evict_index][0];
  assign move_request = |wants_move;
  assign move_beat = move_done[move_index][0];

  // Give the tags of the ways that the MSHRs fill or move in one row
  always_comb begin
    repair_row = '0;
    for (int i = 0; i < 4; i++) begin
      if (busy[i] && kind[i] != l2_pkg::MSHR_OVERFLOW && line[i][6:0] == repair_set && way[i][2:1] == repair_pair) begin
        // Keep to fixed selects, because Verilator misreads an indexed
        // part-select write in the Yosys netlist.
        if (way[i][0]) begin
          repair_row[55:28] = {1'b1, line[i][33:7]};
        end else begin
          repair_row[27:0] = {1'b1, line[i][33:7]};
        end
      end
    end
  end

  // Check that every waiter is answered before its MSHR frees
  // A waiter is answered by the fill operation of its beat. A request joins
  // only before the first fill operation, and the last fill operation frees
  // the MSHR only after the other one has committed.
  always @(posedge clk) begin
    if (!rst && alloc_valid) begin
      assert (!busy[free_index])
        else $error("MSHR %0d allocated while busy", free_index);
    end
    if (!rst && join_valid) begin
      assert (busy[join_index] && fill_done[join_index] == 2'b00 && !waiter_used[join_index][join_beat] && kind[join_index] != l2_pkg::MSHR_MOVE)
        else $error("request joins beat %0d of MSHR %0d, which it can't join", join_beat, join_index);
    end
    if (!rst && outcome_valid && outcome_commit && outcome_kind == l2_pkg::KIND_FILL) begin
      assert (!fill_done[outcome_index][outcome_beat])
        else $error("second fill operation for beat %0d of MSHR %0d", outcome_beat, outcome_index);
      assert (!outcome_last || fill_done[outcome_index][!outcome_beat])
        else $error("MSHR %0d frees before the fill operation of beat %0d", outcome_index, !outcome_beat);
    end
  end

endmodule
