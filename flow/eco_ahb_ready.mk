# Slave reset ECO of release 1.3 on release 1.2's routed top (run t10)

ure_top_eco_TOP = ure_top
ure_top_eco_RTL = $(filter-out %/ure_reset_sync.sv,$(subst $(ECO_SOURCE)/,$(ECO_TOP_SOURCE)/,$(ure_top_RTL)))
ure_top_eco_SDC = constraints/ure_top.sdc
# Functional exceptions of the change, read after the mode's constraints
ure_top_eco_FLOW_CONFIG = flow/ure_top/config.mk
ure_top_eco_BUILD = build/ure_top_eco

# Patched sources and the released layout
# ECO_TOP_SOURCE can name another patched copy of the sources, and
# ECO_TOP_RELEASE a saved copy of the released top's build folder.
ECO_TOP_SOURCE ?= $(READY_SOURCE)

ECO_TOP_RELEASE ?= build/ure_top
ECO_TOP := $(ure_top_eco_BUILD)
ECO_TOP_RESULTS := $(ECO_TOP)/results
ECO_TOP_START = $(ECO_TOP_RELEASE)/results/5_route.odb
ECO_TOP_NETLIST = $(ECO_TOP)/synth/$(ure_top_eco_TOP).v

# Content of each stage's inputs
# The released files are read, never rebuilt: a change to them redoes the
# stages here, and make leaves the release alone.
eco_top_synth_inputs = $(ure_top_eco_RTL) $(ure_top_eco_SDC) $(SYNTHESIS_INPUTS) \
  $(ECO_TOP_RELEASE)/abstract/ure_partition_slow.lib

$(ECO_TOP)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(eco_top_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/stamps/synth.sum: $(ECO_TOP_SOURCE)/applied

.PHONY: eco-top-synth eco-top-apply eco-top-final

eco-top-synth: $(ECO_TOP_NETLIST)
eco-top-apply: $(ECO_TOP_RESULTS)/5_2_eco_scan.odb

# Synthesis of the patched sources, with the partitions as cells of their view
$(ECO_TOP_NETLIST): SYNTH_LIBS += $(abspath $(ECO_TOP_RELEASE)/abstract/ure_partition_slow.lib)
$(ECO_TOP_NETLIST): $(ECO_TOP)/stamps/synth.sum
	$(call synthesize,ure_top_eco)

# New logic copied into the released top and placed beside it
# Each stage starts from the database of the one before, and the stamps hold
# the content of those databases too.
eco_top_apply_inputs = $(ECO_TOP_NETLIST) $(ECO_TOP_START) $(ECO_TOP_RELEASE)/synth/$(ure_top_eco_TOP).v \
  $(ECO_TOP_RELEASE)/results/top_scan_chains.txt $(addprefix $(TOP_SCRIPTS)/,eco_apply.tcl eco_netlist.tcl) \
  $(ure_top_eco_FLOW_CONFIG)
eco_top_scan_inputs = $(addprefix $(ECO_TOP_RESULTS)/,5_1_eco_logic.odb 5_1_eco_logic.changes) \
  $(TOP_SCRIPTS)/eco_scan.tcl $(ECO_TOP_RELEASE)/results/top_scan_chains.txt
eco_top_route_inputs = $(addprefix $(ECO_TOP_RESULTS)/,5_2_eco_scan.odb 5_1_eco_logic.changes 5_2_eco_scan.changes) \
  $(TOP_SCRIPTS)/eco_route.tcl $(TOOLS_DIR)/wiring_check.tcl $(ure_top_eco_FLOW_CONFIG)
eco_top_repair_inputs = $(ECO_TOP_RESULTS)/5_3_eco_route.odb $(ECO_TOP_RELEASE)/results/5_route.sdc \
  $(addprefix $(TOP_SCRIPTS)/,top_eco_find.tcl eco_repair.tcl) $(TOP_MODE_SDC) $(ure_top_eco_FLOW_CONFIG)
eco_top_final_inputs = $(ECO_TOP_RESULTS)/5_route.odb $(top_final_inputs)
eco_top_timing_inputs = $(TOP_SCRIPTS)/eco_timing.tcl $(top_timing_inputs)

$(ECO_TOP)/stamps/apply.sum: $(ECO_TOP_NETLIST)
$(ECO_TOP)/stamps/scan.sum: $(ECO_TOP_RESULTS)/5_1_eco_logic.odb
$(ECO_TOP)/stamps/route.sum: $(ECO_TOP_RESULTS)/5_2_eco_scan.odb
$(ECO_TOP)/stamps/repair.sum: $(ECO_TOP_RESULTS)/5_3_eco_route.odb
$(ECO_TOP)/stamps/final.sum: $(ECO_TOP_RESULTS)/5_route.odb

$(ECO_TOP_RESULTS)/5_1_eco_logic.odb: $(ECO_TOP)/stamps/apply.sum
	rm -f $@ $(ECO_TOP_RESULTS)/5_1_eco_logic.changes
	mkdir -p $(ECO_TOP_RESULTS)
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_apply.tcl) \
	  RUN_LOG_NAME_STEM=eco_apply ECO_SOURCE=$(abspath $(ECO_TOP_START)) ECO_NETLIST=$(abspath $(ECO_TOP_NETLIST)) \
	  ECO_RELEASE_NETLIST=$(abspath $(ECO_TOP_RELEASE)/synth/$(ure_top_eco_TOP).v) \
	  ECO_CHAINS=$(abspath $(ECO_TOP_RELEASE)/results/top_scan_chains.txt) \
	  ECO_RESULT=$(abspath $@) ECO_CHANGES=$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.changes))
	grep -h "^eco apply: .* cells added, .* nets touched" $(ECO_TOP)/logs/eco_apply.log
	test -s $@

# New flops stitched into the top chains
$(ECO_TOP_RESULTS)/5_2_eco_scan.odb: $(ECO_TOP)/stamps/scan.sum
	rm -f $@ $(ECO_TOP_RESULTS)/top_scan_chains.txt
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_scan.tcl) \
	  RUN_LOG_NAME_STEM=eco_scan ECO_SOURCE=$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.odb) ECO_RESULT=$(abspath $@) \
	  ECO_CHAINS=$(abspath $(ECO_TOP_RELEASE)/results/top_scan_chains.txt) \
	  ECO_CHANGES=$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.changes) \
	  ECO_CHAIN_LIST=$(abspath $(ECO_TOP_RESULTS)/top_scan_chains.txt) \
	  ECO_SCAN_CHANGES=$(abspath $(ECO_TOP_RESULTS)/5_2_eco_scan.changes))
	grep -h "^eco scan: .* flops stitched" $(ECO_TOP)/logs/eco_scan.log
	test -s $@

# Changed nets routed again, and the gaps filled
$(ECO_TOP_RESULTS)/5_3_eco_route.odb: $(ECO_TOP)/stamps/route.sum
	rm -f $@
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=eco_route ECO_SOURCE=$(abspath $(ECO_TOP_RESULTS)/5_2_eco_scan.odb) ECO_RESULT=$(abspath $@) \
	  ECO_WIRING_CHECK=$(abspath $(TOOLS_DIR)/wiring_check.tcl) \
	  ECO_CHANGE_LISTS="$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.changes $(ECO_TOP_RESULTS)/5_2_eco_scan.changes)" \
	  ECO_ROUTE_CHANGES=$(abspath $(ECO_TOP_RESULTS)/5_3_eco_route.changes))
	grep -h "^eco route: .* nets routed again, no routing" $(ECO_TOP)/logs/eco_route.log
	test -s $@

# Timing repair on the routed change
# The released top's ECO rounds search every mode at both corners on the
# extracted wires and pad or take out hold cells where the targets are
# missed. A round that finds nothing copies its database. The apply session
# is the ECO's own, which moves no released cell and keeps the fill.
eco_top_list = $(abspath $(ECO_TOP)/eco)/round$(1)_$(2).txt
eco_top_earlier = $(foreach earlier,$(eco_before_$(2)),$(call eco_top_list,$(1),$(earlier)))

# $(call eco_top_find_session,SOURCE,ROUND,MODE,CORNER,EARLIER LISTS)
define eco_top_find_session
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_eco_find.tcl) \
	  RUN_LOG_NAME_STEM=eco_find_$(2)_$(3)_$(4) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_SOURCE=$(abspath $(1)) ECO_LIST=$(call eco_top_list,$(2),$(3)_$(4)) ECO_PRIOR_LISTS="$(5)" \
	  ECO_STRIP_CANDIDATES=$(call eco_top_list,$(2),strip))
	grep -h "^eco find: $(3) $(4): [0-9]* pins" $(ECO_TOP)/logs/eco_find_$(2)_$(3)_$(4).log

endef

# $(call eco_top_round,SOURCE,ROUND,RESULT)
define eco_top_round
	mkdir -p $(ECO_TOP)/eco
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_eco_find.tcl) \
	  RUN_LOG_NAME_STEM=eco_find_$(2)_strip ECO_MODE=func ECO_CORNER=slow ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
	  ECO_SOURCE=$(abspath $(1)) ECO_LIST=$(call eco_top_list,$(2),strip_session) \
	  ECO_STRIP_FIND=$(call eco_top_list,$(2),strip))
	grep -h "^eco find: func slow: [0-9]* paths" $(ECO_TOP)/logs/eco_find_$(2)_strip.log
	$(foreach session,$(ECO_SESSIONS),$(call eco_top_find_session,$(1),$(2),$(call eco_mode,$(session)),$(call eco_corner,$(session)),$(call eco_top_earlier,$(2),$(session))))
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_repair.tcl) \
	  RUN_LOG_NAME_STEM=eco_repair_$(2) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SOURCE=$(abspath $(1)) \
	  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_STRIP_LIST=$(call eco_top_list,$(2),strip) \
	  ECO_RESULT=$(abspath $(3)) ECO_LISTS="$(foreach session,$(ECO_SESSIONS),$(call eco_top_list,$(2),$(session)))")
	grep -h "^eco apply: .*\(nothing to do\|placed and routed\)" $(ECO_TOP)/logs/eco_repair_$(2).log
	test -s $(3)
endef

$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_TOP)/stamps/repair.sum
	rm -rf $(ECO_TOP)/eco $(ECO_TOP_RESULTS)/5_4_* $(ECO_TOP_RESULTS)/5_route.*
	$(call eco_top_round,$(ECO_TOP_RESULTS)/5_3_eco_route.odb,1,$(ECO_TOP_RESULTS)/5_4_eco_repair_1.odb)
	$(call eco_top_round,$(ECO_TOP_RESULTS)/5_4_eco_repair_1.odb,2,$(ECO_TOP_RESULTS)/5_4_eco_repair_2.odb)
	cp $(ECO_TOP_RELEASE)/results/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	cp $(ECO_TOP_RESULTS)/5_4_eco_repair_2.odb $@

# Final database, DEF, netlist, parasitics and the GDS with the partitions
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP)/stamps/final.sum
	rm -f $(ECO_TOP_RESULTS)/6_*
	$(call layout,ure_top_eco,$(TOP_PARTITION) do-finish do-gds)
	test -s $(ECO_TOP_RESULTS)/6_final.def && test -s $(ECO_TOP_RESULTS)/6_final.v \
	  && test -s $(ECO_TOP_RESULTS)/6_final.spef && test -s $@

# Setup and hold of each mode at both corners, a session each, and of the
# changed logic and the AHB-Lite ports
define eco_top_timing_session
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/top_final_timing.tcl) \
	  RUN_LOG_NAME_STEM=top_final_timing_$(1)_$(2) FINAL_MODE=$(1) FINAL_CORNER=$(2))
	grep -q "^  $(2) .* hold WNS" $(ECO_TOP)/reports/top_final_timing_$(1)_$(2).rpt \
	  || (echo "final timing: $(1) $(2) incomplete, see $(ECO_TOP)/logs/top_final_timing_$(1)_$(2).log"; exit 1)
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_timing.tcl) \
	  RUN_LOG_NAME_STEM=eco_timing_$(1)_$(2) TIMING_MODE=$(1) TIMING_CORNER=$(2) \
	  TIMING_DATABASE=$(abspath $(ECO_TOP_RESULTS)/6_final.odb) TIMING_SPEF=$(abspath $(ECO_TOP_RESULTS)/6_final.spef) \
	  TIMING_CHANGES=$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.changes) \
	  TIMING_REPORT=$(abspath $(ECO_TOP)/reports/eco_timing_$(1)_$(2).rpt))
	grep -q "^eco timing: $(1) $(2) done" $(ECO_TOP)/reports/eco_timing_$(1)_$(2).rpt \
	  || (echo "eco timing: $(1) $(2) incomplete, see $(ECO_TOP)/logs/eco_timing_$(1)_$(2).log"; exit 1)

endef

$(ECO_TOP)/stamps/timing.sum: $(ECO_TOP_RESULTS)/6_final.gds

$(ECO_TOP)/reports/top_final_timing_%.rpt: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/stamps/timing.sum
	rm -f $@
	$(foreach corner,slow fast,$(call eco_top_timing_session,$*,$(corner)))
	grep -h "WNS\|mean clock" $(foreach corner,slow fast,$(ECO_TOP)/reports/top_final_timing_$*_$(corner).rpt) > $@
	grep -h "^eco timing" $(foreach corner,slow fast,$(ECO_TOP)/reports/eco_timing_$*_$(corner).rpt) >> $@
	cat $@

# Hold-buffer share of the final layout
$(ECO_TOP)/hold_share_route.verdict: export SHARE_DATABASE = $(abspath $(ECO_TOP_RESULTS)/6_final.odb)
$(ECO_TOP)/hold_share_route.verdict: export SHARE_NAME = hold_share_route
$(ECO_TOP)/hold_share_route.verdict: $(ECO_TOP_RESULTS)/6_final.gds $(TOP_SCRIPTS)/hold_share.tcl
	$(call layout_script,ure_top_eco,$(TOP_SCRIPTS)/hold_share.tcl,hold_share_route)

# Cells and nets changed since the release, final layout against final layout
$(ECO_TOP)/reports/eco_changes.rpt: $(ECO_TOP_RESULTS)/6_final.gds $(addprefix $(TOP_SCRIPTS)/,eco_report.tcl eco_netlist.tcl)
	rm -f $@
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_report.tcl) \
	  RUN_LOG_NAME_STEM=eco_report_release REPORT_DATABASE=$(abspath $(ECO_TOP_RELEASE)/results/6_final.odb) \
	  REPORT_LIST=$(abspath $(ECO_TOP)/reports/release_layout.list))
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_report.tcl) \
	  RUN_LOG_NAME_STEM=eco_report REPORT_DATABASE=$(abspath $(ECO_TOP_RESULTS)/6_final.odb) \
	  REPORT_LIST=$(abspath $(ECO_TOP)/reports/eco_layout.list) \
	  REPORT_BEFORE=$(abspath $(ECO_TOP)/reports/release_layout.list) REPORT_FILE=$(abspath $@) \
	  REPORT_NETLIST=$(abspath $(ECO_TOP_NETLIST)) REPORT_CHAINS=$(abspath $(ECO_TOP_RESULTS)/top_scan_chains.txt))
	grep "^eco report" $@

# Hold buffers of the final layout by class
$(ECO_TOP)/reports/hold_classes.rpt: $(ECO_TOP_RESULTS)/6_final.gds $(TOP_SCRIPTS)/hold_classes.tcl
	rm -f $@
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/hold_classes.tcl) \
	  RUN_LOG_NAME_STEM=hold_classes CLASSES_DATABASE=$(abspath $(ECO_TOP_RESULTS)/6_final.odb) CLASSES_REPORT=$(abspath $@))
	test -s $@ && cat $@

eco-top-final: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/hold_share_route.verdict \
  $(foreach mode,$(TOP_MODES),$(ECO_TOP)/reports/top_final_timing_$(mode).rpt) $(ECO_TOP)/reports/eco_changes.rpt \
  $(ECO_TOP)/reports/hold_classes.rpt

# The same figures of the released top, for comparison
.PHONY: eco-top-release-timing
eco-top-release-timing: $(TOP_SCRIPTS)/eco_timing.tcl
	$(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(call eco_top_release_timing,$(mode),$(corner))))
	grep -h "^eco timing" $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(ECO_TOP)/reports/release_timing_$(mode)_$(corner).rpt))

define eco_top_release_timing
	$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_timing.tcl) \
	  RUN_LOG_NAME_STEM=release_timing_$(1)_$(2) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_CHANGES= \
	  TIMING_DATABASE=$(abspath $(ECO_TOP_RELEASE)/results/6_final.odb) \
	  TIMING_SPEF=$(abspath $(ECO_TOP_RELEASE)/results/6_final.spef) \
	  TIMING_REPORT=$(abspath $(ECO_TOP)/reports/release_timing_$(1)_$(2).rpt))
	grep -q "^eco timing: $(1) $(2) done" $(ECO_TOP)/reports/release_timing_$(1)_$(2).rpt

endef

# Chain check on a bad input: two neighbours of chain 32 swapped in the
# released list. The stitching session must stop on the chain it traces.
.PHONY: eco-top-scan-bad-input
eco-top-scan-bad-input: $(ECO_TOP_RESULTS)/5_1_eco_logic.odb
	rm -rf $(ECO_TOP)/bad_input
	mkdir -p $(ECO_TOP)/bad_input
	awk '$$1 == 32 && ++count == 2 {held = $$0; next} {print} held != "" && $$1 == 32 {print held; held = ""}' \
	  $(ECO_TOP_RELEASE)/results/top_scan_chains.txt > $(ECO_TOP)/bad_input/top_scan_chains.txt
	! cmp -s $(ECO_TOP)/bad_input/top_scan_chains.txt $(ECO_TOP_RELEASE)/results/top_scan_chains.txt
	-$(call layout,ure_top_eco,$(TOP_PARTITION) run RUN_SCRIPT=$(abspath $(TOP_SCRIPTS)/eco_scan.tcl) \
	  RUN_LOG_NAME_STEM=eco_scan_bad ECO_SOURCE=$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.odb) \
	  ECO_RESULT=$(abspath $(ECO_TOP)/bad_input/scan.odb) \
	  ECO_CHAINS=$(abspath $(ECO_TOP)/bad_input/top_scan_chains.txt) \
	  ECO_CHANGES=$(abspath $(ECO_TOP_RESULTS)/5_1_eco_logic.changes) \
	  ECO_CHAIN_LIST=$(abspath $(ECO_TOP)/bad_input/chains.txt) \
	  ECO_SCAN_CHANGES=$(abspath $(ECO_TOP)/bad_input/scan.changes))
	test ! -e $(ECO_TOP)/bad_input/scan.odb || (echo "eco scan: no stop on swapped flops"; exit 1)
	grep -h "chain 32 in the database differs from its list" $(ECO_TOP)/logs/eco_scan_bad.log
	echo "eco scan: stops on swapped flops, as it must"

# Release 1.2's top rebuilt, then the ECO's layout and views
# Each runs as one job, even beside the partition's sign-off under make -j,
# because the layout flow's stages on one command line follow each other.
.PHONY: eco-build eco-checks eco-top-views views-top-eco handoff handoff-check \
  handoff-release-1.2 handoff-check-release-1.2 eco-top-picture
eco-build: partition-views-plain
	$(MAKE) -j 1 top-abstract top-final
	$(MAKE) -j 1 ready-sources
	$(MAKE) -j 1 eco-top-final eco-top-views

# The project's checks on the hierarchy with the ECO's top
ECO_CHECKS = build/checks_eco
eco-checks:
	SCAN_OUT=$(ECO_CHECKS)/scan SCAN_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def \
	  $(MAKE) checks CHECKS=$(ECO_CHECKS) VT_SHARE=build/vt_share_eco HANDOFF_TOP_SOURCE=$(ECO_TOP) \
	  CHECK_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v CHECK_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  CHECK_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def
	$(MAKE) scan-capture scan-capture-bad-input CAPTURE_OUT=$(ECO_CHECKS)/capture \
	  CAPTURE_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def

# Views of the ECO's top, written from its final database as the released
# top's are, on the partition views that the released top was built on
ECO_VIEW_SETTINGS = HANDOFF_TOP_SOURCE=$(ECO_TOP) handoff_abstract=$(abspath $(ECO_TOP_RELEASE)/abstract)

eco-top-views:
	$(MAKE) top-views $(ECO_VIEW_SETTINGS)

# Refresh the committed views of the ECO's top
views-top-eco: eco-top-views
	mkdir -p views/ure_top_eco
	cp $(ECO_TOP)/views/ure_top.lef $(foreach corner,slow typical fast,$(ECO_TOP)/views/ure_top_$(corner).lib \
	  $(ECO_TOP)/views/clock_latency_$(corner).txt) views/ure_top_eco/
	echo "eco views: views/ure_top_eco refreshed, commit it with the ECO's change"

# Hand-off of release 1.3: the partition and the ECO's top
handoff: eco-build
	$(MAKE) handoff-levels $(ECO_VIEW_SETTINGS)

handoff-check:
	$(MAKE) handoff-check-levels $(ECO_VIEW_SETTINGS)

# Hand-off of release 1.2, from its top
handoff-release-1.2:
	$(MAKE) handoff-levels HANDOFF=build/handoff_1.2

handoff-check-release-1.2:
	$(MAKE) handoff-check-levels HANDOFF=build/handoff_1.2

# Picture of the ECO's routed top
eco-top-picture: $(ECO_TOP)/ure_top_final.png

$(ECO_TOP)/ure_top_final.png: export PICTURE_WIDTH = 1200
$(ECO_TOP)/ure_top_final.png: $(ECO_TOP_RESULTS)/6_final.gds
	$(call picture,$(ECO_TOP_RESULTS)/6_final.def,$(TOP_LEFS),$@)
