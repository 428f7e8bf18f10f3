# Slice floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the macros and the cells
# Count each flip-flop at the size of its scan twin, which replaces it after
# the floorplan.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: macros %.0f um2, cells %.0f um2 with scan" $macro_area $cell_area]

# Order the macros of one kind by instance name, so that generate indices
# give way and half
proc sorted_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Size the core
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]

# Keep room for the two data rows and their strips
set data_width 16.72
set data_height 84.0
set pair_channel 10.0
set edge_strip 5.0
set halo 2.0
set row_width [expr {4 * (2 * $data_width + $pair_channel) + 3 * (2 * $halo + 1.0) + 2 * $edge_strip}]
if {$core_width < $row_width} {
  set core_width [expr {$site_width * ceil($row_width / $site_width)}]
}
set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f, utilization %.3f" $core_width $core_height \
  [expr {$core_height / $core_width}] [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]]

# Initialize the die
# The margin is a whole number of rows and sites, so the core stays on the
# placement grid. DIE_AREA and CORE_AREA are set too, because the flow
# initializes the same floorplan again after this hook, which keeps the
# macros and pins placed here.
set margin_x [expr {50 * $site_width}]
set margin_y [expr {10 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Split the height into bands
# The central channel and the rows are fixed, and the bands share what is
# left as 75 to 55, the south band holding the larger pipeline logic.
set central_channel 22.0
set band_height [expr {$core_height - 2 * $data_height - $central_channel}]
set south_band [expr {$band_height * 75.0 / 130.0}]
set south_row_y [expr {$core_y0 + $south_band}]
set north_row_y [expr {$south_row_y + $data_height + $central_channel}]

# Spread the data pairs over the rows
set pair_width [expr {2 * $data_width + $pair_channel}]
set pair_gap [expr {($core_width - 2 * $edge_strip - 4 * $pair_width) / 3.0}]
set data_macros [sorted_macros fakeram_256x128]
if {[llength $data_macros] != 16} {
  utl::error FLW 901 "floorplan: found [llength $data_macros] fakeram_256x128 macros, expected 16"
}

# Place the data macros
# Way w is macros 2w (low half, west) and 2w+1 (high half, east). Both halves
# face the pair channel with their pins, and the south row is flipped about x
# so that rd_out faces the central channel.
for {set index 0} {$index < 16} {incr index} {
  set inst [lindex $data_macros $index]
  set way [expr {$index / 2}]
  set half [expr {$index % 2}]
  set column [expr {$way % 4}]
  set pair_x [expr {$core_x0 + $edge_strip + $column * ($pair_width + $pair_gap)}]
  set x [expr {$half == 0 ? $pair_x : $pair_x + $data_width + $pair_channel}]
  if {$way < 4} {
    set y $south_row_y
    set orient [expr {$half == 0 ? "R180" : "MX"}]
  } else {
    set y $north_row_y
    set orient [expr {$half == 0 ? "MY" : "R0"}]
  }
  puts [format "floorplan: way %d half %d %s at %.3f %.3f %s" $way $half [$inst getName] $x $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Keep cells out of the edge strips beside both data rows
# Cells between the core edge and a row's first macro have only the M5 to
# M7 tracks over that macro for their wires, and global routing overflows
# there. Each blockage spans the row's height and its halos.
set row_x0 [expr {$core_x0 + $edge_strip}]
set row_x1 [expr {$core_x1 - $edge_strip}]
foreach row_y [list $south_row_y $north_row_y] {
  set y0 [expr {round(($row_y - $halo) * $dbu)}]
  set y1 [expr {round(($row_y + $data_height + $halo) * $dbu)}]
  foreach {x0 x1} [list $core_x0 $row_x0 $row_x1 $core_x1] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1]
    puts [format "floorplan: placement blockage %.3f %.3f %.3f %.3f" $x0 [expr {$y0 / double($dbu)}] \
      $x1 [expr {$y1 / double($dbu)}]]
  }
}

# Place the overflow macro
# It sits at the top of the south band under the middle of the south row,
# flipped about x so that rd_out faces the row and the central channel.
set overflow [lindex [sorted_macros fakeram7_64x256] 0]
set overflow_width 33.25
set overflow_height 46.8
set overflow_x [expr {($core_x0 + $core_x1 - $overflow_width) / 2.0}]
set overflow_y [expr {$south_row_y - 2 * $halo - $overflow_height}]
puts [format "floorplan: overflow %s at %.3f %.3f MX" [$overflow getName] $overflow_x $overflow_y]
place_macro -macro_name [$overflow getName] -location [list $overflow_x $overflow_y] -orientation MX

# Place the tag macros
# The four tag macros stand west of the overflow macro in two tiers, mirrored
# so that all their pins face one channel, at the middle of the south band.
set tag_macros [sorted_macros fakeram7_128x64]
set tag_width 16.72
set tag_height 21.6
# Stack the tiers with their halos touching. A sliver of rows between them
# leaves stubs of M7 straps that can miss every M8 strap of their net.
set tier_gap [expr {2 * $halo}]
set band_middle [expr {($core_y0 + $south_row_y - 2 * $halo) / 2.0}]
set tag_center [expr {($core_x0 + $edge_strip + $overflow_x - 2 * $halo) / 2.0}]
for {set index 0} {$index < [llength $tag_macros]} {incr index} {
  set inst [lindex $tag_macros $index]
  set tier [expr {$index / 2}]
  set x [expr {$index % 2 == 0 ? $tag_center - $pair_channel / 2.0 - $tag_width : $tag_center + $pair_channel / 2.0}]
  set y [expr {$band_middle - $tag_height - $tier_gap / 2.0 + $tier * ($tag_height + $tier_gap)}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  puts [format "floorplan: tag %d %s at %.3f %.3f %s" $index [$inst getName] $x $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Place the state register files
# The two banks stand east of the overflow macro, mirrored to share a pin
# channel, at the middle of the south band.
set state_macros [sorted_macros fakeregfile_64x64]
set state_width 8.36
set state_height 28.0
set state_center [expr {($overflow_x + $overflow_width + 2 * $halo + $core_x1 - $edge_strip) / 2.0}]
set state_y [expr {$band_middle - $state_height / 2.0}]
for {set index 0} {$index < [llength $state_macros]} {incr index} {
  set inst [lindex $state_macros $index]
  set x [expr {$index % 2 == 0 ? $state_center - $pair_channel / 2.0 - $state_width : $state_center + $pair_channel / 2.0}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  puts [format "floorplan: state %d %s at %.3f %.3f %s" $index [$inst getName] $x $state_y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $state_y] -orientation $orient
}

# Check the macro count
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed != 23} {
  utl::error FLW 902 "floorplan: placed $placed macros, expected 23"
}

# Collect the pins of each interface
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([a-z]+)_} $name -> prefix
  if {$prefix eq "scan"} {
    set prefix [expr {[string match {*\[7\]} $name] ? "scan7" : "scan"}]
  }
  if {$name in {core_clk core_rst_n bus_clk bus_rst_n}} {
    set prefix $name
  }
  dict lappend pins $prefix $name
}
foreach prefix [dict keys $pins] {
  dict set pins $prefix [lsort -dictionary [dict get $pins $prefix]]
}
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set north_row_top [expr {$north_row_y + $data_height}]

# Spread a list of pins evenly over a stretch of one die edge, on M5 at the
# south and north and on M4, or the layer given, at the west and east
proc spread_pins {names side from to {side_layer M4}} {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [expr {[$die xMax] / 1000.0}]
  set die_y1 [expr {[$die yMax] / 1000.0}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      south {set location [list $position 0]}
      north {set location [list $position $die_y1]}
      west {set location [list 0 $position]}
      east {set location [list $die_x1 $position]}
    }
    if {$side in {south north}} {
      place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      set pin_size [expr {$side_layer eq "M6" ? {0.256 0.032} : {0.192 0.024}}]
      place_pin -pin_name $name -layer $side_layer -location $location -pin_size $pin_size -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
  puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" [llength $names] $side $from $to]
}

# Keep the log short because every pin snaps to its track
suppress_message PPL 70

# Place request and response pins on the south edge
# Request pins take the west half and response pins the east half, with the
# core clock, its reset and the scan pins in the middle.
spread_pins [dict get $pins req] south [expr {$core_x0 + 2}] [expr {$center_x - 8}]
spread_pins [dict get $pins scan] south [expr {$center_x - 8}] [expr {$center_x - 1}]
spread_pins {core_clk} south [expr {$center_x - 0.5}] [expr {$center_x + 0.5}]
spread_pins {core_rst_n} south [expr {$center_x + 0.5}] [expr {$center_x + 1.5}]
spread_pins [dict get $pins rsp] south [expr {$center_x + 8}] [expr {$core_x1 - 2}]

# Place link pins on the north edge
spread_pins [dict get $pins fill] north [expr {$core_x0 + 2}] [expr {$center_x - 2}]
spread_pins [dict get $pins evict] north [expr {$center_x + 2}] [expr {$core_x1 - 2}]

# Place the pass-through at the north band's height, on M4 and M6
# There the bus enters and leaves on the band's own tracks, with its stages
# at the band's west and east ends, instead of crowding the north row's edge
# strip and pair channels. The band is about 55 um high, so the pins
# alternate between M4 and M6, each layer taking every other bit.
set band_y0 [expr {$north_row_top + $halo}]
set band_y1 [expr {$core_y1 - 1.0}]
foreach {side prefix} {west pt_in east pt_out} {
  set names [lsearch -all -inline [dict get $pins pt] ${prefix}*]
  set even {}
  set odd {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    if {$index % 2 == 0} {
      lappend even [lindex $names $index]
    } else {
      lappend odd [lindex $names $index]
    }
  }
  spread_pins $even $side $band_y0 $band_y1 M4
  set half_step [expr {($band_y1 - $band_y0) / [llength $odd] / 2.0}]
  spread_pins $odd $side [expr {$band_y0 + $half_step}] [expr {$band_y1 + $half_step}] M6
}

# Place the bus clock, its reset and chain 7 beside the central channel
set channel_y [expr {$south_row_y + $data_height}]
spread_pins [concat {bus_clk bus_rst_n} [lsearch -all -inline [dict get $pins scan7] scan_in*]] west $channel_y $north_row_y
spread_pins [lsearch -all -inline [dict get $pins scan7] scan_out*] east $channel_y $north_row_y

unsuppress_message PPL 70

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "floorplan: pin [$bterm getName] is not placed"
  }
}
