# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Find the banks and the checkpoint register files
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rse_bank {
            if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
                error "rse macros: no bank number in [$inst getName]"
            }
            dict set banks $index $inst
        }
        fakeregfile_32x46 {
            lappend regfiles $inst
        }
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "rse macros: expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[llength $regfiles] != 2} {
    error "rse macros: expected 2 fakeregfile_32x46, found [llength $regfiles]"
}

# Place the bank row on the strip's centre line
# Banks 0 to 3 follow the west end and banks 4 to 7 follow the central column, all abutted and upright.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set row 0.27
set bank_y [expr {round(($die_height - $bank_height) / 2 / $row) * $row}]
set west_end $::env(WEST_END_WIDTH)
set central_column $::env(CENTRAL_COLUMN_WIDTH)
dict for {index inst} $banks {
    set x [expr {$west_end + $index * $bank_width}]
    if {$index >= 4} {
        set x [expr {$x + $central_column}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Place the checkpoint macros in the west end, one above the other
# Both are mirrored so that their pins face east towards the engine. Their y is a multiple of the M4 pitch,
# which puts their pins on tracks.
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_height [micron [$regfile_master getHeight]]
set track 0.048
set gap 2.16
set x 2.16
set low_y [expr {round(($die_height / 2 - $gap / 2 - $regfile_height) / $track) * $track}]
set high_y [expr {round(($die_height / 2 + $gap / 2) / $track) * $track}]
foreach inst [lsort $regfiles] {
    set y [expr {[string match *low* [$inst getName]] ? $low_y : $high_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
}

# Report the result
foreach inst [concat [dict values $banks] $regfiles] {
    set box [$inst getBBox]
    puts [format "rse macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
