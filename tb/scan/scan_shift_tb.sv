// Scan shift testbench

module scan_shift_tb;

  logic         core_clk = 1'b0;
  logic         bus_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [527:0] pt_out;
  logic [255:0] rsp_data;
  logic [255:0] evict_data;
  logic [33:0]  evict_line;
  logic [7:0]   rsp_id;
  logic [2:0]   rsp_status;
  logic [1:0]   evict_mshr;
  logic         req_ready;
  logic         rsp_valid;
  logic         fill_credit;
  logic         evict_valid;
  logic         evict_cmd;
  logic         evict_beat;

  int           cycles;
  int           seed;
  string        clocks;
  logic         core_runs;
  logic         bus_runs;
  int           log_file;
  string        log_name;
  int           enable_gap;
  realtime      enable_changed = 0ns;

  l2_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .bus_clk      (bus_clk),
    .bus_rst_n    (1'b1),
    .req_valid    (1'b0),
    .req_op       (3'd0),
    .req_addr     (40'd0),
    .req_id       (8'd0),
    .req_data     (256'd0),
    .req_ready    (req_ready),
    .rsp_valid    (rsp_valid),
    .rsp_id       (rsp_id),
    .rsp_status   (rsp_status),
    .rsp_data     (rsp_data),
    .fill_valid   (1'b0),
    .fill_mshr    (2'd0),
    .fill_beat    (1'b0),
    .fill_data    (256'd0),
    .fill_credit  (fill_credit),
    .evict_valid  (evict_valid),
    .evict_cmd    (evict_cmd),
    .evict_line   (evict_line),
    .evict_mshr   (evict_mshr),
    .evict_beat   (evict_beat),
    .evict_data   (evict_data),
    .evict_credit (1'b0),
    .pt_in        (528'd0),
    .pt_out       (pt_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Check the scan_en rule of the interface
  // A rising edge must come at least two functional periods of its clock
  // after the last change of scan_en (2,222 ps for core_clk, 2,000 ps for
  // bus_clk), because the constraints give scan_en two cycles.
  always @(posedge scan_en or negedge scan_en) begin
    enable_changed = $realtime;
  end

  always @(posedge core_clk) begin
    if (enable_changed > 0ns && $realtime - enable_changed < 2.222ns) begin
      $fatal(1, "scan_shift_tb: core_clk edge %0t after scan_en changed at %0t", $realtime, enable_changed);
    end
  end

  always @(posedge bus_clk) begin
    if (enable_changed > 0ns && $realtime - enable_changed < 2.0ns) begin
      $fatal(1, "scan_shift_tb: bus_clk edge %0t after scan_en changed at %0t", $realtime, enable_changed);
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clocks=%s", clocks)) begin
      clocks = "both";
    end
    core_runs = clocks == "both" || clocks == "core";
    bus_runs = clocks == "both" || clocks == "bus";
    if (!core_runs && !bus_runs) begin
      $fatal(1, "scan_shift_tb: +clocks must be both, core or bus");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan_shift_tb: +log=FILE is required");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", log_name);
    end
    if (!$value$plusargs("enable_gap=%d", enable_gap)) begin
      enable_gap = 5000;
    end
    $display("scan_shift_tb: shifting %0d cycles on %0s clocks, seed %0d", cycles, clocks, seed);
    void'($urandom(seed));

    // Enter shift mode
    // Two functional cycles run with scan_en low. scan_en then rises
    // enable_gap ps before the first shift edge, which comes 5 ns into the
    // shift loop.
    for (int cycle = 0; cycle < 2; cycle++) begin
      #5ns;
      core_clk = core_runs;
      bus_clk = bus_runs;
      #5ns;
      core_clk = 1'b0;
      bus_clk = 1'b0;
    end
    if (enable_gap < 0 || enable_gap > 5000) begin
      $fatal(1, "scan_shift_tb: +enable_gap must lie between 0 and 5000 ps");
    end
    fork
      begin
        #(5ns - enable_gap * 1ps);
        scan_en = 1'b1;
      end
    join_none

    // Shift at 100 MHz on the chosen clocks
    // scan_out is sampled 1 ns before each rising edge, so a chain of L
    // flip-flops shows the bit driven in cycle t at the sample of cycle t + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 8'($urandom);
      #4ns;
      $fdisplay(log_file, "%02x %02x", scan_in, scan_out);
      #1ns;
      core_clk = core_runs;
      bus_clk = bus_runs;
      #5ns;
      core_clk = 1'b0;
      bus_clk = 1'b0;
      if (cycle % 5000 == 4999) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end

    $fclose(log_file);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
