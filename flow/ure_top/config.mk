# Top level flow settings

export DESIGN_NAME = ure_top
export DESIGN_NICKNAME = ure_top
export PLATFORM = asap7

export TOP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts

# Libraries and corners
# The partition views are the routed partition's, which flow/top.mk copies.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT SLVT
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export PARTITION_SDC = $(TOP_ROOT)/constraints/ure_partition_func.sdc
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_LIB_TYPICAL)

# Inputs
export SDC_FILE = $(TOP_ROOT)/constraints/ure_top.sdc

# Floorplan plan
# The die height is the south strip plus the partition row, and the width
# follows from the 2.4:1 outline. From west to east the row holds the west
# column, u_part0, u_part1, the bank column, u_part2 and u_part3, with a
# channel between neighbours, and the bank column's spine takes what is left:
#   height = strip + partition         = 25.0 + 174.42           = 199.53 um (whole rows)
#   width  = 2.4 x height                                        = 478.87 um (whole sites)
#   spine  = width - west column - 4 partitions - 4 channels - 2 SRAMs - east margin
#          = 478.87 - 12.0 - 4 x 95.15 - 4 x 8.0 - 2 x 16.72 - 1.5 = 19.3 um
# The bank column is two SRAM stacks of 2 x 84.0 um, which start above the
# strip, so the strip's buses pass below it. A strip of 25 um gives 520 M4
# and 390 M6 tracks against the 410 signals of its busiest cut, beside the
# bank column.
export TOP_ASPECT = 2.4
export TOP_WEST_COLUMN = 12.0
export TOP_CHANNEL = 8.0
export TOP_EAST_MARGIN = 1.5
export TOP_STRIP = 30.0
PARTITION_HEIGHT = $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(PARTITION_LEF))
TOP_DIE_HEIGHT = $(shell echo $(PARTITION_HEIGHT) | awk '{ \
  printf "%.3f", int(($(TOP_STRIP) + $$1) / 0.27 + 0.999) * 0.27 }')
TOP_DIE_WIDTH = $(shell echo $(TOP_DIE_HEIGHT) | awk '{ \
  printf "%.3f", int($(TOP_ASPECT) * $$1 / 0.054 + 0.5) * 0.054 }')
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)

# Floorplan
# Synthesis builds buffer trees for placement to rebuild, so they go before
# the floorplan instead of being repaired without placement.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_keep.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TOP_PIN_ORDER = $(TOP_ROOT)/constraints/ure_top_pin_order.txt
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_tapcell.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_bumps.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/place_settings.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
# After the clock tree each of the top's eight chains (ports 32 to 39) is
# ordered leaf by leaf, as in the partition, and the chain list is rewritten.
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 32
export REORDER_STEP_BUDGET = 12.6
export REORDER_SWAP_WIRE = 10
export SCAN_CHAIN_LIST = $(RESULTS_DIR)/top_scan_chains.txt
export TNS_END_PERCENT = 100

# Clock tree
# The bank SRAMs' clock pins come off the root before the tree is built and
# join its leaves after. Repair waits for the hook, which first pads the
# domains to one latency and sets the port budgets again from the built tree.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_tree_setup.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BUDGET_SDC_FILE = $(SDC_FILE)
export CLOCK_MAX_SLEW = 60
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_LEAD = 10
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_R

# Repair margins
# Hold repair keeps no margin beyond the constraints' 8 ps of hold
# uncertainty. On the global routes the repair would pad every endpoint that
# meets hold narrowly whenever its margin is 0 or more, which once took 2,700
# buffers on some 2,000 paths that met, several of them setup paths into the
# slice banks, so there the margin is a hair below 0. Setup keeps 10 ps for
# the change from global routes to extraction.
export HOLD_SLACK_MARGIN = 0
export ROUTE_HOLD_SLACK_MARGIN = -0.1
export SETUP_SLACK_MARGIN = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Routing
# Repair on the global routes is the hook's, so that hold keeps to its own
# cells there too.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_global_route_repair.tcl

# Final report and GDS
# Each partition instance takes the routed partition's own GDS.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_layer_rc.tcl
export ADDITIONAL_GDS = $(PARTITION_GDS)
