# core_clk top tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set trunk_step $::env(CTS_TRUNK_STEP)
set ::tree_leaf_sinks $::env(CTS_LEAF_SINKS)
set ::tree_trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::tree_top_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::tree_master [$db findMaster BUFx12f_ASAP7_75t_L]

# Give the centre of a pin's box in um
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the sinks under the core_clk pin, through buffers
# Buffers on the way are placement's repair buffers on the pin's net. They
# are taken out, because the tree below replaces them.
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^BUF} $name]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(ICG|SDF|DFF)} $name]} {
      lappend sinks $iterm
    } else {
      error "cts_tree: unexpected load [$inst getName] ($name) on the core_clk tree"
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
# Add the macro clock pins that cts_pre.tcl took off core_clk
lappend sinks {*}$::macro_clock_pins
foreach inst $old_buffers {
  set out_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$out_net ne $port_net} {
    odb::dbNet_destroy $out_net
  }
}
puts "cts_tree: [llength $sinks] sinks under core_clk, [llength $old_buffers] placement buffers taken out"

# Add a clock buffer fed from a net and return its output net
set ::tree_buffers 0
proc tree_buffer {master feed x y tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clktree_${tag}_$::tree_buffers
  incr ::tree_buffers
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Give the centre of a list of sinks in um
proc sink_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach iterm $group {
    lassign [pin_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $group]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Give the half perimeter of the sinks' box and whether it is wide
proc sink_box {group} {
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$w + $h}] [expr {$w >= $h}]]
}

# Split a list of sinks in two at the median of its longer side
# Ties go to the other coordinate and then the name, so the split is
# repeatable.
proc split_half {group} {
  lassign [sink_box $group] span wide
  set keyed {}
  foreach iterm $group {
    lassign [pin_centre $iterm] x y
    set name [[$iterm getInst] getName]
    lappend keyed [expr {$wide ? [list $x $y $name $iterm] : [list $y $x $name $iterm]}]
  }
  set keyed [lsort -command {apply {{a b} {
    foreach i {0 1} {
      set d [expr {[lindex $a $i] - [lindex $b $i]}]
      if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
    }
    return [string compare [lindex $a 2] [lindex $b 2]]
  }}} $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [list [lmap k [lrange $keyed 0 [expr {$half - 1}]] {lindex $k 3}] \
    [lmap k [lrange $keyed $half end] {lindex $k 3}]]
}

# Split a list of sinks into up to four parts
proc split_four {group} {
  if {[llength $group] < 4} {
    return [lmap iterm $group {list $iterm}]
  }
  set parts {}
  foreach half [split_half $group] {
    lappend parts {*}[split_half $half]
  }
  return $parts
}

# Build the tree under one buffer's output net
# Every sink ends the same number of levels below the root, so only the
# buffers at level depth - 1 drive sinks.
set ::tree_levels {}
proc build_level {net group level depth} {
  if {$level == $depth} {
    foreach iterm $group {
      $iterm connect $net
    }
    dict incr ::tree_levels sinks_at_leaves [llength $group]
    return
  }
  set master [expr {$level < $depth - 1 ? $::tree_top_master : $::tree_master}]
  foreach part [split_four $group] {
    lassign [sink_centre $part] x y
    set child [tree_buffer $master $net $x $y L$level]
    dict incr ::tree_levels level_$level
    build_level $child $part [expr {$level + 1}] $depth
  }
}

# Build the trunk from the pin to the root at the sinks' centre
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
lassign [sink_centre $sinks] root_x root_y
set core [$block getCoreArea]
set start_x [expr {min(max($pin_x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
set start_y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
set length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
set net [tree_buffer $::tree_top_master $port_net $start_x $start_y trunk]
for {set i 1} {$i <= $steps} {incr i} {
  set f [expr {double($i) / $steps}]
  set net [tree_buffer $::tree_trunk_master $net \
    [expr {$start_x + $f * ($root_x - $start_x)}] [expr {$start_y + $f * ($root_y - $start_y)}] trunk]
}
puts [format "cts_tree: trunk of %d buffers over %.1f um from (%.1f, %.1f) to the root at (%.1f, %.1f)" \
  [expr {$steps + 1}] $length $start_x $start_y $root_x $root_y]

# Build the quad tree below the root, about CTS_LEAF_SINKS sinks to a leaf
set depth [expr {max(1, int(ceil(log([llength $sinks] / double($::tree_leaf_sinks)) / log(4.0))))}]
build_level $net $sinks 0 $depth
dict for {key count} $::tree_levels {
  puts "cts_tree: $key $count"
}
puts "cts_tree: $::tree_buffers buffers in the top tree"

# Connect and legalize the tree's buffers
global_connect
detailed_placement

# Hand the gated nets and bus_clk to the tree builder as its roots
# A core_clk gate with at most CTS_DIRECT_SINKS registers drives them with
# no buffer and is left out.
set direct_sinks $::env(CTS_DIRECT_SINKS)
set core_gates {}
foreach iterm [lrange $sinks 0 end-[llength $::macro_clock_pins]] {
  dict set core_gates [[$iterm getInst] getName] 1
}
set roots {}
set direct 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  if {[dict exists $core_gates [$inst getName]] && [llength [$net getITerms]] - 1 <= $direct_sinks} {
    $net setSigType CLOCK
    incr direct
    continue
  }
  lappend roots [$net getName]
}
puts "cts_tree: $direct core_clk gates drive their registers directly"
lappend roots [[[$block findBTerm bus_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $roots " "]]
puts "cts_tree: the tree builder gets [llength $roots] root nets"
