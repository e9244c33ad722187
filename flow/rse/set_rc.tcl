# Top wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price signal wires as the long buses route
# The platform's signal figure (32.3 ohm/um) averages the low layers. The top's long nets run on M6 and M7
# over the banks, and the routed top's nets of 60 to 100 um measured 18.9 ohm/um and 0.175 fF/um in its
# extracted parasitics. At the platform's figure, placement buffered those nets for resistance that the
# routes never had. Once global routes exist, estimates follow their layers and this figure is no longer read.
set_wire_rc -signal -resistance 1.89E-02 -capacitance 1.75E-01
