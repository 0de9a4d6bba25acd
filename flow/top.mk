# Top build: partition views, synthesis, layout, final database and GDS

include tools/tools.mk

# The top is built from release 1.4's sources: the released RTL with the
# changes of eco/ applied by make credits-sources.
ure_top_TOP = ure_top
ure_top_RTL = $(addprefix $(CREDITS_SOURCE)/rtl/,ure_top.sv $(notdir $(sort $(wildcard rtl/ure_top_*.sv))) \
  ure_sram_256x128.sv ure_clock_gate.sv ure_sync.sv ure_clock_mux.sv)
ure_top_SDC = constraints/ure_top.sdc
ure_top_FLOW_CONFIG = flow/ure_top/config.mk
ure_top_BUILD ?= build/ure_top

TOP := $(ure_top_BUILD)
TOP_RESULTS := $(TOP)/results
TOP_SCRIPTS := flow/scripts
TOP_MODES := func shift capture
TOP_MODE_SDC = constraints/ure_top.sdc constraints/ure_top_test.sdc constraints/ure_top_shift.sdc \
  constraints/ure_top_capture.sdc
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef) $(abspath $(PARTITION_LEF))

# Partition views
# The top is built on the routed partition: its LEF, a timing view of each
# corner and its clock insertion delay at each corner. They are copied beside
# the top, so that a partition rebuilt meanwhile leaves a running top alone.
# PARTITION_SOURCE can name a saved copy of the partition's build folder, and
# PARTITION_VIEW_SOURCE another folder of its views, such as the committed
# views/ that CI synthesizes the top on.
PARTITION_SOURCE ?= build/ure_partition
PARTITION_VIEW_SOURCE ?= $(PARTITION_SOURCE)/views
PARTITION_VIEW_FILES = ure_partition.lef \
  $(foreach corner,slow typical fast,ure_partition_$(corner).lib clock_latency_$(corner).txt)
PARTITION_LEF = $(TOP)/abstract/ure_partition.lef
PARTITION_LIB_SLOW = $(TOP)/abstract/ure_partition_slow.lib
PARTITION_LIB_FAST = $(TOP)/abstract/ure_partition_fast.lib
PARTITION_LIB_TYPICAL = $(TOP)/abstract/ure_partition_typical.lib
PARTITION_GDS = $(PARTITION_SOURCE)/results/6_final.gds
TOP_PARTITION = PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
  PARTITION_LIB_SLOW=$(abspath $(PARTITION_LIB_SLOW)) PARTITION_LIB_FAST=$(abspath $(PARTITION_LIB_FAST)) \
  PARTITION_LIB_TYPICAL=$(abspath $(PARTITION_LIB_TYPICAL)) PARTITION_VIEWS=$(abspath $(TOP)/abstract) \
  PARTITION_GDS=$(abspath $(PARTITION_GDS))

# Content of each stage's inputs
# A stamp is rewritten only when the sums change, so an edit that leaves the
# content alone redoes nothing.
TOP_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_SCRIPTS)/,top_keep.tcl top_pins.tcl top_scan_swap.tcl top_macros.tcl \
  top_tapcell.tcl top_pdn.tcl top_bumps.tcl)
top_abstract_inputs = $(addprefix $(PARTITION_VIEW_SOURCE)/,$(PARTITION_VIEW_FILES)) $(TOP_SCRIPTS)/top_abstract.tcl
top_synth_inputs = $(ure_top_RTL) $(ure_top_SDC) $(SYNTHESIS_INPUTS) $(PARTITION_LIB_SLOW)
top_floorplan_inputs = $(TOP)/synth/$(ure_top_TOP).v $(ure_top_SDC) $(ure_top_FLOW_CONFIG) tools/tools.mk \
  $(TOP_FLOORPLAN_SCRIPTS) constraints/ure_top_pin_order.txt $(PARTITION_LEF) $(PARTITION_LIB_FAST)
top_place_inputs = $(addprefix $(TOP_SCRIPTS)/,top_scan_stitch.tcl place_settings.tcl) $(ure_top_FLOW_CONFIG)
top_cts_inputs = $(addprefix $(TOP_SCRIPTS)/,top_clock_tree_setup.tcl top_clock_tree_repair.tcl \
  top_clock_balance.tcl top_mode_hold.tcl hold_repair.tcl scan_reorder.tcl link_hold.tcl) $(TOP_MODE_SDC) \
  $(ure_top_FLOW_CONFIG) tools/tools.mk
top_route_inputs = $(addprefix $(TOP_SCRIPTS)/,top_global_route_repair.tcl top_mode_hold.tcl hold_repair.tcl) \
  $(ure_top_FLOW_CONFIG)
top_eco_inputs = $(addprefix $(TOP_SCRIPTS)/,top_eco_find.tcl top_eco_apply.tcl) $(TOP_MODE_SDC) \
  $(ure_top_FLOW_CONFIG)
top_final_inputs = $(ure_top_FLOW_CONFIG) $(TOP_SCRIPTS)/top_layer_rc.tcl $(PARTITION_GDS)
top_timing_inputs = $(TOP_SCRIPTS)/top_final_timing.tcl $(TOP_MODE_SDC)
top_clocks_inputs = $(TOP_SCRIPTS)/top_clock_report.tcl $(TOP_MODE_SDC)
top_share_inputs = $(TOP_SCRIPTS)/hold_share.tcl

$(TOP)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(top_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/stamps/synth.sum: $(PARTITION_LIB_SLOW) $(CREDITS_SOURCE)/applied
$(TOP)/stamps/floorplan.sum: $(TOP)/synth/$(ure_top_TOP).v $(PARTITION_LEF) $(PARTITION_LIB_FAST)

.PHONY: FORCE top-abstract top-synth top-floorplan top-place top-report top-check top \
  top-cts top-route top-final

top-abstract: $(TOP)/abstract/copied
top-synth: $(TOP)/synth/$(ure_top_TOP).v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-report: $(TOP)/reports/top_place.rpt
top-check: $(TOP)/check_floorplan_top.verdict
top: top-report top-check
top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP)/reports/top_clocks_cts.rpt $(TOP)/hold_share_cts.verdict
top-route: $(TOP_RESULTS)/5_route.odb
top-final: top-cts $(TOP_RESULTS)/6_final.gds $(TOP)/reports/top_clocks_final.rpt $(TOP)/hold_share_route.verdict \
  $(foreach mode,$(TOP_MODES),$(TOP)/reports/top_final_timing_$(mode).rpt) $(TOP)/reports/hold_classes.rpt

# Copy the partition's views, with the obstructions clipped to its outline
$(TOP)/abstract/copied: $(TOP)/stamps/abstract.sum
	rm -f $@
	tclsh $(TOP_SCRIPTS)/top_abstract.tcl $(PARTITION_VIEW_SOURCE) $(TOP)/abstract
	cat $(TOP)/abstract/clock_latency_*.txt
	touch $@

$(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) $(PARTITION_LIB_TYPICAL): $(TOP)/abstract/copied

# Synthesis, with the partitions as cells of their view
$(TOP)/synth/$(ure_top_TOP).v: SYNTH_LIBS += $(abspath $(PARTITION_LIB_SLOW))
$(TOP)/synth/$(ure_top_TOP).v: $(TOP)/stamps/synth.sum
	$(call synthesize,ure_top)

# Floorplan, pins, scan swap, macros, taps and grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/stamps/floorplan.sum
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/$(ure_top_TOP).v $(TOP_RESULTS)/1_2_yosys.v
	cp $(ure_top_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,ure_top,$(TOP_PARTITION) do-1_synth do-floorplan)
	$(call layout_defs,$(TOP_SCRIPTS)/write_def.tcl,$(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb \
	  2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb))

# Placement with the top chains stitched after global placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP)/stamps/place.sum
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

# Clock trees balanced across the hierarchy, with repair in the functional mode
# The SRAM clock pins come off the root before the tree is built and join its
# leaves after. Repair waits for the hook, which first balances the domains
# and sets the port budgets again from the built tree.
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP)/stamps/cts.sum
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call layout,ure_top,$(TOP_PARTITION) $(call layout_clock_tree,20) do-4_1_cts)
	test -s $@

# Hold of the shift and capture modes, each corner read in a session of its own
define top_mode_hold_session
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_mode_hold.tcl) \
	  RUN_LOG_NAME_STEM=$(notdir $(2))_$(3)_$(4) HOLD_MODE=$(3) HOLD_CORNER=$(4) HOLD_ESTIMATE=$(5) \
	  HOLD_SOURCE=$(abspath $(1)) HOLD_RESULT=$(abspath $(2))_$(3)_$(4).odb)
	grep -q "^mode hold: $(3) after, $(4) corner" $(TOP)/logs/$(notdir $(2))_$(3)_$(4).log

endef

# $(call top_mode_hold,SOURCE,STEM,ESTIMATE): four sessions from SOURCE to STEM.odb
define top_mode_hold
	$(call top_mode_hold_session,$(1),$(2),shift,fast,$(3))
	$(call top_mode_hold_session,$(2)_shift_fast.odb,$(2),shift,slow,$(3))
	$(call top_mode_hold_session,$(2)_shift_slow.odb,$(2),capture,fast,$(3))
	$(call top_mode_hold_session,$(2)_capture_fast.odb,$(2),capture,slow,$(3))
	mv $(2)_capture_slow.odb $(2).odb
endef

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb
	rm -f $@
	$(call top_mode_hold,$<,$(TOP_RESULTS)/4_2_hold,placement)
	mv $(TOP_RESULTS)/4_2_hold.odb $@

# Global routing with repair in each mode, then detailed routing and fill
# The flow's detailed routing starts from 5_1_grt.odb, so the test modes'
# repair takes that name last.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP)/stamps/route.sum
	rm -f $(TOP_RESULTS)/5_*
	$(call layout,ure_top,$(TOP_PARTITION) do-5_1_grt)
	mv $@ $(TOP_RESULTS)/5_1_grt_func.odb
	$(call top_mode_hold,$(TOP_RESULTS)/5_1_grt_func.odb,$(TOP_RESULTS)/5_1_hold,global_routing)
	mv $(TOP_RESULTS)/5_1_hold.odb $@

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.*
	$(call layout,ure_top,$(TOP_PARTITION) do-5_2_route do-5_3_fillcell do-5_route.sdc)
	test -s $@

# Timing ECO on the routed top
# Hold repair on the global routes leaves a few test-mode input paths up to
# 12 ps short of the extracted wires, and hold repair before routing pads
# some ready-pin paths for a skew that the routed tree no longer has, which
# then miss setup at the slow corner. Three rounds each extract the detailed
# routes. A first session lists the hold cells on the paths under 20 ps of
# setup, so that the top keeps that margin where padding took it;
# then each mode at both corners, a session each, lists its hold misses and
# the hold slack through those cells. The apply session takes out the cells
# that hold can spare and pads the misses with delay cells, routed in place.
# The functional sessions run last, so that every padded pin's functional
# setup is known.
ECO_HOLD_TARGET := 5
ECO_SETUP_TARGET := 20
# 87.5% of the slow corner's 320 ps input transition limit, since sign-off's
# extraction read 327 ps where this session's read under 310 ps
ECO_SLEW_TARGET := 280
ECO_SESSIONS := shift_fast shift_slow capture_fast capture_slow func_fast func_slow
TOP_ECO_SDCS := func $(abspath constraints/ure_top.sdc) shift $(abspath constraints/ure_top_shift.sdc) \
  capture $(abspath constraints/ure_top_capture.sdc)
eco_list = $(abspath $(TOP)/eco)/round$(1)_$(2).txt
eco_before_shift_slow := shift_fast
eco_before_capture_fast := shift_fast shift_slow
eco_before_capture_slow := $(eco_before_capture_fast) capture_fast
eco_before_func_fast := $(eco_before_capture_slow) capture_slow
eco_before_func_slow := $(eco_before_func_fast) func_fast

# $(call eco_find_session,SOURCE,ROUND,MODE,CORNER,EARLIER LISTS)
define eco_find_session
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_eco_find.tcl) \
	  RUN_LOG_NAME_STEM=eco_find_$(2)_$(3)_$(4) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_MODE_SDCS="$(TOP_ECO_SDCS)" \
	  ECO_SOURCE=$(abspath $(1)) ECO_LIST=$(call eco_list,$(2),$(3)_$(4)) ECO_PRIOR_LISTS="$(5)" \
	  ECO_STRIP_CANDIDATES=$(call eco_list,$(2),strip))
	grep -h "^eco find: $(3) $(4): [0-9]* pins" $(TOP)/logs/eco_find_$(2)_$(3)_$(4).log

endef
eco_mode = $(word 1,$(subst _, ,$(1)))
eco_corner = $(word 2,$(subst _, ,$(1)))
eco_earlier = $(foreach earlier,$(eco_before_$(2)),$(call eco_list,$(1),$(earlier)))

# $(call eco_round,SOURCE,ROUND,RESULT)
define eco_round
	mkdir -p $(TOP)/eco
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_eco_find.tcl) \
	  RUN_LOG_NAME_STEM=eco_find_$(2)_strip ECO_MODE=func ECO_CORNER=slow ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_MODE_SDCS="$(TOP_ECO_SDCS)" \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
	  ECO_SOURCE=$(abspath $(1)) ECO_LIST=$(call eco_list,$(2),strip_session) \
	  ECO_STRIP_FIND=$(call eco_list,$(2),strip))
	grep -h "^eco find: func slow: [0-9]* paths" $(TOP)/logs/eco_find_$(2)_strip.log
	$(foreach session,$(ECO_SESSIONS),$(call eco_find_session,$(1),$(2),$(call eco_mode,$(session)),$(call eco_corner,$(session)),$(call eco_earlier,$(2),$(session))))
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_eco_apply.tcl) \
	  RUN_LOG_NAME_STEM=eco_apply_$(2) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SOURCE=$(abspath $(1)) \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_STRIP_LIST=$(call eco_list,$(2),strip) \
	  ECO_RESULT=$(abspath $(3)) ECO_LISTS="$(foreach session,$(ECO_SESSIONS),$(call eco_list,$(2),$(session)))")
	grep -h "^eco apply: .*\(nothing to do\|placed and routed\)" $(TOP)/logs/eco_apply_$(2).log
	test -s $(3)
endef

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP)/stamps/eco.sum
	rm -rf $(TOP)/eco $(TOP_RESULTS)/5_4_*
	$(call eco_round,$<,1,$(TOP_RESULTS)/5_4_eco_1.odb)
	$(call eco_round,$(TOP_RESULTS)/5_4_eco_1.odb,2,$(TOP_RESULTS)/5_4_eco_2.odb)
	$(call eco_round,$(TOP_RESULTS)/5_4_eco_2.odb,3,$(TOP_RESULTS)/5_4_eco_3.odb)
	cp $(TOP_RESULTS)/5_4_eco_3.odb $@

# Final database, DEF, netlist, parasitics and the GDS with the partitions
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP)/stamps/final.sum
	rm -f $(TOP_RESULTS)/6_*
	$(call layout,ure_top,$(TOP_PARTITION) do-finish do-gds)
	test -s $(TOP_RESULTS)/6_final.def && test -s $(TOP_RESULTS)/6_final.v \
	  && test -s $(TOP_RESULTS)/6_final.spef && test -s $@

# Clock latency of each domain, skew across the hierarchy and shift phases
# Each mode and corner is read in a session of its own.
define top_clock_session
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_clock_report.tcl) \
	  RUN_LOG_NAME_STEM=top_clocks_$(1)_$(2)_$(3) CLOCK_STAGE=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3))
	grep -q "^top clocks: $(1) $(2) $(3) done" $(TOP)/reports/top_clocks_$(1)_$(2)_$(3).rpt

endef

$(TOP)/reports/top_clocks_%.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP)/stamps/clocks.sum
	rm -f $@
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call top_clock_session,$*,$(mode),$(corner))))
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP)/reports/top_clocks_$*_$(mode)_$(corner).rpt)) > $@
	grep "core_clk across\|test_phase.: \|over:" $@

$(TOP)/reports/top_clocks_final.rpt: $(TOP_RESULTS)/6_final.gds

# Setup and hold of each mode at both corners, a session each
define top_timing_session
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_final_timing.tcl) \
	  RUN_LOG_NAME_STEM=top_final_timing_$(1)_$(2) FINAL_MODE=$(1) FINAL_CORNER=$(2))
	grep -q "^  $(2) .* hold WNS" $(TOP)/reports/top_final_timing_$(1)_$(2).rpt \
	  || (echo "final timing: $(1) $(2) incomplete, see $(TOP)/logs/top_final_timing_$(1)_$(2).log"; exit 1)

endef

$(TOP)/reports/top_final_timing_%.rpt: $(TOP_RESULTS)/6_final.gds $(TOP)/stamps/timing.sum
	rm -f $@
	$(foreach corner,slow fast,$(call top_timing_session,$*,$(corner)))
	grep -h "WNS\|mean clock" $(foreach corner,slow fast,$(TOP)/reports/top_final_timing_$*_$(corner).rpt) > $@
	cat $@

# Hold-buffer share after the tree and after routing
$(TOP)/hold_share_cts.verdict: export SHARE_DATABASE = $(abspath $(TOP_RESULTS)/4_cts.odb)
$(TOP)/hold_share_cts.verdict: export SHARE_NAME = hold_share_cts
$(TOP)/hold_share_cts.verdict: $(TOP_RESULTS)/4_cts.odb $(TOP)/stamps/share.sum
	$(call layout_script,ure_top,$(TOP_SCRIPTS)/hold_share.tcl,hold_share_cts)

# Hold buffers of the routed top by class
$(TOP)/reports/hold_classes.rpt: $(TOP_RESULTS)/6_final.gds $(TOP_SCRIPTS)/hold_classes.tcl
	rm -f $@
	$(call layout,ure_top,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/hold_classes.tcl) \
	  RUN_LOG_NAME_STEM=hold_classes CLASSES_DATABASE=$(abspath $(TOP_RESULTS)/6_final.odb) CLASSES_REPORT=$(abspath $@))
	test -s $@ && cat $@

$(TOP)/hold_share_route.verdict: export SHARE_DATABASE = $(abspath $(TOP_RESULTS)/6_final.odb)
$(TOP)/hold_share_route.verdict: export SHARE_NAME = hold_share_route
$(TOP)/hold_share_route.verdict: $(TOP_RESULTS)/6_final.gds $(TOP)/stamps/share.sum
	$(call layout_script,ure_top,$(TOP_SCRIPTS)/hold_share.tcl,hold_share_route)

# Picture of the routed top, wide enough for its standard cells to show
.PHONY: top-picture
top-picture: $(TOP)/ure_top_final.png

$(TOP)/ure_top_final.png: export PICTURE_WIDTH = 1200
$(TOP)/ure_top_final.png: $(TOP_RESULTS)/6_final.gds
	$(call picture,$(TOP_RESULTS)/6_final.def,$(TOP_LEFS),$@)
