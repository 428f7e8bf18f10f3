// Slot arbiter and request ready

module l2_arbiter
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        init_done,
  input  logic        sweep_active,
  input  logic        c_valid,
  input  operation_t  c_op,
  input  logic        l_valid,
  input  operation_t  l_op,
  input  logic        window_room,

  input  logic        fill_request,
  input  logic [1:0]  fill_index,
  input  logic        fill_beat,
  input  logic        fill_last,
  input  logic        evict_request,
  input  logic [1:0]  evict_index,
  input  logic        evict_beat,
  input  logic        move_request,
  input  logic [1:0]  move_index,
  input  logic        move_beat,
  input  logic [33:0] mshr_line [4],
  input  logic [1:0]  mshr_kind [4],
  input  logic [2:0]  mshr_way [4],
  output logic        mshr_grant,
  output logic [1:0]  mshr_grant_index,

  input  logic        scrub_request,
  input  logic [6:0]  scrub_set,
  input  logic        scrub_outcome,

  input  logic        replay_valid,
  input  logic [2:0]  replay_slot,
  input  logic [2:0]  replay_opcode,
  input  logic [33:0] replay_line,
  input  logic        replay_beat,
  input  logic [7:0]  replay_id,
  output logic        replay_take,

  output logic        req_ready,
  output logic        plan_valid,
  output operation_t  plan_op
);

  logic       hold;
  logic       open_slot;
  logic       scrub_busy;
  logic       scrub_take;
  logic       plan_next;
  logic       writer;
  logic       ready_next;
  logic       control_load;
  logic [1:0] gap;
  operation_t plan_op_next;
  logic       control_clk;
  logic       plan_clk;

  // Stop issue around an unlock-all
  // Nothing may enter T behind an unlock-all that can commit, because its
  // commit cancels only the operations already in T and C.
  assign hold = (c_valid && c_op.kind == KIND_REQUEST && c_op.opcode == OP_CONFIG && c_op.line[5])
             || (l_valid && l_op.kind == KIND_REQUEST && l_op.opcode == OP_CONFIG && l_op.line[5]);
  assign open_slot = init_done && !sweep_active && !hold && gap == 2'd0;

  // Pick the next internal operation or replay
  always_comb begin
    plan_op_next = '0;
    mshr_grant = 1'b0;
    mshr_grant_index = '0;
    scrub_take = 1'b0;
    replay_take = 1'b0;
    writer = 1'b0;
    plan_next = open_slot;
    if (fill_request) begin
      plan_op_next.kind = KIND_FILL;
      plan_op_next.mshr = fill_index;
      plan_op_next.mshr_kind = mshr_kind[fill_index];
      plan_op_next.way = mshr_way[fill_index];
      plan_op_next.beat = fill_beat;
      plan_op_next.last = fill_last;
      plan_op_next.line = mshr_line[fill_index];
      mshr_grant = open_slot;
      mshr_grant_index = fill_index;
      writer = fill_last ? mshr_kind[fill_index] != MSHR_WAY : mshr_kind[fill_index] == MSHR_WAY;
    end else if (evict_request) begin
      plan_op_next.kind = KIND_EVICT_READ;
      plan_op_next.mshr = evict_index;
      plan_op_next.mshr_kind = mshr_kind[evict_index];
      plan_op_next.way = mshr_way[evict_index];
      plan_op_next.beat = evict_beat;
      plan_op_next.line = mshr_line[evict_index];
      mshr_grant = open_slot;
      mshr_grant_index = evict_index;
    end else if (move_request) begin
      plan_op_next.kind = KIND_MOVE_READ;
      plan_op_next.mshr = move_index;
      plan_op_next.mshr_kind = mshr_kind[move_index];
      plan_op_next.way = mshr_way[move_index];
      plan_op_next.beat = move_beat;
      plan_op_next.line = mshr_line[move_index];
      mshr_grant = open_slot;
      mshr_grant_index = move_index;
    end else if (scrub_request && !scrub_busy) begin
      plan_op_next.kind = KIND_SCRUB;
      plan_op_next.line = 34'(scrub_set);
      scrub_take = open_slot;
      writer = 1'b1;
    end else if (replay_valid) begin
      plan_op_next.kind = KIND_REQUEST;
      plan_op_next.opcode = replay_opcode;
      plan_op_next.id = replay_id;
      plan_op_next.slot = replay_slot;
      plan_op_next.line = replay_line;
      plan_op_next.beat = replay_beat;
      replay_take = open_slot;
    end else begin
      plan_next = 1'b0;
    end
  end

  // Register the plan, the ready and the empty slots behind a tag writer
  // A tag writer, or a fill that makes an overflow entry valid, is followed
  // by three empty slots. The tag row is written in the D cycle, so no
  // operation behind holds a row copy or CAM result older than the write.
  assign ready_next = init_done && !sweep_active && !hold && gap == 2'd0 && !plan_next && window_room;

  // Clock the bank only when it can change
  // With no plan, no gap and no scrub outcome, only req_ready can move, and
  // it is compared with its next value. A scrub is taken only with a plan.
  assign control_load = rst || plan_next || plan_valid || gap != 2'd0 || scrub_outcome || ready_next != req_ready;

  l2_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      plan_valid <= 1'b0;
      gap <= '0;
      scrub_busy <= 1'b0;
    end else begin
      req_ready <= ready_next;
      plan_valid <= plan_next;
      if (plan_next && writer) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (scrub_take) begin
        scrub_busy <= 1'b1;
      end else if (scrub_outcome) begin
        scrub_busy <= 1'b0;
      end
    end
  end

  l2_clock_gate u_plan_gate (
    .clk       (clk),
    .enable    (plan_next),
    .scan_en   (scan_en),
    .gated_clk (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan_op <= plan_op_next;
  end

endmodule
