// Four-state reset testbench

`timescale 1ps / 1ps

module xcheck_tb;

  localparam integer RESET_CYCLES = 8;
  localparam integer IDLE_CYCLES = 300;
  localparam integer REQUESTS = 7;
  localparam integer TIMEOUT_CYCLES = 3000;
  localparam integer REPORT_LIMIT = 5;

  reg          core_clk = 1'b0;
  reg          bus_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          bus_rst_n = 1'b0;

  reg          req_valid = 1'b0;
  reg  [2:0]   req_op = 3'd0;
  reg  [39:0]  req_addr = 40'd0;
  reg  [7:0]   req_id = 8'd0;
  reg  [255:0] req_data = 256'd0;
  reg          fill_valid = 1'b0;
  reg  [1:0]   fill_mshr = 2'd0;
  reg          fill_beat = 1'b0;
  reg  [255:0] fill_data = 256'd0;
  reg          evict_credit = 1'b0;
  reg  [527:0] pt_in = 528'd0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         req_ready;
  wire         rsp_valid;
  wire [7:0]   rsp_id;
  wire [2:0]   rsp_status;
  wire [255:0] rsp_data;
  wire         fill_credit;
  wire         evict_valid;
  wire         evict_cmd;
  wire [33:0]  evict_line;
  wire [1:0]   evict_mshr;
  wire         evict_beat;
  wire [255:0] evict_data;
  wire [527:0] pt_out;
  wire [7:0]   scan_out;

  integer      core_edges = 0;
  integer      bus_edges = 0;
  reg          core_checking = 1'b0;
  reg          core_released = 1'b0;
  reg          bus_checking = 1'b0;
  reg          pt_data_defined = 1'b0;
  integer      x_samples = 0;
  integer      reports = 0;
  integer      responses = 0;
  integer      fill_credits = 0;
  integer      evict_credits_owed = 0;
  reg          evict_started = 1'b0;
  reg  [1:0]   fill_queue [0:15];
  integer      fill_head = 0;
  integer      fill_tail = 0;
  reg          fill_second = 1'b0;
  integer      seed = 7;

  l2_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bus_clk      (bus_clk),
    .bus_rst_n    (bus_rst_n),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_addr     (req_addr),
    .req_id       (req_id),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .rsp_valid    (rsp_valid),
    .rsp_id       (rsp_id),
    .rsp_status   (rsp_status),
    .rsp_data     (rsp_data),
    .fill_valid   (fill_valid),
    .fill_mshr    (fill_mshr),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .evict_valid  (evict_valid),
    .evict_cmd    (evict_cmd),
    .evict_line   (evict_line),
    .evict_mshr   (evict_mshr),
    .evict_beat   (evict_beat),
    .evict_data   (evict_data),
    .evict_credit (evict_credit),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run the clocks at 1.111 ns and 1.0 ns with no common phase
  always begin
    #556 core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  initial begin
    #137;
    forever begin
      #500 bus_clk = 1'b1;
      #500 bus_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_edges = core_edges + 1;
  always @(posedge bus_clk) bus_edges = bus_edges + 1;

  // Report an unknown output
  task report_x;
    input [8*24-1:0] name;
    input [8*5-1:0] clock;
    input integer edge_number;
    begin
      x_samples = x_samples + 1;
      if (reports < REPORT_LIMIT) begin
        $display("xcheck: X or Z on %0s after %0s edge %0d", name, clock, edge_number);
        reports = reports + 1;
      end
    end
  endtask

  // Hold each reset for the minimum length
  // The pins are low from time zero, and the synchronizer has driven every
  // output low once edge 3 has passed, so checking starts there.
  initial begin
    repeat (3) @(posedge core_clk);
    @(negedge core_clk) core_checking = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck: core_rst_n released after %0d core_clk edges", core_edges);
  end

  initial begin
    repeat (3) @(posedge bus_clk);
    @(negedge bus_clk) bus_checking = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge bus_clk);
    @(negedge bus_clk) bus_rst_n = 1'b1;
    $display("xcheck: bus_rst_n released after %0d bus_clk edges", bus_edges);
  end

  // Check the core_clk outputs between edges
  // The response fields mean nothing while rsp_valid is low, so they are
  // checked only with it. The evict fields have no such rule, so they are
  // checked in every cycle from the release of the pin on.
  always @(negedge core_clk) begin
    if (core_checking) begin
      if (^req_ready === 1'bx) report_x("req_ready", "core", core_edges);
      if (^rsp_valid === 1'bx) report_x("rsp_valid", "core", core_edges);
      if (^fill_credit === 1'bx) report_x("fill_credit", "core", core_edges);
      if (^evict_valid === 1'bx) report_x("evict_valid", "core", core_edges);
      if (^scan_out[6:0] === 1'bx) report_x("scan_out[6:0]", "core", core_edges);
      if (rsp_valid === 1'b1 && ^{rsp_id, rsp_status, rsp_data} === 1'bx) begin
        report_x("rsp_id/status/data", "core", core_edges);
      end
      if (core_released && ^{evict_cmd, evict_mshr, evict_beat} === 1'bx) begin
        report_x("evict_cmd/mshr/beat", "core", core_edges);
      end
      if (core_released && ^evict_line === 1'bx) report_x("evict_line", "core", core_edges);
      if (core_released && ^evict_data === 1'bx) report_x("evict_data", "core", core_edges);
    end
  end

  // Check the bus_clk outputs between edges
  // After a bus reset the data bits of pt_out are undefined until the first
  // beat with a sideband passes.
  always @(negedge bus_clk) begin
    if (bus_checking) begin
      if (^pt_out[527:512] === 1'bx) report_x("pt_out[527:512]", "bus", bus_edges);
      if (^scan_out[7] === 1'bx) report_x("scan_out[7]", "bus", bus_edges);
      if (pt_out[527:512] !== 16'd0) pt_data_defined = 1'b1;
      if (pt_data_defined && ^pt_out[511:0] === 1'bx) report_x("pt_out[511:0]", "bus", bus_edges);
    end
  end

  // Drive pass-through beats, idle ones among them
  always @(negedge bus_clk) begin
    if (bus_rst_n && bus_edges > 20) begin
      pt_in[511:0] = {16{$random(seed)}};
      pt_in[527:512] = ($random(seed) & 1) ? $random(seed) : 16'd0;
    end
  end

  // Count responses and credits at each edge
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rsp_valid === 1'b1) begin
        responses = responses + 1;
        $display("xcheck: response id %0d status %0d data %h at core edge %0d", rsp_id, rsp_status, rsp_data[31:0],
                 core_edges);
      end
      if (fill_credit === 1'b1) begin
        fill_credits = fill_credits + 1;
        if (!evict_started) begin
          evict_started = 1'b1;
          evict_credits_owed = 4;
        end
      end
      if (evict_valid === 1'b1) begin
        evict_credits_owed = evict_credits_owed + 1;
        if (evict_cmd === 1'b0) begin
          fill_queue[fill_tail % 16] = evict_mshr;
          fill_tail = fill_tail + 1;
        end
      end
    end
  end

  // Act as the memory controller
  // Evict credits are granted from the first fill credit on, one back for
  // each beat taken, and each fill request is answered with its two beats.
  always @(negedge core_clk) begin
    evict_credit = 1'b0;
    fill_valid = 1'b0;
    if (core_rst_n && evict_credits_owed > 0) begin
      evict_credit = 1'b1;
      evict_credits_owed = evict_credits_owed - 1;
    end
    if (core_rst_n && fill_head != fill_tail && fill_credits > 0) begin
      fill_valid = 1'b1;
      fill_mshr = fill_queue[fill_head % 16];
      fill_beat = fill_second;
      fill_data = {8{24'hf111ed, 5'd0, fill_mshr, fill_second}};
      fill_credits = fill_credits - 1;
      if (fill_second) fill_head = fill_head + 1;
      fill_second = !fill_second;
    end
  end

  // Offer one request and hold it until it is taken
  // req_ready comes from a register, so its value between edges tells
  // whether the next edge accepts.
  task send;
    input [2:0] op;
    input [39:0] addr;
    input [7:0] id;
    input [255:0] data;
    begin
      @(negedge core_clk);
      req_valid = 1'b1;
      req_op = op;
      req_addr = addr;
      req_id = id;
      req_data = data;
      while (req_ready !== 1'b1) @(negedge core_clk);
      @(negedge core_clk);
      req_valid = 1'b0;
      $display("xcheck: request id %0d (op %0d) accepted at core edge %0d", id, op, core_edges);
    end
  endtask

  // Idle after reset, then send a few requests and wait for their answers
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("xcheck: %0d idle cycles done, %0d fill credits held, req_ready %b", IDLE_CYCLES, fill_credits, req_ready);
    send(3'd4, 40'd0, 8'd1, 256'h18);
    send(3'd1, 40'h00_0000_1000, 8'd2, {8{32'h5a5a_0002}});
    send(3'd0, 40'h00_0000_1000, 8'd3, 256'd0);
    send(3'd2, 40'h00_0000_2040, 8'd4, 256'd0);
    send(3'd3, 40'h00_0000_2040, 8'd5, 256'd0);
    send(3'd5, 40'h00_0000_3000, 8'd6, 256'd0);
    send(3'd0, 40'h00_0000_1020, 8'd7, 256'd0);
    while (responses < REQUESTS) @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    finish_run;
  end

  // Stop a run that hangs on an unknown req_ready or a lost response
  initial begin
    wait (core_edges == TIMEOUT_CYCLES);
    $display("xcheck: stopped at core_clk edge %0d", core_edges);
    finish_run;
  end

  // Give the verdict
  task finish_run;
    begin
      $display("xcheck: %0d core_clk and %0d bus_clk edges, %0d of %0d requests answered, %0d unknown samples",
               core_edges, bus_edges, responses, REQUESTS, x_samples);
      if (x_samples != 0) begin
        $display("xcheck: FAIL %0d samples of outputs with X or Z", x_samples);
      end else if (responses != REQUESTS) begin
        $display("xcheck: FAIL %0d of %0d requests answered", responses, REQUESTS);
      end else if (!pt_data_defined) begin
        $display("xcheck: FAIL no pass-through beat reached pt_out");
      end else begin
        $display("xcheck: PASS");
      end
      $finish;
    end
  endtask

endmodule
