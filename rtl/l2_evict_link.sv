// Evict link, queue and write-back buffer

module l2_evict_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         q0_valid,
  input  logic         q0_cmd,
  input  logic [33:0]  q0_line,
  input  logic [1:0]   q0_mshr,
  input  logic         q0_wbslot,
  input  logic         q1_valid,
  input  logic         q1_cmd,
  input  logic [33:0]  q1_line,
  input  logic [1:0]   q1_mshr,
  input  logic         q1_wbslot,

  input  logic         store_valid,
  input  logic         store_slot,
  input  logic         store_beat,
  input  logic [255:0] store_data,

  output logic         evict_valid,
  output logic         evict_cmd,
  output logic [33:0]  evict_line,
  output logic [1:0]   evict_mshr,
  output logic         evict_beat,
  output logic [255:0] evict_data,
  input  logic         evict_credit,

  output logic         wb_release_valid,
  output logic         wb_release_slot
);

  localparam int DEPTH = 8;
  localparam int BEATS = 4;

  logic             entry_cmd [DEPTH];
  logic [33:0]      entry_line [DEPTH];
  logic [1:0]       entry_mshr [DEPTH];
  logic             entry_slot [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_from_q1;
  logic [DEPTH-1:0] entry_clk;

  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [2:0]       q1_place;
  logic [1:0]       pushes;
  logic             pop;
  logic             pointer_change;
  logic             pointer_clk;

  logic [255:0]     buffer_beat [BEATS];
  logic [BEATS-1:0] buffer_load;
  logic [BEATS-1:0] buffer_clk;
  logic [BEATS-1:0] written;
  logic [BEATS-1:0] written_next;
  logic [BEATS-1:0] release_mask;
  logic             written_change;
  logic             written_clk;

  logic             head_valid;
  logic             head_cmd;
  logic             head_slot;
  logic             head_ready;
  logic             second_beat;
  logic             send;
  logic             last_beat;
  logic             send_change;
  logic             send_clk;
  logic             payload_change;
  logic             payload_clk;
  logic             out_valid;
  logic [255:0]     head_beat;
  logic             data_change;
  logic             data_clk;

  logic [3:0]       credits;
  logic             credit_change;
  logic             credit_clk;

  // Write queue entries, port 0 first
  assign q1_place = tail + 3'(q0_valid);
  assign pushes = 2'(q0_valid) + 2'(q1_valid);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        cmd;
    logic [33:0] line;
    logic [1:0]  mshr;
    logic        slot;

    assign entry_from_q1[e] = q1_valid && q1_place == e;
    assign entry_load[e] = (q0_valid && tail == e) || entry_from_q1[e];

    l2_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (entry_from_q1[e]) begin
        cmd <= q1_cmd;
        line <= q1_line;
        mshr <= q1_mshr;
        slot <= q1_wbslot;
      end else begin
        cmd <= q0_cmd;
        line <= q0_line;
        mshr <= q0_mshr;
        slot <= q0_wbslot;
      end
    end

    assign entry_cmd[e] = cmd;
    assign entry_line[e] = line;
    assign entry_mshr[e] = mshr;
    assign entry_slot[e] = slot;
  end

  // Store write-back beats from the M register
  for (genvar b = 0; b < BEATS; b++) begin : g_buffer
    logic [255:0] beat;

    assign buffer_load[b] = store_valid && {store_slot, store_beat} == b;

    l2_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_load[b]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[b])
    );

    always_ff @(posedge buffer_clk[b]) begin
      beat <= store_data;
    end

    assign buffer_beat[b] = beat;
  end

  // Pick the head and check that it can go
  assign head_valid = count != 4'd0;
  assign head_cmd = entry_cmd[head];
  assign head_slot = entry_slot[head];
  assign head_ready = !head_cmd || written[{head_slot, 1'b0}] && written[{head_slot, 1'b1}];
  assign send = head_valid && head_ready && credits != 4'd0;
  assign last_beat = !head_cmd || second_beat;
  assign pop = send && last_beat;

  // Advance the queue pointers
  assign pointer_change = rst | q0_valid | q1_valid | send;

  l2_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (pointer_change),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      second_beat <= 1'b0;
    end else begin
      head <= head + 3'(pop);
      tail <= tail + 3'(pushes);
      count <= count + 4'(pushes) - 4'(pop);
      second_beat <= send ? !last_beat : second_beat;
    end
  end

  // Mark written beats and free a slot after its second beat
  assign release_mask = {4{pop && head_cmd}} & (head_slot ? 4'b1100 : 4'b0011);
  assign written_next = (written | buffer_load) & ~release_mask;
  assign written_change = rst | store_valid | pop;

  l2_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (written_change),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= written_next;
    end
  end

  // Load the link registers
  assign send_change = rst | send | out_valid | wb_release_valid;
  assign payload_change = rst | send;

  l2_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send_change),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      wb_release_valid <= 1'b0;
    end else begin
      out_valid <= send;
      wb_release_valid <= pop && head_cmd;
    end
  end

  l2_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (payload_change),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (rst) begin
      evict_cmd <= 1'b0;
      evict_line <= '0;
      evict_mshr <= '0;
      evict_beat <= 1'b0;
      wb_release_slot <= 1'b0;
    end else begin
      evict_cmd <= head_cmd;
      evict_line <= entry_line[head];
      evict_mshr <= head_cmd ? 2'd0 : entry_mshr[head];
      evict_beat <= head_cmd && second_beat;
      wb_release_slot <= head_slot;
    end
  end

  assign evict_valid = out_valid & ~rst;

  // Copy the write-back beat into the link register
  // The register clears after each beat, so evict_data is zero on every
  // cycle without a write-back beat.
  assign head_beat = buffer_beat[{head_slot, second_beat}];
  assign data_change = rst | send | out_valid;

  l2_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_change),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    evict_data <= head_beat & {256{send && head_cmd}};
  end

  // Count evict credits
  assign credit_change = rst | evict_credit | send;

  l2_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (credit_change),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credits <= '0;
    end else begin
      credits <= credits + 4'(evict_credit) - 4'(send);
    end
  end

  // Check queue and credit bounds
  always @(posedge clk) begin
    if (!rst) begin
      assert (count + 4'(pushes) - 4'(pop) <= 4'(DEPTH)) else $error("evict queue overflow");
      assert (!(evict_credit && credits == 4'd15 && !send)) else $error("evict credit count above 15");
    end
  end

endmodule
