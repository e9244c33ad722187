# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Replace every plain flop by its scan twin under the same name
# DFFHQN and DFFLQN have the twins SDFH and SDFL of the same size and threshold voltage, which also drive QN,
# so the functional logic behind them stays as it is. The synthesis bars the flops that have no twin. The
# database swaps only masters with the same pins, so each flop is rebuilt and wired again.
set swapped 0
set refused {}
foreach inst [lsort [$block getInsts]] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $name] && ![string match SDF* $name]} {
            lappend refused "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set flop [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Refuse flops or latches that cannot join a chain
if {[llength $refused]} {
    error "scan swap: [llength $refused] sequential cells have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan swap: $swapped flops now scan flops on [$scan_enable getName]"
