# Buffer trees for the test controls

# Repair the nets of scan_en, test_mode and mbist_en as well
# Case analysis holds these ports constant in every mode, and laypnr's repair leaves such nets unbuffered
# unless told, which would leave scan_en with one load per scan flop.
estimate_parasitics -placement
repair_design -case_ports
