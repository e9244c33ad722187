# Port buffers

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Buffer each signal port that lost its buffer, and keep those port nets as they are
# Repair during timing-driven placement takes the port buffer out where a port drives one flop close by
# (scan_in[0] into the first flop of its chain). Marked dont_touch, no later repair can merge such a net
# again. The other port nets stay free, because a dont_touch on every one kept repair from shortening
# the buffer chains behind the branch inputs, and the routed top missed setup by 11 ps there. The net is
# named by the object, since an empty net of the port's name can remain from scan stitching.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
        continue
    }
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] != 1 || ![is_buffer [lindex $cells 0]]} {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
        [$bterm getNet] setDoNotTouch 1
        incr added
        puts "port buffers: $name buffered and kept"
    }
}
puts "port buffers: $added ports buffered"
