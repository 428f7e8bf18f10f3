# Placement timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "report_place_timing: [llength [get_cells -hier *]] instances in $::env(REPORT_ODB)"

# Sum setup slack per clock at the slow corner
foreach clock {core_clk bus_clk} {
  set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -corner slow -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts [format "report_place_timing: %s slow WNS %.1f ps TNS %.1f ps, %d failing endpoints" $clock $wns $tns [llength $paths]]
}

# Show the five worst paths of each clock with their stages
foreach clock {core_clk bus_clk} {
  puts "report_place_timing: worst paths of $clock"
  report_checks -path_group $clock -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
}

# Show the five worst paths that start at a register or macro
# The scan enable fans out to every flip-flop and would otherwise fill the list.
puts "report_place_timing: worst register paths of core_clk"
report_checks -path_group core_clk -from [all_registers -clock_pins] -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
