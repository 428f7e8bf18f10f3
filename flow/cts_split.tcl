# Clock gate split

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clone_span $::env(CTS_GATE_SPAN)
set clone_size $::env(CTS_GATE_SINKS)

# Cluster points {x y} into k groups by Lloyd's k-means
# The first centres are spread along the longer side, so the result is
# repeatable.
proc kmeans {points k} {
  set n [llength $points]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set order [lsort -real -indices [expr {$wide ? $xs : $ys}]]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $points [lindex $order [expr {int(($i + 0.5) * $n / $k)}]]]
  }
  set assign [lrepeat $n -1]
  for {set iter 0} {$iter < 50} {incr iter} {
    set changed 0
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $points $i] x y
      set best 0
      set best_d 1e30
      for {set c 0} {$c < $k} {incr c} {
        lassign [lindex $centres $c] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best $c
          set best_d $d
        }
      }
      if {[lindex $assign $i] != $best} {
        lset assign $i $best
        set changed 1
      }
    }
    if {!$changed} break
    set sums [lrepeat $k {0.0 0.0 0}]
    for {set i 0} {$i < $n} {incr i} {
      set c [lindex $assign $i]
      lassign [lindex $sums $c] sx sy sn
      lassign [lindex $points $i] x y
      lset sums $c [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    for {set c 0} {$c < $k} {incr c} {
      lassign [lindex $sums $c] sx sy sn
      if {$sn > 0} {
        lset centres $c [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      }
    }
  }
  return [list $assign $centres]
}

# Give the largest half perimeter of the clusters' boxes in um
proc cluster_spread {points assign k} {
  set worst 0.0
  for {set c 0} {$c < $k} {incr c} {
    set xs {}
    set ys {}
    foreach p $points a $assign {
      if {$a == $c} {
        lappend xs [lindex $p 0]
        lappend ys [lindex $p 1]
      }
    }
    if {[llength $xs] == 0} continue
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set worst [expr {max($worst, $spread)}]
  }
  return $worst
}

# Split each wide clock gate into copies by place
# A gate is split when its registers number more than CTS_GATE_SINKS or
# span more than CTS_GATE_SPAN um (half perimeter). Each copy is the same
# cell on the gate's clock, enable and scan-enable nets, so only the clock
# net below it is new.
set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} continue
  set sinks {}
  set points {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks $iterm
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set n [llength $sinks]
  if {$n < 2} continue
  # Raise k until both limits hold, at most to half the registers
  set k [expr {max(1, int(ceil($n / double($clone_size))))}]
  while 1 {
    lassign [kmeans $points $k] assign centres
    set spread [cluster_spread $points $assign $k]
    set largest 0
    for {set c 0} {$c < $k} {incr c} {
      set largest [expr {max($largest, [llength [lsearch -all -exact $assign $c]])}]
    }
    if {($spread <= $clone_span && $largest <= $clone_size) || $k >= $n / 2} break
    incr k
  }
  if {$k == 1} continue
  incr split_gates
  set name [$gate getName]
  set sizes [lrepeat $k 0]
  foreach a $assign {
    lset sizes $a [expr {[lindex $sizes $a] + 1}]
  }
  for {set c 0} {$c < $k} {incr c} {
    lassign [lindex $centres $c] cx cy
    set x [expr {int($cx * $dbu)}]
    set y [expr {int($cy * $dbu)}]
    if {$c == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_split$c]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set copy_net [odb::dbNet_create $block [$out_net getName]_split$c]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $sinks a $assign {
      if {$a == $c} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  puts [format "cts: %s split in %d (%s registers), widest cluster %.1f um" $name $k [join $sizes /] $spread]
}
puts "cts: $split_gates clock gates split, $gate_copies copies added"

# Connect and legalize the copies
global_connect
detailed_placement
