# Register stack engine layout settings

export DESIGN_NAME = rse
export DESIGN_NICKNAME = rse
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BANK_VIEWS = $(FLOW_BUILD)/rse_bank/views

# Libraries and corners
# LVT sets the flops and clock buffers. RVT has to be loaded for the port driver and the clock gate, and
# synthesis picks it wherever the clock allows. SLVT is not loaded, so it stays at 0% of the cells.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rse/set_rc.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(BANK_VIEWS)/rse_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BANK_VIEWS)/rse_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BANK_VIEWS)/rse_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BANK_VIEWS)/rse_bank_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(BANK_VIEWS)/rse_bank_typical.lib

# Synthesis, with the bank as a hardened block
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/rse_pkg.sv $(filter-out %/rse_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_BLACKBOXES = rse_bank
export SDC_FILE = $(PROJECT_DIR)/constraints/rse.sdc
export SYNTH_DIR = $(WORK_HOME)/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/rse.v
export EQUIVALENCE_RESETS = rst_n presetn

# Floorplan
# The outline is the specification's outline at RTL freeze: 52% of the synthesized cells and macros at 5:1,
# 278 rows of 0.27 um by 6,954 sites of 0.054 um, 375.516 x 75.06 um. The bank row takes 8 x 25.92 um on the
# centre line, with bands of 13.5 um above and below it. Of the 168.156 um left, the west end keeps the
# planned 43.2 um and the central column takes 124.416 um (288 steps of the 0.432 um grid of sites and M5
# tracks that the banks' pins need). Bank 7 then ends 0.54 um, one macro halo, short of the east edge.
export DIE_AREA = 0 0 375.516 75.06
export CORE_AREA = 0 0 375.516 75.06
export WEST_END_WIDTH = 43.2
export CENTRAL_COLUMN_WIDTH = 124.416
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rse/macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/rse/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export SCAN_CHAINS = 12
export SCAN_SEGMENTS = rse_bank $(FLOW_BUILD)/rse_bank/results/scan_chains.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/rse/pins.tcl

# Placement
# Spare cells are placed and fixed before the first global placement, at 1% of the synthesized cell area.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/rse/global_place_start.tcl
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(PNR_HOOKS)/test_nets.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scan_ends.tcl

# Clock tree and timing repair
# The first hook takes the memories off the clock, lays the trunk with a tap for each region, and hands
# the tree builder the tap nets. The second hangs the memories on the register tree, balances the taps,
# sources the SDC again with the tree built and repairs setup and hold at both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Repair on the routed design, in place of metal fill, for which the platform has no rules
export POST_DENSITY_FILL_TCL = $(PNR_HOOKS)/routed_repair.tcl
export FLOW_FILL_CELLS = $(FILL_CELLS)

# Finishing
# The banks' GDS is merged into the top's. The register files have no layout in the platform.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(FLOW_BUILD)/rse_bank/results/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
