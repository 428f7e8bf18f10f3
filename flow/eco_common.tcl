# Shared ECO procedures

# Extract the routed design into a SPEF file
# Sessions time the extraction from its SPEF, read for every corner,
# because timing read straight from the extractor disagrees with sign-off.
# The extraction runs in a session that times nothing, on 4 threads, and
# every ECO session loads the placement SDC, which sets no port delay
# against a reference pin before read_constraints replaces it. On run 21's
# detailed route, an 8-thread session that had loaded the route stage's SDC
# and extracted stopped with ORD-2018 on a reference pin while timing; the
# same steps on 1 to 4 threads did not.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
proc write_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

# Read the constraints on the timed clock tree
# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. It is read after the extraction and
# again after the clock edits, because on clock nets without wires it picks
# a register far from the routed mean.
#
# In func both reset pins are asynchronous and their hold is dropped. In
# shift they are inputs at the tester strobe with the same input delay and
# hold uncertainty, so with the exception taken off the hold check here is
# shift's.
proc read_constraints {} {
  uplevel #0 [list source $::env(FLOW_SDC)]
  set_propagated_clock [all_clocks]
  unset_path_exceptions -hold -from [get_ports {core_rst_n bus_rst_n}]
}

# Count slew and capacitance misses at every corner
# Fanout is left out, because no limit is set and OpenSTA's fanout count can
# crash on the routed database.
proc rule_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Print the worst setup and hold slack and the rule misses
proc report_state {label} {
  puts [format "%s, setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [rule_misses]]
}

# Record each placed cell's master
# Cells that are neither new nor resized are locked while the placement is
# legalized.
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

# Record every cell's master, fixed cells too
proc all_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Find the nets on cells that are new or have another master
# The masters come from all_masters before the edits. The placed cells'
# masters leave out the fixed macros, and every macro pin's net would then
# count as changed.
proc changed_nets {block masters} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
