// Overflow buffer tag CAM

module l2_overflow_cam #(
  parameter int OVERFLOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [33:0] lookup_line,
  output logic        lookup_hit,
  output logic [4:0]  lookup_entry,

  input  logic [4:0]  hit_entry,
  output logic        hit_valid,
  output logic        hit_locked,
  output logic        hit_dirty,

  output logic        choice_found,
  output logic [4:0]  choice_entry,
  output logic        choice_valid,
  output logic        choice_dirty,
  output logic [33:0] choice_line,

  input  logic        write_valid,
  input  logic [4:0]  write_entry,
  input  logic [33:0] write_line,
  input  logic        write_line_valid,
  input  logic        write_locked,
  input  logic        write_dirty,
  input  logic        write_pending,
  input  logic        clear_locks
);

  logic [33:0]               entry_line [OVERFLOW_DEPTH];
  logic [OVERFLOW_DEPTH-1:0] valid;
  logic [OVERFLOW_DEPTH-1:0] locked;
  logic [OVERFLOW_DEPTH-1:0] dirty;
  logic [OVERFLOW_DEPTH-1:0] pending;
  logic [OVERFLOW_DEPTH-1:0] match;
  logic [OVERFLOW_DEPTH-1:0] written;
  logic [OVERFLOW_DEPTH-1:0] free;
  logic [OVERFLOW_DEPTH-1:0] reusable;
  logic [4:0]                free_entry;
  logic [4:0]                reusable_entry;

  // Hold each entry behind its own gate
  for (genvar e = 0; e < OVERFLOW_DEPTH; e++) begin : g_entry
    logic line_clk;
    logic flags_clk;

    assign written[e] = write_valid && write_entry == 5'(e);

    l2_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (written[e]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    logic [33:0] line_q;
    logic        valid_q;
    logic        locked_q;
    logic        dirty_q;
    logic        pending_q;

    always_ff @(posedge line_clk) begin
      line_q <= write_line;
    end

    l2_clock_gate u_flags_gate (
      .clk       (clk),
      .enable    (rst | written[e] | clear_locks),
      .scan_en   (scan_en),
      .gated_clk (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        locked_q <= 1'b0;
        dirty_q <= 1'b0;
        pending_q <= 1'b0;
      end else if (written[e]) begin
        valid_q <= write_line_valid;
        locked_q <= write_locked && !clear_locks;
        dirty_q <= write_dirty;
        pending_q <= write_pending;
      end else begin
        locked_q <= 1'b0;
      end
    end

    assign entry_line[e] = line_q;
    assign valid[e] = valid_q;
    assign locked[e] = locked_q;
    assign dirty[e] = dirty_q;
    assign pending[e] = pending_q;

    // Compare the T-stage line
    assign match[e] = valid_q && line_q == lookup_line;
  end

  // Encode the hit
  always_comb begin
    lookup_entry = '0;
    for (int e = 0; e < OVERFLOW_DEPTH; e++) begin
      if (match[e]) begin
        lookup_entry = 5'(e);
      end
    end
  end

  assign lookup_hit = |match;

  // Read the flags of the L-stage hit
  assign hit_valid = valid[hit_entry];
  assign hit_locked = locked[hit_entry];
  assign hit_dirty = dirty[hit_entry];

  // Choose an entry for a lock, an invalid one first
  assign free = ~valid & ~pending;
  assign reusable = valid & ~locked & ~pending;

  always_comb begin
    free_entry = '0;
    reusable_entry = '0;
    for (int e = OVERFLOW_DEPTH - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_entry = 5'(e);
      end
      if (reusable[e]) begin
        reusable_entry = 5'(e);
      end
    end
  end

  assign choice_found = |free || |reusable;
  assign choice_entry = |free ? free_entry : reusable_entry;
  assign choice_valid = !(|free);
  assign choice_dirty = dirty[choice_entry];
  assign choice_line = entry_line[choice_entry];

  // Check that a lock never reserves a pending or locked entry
  always @(posedge clk) begin
    if (!rst && write_valid && write_pending) begin
      assert (!pending[write_entry] && !locked[write_entry])
        else $error("overflow entry %0d reserved while pending or locked", write_entry);
    end
  end

endmodule
