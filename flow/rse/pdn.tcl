# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, sparse M5 and M6 straps, and the M8/M9 mesh
# M6 and M8 both run east-west, so M7 straps join them. Without these the stacked vias from the M5 straps
# left VDD in two parts. The M6 to M7 cuts are spread to keep the via spacing. The M9 straps are the
# block's supply pins. The M7 straps stand every 10.8 um from x = 2 um: at 21.6 um from x = 9 um the
# register files at the west edge were fed along 6 um of M6 and dropped 3.7%, against 2% for the top.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 8.1 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M5 supply pins to the M6 straps above them
# A direct stack from M5 to M8 laid via arrays under the 1.6 um M8 straps, whose M6 pads broke the
# maximum width of M6 and whose V6 cuts broke their spacing. M7 joins M6 to M8 instead.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rse_bank
add_pdn_connect -grid banks -layers {M5 M6}

# Join the register files' M4 supply pins through M5 and M7 straps of their own
# Fed only from the top's M7 straps, 10.8 um apart, a register file drew its current along several um of
# M6 and dropped 1.96% on VSS. M7 straps over each file take it straight up to the M8 straps.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.54
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}
