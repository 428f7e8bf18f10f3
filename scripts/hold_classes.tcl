# Hold endpoints by path class and clock relation
# Env: HOLD_ODB, HOLD_SPEF, HOLD_CORNER (slow or fast, one per session), HOLD_OUT (folder for the tables),
# HOLD_MARGIN (ps, 20). Run through the flow's run target; a session that finds the other corner's rows also merges them.

set odb_file $::env(HOLD_ODB)
set spef_file $::env(HOLD_SPEF)
set hold_corner $::env(HOLD_CORNER)
set out_dir $::env(HOLD_OUT)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 20.0}]
set stem [file rootname [file tail $odb_file]]
set failures 0
set started [clock seconds]

proc fail {message} {
  global failures
  puts "FAIL hold_classes: $message"
  incr failures
}

proc progress {message} {
  puts [format "hold_classes: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

foreach file [list $odb_file $spef_file] {
  if {![file readable $file]} {
    puts "FAIL hold_classes: cannot read $file"
    exit 1
  }
}
file mkdir $out_dir

# Load one corner only
set corner_libs [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $hold_corner]} {
  puts "FAIL hold_classes: unknown corner $hold_corner (slow or fast)"
  exit 1
}
set ::env(CORNERS) $hold_corner
set ::env([string toupper $hold_corner]_LIB_FILES) \
  "$::env([dict get $corner_libs $hold_corner]) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_spef $spef_file
progress "$odb_file at $hold_corner with $spef_file"

# Read the constraints as the ECO does
# The SDC picks the port delays' reference register from the extracted
# clock arrivals, so it is read after the SPEF.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {core_rst_n bus_rst_n}]
puts "hold_classes: crpr_enabled [sta::crpr_enabled], crpr_mode [sta::crpr_mode],\
  analysis [sta::operating_condition_analysis_type]"
if {![sta::crpr_enabled]} {
  fail "clock reconvergence pessimism removal is off"
}
set worst [sta::worst_slack_cmd min]
progress [format "worst hold slack %.1f ps" [expr {$worst * 1e12}]]

set block [ord::get_db_block]

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG)} $master]
}

# Give the clock buffers and gates above a clock pin, nearest first
proc clock_ancestors {pin_name} {
  global ancestors_of block
  if {[info exists ancestors_of($pin_name)]} {
    return $ancestors_of($pin_name)
  }
  # The database escapes the brackets that the timer's names leave bare
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set found {}
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      lappend found [list [$inst getName] $master]
      if {[string match ICG* $master]} {
        set iterm [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set iterm [$inst findITerm A]
      } else {
        break
      }
    }
  }
  set ancestors_of($pin_name) $found
  return $found
}

# Name the relation of two clock pins by where their clock paths part
# core_clk parts at a gate copy, a top-tree leaf (clktree_L2), an L1 or
# an L0 branch, or above; bus_clk at a gate copy or below its last
# common buffer.
proc clock_relation {launch capture} {
  if {$launch eq "" || $capture eq ""} {
    return ""
  }
  if {[file dirname $launch] eq [file dirname $capture]} {
    return "same register"
  }
  set up_launch [clock_ancestors $launch]
  set up_capture [clock_ancestors $capture]
  set names_launch [lmap entry $up_launch {lindex $entry 0}]
  set names_capture [lmap entry $up_capture {lindex $entry 0}]
  set core [expr {[lsearch -glob $names_launch clktree_*] >= 0 || [lsearch -glob $names_capture clktree_*] >= 0}]
  set prefix [expr {$core ? "" : "bus_clk, "}]
  set gate_launch [lsearch -inline -index 1 -glob $up_launch ICG*]
  if {$gate_launch ne "" && $gate_launch eq [lsearch -inline -index 1 -glob $up_capture ICG*]} {
    return "${prefix}same gate copy"
  }
  if {$core} {
    foreach {level label} {L2 "one leaf" L1 "one L1" L0 "one L0"} {
      set first [lsearch -inline -glob $names_launch clktree_${level}_*]
      if {$first ne "" && $first eq [lsearch -inline -glob $names_capture clktree_${level}_*]} {
        return $label
      }
    }
    return "across L0"
  }
  foreach name $names_launch {
    if {[lsearch -exact $names_capture $name] >= 0} {
      return "bus_clk, below [regsub -all {[0-9]+} $name *]"
    }
  }
  return "bus_clk, at the port"
}

# Count scan links by clock relation over the whole chain
# A link runs from a register's QN through buffers only to the next
# register's SI.
set links {}
set link_buffers {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set net [$si getNet]
  set buffers 0
  set driver ""
  while 1 {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set source [$output getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      if {[string match hold* [file tail [$source getName]]]} {
        incr buffers
      }
      set net [[$source findITerm A] getNet]
      if {$net eq "NULL"} break
      continue
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      set driver $source
    }
    break
  }
  if {$driver eq ""} continue
  set relation [clock_relation "[$driver getName]/CLK" "[$inst getName]/CLK"]
  dict incr links $relation
  dict incr link_buffers $relation $buffers
}
progress "[tcl::mathop::+ {*}[dict values $links]] scan links traced"

# Parse one full_clock_expanded hold path report
# Gives a dict of the clock paths (pin and time), the data steps (pin,
# delay) and the check's terms, all in ps. The startpoint is a register's
# output or a port, and the launch clock is what comes before it.
proc parse_report {text start_name} {
  set section launch
  set launch {}
  set capture {}
  set data {}
  set terms {}
  set started 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library \S+ time)} \
      $line -> delay time term]} {
      dict set terms $term $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)} $line -> delay time edge pin]} {
      if {$section eq "capture"} {
        lappend capture [list $pin $time]
      } elseif {$started} {
        lappend data [list $pin $delay]
      } elseif {$pin eq $start_name} {
        set started 1
        lappend data [list $pin $delay]
      } else {
        lappend launch [list $pin $time]
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set terms arrival $time
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set terms required $time
      break
    }
  }
  return [dict create launch $launch capture $capture data $data terms $terms]
}

# Give the class of a path from its ends
proc path_class {start_pin end_pin} {
  set end_inst [$end_pin instance]
  if {[$end_pin is_top_level_port]} {
    return [list other "to output port"]
  }
  set end_master [[sta::sta_to_db_inst $end_inst] getMaster]
  set end_port [get_property $end_pin lib_pin_name]
  if {[$end_master isBlock]} {
    return [list "to a macro pin" [$end_master getName]]
  }
  if {[$start_pin is_top_level_port]} {
    if {[is_register [$end_master getName]]} {
      return [list "input port to register" $end_port]
    }
    return [list other "input port to $end_port"]
  }
  set start_master [[sta::sta_to_db_inst [$start_pin instance]] getMaster]
  if {[$start_master isBlock]} {
    return [list other "macro to $end_port"]
  }
  if {![is_register [$end_master getName]]} {
    return [list other "register to $end_port"]
  }
  if {$end_port eq "SI" && [regexp {^(DFF|SDF)} [$start_master getName]]} {
    return [list "scan link" SI]
  }
  return [list "register to register" $end_port]
}

# Find every hold endpoint under the margin, worst path each
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
progress "[llength $ends] hold endpoints under [format %g $margin] ps"

# Read each path as the timer reports it
# The report prints the clock reconvergence credit, which this build's
# PathEnd does not give to Tcl.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
set rows_file [file join $out_dir ${stem}_$hold_corner.tsv]
set rows [open $rows_file w]
set columns {endpoint startpoint role class detail clock relation slack launch_clock capture_clock common \
  launch_below capture_below skew ocv crpr uncredited uncertainty check_time clock_to_q port_delay input_buffer \
  hold_buffers hold_delay other_delay external}
puts $rows [join $columns \t]
set sample {}
set count 0
foreach end $ends {
  set end_pin [$end pin]
  set start_pin [get_property $end startpoint]
  set start_name [get_full_name $start_pin]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set parsed [parse_report $text $start_name]
  set terms [dict get $parsed terms]
  if {![dict exists $terms "clock reconvergence pessimism"] || ![dict exists $terms required]} {
    if {[incr unparsed] <= 3} {
      fail "no reconvergence or required line in the report of [get_full_name $end_pin]"
    }
    continue
  }
  lassign [path_class $start_pin $end_pin] class detail
  set launch [dict get $parsed launch]
  set capture [dict get $parsed capture]
  set data [dict get $parsed data]

  # Split the clock paths where they part
  set common ""
  set launch_common 0.0
  set capture_common 0.0
  foreach step_launch $launch step_capture $capture {
    if {$step_launch eq "" || $step_capture eq "" || [lindex $step_launch 0] ne [lindex $step_capture 0]} break
    set common [lindex $step_launch 0]
    set launch_common [lindex $step_launch 1]
    set capture_common [lindex $step_capture 1]
  }
  set launch_clock [expr {[llength $launch] ? [lindex $launch end 1] : 0.0}]
  set capture_clock [expr {[llength $capture] ? [lindex $capture end 1] : 0.0}]
  # Take the SDC's 5% early and late derates back out of the unshared parts
  set launch_below [expr {$launch_clock - $launch_common}]
  set capture_below [expr {$capture_clock - $capture_common}]
  set skew [expr {$capture_below / 1.05 - $launch_below / 0.95}]
  set ocv [expr {0.05 * $launch_below / 0.95 + 0.05 * $capture_below / 1.05}]
  set crpr [expr {abs([dict get $terms "clock reconvergence pessimism"])}]
  set uncredited [expr {$capture_common - $launch_common - $crpr}]

  # Split the data path into clock to output or the port, input buffers,
  # hold buffers and the rest
  set clock_to_q 0.0
  set port_delay 0.0
  set input_buffer 0.0
  set hold_buffers 0
  set hold_delay 0.0
  set other_delay 0.0
  set first 1
  foreach step $data {
    lassign $step pin delay
    set cell [file tail [file dirname $pin]]
    if {$first && [string match */* $start_name]} {
      set clock_to_q $delay
    } elseif {$first} {
      set port_delay $delay
    } elseif {[string match input* $cell]} {
      set input_buffer [expr {$input_buffer + $delay}]
    } elseif {[string match hold* $cell]} {
      incr hold_buffers
      set hold_delay [expr {$hold_delay + $delay}]
    } else {
      set other_delay [expr {$other_delay + $delay}]
    }
    set first 0
  }
  set check_time 0.0
  foreach key [dict keys $terms library*] {
    set check_time [dict get $terms $key]
  }
  set external 0.0
  foreach key {"input external delay" "output external delay"} {
    if {[dict exists $terms $key]} {
      set external [dict get $terms $key]
    }
  }
  set uncertainty [expr {[dict exists $terms "clock uncertainty"] ? [dict get $terms "clock uncertainty"] : 0.0}]
  set launch_pin [expr {[llength $launch] ? [lindex $launch end 0] : ""}]
  set capture_pin [expr {[llength $capture] ? [lindex $capture end 0] : ""}]
  set relation [clock_relation $launch_pin $capture_pin]
  set clock [expr {[$end target_clk] eq "NULL" ? "" : [sta::get_name [$end target_clk]]}]
  set slack [expr {[$end slack] * 1e12}]
  puts $rows [join [list [get_full_name $end_pin] $start_name [$end check_role] $class $detail $clock $relation \
    [format %.3f $slack] $launch_clock $capture_clock $common [format %.3f $launch_below] \
    [format %.3f $capture_below] [format %.3f $skew] [format %.3f $ocv] $crpr [format %.3f $uncredited] \
    $uncertainty $check_time $clock_to_q $port_delay [format %.3f $input_buffer] $hold_buffers \
    [format %.3f $hold_delay] [format %.3f $other_delay] $external] \t]

  # Keep one report of each class and relation
  if {![dict exists $sample "$class $relation"]} {
    dict set sample "$class $relation" $text
  }
  incr count
  if {$count % 2000 == 0} {
    progress "$count paths read"
  }
}
close $rows
if {[info exists unparsed]} {
  fail "$unparsed path reports could not be read"
}
set samples [open [file join $out_dir ${stem}_${hold_corner}_paths.rpt] w]
dict for {key text} $sample {
  puts $samples "# $key\n$text"
}
close $samples
progress "$count paths written to $rows_file"

# Read the rows of one corner back as a dict by endpoint
proc read_rows {file} {
  set input [open $file]
  set header [split [gets $input] \t]
  set found {}
  while {[gets $input line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    dict set found [dict get $row endpoint] $row
  }
  close $input
  return $found
}

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n == 0} {
    return ""
  }
  if {$n % 2} {
    return [lindex $sorted [expr {$n / 2}]]
  }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

# Write a list-table in RST
proc rst_table {channel title header body} {
  puts $channel "$title\n[string repeat - [string length $title]]\n"
  puts $channel ".. list-table::\n   :header-rows: 1\n"
  foreach row [concat [list $header] $body] {
    set first 1
    foreach cell $row {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}

# Order of the classes and relations in the tables
set class_order {"scan link" "register to register" "input port to register" "to a macro pin" other}
set relation_order {"same register" "same gate copy" "one leaf" "one L1" "one L0" "across L0" "bus_clk, same gate copy"}

proc class_key {class relation} {
  global class_order relation_order
  set c [lsearch -exact $class_order $class]
  set r [lsearch -exact $relation_order $relation]
  return [format "%d %02d %s" $c [expr {$r < 0 ? 99 : $r}] $relation]
}

# Tabulate rows by class and relation
# Each row carries its binding corner; the table gives the slack spread,
# the derates' share on the unshared clock paths and the credit.
proc class_table {channel title rows} {
  global margin
  set groups {}
  dict for {endpoint row} $rows {
    set class [dict get $row class]
    set relation [expr {$class in {"scan link" "register to register"} ? [dict get $row relation] : ""}]
    dict lappend groups [list $class $relation] $row
  }
  set body {}
  set keys [lsort -command {apply {{a b} {
    string compare [class_key {*}$a] [class_key {*}$b]
  }}} [dict keys $groups]]
  set total 0
  foreach key $keys {
    set members [dict get $groups $key]
    set slacks [lmap row $members {dict get $row slack}]
    set below [llength [lmap s $slacks {if {$s < 0} {set s} else continue}]]
    set corners {}
    foreach row $members {
      dict incr corners [dict get $row corner]
    }
    set binding [join [lmap corner {slow fast} {
      if {![dict exists $corners $corner]} continue
      format "%s %d" $corner [dict get $corners $corner]
    }] ", "]
    lappend body [list [lindex $key 0] [lindex $key 1] [llength $members] $binding \
      [format %.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f [median $slacks]] $below \
      [expr {[llength $members] - $below}] \
      [format %.1f [median [lmap row $members {dict get $row ocv}]]] \
      [format %.1f [median [lmap row $members {dict get $row crpr}]]] \
      [format %.1f [median [lmap row $members {dict get $row hold_delay}]]]]
    incr total [llength $members]
  }
  lappend body [list all "" $total "" "" "" "" "" "" "" ""]
  rst_table $channel $title [list Class "Clock relation" Endpoints "Binding corner" "Worst slack (ps)" \
    "Median slack (ps)" "Below 0" "0 to [format %g $margin] ps" "Median OCV on unshared clock (ps)" \
    "Median CRPR credit (ps)" "Median hold buffer delay (ps)"] $body
}

# Give the median of each budget term of one class, in ps
# Scan links get a column for each clock relation.
proc budget_table {channel title rows class} {
  set groups {}
  dict for {endpoint row} $rows {
    if {[dict get $row class] ne $class} continue
    dict lappend groups all $row
    if {$class eq "scan link"} {
      dict lappend groups [dict get $row relation] $row
    }
  }
  if {[dict size $groups] == 0} {
    return
  }
  set order [lsort -command {apply {{a b} {
    string compare [class_key "scan link" $a] [class_key "scan link" $b]
  }}} [lsearch -all -inline -not -exact [dict keys $groups] all]]
  lappend order all
  set body [list [concat [list endpoints] [lmap key $order {llength [dict get $groups $key]}]]]
  foreach {key label} {launch_clock "launch clock (early)" capture_clock "capture clock (late)" \
    launch_below "launch clock below the common point" capture_below "capture clock below the common point" \
    skew "skew below the common point, without derates" ocv "5% on both parts below the common point" \
    crpr "reconvergence credit" uncredited "shared pessimism left without credit" uncertainty "hold uncertainty" \
    check_time "library hold time" external "external delay" clock_to_q "clock to output" \
    port_delay "port" input_buffer "input buffer" other_delay "wire and logic" hold_delay "hold buffers" \
    slack slack} {
    set line [list $label]
    foreach group $order {
      lappend line [format %.1f [median [lmap row [dict get $groups $group] {dict get $row $key}]]]
    }
    lappend body $line
  }
  rst_table $channel $title [concat [list "Median term (ps)"] $order] $body
}

# Write this corner's tables
set this [read_rows $rows_file]
dict for {endpoint row} $this {
  dict set this $endpoint corner $hold_corner
}
set summary [open [file join $out_dir ${stem}_$hold_corner.rst] w]
class_table $summary "$stem at $hold_corner, hold endpoints under [format %g $margin] ps" $this
foreach class {"scan link" "input port to register"} {
  budget_table $summary "$stem at $hold_corner, $class budget" $this $class
}
set body {}
foreach relation [lsort -command {apply {{a b} {
  string compare [class_key "scan link" $a] [class_key "scan link" $b]
}}} [dict keys $links]] {
  lappend body [list $relation [dict get $links $relation] [dict get $link_buffers $relation]]
}
rst_table $summary "$stem, every scan link by clock relation" [list "Clock relation" Links "Hold buffers on them"] $body
close $summary
progress "tables written to [file join $out_dir ${stem}_$hold_corner.rst]"

# Merge both corners once both are there
# An endpoint binds at the corner with the worse slack; one missing at a
# corner is at or above the margin there.
set other [expr {$hold_corner eq "slow" ? "fast" : "slow"}]
set other_file [file join $out_dir ${stem}_$other.tsv]
if {[file exists $other_file] && [file mtime $other_file] <= [file mtime $rows_file]} {
  set merged {}
  set those [read_rows $other_file]
  dict for {endpoint row} $those {
    dict set those $endpoint corner $other
  }
  foreach endpoint [lsort -unique [concat [dict keys $this] [dict keys $those]]] {
    set candidates {}
    foreach rows [list $this $those] {
      if {[dict exists $rows $endpoint]} {
        lappend candidates [dict get $rows $endpoint]
      }
    }
    set worst [lindex [lsort -command {apply {{a b} {
      expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
    }}} $candidates] 0]
    dict set merged $endpoint $worst
  }
  set summary [open [file join $out_dir $stem.rst] w]
  class_table $summary "$stem, slow and fast, hold endpoints under [format %g $margin] ps" $merged
  close $summary
  progress "[dict size $merged] endpoints over both corners, table in [file join $out_dir $stem.rst]"
}

if {$failures > 0} {
  puts "FAIL hold_classes: $failures problems"
  exit 1
}
puts "hold_classes: done"
