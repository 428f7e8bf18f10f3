# Clock leaf balancing on the extracted routes

# Give the latest rising clock arrival at a pin in ps, or "" if none
proc eco_clock_arrival {pin_name} {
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

# Give the instance that drives a net's clock, or "" at a port
proc eco_clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Give the clock input of a buffer or clock gate
proc eco_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Move the leaves that lie outside each clock's band round its mean
# The tree was balanced on placement's wire estimate, which misses the
# detours and coupling of the routed clock nets. A late group loses
# gate_delay buffers from its gate's side and an early leaf gets BUFx2 delay
# buffers, as long as no register leaves the band. Returns the number of
# buffers added and removed.
proc eco_balance_clocks {bands} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  sta::worst_slack_cmd max
  set added 0
  set removed 0
  set step 17.0

  dict for {clock band} $bands {
    # Measure the registers and group them by leaf net
    set arrivals {}
    set leaves {}
    foreach inst [$block getInsts] {
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      set pin "[$inst getName]/CLK"
      set clocks_here [get_property [get_pins $pin] clocks]
      if {[llength $clocks_here] != 1 || [get_full_name $clocks_here] ne $clock} continue
      set time [eco_clock_arrival $pin]
      if {$time eq ""} continue
      dict set arrivals $pin $time
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
    }
    set count [dict size $arrivals]
    if {$count == 0} {
      utl::error FLW 910 "eco: no registers found on clock $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $count}]
    set low [tcl::mathfunc::min {*}[dict values $arrivals]]
    set high [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "eco: %s, %d registers on %d leaves, mean %.1f ps, from %+.1f to %+.1f ps" \
      $clock $count [dict size $leaves] $mean [expr {$low - $mean}] [expr {$high - $mean}]]

    # Find the delay buffers above each leaf, nearest first
    # A leaf's chain is the run of gate_delay buffers above its driver, or
    # above the clock gate that its buffers hang from, or else the run of
    # leaf_delay buffers above its top-tree leaf.
    set chains {}
    set chain_of {}
    dict for {leaf pins} $leaves {
      set chain {}
      set inst [eco_clock_driver [$block findNet $leaf]]
      while {$inst ne ""} {
        if {[regexp {^(gate|leaf)_delay_} [$inst getName]]} {
          lappend chain $inst
        } elseif {[llength $chain] > 0} {
          break
        }
        set input [eco_clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set inst [eco_clock_driver [$input getNet]]
      }
      if {[llength $chain] > 0} {
        dict lappend chains [[lindex $chain 0] getName] $leaf
        dict set chain_of $leaf $chain
      }
    }

    # Measure each delay buffer before anything changes
    # A buffer is worth its own delay, input to output.
    set worth {}
    dict for {first group_leaves} $chains {
      foreach buffer [dict get $chain_of [lindex $group_leaves 0]] {
        set in_time [eco_clock_arrival "[$buffer getName]/A"]
        set out_time [eco_clock_arrival "[$buffer getName]/Y"]
        if {$in_time ne "" && $out_time ne ""} {
          dict set worth [$buffer getName] [expr {$out_time - $in_time}]
        }
      }
    }

    # Take delay buffers off late groups
    # A group is every leaf below the buffer next to the gate.
    set shift {}
    dict for {first group_leaves} $chains {
      set chain [dict get $chain_of [lindex $group_leaves 0]]
      set times {}
      foreach leaf $group_leaves {
        foreach pin [dict get $leaves $leaf] {
          lappend times [expr {[dict get $arrivals $pin] - $mean}]
        }
      }
      set group_low [tcl::mathfunc::min {*}$times]
      set group_high [tcl::mathfunc::max {*}$times]
      if {$group_high <= $band} continue
      set gained 0.0
      foreach buffer $chain {
        if {![dict exists $worth [$buffer getName]]} break
        set delay [dict get $worth [$buffer getName]]
        if {$group_high - $gained <= $band || $group_low - $gained - $delay < -$band} break
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        set gained [expr {$gained + $delay}]
        incr removed
      }
      if {$gained > 0} {
        foreach leaf $group_leaves {
          dict set shift $leaf [expr {-$gained}]
        }
        puts [format "eco: %s group of %d leaves from %+.1f to %+.1f ps, %.1f ps of delay buffers taken off" \
          $clock [llength $group_leaves] $group_low $group_high $gained]
      }
    }

    # Find the mean that the late groups leave
    set sum 0.0
    dict for {leaf pins} $leaves {
      set moved [expr {[dict exists $shift $leaf] ? [dict get $shift $leaf] : 0.0}]
      foreach pin $pins {
        set sum [expr {$sum + [dict get $arrivals $pin] + $moved}]
      }
    }
    set target [expr {$sum / $count}]

    # Delay early leaves
    dict for {leaf pins} $leaves {
      set moved [expr {[dict exists $shift $leaf] ? [dict get $shift $leaf] : 0.0}]
      set times {}
      foreach pin $pins {
        lappend times [expr {[dict get $arrivals $pin] + $moved - $target}]
      }
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set leaf_high [tcl::mathfunc::max {*}$times]
      if {$leaf_mean >= -$band / 2.0} continue
      set more [expr {min(int(round(-$leaf_mean / $step)), int(floor(($band - $leaf_high) / $step)))}]
      if {$more <= 0} continue
      set leaf_net [$block findNet $leaf]
      set driver [eco_clock_driver $leaf_net]
      if {$driver eq ""} continue

      # Delay the registers alone where the leaf net also feeds buffers
      # A buffer before the driver would delay every leaf below it as well.
      set loads [list [eco_clock_input $driver]]
      set before [$driver getName]
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal] || [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set loads {}
          foreach pin $pins {
            lappend loads [[$block findInst [string range $pin 0 end-4]] findITerm CLK]
          }
          set before "the registers of $leaf"
          break
        }
      }
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      for {set k 0} {$k < $more} {incr k} {
        set name eco_clock_delay_$::eco_clock_buffers
        incr ::eco_clock_buffers
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $loads 0] getNet]
        [$buffer findITerm Y] connect $net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
      puts [format "eco: %s leaf %s at %+.1f ps, %d delay buffers before %s" $clock $leaf $leaf_mean \
        $more $before]
      dict set shift $leaf [expr {$moved + $more * $step}]
    }

    # Report what the moves are expected to leave
    set times {}
    dict for {leaf pins} $leaves {
      set moved [expr {[dict exists $shift $leaf] ? [dict get $shift $leaf] : 0.0}]
      foreach pin $pins {
        lappend times [expr {[dict get $arrivals $pin] + $moved}]
      }
    }
    set after_mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts [format "eco: %s expected from %+.1f to %+.1f ps of the mean" $clock \
      [expr {[tcl::mathfunc::min {*}$times] - $after_mean}] [expr {[tcl::mathfunc::max {*}$times] - $after_mean}]]
  }
  puts "eco: clock leaves balanced, $added delay buffers added and $removed taken off"
  return [expr {$added + $removed}]
}
set ::eco_clock_buffers 0

# Report each clock's register arrivals round their mean
proc eco_clock_spread {clocks} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  foreach clock $clocks {
    set times {}
    foreach inst [$block getInsts] {
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      set pin "[$inst getName]/CLK"
      set clocks_here [get_property [get_pins $pin] clocks]
      if {[llength $clocks_here] != 1 || [get_full_name $clocks_here] ne $clock} continue
      set time [eco_clock_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      utl::error FLW 911 "eco: no registers found on clock $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "eco: %s, %d registers, mean %.1f ps, from %+.1f to %+.1f ps" $clock [llength $times] $mean \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  }
}
