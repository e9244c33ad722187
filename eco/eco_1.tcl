# ECO 1: BIST fail map

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_start.odb eco_1_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set changes [open $::env(RESULTS_DIR)/eco_1_changes.txt w]
set vt R

# Index the registers by their RTL names
# A flop is named after its register bit with the synthesis suffix ($_DFF_P_ and the like) appended.
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set key [string map {\\ {}} [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}]]
        dict set registers $key $inst
    }
}
puts "eco: [dict size $registers] registers in the routed top"

proc register {key} {
    global registers
    if {![dict exists $registers $key]} {
        error "eco: no register $key in the routed top"
    }
    return [dict get $registers $key]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the copy of a buffered signal whose loads lie nearest a point
# The walk follows buffers and inverters from each root net and returns the net and whether it carries the
# root's value (1) or its complement (0).
proc nearest_copy {roots point} {
    lassign $point x y
    set best {}
    set best_distance inf
    set queue [lmap root $roots { list $root 1 }]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lassign [location $inst] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $net $polarity]
            }
            if {[regexp {^(BUF|HB)} $master] || [regexp {^(INV|CKINV)} $master]} {
                set invert [regexp {^(INV|CKINV)} $master]
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$invert ? !$polarity : $polarity}]]
                }
            }
        }
    }
    puts [format "eco: nearest copy %s (%s), loads %.1f um away" [[lindex $best 0] getName] \
        [expr {[lindex $best 1] ? "true" : "complement"}] [expr {$best_distance / 1000.0}]]
    return $best
}

# Report the congestion of the routed top before the edits
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_1_congestion_before.rpt

# Create a net, a cell, and a cell wired to its nets
# A net takes eco_1_net_ in place of eco_1_, because a netlist written from the DEF cannot hold a net and
# a cell of one name, and most new cells are named after the net that they drive. New names index a macro
# with _N and not [N], since unescaped brackets in the DEF read as a bus bit in the parasitics.
proc new_net {name} {
    global block changes new_nets
    set name [regsub {^eco_1_} $name eco_1_net_]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    dict set new_nets $net 1
    puts $changes "net added $name"
    return $net
}
set new_nets {}

# Note an existing net whose pins change
proc touch {net} {
    global new_nets touched
    if {![dict exists $new_nets $net]} {
        dict set touched [$net getName] $net
    }
}
set touched {}

proc add_cell {name master pins near} {
    global db block changes new_cells
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells [list $inst $near]
    puts $changes "cell added $name $master"
    return $inst
}
set new_cells {}

# Gather the sources of the map
set start_registers {}
set result_n {}
set map_targets {}
for {set macro 0} {$macro < 18} {incr macro} {
    set flop [register "u_bist.result\[$macro\]"]
    lappend result_n [pin_net $flop QN]
    lappend map_targets [location $flop]
}
set busy [register u_bist.busy]
set start [register u_regs.bist_start]

# Place the map beside the result register
# Result bits that synthesis placed far west of the rest are taken to the middle of the group.
set xs [lsort -integer [lmap point $map_targets { lindex $point 0 }]]
set ys [lsort -integer [lmap point $map_targets { lindex $point 1 }]]
set centre [list [lindex $xs 9] [lindex $ys 9]]
set map_targets [lmap point $map_targets {
    expr {abs([lindex $point 0] - [lindex $centre 0]) > 20000 ? $centre : $point}
}]

# Find the core reset and mbist_en nearest the map
set reset_roots {}
foreach iterm [[$block findNet u_reset_sync.synchronized] getITerms] {
    set inst [$iterm getInst]
    if {[string match OR2* [[$inst getMaster] getName]]} {
        lappend reset_roots [[$inst findITerm Y] getNet]
    }
}
if {![llength $reset_roots]} {
    error "eco: the core reset has no OR of bypass and synchronized reset"
}
lassign [nearest_copy $reset_roots $centre] reset reset_true
lassign [nearest_copy [list [[$block findBTerm mbist_en] getNet]] $centre] enable enable_true

# Bring busy to the map through a buffer of its own
set busy_local [new_net eco_1_busy_n]
add_cell eco_1_busy_buffer BUFx2_ASAP7_75t_$vt [dict create A [pin_net $busy QN] Y $busy_local] $centre

# Clear the map on an accepted start or a core reset
set start_true [new_net eco_1_bist_start]
add_cell eco_1_start_inverter INVx1_ASAP7_75t_$vt [dict create A [pin_net $start QN] Y $start_true] $centre
if {!$enable_true} {
    set enable_copy [new_net eco_1_mbist_en]
    add_cell eco_1_enable_inverter INVx1_ASAP7_75t_$vt [dict create A $enable Y $enable_copy] $centre
    set enable $enable_copy
}
set keep [new_net eco_1_map_keep]
if {$reset_true} {
    set starting_n [new_net eco_1_starting_n]
    add_cell eco_1_starting NAND3x1_ASAP7_75t_$vt [dict create A $start_true B $enable C [pin_net $busy QN] Y $starting_n] $centre
    add_cell eco_1_keep AND2x4_ASAP7_75t_$vt [dict create A $reset B $starting_n Y $keep] $centre
} else {
    set starting [new_net eco_1_starting]
    add_cell eco_1_starting AND3x1_ASAP7_75t_$vt [dict create A $start_true B $enable C [pin_net $busy QN] Y $starting] $centre
    add_cell eco_1_keep NOR2x2_ASAP7_75t_$vt [dict create A $reset B $starting Y $keep] $centre
}

# Clock the map from a leaf buffer of its own, beside the result register's leaf
set leaf [pin_net [register u_bist.result\[0\]] CLK]
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
    }
}
set map_clock [new_net eco_1_map_clock]
set clock_parent [pin_net $leaf_buffer A]
$clock_parent setDoNotTouch 0
add_cell eco_1_map_clock_buffer [[$leaf_buffer getMaster] getName] \
    [dict create A $clock_parent Y $map_clock] $centre
$clock_parent setDoNotTouch 1
$map_clock setSigType CLOCK
set scan_enable [pin_net [register u_bist.result\[0\]] SE]

# Build each map bit
# A bit is set while the run is busy and its macro's result is set, so its next value is
# keep & (map | busy & result), with the flop's QN giving the complement of map and result.
set map_n {}
set map_flops {}
for {set macro 0} {$macro < 18} {incr macro} {
    set near [lindex $map_targets $macro]
    set result_copy [lindex $result_n $macro]

    # Buffer a result bit that lies far from the map, so that its own net stays short
    set result_flop [register "u_bist.result\[$macro\]"]
    lassign [location $result_flop] result_x result_y
    if {abs($result_x - [lindex $near 0]) + abs($result_y - [lindex $near 1]) > 20000} {
        set result_copy [new_net eco_1_result_n_$macro]
        add_cell eco_1_result_buffer_$macro BUFx2_ASAP7_75t_$vt \
            [dict create A [lindex $result_n $macro] Y $result_copy] [list $result_x $result_y]
    }
    set set_net [new_net eco_1_map_set_$macro]
    set next_net [new_net eco_1_map_next_$macro]
    set flop_net [new_net eco_1_map_n_$macro]
    add_cell eco_1_map_set_$macro OAI21x1_ASAP7_75t_$vt \
        [dict create A1 $busy_local A2 $result_copy B $flop_net Y $set_net] $near
    add_cell eco_1_map_next_$macro AND2x2_ASAP7_75t_$vt [dict create A $set_net B $keep Y $next_net] $near
    lappend map_flops [add_cell "u_bist.fail_map\\\[$macro\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_$vt \
        [dict create D $next_net QN $flop_net CLK $map_clock SE $scan_enable] $near]
    lappend map_n $flop_net
}
$map_clock setDoNotTouch 1

# Decode a performed read of word 0x00F
# perform is core_ready & request & armed & !reg_ack, and the address is 0x00F when its low four bits
# are set and the six above are clear.
set address_n [lmap bit {0 1 2 3 4 5 6 7 8 9} { pin_net [register u_apb.reg_addr\[$bit\]] QN }]
set read_targets [lmap macro {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} { location [register u_regs.reg_rdata\[$macro\]] }]
set xs [lsort -integer [lmap point $read_targets { lindex $point 0 }]]
set ys [lsort -integer [lmap point $read_targets { lindex $point 1 }]]
set read_centre [list [lindex $xs 9] [lindex $ys 9]]

set accessed [new_net eco_1_ready_request_armed]
add_cell eco_1_ready_request_armed NOR3x1_ASAP7_75t_$vt [dict create \
    A [pin_net [register u_regs.core_ready] QN] B [pin_net [register u_regs.u_request_sync.q] QN] \
    C [pin_net [register u_regs.armed] QN] Y $accessed] $read_centre
set perform [new_net eco_1_perform]
add_cell eco_1_perform AND2x2_ASAP7_75t_$vt [dict create A $accessed B [pin_net [register u_regs.reg_ack] QN] Y $perform] $read_centre
set low_n [new_net eco_1_address_low_n]
add_cell eco_1_address_low OR4x1_ASAP7_75t_$vt [dict create A [lindex $address_n 0] B [lindex $address_n 1] \
    C [lindex $address_n 2] D [lindex $address_n 3] Y $low_n] $read_centre
set high_a [new_net eco_1_address_high_a]
add_cell eco_1_address_high_a AND3x1_ASAP7_75t_$vt [dict create A [lindex $address_n 4] B [lindex $address_n 5] \
    C [lindex $address_n 6] Y $high_a] $read_centre
set high_b [new_net eco_1_address_high_b]
add_cell eco_1_address_high_b AND3x1_ASAP7_75t_$vt [dict create A [lindex $address_n 7] B [lindex $address_n 8] \
    C [lindex $address_n 9] Y $high_b] $read_centre
set select_n [new_net eco_1_select_n]
add_cell eco_1_select NAND3x1_ASAP7_75t_$vt [dict create A $perform B $high_a C $high_b Y $select_n] $read_centre
set load_n [new_net eco_1_load_map_n]
add_cell eco_1_load_map OR2x4_ASAP7_75t_$vt [dict create A $select_n B $low_n Y $load_n] $read_centre

# Merge the map into the held read data
# The new word reads 0 today, so each bit's new D is its old D or (load & map).
for {set macro 0} {$macro < 18} {incr macro} {
    set flop [register u_regs.reg_rdata\[$macro\]]
    set near [location $flop]
    set old_d [pin_net $flop D]
    set take [new_net eco_1_read_map_$macro]
    set new_d [new_net eco_1_read_data_$macro]
    add_cell eco_1_read_map_$macro NOR2x1_ASAP7_75t_$vt [dict create A $load_n B [lindex $map_n $macro] Y $take] $near
    [$flop findITerm D] disconnect
    add_cell eco_1_read_data_$macro OR2x2_ASAP7_75t_$vt [dict create A $old_d B $take Y $new_d] $near
    [$flop findITerm D] connect $new_d
    puts $changes "net rewired [$old_d getName] [$flop getName]/D"
}

# Map the word in the read error
# A performed read of 0x00F now answers without error, so the old D is ANDed with !load.
set flop [register u_regs.reg_error]
set old_d [pin_net $flop D]
set new_d [new_net eco_1_read_error]
[$flop findITerm D] disconnect
add_cell eco_1_read_error AND2x2_ASAP7_75t_$vt [dict create A $old_d B $load_n Y $new_d] [location $flop]
[$flop findITerm D] connect $new_d
puts $changes "net rewired [$old_d getName] [$flop getName]/D"

# Index the fill of every row
# Fillers and decaps are the only cells that the ECO takes out. Abutting ones form a free run.
set row_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        set box [$inst getBBox]
        dict lappend row_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
dict for {y fills} $row_fill {
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill low high
        if {[llength $runs] && [lindex $runs end 1] == $low} {
            lset runs end 1 $high
        } else {
            lappend runs [list $low $high]
        }
    }
    dict set row_runs $y $runs
    dict set row_fill $y [lsort -integer -index 0 $fills]
}

# Index the wires that other nets have on M1 and M2, and the vias that reach those layers
# The router later routes the ECO's nets with every other wire held, so a new cell may only go where its
# own M2 shapes stay clear of other nets' wires and each of its pins has an M2 track over it that no other
# net's wire takes.
set m2 [[$db getTech] findLayer M2]
set m2_tracks [lsort -integer [[$block findTrackGrid $m2] getGridY]]
set bucket_x 5000
set wire_index {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] ni {M1 M2}} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set by [expr {[$shape yMin] / $row_height}]} {$by <= [$shape yMax] / $row_height} {incr by} {
            for {set bx [expr {[$shape xMin] / $bucket_x}]} {$bx <= [$shape xMax] / $bucket_x} {incr bx} {
                dict lappend wire_index $bx,$by $box
            }
        }
    }
}
puts "eco: [dict size $wire_index] buckets of M1 and M2 wires indexed"

# Check whether a box meets another net's wire on M1 or M2
proc wire_taken {x0 y0 x1 y1} {
    global wire_index row_height bucket_x
    for {set by [expr {$y0 / $row_height}]} {$by <= $y1 / $row_height} {incr by} {
        for {set bx [expr {$x0 / $bucket_x}]} {$bx <= $x1 / $bucket_x} {incr bx} {
            if {![dict exists $wire_index $bx,$by]} {
                continue
            }
            foreach box [dict get $wire_index $bx,$by] {
                lassign $box a b c d
                if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# List the M2 shapes of a placed cell, its pins' and its obstructions', in the design's coordinates
# Rows are R0 or MX, and the library's cells have their origin at their lower left corner.
proc cell_m2_boxes {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        error "eco: [$inst getName] has orientation $orient, not that of a row"
    }
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    set boxes {}
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M2"} {
            continue
        }
        if {$orient eq "R0"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        } else {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
        }
    }
    return $boxes
}

# Check that a placed cell leaves other nets' wires alone and has a way into each of its pins
# Its own M2 shapes need the M2 spacing (18 nm) clear around them, and 36 nm at their ends. A pin on M1
# alone needs an M2 track over it where the via's M2 end and its spacing fit inside the pin's height and
# no other wire, and none of the cell's own M2 shapes, lies within a track's pitch of the pin on either
# side.
proc slot_clear {inst} {
    global m2_tracks
    set own [cell_m2_boxes $inst]
    foreach box $own {
        lassign $box x0 y0 x1 y1
        if {[wire_taken [expr {$x0 - 36}] [expr {$y0 - 18}] [expr {$x1 + 36}] [expr {$y1 + 18}]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set on_m2 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    set on_m2 1
                }
            }
        }
        if {$on_m2} {
            continue
        }
        set box [$iterm getBBox]
        set free 0
        foreach track $m2_tracks {
            if {$track < [$box yMin] + 9 || $track > [$box yMax] - 9} {
                continue
            }
            set x0 [expr {[$box xMin] - 36}]
            set x1 [expr {[$box xMax] + 36}]
            if {[wire_taken $x0 [expr {$track - 27}] $x1 [expr {$track + 27}]]} {
                continue
            }
            set own_taken 0
            foreach shape $own {
                lassign $shape a b c d
                if {$a < $x1 && $c > $x0 && $b < $track + 27 && $d > $track - 27} {
                    set own_taken 1
                }
            }
            if {!$own_taken} {
                set free 1
                break
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

# Find the free run nearest a point that takes a cell clear of other wires
# Within each run the sites are tried from the one nearest the point outwards.
proc free_slot {inst point} {
    global row_runs row_height site_width row_orient
    set width [[$inst getMaster] getWidth]
    lassign $point x y
    set best {}
    set best_distance inf
    dict for {row_y runs} $row_runs {
        set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$row_distance >= $best_distance} {
            continue
        }
        $inst setOrient [dict get $row_orient $row_y]
        foreach run $runs {
            lassign $run low high
            if {$high - $low < $width} {
                continue
            }
            set lefts {}
            for {set left $low} {$left + $width <= $high} {incr left $site_width} {
                lappend lefts [list $left [expr {$row_distance + abs($left + $width / 2 - $x)}]]
            }
            foreach candidate [lsort -real -index 1 $lefts] {
                lassign $candidate left distance
                if {$distance >= $best_distance} {
                    break
                }
                $inst setLocation $left $row_y
                if {[slot_clear $inst]} {
                    set best_distance $distance
                    set best [list $left $row_y]
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        error "eco: no free run of [expr {$width / 1000.0}] um clear of other wires for [$inst getName]"
    }
    return $best
}

# Take a slot out of its run and its fill out of the row
proc take_slot {left row_y width} {
    global row_runs row_fill row_orient block changes
    set right [expr {$left + $width}]
    set runs {}
    foreach run [dict get $row_runs $row_y] {
        lassign $run low high
        if {$high <= $left || $low >= $right} {
            lappend runs $run
            continue
        }
        if {$low < $left} {
            lappend runs [list $low $left]
        }
        if {$high > $right} {
            lappend runs [list $right $high]
        }
    }
    dict set row_runs $row_y $runs
    set kept {}
    foreach fill [dict get $row_fill $row_y] {
        lassign $fill low high inst
        if {$high <= $left || $low >= $right} {
            lappend kept $fill
            continue
        }
        if {$inst ne "removed"} {
            puts $changes "filler removed [$inst getName] [[$inst getMaster] getName] to make room for a new cell"
            odb::dbInst_destroy $inst
            lappend kept [list $low $high removed]
        } else {
            lappend kept $fill
        }
    }
    dict set row_fill $row_y $kept
    return [dict get $row_orient $row_y]
}

# Place the new cells in the free sites nearest the logic that they serve
foreach entry $new_cells {
    lassign $entry inst near
    set width [[$inst getMaster] getWidth]
    lassign [free_slot $inst $near] left row_y
    set orient [take_slot $left $row_y $width]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    puts $changes [format "cell placed %s at %.3f %.3f %s" [$inst getName] [expr {$left / 1000.0}] \
        [expr {$row_y / 1000.0}] $orient]
}
global_connect

# Fill the rest of each slot
filler_placement -prefix ECO_1_FILL_ $::env(FILL_CELLS)
check_placement -verbose

# Stitch the map into the scan chain of the nearest BIST register
# The new flops go in ahead of that register, in order of their place along the row, and each drives the
# next one's scan input from QN as the rest of the chain does. An even count keeps the chain's inversion.
# A chain's count is its flops, with a bank segment counted at its length and a lockup latch left out,
# so the count of release 1.1 is kept and the map's flops are added to it.
set chains {}
set lengths {}
set input [open $::env(ECO_START_SCAN_CHAINS)]
while {[gets $input line] >= 0} {
    set fields [split [string trim $line] " "]
    lappend chains [lrange $fields 3 end]
    lappend lengths [lindex $fields 2]
}
close $input
set successor {}
set successor_distance inf
foreach chain $chains {
    foreach name $chain {
        if {![string match u_bist.* $name]} {
            continue
        }
        lassign [location [$block findInst $name]] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $successor_distance} {
            set successor_distance $distance
            set successor $name
        }
    }
}
set successor_inst [$block findInst $successor]
set scan_in [pin_net $successor_inst SI]
set ordered [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $map_flops]
[$successor_inst findITerm SI] disconnect
touch $scan_in
foreach flop $ordered {
    [$flop findITerm SI] connect $scan_in
    set scan_in [pin_net $flop QN]
}
[$successor_inst findITerm SI] connect $scan_in
puts $changes "net rewired [[pin_net [lindex $ordered 0] SI] getName] $successor/SI"

# Write the chains with the map in place
set output [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains length $lengths {
    set position [lsearch -exact $chain $successor]
    if {$position >= 0} {
        set chain [linsert $chain $position {*}[lmap flop $ordered { $flop getName }]]
        incr length [llength $ordered]
        puts "eco: chain $index takes the map ahead of $successor and holds $length flops"
    }
    puts $output "chain $index $length [join $chain " "]"
    incr index
}
close $output

# Reroute the touched nets with every other wire held
# Wires of an existing net whose pins changed are taken out, so that the router lays it anew. Left to
# itself, the router also moves neighbouring wires to clear its violations around new pins (46 nets in a
# first run), and dont_touch on every other net left its result unchanged (the run record of ECO 1). So
# for the route every other net becomes special: its wire is set aside and its shapes are copied as
# special wiring, which the router treats as fixed. Afterwards each held net drops the copy and takes back
# its own wire, unchanged. The slots chosen above leave the new cells' M2 shapes and pins clear of those
# wires.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $changes "net rerouted $name"
}
puts "eco: [dict size $new_nets] nets added, [dict size $touched] existing nets rerouted"

# Find a via's origin, its shape's corner less the corner of the via's own box
proc via_origin {via shape} {
    set box [$via getBBox]
    return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}
# List the boxes that keep a clock net's rule spacing around its wire
# Special wiring carries no non-default rule, so the router would keep only the default spacing to a held
# clock net. Each segment of a path that follows its rule (TAPER paths near pins don't) is widened on
# every side by the rule's spacing less the layer's own.
proc rule_boxes {net wire} {
    set rule [$net getNonDefaultRule]
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 0
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set ruled 0
                set previous {}
            }
            11 {
                set ruled 1
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                set layer [$decoder getLayer]
                if {$ruled && [llength $previous]} {
                    lassign $previous px py
                    set layer_rule [$rule getLayerRule $layer]
                    set reach [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] - [$layer getSpacing]}]
                    lappend boxes [list $layer [expr {min($x, $px) - $reach}] [expr {min($y, $py) - $reach}] \
                        [expr {max($x, $px) + $reach}] [expr {max($y, $py) + $reach}]]
                }
                set previous [list $x $y]
            }
        }
    }
    return $boxes
}

# Hold every other net as special wiring
# The route that follows replaces every net's global-route guides, so the held nets' guides are kept
# and put back with their wires.
set held {}
set held_shapes 0
set held_guides {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $new_nets $net] || [dict exists $touched [$net getName]]} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set held_guides $net $guides
    set wire [$net getWire]
    $net setSpecial
    dict set held $net $wire
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    if {[$net getNonDefaultRule] ne "NULL"} {
        foreach box [rule_boxes $net $wire] {
            odb::dbSBox_create $swire {*}$box NONE
        }
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [via_origin $via $shape] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    $wire detach
}
puts "eco: [dict size $held] nets held with $held_shapes shapes"

# Route the touched and new nets

global_route -congestion_report_file $::env(REPORTS_DIR)/eco_1_congestion_after.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_1_held_route_drc.rpt -verbose 1

# Give the held nets back their own wires and guides
set guide_count 0
dict for {net wire} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide [dict get $held_guides $net] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
        set created [odb::dbGuide_create $net $layer $via_layer [odb::Rect $x0 $y0 $x1 $y1] $congested]
        $created setIsConnectedToTerm $to_term
        $created setIsJumper $jumper
        incr guide_count
    }
}
puts "eco: [dict size $held] held nets have their own wires again, and $guide_count guides"

# Check the restored wiring
# The router's own end count includes the widened boxes of held clock nets against their neighbours,
# which are no metal, so the wiring as it now stands is checked again and must be clean.
set route_report $::env(REPORTS_DIR)/eco_1_route_drc.rpt
detailed_route -check_only -output_drc $route_report -verbose 1
set input [open $route_report]
set violations [regexp -all -line {^violation type:} [read $input]]
close $input
if {$violations} {
    error "eco: $violations router violations on the restored wiring, see $route_report"
}
puts "eco: no router violation on the restored wiring"

# Time the new paths on extracted wires at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_1.spef
read_spef $::env(RESULTS_DIR)/eco_1.spef
set new_nets_timed [get_nets {eco_1_*}]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through $new_nets_timed -group_path_count 3 -fields {slew cap fanout}
    report_checks -corner $corner -path_delay min -through $new_nets_timed -group_path_count 3 -fields {slew cap fanout}
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

close $changes
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
