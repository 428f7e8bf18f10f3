# Functional mode constraints

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# bus_clk
create_clock -name bus_clk -period 1000 [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# Clock groups
# The packet buffer owns bus_clk and runs it unrelated to core_clk, and no
# signal crosses between the domains. Only scan_en reaches both, so its
# paths across them are kept and bounded below, and their hold checks, which
# mean nothing between unrelated clocks, are dropped.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core_clk] -group [get_clocks bus_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the four macro kinds 10% because their Liberty is a typical view only.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival bus_clk]

# Request and response
set request_inputs [get_ports {req_valid req_op[*] req_addr[*] req_id[*] req_data[*]}]
set response_outputs [get_ports {req_ready rsp_valid rsp_id[*] rsp_status[*] rsp_data[*]}]
set_input_delay {*}$core_outside -max 555 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 555 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# Fill and evict links
set link_inputs [get_ports {fill_valid fill_mshr[*] fill_beat fill_data[*] evict_credit}]
set link_outputs [get_ports {fill_credit evict_valid evict_cmd evict_line[*] evict_mshr[*] evict_beat evict_data[*]}]
set_input_delay {*}$core_outside -max 444 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 444 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Pass-through
set_input_delay {*}$bus_outside -max 500 [get_ports {pt_in[*]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$bus_outside -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {pt_out[*]}]

# Scan pins at half the period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 555.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 555.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[7]}]

# Time scan_en against both clocks because it reaches the flip-flops and clock
# gates of both domains. It is left free so that the flow also times and
# repairs the shift paths.
set_input_delay {*}$core_outside -max 555.5 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$bus_outside -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$bus_outside -min 0 -add_delay [get_ports scan_en]

# Give scan_en two cycles
# scan_en is a static test pin. The Slice interface (section Scan) lets it
# change only with two idle cycles of each clock before the next edge that
# uses it, and the scan shift testbench asserts that rule. One cycle would
# leave it about 150 ps after the clock gates, whose clock arrives some
# 200 ps before the registers' mean. Hold stays at the first edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# Bound scan_en across the domains
# Its input delay counts from the launching clock's mean register arrival,
# and -ignore_clock_latency does not take that latency out again, so each
# bound adds it back. Past that, scan_en gets one capturing period, as the
# two-cycle rule gives it in its own domain after the outside delay.
set core_latency 0.0
set bus_latency 0.0
foreach corner [sta::scenes] {
  set core_latency [expr {max($core_latency, [mean_clock_arrival core_clk $corner])}]
  set bus_latency [expr {max($bus_latency, [mean_clock_arrival bus_clk $corner])}]
}
set_max_delay [expr {555.5 + $core_latency + 1000}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_max_delay [expr {500 + $bus_latency + 1111}] -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks core_clk]

# Resets
# Both reset pins are asynchronous and reach only the first stage of their own
# two-flop synchronizer. Give each an arrival at its own clock so that the
# timer follows the path, bound its wire to one period of that clock and drop
# hold, which has no meaning for an asynchronous input.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$bus_outside 0 [get_ports bus_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports bus_rst_n]
set_false_path -hold -from [get_ports bus_rst_n]
