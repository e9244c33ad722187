# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set third_start [expr {$die_width / 3}]
set third_end [expr {2 * $die_width / 3}]

# Sort the signal ports by interface
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[string match wf_* $name]} {
        lappend north $name
    } elseif {[string match l2_* $name]} {
        lappend south $name
    } else {
        lappend west $name
    }
}

# Working-file port in the centre third of the north edge, L2 channel in the centre third of the south edge
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $third_start $third_end]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $third_start $third_end]

# Branch port, APB, clocks, resets, scan and BIST control on the west edge
set_io_pin_constraint -pin_names $west -region left:*
puts "rse pins: [llength $north] north, [llength $south] south, [llength $west] west"
