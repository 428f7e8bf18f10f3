# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um, far above M5's 19.
set_wire_rc -clock -layer M5

# Take the macro clock pins off core_clk
# The tree builder gives macros a tree of their own, which arrives well before
# the registers. The pins are hung on the register tree after it is built.
set ::macro_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off core_clk"
