# Top pin placement

source $::env(FLOW_DIR)/rse/pin_order.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Check that the order holds every signal port exactly once
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set listed [concat $north_order $south_order $west_order]
if {[lsort $listed] ne [lsort $ports]} {
    set missing [lmap port $ports { if {$port in $listed} continue; set port }]
    set unknown [lmap port $listed { if {$port in $ports} continue; set port }]
    error "rse pins: order and netlist differ, missing [lrange $missing 0 9], unknown [lrange $unknown 0 9]"
}

# List the free tracks of a layer along one edge
# A track is taken where a pin on it would come within the layer's spacing of a supply strap that
# reaches the edge. Tracks within 1 um of a corner are left out.
proc edge_tracks {layer_name edge} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {$edge in {north south}}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set edge_line [switch $edge { north {$die yMax} south {$die yMin} west {$die xMin} }]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical} {
                    set reaches [expr {[$box yMin] <= $edge_line && [$box yMax] >= $edge_line - $dbu}]
                    set span [list [$box xMin] [$box xMax] [$box getDX]]
                } else {
                    set reaches [expr {[$box xMin] <= $edge_line + $dbu}]
                    set span [list [$box yMin] [$box yMax] [$box getDY]]
                }
                if {$reaches} {
                    lappend blocked $span
                }
            }
        }
    }
    set half_width [expr {[$layer getWidth] / 2}]
    set low [expr {$vertical ? [$die xMin] + $dbu : [$die yMin] + $dbu}]
    set high [expr {$vertical ? [$die xMax] - $dbu : [$die yMax] - $dbu}]
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        set clear 1
        foreach span $blocked {
            lassign $span start end width
            set spacing [$layer getSpacing $width $width]
            if {$track + $half_width + $spacing > $start && $track - $half_width - $spacing < $end} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# Place an ordered run of pins between two points of an edge
# Layers are taken in turn, starting with the one that the pin's place in the whole edge gives. Each pin
# goes on the first free track of its layer at or past its even share of the run, and past the pin before.
proc place_run {names edge layers first from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set direction [expr {$to >= $from ? 1 : -1}]
    set step [expr {double($to - $from) / [llength $names]}]
    set free {}
    foreach layer $layers {
        set along [lmap track [edge_tracks $layer $edge] { expr {($track - $from) * $direction} }]
        dict set free $layer [lsort -integer [lmap value $along { if {$value < 0} continue; set value }]]
    }
    set last -1
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {($first + $index) % 2}]]
        set target [expr {max($last + 1, round(($index + 0.5) * abs($step)))}]
        set place ""
        foreach value [dict get $free $layer] {
            if {$value >= $target} {
                set place $value
                break
            }
        }
        if {$place eq "" || $place > abs($to - $from)} {
            error "rse pins: no free $layer track on the $edge edge for $name"
        }
        set coordinate [expr {double($from + $direction * $place) / $dbu}]
        switch $edge {
            north { set location [list $coordinate [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $coordinate [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $coordinate] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set last $place
        incr index
    }
}

# Working-file port and L2 channel in the centre third of their edges, west to east
set third_start [expr {[$die xMin] + [$die dx] / 3}]
set third_end [expr {[$die xMin] + 2 * [$die dx] / 3}]
place_run $north_order north [dict get $edge_layers north] 0 $third_start $third_end
place_run $south_order south [dict get $edge_layers south] 0 $third_start $third_end

# Clock on the centre line of the west edge
set west_layers [dict get $edge_layers west]
set clock_index [llength $west_above_clock]
set clock_layer [lindex $west_layers [expr {$clock_index % 2}]]
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_track ""
foreach track [edge_tracks $clock_layer west] {
    if {$clock_track eq "" || abs($track - $centre) < abs($clock_track - $centre)} {
        set clock_track $track
    }
}
place_pin -pin_name clk -layer $clock_layer -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($clock_track) / $dbu}]] \
    -force_to_die_boundary

# Rest of the west edge, north to south on either side of the clock
set clearance [expr {round(0.5 * $dbu)}]
place_run $west_above_clock west $west_layers 0 [expr {[$die yMax] - $dbu}] [expr {$clock_track + $clearance}]
place_run $west_below_clock west $west_layers [expr {$clock_index + 1}] [expr {$clock_track - $clearance}] [expr {[$die yMin] + $dbu}]
puts "rse pins: [llength $north_order] north, [llength $south_order] south, [llength $west_order] west, in the order of the integration notes"
