# Tool commands for every level

ifndef TOOLS_MK
TOOLS_MK := 1

# Each level's make fragment names, for LEVEL:
#   LEVEL_TOP, LEVEL_RTL, LEVEL_SDC, LEVEL_FLOW_CONFIG, LEVEL_BUILD
THREADS ?= 8
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow libraries for synthesis, LVT first since the first sets the units
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIBS)/fakeram_256x128.lib

# RTL as synthesized, which the equivalence check reads too
synthesized_rtl = $(addprefix $(abspath $($(1)_BUILD))/synth/rtl/,$(notdir $($(1)_RTL)))

# $(call synthesize,LEVEL): gate netlist and reports in LEVEL_BUILD/synth
define synthesize
	rm -rf $($(1)_BUILD)/synth/rtl
	mkdir -p $($(1)_BUILD)/synth/rtl
	cp $($(1)_RTL) $($(1)_BUILD)/synth/rtl/
	SYNTH_TOP=$($(1)_TOP) SYNTH_RTL="$(call synthesized_rtl,$(1))" SYNTH_SDC=$(abspath $($(1)_SDC)) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(abspath $($(1)_BUILD))/synth/$($(1)_TOP).v \
	SYNTH_REPORTS=$(abspath $($(1)_BUILD))/synth \
	SYNTH_STAGES=$(abspath $($(1)_BUILD))/synth/stages \
	gatesyn --run-record $($(1)_BUILD)/synth/run.json $(TOOLS_DIR)/synth.tcl \
	  > $($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $($(1)_BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040\|threshold mix" $($(1)_BUILD)/synth/synth.log
endef

# $(call layout,LEVEL,STAGES): steps of the ORFS flow on the layout tool
LAYOUT_EXE = $(shell command -v laypnr)
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $($(1)_FLOW_CONFIG)) \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	  WORK_HOME=$(abspath $($(1)_BUILD)) \
	  RESULTS_DIR=$(abspath $($(1)_BUILD))/results \
	  LOG_DIR=$(abspath $($(1)_BUILD))/logs \
	  REPORTS_DIR=$(abspath $($(1)_BUILD))/reports \
	  OBJECTS_DIR=$(abspath $($(1)_BUILD))/objects \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*" \
	  SKIP_REPORT_METRICS=1 \
	  $(2)
endef

# $(call layout_script,LEVEL,SCRIPT,NAME): one script in the layout tool with
# the flow's settings; it passes only by writing PASS into LEVEL_BUILD/NAME.verdict
define layout_script
	rm -f $(abspath $($(1)_BUILD))/$(3).verdict
	$(call layout,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) \
	  CHECK_VERDICT=$(abspath $($(1)_BUILD))/$(3).verdict)
	test "$$(cat $(abspath $($(1)_BUILD))/$(3).verdict 2>/dev/null)" = PASS \
	  || (echo "$(3): failed, see $($(1)_BUILD)/logs/$(3).log"; exit 1)
endef

# $(call layout_clock_tree,SKEW): the tree builder's settings with its skew
# bounded to SKEW in ps, since it spends skew on data paths where unbounded
layout_clock_tree = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(1)"

# $(call layout_defs,SCRIPT,DATABASES,SETTINGS): a DEF beside each saved database
define layout_defs
	for database in $(abspath $(2)); do \
	  $(3) DEF_SOURCE=$$database laypnr -exit -no_init $(abspath $(1)) > $${database%.odb}.def.log 2>&1 \
	    || { tail -20 $${database%.odb}.def.log; exit 1; }; \
	done
endef

# Files whose change redoes a level's steps
SYNTHESIS_INPUTS := $(TOOLS_DIR)/synth.tcl
EQUIVALENCE_INPUTS := $(TOOLS_DIR)/eqcheck.sh

# $(call equivalence,LEVEL,NETLIST,WORK_DIR): the netlist proved equal to the
# RTL that synthesis read
define equivalence
	SYNTH_LIBS="$(SYNTH_LIBS)" $(TOOLS_DIR)/eqcheck.sh $($(1)_TOP) $(2) $(3) $(call synthesized_rtl,$(1))
endef

# $(call simulate,SOURCES,TOP,SEED[,THREADS]): a four-state run of a testbench,
# which fails on $$error or a failed assertion. THREADS, where given, caps the
# threads of its build and of its run.
define simulate
	poppy sim $(1) --top $(2) --seed $(3)$(if $(4), --threads $(4) --build-threads $(4))
endef

# $(call picture,DEF,LEF files,PNG): layout picture by OpenROAD, since the layout tool draws none
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_LEFS="$(2)" PICTURE_PNG=$(abspath $(3)) \
	  openroad -exit -no_init -gui $(TOOLS_DIR)/picture.tcl > $(basename $(3)).log 2>&1 \
	  || (tail -20 $(basename $(3)).log; exit 1)
	test -s $(3) || (echo "$(3): no picture written"; exit 1)
endef

endif
