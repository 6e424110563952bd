# a copy of a final database with one spare gate moved by a site and one spare input taken off its tie
source $::env(FLOW_DIR)/lib/common.tcl
open_stage 6_final
set block [ord::get_db_block]

set moved [$block findInst spare_g00_nand2]
set tied [$block findInst spare_g01_nor2]
if {$moved eq "NULL" || $tied eq "NULL"} {
    error "no spare_g00_nand2 or spare_g01_nor2 to damage"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[find_site $site] getWidth]}] $y

set pin [$tied findITerm A]
set net [$pin getNet]
foreach object [list $tied $net] {
    $object setDoNotTouch 0
}
$pin disconnect
$pin connect [odb::dbNet_create $block spare_fault_open]

write_db $::env(SPARE_FAULT_DIR)/bad.odb
