# Store bank layout settings

export DESIGN_NAME = rse_bank
export DESIGN_NICKNAME = rse_bank
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries and corners
# LVT sets the flops and clock buffers. RVT has to be loaded for the port driver and the clock gate, and
# synthesis picks it wherever the clock allows. SLVT is not loaded, so it stays at 0% of the cells.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	rse_pkg.sv rse_bank.sv rse_sram_collar.sv rse_sram_256x34.sv rse_clock_gate.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/rse_bank.sdc
export SYNTH_DIR = $(WORK_HOME)/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/rse_bank.v

# Floorplan
# Two macros of 8.93 um side by side with an 8.06 um channel make the width, 60 x 0.432 um (sites and M5
# tracks both fit). The height is the macro plus about 3 um bands for the pin wiring, 178 rows.
export DIE_AREA = 0 0 25.92 48.06
export CORE_AREA = 0 0 25.92 48.06
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rse_bank/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.54 0.54
export PDN_TCL = $(FLOW_DIR)/rse_bank/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export SCAN_CHAINS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/rse_bank/pins.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PNR_HOOKS)/test_nets.tcl

# Clock tree and timing repair
# The first hook takes the memories off the clock and sets the tree builder's cells and nets. The second
# hangs the memories on the register tree, sources the SDC again with the tree built and repairs setup
# and hold at both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Repair on the routed design, in place of metal fill, for which the platform has no rules
export POST_DENSITY_FILL_TCL = $(PNR_HOOKS)/routed_repair.tcl
export FLOW_FILL_CELLS = $(FILL_CELLS)

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
