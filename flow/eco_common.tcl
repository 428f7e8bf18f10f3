# Procedures shared by the ECO stage and its repair rounds

# Time the routed design with extracted parasitics
# The extraction is written out and read back for every corner. Read
# straight from the extractor, run 07's routed design timed at +71.9 ps of
# setup and -85.5 ps of hold, where sign-off read -300 and -232 ps; read
# back from its SPEF, the same session read -300.4 and -231.5 ps.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Read the constraints on the timed clock tree
# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so it is read after the extraction
# and again after the clock edits. Read before the extraction, as it was
# up to run 10, the SDC picks its register on clock nets without wires: on
# run 10's final database it picked an overflow-CAM register that arrives
# 80 ps after the mean once the wires are extracted, and fill_credit met
# setup by 31.9 ps in that view where sign-off, counting from a register
# nearer the mean, read -12 ps.
#
# The reset pins' hold is repaired as shift mode times it. In func both
# reset pins are asynchronous and their hold is dropped; in shift they are
# inputs at the tester strobe with the same input delay (0 ps from the
# register at the mean) and the same hold uncertainty, so with the
# exception taken off, the hold check here is shift's. Run 10's ECO put
# two delay buffers before the core reset synchronizer's clock leaf, and
# sign-off read 47 ps of hold missing there in shift at the slow corner,
# since the flow repaired hold with the func constraints only.
proc read_constraints {} {
  uplevel #0 [list source $::env(FLOW_SDC)]
  set_propagated_clock [all_clocks]
  unset_path_exceptions -hold -from [get_ports {core_rst_n bus_rst_n}]
}

# Count slew and capacitance misses at every corner
# Fanout is left out: no limit is set, and OpenSTA's fanout count crashed on
# the routed database of run 07.
proc rule_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Print the worst setup and hold slack and the rule misses
proc report_state {label} {
  puts [format "%s, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [rule_misses]]
}

# Record each placed cell's master
# Cells keep their place unless they are new or resized: the others are
# locked while the placement is legalized.
proc placed_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Legalize the new and resized cells only
# The cells whose master is unchanged are locked around detailed placement
# and placed again after it. Returns the number of locked cells.
proc legalize_changed {block masters} {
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
  return [llength $locked]
}
