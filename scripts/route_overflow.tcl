# Global-route overflow of a routed database

read_db $::env(OVERFLOW_DATABASE)

# Route every signal and clock net again from its pins
# The wires of the routed database are taken off, so that each database is measured the same way, with the
# layer adjustments of the flow's own global route.
source $::env(FASTROUTE_TCL)
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "route overflow: wires taken off $removed nets"

# Route with overflow allowed and keep the congestion markers
global_route -allow_congestion -congestion_report_file $::env(OVERFLOW_REPORT)
puts "route overflow: markers in $::env(OVERFLOW_REPORT)"
