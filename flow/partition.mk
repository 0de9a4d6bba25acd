# Partition build: synthesis, layout, final database and views

include tools/tools.mk

# The partition is built from release 1.4's sources: the released RTL with
# the changes of eco/ applied by make credits-sources.
ure_partition_TOP = ure_partition
ure_partition_RTL = $(addprefix $(CREDITS_SOURCE)/rtl/,ure_partition.sv $(notdir $(sort $(wildcard rtl/ure_part_*.sv))) \
  ure_sram_256x128.sv ure_clock_gate.sv ure_sync.sv)
ure_partition_SDC = constraints/ure_partition_flow.sdc
ure_partition_FLOW_CONFIG = flow/ure_partition/config.mk
ure_partition_BUILD ?= build/ure_partition

PARTITION := $(ure_partition_BUILD)
PARTITION_RESULTS := $(PARTITION)/results
PARTITION_SCRIPTS := flow/scripts
PARTITION_VIEWS := $(PARTITION)/views
PARTITION_MODES := func shift capture
PARTITION_MODE_SDC = $(foreach mode,$(PARTITION_MODES),constraints/ure_partition_$(mode).sdc)
PARTITION_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# Content of each stage's inputs
# A stamp is rewritten only when the sums change, so an edit that leaves the
# content alone redoes nothing.
partition_synth_inputs = $(ure_partition_RTL) $(ure_partition_SDC) $(SYNTHESIS_INPUTS)
partition_floorplan_inputs = $(PARTITION)/synth/$(ure_partition_TOP).v $(ure_partition_FLOW_CONFIG) \
  $(ure_partition_SDC) tools/tools.mk $(addprefix $(PARTITION_SCRIPTS)/,outline.tcl scan_swap.tcl macros.tcl \
  sram_tracks.tcl tapcell.tcl pdn.tcl)
partition_place_inputs = $(addprefix $(PARTITION_SCRIPTS)/,pins.tcl scan_stitch.tcl place_settings.tcl) $(ure_partition_FLOW_CONFIG)
partition_check_inputs = $(addprefix $(PARTITION_SCRIPTS)/,placed_checks.tcl) scripts/check_floorplan.tcl \
  constraints/ure_partition_func.sdc
partition_equivalence_inputs = $(EQUIVALENCE_INPUTS)
partition_cts_inputs = $(addprefix $(PARTITION_SCRIPTS)/,clock_tree_setup.tcl clock_tree_repair.tcl hold_repair.tcl \
  scan_reorder.tcl link_hold.tcl) \
  $(ure_partition_FLOW_CONFIG) $(ure_partition_SDC) tools/tools.mk
partition_route_inputs = $(addprefix $(PARTITION_SCRIPTS)/,global_route_repair.tcl hold_repair.tcl) $(ure_partition_FLOW_CONFIG)
partition_eco_inputs = $(addprefix $(PARTITION_SCRIPTS)/,top_eco_find.tcl top_eco_apply.tcl) $(PARTITION_MODE_SDC) \
  $(ure_partition_FLOW_CONFIG)
partition_final_inputs = $(ure_partition_FLOW_CONFIG)
partition_timing_inputs = $(PARTITION_SCRIPTS)/final_timing.tcl $(PARTITION_MODE_SDC)
partition_views_inputs = $(PARTITION_SCRIPTS)/views.tcl constraints/ure_partition_func.sdc
partition_share_inputs = $(PARTITION_SCRIPTS)/hold_share.tcl

$(PARTITION)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(partition_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PARTITION)/stamps/synth.sum: $(CREDITS_SOURCE)/applied
$(PARTITION)/stamps/floorplan.sum: $(PARTITION)/synth/$(ure_partition_TOP).v

.PHONY: FORCE partition-synth partition-floorplan partition-place partition-check partition-equivalence partition \
  partition-cts partition-route partition-final partition-views partition-hold-share-bad-input

partition-synth: $(PARTITION)/synth/$(ure_partition_TOP).v
partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb
partition-place: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
partition-check: $(PARTITION)/placed_checks.verdict $(PARTITION)/check_floorplan.verdict
partition-equivalence: $(PARTITION)/equivalence/pass
partition: partition-check partition-equivalence
partition-cts: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION)/hold_share_cts.verdict
partition-route: $(PARTITION_RESULTS)/5_route.odb
partition-final: $(PARTITION_RESULTS)/6_final.gds $(PARTITION)/hold_share_route.verdict $(PARTITION)/utilization.verdict \
  $(foreach mode,$(PARTITION_MODES),$(PARTITION)/reports/final_timing_$(mode).rpt) $(PARTITION)/reports/hold_classes.rpt
partition-views: $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/ure_partition_$(corner).lib)

# Synthesis
$(PARTITION)/synth/$(ure_partition_TOP).v: $(PARTITION)/stamps/synth.sum
	$(call synthesize,ure_partition)

# Floorplan, scan swap, SRAMs, taps and grid
$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION)/stamps/floorplan.sum
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION)/synth/$(ure_partition_TOP).v $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(ure_partition_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(call layout,ure_partition,do-1_synth do-floorplan)
	$(call layout_defs,$(PARTITION_SCRIPTS)/write_def.tcl,$(addprefix $(PARTITION_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb))

# Placement with scan chains, repair and legalization
$(PARTITION_RESULTS)/3_6_place_repair_timing.odb: $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION)/stamps/place.sum
	$(call layout,ure_partition,do-place do-3_6_place_repair_timing)
	$(call layout_defs,$(PARTITION_SCRIPTS)/write_def.tcl,$(addprefix $(PARTITION_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb))
	$(call layout_defs,$(PARTITION_SCRIPTS)/write_def.tcl,$(PARTITION_RESULTS)/3_6_place_repair_timing.odb,WRITE_NETLIST=1)

# Timing and structure of the placed partition
$(PARTITION)/placed_checks.verdict: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/check.sum
	$(call layout_script,ure_partition,$(PARTITION_SCRIPTS)/placed_checks.tcl,placed_checks)
	$(call picture,$(PARTITION_RESULTS)/3_6_place_repair_timing.def,$(PARTITION_LEFS),$(PARTITION)/ure_partition_placed.png)

$(PARTITION)/check_floorplan.verdict: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/check.sum
	$(call layout_script,ure_partition,scripts/check_floorplan.tcl,check_floorplan)

# Placed netlist against the RTL
$(PARTITION)/equivalence/pass: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/equivalence.sum
	rm -f $@
	$(call equivalence,ure_partition,$(PARTITION_RESULTS)/3_6_place_repair_timing.v,$(PARTITION)/equivalence)
	touch $@

# Clock tree, with the SRAMs on the register tree and repair after it
# The flow's tree step starts from 3_place.odb, so the repaired placement
# takes that name first.
$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/cts.sum
	cp $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_RESULTS)/3_place.odb
	$(call layout,ure_partition,$(call layout_clock_tree,20) do-4_1_cts do-4_cts)

# Global and detailed routing with fill
$(PARTITION_RESULTS)/5_3_fillcell.odb: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION)/stamps/route.sum
	rm -f $(PARTITION_RESULTS)/5_*
	$(call layout,ure_partition,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc)
	test -s $@

# Hold ECO on the routed partition
# Hold repair works from the global routes, and the extracted detailed
# routes leave a few short paths, such as a scan input port's path to the
# first flop of its chain, some ps under zero at the fast corner. Each round
# extracts the detailed routes, lists every endpoint under the hold target in
# each mode at each corner, a session each, and pads them with delay cells
# routed in place. The round's search also lists the hold cells on paths that
# miss the setup target, so that padding never costs setup.
# The target leaves 1 ps over the hold check for the difference between this
# extraction and sign-off's.
PARTITION_ECO_HOLD_TARGET := 1
PARTITION_ECO_SDCS := func $(abspath constraints/ure_partition_func.sdc) \
  shift $(abspath constraints/ure_partition_shift.sdc) capture $(abspath constraints/ure_partition_capture.sdc)
partition_eco_list = $(abspath $(PARTITION)/eco)/round$(1)_$(2).txt

define partition_eco_session
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/top_eco_find.tcl) \
	  RUN_LOG_NAME_STEM=eco_find_$(2)_$(3)_$(4) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_HOLD_TARGET=$(PARTITION_ECO_HOLD_TARGET) \
	  ECO_MODE_SDCS="$(PARTITION_ECO_SDCS)" \
	  ECO_SOURCE=$(abspath $(1)) ECO_LIST=$(call partition_eco_list,$(2),$(3)_$(4)) ECO_PRIOR_LISTS="$(5)" \
	  ECO_STRIP_CANDIDATES=$(call partition_eco_list,$(2),strip))
	grep -h "^eco find: $(3) $(4): [0-9]* pins" $(PARTITION)/logs/eco_find_$(2)_$(3)_$(4).log

endef

partition_eco_earlier = $(foreach earlier,$(eco_before_$(2)),$(call partition_eco_list,$(1),$(earlier)))

# $(call partition_eco_round,SOURCE,ROUND,RESULT)
define partition_eco_round
	mkdir -p $(PARTITION)/eco
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/top_eco_find.tcl) \
	  RUN_LOG_NAME_STEM=eco_find_$(2)_strip ECO_MODE=func ECO_CORNER=slow ECO_HOLD_TARGET=$(PARTITION_ECO_HOLD_TARGET) \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_MODE_SDCS="$(PARTITION_ECO_SDCS)" \
	  ECO_SOURCE=$(abspath $(1)) ECO_LIST=$(call partition_eco_list,$(2),strip_session) \
	  ECO_STRIP_FIND=$(call partition_eco_list,$(2),strip))
	grep -h "^eco find: func slow: [0-9]* paths" $(PARTITION)/logs/eco_find_$(2)_strip.log
	$(foreach session,$(ECO_SESSIONS),$(call partition_eco_session,$(1),$(2),$(call eco_mode,$(session)),$(call eco_corner,$(session)),$(call partition_eco_earlier,$(2),$(session))))
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/top_eco_apply.tcl) \
	  RUN_LOG_NAME_STEM=eco_apply_$(2) ECO_HOLD_TARGET=$(PARTITION_ECO_HOLD_TARGET) ECO_SOURCE=$(abspath $(1)) \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_STRIP_LIST=$(call partition_eco_list,$(2),strip) \
	  ECO_RESULT=$(abspath $(3)) ECO_LISTS="$(foreach session,$(ECO_SESSIONS),$(call partition_eco_list,$(2),$(session)))")
	grep -h "^eco apply: .*\(nothing to do\|placed and routed\)" $(PARTITION)/logs/eco_apply_$(2).log
endef

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/5_3_fillcell.odb $(PARTITION)/stamps/eco.sum
	rm -rf $(PARTITION)/eco $(PARTITION_RESULTS)/5_4_*
	$(call partition_eco_round,$<,1,$(PARTITION_RESULTS)/5_4_eco_1.odb)
	$(call partition_eco_round,$(PARTITION_RESULTS)/5_4_eco_1.odb,2,$(PARTITION_RESULTS)/5_4_eco_2.odb)
	cp $(PARTITION_RESULTS)/5_4_eco_2.odb $@

# Final database, DEF, netlist, parasitics and GDS
$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/5_route.odb $(PARTITION)/stamps/final.sum
	$(call layout,ure_partition,do-finish do-gds)
	test -s $(PARTITION_RESULTS)/6_final.def && test -s $(PARTITION_RESULTS)/6_final.v \
	  && test -s $(PARTITION_RESULTS)/6_final.spef && test -s $@

# Setup and hold of each mode at both corners
$(PARTITION)/reports/final_timing_%.rpt: $(PARTITION_RESULTS)/6_final.gds $(PARTITION)/stamps/timing.sum
	rm -f $@
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/final_timing.tcl) \
	  RUN_LOG_NAME_STEM=final_timing_$* FINAL_MODE=$*)
	grep -q "^  fast .* hold WNS" $@ || (echo "final timing: $* incomplete, see $(PARTITION)/logs/final_timing_$*.log"; exit 1)
	head -5 $@

# Hold-buffer share after the tree and after routing
$(PARTITION)/hold_share_cts.verdict: export SHARE_DATABASE = $(abspath $(PARTITION_RESULTS)/4_cts.odb)
$(PARTITION)/hold_share_cts.verdict: export SHARE_NAME = hold_share_cts
$(PARTITION)/hold_share_cts.verdict: $(PARTITION_RESULTS)/4_cts.odb $(PARTITION)/stamps/share.sum
	$(call layout_script,ure_partition,$(PARTITION_SCRIPTS)/hold_share.tcl,hold_share_cts)

$(PARTITION)/hold_share_route.verdict: export SHARE_DATABASE = $(abspath $(PARTITION_RESULTS)/6_final.odb)
$(PARTITION)/hold_share_route.verdict: export SHARE_NAME = hold_share_route
$(PARTITION)/hold_share_route.verdict: $(PARTITION_RESULTS)/6_final.gds $(PARTITION)/stamps/share.sum
	$(call layout_script,ure_partition,$(PARTITION_SCRIPTS)/hold_share.tcl,hold_share_route)

# Hold buffers of the routed partition by class
$(PARTITION)/reports/hold_classes.rpt: $(PARTITION_RESULTS)/6_final.gds $(PARTITION_SCRIPTS)/hold_classes.tcl
	rm -f $@
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/hold_classes.tcl) RUN_LOG_NAME_STEM=hold_classes \
	  CLASSES_DATABASE=$(abspath $(PARTITION_RESULTS)/6_final.odb) CLASSES_REPORT=$(abspath $@))
	test -s $@ && cat $@

# Utilization of the routed partition
$(PARTITION)/utilization.verdict: export UTILIZATION_DATABASE = $(abspath $(PARTITION_RESULTS)/6_final.odb)
$(PARTITION)/utilization.verdict: $(PARTITION_RESULTS)/6_final.gds scripts/check_utilization.tcl
	$(call layout_script,ure_partition,scripts/check_utilization.tcl,utilization)
	grep -h "^utilization:" $(PARTITION)/logs/utilization.log

# Utilization on a bad input: the placed partition, before the clock tree
# and hold buffers. The check must run to its verdict and that verdict must
# be FAIL.
.PHONY: partition-utilization-bad-input
partition-utilization-bad-input: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(PARTITION)/utilization_bad_input
	-$(call layout,ure_partition,run RUN_SCRIPT=$(abspath scripts/check_utilization.tcl) RUN_LOG_NAME_STEM=utilization_bad \
	  UTILIZATION_DATABASE=$(abspath $(PARTITION_RESULTS)/3_6_place_repair_timing.odb) \
	  CHECK_VERDICT=$(abspath $(PARTITION))/utilization_bad_input/verdict)
	test "$$(cat $(PARTITION)/utilization_bad_input/verdict 2>/dev/null)" = FAIL \
	  || (echo "utilization: no FAIL verdict on the placed partition"; exit 1)
	grep -h "^utilization" $(PARTITION)/logs/utilization_bad.log
	echo "utilization: fails on the placed partition, as it must"

# Hold-buffer share on a bad input: the tree's layout with every hold buffer
# made the largest buffer. The check must run to its verdict and that verdict
# must be FAIL.
PARTITION_SHARE_BAD := $(PARTITION)/hold_share_bad_input

partition-hold-share-bad-input: $(PARTITION_RESULTS)/4_cts.odb
	rm -rf $(PARTITION_SHARE_BAD)
	mkdir -p $(PARTITION_SHARE_BAD)
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/hold_share_bad_input.tcl) \
	  RUN_LOG_NAME_STEM=hold_share_bad_input SHARE_SOURCE=$(abspath $(PARTITION_RESULTS)/4_cts.odb) \
	  SHARE_DATABASE=$(abspath $(PARTITION_SHARE_BAD))/hold_heavy.odb)
	-$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/hold_share.tcl) \
	  RUN_LOG_NAME_STEM=hold_share_bad CHECK_VERDICT=$(abspath $(PARTITION_SHARE_BAD))/verdict \
	  SHARE_DATABASE=$(abspath $(PARTITION_SHARE_BAD))/hold_heavy.odb SHARE_NAME=hold_share_bad)
	test "$$(cat $(PARTITION_SHARE_BAD)/verdict 2>/dev/null)" = FAIL \
	  || (echo "hold share: no FAIL verdict on a hold-heavy layout"; exit 1)
	grep -h "^hold share:\|^FAIL" $(PARTITION)/logs/hold_share_bad.log
	echo "hold share: fails on a hold-heavy layout, as it must"

# Views of each corner, each in a session of its own
$(PARTITION_VIEWS)/ure_partition_%.lib: $(PARTITION_RESULTS)/6_final.gds $(PARTITION)/stamps/views.sum
	mkdir -p $(PARTITION_VIEWS)
	$(call layout,ure_partition,run RUN_SCRIPT=$(abspath $(PARTITION_SCRIPTS)/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$* VIEW_CORNER=$* VIEW_DIR=$(abspath $(PARTITION_VIEWS)))
	test -s $@ && cat $(PARTITION_VIEWS)/clock_latency_$*.txt

$(PARTITION_VIEWS)/ure_partition_slow.lib: $(PARTITION_VIEWS)/ure_partition_typical.lib
$(PARTITION_VIEWS)/ure_partition_typical.lib: $(PARTITION_VIEWS)/ure_partition_fast.lib

# Picture of the routed partition
.PHONY: partition-picture
partition-picture: $(PARTITION)/ure_partition_final.png

$(PARTITION)/ure_partition_final.png: $(PARTITION_RESULTS)/6_final.gds
	$(call picture,$(PARTITION_RESULTS)/6_final.def,$(PARTITION_LEFS),$@)
