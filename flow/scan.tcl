# Scan insertion

# Follow a pin back through buffers, inverters and clock gates to its source,
# a port or the output pin of another cell
proc scan_source {iterm} {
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
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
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

# Name a source for messages
proc scan_source_name {source} {
  if {$source eq ""} {
    return "nothing"
  }
  if {[string match *dbBTerm $source]} {
    return [$source getName]
  }
  return "[[$source getInst] getName]/[[$source getMTerm] getName]"
}

# Give an output pin a net, creating one if it has none
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Add a buffer between a port and the chain, placed at the port
proc scan_port_buffer {from_net to_net bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order placed items along a serpentine of bands
# Each item is {x y payload}. Bands run along x and are 10 um tall, or along
# y and 10 um wide.
proc scan_serpentine {items axis} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    if {$axis eq "y"} {
      lassign [list $y $x] x y
    }
    set band [expr {int($y) / 10000}]
    set along [expr {$band % 2 == 0 ? int($x) : -int($x)}]
    lappend keyed [list $band $along $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Find the clock gate that drives a flip-flop's clock pin, or the root
proc scan_clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return root
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      return [[$driver getInst] getName]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      return root
    }
  }
}

# Order flip-flop groups by tile, and gate by gate inside each tile
# A scan path between two gated subtrees sees their whole skew at hold, and
# the registers of one gate are often spread bit by bit across a wide area.
# Tiles of 30 um keep the chain local while such paths stay few.
proc scan_order {groups axis} {
  set tile_size 30000
  set tiles {}
  foreach group $groups {
    lassign [[lindex $group 0] getLocation] x y
    set tile [list [expr {$x / $tile_size}] [expr {$y / $tile_size}]]
    dict lappend tiles $tile [list $x $y $group [scan_clock_gate [lindex $group 0]]]
  }
  set ordered_tiles {}
  set gate_runs 0
  dict for {tile members} $tiles {
    set by_gate {}
    foreach member $members {
      dict lappend by_gate [lindex $member 3] [lrange $member 0 2]
    }
    set gates {}
    dict for {gate items} $by_gate {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
      }
      set count [llength $items]
      lappend gates [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [scan_serpentine $items $axis]]
      incr gate_runs
    }
    lassign $tile column row
    set centre_x [expr {($column + 0.5) * $tile_size}]
    set centre_y [expr {($row + 0.5) * $tile_size}]
    lappend ordered_tiles [list $centre_x $centre_y [concat {*}[scan_serpentine $gates $axis]]]
  }
  puts "scan: [llength $groups] groups in [dict size $tiles] tiles, $gate_runs runs of one clock gate"
  return [concat {*}[scan_serpentine_tiles $ordered_tiles $axis $tile_size]]
}

# Order tiles along a serpentine of tile rows
proc scan_serpentine_tiles {items axis size} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    if {$axis eq "y"} {
      lassign [list $y $x] x y
    }
    set band [expr {int($y) / $size}]
    set along [expr {$band % 2 == 0 ? int($x) : -int($x)}]
    lappend keyed [list $band $along $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan flip-flops already in the design
# This script serves two hooks. After the floorplan there are none yet, and it
# swaps the flip-flops. After global placement it stitches them by location.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

if {[llength $scan_flops] == 0} {
  # Swap every flip-flop for its scan twin
  # SDFH has the same inverted output as DFFHQN, so QN keeps its function and
  # the scan path through SI is inverted at every stage.
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan: port scan_en has no net"
  }
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} scan_name]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name 0 $module]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $refused] > 0} {
    utl::error FLW 912 "scan: [llength $refused] flip-flops have no scan twin: [lrange $refused 0 9]"
  }
  global_connect
  puts "scan: swapped $swapped flip-flops for SDFH"
  return
}

# Sort the flip-flops by clock and find the synchronizers
set domains {core_clk {} bus_clk {}}
set first_stages {}
foreach inst $scan_flops {
  set clock [scan_source_name [scan_source [$inst findITerm CLK]]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 913 "scan: [$inst getName] is clocked by $clock"
  }
  set data [scan_source [$inst findITerm D]]
  if {[string match *dbBTerm $data] && [regexp {_rst_n$} [$data getName]]} {
    dict set first_stages [[$inst findITerm QN] getNet] $inst
  }
}

# Keep each synchronizer's two stages together
# A chain that left a first stage's output for another flip-flop or a port
# would spread a metastable value, so the second stage always follows it.
set second_stages {}
foreach inst $scan_flops {
  set data [scan_source [$inst findITerm D]]
  if {$data ne "" && ![string match *dbBTerm $data] && [dict exists $first_stages [$data getNet]]} {
    dict set second_stages [dict get $first_stages [$data getNet]] $inst
  }
}
if {[dict size $second_stages] != [dict size $first_stages]} {
  utl::error FLW 914 "scan: [dict size $first_stages] synchronizer first stages but [dict size $second_stages] second stages"
}
set groups {core_clk {} bus_clk {}}
foreach inst $scan_flops {
  if {$inst in [dict values $second_stages]} {
    continue
  }
  set group [list $inst]
  if {[dict exists $second_stages $inst]} {
    lappend group [dict get $second_stages $inst]
  }
  set clock [scan_source_name [scan_source [$inst findITerm CLK]]]
  dict lappend groups $clock $group
}
puts "scan: [llength [dict get $groups core_clk]] core_clk groups, [llength [dict get $groups bus_clk]] bus_clk groups, [dict size $first_stages] synchronizers"

# Cut the core_clk order into seven chains and give bus_clk the eighth
# The bus chain runs west to east, from scan_in[7] to scan_out[7].
set core_order [scan_order [dict get $groups core_clk] x]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < 7} {incr chain} {
  set from [expr {$chain * $total / 7}]
  set to [expr {($chain + 1) * $total / 7 - 1}]
  lappend chains [concat {*}[lrange $core_order $from $to]]
}
lappend chains [concat {*}[scan_order [dict get $groups bus_clk] y]]

# Stitch each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0} {
    utl::error FLW 915 "scan: chain $chain is empty"
  }

  # Drive the first SI from scan_in through a port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  scan_port_buffer $in_net $head_net $in_port "scan_in_buffer_$chain"
  set previous $head_net

  # Link each flip-flop to the next
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_output_net [$inst findITerm QN] "scan_link_[$inst getId]"]
  }

  # Replace the tie cell on scan_out with a buffer from the last QN
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver eq "" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 916 "scan: scan_out\[$chain\] is driven by [scan_source_name $driver], not a tie cell"
  }
  set tie [$driver getInst]
  $driver disconnect
  odb::dbInst_destroy $tie
  scan_port_buffer $previous $out_net $out_port "scan_out_buffer_$chain"

  set clock [scan_source_name [scan_source [[lindex $flops 0] findITerm CLK]]]
  puts "scan: chain $chain on $clock, [llength $flops] flip-flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

global_connect
