# Clock tree balancing and repair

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
# They balance each clock gate as one sink and overshoot, leaving the small
# gated groups about 100 ps after the 256-register banks. The groups are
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

# Put a BUFx2 delay buffer before a clock pin, placed at x y
# The hook is sourced inside a procedure, so the counts are global.
set ::gate_delays 0
set ::leaf_delays 0
proc delay_pin {clock_pin name x y} {
  set block [ord::get_db_block]
  set feed [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Delay a clock gate or a register without a gate
proc delay_gate {gate} {
  set clock_pin [$gate findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$gate findITerm A]
  }
  lassign [$gate getLocation] x y
  delay_pin $clock_pin gate_delay_$::gate_delays $x $y
  incr ::gate_delays
}

# Delay a leaf buffer of the top tree, and so every gate below it
proc delay_leaf {leaf} {
  lassign [$leaf getLocation] x y
  delay_pin [$leaf findITerm A] leaf_delay_$::leaf_delays $x $y
  incr ::leaf_delays
}

# Take out the delay buffer that drives a clock pin, if its name matches
proc undelay_pin {clock_pin pattern} {
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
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

# Buffer the macro clock pins on the top tree's leaves
# A BUFx4 beside each pin keeps the pin's load off the leaf, and more BUFx4
# are added beside the pin until it arrives within 15 ps of the latest
# gated group.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} {
      error "cts: macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on the top tree"
    }
    lappend macro_pins $iterm
  }
}

# Add a buffer before one pin, fed from a net
# The hook is sourced inside a procedure, so the count is global.
set ::macro_buffers 0
proc macro_buffer {iterm feed x y} {
  set block [ord::get_db_block]
  incr ::macro_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
    macro_clkbuf_$::macro_buffers]
  set out_net [odb::dbNet_create $block macro_clk_$::macro_buffers]
  $out_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out_net
  $iterm disconnect
  $iterm connect $out_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set pending {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set place_x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set place_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  macro_buffer $iterm [$iterm getNet] $place_x $pin_y
  lappend pending [dict create iterm $iterm pin "[$macro getName]/[[$iterm getMTerm] getName]" \
    leaf [$leaf getName] distance [expr {(abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)) / double($dbu)}] \
    x $place_x y $pin_y stages 1]
}
puts "cts: [llength $macro_pins] macro clock pins buffered on the top tree's leaves"

# Add buffers beside each pin until it arrives within 15 ps of a target
# Returns the entries with their stage counts.
proc macro_top_up {entries target} {
  set done {}
  while {[llength $entries] > 0} {
    detailed_placement
    estimate_parasitics -placement
    set still_early {}
    foreach entry $entries {
      set time [clock_arrival [dict get $entry pin]]
      if {$time eq "" || $time > $target - 15.0 || [dict get $entry stages] >= 10} {
        puts [format "cts: %s from %s (%.1f um) through %d buffers, arrival %.1f ps" [dict get $entry pin] \
          [dict get $entry leaf] [dict get $entry distance] [dict get $entry stages] $time]
        lappend done $entry
      } else {
        set iterm [dict get $entry iterm]
        macro_buffer $iterm [$iterm getNet] [dict get $entry x] [dict get $entry y]
        dict incr entry stages
        lappend still_early $entry
      }
    }
    set entries $still_early
  }
  return $done
}

# Take out the delay buffer next to a gate or register, if there is one
set ::gate_delays_removed 0
proc undelay_gate {gate} {
  set clock_pin [$gate findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$gate findITerm A]
  }
  set removed [undelay_pin $clock_pin gate_delay_*]
  incr ::gate_delays_removed $removed
  return $removed
}

# Find the top-tree leaf that drives a core_clk gate or register
proc gate_leaf {gate} {
  set clock_pin [$gate findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$gate findITerm A]
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clktree_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Give the midpoint of the earliest and latest group means of a leaf
proc leaf_centre {registers_by_group} {
  set means [lmap registers $registers_by_group {mean_arrival $registers}]
  return [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2.0}]
}

# Align the leaves of the core_clk top tree
# Delay buffers before a leaf buffer serve every gate of the leaf at once.
# The leaves differ by their wires from the root, while the gates under one
# leaf differ mainly by their register count, which the group passes below
# leave alone within a band.
set leaves {}
foreach entry [dict get $gates core_clk] {
  set leaf [gate_leaf [lindex $entry 0]]
  if {$leaf ne ""} {
    dict lappend leaves [$leaf getName] [lindex $entry 1]
  }
}
set leaf_names [dict keys $leaves]
set leaf_before [lmap name $leaf_names {leaf_centre [dict get $leaves $name]}]
set leaf_centres $leaf_before
set leaf_buffers [lrepeat [llength $leaf_names] 0]
set leaf_target [tcl::mathfunc::max {*}$leaf_centres]
puts [format "cts: core_clk, %d top-tree leaves, centres %.1f to %.1f ps" [llength $leaf_names] \
  [tcl::mathfunc::min {*}$leaf_centres] $leaf_target]
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  for {set i 0} {$i < [llength $leaf_names]} {incr i} {
    set centre [lindex $leaf_centres $i]
    set placed [lindex $leaf_buffers $i]
    set step [expr {$placed > 0 ? max(($centre - [lindex $leaf_before $i]) / $placed, 5.0) : 17.0}]
    set more [expr {int(round(($leaf_target - $centre) / $step))}]
    set more [expr {max($more, -$placed)}]
    if {$more == 0} continue
    set leaf [$block findInst [lindex $leaf_names $i]]
    for {set k 0} {$k < abs($more)} {incr k} {
      if {$more > 0} {
        delay_leaf $leaf
      } else {
        undelay_pin [$leaf findITerm A] leaf_delay_*
      }
    }
    lset leaf_buffers $i [expr {$placed + $more}]
    incr changed
  }
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
  set leaf_centres [lmap name $leaf_names {leaf_centre [dict get $leaves $name]}]
  puts [format "cts: core_clk leaf pass %d, %d leaves changed, centres %.1f to %.1f ps" $pass $changed \
    [tcl::mathfunc::min {*}$leaf_centres] [tcl::mathfunc::max {*}$leaf_centres]]
}
puts "cts: [tcl::mathop::+ {*}$leaf_buffers] delay buffers put before top-tree leaves"

# Feed each macro pin's buffer from above its leaf's delay buffers
# The leaf delay buffers would delay the macro pins on the leaf as well.
# Fed from above them, the pins start early and are topped up below.
set refed 0
foreach entry $pending {
  set buffer_input [[[[[dict get $entry iterm] getNet] getFirstOutput] getInst] findITerm A]
  set leaf [[[$buffer_input getNet] getFirstOutput] getInst]
  set feed [[$leaf findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL" || ![string match leaf_delay_* [[$driver getInst] getName]]} continue
  while {$driver ne "NULL" && [string match leaf_delay_* [[$driver getInst] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
    set driver [$feed getFirstOutput]
  }
  $buffer_input disconnect
  $buffer_input connect $feed
  incr refed
}
puts "cts: $refed macro clock pins fed from above their leaf's delay buffers"
set macro_entries $pending

# Set the group band of each clock
# core_clk groups within 10 ps of the registers' mean keep their place, and
# every bus_clk group is brought to the latest one.
set group_bands {core_clk 10.0 bus_clk 0.0}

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

  # Bring the groups outside the band to the target in three passes
  # The first pass counts 20 ps per buffer, and the later ones use the step
  # measured on the group. The target stays where it was before balancing,
  # because a target raised after each pass climbs with each overshoot.
  set band [dict get $group_bands $clock]
  if {$band > 0} {
    set weighted 0.0
    set total 0
    foreach entry $entries mean $means {
      set weighted [expr {$weighted + $mean * [llength [lindex $entry 1]]}]
      incr total [llength [lindex $entry 1]]
    }
    set target [expr {$weighted / $total}]
  } else {
    set target [tcl::mathfunc::max {*}$means]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      set mean [lindex $means $i]
      set placed [lindex $buffers $i]
      if {abs($target - $mean) <= $band} continue
      set step [expr {$placed > 0 ? max(([lindex $means $i] - [lindex $before $i]) / $placed, 5.0) : 20.0}]
      set more [expr {int(round(($target - $mean) / $step))}]
      if {$more > 0} {
        for {set k 0} {$k < $more} {incr k} {
          delay_gate [lindex $entries $i 0]
        }
      } elseif {$more < 0 && $placed > 0} {
        set more [expr {max($more, -$placed)}]
        for {set k 0} {$k < -$more} {incr k} {
          undelay_gate [lindex $entries $i 0]
        }
      } else {
        continue
      }
      lset buffers $i [expr {$placed + $more}]
      incr changed
    }
    if {$changed == 0} break

    # Legalize before measuring
    # Buffers stacked on their gate measure well early against their legal
    # places.
    detailed_placement
    estimate_parasitics -placement
    set means {}
    foreach entry $entries {
      lappend means [mean_arrival [lindex $entry 1]]
    }
    puts [format "cts: %s pass %d, %d groups changed, means %.1f to %.1f ps" $clock $pass $changed \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}
puts "cts: $::gate_delays_removed delay buffers taken out again"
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

# Bring the macro clock pins up to the registers' mean
# The balancing above leaves the registers' mean above the pins' first
# target. Buffers added beside a pin do not load the register tree.
puts "cts: macro clock pins topped up to the registers' mean"
set macro_entries [macro_top_up $macro_entries $target]

# Stitch the scan chains again along the clock tree
# Links between flip-flops of one gate copy see almost no skew at hold.
source $::env(FLOW_ROOT)/flow/scan_restitch.tcl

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
