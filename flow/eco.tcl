# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Time the routed design with extracted parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# Count slew and capacitance misses at every corner
# Fanout is left out: no limit is set, and OpenSTA's fanout count crashed on
# the routed database of run 07.
proc rule_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set misses [rule_misses]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $misses]

# Repair only when something fails
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $misses == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Record each net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins]

# Repair design rules, then setup and hold
# Cells keep their place unless they are new or resized: the others are
# locked while the placement is legalized.
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
if {$misses > 0} {
  repair_design_helper
}
repair_timing_helper
set locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Drop the wires of every net whose pins changed
set after [net_pins]
set changed 0
dict for {name places} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -allow_congestion

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [rule_misses]]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
