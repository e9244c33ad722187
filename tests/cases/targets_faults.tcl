# Target figures with planted faults

lassign $argv top_netlist signoff_bank output

# Swap every RVT and LVT cell of the top for its SLVT twin
set stream [open $top_netlist]
set text [read $stream]
close $stream
set swapped [regsub -all {(_ASAP7_75t_)(R|L)\M} $text {\1SL} text]
set stream [open [file join $output rse.v] w]
puts -nonewline $stream $text
close $stream
puts "targets faults: $swapped top cells swapped to SLVT in [file join $output rse.v]"

# Raise the bank's worst VDD drop to 1.5% of its supply
set planted [file join $output rse_bank]
file mkdir [file join $planted ir]
file copy [file join $signoff_bank report.json] $planted
foreach net {VDD VSS} {
    file copy [file join $signoff_bank ir $net.log] [file join $planted ir]
}
set log [file join $planted ir VDD.log]
set stream [open $log]
set text [read $stream]
close $stream
if {![regexp {Supply voltage\s*:\s*(\S+)} $text -> supply]} {
    puts "targets faults: no supply voltage in $log"
    exit 1
}
set drop [format %.6e [expr {0.015 * $supply}]]
if {![regsub {(Worstcase IR drop\s*:\s*)\S+} $text "\\1$drop" text]} {
    puts "targets faults: no worst-case drop in $log"
    exit 1
}
set stream [open $log w]
puts -nonewline $stream $text
close $stream
puts "targets faults: VDD drop of the bank set to $drop V of $supply V in $log"
