# Macro clock pins and timing repair after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the latest rising clock arrival at a pin in ps
# Ask for the worst slack first, which brings arrivals up to date.
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest * 1e12}]
}

# Remove the tree builder's delay buffers
# They balance each clock gate as one sink and overshoot, so that small
# gated groups arrived 100 ps after the 256-register banks. The groups are
# balanced below from measured arrivals instead.
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: $removed delay buffers removed"
estimate_parasitics -placement

# List each clock gate's registers, through the buffers of its own tree
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^BUF} $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

# Give the mean clock arrival of a list of pins in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Collect the clock gates by clock
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set registers [gate_registers $inst]
  if {[llength $registers] == 0} continue
  set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  dict lappend gates $clock [list $inst $registers]
}

# Delay the early groups of each clock to its latest group
# One buffer goes before each early gate or register first, to measure its
# delay there, and the rest follow in two passes sized from that.
# The hook is sourced inside a procedure, so the count is global.
set ::gate_delays 0
proc delay_gate {gate} {
  set block [ord::get_db_block]
  set name gate_delay_$::gate_delays
  incr ::gate_delays
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
# Take the registers outside any gate as groups of one
set gated {}
dict for {clock entries} $gates {
  foreach entry $entries {
    foreach pin [lindex $entry 1] {
      dict set gated $pin 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin "[$inst getName]/CLK"
  if {[dict exists $gated $pin]} continue
  set clock [get_full_name [get_property [get_pins $pin] clocks]]
  dict lappend gates $clock [list $inst [list $pin]]
}

dict for {clock entries} $gates {
  set count [llength $entries]
  set before {}
  set buffers {}
  foreach entry $entries {
    lappend before [mean_arrival [lindex $entry 1]]
    lappend buffers 0
  }
  set means $before
  puts [format "cts: %s, %d groups, means %.1f to %.1f ps" $clock $count \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

  # Add buffers in three passes, each sized by the delay measured so far
  for {set pass 0} {$pass < 3} {incr pass} {
    set target [tcl::mathfunc::max {*}$means]
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      set mean [lindex $means $i]
      if {$mean >= $target - 8.0} continue
      set placed [lindex $buffers $i]
      set step [expr {$placed > 0 ? max(([lindex $means $i] - [lindex $before $i]) / $placed, 5.0) : 1e9}]
      set more [expr {$placed > 0 ? max(int(round(($target - $mean) / $step)), 1) : 1}]
      for {set k 0} {$k < $more} {incr k} {
        delay_gate [lindex $entries $i 0]
      }
      lset buffers $i [expr {$placed + $more}]
      incr changed
    }
    if {$changed == 0} break

    # Legalize before measuring
    # Stacked on their gate, the buffers of a long chain measured about
    # 80 ps early against their legal places (run 04).
    detailed_placement
    estimate_parasitics -placement
    set means {}
    foreach entry $entries {
      lappend means [mean_arrival [lindex $entry 1]]
    }
    puts [format "cts: %s pass %d, %d groups delayed, means %.1f to %.1f ps" $clock $pass $changed \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}
puts "cts: $::gate_delays delay buffers put before clock gates and registers"

# Measure the registers of core_clk
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(DFF|SDF)} [[[$pin instance] cell] name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} continue
  set time [clock_arrival [get_full_name $pin]]
  if {$time ne ""} {
    lappend arrivals $time
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: core_clk registers %d, mean arrival %.1f ps, spread %.1f to %.1f ps" \
  [llength $arrivals] $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Collect the leaf buffers of the ungated core_clk tree
# Walk from the port through buffers only. A leaf drives clock gates or
# registers directly.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^BUF} $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[regexp {^(ICG|SDF|DFF)} $name]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $leaves [$driver getInst]] < 0} {
        lappend leaves [$driver getInst]
      }
    }
  }
}
puts "cts: [llength $leaves] leaf buffers on the ungated core_clk tree"

# Find the macro clock pins left without a net
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [regexp {clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_clock_pins $iterm
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins to connect"

# Hang each macro pin on the nearest early leaf through a buffer chain
# Only leaves that arrive at least 60 ps before the registers' mean are
# taken, because the first buffer and its wire to a macro pin took up to
# 80 ps. Buffers are then added in series until the pin arrives
# within one buffer delay of that mean, so the macros see the register
# tree's latency.
set early_leaves {}
foreach leaf $leaves {
  set time [clock_arrival [$leaf getName]/Y]
  if {$time ne "" && $time < $target - 60.0} {
    lappend early_leaves $leaf
  }
}
puts "cts: [llength $early_leaves] leaves arrive early enough to feed a macro"
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set pending {}
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $early_leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Place the buffers beside the pin, outside the macro
  set macro_box [$macro getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set place_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set place_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  lappend pending [dict create iterm $iterm pin "[$macro getName]/[[$iterm getMTerm] getName]" \
    leaf [$best getName] feed [[$best findITerm Y] getNet] x $place_x y $pin_y stages 0]
}

# Add one buffer to every early pin a pass
# The parasitics are estimated once a pass, because each estimate takes
# several seconds on the whole design.
set count 0
for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
  foreach entry $pending {
    incr count
    set iterm [dict get $entry iterm]
    set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$count]
    set out_net [odb::dbNet_create $block macro_clk_$count]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $entry feed]
    [$buffer findITerm Y] connect $out_net
    $iterm disconnect
    $iterm connect $out_net
    $buffer setLocation [dict get $entry x] [dict get $entry y]
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  set still_early {}
  foreach entry $pending {
    set iterm [dict get $entry iterm]
    dict set entry feed [$iterm getNet]
    dict incr entry stages
    set time [clock_arrival [dict get $entry pin]]
    if {$time eq "" || $time > $target - 15.0 || [dict get $entry stages] == 8} {
      puts [format "cts: %s from %s through %d buffers, arrival %.1f ps" [dict get $entry pin] \
        [dict get $entry leaf] [dict get $entry stages] $time]
    } else {
      lappend still_early $entry
    }
  }
  set pending $still_early
}

# Connect the new buffers to the supply
global_connect
detailed_placement

# Read the constraints again now that the tree exists
# Port budgets are taken from the mean arrival at the registers, which the
# SDC measures once clock_tree_built is set.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
