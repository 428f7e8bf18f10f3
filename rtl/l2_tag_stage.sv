// Tag read and compare stages

module l2_tag_stage
  import l2_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         accept,
  input  logic [2:0]   accept_opcode,
  input  logic [33:0]  accept_line,
  input  logic         accept_beat,
  input  logic [7:0]   accept_id,
  input  logic [2:0]   accept_slot,
  input  logic         plan_valid,
  input  operation_t   plan_op,
  input  logic         kill,

  output logic         t_valid,
  output operation_t   t_op,
  output logic         c_valid,
  output operation_t   c_op,

  input  logic [7:0]   window_older,
  input  logic         cam_hit,
  input  logic [4:0]   cam_entry,

  input  logic [3:0]   tag_write,
  input  logic         tag_write_slot,
  input  logic [6:0]   tag_write_set,
  input  logic [63:0]  tag_write_data,

  input  logic [1:0]   state_write,
  input  logic [5:0]   state_write_row,
  input  logic [63:0]  state_write_data,
  input  logic [63:0]  state_write_mask,

  output logic         l_valid,
  output logic         l_kill,
  output operation_t   l_op,
  output logic         l_same_set_1,
  output logic         l_same_set_2,
  output logic         l_cam_hit,
  output logic [4:0]   l_cam_entry,
  output logic [7:0]   l_order,
  output logic [7:0]   l_match,
  output logic [55:0]  l_rows [4],
  output logic [3:0]   l_corrected,
  output logic [3:0]   l_uncorrectable,
  output set_state_t   l_state
);

  operation_t  accept_op;
  logic        t_same_set_1;
  logic        t_same_set_2;
  logic        t_clk;
  logic        c_clk;
  logic        l_clk;

  logic        c_kill;
  logic        c_same_set_1;
  logic        c_same_set_2;
  logic        c_cam_hit;
  logic [4:0]  c_cam_entry;
  logic [7:0]  c_order;

  logic [63:0] tag_read [4];
  logic [55:0] rows [4];
  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic [7:0]  match;
  logic [63:0] state_read [2];
  logic        tag_read_enable;

  // Form the accepted request
  always_comb begin
    accept_op = '0;
    accept_op.kind = KIND_REQUEST;
    accept_op.opcode = accept_opcode;
    accept_op.id = accept_id;
    accept_op.slot = accept_slot;
    accept_op.line = accept_line;
    accept_op.beat = accept_beat;
  end

  // Load T from the request port or the arbiter
  l2_clock_gate u_t_gate (
    .clk       (clk),
    .enable    (rst | accept | plan_valid | t_valid),
    .scan_en   (scan_en),
    .gated_clk (t_clk)
  );

  always_ff @(posedge t_clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= accept | plan_valid;
    end
    t_op <= accept ? accept_op : plan_op;
  end

  // Compare sets with the two operations ahead
  assign t_same_set_1 = c_valid && c_op.line[6:0] == t_op.line[6:0];
  assign t_same_set_2 = l_valid && l_op.line[6:0] == t_op.line[6:0];

  // Read the tag rows in T
  // No T read meets a tag write, because a tag-writing operation is followed
  // by three empty slots.
  assign tag_read_enable = t_valid;

  for (genvar k = 0; k < 4; k++) begin : g_tag
    l2_sram_tag u_tag (
      .clk   (clk),
      .ce    (tag_read_enable | tag_write[k]),
      .we    (tag_write[k]),
      .addr  (tag_write_slot ? tag_write_set : t_op.line[6:0]),
      .wdata (tag_write_data),
      .rdata (tag_read[k])
    );

    l2_secded_dec u_decode (
      .code          (tag_read[k]),
      .data          (rows[k]),
      .corrected     (corrected[k]),
      .uncorrectable (uncorrectable[k])
    );
  end

  // Check the empty slot behind every tag writer
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(t_valid && tag_write_slot))
        else $error("tag read of set %0d meets a tag write of set %0d", t_op.line[6:0], tag_write_set);
    end
  end

  // Read the state row in T
  for (genvar b = 0; b < 2; b++) begin : g_state
    l2_rf_state u_state (
      .clk   (clk),
      .ren   (t_valid && t_op.line[0] == 1'(b)),
      .raddr (t_op.line[6:1]),
      .rdata (state_read[b]),
      .wen   (state_write[b]),
      .waddr (state_write_row),
      .wdata (state_write_data),
      .wmask (state_write_mask)
    );
  end

  // Move T into C
  l2_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (rst | t_valid | c_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= t_valid;
    end
    c_kill <= kill;
    c_op <= t_op;
    c_same_set_1 <= t_same_set_1;
    c_same_set_2 <= t_same_set_2;
    c_cam_hit <= cam_hit;
    c_cam_entry <= cam_entry;
    c_order <= window_older;
  end

  // Compare the corrected tags of all eight ways
  for (genvar w = 0; w < 8; w++) begin : g_match
    logic [26:0] tag;
    logic        valid;

    assign tag = rows[w / 2][(w % 2) * 28 +: 27];
    assign valid = rows[w / 2][(w % 2) * 28 + 27];
    assign match[w] = valid && tag == c_op.line[33:7];
  end

  // Move C into L
  l2_clock_gate u_l_gate (
    .clk       (clk),
    .enable    (rst | c_valid | l_valid),
    .scan_en   (scan_en),
    .gated_clk (l_clk)
  );

  always_ff @(posedge l_clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= c_valid;
    end
    l_kill <= c_kill | kill;
    l_op <= c_op;
    l_same_set_1 <= c_same_set_1;
    l_same_set_2 <= c_same_set_2;
    l_cam_hit <= c_cam_hit;
    l_cam_entry <= c_cam_entry;
    l_order <= c_order;
    l_match <= match;
    for (int k = 0; k < 4; k++) begin
      l_rows[k] <= rows[k];
    end
    l_corrected <= corrected;
    l_uncorrectable <= uncorrectable;
    l_state <= set_state_t'(state_read[c_op.line[0]][33:0]);
  end

endmodule
