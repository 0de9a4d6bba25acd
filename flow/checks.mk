# Project checks: scan shift, flat timing, clock skew and shift-mode IR

FLOW_HOME ?= /opt/orfs/flow
CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM

# Inputs of each level
# The routed results are the default. A run after the tree alone can point
# these at a netlist and parasitics estimated from that placement.
CHECK_PARTITION_NETLIST ?= build/ure_partition/results/6_final.v
CHECK_PARTITION_SPEF ?= build/ure_partition/results/6_final.spef
CHECK_PARTITION_DEF ?= build/ure_partition/results/6_final.def
CHECK_TOP_NETLIST ?= build/ure_top/results/6_final.v
CHECK_TOP_SPEF ?= build/ure_top/results/6_final.spef
CHECK_TOP_DEF ?= build/ure_top/results/6_final.def
CHECK_TOP_SOURCES ?= build/ure_top/results/power_sources.toml
CHECK_PARTITION_LEF ?= build/ure_top/abstract/ure_partition.lef
CHECK_PARTITION_LIB ?= build/ure_top/abstract/ure_partition_slow.lib
CHECK_INSTANCES := u_part0 u_part1 u_part2 u_part3

# Libraries of each corner, every threshold flavour and the SRAM
# The fast corner also holds a later SIMPLE_RVT release, which the flow doesn't read.
check_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
  OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(CHECK_LIB_DIR)/fakeram_256x128.lib
CHECK_LIBS_slow = $(call check_libs,SS)
CHECK_LIBS_fast = $(call check_libs,FF)
CHECK_LIBS_typical = $(call check_libs,TT)
CHECK_LEFS = $(addprefix $(CHECK_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# Targets of the specification
# The limits of IR drop are the shares of the 3% budget that the partition
# and top configurations in signoff/ carry.
CHECK_SKEW_LIMIT_PS := 100
CHECK_PHASE_LIMIT_PS := 150
CHECK_IR_PARTITION_PCT := 0.6
CHECK_IR_TOP_PCT := 1.8
CHECK_IR_LOAD_SCALE := 1.25
CHECK_SRAM_SHIFT_MW := 0.2
# Power is taken at the typical corner, as in sign-off, at its 0.7 V supply.
CHECK_SUPPLY_VOLTS := 0.7

CHECK_MODES := func shift capture
CHECK_CORNERS := slow fast

.PHONY: checks scan-shift scan-shift-partition scan-shift-block scan-shift-bad-input \
  flat-timing flat-timing-partition flat-timing-bad-input clock-skew clock-skew-partition clock-skew-bad-input \
  ir-shift ir-shift-partition ir-shift-top ir-shift-bad-input

checks: scan-shift scan-inputs-routed scan-phases scan-en-window flat-timing clock-skew ir-shift vt-share

# Scan shift simulation
scan-shift: scan-shift-partition scan-shift-block

scan-shift-partition:
	SCAN_THREADS=$(CHECK_THREADS) SCAN_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) scripts/scan_shift_sim.sh partition

# The block run follows the partition's, which writes the shared cell models
scan-shift-block: scan-shift-partition
	SCAN_THREADS=$(CHECK_THREADS) SCAN_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) scripts/scan_shift_sim.sh block

# One scan flop of the partition has its enable tied low, and exactly one
# chain must fail.
scan-shift-bad-input:
	-SCAN_THREADS=$(CHECK_THREADS) SCAN_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  scripts/scan_shift_sim.sh partition --bad-input > $(CHECKS)/scan_bad_input.log 2>&1
	grep "^scan: partition:\|^scan: bad input" $(CHECKS)/scan_bad_input.log
	grep -q "^scan: bad input: exactly one chain fails" $(CHECKS)/scan_bad_input.log

# Scan inputs into scan flop SI pins alone
# The functional SDC's setup exception on the partitions' scan inputs rests
# on this trace. The top's own chains are stitched in placement, so its
# synthesized netlist shows only the partitions' scan inputs, and its own
# eight drive nothing there yet. make checks reads the routed netlists.
.PHONY: scan-inputs scan-inputs-partition scan-inputs-top scan-inputs-routed scan-inputs-bad-input

scan_inputs = scripts/check_scan_inputs.py $(addprefix --lib ,$(CHECK_LIBS_slow))

scan-inputs: scan-inputs-partition scan-inputs-top

scan-inputs-partition: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
	$(scan_inputs) $(PARTITION_RESULTS)/3_6_place_repair_timing.v

scan-inputs-top: $(TOP)/synth/$(ure_top_TOP).v
	$(scan_inputs) --lib $(PARTITION_LIB_SLOW) --block ure_partition --unstitched $(TOP)/synth/$(ure_top_TOP).v

scan-inputs-routed:
	$(scan_inputs) $(CHECK_PARTITION_NETLIST)
	$(scan_inputs) --lib $(CHECK_PARTITION_LIB) --block ure_partition $(CHECK_TOP_NETLIST)

# A scan input into a functional D pin, and a scan flop whose SE takes
# scan_en inverted. Each must fail on its own fault.
scan-inputs-bad-input:
	mkdir -p $(CHECKS)/scan_inputs
	$(scan_inputs) tests/cases/scan_inputs_d_pin.v > $(CHECKS)/scan_inputs/d_pin.log; test $$? -eq 1
	grep -q "scan_in\[1\] reaches chain1/D " $(CHECKS)/scan_inputs/d_pin.log
	$(scan_inputs) tests/cases/scan_inputs_enable.v > $(CHECKS)/scan_inputs/enable.log; test $$? -eq 1
	grep -q "chain1/SE takes scan_en through 1 inversions" $(CHECKS)/scan_inputs/enable.log
	grep -h "reaches\|^scan inputs: FAIL" $(CHECKS)/scan_inputs/d_pin.log $(CHECKS)/scan_inputs/enable.log
	echo "scan inputs: fails on a scan input into a D pin and on an inverted scan enable, as it must"

# Scan chains against the shift phases, the whole hierarchy read flat
.PHONY: scan-phases scan-phases-bad-input

scan-phases:
	mkdir -p $(CHECKS)/scan_phases
	@CHECK_TOP=ure_top CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)" \
	  CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_SDC=$(top_sdc_capture) CHECK_SCAN_PORTS="$$(seq -s ' ' 0 39)" \
	  CHECK_REPORT=$(CHECKS)/scan_phases/ure_top.rpt \
	  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_phase_check.tcl > $(CHECKS)/scan_phases/ure_top.log 2>&1; \
	  status=$$?; grep -h "^scan phases\|^FIGURE" $(CHECKS)/scan_phases/ure_top.log; \
	  [ $$status -eq 0 ] || { echo "scan_phase_check.tcl: failed, see $(CHECKS)/scan_phases/ure_top.log"; exit 1; }

# Chain 1 of the bad input runs from phase 0 into phase 1, and must fail
scan-phases-bad-input:
	mkdir -p $(CHECKS)/scan_phases
	-CHECK_TOP=scan_phase_cross CHECK_NETLISTS=tests/cases/scan_phase_cross.v CHECK_LIBS="$(CHECK_LIBS_slow)" \
	  CHECK_SDC=tests/cases/scan_phase_cross.sdc CHECK_SCAN_PORTS="0 1" CHECK_REPORT=$(CHECKS)/scan_phases/bad_input.rpt \
	  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_phase_check.tcl > $(CHECKS)/scan_phases/bad_input.log 2>&1
	grep "^scan phases" $(CHECKS)/scan_phases/bad_input.log
	grep -q "^scan phases: FAIL: chain 1 crosses from test_phase0 to test_phase1 .*without a lockup latch" \
	  $(CHECKS)/scan_phases/bad_input.log
	grep -q "^scan phases: scan_phase_cross FAIL" $(CHECKS)/scan_phases/bad_input.log
	echo "scan phases: fails on a chain that crosses a phase, as it must"

# Timed window of scan_en between phase 3 and phase 0, the whole hierarchy
# read flat with the test constraints and scan_en free, one corner a session.
# The corners' windows must overlap.
.PHONY: scan-en-window scan-en-window-bad-input

scan-en-window: $(foreach corner,$(CHECK_CORNERS),scan-en-window-$(corner))
	@scripts/scan_en_overlap.sh $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/scan_en/ure_top_$(corner).log)

scan-en-window-%:
	mkdir -p $(CHECKS)/scan_en
	@CHECK_CORNER=$* CHECK_LIBS="$(CHECK_LIBS_$*)" CHECK_SDC=constraints/ure_top_test.sdc \
	  CHECK_PHASE_CLOCKS="test_phase0 test_phase1 test_phase2 test_phase3" \
	  CHECK_REPORT=$(CHECKS)/scan_en/ure_top_$*.rpt $(check_top) \
	  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_en_window.tcl > $(CHECKS)/scan_en/ure_top_$*.log 2>&1; \
	  status=$$?; grep -h "^scan_en window\|^FIGURE" $(CHECKS)/scan_en/ure_top_$*.log; \
	  [ $$status -eq 0 ] || { echo "scan_en_window.tcl: failed, see $(CHECKS)/scan_en/ure_top_$*.log"; exit 1; }

# Phase 0's scan enable comes 30 delay cells late, so the window is empty,
# and two corners' windows that do not overlap must fail too
scan-en-window-bad-input:
	mkdir -p $(CHECKS)/scan_en
	-CHECK_CORNER=slow CHECK_TOP=scan_en_window CHECK_NETLISTS=tests/cases/scan_en_window.v CHECK_LIBS="$(CHECK_LIBS_slow)" \
	  CHECK_SDC=tests/cases/scan_en_window.sdc CHECK_NO_PARASITICS=1 \
	  CHECK_PHASE_CLOCKS="test_phase0 test_phase1 test_phase2 test_phase3" CHECK_REPORT=$(CHECKS)/scan_en/bad_input.rpt \
	  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_en_window.tcl > $(CHECKS)/scan_en/bad_input.log 2>&1
	grep "^scan_en window" $(CHECKS)/scan_en/bad_input.log
	grep -q "^scan_en window: FAIL: the window is empty" $(CHECKS)/scan_en/bad_input.log
	grep -q "^scan_en window: slow FAIL" $(CHECKS)/scan_en/bad_input.log
	echo "scan_en window: fails on a scan enable that reaches phase 0 too late, as it must"
	-scripts/scan_en_overlap.sh tests/cases/scan_en_overlap_slow.log tests/cases/scan_en_overlap_fast.log \
	  > $(CHECKS)/scan_en/bad_overlap.log 2>&1
	cat $(CHECKS)/scan_en/bad_overlap.log
	grep -q "^scan_en window: FAIL: the corners' windows do not overlap (300.0 ps to 200.0 ps)" $(CHECKS)/scan_en/bad_overlap.log
	echo "scan_en window: fails on two corners whose windows do not overlap, as it must"

# Session settings shared by flat timing and skew
check_top = CHECK_TOP=ure_top CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)" \
  CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_BLOCKS="$(CHECK_INSTANCES)" CHECK_BLOCK_SPEF=$(CHECK_PARTITION_SPEF)
check_partition = CHECK_TOP=ure_partition CHECK_NETLISTS=$(CHECK_PARTITION_NETLIST) CHECK_SPEF=$(CHECK_PARTITION_SPEF)
top_sdc_func = constraints/ure_top.sdc
top_sdc_shift = constraints/ure_top_shift.sdc
top_sdc_capture = constraints/ure_top_capture.sdc

# $(call sta_session,SCRIPT,LOG,SETTINGS): one timing session that passes only by its exit status
define sta_session
	mkdir -p $(dir $(2))
	@$(3) sta -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1; status=$$?; \
	  grep -h "^flat timing\|^clock skew\|^FIGURE" $(2); \
	  [ $$status -eq 0 ] || { echo "$(notdir $(1)): failed, see $(2)"; exit 1; }
endef

# Flat timing of the whole hierarchy, every mode at both corners
flat-timing: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing-%:
	$(call sta_session,scripts/flat_timing.tcl,$(CHECKS)/flat/ure_top_$*.log,\
	  CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_LIBS="$(CHECK_LIBS_$(word 2,$(subst -, ,$*)))" CHECK_SDC=$(top_sdc_$(word 1,$(subst -, ,$*))) \
	  CHECK_REPORT=$(CHECKS)/flat/ure_top_$*.rpt $(check_top))

# Setup and hold of each shift phase and of every crossing between phases
.PHONY: phase-timing

phase-timing: $(foreach mode,shift capture,$(foreach corner,$(CHECK_CORNERS),phase-timing-$(mode)-$(corner)))

phase-timing-%:
	mkdir -p $(CHECKS)/phase_timing
	@CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_LIBS="$(CHECK_LIBS_$(word 2,$(subst -, ,$*)))" CHECK_SDC=$(top_sdc_$(word 1,$(subst -, ,$*))) \
	  CHECK_PHASE_CLOCKS="test_phase0 test_phase1 test_phase2 test_phase3" \
	  CHECK_REPORT=$(CHECKS)/phase_timing/ure_top_$*.rpt $(check_top) \
	  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/phase_timing.tcl > $(CHECKS)/phase_timing/ure_top_$*.log 2>&1; \
	  status=$$?; grep -h "^phase timing" $(CHECKS)/phase_timing/ure_top_$*.log; \
	  [ $$status -eq 0 ] || { echo "phase_timing.tcl: failed, see $(CHECKS)/phase_timing/ure_top_$*.log"; exit 1; }

# Pin tables of the integration guide, from the top's placed DEF
# The tables name the run, so it must be given, for example PIN_TABLE_RUN=t5.
PIN_TABLE_DEF ?= build/ure_top/results/3_5_place_dp.def
PIN_TABLE_RUN ?=
.PHONY: pin-table

pin-table:
	@[ -n "$(PIN_TABLE_RUN)" ] || { echo "pin-table: name the run of $(PIN_TABLE_DEF) with PIN_TABLE_RUN"; exit 1; }
	scripts/pin_table.py $(PIN_TABLE_DEF) constraints/ure_top_pin_order.txt doc/ure_top_pins_south.inc \
	  doc/ure_top_pins_west.inc $(PIN_TABLE_RUN)

# The partition alone, through the same script
flat-timing-partition: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-partition-$(mode)-$(corner)))

flat-partition-%:
	$(call sta_session,scripts/flat_timing.tcl,$(CHECKS)/flat/ure_partition_$*.log,\
	  CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_LIBS="$(CHECK_LIBS_$(word 2,$(subst -, ,$*)))" \
	  CHECK_SDC=constraints/ure_partition_$(word 1,$(subst -, ,$*)).sdc \
	  CHECK_REPORT=$(CHECKS)/flat/ure_partition_$*.rpt $(check_partition))

# The partition's functional mode with 200 ps more setup uncertainty, which
# no path of a 943 ps clock can meet
flat-timing-bad-input:
	mkdir -p $(CHECKS)/flat
	printf 'set_clock_uncertainty -setup 228 [all_clocks]\n' > $(CHECKS)/flat/uncertain.sdc
	-$(call sta_session,scripts/flat_timing.tcl,$(CHECKS)/flat/bad_input.log,\
	  CHECK_MODE=func CHECK_CORNER=slow CHECK_LIBS="$(CHECK_LIBS_slow)" \
	  CHECK_SDC="constraints/ure_partition_func.sdc $(CHECKS)/flat/uncertain.sdc" \
	  CHECK_REPORT=$(CHECKS)/flat/bad_input.rpt $(check_partition))
	grep -q "^flat timing: FAIL: setup misses" $(CHECKS)/flat/bad_input.log
	echo "flat timing: fails on a setup miss, as it must"

# Core skew and shift phase offsets at both corners
# The phases are read in capture mode. With scan_en held high, OpenSTA passes
# no clock through a gate whose test enable is 1, and the flops behind the
# gates would go unmeasured. The clock network is the same in both modes.
clock-skew: $(foreach corner,$(CHECK_CORNERS),clock-skew-core-$(corner) clock-skew-phases-$(corner))

clock-skew-core-%:
	$(call sta_session,scripts/clock_skew.tcl,$(CHECKS)/skew/ure_top_core_$*.log,\
	  CHECK_SKEW=core CHECK_CORE_CLOCK=core_clk CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT_PS) CHECK_CORNER=$* \
	  CHECK_LIBS="$(CHECK_LIBS_$*)" CHECK_SDC=$(top_sdc_func) CHECK_REPORT=$(CHECKS)/skew/ure_top_core_$*.rpt $(check_top))

clock-skew-phases-%:
	$(call sta_session,scripts/clock_skew.tcl,$(CHECKS)/skew/ure_top_phases_$*.log,\
	  CHECK_SKEW=phases CHECK_PHASES="test_phase0 0 test_phase1 2500 test_phase2 5000 test_phase3 7500" \
	  CHECK_PHASE_LIMIT=$(CHECK_PHASE_LIMIT_PS) CHECK_UNCLOCKED_FLOPS=2 CHECK_CORNER=$* \
	  CHECK_LIBS="$(CHECK_LIBS_$*)" CHECK_SDC=$(top_sdc_capture) CHECK_REPORT=$(CHECKS)/skew/ure_top_phases_$*.rpt \
	  $(check_top))

# The partition alone: skew of its own flops, and its one phase against its mean
clock-skew-partition: $(foreach corner,$(CHECK_CORNERS),skew-partition-core-$(corner) skew-partition-phases-$(corner))

skew-partition-core-%:
	$(call sta_session,scripts/clock_skew.tcl,$(CHECKS)/skew/ure_partition_core_$*.log,\
	  CHECK_SKEW=core CHECK_CORE_CLOCK=clk CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT_PS) CHECK_CORNER=$* \
	  CHECK_LIBS="$(CHECK_LIBS_$*)" CHECK_SDC=constraints/ure_partition_func.sdc \
	  CHECK_REPORT=$(CHECKS)/skew/ure_partition_core_$*.rpt $(check_partition))

skew-partition-phases-%:
	$(call sta_session,scripts/clock_skew.tcl,$(CHECKS)/skew/ure_partition_phases_$*.log,\
	  CHECK_SKEW=phases CHECK_PHASES="clk 0" CHECK_PHASE_LIMIT=$(CHECK_PHASE_LIMIT_PS) CHECK_UNCLOCKED_FLOPS=0 \
	  CHECK_CORNER=$* CHECK_LIBS="$(CHECK_LIBS_$*)" CHECK_SDC=constraints/ure_partition_capture.sdc \
	  CHECK_REPORT=$(CHECKS)/skew/ure_partition_phases_$*.rpt $(check_partition))

# The leaf clock buffer of one flop of the partition made twenty times slower
CHECK_LATE_FLOP ?= slot_odd$$_SDFF_PP0_

clock-skew-bad-input:
	mkdir -p $(CHECKS)/skew
	printf '%s\n' 'set late [get_pins {$(CHECK_LATE_FLOP)/CLK}]' \
	  'set driver [get_pins -of_objects [get_nets -of_objects $$late] -filter "direction == output"]' \
	  'set_timing_derate -early 20 -cell_delay [get_cells -of_objects $$driver]' \
	  'set_timing_derate -late 20 -cell_delay [get_cells -of_objects $$driver]' > $(CHECKS)/skew/late_flop.sdc
	-$(call sta_session,scripts/clock_skew.tcl,$(CHECKS)/skew/bad_input.log,\
	  CHECK_SKEW=core CHECK_CORE_CLOCK=clk CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT_PS) CHECK_CORNER=slow \
	  CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_SDC="constraints/ure_partition_func.sdc $(CHECKS)/skew/late_flop.sdc" \
	  CHECK_REPORT=$(CHECKS)/skew/bad_input.rpt $(check_partition))
	grep -q "^clock skew: FAIL: skew" $(CHECKS)/skew/bad_input.log
	echo "clock skew: fails on a late flop, as it must"

# Static IR drop in shift mode
# The top holds each partition at the shift load that the partition's own
# run found, so the partition runs first.
ir-shift: ir-shift-partition ir-shift-top

check_ir = CHECK_REPORT=$(CHECKS)/ir/$(1).rpt CHECK_WORK=$(CHECKS)/ir CHECK_SUPPLY_VOLTS=$(CHECK_SUPPLY_VOLTS) \
  CHECK_LOAD_SCALE=$(CHECK_IR_LOAD_SCALE) CHECK_LIBS="$(CHECK_LIBS_typical)" CHECK_SRAM_MW=$(CHECK_SRAM_SHIFT_MW) \
  CHECK_NETS="VDD VSS" CHECK_SOURCE_SIZE=1.0

# $(call ir_session,LEVEL,SETTINGS): one analysis, with sign-off's functional figure beside it
define ir_session
	mkdir -p $(CHECKS)/ir
	@$(2) openroad -no_init -threads $(CHECK_THREADS) -exit scripts/ir_shift.tcl > $(CHECKS)/ir/$(1).log 2>&1; status=$$?; \
	  grep -h "^ir shift\|^FIGURE" $(CHECKS)/ir/$(1).log; \
	  functional=$$(grep -o '"ir_drop_pct"[^,}]*' build/signoff/$(1)/report.json 2>/dev/null | head -n 1); \
	  echo "ir shift: $(1) functional figure from sign-off: $${functional:-not run yet}"; \
	  [ $$status -eq 0 ] || { echo "ir_shift.tcl: failed, see $(CHECKS)/ir/$(1).log"; exit 1; }
endef

ir-shift-partition:
	$(call ir_session,ure_partition,$(call check_ir,ure_partition) CHECK_LEVEL=ure_partition \
	  CHECK_IR_LIMIT=$(CHECK_IR_PARTITION_PCT) CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_PARTITION_DEF) \
	  CHECK_SPEF=$(CHECK_PARTITION_SPEF) CHECK_SDC=constraints/ure_partition_shift.sdc CHECK_SHIFT_CLOCK=clk \
	  CHECK_RC_SCRIPTS=$(CHECK_PLATFORM)/setRC.tcl)

# The top counts each partition at the partition's own shift load
ir-shift-top: ir-shift-partition
	$(call ir_session,ure_top,$(call check_ir,ure_top) CHECK_LEVEL=ure_top \
	  CHECK_BLOCK_MW=$$(awk '$$1 == "FIGURE" && $$2 == "ir_shift_ure_partition_load_mw" {print $$3}' \
	    $(CHECKS)/ir/ure_partition.log 2>/dev/null) \
	  CHECK_IR_LIMIT=$(CHECK_IR_TOP_PCT) CHECK_LEFS="$(CHECK_LEFS) $(CHECK_PARTITION_LEF)" CHECK_DEF=$(CHECK_TOP_DEF) \
	  CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_SDC=$(top_sdc_shift) CHECK_SHIFT_CLOCK=test_phase0 \
	  CHECK_SOURCES=$(CHECK_TOP_SOURCES) CHECK_RC_SCRIPTS="$(CHECK_PLATFORM)/setRC.tcl flow/scripts/top_layer_rc.tcl")

# The partition with every SRAM at 50 mW, a load its grid can't carry
ir-shift-bad-input:
	-$(call ir_session,bad_input,$(call check_ir,bad_input) CHECK_LEVEL=bad_input CHECK_SRAM_MW=50 \
	  CHECK_IR_LIMIT=$(CHECK_IR_PARTITION_PCT) CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_PARTITION_DEF) \
	  CHECK_SPEF=$(CHECK_PARTITION_SPEF) CHECK_SDC=constraints/ure_partition_shift.sdc CHECK_SHIFT_CLOCK=clk \
	  CHECK_RC_SCRIPTS=$(CHECK_PLATFORM)/setRC.tcl)
	grep -q "^ir shift: FAIL: VDD drops" $(CHECKS)/ir/bad_input.log
	echo "ir shift: fails on a heavy load, as it must"
