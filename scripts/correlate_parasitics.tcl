# Wire estimate correlation

source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
  puts "correlate: FAIL $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {message} {
  puts "correlate: [clock format [clock seconds] -format %T] $message"
}

# Check the inputs
set odb_name [env_or CORR_ODB 5_2_drt.odb]
set sdc_name [env_or CORR_SDC 5_1_grt.sdc]
set spef_file [env_or CORR_SPEF $::env(RESULTS_DIR)/5_3_eco_before.spef]
set path_count [env_or CORR_PATHS 50]
set long_count [env_or CORR_LONG_NETS 400]
set settings_file [env_or CORR_SETTINGS ""]
set report_dir [env_or CORR_REPORTS $::env(REPORTS_DIR)]
file mkdir $report_dir
foreach file [list $::env(RESULTS_DIR)/$odb_name $::env(RESULTS_DIR)/$sdc_name $spef_file $::env(FLOW_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$settings_file ne "" && ![file readable $settings_file]} {
  fail "cannot read $settings_file"
}

# Load the routed database with the platform's wire settings
if {[catch {load_design $odb_name $sdc_name} message]} {
  fail "cannot load $odb_name: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
if {$scene eq "" || $scene eq "NULL"} {
  fail "no slow corner"
}

# Estimate clock wires on M5, as the tree and global route stages do
set_wire_rc -clock -layer M5

# Read the platform's signal wire values, which the placement estimate uses
set platform_rc {}
set channel [open $::env(SET_RC_TCL)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> res cap]} {
    dict set platform_rc signal [list $res $cap]
  } elseif {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
    dict set platform_rc $layer [list $res $cap]
  }
}
close $channel
if {![dict exists $platform_rc signal]} {
  fail "no set_wire_rc -signal line in $::env(SET_RC_TCL)"
}
lassign [dict get $platform_rc signal] signal_res signal_cap

# Read the extracted view
# The SDC picks the register that port delays count from by its clock
# arrival, so it is read after the parasitics. The SPEF is then read again,
# because a load set after read_spef is not timed until the SPEF is read.
progress "reading $spef_file"
if {[catch {
  read_spef $spef_file
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef_file
} message]} {
  fail "cannot load the extracted view: $message"
}

# Keep the worst setup paths, one per endpoint
progress "finding the $path_count worst setup paths"
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
set ranked {}
foreach end $ends {
  lappend ranked [list [get_property $end slack] $end]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
if {[llength $ranked] < $path_count} {
  fail "only [llength $ranked] setup paths in the extracted view"
}

# Convert the timer's user time units to ps
proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

proc point_list {end} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_full_name [$point pin]] [$point edge] [expr {[$point arrival] * 1e12}]]
  }
  return $points
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}]
}

# Name a path by its startpoint, endpoint and clocks
# The capture clock carries its edge. These names are the same in every
# view, where the timer's path handles are not.
proc path_key {end} {
  set edge [$end target_clk_edge]
  set capture [clock_name [get_property $end endpoint_clock]]
  if {$edge ne "" && $edge ne "NULL"} {
    append capture [$edge transition]
  }
  return [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [clock_name [get_property $end startpoint_clock]] $capture]
}

proc key_text {key} {
  lassign $key start end launch capture
  return "$start to $end ($launch to $capture)"
}

set paths {}
foreach entry $ranked {
  lassign $entry slack end
  lappend paths [dict create key [path_key $end] points [point_list $end]]
}

proc find_point {name} {
  set pin [sta::find_pin $name]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

proc point_edges {points} {
  set edges {}
  foreach point $points {
    lappend edges [lrange $point 0 1]
  }
  return $edges
}

# Time one recorded path again in the current view
# Every pin and edge of the path is given, and the path kept is the one
# with the recorded startpoint, endpoint and clocks. A port timed against
# both clocks (scan_en) gives one path for each, so more than one is asked for.
proc retime {path} {
  set points [dict get $path points]
  set start_name [lindex [dict get $path key] 0]
  set start [find_point $start_name]
  if {$start eq ""} {
    return {}
  }
  set arguments [list -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 10 -from $start]
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $points $i] name edge
    if {$i == 0 && $name eq $start_name} continue
    set pin [find_point $name]
    if {$pin eq ""} {
      return {}
    }
    if {$i < $last} {
      lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
    } else {
      lappend arguments [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $pin
    }
  }
  foreach end [find_timing_paths {*}$arguments] {
    if {[path_key $end] ne [dict get $path key]} continue
    set timed [point_list $end]
    if {[point_edges $timed] ne [point_edges $points]} continue
    return [list [ps [get_property $end slack]] $timed]
  }
  return {}
}

# Find the net that a path point loads
# A top-level port has no net of its own in the timer, so its net is
# taken from the port's terminal.
proc point_net {name} {
  set pin [find_point $name]
  if {$pin eq ""} {
    return ""
  }
  if {[$pin is_top_level_port]} {
    set term [$pin term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  } else {
    set net [$pin net]
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Drop the database's escapes, as the timer gives names without them
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc owner {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# List the nets of the paths
# A net stage runs from a driver pin to a load pin of another instance.
set path_nets {}
set net_objects {}
set db_nets {}
foreach path $paths {
  set points [dict get $path points]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [lindex $points [expr {$i - 1}] 0]
    set to [lindex $points $i 0]
    if {[owner $from] eq [owner $to] && [owner $to] ne ""} continue
    set net [point_net $to]
    if {$net eq ""} continue
    set name [get_full_name $net]
    dict set net_objects $name $net
    dict set db_nets $name [sta::sta_to_db_net $net]
    dict set path_nets $name 1
  }
}
progress "[llength $paths] paths over [dict size $path_nets] nets"

# Classify the nets at the macros
# Write data enters a macro at wd_in, read data leaves at rd_out (the way
# mux inputs), and the rest is address and control.
set net_class {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    set name [plain [$net getName]]
    dict set db_nets $name $net
    if {[string match wd_in* $pin]} {
      set class write_data
    } elseif {[string match rd_out* $pin]} {
      set class read_data
    } else {
      set class macro_control
    }
    if {![dict exists $net_class $name] || $class eq "write_data"} {
      dict set net_class $name $class
    }
  }
}

# Add the longest other signal nets to the sample
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set name [plain [$net getName]]
  set box [$net getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $dbu}]
  dict set net_hpwl $name $hpwl
  if {![dict exists $net_class $name]} {
    lappend lengths [list $hpwl $name $net]
  }
}
set sample [dict keys $net_class]
foreach entry [lrange [lsort -real -decreasing -index 0 $lengths] 0 [expr {$long_count - 1}]] {
  lassign $entry hpwl name net
  lappend sample $name
  dict set db_nets $name $net
}
foreach name [dict keys $path_nets] {
  if {[lsearch -exact $sample $name] < 0} {
    lappend sample $name
  }
}
foreach name $sample {
  if {![dict exists $net_objects $name]} {
    set net [get_nets -quiet [[dict get $db_nets $name] getName]]
    if {$net ne ""} {
      dict set net_objects $name $net
    }
  }
}
foreach name [dict keys $net_objects] {
  if {![dict exists $net_hpwl $name]} {
    set box [[dict get $db_nets $name] getTermBBox]
    dict set net_hpwl $name [expr {double([$box dx] + [$box dy]) / $dbu}]
  }
  if {![dict exists $net_class $name]} {
    dict set net_class $name [expr {[dict get $net_hpwl $name] >= 50.0 ? "long" : "short"}]
  }
}
progress "[dict size $net_objects] nets sampled, [llength [dict keys [dict filter $net_class value write_data]]] write data, [llength [dict keys [dict filter $net_class value read_data]]] read data"

# Record each sampled net's wire capacitance in fF
proc record_caps {view} {
  global net_objects scene wire_cap
  dict for {name net} $net_objects {
    dict set wire_cap $view $name [expr {[$net wire_capacitance $scene max] * 1e15}]
  }
}

# Write one row for each path with its slack in every view
proc write_path_report {views} {
  global paths timing missing report_dir
  set channel [open $report_dir/correlate_paths.tsv w]
  set header [list path startpoint endpoint launch_clock capture_clock]
  foreach view $views {
    lappend header slack_ps_$view
  }
  puts $channel [join [concat $header missing_in] \t]
  set index 0
  foreach path $paths {
    set row [list [expr {$index + 1}] {*}[dict get $path key]]
    foreach view $views {
      lappend row [expr {[dict exists $timing $view $index] ? [format %.1f [lindex [dict get $timing $view $index] 0]] : "-"}]
    }
    lappend row [expr {[dict exists $missing $index] ? [join [dict get $missing $index] ,] : "-"}]
    puts $channel [join $row \t]
    incr index
  }
  close $channel
}

# Time every path in a view
# A path that is not found again is named and left out of the comparison.
# More than a tenth of the paths missing means that the views no longer
# describe the same paths, so the run fails.
set missing_limit [expr {$path_count / 10}]
set missing {}

proc time_view {view} {
  global paths timing missing missing_limit views
  set index 0
  foreach path $paths {
    set result [retime $path]
    if {$result eq ""} {
      dict lappend missing $index $view
      puts "correlate: path [expr {$index + 1}] not found in the $view view: [key_text [dict get $path key]]"
    } else {
      dict set timing $view $index $result
    }
    incr index
  }
  if {[dict size $missing] > $missing_limit} {
    write_path_report [concat $views $view]
    fail "[dict size $missing] of [llength $paths] paths not found in every view, at most $missing_limit may be"
  }
}

set timing {}
set wire_cap {}
set views {}
progress "timing the paths again in the extracted view"
time_view extracted
lappend views extracted
record_caps extracted
set extracted_cap_total 0.0
dict for {name cap} [dict get $wire_cap extracted] {
  set extracted_cap_total [expr {$extracted_cap_total + $cap}]
}
if {$extracted_cap_total <= 0.0} {
  fail "the extracted view has no wire capacitance on the sampled nets"
}

# Estimate a view and time the paths in it
proc estimate_view {view mode} {
  global views
  progress "estimating $view"
  if {[catch {estimate_parasitics $mode} message]} {
    fail "cannot estimate $view: $message"
  }
  time_view $view
  record_caps $view
  lappend views $view
}

estimate_view placement -placement
if {![grt::have_routes]} {
  fail "the database holds no global route guides"
}
estimate_view global_route -global_routing

# Read routed and global route lengths by layer
# The router's report is written for each sampled net to a file and read back.
progress "reading wire lengths by layer"
suppress_message GRT 237
suppress_message GRT 240
set length_file $report_dir/correlate_lengths.txt
grt::create_wl_report_file $length_file 1
dict for {name net} $net_objects {
  grt::report_net_wire_length [dict get $db_nets $name] 1 1 1 $length_file
}
set layers {}
set routed {}
set channel [open $length_file]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "tool"} {
    foreach field [lrange $fields 5 end] {
      lappend layers [string map {_wl ""} $field]
    }
    continue
  }
  if {[llength $fields] < 6} continue
  set tool [string trimright [lindex $fields 0] :]
  dict set routed $tool [plain [lindex $fields 1]] [lrange $fields 5 end]
}
close $channel
if {![dict exists $routed drt] || ![dict exists $routed grt]} {
  fail "no routed or global route lengths in $length_file"
}

proc layer_lengths {tool name} {
  global routed
  if {![dict exists $routed $tool $name]} {
    return {}
  }
  return [dict get $routed $tool $name]
}

proc total {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Name the layers that carry at least 5% of a net, with their shares
proc layer_mix {values} {
  global layers
  set sum [total $values]
  if {$sum <= 0.0} {
    return "-"
  }
  set shares {}
  foreach layer $layers value $values {
    if {$value > 0.0} {
      lappend shares [list $layer [expr {100.0 * $value / $sum}]]
    }
  }
  set text {}
  foreach entry [lsort -real -decreasing -index 1 $shares] {
    if {[lindex $entry 1] >= 5.0} {
      lappend text [format "%s:%.0f" {*}$entry]
    }
  }
  return [join $text ,]
}

# Read each sampled net's extracted resistance from the SPEF
# Names are mapped to numbers in the file, and a net's resistance is the
# sum of its resistors.
progress "reading resistances from the SPEF"
set wanted {}
dict for {name net} $net_objects {
  dict set wanted $name 1
}
set map {}
set resistance {}
set current ""
set section ""
set channel [open $spef_file]
while {[gets $channel line] >= 0} {
  set first [string index $line 0]
  if {$first eq "*"} {
    if {$line eq "*RES" || $line eq "*CAP" || $line eq "*CONN"} {
      set section $line
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
      set name [plain $name]
      if {[dict exists $wanted $name]} {
        dict set map "*$number" $name
      }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set current ""
      if {[dict exists $map $key]} {
        set current [dict get $map $key]
      } elseif {[dict exists $wanted [plain $key]]} {
        set current [plain $key]
      }
      if {$current ne ""} {
        dict set resistance $current 0.0
      }
    } elseif {[string match {\*END*} $line]} {
      set current ""
    }
  } elseif {$current ne "" && $section eq "*RES" && [llength [set fields [regexp -all -inline {\S+} $line]]] == 4
            && [string first : [lindex $fields 1]] >= 0 && [string first : [lindex $fields 2]] >= 0} {
    dict set resistance $current [expr {[dict get $resistance $current] + [lindex $fields 3]}]
  }
}
close $channel
if {[dict size $resistance] == 0} {
  fail "no sampled net found in $spef_file"
}

# Fit RC per um by layer on the extraction
# A net counts for the layer that holds at least 75% of its routed length.
# The fit leaves out the nets of the compared paths, so that the paths
# judge values they did not set.
proc fit_layers {} {
  global net_objects path_nets wire_cap resistance layers
  set sums {}
  dict for {name net} $net_objects {
    if {[dict exists $path_nets $name] || ![dict exists $resistance $name]} continue
    set values [layer_lengths drt $name]
    set length [total $values]
    if {$length < 10.0} continue
    foreach layer $layers value $values {
      if {$value < 0.75 * $length} continue
      if {![dict exists $sums $layer]} {
        dict set sums $layer {0 0.0 0.0 0.0}
      }
      lassign [dict get $sums $layer] count length_sum cap_sum res_sum
      dict set sums $layer [list [incr count] [expr {$length_sum + $length}] \
        [expr {$cap_sum + [dict get $wire_cap extracted $name]}] \
        [expr {$res_sum + [dict get $resistance $name]}]]
    }
  }
  return $sums
}
set layer_fit [fit_layers]

# Fit the placement estimate's signal values
# The placement estimate multiplies the Steiner length by the signal RC, so
# the fitted values carry the detours as well as the layers. The Steiner
# length is read back from the estimated wire capacitance.
set steiner_sum 0.0
set cap_sum 0.0
set res_sum 0.0
set fit_nets 0
dict for {name net} $net_objects {
  if {[dict exists $path_nets $name] || ![dict exists $resistance $name]} continue
  if {[dict get $net_hpwl $name] < 20.0} continue
  set steiner [expr {[dict get $wire_cap placement $name] / $signal_cap}]
  if {$steiner <= 0.0} continue
  set steiner_sum [expr {$steiner_sum + $steiner}]
  set cap_sum [expr {$cap_sum + [dict get $wire_cap extracted $name]}]
  set res_sum [expr {$res_sum + [dict get $resistance $name]}]
  incr fit_nets
}
if {$fit_nets == 0} {
  fail "no net to fit the placement values on"
}
set fit_signal_res [expr {$res_sum / $steiner_sum / 1000.0}]
set fit_signal_cap [expr {$cap_sum / $steiner_sum}]

# Write the proposed settings
set proposal $report_dir/correlate_settings.tcl
set channel [open $proposal w]
puts $channel "# Wire RC fitted on extracted parasitics"
foreach layer [lsort [dict keys $layer_fit]] {
  lassign [dict get $layer_fit $layer] count length_sum cap_sum res_sum
  if {$count < 5 || ![dict exists $platform_rc $layer]} continue
  puts $channel [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer \
    [expr {$res_sum / $length_sum / 1000.0}] [expr {$cap_sum / $length_sum}]]
}
puts $channel [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" $fit_signal_res $fit_signal_cap]
puts $channel "set_wire_rc -clock -layer M5"
close $channel

# Estimate the global routes with the placement's RC on every layer
# Against the placement view, this isolates the route's length and shape;
# against the global route view, the layers it takes.
dict for {layer entry} $platform_rc {
  if {$layer ne "signal"} {
    set_layer_rc -layer $layer -resistance $signal_res -capacitance $signal_cap
  }
}
estimate_view global_route_uniform -global_routing

# Estimate again with the proposed or the given settings
# The platform's values are restored first, so that a layer the settings
# leave out keeps its own.
if {$settings_file eq ""} {
  set settings_file $proposal
}
progress "applying $settings_file"
if {[catch {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  source $settings_file
} message]} {
  fail "cannot apply $settings_file: $message"
}
estimate_view placement_fitted -placement
estimate_view global_route_fitted -global_routing

# List the paths left out of the comparison
write_path_report $views
set compared {}
for {set index 0} {$index < [llength $paths]} {incr index} {
  if {![dict exists $missing $index]} {
    lappend compared $index
  }
}
if {[dict size $missing] == 0} {
  puts "correlate: all [llength $paths] paths found in every view"
} else {
  puts "correlate: [dict size $missing] of [llength $paths] paths not found in every view (at most $missing_limit may be), left out:"
  dict for {index missed} $missing {
    puts [format "%3d %s, not in %s" [expr {$index + 1}] [key_text [dict get [lindex $paths $index] key]] [join $missed ", "]]
  }
}

# Write one row for each net stage of every path
proc stage_delays {view index} {
  global timing
  set points [lindex [dict get $timing $view $index] 1]
  set delays {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lappend delays [expr {[lindex $points $i 2] - [lindex $points [expr {$i - 1}] 2]}]
  }
  return $delays
}

proc add {dict_name key value} {
  upvar 1 $dict_name values
  dict set values $key [expr {([dict exists $values $key] ? [dict get $values $key] : 0.0) + $value}]
}

set table $report_dir/correlate_nets.tsv
set channel [open $table w]
set header [list path net class fanout hpwl_um steiner_um grt_um routed_um routed_layers grt_layers r_ohm]
foreach kind {cap net_ps driver_ps} {
  foreach view $views {
    lappend header ${kind}_$view
  }
}
puts $channel [join $header \t]

set view_count [llength $views]
set class_error {}
set net_rows {}
set net_paths {}
foreach index $compared {
  set points [dict get [lindex $paths $index] points]
  foreach view $views {
    set delays($view) [stage_delays $view $index]
  }
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [lindex $points [expr {$i - 1}] 0]
    set to [lindex $points $i 0]
    if {[owner $from] eq [owner $to] && [owner $to] ne ""} continue
    set net [point_net $to]
    if {$net eq ""} continue
    set name [get_full_name $net]
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    set routed_values [layer_lengths drt $name]
    set grt_values [layer_lengths grt $name]
    set row [list [expr {$index + 1}] $name [dict get $net_class $name] $fanout \
      [format %.1f [dict get $net_hpwl $name]] \
      [format %.1f [expr {[dict get $wire_cap placement $name] / $signal_cap}]] \
      [format %.1f [total $grt_values]] [format %.1f [total $routed_values]] \
      [layer_mix $routed_values] [layer_mix $grt_values] \
      [expr {[dict exists $resistance $name] ? [format %.0f [dict get $resistance $name]] : "-"}]]
    set caps {}
    set net_delays {}
    set driver_delays {}
    foreach view $views {
      lappend caps [format %.2f [dict get $wire_cap $view $name]]
      lappend net_delays [format %.1f [lindex $delays($view) [expr {$i - 1}]]]
      # The driver's arc is the stage before the net, when the path has one.
      lappend driver_delays [expr {$i >= 2 ? [format %.1f [lindex $delays($view) [expr {$i - 2}]]] : "0.0"}]
    }
    puts $channel [join [concat $row $caps $net_delays $driver_delays] \t]
    dict incr net_paths $name
    if {![dict exists $net_rows $name]} {
      dict set net_rows $name [list $row $caps $net_delays $driver_delays]
    }

    # Sum each class's stage error, extracted minus estimate
    set class [dict get $net_class $name]
    for {set position 1} {$position < $view_count} {incr position} {
      set error [expr {[lindex $net_delays 0] - [lindex $net_delays $position] \
        + [lindex $driver_delays 0] - [lindex $driver_delays $position]}]
      add class_error [list [lindex $views $position] $class] $error
    }
  }
}
close $channel

# Print one row for each net of the paths
# Caps and delays are given as placement / global route / fitted global
# route / extracted; the delays are those of the net's first path.
proc view_values {values} {
  global views
  set picked {}
  foreach view {placement global_route global_route_fitted extracted} {
    lappend picked [lindex $values [lsearch -exact $views $view]]
  }
  return [join $picked /]
}
puts "correlate: per-net table (lengths um, R ohm, wire cap fF and net delay ps as placement/global route/fitted global route/extracted)"
puts [format "%-48s %-13s %5s %3s %6s %6s %6s %6s %-22s %6s %-24s %-24s" \
  net class paths fo hpwl stein grt routed routed_layers r cap net_delay]
foreach name [lsort -command {apply {{a b} {
  global net_paths
  expr {[dict get $net_paths $b] - [dict get $net_paths $a]}
}}} [dict keys $net_rows]] {
  lassign [dict get $net_rows $name] row caps net_delays driver_delays
  puts [format "%-48s %-13s %5d %3s %6s %6s %6s %6s %-22s %6s %-24s %-24s" \
    $name [lindex $row 2] [dict get $net_paths $name] [lindex $row 3] [lindex $row 4] [lindex $row 5] \
    [lindex $row 6] [lindex $row 7] [lindex $row 8] [lindex $row 10] \
    [view_values $caps] [view_values $net_delays]]
}

# Sum the lengths and layers of the paths' nets
set hpwl_sum 0.0
set steiner_sum 0.0
set grt_sum 0.0
set routed_sum 0.0
set routed_layers [lrepeat [llength $layers] 0.0]
dict for {name entry} $net_rows {
  set hpwl_sum [expr {$hpwl_sum + [dict get $net_hpwl $name]}]
  set steiner_sum [expr {$steiner_sum + [dict get $wire_cap placement $name] / $signal_cap}]
  set grt_sum [expr {$grt_sum + [total [layer_lengths grt $name]]}]
  set position 0
  foreach value [layer_lengths drt $name] {
    set routed_sum [expr {$routed_sum + $value}]
    lset routed_layers $position [expr {[lindex $routed_layers $position] + $value}]
    incr position
  }
}
puts [format "correlate: the paths' %d nets: routed/HPWL %.2f, routed/Steiner %.2f, global route/HPWL %.2f, routed on %s" \
  [dict size $net_rows] [expr {$routed_sum / $hpwl_sum}] [expr {$routed_sum / $steiner_sum}] \
  [expr {$grt_sum / $hpwl_sum}] [layer_mix $routed_layers]]

# Compare each view with the extraction by path
# Error is the estimate's slack minus the extracted slack, so a positive
# error is an estimate that is too kind. The data part runs from the
# startpoint's output to the endpoint and is given as extracted minus
# estimate; the rest, the clock part, holds the clock tree and the launch.
proc mean_spread {values} {
  set count [llength $values]
  set mean [expr {[total $values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $mean [expr {sqrt($square / max($count - 1, 1))}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "correlate: per-path slack (ps) by view: [join $views { / }]"
set index 0
foreach path $paths {
  set line [format "%3d %-56s" [expr {$index + 1}] [lindex [dict get $path key] 1]]
  foreach view $views {
    if {[dict exists $timing $view $index]} {
      append line [format " %7.1f" [lindex [dict get $timing $view $index] 0]]
    } else {
      append line [format " %7s" -]
    }
  }
  puts $line
  incr index
}

puts "correlate: summary over [llength $compared] paths, estimate against extracted (ps)"
puts [format "%-22s %9s %7s %7s %7s   %8s %7s   %9s" view slack_err spread min max data_err spread clock_err]
set data_mean {}
foreach view [lrange $views 1 end] {
  set slack_errors {}
  set data_errors {}
  set clock_errors {}
  foreach index $compared {
    lassign [dict get $timing extracted $index] extracted_slack extracted_points
    lassign [dict get $timing $view $index] view_slack view_points
    set slack_error [expr {$view_slack - $extracted_slack}]
    set extracted_data [expr {[lindex $extracted_points end 2] - [lindex $extracted_points 0 2]}]
    set view_data [expr {[lindex $view_points end 2] - [lindex $view_points 0 2]}]
    set data_error [expr {$extracted_data - $view_data}]
    lappend slack_errors $slack_error
    lappend data_errors $data_error
    lappend clock_errors [expr {$slack_error - $data_error}]
  }
  lassign [mean_spread $slack_errors] mean spread low high
  lassign [mean_spread $data_errors] data_error_mean data_spread
  lassign [mean_spread $clock_errors] clock_mean
  dict set data_mean $view $data_error_mean
  puts [format "%-22s %9.1f %7.1f %7.1f %7.1f   %8.1f %7.1f   %9.1f" $view $mean $spread $low $high \
    $data_error_mean $data_spread $clock_mean]
}

# Rank the causes of the placement estimate's data error
# Each step changes one thing in the estimate, and its share is the mean
# data error that the step removes.
puts "correlate: causes of the placement estimate's data error, mean ps per path"
set steps {
  placement global_route_uniform "route length and shape (detours), platform signal RC"
  global_route_uniform global_route "layers of the global route, platform layer RC"
  global_route global_route_fitted "layer RC fitted on the extraction"
  global_route_fitted extracted "left after the fitted global route estimate"
}
foreach {from to cause} $steps {
  set before [dict get $data_mean $from]
  set after [expr {$to eq "extracted" ? 0.0 : [dict get $data_mean $to]}]
  puts [format "%8.1f  %s" [expr {$before - $after}] $cause]
}
puts [format "%8.1f  placement signal RC fitted on the extraction (alone)" \
  [expr {[dict get $data_mean placement] - [dict get $data_mean placement_fitted]}]]

puts "correlate: stage error by net class, summed over the paths (ps, extracted minus estimate)"
set classes {write_data read_data macro_control long short}
puts [format "%-22s %12s %12s %14s %12s %12s" view {*}$classes]
foreach view [lrange $views 1 end] {
  set line [format "%-22s" $view]
  foreach class $classes {
    set key [list $view $class]
    append line [format " %12.1f" [expr {[dict exists $class_error $key] ? [dict get $class_error $key] : 0.0}]]
  }
  puts $line
}

# Summarize the sampled nets by class
puts "correlate: sampled nets by class (lengths in um, shares of routed length in %)"
puts [format "%-14s %6s %7s %7s %7s %8s %8s  %-30s %-30s" class nets hpwl grt routed grt/hpwl drt/hpwl routed_layers grt_layers]
foreach class $classes {
  set count 0
  set hpwl_sum 0.0
  set grt_sum 0.0
  set routed_sum 0.0
  set routed_layers [lrepeat [llength $layers] 0.0]
  set grt_layers [lrepeat [llength $layers] 0.0]
  dict for {name value} $net_class {
    if {$value ne $class || ![dict exists $net_objects $name]} continue
    set routed_values [layer_lengths drt $name]
    if {[llength $routed_values] == 0} continue
    incr count
    set hpwl_sum [expr {$hpwl_sum + [dict get $net_hpwl $name]}]
    set grt_values [layer_lengths grt $name]
    set grt_sum [expr {$grt_sum + [total $grt_values]}]
    set routed_sum [expr {$routed_sum + [total $routed_values]}]
    set position 0
    foreach routed_value $routed_values grt_value $grt_values {
      lset routed_layers $position [expr {[lindex $routed_layers $position] + $routed_value}]
      if {$grt_value ne ""} {
        lset grt_layers $position [expr {[lindex $grt_layers $position] + $grt_value}]
      }
      incr position
    }
  }
  if {$count == 0} continue
  puts [format "%-14s %6d %7.1f %7.1f %7.1f %8.2f %8.2f  %-30s %-30s" $class $count \
    [expr {$hpwl_sum / $count}] [expr {$grt_sum / $count}] [expr {$routed_sum / $count}] \
    [expr {$grt_sum / $hpwl_sum}] [expr {$routed_sum / $hpwl_sum}] \
    [layer_mix $routed_layers] [layer_mix $grt_layers]]
}

puts "correlate: extracted RC by layer against the platform (ohm/um, fF/um)"
puts [format "%-6s %6s %9s %9s %9s %9s" layer nets r_fit r_plat c_fit c_plat]
foreach layer [lsort [dict keys $layer_fit]] {
  lassign [dict get $layer_fit $layer] count length_sum cap_sum res_sum
  set platform [expr {[dict exists $platform_rc $layer] ? [dict get $platform_rc $layer] : {0 0}}]
  puts [format "%-6s %6d %9.1f %9.1f %9.3f %9.3f" $layer $count [expr {$res_sum / $length_sum}] \
    [expr {[lindex $platform 0] * 1000.0}] [expr {$cap_sum / $length_sum}] [lindex $platform 1]]
}
puts [format "signal %6d %9.1f %9.1f %9.3f %9.3f  (per um of Steiner length)" $fit_nets \
  [expr {$fit_signal_res * 1000.0}] [expr {$signal_res * 1000.0}] $fit_signal_cap $signal_cap]
puts "correlate: proposed settings in $proposal, per-stage rows in $table, per-path slacks in $report_dir/correlate_paths.tsv"
