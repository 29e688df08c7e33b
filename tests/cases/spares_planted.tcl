# The first group's NAND2 moves one site east, the second group loses an inverter, and a
# flop of the first group becomes dont_touch.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set nand [$block findInst spare_g00_nand2_0]
lassign [$nand getLocation] x y
$nand setDoNotTouch 0
$nand setPlacementStatus PLACED
$nand setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$nand setPlacementStatus FIRM
$nand setDoNotTouch 1

set inverter [$block findInst spare_g01_inv_1]
$inverter setDoNotTouch 0
odb::dbInst_destroy $inverter
[$block findInst spare_g00_flop_0] setDoNotTouch 1
write_db $::env(CASE_OUTPUT)
