# Bad input: too many SLVT cells

# Swap every LVT and RVT combinational cell to its SLVT twin
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(AND|OR|NAND|NOR|INV|BUF|AO|OA|XOR|XNOR)} $name] && [regsub {_(L|R)$} $name {_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "case: $swapped cells swapped to SLVT"
