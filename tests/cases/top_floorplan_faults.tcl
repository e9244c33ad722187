# Top floorplan with planted faults

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move a macro along x so that its west edge lands on a given place
proc move_to {inst x_min} {
    set shift [expr {$x_min - [[$inst getBBox] xMin]}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
}

# Put bank 7 back at its release 1.0 place, 0.108 um short of the east edge
set bank [$block findInst u_bank_7]
if {$bank eq "NULL"} {
    error "top floorplan faults: no instance u_bank_7"
}
move_to $bank [expr {[$die xMax] - round(0.108 * $dbu) - [[$bank getBBox] getDX]}]

# Move the low checkpoint macro to 0.27 um from the west edge
set regfile ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_regfile_low* [$inst getName]]} {
        set regfile $inst
    }
}
if {$regfile eq ""} {
    error "top floorplan faults: no low checkpoint macro"
}
move_to $regfile [expr {[$die xMin] + round(0.27 * $dbu)}]

write_db $::env(CASE_OUTPUT)
puts "top floorplan faults: u_bank_7 0.108 um from the east edge, [$regfile getName] 0.27 um from the west edge"
