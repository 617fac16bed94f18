# A copy of the routed layout with two faults in its spares, for the spare check's own test:
# spare_g00_nand20 one site to the east, and spare_g01_inv0's input taken off its tie net.
# Written by this script into CASE_DIR; nothing here is committed but the script.
source [file join [file dirname [info script]] .. .. flow libraries.tcl]
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set moved [$block findInst spare_g00_nand20]
set opened [$block findInst spare_g01_inv0]
if {$moved eq "NULL" || $opened eq "NULL"} {
  error "no spare_g00_nand20 or spare_g01_inv0 in the layout"
}
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 54}] $y
$moved setPlacementStatus LOCKED
set net [[$opened findITerm A] getNet]
$net setDoNotTouch 0
$opened setDoNotTouch 0
[$opened findITerm A] disconnect
write_db $::env(CASE_DIR)/spare_moved.odb
