# Clock nets split on the global routes
#
# The clock tree is built and balanced on placement's wire estimate. The
# routes of the gated trees' upper nets are much slower than that: in run
# 15 the second-level net under the write-beat buffer 6's gate (a BUFx12f
# for 13 leaf buffers over 53 by 101 um, 268 um of wire on M5 to M7) reached
# one leaf after 73 ps of wire, and another after 11 ps, so that gate's
# registers spread over 90 ps after routing where the clock-tree stage
# had seen 26 ps; leaf buffer inputs on the write-beat buffer 1's net
# reached 342 ps of slew.
#
# grt_split_clock_nets times the clock nets that drive clock buffers or
# gates on the global routes, and splits each net whose wire delay to a
# load exceeds the limit: the loads are parted in two by place, and the
# part farther from the driver gets a copy of the driver of its own, fed
# from the driver's input and placed beside it, so that each half carries
# half the wire and load. Placed at the far part's centre instead, the
# copies moved the long wire onto the net above and, on run 15's tree,
# took the skew on the global routes from 162 to 276 ps. Only buffers are
# copied, each as the same cell, so the function is unchanged. It returns
# the number of copies.
#
# The top tree of core_clk (flow/cts_tree.tcl, buffers named clktree_*) is
# left whole: its nets are long by design, and the clock-tree stage has
# balanced the groups below it with those nets as they are. On run 18's
# trial G the split gave the root's net a copy of the root for its two
# southern branches (160 um of wire, a third of it on M3 to M5) and another
# to one second-level net; the southern half of the tree then arrived
# about 20 ps later than the northern half once routed in detail and
# extracted, and the spread of the core_clk registers on the global routes
# rose from 49.7 to 54.3 ps.

# Give the latest rising arrival at a pin in ps, or "" if none
proc grt_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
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

# Give the STA pin of an ITerm
proc grt_clock_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Part loads in two by place (two-means, from the two loads farthest apart
# along the longer side)
proc grt_clock_halves {loads} {
  set points {}
  foreach iterm $loads {
    lappend points [[$iterm getInst] getLocation]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set values [lmap p $points {lindex $p $axis}]
  set low [lsearch -exact $values [tcl::mathfunc::min {*}$values]]
  set high [lsearch -exact $values [tcl::mathfunc::max {*}$values]]
  set centres [list [lindex $points $low] [lindex $points $high]]
  for {set pass 0} {$pass < 8} {incr pass} {
    set parts {{} {}}
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] x y
      set best 0
      set best_distance ""
      for {set k 0} {$k < 2} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset parts $best [concat [lindex $parts $best] $i]
    }
    for {set k 0} {$k < 2} {incr k} {
      set members [lindex $parts $k]
      if {[llength $members] == 0} continue
      set sx 0
      set sy 0
      foreach i $members {
        lassign [lindex $points $i] x y
        incr sx $x
        incr sy $y
      }
      lset centres $k [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
  }
  return [list $parts $centres]
}

proc grt_split_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set copies 0
  set checked 0
  # Collect first, since splitting adds nets
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    # Clock gates are not copied: only buffers, whose copies change no logic
    if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} continue
    if {[string match clktree_* [$driver_inst getName]]} continue
    # Nets that feed registers or macros directly are leaf clusters and
    # stay whole; the tree builder's dummy loads move with the buffers
    set loads {}
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        incr buffers
      } elseif {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        incr sinks
      }
    }
    if {$buffers < 4 || $sinks > 0} continue
    lappend candidates [list $net $driver $loads]
  }
  foreach candidate $candidates {
    lassign $candidate net driver loads
    incr checked
    set start [grt_clock_arrival [grt_clock_pin $driver]]
    if {$start eq ""} continue
    set worst 0.0
    foreach iterm $loads {
      set time [grt_clock_arrival [grt_clock_pin $iterm]]
      if {$time ne ""} {
        set worst [expr {max($worst, $time - $start)}]
      }
    }
    if {$worst <= $limit_ps} continue

    # The half whose centre lies farther from the driver moves
    lassign [grt_clock_halves $loads] parts centres
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] dx dy
    set far 0
    set far_distance -1
    for {set k 0} {$k < 2} {incr k} {
      lassign [lindex $centres $k] cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {[llength [lindex $parts $k]] > 0 && $distance > $far_distance} {
        set far $k
        set far_distance $distance
      }
    }
    set moving [lindex $parts $far]
    if {[llength $moving] == 0 || [llength $moving] == [llength $loads]} continue

    set name clock_split_copy_$::grt_clock_copies
    incr ::grt_clock_copies
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach i $moving {
      set iterm [lindex $loads $i]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $dx $dy
    $copy setPlacementStatus PLACED
    incr copies
    puts [format "grt: %s, %.1f ps of wire to its latest load, %d of %d loads moved to %s" \
      [$net getName] $worst [llength $moving] [llength $loads] $name]
  }
  puts "grt: $checked clock nets that feed clock buffers timed, $copies split"
  return $copies
}
set ::grt_clock_copies 0
