// Request window

module l2_req_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        accept,
  input  logic [2:0]  accept_opcode,
  input  logic [33:0] accept_line,
  input  logic        accept_beat,
  input  logic [7:0]  accept_id,
  output logic [2:0]  accept_slot,
  output logic        room,

  input  logic        outcome_valid,
  input  logic [2:0]  outcome_slot,
  input  logic        outcome_commit,

  input  logic        wake,
  input  logic        replay_take,
  output logic        replay_valid,
  output logic [2:0]  replay_slot,
  output logic [2:0]  replay_opcode,
  output logic [33:0] replay_line,
  output logic        replay_beat,
  output logic [7:0]  replay_id,

  input  logic [2:0]  lookup_slot,
  input  logic [33:0] lookup_line,
  input  logic        lookup_line_op,
  output logic [7:0]  lookup_older,

  output logic [7:0]  open_entries,
  output logic [7:0]  open_configs,
  output logic [7:0]  older [8]
);

  logic [2:0]  entry_opcode [8];
  logic [33:0] entry_line [8];
  logic        entry_beat [8];
  logic [7:0]  entry_id [8];

  logic [7:0]  busy;
  logic [7:0]  done;
  logic [7:0]  waiting;
  logic [7:0]  armed;
  logic [7:0]  ready;
  logic [7:0]  replayed;
  logic        replay_commit;
  logic        wake_all;
  logic        wake_q;
  logic [5:0]  wake_timer;
  logic [7:0]  allocate;
  logic [7:0]  commit;
  logic [7:0]  fail;
  logic [7:0]  take;
  logic [7:0]  oldest;
  logic [7:0]  busy_next;
  logic        flags_change;
  logic        flags_clk;
  logic        age_clk;

  // Allocate the lowest free entry
  always_comb begin
    accept_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!busy[i]) begin
        accept_slot = 3'(i);
      end
    end
  end

  // Decode the events of this cycle
  for (genvar i = 0; i < 8; i++) begin : g_event
    assign allocate[i] = accept && accept_slot == 3'(i);
    assign commit[i] = outcome_valid && outcome_commit && outcome_slot == 3'(i);
    assign fail[i] = outcome_valid && !outcome_commit && outcome_slot == 3'(i);
    assign take[i] = replay_take && replay_slot == 3'(i);
  end

  // Keep room for one more request after this edge
  // An entry whose request committed frees one cycle later, so that its
  // write-beat slot outlives the D cycle.
  assign busy_next = (busy | allocate) & ~done;
  assign room = ~&busy_next;

  // Wake waiting requests when the cause of a reject may have gone
  // A rejected request sleeps until an MSHR or write-back slot frees, a
  // replayed request commits or a sweep runs, so that replays do not take
  // the slots of new hits. The events are registered first, since they
  // come late from the commit. The timer wakes everything now and then as a
  // guard against a cause that no event covers.
  assign replay_commit = |(commit & replayed);
  assign wake_all = wake_q | wake_timer == 6'd0;

  // Track entry states
  assign flags_change = rst | accept | outcome_valid | replay_take | (|done) | (|waiting) | wake_q;

  l2_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (flags_change),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (rst) begin
      busy <= '0;
      done <= '0;
      waiting <= '0;
      armed <= '0;
      replayed <= '0;
      wake_timer <= '0;
      wake_q <= 1'b0;
    end else begin
      busy <= busy_next;
      done <= commit;
      waiting <= (waiting | fail) & ~take;
      armed <= wake_all ? '1 : armed & ~fail;
      replayed <= (replayed | fail) & ~allocate;
      wake_timer <= wake_timer + 6'd1;
      wake_q <= wake | replay_commit;
    end
  end

  // Order entries by age, row i marking the entries younger than i
  l2_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_age
    logic [7:0] row_q;

    always_ff @(posedge age_clk) begin
      if (allocate[i]) begin
        row_q <= '0;
      end else begin
        row_q <= row_q | (allocate & {8{busy[i]}});
      end
    end

    assign older[i] = row_q;
  end

  // Store the request fields
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    l2_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [2:0]  opcode_q;
    logic [33:0] line_q;
    logic        beat_q;
    logic [7:0]  id_q;

    always_ff @(posedge entry_clk) begin
      opcode_q <= accept_opcode;
      line_q <= accept_line;
      beat_q <= accept_beat;
      id_q <= accept_id;
    end

    assign entry_opcode[i] = opcode_q;
    assign entry_line[i] = line_q;
    assign entry_beat[i] = beat_q;
    assign entry_id[i] = id_q;
  end

  // Replay the oldest waiting request that is awake
  assign ready = waiting & armed;

  for (genvar i = 0; i < 8; i++) begin : g_oldest
    logic [7:0] older_waiting;

    for (genvar j = 0; j < 8; j++) begin : g_column
      assign older_waiting[j] = ready[j] && older[j][i];
    end

    assign oldest[i] = ready[i] && !(|older_waiting);
  end

  always_comb begin
    replay_slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (oldest[i]) begin
        replay_slot = 3'(i);
      end
    end
  end

  assign replay_valid = |ready;
  assign replay_opcode = entry_opcode[replay_slot];
  assign replay_line = entry_line[replay_slot];
  assign replay_beat = entry_beat[replay_slot];
  assign replay_id = entry_id[replay_slot];

  // Find older open requests to the same line
  for (genvar i = 0; i < 8; i++) begin : g_lookup
    logic line_op;

    assign line_op = entry_opcode[i] <= l2_pkg::OP_UNLOCK;
    assign lookup_older[i] = lookup_line_op && busy[i] && !done[i] && line_op && older[i][lookup_slot] && entry_line[i] == lookup_line;
  end

  assign open_entries = busy & ~done;

  for (genvar i = 0; i < 8; i++) begin : g_config
    assign open_configs[i] = open_entries[i] && entry_opcode[i] == l2_pkg::OP_CONFIG;
  end

endmodule
