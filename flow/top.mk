# Top build: partition abstract, synthesis, floorplan and placement

include tools/tools.mk

ure_top_TOP = ure_top
ure_top_RTL = rtl/ure_top.sv $(sort $(wildcard rtl/ure_top_*.sv)) \
  rtl/ure_sram_256x128.sv rtl/ure_clock_gate.sv rtl/ure_sync.sv rtl/ure_clock_mux.sv
ure_top_SDC = constraints/ure_top.sdc
ure_top_FLOW_CONFIG = flow/ure_top/config.mk
ure_top_BUILD ?= build/ure_top

TOP := $(ure_top_BUILD)
TOP_RESULTS := $(TOP)/results
TOP_SCRIPTS := flow/scripts
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef) $(abspath $(PARTITION_LEF))

# Partition abstract
# The placed partition of flow/partition.mk is the source until a routed one
# exists. Each corner is written in a session of its own.
PARTITION_PLACED ?= build/ure_partition/results/3_6_place_repair_timing.odb
PARTITION_LEF = $(TOP)/abstract/ure_partition.lef
PARTITION_LIB_SLOW = $(TOP)/abstract/ure_partition_slow.lib
PARTITION_LIB_FAST = $(TOP)/abstract/ure_partition_fast.lib
PARTITION_LIB_TYPICAL = $(TOP)/abstract/ure_partition_typical.lib
TOP_PARTITION = PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
  PARTITION_LIB_SLOW=$(abspath $(PARTITION_LIB_SLOW)) PARTITION_LIB_FAST=$(abspath $(PARTITION_LIB_FAST))

.PHONY: top-abstract top-synth top-floorplan top-place top-report top-check top

top-abstract: $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) $(PARTITION_LIB_TYPICAL)
top-synth: $(TOP)/synth/$(ure_top_TOP).v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-report: $(TOP)/reports/top_place.rpt
top-check: $(TOP)/check_floorplan_top.verdict
top: top-report top-check

$(PARTITION_LIB_SLOW) $(PARTITION_LEF): $(PARTITION_PLACED) $(TOP_SCRIPTS)/top_abstract.tcl
	mkdir -p $(TOP)/abstract
	$(call layout,ure_top,run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(abspath $(PARTITION_PLACED)) ABSTRACT_DIR=$(abspath $(TOP)/abstract))
	test -s $(PARTITION_LIB_SLOW) && test -s $(PARTITION_LEF)

$(PARTITION_LIB_FAST) $(PARTITION_LIB_TYPICAL): $(TOP)/abstract/ure_partition_%.lib: $(PARTITION_PLACED) $(TOP_SCRIPTS)/top_abstract.tcl
	mkdir -p $(TOP)/abstract
	$(call layout,ure_top,run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_CORNER=$* ABSTRACT_SOURCE=$(abspath $(PARTITION_PLACED)) ABSTRACT_DIR=$(abspath $(TOP)/abstract))
	test -s $@

# Synthesis, with the partitions as cells of their abstract
$(TOP)/synth/$(ure_top_TOP).v: SYNTH_LIBS += $(abspath $(PARTITION_LIB_SLOW))
$(TOP)/synth/$(ure_top_TOP).v: $(ure_top_RTL) $(ure_top_SDC) $(PARTITION_LIB_SLOW)
	$(call synthesize,ure_top)

# Floorplan, pins, scan swap, macros, taps and grid
TOP_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_SCRIPTS)/,top_keep.tcl top_pins.tcl top_scan_swap.tcl top_macros.tcl \
  top_tapcell.tcl top_pdn.tcl top_bumps.tcl)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/$(ure_top_TOP).v $(ure_top_SDC) $(ure_top_FLOW_CONFIG) \
  $(TOP_FLOORPLAN_SCRIPTS) $(PARTITION_LEF) $(PARTITION_LIB_FAST)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/$(ure_top_TOP).v $(TOP_RESULTS)/1_2_yosys.v
	cp $(ure_top_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,ure_top,$(TOP_PARTITION) do-1_synth do-floorplan)
	$(call layout_defs,$(TOP_SCRIPTS)/write_def.tcl,$(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb \
	  2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb))

# Placement with the top chains stitched after global placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SCRIPTS)/top_scan_stitch.tcl $(ure_top_FLOW_CONFIG)
	rm -f $(TOP_RESULTS)/3_*
	$(call layout,ure_top,$(TOP_PARTITION) do-place)
	$(call layout_defs,$(TOP_SCRIPTS)/write_def.tcl,$(addprefix $(TOP_RESULTS)/,3_1_place_gp_skip_io.odb \
	  3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb))

# Placed timing and picture
$(TOP)/reports/top_place.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS)/top_report.tcl $(TOP_SCRIPTS)/top_image.tcl
	rm -f $@
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_report.tcl) RUN_LOG_NAME_STEM=top_report)
	test -s $@
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_LEFS="$(TOP_LEFS)" TOP_IMAGE_DEF=$(abspath $(TOP_RESULTS)/3_5_place_dp.def) \
	  TOP_IMAGE_PNG=$(abspath $(TOP)/ure_top_placed.png) openroad -exit -gui $(TOP_SCRIPTS)/top_image.tcl \
	  > $(TOP)/logs/top_image.log 2>&1 || (tail -20 $(TOP)/logs/top_image.log; exit 1)
	test -s $(TOP)/ure_top_placed.png

# Floorplan and scan targets of the placed top
$(TOP)/check_floorplan_top.verdict: $(TOP_RESULTS)/3_place.odb scripts/check_floorplan_top.tcl
	$(call layout_script,ure_top,scripts/check_floorplan_top.tcl,check_floorplan_top)
