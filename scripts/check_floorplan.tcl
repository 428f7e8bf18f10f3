# Floorplan and scan check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Count a failed check
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

# Apply a patch to the database, used by the failure cases
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}

# Measure utilization and aspect
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
puts [format "check_floorplan: core %.1f x %.1f um, aspect %.2f, utilization %.3f" $core_width $core_height $aspect $utilization]
if {$utilization < 0.45 || $utilization > 0.60} {
  fail [format "utilization %.3f is outside 0.45 to 0.60" $utilization]
}
if {$aspect < 1.5 || $aspect > 1.7} {
  fail [format "aspect %.2f is outside 1.5 to 1.7" $aspect]
}

# Check the SLVT share of the standard cells
# Taps, fill and decap cells are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set slvt_share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
puts [format "check_floorplan: %d of %d standard cells are SLVT (%.1f%%)" $slvt $cells [expr {100 * $slvt_share}]]
if {$cells == 0 || $slvt_share > 0.32} {
  fail [format "SLVT share %.1f%% is over 32%%" [expr {100 * $slvt_share}]]
}

# Check the 2 um keep-out around every macro
set halo [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr crowded
      puts "check_floorplan: row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
puts "check_floorplan: [llength $macros] macros, $crowded with rows in their keep-out"
if {[llength $macros] != 23} {
  fail "found [llength $macros] macros, expected 23"
}
if {$crowded > 0} {
  fail "$crowded macros have rows in their keep-out"
}

# Check the data macro orientations
# The south row is flipped about x, each pair faces its pin channel, and the
# west macro of a pair is the mirrored one.
set data {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend data [list [$box yMin] [$box xMin] $inst]
  }
}
set data [lsort -integer -index 0 [lsort -integer -index 1 $data]]
set bad_orient 0
for {set index 0} {$index < [llength $data]} {incr index} {
  lassign [lindex $data $index] y x inst
  set row [expr {$index < 8 ? "south" : "north"}]
  set side [expr {$index % 2 == 0 ? "west" : "east"}]
  set expected [dict get {south {west R180 east MX} north {west MY east R0}} $row $side]
  if {[$inst getOrient] ne $expected} {
    incr bad_orient
    puts "check_floorplan: [$inst getName] in the $row row ($side of its pair) is [$inst getOrient], expected $expected"
  }
  if {$side eq "east"} {
    set west_box [[lindex [lindex $data [expr {$index - 1}]] 2] getBBox]
    set channel [expr {double($x - [$west_box xMax]) / $dbu}]
    if {$channel < 9.0 || $channel > 11.0} {
      fail [format "pair channel west of %s is %.2f um, expected 10" [$inst getName] $channel]
    }
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] ne "MX"} {
    incr bad_orient
    puts "check_floorplan: overflow macro [$inst getName] is [$inst getOrient], expected MX"
  }
}
puts "check_floorplan: [llength $data] data macros, $bad_orient with a wrong orientation"
if {[llength $data] != 16 || $bad_orient > 0} {
  fail "data and overflow macro orientation"
}

# Check the pin sides
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set rules {
  {^req_} south_west
  {^rsp_} south_east
  {^(fill|evict)_} north
  {^pt_in} west
  {^pt_out} east
  {^(core_clk|core_rst_n)$} south
  {^(bus_clk|bus_rst_n)$} west
  {^scan_in\[7\]$} west
  {^scan_out\[7\]$} east
  {^scan_} south
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box yMin] <= [$die yMin]} {
    set side [expr {[$box xMax] < $center ? "south_west" : "south_east"}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  }
  foreach {pattern expected} $rules {
    if {[regexp $pattern [$bterm getName]]} {
      break
    }
  }
  incr checked
  if {$side ne $expected && !($expected eq "south" && [string match south_* $side])} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "check_floorplan: pin [$bterm getName] is on [expr {$side eq "" ? "no edge" : $side}], expected $expected"
    }
  }
}
puts "check_floorplan: $checked pins, $misplaced on the wrong side"
if {$misplaced > 0} {
  fail "$misplaced pins on the wrong side"
}

# Check the routing layers
# Signals use M1 to M7 and the supply pins are on M8 and M9. The layers of
# routed wires are judged by signoff's routing check.
set config [read [open $::env(CHECK_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] || $top_layer ne "M7"} {
  fail "the flow's MAX_ROUTING_LAYER is not M7"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {($supply && $layer ni {M8 M9}) || (!$supply && [scan $layer M%d] > 7)} {
        incr high_pins
      }
    }
  }
}
puts "check_floorplan: routing layer limit M7, $high_pins pins out of their layers"
if {$high_pins > 0} {
  fail "$high_pins pins are out of their layers"
}

# Follow a net through buffers and inverters to the SI pins and scan ports it
# feeds
proc scan_stops {net} {
  set stops {}
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend waiting [$out getNet]
        }
      }
    }
  }
  return $stops
}

# Follow a pin back through buffers, inverters and clock gates to a port
proc source_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
}

# Trace the eight scan chains
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
puts "check_floorplan: [dict size $scan_flops] scan flip-flops, $plain other sequential cells"
if {$plain > 0} {
  fail "$plain flip-flops or latches are not on scan"
}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain == 7 ? "bus_clk" : "core_clk"}]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stops [expr {$in_net eq "NULL" ? {} : [scan_stops $in_net]}]
  set length 0
  set clocks {}
  set last ""
  while {[llength $stops] == 1 && [string match *dbITerm [lindex $stops 0]]} {
    set inst [[lindex $stops 0] getInst]
    if {[dict get $scan_flops $inst] != 0} {
      fail "chain $chain passes [$inst getName] twice or shares it"
      break
    }
    dict set scan_flops $inst [expr {$chain + 1}]
    dict set clocks [source_port [$inst findITerm CLK]] 1
    incr length
    set last $inst
    set out_net [[$inst findITerm QN] getNet]
    set stops [expr {$out_net eq "NULL" ? {} : [scan_stops $out_net]}]
  }
  set ends_on [expr {[llength $stops] == 1 ? [[lindex $stops 0] getName] : "[llength $stops] places"}]
  puts "check_floorplan: chain $chain, $length flip-flops on [join [dict keys $clocks] {, }], ends on $ends_on"
  if {$ends_on ne "scan_out\[$chain\]"} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[dict keys $clocks] ne [list $expected_clock]} {
    fail "chain $chain is not on $expected_clock alone"
  }
  if {$last ne "" && [regexp {_rst_n$} [source_port [$last findITerm D]]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
}
set missing [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$missing > 0} {
  fail "$missing scan flip-flops are on no chain"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
