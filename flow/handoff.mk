# Hand-off views of both levels

include tools/tools.mk

# Sources and destination
# The routed build folders are the default. A saved copy of either can stand
# in for it, and TOP_VIEWS_WORK then names a writable folder for the top's
# views.
HANDOFF ?= build/handoff
HANDOFF_PARTITION_SOURCE ?= $(ure_partition_BUILD)
HANDOFF_TOP_SOURCE ?= $(ure_top_BUILD)
TOP_VIEWS_WORK ?= $(HANDOFF_TOP_SOURCE)
TOP_VIEWS = $(TOP_VIEWS_WORK)/views
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_SCRIPTS := flow/scripts
PYTHON_EXE ?= python3

HANDOFF_PARTITION = $(HANDOFF)/ure_partition
HANDOFF_TOP = $(HANDOFF)/ure_top
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/clock_latency_$(corner).txt)

# Sessions of each level, with logs in the hand-off's work folder
handoff_partition_FLOW_CONFIG = $(ure_partition_FLOW_CONFIG)
handoff_partition_BUILD = $(HANDOFF_WORK)/ure_partition
handoff_top_FLOW_CONFIG = $(ure_top_FLOW_CONFIG)
handoff_top_BUILD = $(HANDOFF_WORK)/ure_top
top_views_FLOW_CONFIG = $(ure_top_FLOW_CONFIG)
top_views_BUILD = $(TOP_VIEWS_WORK)

# The partition's views as the top was built on them
handoff_abstract = $(abspath $(HANDOFF_TOP_SOURCE))/abstract
handoff_top_settings = PARTITION_LEF=$(handoff_abstract)/ure_partition.lef \
  PARTITION_LIB_SLOW=$(handoff_abstract)/ure_partition_slow.lib \
  PARTITION_LIB_TYPICAL=$(handoff_abstract)/ure_partition_typical.lib \
  PARTITION_LIB_FAST=$(handoff_abstract)/ure_partition_fast.lib

# Constraints of each mode
handoff_sdc_ure_partition_func = constraints/ure_partition_func.sdc
handoff_sdc_ure_partition_shift = constraints/ure_partition_shift.sdc
handoff_sdc_ure_partition_capture = constraints/ure_partition_capture.sdc
handoff_sdc_ure_top_func = constraints/ure_top.sdc
handoff_sdc_ure_top_shift = constraints/ure_top_shift.sdc
handoff_sdc_ure_top_capture = constraints/ure_top_capture.sdc

.PHONY: handoff-levels handoff-partition handoff-top top-views views-top handoff-check-levels handoff-check-bad-input \
  handoff-check-gds-ure_partition handoff-check-gds-ure_top vt-share vt-share-partition vt-share-top vt-share-bad-input

handoff-levels: handoff-partition handoff-top
handoff-partition: $(call handoff_files,ure_partition)
handoff-top: $(call handoff_files,ure_top)
top-views: $(TOP_VIEWS)/ure_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/ure_top_$(corner).lib)

# The top's views are written with its final database, so that its whole
# sign-off run finds them to compare with the committed copies.
top-final: top-views

# Top views of each corner, each in a session of its own
$(TOP_VIEWS)/ure_top_%.lib: $(HANDOFF_TOP_SOURCE)/results/6_final.gds $(HANDOFF_SCRIPTS)/handoff_views.tcl $(ure_top_SDC)
	mkdir -p $(TOP_VIEWS)
	rm -f $@
	$(call layout,top_views,$(handoff_top_settings) run RUN_SCRIPT=$(abspath $(HANDOFF_SCRIPTS)/handoff_views.tcl) \
	  RUN_LOG_NAME_STEM=top_views_$* VIEW_CORNER=$* VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	  VIEW_SOURCE=$(abspath $(HANDOFF_TOP_SOURCE))/results VIEW_SDC=$(abspath $(ure_top_SDC)))
	test -s $@ || (echo "top views: no $* view, see $(TOP_VIEWS_WORK)/logs/top_views_$*.log"; exit 1)
	cat $(TOP_VIEWS)/clock_latency_$*.txt

$(TOP_VIEWS)/ure_top.lef: $(TOP_VIEWS)/ure_top_slow.lib
	grep -q "^END LIBRARY" $@ || (echo "top views: $@ incomplete"; exit 1)
$(TOP_VIEWS)/ure_top_slow.lib: $(TOP_VIEWS)/ure_top_typical.lib
$(TOP_VIEWS)/ure_top_typical.lib: $(TOP_VIEWS)/ure_top_fast.lib

# Copy the top's views into views/ure_top, where the top's sign-off
# compares them with each new build
views-top: top-views
	mkdir -p views/ure_top
	cp $(TOP_VIEWS)/ure_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/ure_top_$(corner).lib \
	  $(TOP_VIEWS)/clock_latency_$(corner).txt) views/ure_top/
	echo "top views: views/ure_top refreshed from $(TOP_VIEWS), commit it with the top's change"

# $(call handoff_level,LEVEL,SOURCE,VIEWS,SESSION,SETTINGS): one level's hand-off
define handoff_level
# Copy the layout, the netlist and the level's views
$(HANDOFF)/$(1)/$(1).gds: $(2)/results/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/results/6_final.gds
	mkdir -p $$(@D)
	cp $(2)/results/6_final.v $$@

$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/clock_latency_%.txt: $(3)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $(3)/clock_latency_$$*.txt $$@

# Extract each corner in a session of its own
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/results/6_final.gds $(HANDOFF_SCRIPTS)/handoff_extract.tcl
	mkdir -p $$(@D)
	rm -f $$@
	$$(call layout,$(4),$(5) run RUN_SCRIPT=$$(abspath $(HANDOFF_SCRIPTS)/handoff_extract.tcl) \
	  RUN_LOG_NAME_STEM=extract_$$* EXTRACT_CORNER=$$* EXTRACT_SOURCE=$$(abspath $(2))/results EXTRACT_SPEF=$$(abspath $$@))
	grep -q "^handoff extract: $$* written" $$($(4)_BUILD)/logs/extract_$$*.log \
	  || (echo "handoff: no $$* parasitics, see $$($(4)_BUILD)/logs/extract_$$*.log"; exit 1)
	grep -q "^\\*D_NET" $$@ || (echo "handoff: $$@ holds no nets"; exit 1)

# Write each mode's constraints resolved against the routed layout
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef \
  $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(wildcard constraints/$(1)*.sdc)
	rm -f $$@
	$$(call layout,$(4),$(5) run RUN_SCRIPT=$$(abspath $(HANDOFF_SCRIPTS)/handoff_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$$* SDC_MODE=$$* SDC_SOURCE=$$(abspath $(2))/results \
	  SDC_SPEF=$$(abspath $(HANDOFF)/$(1))/$(1)_%s.spef SDC_INPUT=$$(abspath $$(handoff_sdc_$(1)_$$*)) SDC_OUTPUT=$$(abspath $$@))
	test -s $$@ || (echo "handoff: no $$* constraints, see $$($(4)_BUILD)/logs/sdc_$$*.log"; exit 1)
	grep -c "^set_input_delay\|^set_output_delay" $$@

endef

$(eval $(call handoff_level,ure_partition,$(HANDOFF_PARTITION_SOURCE),$(HANDOFF_PARTITION_SOURCE)/views,handoff_partition,))
$(eval $(call handoff_level,ure_top,$(HANDOFF_TOP_SOURCE),$(TOP_VIEWS),handoff_top,$(handoff_top_settings)))

# Read-back of the hand-off
# The top's views are read in OpenROAD, which did not write them, in a
# harness that registers every budgeted port, as a chip's flow would read
# them. The GDS of each level is read in KLayout.
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CHECK_LEFS = $(addprefix $(HANDOFF_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
handoff_seq_lib = $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
handoff_check_libs_slow = $(call handoff_seq_lib,SS)
handoff_check_libs_typical = $(call handoff_seq_lib,TT)
handoff_check_libs_fast = $(call handoff_seq_lib,FF)

# $(call handoff_view_session,CORNER,LIBERTY,NAME): the harness on one timing view
# The scan ports are idle in functional mode. The top's constraints hold the
# scan enable low and take their setup off, partly with exceptions that name
# an end point or a pin passed through, which the view's writer leaves out,
# so the view's scan arcs don't stand for the top's. They are left out of
# the harness, as are the inputs that the top's sign-off lists as unread.
# Every other budgeted port must have a setup and a hold check.
HANDOFF_UNREAD = $(shell python3 -c 'import tomllib; print(" ".join(name for entry in \
  tomllib.load(open("signoff/ure_top.toml", "rb")).get("allow", []) if entry["what"] == "unread_input" \
  for name in entry["names"]))')
define handoff_view_session
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/$(3).verdict
	-CHECK_CORNER=$(1) CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" CHECK_LEF=$(HANDOFF_TOP)/ure_top.lef \
	  CHECK_LIBS="$(handoff_check_libs_$(1))" CHECK_LIB=$(2) CHECK_SDC=$(HANDOFF_TOP)/ure_top_func.sdc \
	  CHECK_LATENCY=$(HANDOFF_TOP)/clock_latency_$(1).txt CHECK_WORK=$(HANDOFF_CHECK)/$(3) CHECK_IDLE_PORTS="scan_*" \
	  CHECK_UNREAD_PORTS="$(HANDOFF_UNREAD)" \
	  CHECK_REPORT=$(HANDOFF_CHECK)/$(3).rpt CHECK_VERDICT=$(HANDOFF_CHECK)/$(3).verdict \
	  openroad -no_init -no_splash -threads 1 -exit $(HANDOFF_SCRIPTS)/handoff_check.tcl > $(HANDOFF_CHECK)/$(3).log 2>&1
	grep -h "^handoff check\|^  \|^FAIL" $(HANDOFF_CHECK)/$(3).rpt 2>/dev/null || tail -5 $(HANDOFF_CHECK)/$(3).log
endef

# $(call handoff_gds_session,LEVEL,GDS,DEF,NAME): the GDS against the level's DEF
# The kit's SRAMs have no layout, so their cells in a merged GDS are empty.
define handoff_gds_session
	mkdir -p $(HANDOFF_CHECK)
	-$(PYTHON_EXE) scripts/handoff_gds_check.py $(2) $(3) --allow-empty "fakeram*" \
	  --report $(HANDOFF_CHECK)/$(4).rpt > $(HANDOFF_CHECK)/$(4).log 2>&1
	cat $(HANDOFF_CHECK)/$(4).log
endef

handoff-check-levels: $(foreach corner,$(HANDOFF_CORNERS),handoff-check-views-$(corner)) handoff-check-gds-ure_partition \
  handoff-check-gds-ure_top

handoff-check-views-%: $(HANDOFF_TOP)/ure_top_%.lib $(HANDOFF_TOP)/ure_top.lef $(HANDOFF_TOP)/ure_top_func.sdc \
  $(HANDOFF_TOP)/clock_latency_%.txt
	$(call handoff_view_session,$*,$(HANDOFF_TOP)/ure_top_$*.lib,views_$*)
	test "$$(cat $(HANDOFF_CHECK)/views_$*.verdict 2>/dev/null)" = PASS \
	  || (echo "handoff check: the $* view fails, see $(HANDOFF_CHECK)/views_$*.log"; exit 1)

handoff-check-gds-ure_partition: $(HANDOFF_PARTITION)/ure_partition.gds
	$(call handoff_gds_session,ure_partition,$<,$(HANDOFF_PARTITION_SOURCE)/results/6_final.def,gds_ure_partition)
	grep -q "^gds check: PASS" $(HANDOFF_CHECK)/gds_ure_partition.rpt

handoff-check-gds-ure_top: $(HANDOFF_TOP)/ure_top.gds
	$(call handoff_gds_session,ure_top,$<,$(HANDOFF_TOP_SOURCE)/results/6_final.def,gds_ure_top)
	grep -q "^gds check: PASS" $(HANDOFF_CHECK)/gds_ure_top.rpt

# Read-back on bad inputs: the slow view cut off halfway, and the merged GDS
# without the partition's cell. Both checks must run to a failure.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad_input

handoff-check-bad-input: $(HANDOFF_TOP)/ure_top_slow.lib $(HANDOFF_TOP)/ure_top.gds
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	head -c $$(($$(wc -c < $(HANDOFF_TOP)/ure_top_slow.lib) / 2)) $(HANDOFF_TOP)/ure_top_slow.lib > $(HANDOFF_BAD)/ure_top_slow.lib
	$(call handoff_view_session,slow,$(HANDOFF_BAD)/ure_top_slow.lib,bad_input_views)
	test "$$(cat $(HANDOFF_CHECK)/bad_input_views.verdict 2>/dev/null)" != PASS \
	  || (echo "handoff check: passes a truncated Liberty"; exit 1)
	grep -m 1 -i "error" $(HANDOFF_CHECK)/bad_input_views.log
	echo "handoff check: fails on a truncated Liberty, as it must"
	$(PYTHON_EXE) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_cell(layout.cell("ure_partition").cell_index()); layout.write(sys.argv[2])' \
	  $(HANDOFF_TOP)/ure_top.gds $(HANDOFF_BAD)/ure_top.gds
	$(call handoff_gds_session,ure_top,$(HANDOFF_BAD)/ure_top.gds,$(HANDOFF_TOP_SOURCE)/results/6_final.def,bad_input_gds)
	grep -q "^gds check: FAIL" $(HANDOFF_CHECK)/bad_input_gds.rpt || (echo "handoff check: passes a GDS without ure_partition"; exit 1)
	echo "handoff check: fails on a GDS without the partition cell, as it must"

# Threshold flavour share of each routed level
# The specification holds SLVT to at most 35% of the cells. Tap, fill and
# decap cells are left out of the count, as at synthesis.
VT_SHARE ?= build/vt_share
VT_SHARE_LIMIT := 35

vt-share: vt-share-partition vt-share-top

vt-share-partition: $(HANDOFF_PARTITION_SOURCE)/results/6_final.gds
	mkdir -p $(VT_SHARE)
	python3 scripts/vt_share.py $(HANDOFF_PARTITION_SOURCE)/results/6_final.def --limit $(VT_SHARE_LIMIT) \
	  --report $(VT_SHARE)/ure_partition.rpt

vt-share-top: $(HANDOFF_TOP_SOURCE)/results/6_final.gds
	mkdir -p $(VT_SHARE)
	python3 scripts/vt_share.py $(HANDOFF_TOP_SOURCE)/results/6_final.def --limit $(VT_SHARE_LIMIT) \
	  --report $(VT_SHARE)/ure_top.rpt

# A layout with half its cells in SLVT, which the count must fail
vt-share-bad-input:
	mkdir -p $(VT_SHARE)
	-python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.def --limit $(VT_SHARE_LIMIT) \
	  --report $(VT_SHARE)/bad_input.rpt
	grep -q "^vt share: FAIL: SLVT" $(VT_SHARE)/bad_input.rpt || (echo "vt share: passes an SLVT-heavy layout"; exit 1)
	echo "vt share: fails on an SLVT-heavy layout, as it must"
