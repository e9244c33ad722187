# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# The library has no 2:1 multiplexer, so AO22 stands in for one. The last tie cell drives every input of
# the group, the clock, scan enable and scan input of the flop included.
set group_cells {
    flop SDFHx1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    buf2 BUFx2_ASAP7_75t_R
    inv2 INVx2_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    tie_cell TIELOx1_ASAP7_75t_R
}
set group_area 0
foreach {kind name} $group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    dict set masters $kind $master
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the spares at 1% of the synthesized standard cells
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cell_count
    }
}
if {[$block findInst spare_g00_flop] ne "NULL" || [$block findInst spare_g000_flop] ne "NULL"} {
    error "spare cells: the database already holds spare cells"
}
set spare_target [expr {0.01 * $cell_area}]
set wanted [expr {max(1, round($spare_target / $group_area))}]
puts [format "spare cells: %d cells of %.1f um2, 1%% is %.1f um2, %d groups of %.3f um2 wanted" \
    $cell_count $cell_area $spare_target $wanted $group_area]

# Find the macros with their halos
# A macro without a halo of its own takes the placement halo of the settings.
set default_halo {0 0}
if {[info exists ::env(MACRO_PLACE_HALO)]} {
    set default_halo $::env(MACRO_PLACE_HALO)
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } else {
        lassign $default_halo halo_x halo_y
        set x [expr {round($halo_x * $dbu)}]
        set y [expr {round($halo_y * $dbu)}]
        set margins [list $x $y $x $y]
    }
    lassign $margins west south east north
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
puts "spare cells: [llength $keepouts] macros with their halos"

# Lay a square grid over the core and keep the points clear of the macros
# The pitch is searched so that the points on standard-cell area come nearest to the wanted count. Points
# within 1.5 um of a keep-out or the core edge are dropped, so that a group has room on every side.
set margin [expr {round(1.5 * $dbu)}]
proc grid_points {pitch} {
    global core keepouts margin
    set points {}
    set columns [expr {max(1, int([$core dx] / $pitch))}]
    set rows [expr {max(1, int([$core dy] / $pitch))}]
    set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
    set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2.0}]
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round($x0 + $i * $pitch)}]
        if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin} {
            continue
        }
        for {set j 0} {$j < $rows} {incr j} {
            set y [expr {round($y0 + $j * $pitch)}]
            if {$y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
                continue
            }
            set clear 1
            foreach keepout $keepouts {
                lassign $keepout left bottom right top
                if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}
set low [expr {0.5 * $dbu}]
set high [expr {double([$core dx])}]
for {set step 0} {$step < 40} {incr step} {
    set pitch [expr {($low + $high) / 2}]
    if {[llength [grid_points $pitch]] > $wanted} {
        set low $pitch
    } else {
        set high $pitch
    }
}
set points [grid_points $high]
set denser [grid_points $low]
if {abs([llength $denser] - $wanted) < abs([llength $points] - $wanted)} {
    set points $denser
    set high $low
}
set groups [llength $points]
if {$groups == 0} {
    error "spare cells: no grid point lies on standard-cell area"
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
puts [format "spare cells: grid pitch %.2f um, %d groups" [expr {$high / $dbu}] $groups]

# Collect the rows
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend rows [list $x $y [$row getSpacing] [$row getSiteCount] [$row getOrient] [$site getHeight]]
}
set row_height [lindex $rows 0 5]

# Collect what the spares must keep clear of
# Fixed cells (tap cells and macros), the macro halos, placement blockages, and the grid's cuts from M2
# up to the M5 straps, which sit over the rails between two rows.
set obstacles $keepouts
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_cuts 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M2"} {
                set box [$sbox getBox]
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                incr strap_cuts
            }
        }
    }
}
puts "spare cells: [llength $obstacles] obstacles, $strap_cuts of them grid cuts on M2"

# Sort the obstacles into the rows they touch
set core_bottom [$core yMin]
set taken {}
foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    set first [expr {max(0, ($bottom - $core_bottom) / $row_height)}]
    set last [expr {($top - 1 - $core_bottom) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken [expr {$core_bottom + $index * $row_height}] [list $left $right]
    }
}

# Find the free place nearest a point for one cell
# Every row within 2.16 um of the point is searched, up to 4.32 um to either side, and the cell takes the
# legal site whose centre lies nearest to the point.
proc nearest_site {master x y} {
    global rows taken row_height dbu
    set width [$master getWidth]
    set reach [expr {round(2.16 * $dbu)}]
    set best {}
    foreach row $rows {
        lassign $row origin_x origin_y spacing count orient
        set row_y [expr {$origin_y + $row_height / 2}]
        set row_end [expr {$origin_x + $spacing * $count}]
        if {abs($row_y - $y) > $reach || $row_end < $x - 2 * $reach || $origin_x > $x + 2 * $reach} {
            continue
        }
        set busy {}
        if {[dict exists $taken $origin_y]} {
            set busy [lsort -integer -index 0 [dict get $taken $origin_y]]
        }
        set start $origin_x
        foreach span [concat $busy [list [list $row_end $row_end]]] {
            lassign $span left right
            set end [expr {min($left, $row_end)}]
            set first [expr {($start - $origin_x + $spacing - 1) / $spacing}]
            set last [expr {($end - $width - $origin_x) / $spacing}]
            if {$first <= $last} {
                set wish [expr {round(double($x - $width / 2 - $origin_x) / $spacing)}]
                set site [expr {min(max($wish, $first), $last)}]
                set cell_x [expr {$origin_x + $site * $spacing}]
                set offset [expr {abs($cell_x + $width / 2 - $x)}]
                set cost [expr {$offset + abs($row_y - $y)}]
                if {$offset <= 2 * $reach && (![llength $best] || $cost < [lindex $best 0])} {
                    set best [list $cost $cell_x $origin_y $orient]
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    return $best
}

# Place and wire each group
set digits [expr {$groups > 100 ? 3 : 2}]
set placed {}
set failed {}
set index 0
foreach point $points {
    lassign $point x y
    set group [format "g%0${digits}d" $index]
    incr index
    set tie [odb::dbNet_create $block spare_${group}_tie]
    foreach {kind name} $group_cells {
        set master [dict get $masters $kind]
        set spot [nearest_site $master $x $y]
        if {![llength $spot]} {
            lappend failed spare_${group}_$kind
            continue
        }
        lassign $spot cost cell_x cell_y orient
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
        if {$kind eq "tie_cell"} {
            [$inst findITerm L] connect $tie
        } elseif {$kind ni {tiehi tielo}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
        }
        lappend placed [list $inst $group]
    }
}
global_connect

# Keep repair, resizing and buffering off the spares
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_tie]

# Check that every group is whole and fixed
set expected [expr {$groups * [dict size $masters]}]
set fixed 0
foreach entry $placed {
    if {[[lindex $entry 0] getPlacementStatus] eq "FIRM"} {
        incr fixed
    }
}
if {[llength $failed] || [llength $placed] != $expected || $fixed != $expected} {
    error "spare cells: [llength $placed] of $expected cells placed, $fixed fixed, no room for [lrange $failed 0 9]"
}

# Write the spare cells for the hand-off
set area 0.0
set stream [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $stream "# spare cells of $::env(DESIGN_NAME): name master x y (um, lower left) group"
foreach entry $placed {
    lassign $entry inst group
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $stream [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $group]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $stream
puts [format "spare cells: %d cells in %d groups, %.2f um2, %.2f%% of the standard cells" \
    [llength $placed] $groups $area [expr {100.0 * $area / $cell_area}]]
