# Placed design and constraint check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Count a failed check
proc fail {message} {
  global failures
  incr failures
  puts "check_flow: FAIL $message"
}

# Apply a patch to the database, used by the failure cases
if {[env_var_exists_and_non_empty CHECK_PATCH]} {
  puts "check_flow: applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}

# Read the constraints with warnings taken as errors
# OpenSTA only warns when a name matches nothing and then drops the
# constraint, so the text of the read is searched for warnings.
foreach sdc $::env(CHECK_SDC) {
  puts "check_flow: reading $sdc"
  utl::teeStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$read_error} {
    fail "$sdc does not read: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $text]
  if {$warnings > 0} {
    fail "$sdc gives $warnings warnings"
  }
}

# Find the ports held by case analysis
set held_ports {}
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    dict set held_ports [get_full_name $port] [sta::pin_case_logic_value [sta::get_port_pin $port]]
  }
}
puts "check_flow: ports held by case analysis: [dict keys $held_ports]"

# Find the registers behind clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held high,
# by a tie cell or by case analysis, so it leaves those registers, and the
# endpoints that only they reach, untimed. Sign-off times them, so they are
# listed here and not counted.
sta::find_logic_constants
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set open 0
  set clock_pin ""
  foreach pin [get_pins -of_objects $gate] {
    set port [get_property $pin lib_pin_name]
    if {$port in {ENA SE}} {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set open 1
      }
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[dict exists $held_ports [get_full_name $start]] && [dict get $held_ports [get_full_name $start]] == 1} {
          set open 1
        }
      }
    }
    if {$port eq "GCLK"} {
      set clock_pin $pin
    }
  }
  if {$open && $clock_pin ne ""} {
    foreach load [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
      regexp {^(.*)/[^/]+$} [get_full_name $load] -> inst
      dict set held $inst 1
    }
  }
}
puts "check_flow: [dict size $held] registers sit behind clock gates held open"

# Excuse an endpoint that only such registers, or held ports, reach
proc excused {name} {
  global held held_ports
  set plain [string map {\\ {}} $name]
  if {[regexp {^(.*)/[^/]+$} $plain -> inst] && [dict exists $held $inst]} {
    return 1
  }
  set endpoint [get_ports -quiet $plain]
  if {$endpoint eq ""} {
    set endpoint [get_pins -quiet $plain]
  }
  if {$endpoint eq ""} {
    return 0
  }
  foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
    set start_name [get_full_name $start]
    if {[dict exists $held_ports $start_name]} {
      continue
    }
    if {![regexp {^(.*)/[^/]+$} $start_name -> inst] || ![dict exists $held $inst]} {
      return 0
    }
  }
  return 1
}

# Find unconstrained endpoints, unclocked registers and loops
puts "check_flow: check_setup"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set heading ""
set counts {}
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    dict set counts $heading {0 0}
  } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    lassign [dict get $counts $heading] listed excused_count
    set is_excused [excused $name]
    if {!$is_excused && $listed - $excused_count < 10} {
      puts "check_flow: not explained by held gates or ports: $name"
    }
    dict set counts $heading [list [incr listed] [expr {$excused_count + $is_excused}]]
  }
}
dict for {heading count} $counts {
  lassign $count listed excused_count
  puts "check_flow: $heading ($listed listed, $excused_count explained by held gates or ports)"
  if {$listed == 0 || $listed > $excused_count} {
    fail "check_setup: $heading"
  }
}

# Check that the macros are placed, inside the core and apart
puts "check_flow: macros"
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check_flow: [llength $boxes] macros"

# Check the placement of every cell
puts "check_flow: check_placement"
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Check that every supply pin is on its net and the grid reaches it
puts "check_flow: supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins have no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures > 0} {
  puts "check_flow: FAIL, $failures checks failed"
  exit 1
}
puts "check_flow: PASS"
