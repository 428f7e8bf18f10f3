# Global route settings

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Route the clock nets without the tree's non-default rule
# With the rule kept, the router met overflow at the west end of the north
# row by dropping the rule one clock net at a time, each after 10 more
# iterations (run 07), which did not end.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule taken off $cleared nets"

