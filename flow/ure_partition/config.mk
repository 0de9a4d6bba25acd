# Partition flow settings

# Design
export DESIGN_NAME = ure_partition
export DESIGN_NICKNAME = ure_partition
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export SDC_FILE = $(PROJECT_ROOT)/constraints/ure_partition_flow.sdc
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(DESIGN_NAME).v

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The die is 2.4 times as wide as it is tall, and its height is a partition
# plus the 25 um strip, so the partition's width and height trade against the
# die's. The outline script takes the width that gives the smallest die,
#   4 w + 98 = 2.4 (86.13 + R / w + 25),
# where R is the row area at 54% utilization, 98 um is the west column, four
# channels and a bank column of two SRAMs and a spine, and 86.13 um is the
# SRAM band. The four SRAMs take 66.88 um of that width, and the rest is
# shared by the two pin channels, each at least 12.5 um. The SRAM pins escape
# on M4 into the channels, and their wires leave over the macros on M5 and
# M6, which the macros leave free. TOP_AREA_GOAL is the die area goal of the
# top's configuration.
export PLACE_SITE = asap7sc7p5t
export TARGET_UTILIZATION = 0.54
export TOP_STRIP = 25.0
export TOP_ASPECT = 2.4
export TOP_AREA_GOAL = 95600
export TOP_FIXED_WIDTH = 98.0
export SRAM_CHANNEL_MIN = 12.5
export MACRO_HALO = 2.0
export TAP_DISTANCE = 25
# Synthesis builds slack-rich trees of buffers for placement to rebuild, so
# they go before the floorplan instead of being repaired without placement.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/sram_tracks.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Scan
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# After the clock tree each chain is ordered leaf by leaf. A step between
# leaves whose estimated cost passes the LVT link's 12.6 ps budget is avoided
# by swapping neighbouring leaves where that adds at most 10 um of wire.
export SCAN_FIRST_PORT = 0
export REORDER_STEP_BUDGET = 12.6
export REORDER_SWAP_WIRE = 10

# Placement and repair
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_settings.tcl
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# Clock tree
# The SRAM clock pins come off the root before the tree is built and join its
# leaves after. Repair waits for the hook, which first sets the port budgets
# again from the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BUDGET_SDC_FILE = $(SDC_FILE)
export CLOCK_MAX_SLEW = 60
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_LEAD = 15

# Hold
# Repair keeps no margin beyond the constraints' 8 ps of hold uncertainty.
# On the global routes the repair would pad every endpoint that meets hold
# narrowly whenever its margin is 0 or more, so there it is a hair below 0.
export HOLD_SLACK_MARGIN = 0
export ROUTE_HOLD_SLACK_MARGIN = -0.1

# Routing
# Repair on the global routes is the hook's, so that hold keeps to its own
# cells there too.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# Final reports and views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
