# Bank floorplan with planted faults

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Turn the low SRAM so that its pins face the die edge
foreach inst [$block getInsts] {
    if {[string match *u_sram_low* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# Move a read-side pin to the north edge
set pin [lindex [[$block findBTerm rd_parity_error] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [expr {[$box xMax] - $x}]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - 100}] [expr {$x + $width}] $top

write_db $::env(CASE_OUTPUT)
puts "bank floorplan faults: low SRAM turned to R0, rd_parity_error moved north"
