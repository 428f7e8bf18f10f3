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

# Swap the clock gates for the SLVT x2 flavour
# Enables from ports reach the gates late, and ICGx1 RVT takes about 57 ps
# of setup at SS against 35 ps here, and drives its subtree more slowly.
# The RTL names ICGx1 RVT, and the function is the same.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped for ICGx2_ASAP7_75t_SL"
