# The second SRAM's clock pin moves onto the first SRAM's gate, and the third onto the tree.
set srams [lmap inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $macro_cell} continue
  set inst
}]
lassign $srams first second third
set shared [[$first findITerm $macro_clock_pin] getNet]
set pin [$second findITerm $macro_clock_pin]
$pin disconnect
$pin connect $shared
set gate_input [[[[[$third findITerm $macro_clock_pin] getNet] getFirstOutput] getInst] findITerm $sram_gate_clock_pin]
set tree [$gate_input getNet]
set pin [$third findITerm $macro_clock_pin]
$pin disconnect
$pin connect $tree
