# Bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Find the two SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    error "rse_bank: expected 2 fakeram7_256x34, found [llength $srams]"
}

# Stand both upright and centre them vertically on an M4 track
# The pins lie on the macro's west edge, 0.048 um apart from its origin, so its y must be a multiple of the
# M4 pitch for them to land on tracks.
set master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set track 0.048
set y [expr {round(($die_height - $sram_height) / 2 / $track) * $track}]

# Put the low macro at the west edge, mirrored so that its pins face the channel
# The high macro stays unmirrored at the east edge, with its pins on the channel side.
foreach inst $srams {
    set name [$inst getName]
    if {[string match *low* $name]} {
        place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$die_width - $sram_width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# Report the result
foreach inst $srams {
    set box [$inst getBBox]
    puts [format "rse_bank: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
