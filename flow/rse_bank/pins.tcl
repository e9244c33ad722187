# Bank pin placement

proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Order the write side from west to east
# The low macro's half of the word sits on the west and the high half on the east, so that each bit
# enters the channel next to its own collar.
set write_side [concat \
    [bus_bits req_data 0 31] req_data\[64\] req_poison \
    clk rst_n req_valid req_write [bus_bits req_row 0 7] \
    bist_valid bist_write bist_check bist_data [bus_bits bist_row 0 7] \
    test_mode scan_en mbist_en scan_in \
    [bus_bits req_data 32 63]]

# Order the read side in the same way
set read_side [concat \
    [bus_bits rd_data 0 31] rd_data\[64\] bist_fail\[0\] \
    rd_parity_error scan_out \
    bist_fail\[1\] [bus_bits rd_data 32 63]]

# Check that the lists hold every port exactly once
set listed [lsort [concat $write_side $read_side]]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort $ports]
if {$listed ne $ports} {
    error "rse_bank pins: the ordered lists do not match the ports of the netlist"
}

# Find the M5 tracks that the supply straps leave free
# A track is free where a pin of minimum width keeps the layer's spacing of 0.04 um to every strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set pitch [expr {round(0.048 * $dbu)}]
set offset [expr {round(0.012 * $dbu)}]
set clearance [expr {round((0.012 + 0.040) * $dbu)}]
set free {}
for {set x $offset} {$x < [$die xMax]} {incr x $pitch} {
    set blocked 0
    foreach strap $straps {
        if {$x + $clearance > [lindex $strap 0] && $x - $clearance < [lindex $strap 1]} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        lappend free $x
    }
}

# Place an ordered list on every fourth free track, centred on the channel
# The top reaches the pins from M6, whose landing pads are longer than two M5 pitches. At every second
# track, neighbouring pins needed different M6 tracks, and the top's router left shorts there in one run of
# three even with the pins 0.4 um long, which cross six M6 tracks.
proc place_row {names free y_micron} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set slots [lmap index [lsearch -all $free *] { expr {$index % 4 == 0 ? [lindex $free $index] : ""} }]
    set slots [lsearch -all -inline -not $slots {}]
    if {[llength $names] > [llength $slots]} {
        error "rse_bank pins: [llength $names] pins but [llength $slots] free M5 tracks"
    }
    set first [expr {([llength $slots] - [llength $names]) / 2}]
    foreach name $names slot [lrange $slots $first [expr {$first + [llength $names] - 1}]] {
        place_pin -pin_name $name -layer M5 -location [list [expr {double($slot) / $dbu}] $y_micron] \
            -pin_size {0.024 0.4} -force_to_die_boundary
    }
}

# Write side on the north edge, read side on the south edge
set die_top [expr {double([$die yMax]) / $dbu}]
place_row $write_side $free $die_top
place_row $read_side $free 0.0
puts "rse_bank pins: [llength $write_side] on the north edge, [llength $read_side] on the south edge, on M5"
