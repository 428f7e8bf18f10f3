// Data wrapper netlist on the withdrawn macro

module l2_sram_data (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;

  fakeram7_256x256 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
endmodule
