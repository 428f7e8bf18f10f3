# ECO repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_round.odb 3_place.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]
set round $::env(ECO_ROUND)
set spef $::env(RESULTS_DIR)/5_4_round${round}.spef

# Bar the flow's don't-use cells (see flow/eco.tcl)
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SLEW_MARGIN) 20

# Set the margins
# Every net that a round leaves alone is timed from its extraction, so the
# margins cover only the nets that the round adds or reroutes, which are
# short hold buffer nets next to their loads.
set hold_margin 5
set setup_margin 20

# Put a delay buffer before each endpoint that the hold repair left
# The resizer can stop with endpoints unrepaired (RSZ-0064). Each pass puts
# one buffer before such an endpoint's pin.
proc mend_hold {round passes cell} {
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                        -group_path_count 200 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path_end endpoint]]
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin [lsort -unique $pins] {
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name eco_round${round}_hold_$inserted -net_name eco_round${round}_hold_net_$inserted
    }
    puts "eco round $round: pass $pass put a delay buffer before [llength [lsort -unique $pins]] pins"
  }
  return $inserted
}

# List the pins over their slew limit from the checker's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Give a pin's place in um
proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Size up the driver of each pin that design repair left over its slew limit
# Design repair sizes a net from the Steiner estimate of its wire, and so
# misses a net whose route detours. A driver that is already large keeps
# its size, and a new buffer at the centre of the slow pins takes them and
# the net's other loads within 20 um of that centre, so that the long
# route ends on one input. Returns the number of cells sized or added.
proc mend_slew {round cell} {
  set sized 0
  set slow {}
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach net_pin [get_pins -of_objects $net] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver [get_cells -of_objects $net_pin]
      }
    }
    if {$driver eq ""} {
      puts "eco round $round: $name, over its slew limit, has no driving cell in the design"
      continue
    }
    set master [get_property $driver ref_name]
    if {[regexp {^BUFx[2-5]f?_} $master]} {
      replace_cell $driver $cell
      puts "eco round $round: [get_full_name $driver] from $master to $cell for $name"
      incr sized
    } elseif {[get_property $pin direction] eq "input"} {
      dict lappend slow [get_full_name $net] $pin
    } else {
      puts "eco round $round: $name, over its slew limit, is driven by $master and left"
    }
  }

  # Split the nets whose drivers keep their size
  dict for {net_name pins} $slow {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [pin_place $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    set loads {}
    foreach net_pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $net_pin direction] ne "input"} continue
      lassign [pin_place $net_pin] x y
      if {$net_pin in $pins || abs($x - $centre_x) + abs($y - $centre_y) <= 20.0} {
        lappend loads $net_pin
      }
    }
    incr sized
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $centre_x $centre_y] \
      -buffer_name eco_round${round}_slew_$sized -net_name eco_round${round}_slew_net_$sized
    puts [format "eco round %d: %s split, %d slow pins and %d loads in all moved to a %s at (%.1f, %.1f)" \
      $round $net_name [llength $pins] [llength $loads] $cell $centre_x $centre_y]
  }
  return $sized
}

# Repair on the extraction, with estimates for what the repair adds
# The extraction comes from eco_extract.tcl in a session of its own,
# because the extractor drops the router's patches from the database.
read_spef $spef
read_constraints
set misses [rule_misses]
report_state "eco round $round: extracted"
set masters [placed_masters $block]
set every_master [all_masters $block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
estimate_parasitics -placement
read_spef $spef
read_constraints
if {$misses > 0} {
  repair_design_helper
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -skip_buffer_removal -verbose
set sized [mend_slew $round BUFx6f_ASAP7_75t_L]
set mended [mend_hold $round 4 BUFx2_ASAP7_75t_L]
report_state "eco round $round: repaired, $sized buffers sized up and $mended delay buffers put in by hand,"
if {[rule_misses] > 0} {
  report_check_types -max_slew -max_capacitance -violators
}

set kept [legalize_changed $block $masters]
puts "eco round $round: [expr {[llength [$block getInsts]] - $cells_before}] more cells,\
  [expr {[dict size $masters] - $kept}] resized, $kept kept in place"
global_connect

# Route the changed nets only
# The other nets keep their wires. The incremental global route gives the
# changed nets new guides, and their wires are taken off.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round${round}.rpt
set cleared 0
foreach net [changed_nets $block $every_master] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr cleared
}
puts "eco round $round: $cleared changed nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_round${round}_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_round.odb
puts "eco round $round: routed and written"
