# Read-back check of a hand-off SDC

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check sdc: FAIL setting $name is missing"
        exit 1
    }
    return $::env($name)
}

set design [setting CHECK_DESIGN]
set mode [setting CHECK_MODE]
set sdc [setting CHECK_SDC]

# Read the libraries and the final netlist
foreach library [setting CHECK_LIBERTY] {
    read_liberty $library
}
read_verilog [setting CHECK_NETLIST]
link_design $design

# Read the SDC alone
# The recipe counts every warning printed after this line.
puts "check sdc: reading $sdc"
read_sdc $sdc
puts "check sdc: read $sdc"

# Check the mode's clock and test controls
set stream [open $sdc]
set text [read $stream]
close $stream
set problems 0
set expected [dict create \
    func {{clk 1176} {test_mode 0} {scan_en 0} {mbist_en 0}} \
    bist {{clk 1176} {test_mode 0} {scan_en 0} {mbist_en 1}} \
    shift {{clk 10000} {test_mode 1} {scan_en 1}}]
foreach entry [dict get $expected $mode] {
    lassign $entry name value
    if {$name eq "clk"} {
        set period [get_property [get_clocks clk] period]
        if {abs($period - $value) > 0.01} {
            puts "check sdc: FAIL clk has period $period in $mode, expected $value"
            incr problems
        }
    } elseif {![regexp "set_case_analysis $value \\\[get_ports \\{$name\\}\\\]" $text]} {
        puts "check sdc: FAIL $name is not held at $value in $mode"
        incr problems
    }
}

# Refuse anything that needs the project's Tcl
foreach pattern {{^\s*source\s} {\$::env} SIGNOFF_MODE at_mean_arrival {^\s*if\s} {^\s*set\s}} {
    if {[regexp -line $pattern $text line]} {
        puts "check sdc: FAIL $sdc holds '$line'"
        incr problems
    }
}
set ports [llength [get_ports *]]
puts "check sdc: $design $mode, $ports ports, clocks [lmap clock [all_clocks] { get_name $clock }]"
if {$problems} {
    puts "check sdc: FAIL $problems problems"
    exit 1
}
puts "check sdc: mode settings PASS"
