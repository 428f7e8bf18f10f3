# Clock net split on the global routes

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

# Split the clock nets that are slow on their global routes
# A net whose wire delay to a load exceeds the limit has its loads parted in
# two by place, and the far half gets a copy of the driver beside it. A copy
# at the far half's centre would only move the long wire onto the net above.
# Returns the number of copies.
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
    # Leave the core_clk top tree whole, because the groups below it are
    # balanced with its long nets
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
