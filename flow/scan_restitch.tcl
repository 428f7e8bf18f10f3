# Scan chains stitched again along the clock tree

# Follow a pin back through buffers, inverters and clock gates to its source,
# a port or the output pin of another cell
proc restitch_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      return $driver
    }
  }
}

# List the cells that drive a flip-flop's clock, nearest first
proc restitch_clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $path
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set cell [$driver getInst]
    lappend path $cell
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return $path
    }
  }
}

# Give a flip-flop's place in its clock tree, from the top down
# core_clk: the top tree's buffers by level, then the gate copy, or the leaf
# itself for a register with no gate. bus_clk: the buffer feeding the gate
# copy, the copy, and the last buffer before the register. Delay buffers
# before the gates are skipped.
proc restitch_tree_keys {inst clock} {
  set path {}
  set gate ""
  foreach cell [restitch_clock_path $inst] {
    if {[string match gate_delay_* [$cell getName]]} continue
    if {$gate eq "" && [string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
    }
    lappend path $cell
  }
  if {$clock eq "core_clk"} {
    set levels {}
    foreach cell $path {
      if {[regexp {^clktree_L([0-9]+)_} [$cell getName] -> level]} {
        lappend levels [list $level [$cell getName]]
      }
    }
    if {[llength $levels] == 0} {
      utl::error FLW 921 "scan_restitch: [$inst getName] is not under the core_clk top tree"
    }
    set keys [lmap level [lsort -integer -index 0 $levels] {lindex $level 1}]
    lappend keys [expr {$gate eq "" ? "[lindex $keys end] direct" : [$gate getName]}]
    return $keys
  }
  set at [expr {$gate eq "" ? 0 : [lsearch -exact $path $gate]}]
  set names [lmap cell $path {$cell getName}]
  return [list [lindex $names $at+1] [expr {$gate eq "" ? "" : [$gate getName]}] [lindex $names 0]]
}

# Check whether a buffer feeds nothing but scan inputs and chain ends,
# directly or through more such buffers
proc restitch_link_only {inst} {
  if {[dict exists $::restitch_link_only $inst]} {
    return [dict get $::restitch_link_only $inst]
  }
  set only 1
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    set only 0
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $::restitch_chain_ends $load]} continue
      if {![regexp {^(BUF|HB)} [[$load getMaster] getName]] || ![restitch_link_only $load]} {
        set only 0
        break
      }
    }
  }
  dict set ::restitch_link_only $inst $only
  return $only
}

# Find what feeds a scan input or chain end: the flip-flop or chain head,
# and the buffers on the way
proc restitch_feed {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list "" $buffers]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          utl::error FLW 922 "scan_restitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is fed from port [$bterm getName]"
        }
      }
      return [list "" $buffers]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $::restitch_heads $cell] || [regexp {^SDFH} $master]} {
      return [list $cell $buffers]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 923 "scan_restitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is fed through [$cell getName] ($master)"
    }
    lappend buffers $cell
    set net [[$cell findITerm A] getNet]
  }
}

# Trace the eight chains from their heads, as they are wired
proc restitch_trace {flops} {
  set next {}
  set buffers {}
  set shared {}
  foreach inst [concat $flops [dict keys $::restitch_chain_ends]] {
    set pin [expr {[dict exists $::restitch_chain_ends $inst] ? "A" : "SI"}]
    lassign [restitch_feed [$inst findITerm $pin]] from on_way
    foreach buffer $on_way {
      if {[restitch_link_only $buffer]} {
        dict set buffers $buffer 1
      } else {
        dict set shared $buffer 1
      }
    }
    if {$from ne ""} {
      dict lappend next $from [list $inst [llength $on_way]]
    }
  }
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set order {}
    set loaded {}
    set at [dict get $::restitch_head_insts $chain]
    while {[dict exists $next $at] && [llength $order] <= [llength $flops]} {
      lassign [lindex [dict get $next $at] 0] at count
      lappend loaded $count
      if {[dict exists $::restitch_chain_ends $at]} break
      lappend order $at
    }
    lappend chains [list $order $loaded $at]
  }
  return [list $chains [dict keys $buffers] [dict size $shared]]
}

# Class of a link: the first tree level at which its ends part, or the
# number of levels when they share every one
proc restitch_class {keys_a keys_b} {
  set depth [llength $keys_a]
  for {set level 0} {$level < $depth} {incr level} {
    if {[lindex $keys_a $level] ne [lindex $keys_b $level]} {
      return $level
    }
  }
  return $depth
}

# Centre of an instance in um
proc restitch_place {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order placed items {x y payload} by a nearest-neighbour walk from a point
# Groups too large for the walk go along a serpentine of 10 um bands.
proc restitch_walk {items x y} {
  if {[llength $items] > 64} {
    set keyed {}
    foreach item $items {
      lassign $item item_x item_y
      set band [expr {int($item_y / 10.0)}]
      lappend keyed [list $band [expr {$band % 2 == 0 ? $item_x : -$item_x}] $item]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order $item
  }
  return $order
}

# Order units {keys x y flops} level by level down the clock tree
# Each group is entered at the unit nearest the exit of the group before.
# With west set, the top level runs west to east instead.
proc restitch_order {units level x y west} {
  if {$level == [llength [lindex $units 0 0]]} {
    set order [lmap item [restitch_walk [lmap unit $units {list [lindex $unit 1] [lindex $unit 2] $unit}] $x $y] {
      lindex $item 2
    }]
    return [list $order [lindex $order end 1] [lindex $order end 2]]
  }
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 0 $level] $unit
  }
  set centres {}
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      set sum_x [expr {$sum_x + [lindex $unit 1]}]
      set sum_y [expr {$sum_y + [lindex $unit 2]}]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $key]
  }
  if {$west && $level == 0} {
    set centres [lsort -real -index 0 $centres]
  } else {
    set centres [restitch_walk $centres $x $y]
  }
  set order {}
  foreach centre $centres {
    lassign [restitch_order [dict get $groups [lindex $centre 2]] [expr {$level + 1}] $x $y 0] part x y
    lappend order {*}$part
  }
  return [list $order $x $y]
}

# Count a set of chains' links by class and measure their scan wire
# Wire is the half perimeter from each source to the next sink, port
# buffers included, in um.
proc restitch_measure {chains} {
  set counts {}
  set buffered {}
  set wire {core_clk 0.0 bus_clk 0.0}
  for {set chain 0} {$chain < 8} {incr chain} {
    lassign [lindex $chains $chain] order loaded tail
    set clock [expr {$chain == 7 ? "bus_clk" : "core_clk"}]
    set stops [concat [list [dict get $::restitch_head_insts $chain]] $order [list $tail]]
    for {set i 1} {$i < [llength $stops]} {incr i} {
      lassign [restitch_place [lindex $stops $i-1]] from_x from_y
      lassign [restitch_place [lindex $stops $i]] to_x to_y
      dict set wire $clock [expr {[dict get $wire $clock] + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set class [restitch_class [dict get $::restitch_keys [lindex $order $i-1]] [dict get $::restitch_keys [lindex $order $i]]]
      dict incr counts "$clock $class"
      if {[lindex $loaded $i] > 0} {
        dict incr buffered "$clock $class"
      }
    }
  }
  return [list $counts $buffered $wire]
}

set block [ord::get_db_block]
set start [clock milliseconds]

# Find the chain heads and ends left by scan insertion
set ::restitch_heads {}
set ::restitch_head_insts {}
set ::restitch_chain_ends {}
set out_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set head [$block findInst scan_in_buffer_$chain]
  set tail [$block findInst scan_out_buffer_$chain]
  if {$head eq "NULL" || $tail eq "NULL"} {
    utl::error FLW 924 "scan_restitch: chain $chain has no scan_in_buffer_$chain or scan_out_buffer_$chain"
  }
  dict set ::restitch_heads $head $chain
  dict set ::restitch_head_insts $chain $head
  dict set ::restitch_chain_ends $tail $chain
  lappend out_buffers $tail
}

# Sort the flip-flops by clock and find the synchronizers
set flops {}
set clocks {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set source [restitch_source [$inst findITerm CLK]]
  set clock [expr {$source ne "" && [string match *dbBTerm $source] ? [$source getName] : ""}]
  if {$clock ni {core_clk bus_clk}} {
    utl::error FLW 925 "scan_restitch: [$inst getName] is not clocked by core_clk or bus_clk"
  }
  dict set clocks $inst $clock
  set data [restitch_source [$inst findITerm D]]
  if {[string match *dbBTerm $data] && [regexp {_rst_n$} [$data getName]]} {
    dict set first_stages [[$inst findITerm QN] getNet] $inst
  }
}
set second_stages {}
set seconds {}
foreach inst $flops {
  set data [restitch_source [$inst findITerm D]]
  if {$data ne "" && ![string match *dbBTerm $data] && [dict exists $first_stages [$data getNet]]} {
    dict set second_stages [dict get $first_stages [$data getNet]] $inst
    dict set seconds $inst 1
  }
}
if {[dict size $second_stages] != [dict size $first_stages]} {
  utl::error FLW 926 "scan_restitch: [dict size $first_stages] synchronizer first stages but [dict size $second_stages] second stages"
}

# Place each flip-flop in its clock tree
set ::restitch_keys {}
foreach inst $flops {
  dict set ::restitch_keys $inst [restitch_tree_keys $inst [dict get $clocks $inst]]
}

# Trace the chains as they are
set ::restitch_link_only {}
lassign [restitch_trace $flops] before link_buffers shared
lassign [restitch_measure $before] before_counts before_buffered before_wire
set traced 0
foreach chain $before {
  incr traced [llength [lindex $chain 0]]
}
puts "scan_restitch: [llength $flops] scan flip-flops, [dict size $first_stages] synchronizers, $traced on the chains as found"
puts "scan_restitch: chain lengths before [lmap chain $before {llength [lindex $chain 0]}]"

# Build the units of the new order, a synchronizer's stages as one
set units {core_clk {} bus_clk {}}
foreach inst $flops {
  if {[dict exists $seconds $inst]} continue
  set members [list $inst]
  if {[dict exists $second_stages $inst]} {
    lappend members [dict get $second_stages $inst]
  }
  lassign [restitch_place $inst] x y
  dict lappend units [dict get $clocks $inst] [list [dict get $::restitch_keys $inst] $x $y $members]
}

# Order core_clk from the scan ports down the top tree
set sum_x 0.0
set sum_y 0.0
for {set chain 0} {$chain < 7} {incr chain} {
  lassign [restitch_place [dict get $::restitch_head_insts $chain]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set core_order [lindex [restitch_order [dict get $units core_clk] 0 [expr {$sum_x / 7}] [expr {$sum_y / 7}] 0] 0]

# Cut the core_clk order into seven chains
# The lengths must lie within 2 of each other, as the scan shift check
# requires. Among the cuts that allow it, those on the unit boundaries that
# part the highest tree levels are taken, because a cut saves that link.
set depth [llength [lindex $core_order 0 0]]
set total 0
set at_end {}
set index 0
foreach unit $core_order {
  incr total [llength [lindex $unit 3]]
  dict set at_end $total $index
  incr index
}
set best ""
foreach low [list [expr {$total / 7 - 1}] [expr {$total / 7}]] {
  set high [expr {$low + 2}]
  set states [dict create 0 {0 {}}]
  for {set chain 1} {$chain < 7} {incr chain} {
    set reached {}
    dict for {count state} $states {
      lassign $state score cuts
      for {set length $low} {$length <= $high} {incr length} {
        set end [expr {$count + $length}]
        set rest [expr {$total - $end}]
        if {![dict exists $at_end $end] || $rest < (7 - $chain) * $low || $rest > (7 - $chain) * $high} continue
        set i [dict get $at_end $end]
        set gain [expr {$score + $depth - [restitch_class [lindex $core_order $i 0] [lindex $core_order $i+1 0]]}]
        if {![dict exists $reached $end] || [lindex [dict get $reached $end] 0] < $gain} {
          dict set reached $end [list $gain [concat $cuts $i]]
        }
      }
    }
    set states $reached
  }
  dict for {count state} $states {
    if {$best eq "" || [lindex $state 0] > [lindex $best 0]} {
      set best $state
    }
  }
}
if {$best eq ""} {
  utl::error FLW 927 "scan_restitch: no cut of $total core_clk flip-flops gives seven chains within 2 of each other"
}
set cuts [lindex $best 1]
set chains {}
set from 0
foreach cut [concat $cuts [list [expr {[llength $core_order] - 1}]]] {
  lappend chains [concat {*}[lmap unit [lrange $core_order $from $cut] {lindex $unit 3}]]
  set from [expr {$cut + 1}]
}

# Order bus_clk from west to east
lassign [restitch_place [dict get $::restitch_head_insts 7]] x y
lappend chains [concat {*}[lmap unit [lindex [restitch_order [dict get $units bus_clk] 0 $x $y 1] 0] {lindex $unit 3}]]

# Remove the buffers that feed only scan inputs
# They are the hold and wire buffers of the old links. The repairs after
# this step buffer the new links where they need it.
set removed {}
foreach buffer $link_buffers {
  dict incr removed [[$buffer getMaster] getName]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set masters [join [lmap {master count} $removed {expr {"$count $master"}}] ", "]
puts "scan_restitch: [llength $link_buffers] buffers removed from scan links[expr {$masters eq "" ? "" : " ($masters)"}]"
puts "scan_restitch: $shared buffers of functional nets fed a scan input and are left to their other loads"

# Take the scan inputs and chain ends off their old nets
set old_nets {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
}
foreach inst $out_buffers {
  set iterm [$inst findITerm A]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
}

# Link each flip-flop to the next, from scan_head_N to scan_out_buffer_N
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [[[dict get $::restitch_head_insts $chain] findITerm Y] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }
  [[lindex $out_buffers $chain] findITerm A] connect $previous
}

# Destroy the old link nets left with no loads
set destroyed 0
foreach net [dict keys $old_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbNet_destroy $net
    incr destroyed
  }
}
puts "scan_restitch: $destroyed old link nets destroyed"

# Trace the new chains and check them
set ::restitch_link_only {}
lassign [restitch_trace $flops] after
lassign [restitch_measure $after] after_counts after_buffered after_wire
set seen {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [lindex $after $chain] order loaded tail
  if {$tail ne [lindex $out_buffers $chain]} {
    utl::error FLW 928 "scan_restitch: chain $chain does not end on scan_out_buffer_$chain"
  }
  if {[llength $order] == 0} {
    utl::error FLW 929 "scan_restitch: chain $chain is empty"
  }
  set expected [expr {$chain == 7 ? "bus_clk" : "core_clk"}]
  foreach inst $order {
    if {[dict get $clocks $inst] ne $expected || [dict exists $seen $inst]} {
      utl::error FLW 930 "scan_restitch: [$inst getName] is on chain $chain twice or on the wrong clock"
    }
    dict set seen $inst 1
  }
  if {[dict exists $first_stages [[[lindex $order end] findITerm QN] getNet]]} {
    utl::error FLW 931 "scan_restitch: chain $chain ends on a synchronizer first stage"
  }
}
if {[dict size $seen] != [llength $flops]} {
  utl::error FLW 932 "scan_restitch: [expr {[llength $flops] - [dict size $seen]}] scan flip-flops are on no chain"
}
foreach {first second} $second_stages {
  set follows 0
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[$iterm getInst] eq $second && [[$iterm getMTerm] getName] eq "SI"} {
      set follows 1
    }
  }
  if {!$follows} {
    utl::error FLW 933 "scan_restitch: synchronizer [$second getName] does not follow [$first getName]"
  }
}

# Report links by class, wire and chain lengths
set labels {}
for {set level 0} {$level <= $depth} {incr level} {
  if {$level == 0} {
    set label "across L0 branches"
  } elseif {$level == $depth} {
    set label "same gate copy"
  } elseif {$level == $depth - 1} {
    set label "other copy under one leaf"
  } elseif {$level == $depth - 2} {
    set label "other leaf under one L[expr {$level - 1}]"
  } else {
    set label "other L$level under one L[expr {$level - 1}]"
  }
  lappend labels core_clk $level $label
}
foreach level {0 1 2 3} label {"across bus tree leaves" "other copy under one bus leaf" "other buffer under one copy" "same last buffer"} {
  lappend labels bus_clk $level $label
}
puts [format "scan_restitch: %-8s %-30s %8s %12s %8s" clock "link class" before "(buffered)" after]
foreach {clock level label} $labels {
  set key "$clock $level"
  puts [format "scan_restitch: %-8s %-30s %8d %12s %8d" $clock $label \
    [expr {[dict exists $before_counts $key] ? [dict get $before_counts $key] : 0}] \
    "([expr {[dict exists $before_buffered $key] ? [dict get $before_buffered $key] : 0}])" \
    [expr {[dict exists $after_counts $key] ? [dict get $after_counts $key] : 0}]]
}
foreach clock {core_clk bus_clk} {
  puts [format "scan_restitch: %s scan wire %.1f um before, %.1f um after" $clock \
    [dict get $before_wire $clock] [dict get $after_wire $clock]]
}
puts "scan_restitch: chain lengths after [lmap chain $after {llength [lindex $chain 0]}]"
puts [format "scan_restitch: done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
