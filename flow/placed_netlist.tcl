# Netlist of a layout database for the equivalence proof

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Free the nets that the flow keeps
# The flow marks the nets of ports whose buffer it put back as dont_touch, and this copy rewires some.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Give the block scan inputs back their nets from before stitching
# A hardened block is compared at its pins, and its scan input only matters while scan_en is high, which
# the proof holds low.
set restored 0
set stream [open $::env(RESULTS_DIR)/scan_block_inputs.txt]
foreach entry [split [string trim [read $stream]] \n] {
    if {$entry eq ""} {
        continue
    }
    lassign $entry instance pin net_name
    set iterm [[$block findInst $instance] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "placed netlist: net $net_name of $instance/$pin is gone"
    }
    $iterm disconnect
    $iterm connect $net
    incr restored
}
close $stream

# Remove the scan outputs, which the chains drive
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}

# Drop the tap cells, which have no function
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
        incr taps
    }
}

# Write the netlist
file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog $::env(NETLIST_FILE)
puts "placed netlist: $restored block scan inputs restored, $removed scan outputs and $taps taps removed"
