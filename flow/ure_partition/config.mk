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
# The pin channels set the partition's width. The die is 2.4 times as wide as
# it is tall, and its height is a partition plus the 25 um strip, so a
# narrow, tall partition forces a wide die with an empty bank column. With
# the 8,860 um2 of rows that WINDOW 12 needs, the die is smallest with a
# partition about 92 um wide (4 w + 98 = 2.4 (86 + 8860 / w + 25), where 98 um
# is the west column, four channels and a bank column of two SRAMs and a
# spine). The four SRAMs take 67 um, so each pair's pin channel is 12.5 um.
# The SRAM pins escape on M4 into it, and their wires leave over the macros
# on M5 and M6, which the macros leave free.
export PLACE_SITE = asap7sc7p5t
export TARGET_UTILIZATION = 0.54
export TOP_STRIP = 25.0
export TOP_ASPECT = 2.4
export TOP_AREA_GOAL = 103500
export SRAM_CHANNEL = 12.5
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
# Hold inside the block read 4 to 6 ps worse in flat timing of the top than
# in the block alone, so repair keeps 8 ps in hand.
export HOLD_SLACK_MARGIN = 8

# Routing
# Repair on the global routes is the hook's, so that hold keeps to its own
# cells there too.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# Final reports and views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
