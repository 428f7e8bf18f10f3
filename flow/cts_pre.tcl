# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um, far above M5's 19.
set_wire_rc -clock -layer M5

# Take the macro clock pins off core_clk
# On core_clk the tree builder would give the macros a tree of their own,
# which arrives well before the registers. The top tree takes them as sinks
# instead.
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

# Swap the clock gates for CTS_GATE_MASTER (ICGx4 SLVT)
# Enables from ports reach the gates late, and ICGx1 RVT takes about 57 ps
# of setup at SS against 35 ps for ICGx2 SLVT. The x4 drive lets
# each gate copy clock its registers with no buffer. The RTL names ICGx1
# RVT, and the function is the same.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped for $::env(CTS_GATE_MASTER)"

# Split the wide clock gates, then build the core_clk top tree
source $::env(FLOW_ROOT)/flow/cts_split.tcl
source $::env(FLOW_ROOT)/flow/cts_tree.tcl
