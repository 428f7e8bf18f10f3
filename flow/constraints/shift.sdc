# Scan shift mode constraints

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# bus_clk
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# Hold scan_en high to select the scan input of every flip-flop and open every
# clock gate, which is what shift mode means.
set_case_analysis 1 [get_ports scan_en]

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

# core_clk ports at the tester strobe
set core_inputs [get_ports {core_rst_n req_valid req_op[*] req_addr[*] req_id[*] req_data[*] fill_valid fill_mshr[*] fill_beat fill_data[*] evict_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_id[*] rsp_status[*] rsp_data[*] fill_credit evict_valid evict_cmd evict_line[*] evict_mshr[*] evict_beat evict_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# bus_clk ports at the tester strobe
set bus_inputs [get_ports {bus_rst_n pt_in[*] scan_in[7]}]
set bus_outputs [get_ports {pt_out[*] scan_out[7]}]
set_input_delay {*}$bus_outside -max 5000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 5000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
