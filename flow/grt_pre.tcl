# Global route settings

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Route the clock nets without the tree's non-default rule
# With the rule kept, the router drops it one congested clock net at a time,
# each after 10 more iterations, and does not finish.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule taken off $cleared nets"

# Move registers off long clock nets that also drive buffers
# The global router keeps a clock net on the clock layers (M4 to M7) only
# when it drives no register, so a long net with a register on it is routed
# as a leaf on M2 and M3 and the leaves below it arrive late. Nets of up to
# 40 um, the size of a leaf cluster, are left as they are.
proc clock_sink {iterm} {
  return [regexp {^(DFF|SDF|fake)} [[[$iterm getInst] getMaster] getName]]
}
proc clock_branch {iterm} {
  set output [[$iterm getInst] getFirstOutput]
  return [expr {![clock_sink $iterm] && $output ne "NULL" && [$output getNet] ne "NULL"}]
}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[clock_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[clock_branch $iterm]} {
      incr branches
    }
  }
  if {[llength $sinks] == 0 || $branches == 0} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= 40 * [$block getDbUnitsPerMicron]} continue

  set name clock_split_$split
  incr split
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set sink_net [odb::dbNet_create $block ${name}_net]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sink_net
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    $iterm disconnect
    $iterm connect $sink_net
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  puts [format "grt: %d registers of %s behind %s" [llength $sinks] [$net getName] $name]
}
puts "grt: $split clock nets split"
if {$split > 0} {
  detailed_placement
  global_connect
}
