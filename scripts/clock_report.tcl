# Clock arrival report by group

# Settings from the environment
set odb_file $::env(CLOCK_REPORT_ODB)
set spef_file [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "slow"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL clock_report: $message"
  incr failures
}

# Load one corner only
# Arrivals and slews are then those of that corner, with no mixing.
set corner_libs [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL clock_report: unknown corner $corner (slow, fast or typical)"
  exit 1
}
set ::env(CORNERS) $corner
set ::env([string toupper $corner]_LIB_FILES) \
  "$::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# Time the clock wires
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    puts "FAIL clock_report: $message"
    exit 1
  }
  puts "clock_report: $odb_file at $corner with $spef_file"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: $odb_file at $corner with placement estimates (clock wires on M5)"
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the earliest or latest rising arrival at a pin in ps, or "" if none
proc edge_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    return ""
  }
  return [expr {$found * 1e12}]
}

# Give a pin's insertion delay and late arrival in ps, or "" if it has no clock
# Each pin counts midway between its early and late arrival under the SDC's
# 0.95 and 1.05 derates, as the port budgets' mean arrival and signoff count
# it. The late arrival alone carries the late derate and the upper end of
# the Liberty pin capacitance ranges, so it reads well above that mean.
proc arrival {pin} {
  set early [edge_arrival $pin min]
  set late [edge_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [list [expr {($early + $late) / 2}] $late]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF)} $master]
}

# Find the data macros' rows
set south_row {}
set north_row {}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    lappend south_row [$box yMin] [$box yMax]
  } else {
    lappend north_row [$box yMin] [$box yMax]
  }
}
if {[llength $south_row] == 0 || [llength $north_row] == 0} {
  puts "FAIL clock_report: data macro rows not found"
  exit 1
}
set south_low [tcl::mathfunc::min {*}$south_row]
set south_high [tcl::mathfunc::max {*}$south_row]
set north_low [tcl::mathfunc::min {*}$north_row]
set north_high [tcl::mathfunc::max {*}$north_row]

proc region {y} {
  global south_low south_high north_low north_high
  if {$y < $south_low} {
    return "south band"
  } elseif {$y <= $south_high} {
    return "south row channels"
  } elseif {$y < $north_low} {
    return "central channel"
  } elseif {$y <= $north_high} {
    return "north row channels"
  }
  return "north band"
}

# Collect the clock pins of each clock
# Each register pin is kept with its clock, its gate and its place.
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register $master]} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
  } elseif {[[$inst getMaster] isBlock]} {
    set pin {}
    foreach iterm [$inst getITerms] {
      if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  } else {
    continue
  }
  foreach clock_pin $pin {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $clock_pin] has [llength $clocks] clocks"
      continue
    }
    lassign [$inst getLocation] x y
    dict set sinks [get_full_name $clock_pin] [dict create pin $clock_pin clock [get_full_name $clocks] \
      inst $inst macro [[$inst getMaster] isBlock] x $x y $y]
  }
}

# Find the clock gate above a pin, through buffers only
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Find the registers on the data ports' paths
# Walk the netlist from each data port through logic to register data pins.
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f$net]} continue
    dict set seen f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found $inst 1
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b$net]} continue
    dict set seen b$net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register [$master getName]]} {
      dict set found $inst 1
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set port_pins {}
foreach {clock patterns} {core_clk {req_* rsp_* fill_* evict_*} bus_clk {pt_*}} {
  set registers [port_registers $patterns]
  if {[llength $registers] == 0} {
    fail "no registers on the data ports of $clock"
  }
  foreach inst $registers {
    dict set port_pins $inst $clock
  }
}

# Sort the clock pins into groups
set groups {}
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {name sink} $sinks {
  set clock [dict get $sink clock]
  set pin [dict get $sink pin]
  set keys [list "$clock all"]
  if {[dict get $sink macro]} {
    set master [[[dict get $sink inst] getMaster] getName]
    if {$master ne "fakeram_256x128"} {
      lappend keys "$clock macros of the south band"
    } elseif {[dict get $sink y] < $middle} {
      lappend keys "$clock macros of the south row"
    } else {
      lappend keys "$clock macros of the north row"
    }
  } else {
    lappend keys "$clock registers" "$clock [region [dict get $sink y]]"
    set inst [dict get $sink inst]
    set gate [clock_gate [$inst findITerm CLK]]
    if {$gate ne ""} {
      lappend keys "$clock gate $gate"
    } else {
      lappend keys "$clock without a gate"
    }
    if {[dict exists $port_pins $inst] && [dict get $port_pins $inst] eq $clock} {
      lappend keys "$clock port registers"
    }
    if {$clock eq "bus_clk"} {
      lappend keys [expr {[dict get $sink x] < $core_center ? "bus_clk west" : "bus_clk east"}]
    }
  }
  set times [arrival $pin]
  if {$times eq ""} {
    fail "no clock arrival at $name"
    continue
  }
  lassign $times time late
  set slew [get_property $pin slew_max]
  foreach key $keys {
    dict lappend groups $key [list $time $slew $late]
  }
}

# Require the groups that the floorplan implies
set required {"core_clk registers" "core_clk port registers" "core_clk south band" "core_clk central channel"
  "core_clk north band" "core_clk macros of the south row" "core_clk macros of the north row"
  "core_clk macros of the south band" "bus_clk registers" "bus_clk west" "bus_clk east"}
foreach key $required {
  if {![dict exists $groups $key]} {
    fail "no pins in group $key"
  }
}
set gate_groups 0
foreach key [dict keys $groups] {
  if {[string match "core_clk gate *" $key]} {
    incr gate_groups
  }
}
if {$gate_groups == 0} {
  fail "no gated register group on core_clk"
}

# Report each group against its clock's register mean
set means {}
set late_means {}
foreach clock {core_clk bus_clk} {
  if {![dict exists $groups "$clock registers"]} continue
  set times [lmap entry [dict get $groups "$clock registers"] {lindex $entry 0}]
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set times [lmap entry [dict get $groups "$clock registers"] {lindex $entry 2}]
  dict set late_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
puts [format "%-72s %6s %8s %8s %8s %8s %7s" group count min mean max spread slew]
foreach key [lsort [dict keys $groups]] {
  set clock [lindex $key 0]
  if {![dict exists $means $clock]} continue
  set mean [dict get $means $clock]
  set times [lmap entry [dict get $groups $key] {lindex $entry 0}]
  set slews [lmap entry [dict get $groups $key] {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-72s %6d %+8.1f %+8.1f %+8.1f %8.1f %7.1f" $key [llength $times] \
    [expr {$low - $mean}] [expr {$average - $mean}] [expr {$high - $mean}] [expr {$high - $low}] \
    [tcl::mathfunc::max {*}$slews]]
}

# Summarize each clock
# Skew counts every register and macro clock pin of the clock.
foreach clock {core_clk bus_clk} {
  if {![dict exists $means $clock]} {
    fail "clock $clock reaches no register"
    continue
  }
  set times [lmap entry [dict get $groups "$clock all"] {lindex $entry 0}]
  set slews [lmap entry [dict get $groups "$clock all"] {lindex $entry 1}]
  set port_spread 0.0
  if {[dict exists $groups "$clock port registers"]} {
    foreach entry [dict get $groups "$clock port registers"] {
      set port_spread [expr {max($port_spread, abs([lindex $entry 0] - [dict get $means $clock]))}]
    }
  }
  puts [format "clock_report: %s at %s, mean insertion %.1f ps (registers, each midway between its early and late arrival under the SDC's 5%% derates; late arrival alone %.1f ps), global skew %.1f ps (%.1f to %.1f), port registers within %.1f ps of the mean, worst slew %.1f ps" \
    $clock $corner [dict get $means $clock] [dict get $late_means $clock] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $port_spread [tcl::mathfunc::max {*}$slews]]
}

if {$failures > 0} {
  puts "FAIL clock_report: $failures problems"
  exit 1
}
puts "clock_report: done"
