# Abstract and pin order

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)

# Write the abstract
# Every layer that the slice uses is covered whole. Signals fill M2 to M7
# over the macros and the logic alike, so the gaps between shapes are of no
# use to the top, and a cover keeps its router clear of wires that the
# abstract would otherwise have to list shape by shape.
puts "views: abstract LEF"
write_abstract_lef -bloat_occupied_layers $out/l2_slice.lef

# Find each signal port's side and place
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    error "views: port $name has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMax] >= [$die yMax]} {
    set side N
    set position [expr {($x - [$die xMin]) / $micron}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set side E
    set position [expr {($y - [$die yMin]) / $micron}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set side S
    set position [expr {($x - [$die xMin]) / $micron}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set side W
    set position [expr {($y - [$die yMin]) / $micron}]
  } else {
    error "views: port $name is not on the die edge"
  }
  set direction [string tolower [$term getIoType]]
  lappend rows [list [string first $side NESW] $position $side $layer $direction $name]
}

# Write the pin order, by side and then along it
puts "views: pin order"
set file [open $out/l2_slice.pins w]
puts $file "# side position_um layer direction port"
foreach row [lsort -real -index 1 $rows] {
  lassign $row order position side layer direction name
  lappend sorted($order) [format "%s %.3f %s %s %s" $side $position $layer $direction $name]
}
foreach order {0 1 2 3} {
  if {[info exists sorted($order)]} {
    puts $file [join $sorted($order) "\n"]
  }
}
close $file
puts "views: [llength $rows] ports in the pin order"
