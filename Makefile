# Purslane-URE build

.DEFAULT_GOAL := all

include eco/fabric_reset.mk
include eco/ahb_ready.mk
include eco/slice_credits.mk
include flow/partition.mk
include flow/top.mk
include flow/checks.mk
include flow/capture.mk
include flow/handoff.mk
-include model/model.mk
include tests/formal/window.mk

# Gate fold near saturation, which no descriptor run can reach
UNIT := build/unit

unit: $(UNIT)/fold_pass

$(UNIT)/fold_pass: tests/unit/ure_fold_adder_tb.sv rtl/ure_part_fold_adder.sv rtl/ure_part_prefix_adder.sv
	rm -f $@
	mkdir -p $(UNIT)
	verilator --binary --timing -Wno-fatal -Mdir $(UNIT)/obj -o fold_tb --top-module ure_fold_adder_tb $^ > $(UNIT)/build.log 2>&1 \
	  || (tail -20 $(UNIT)/build.log; exit 1)
	$(UNIT)/obj/fold_tb > $(UNIT)/fold.log 2>&1 || (tail -20 $(UNIT)/fold.log; exit 1)
	grep -q "^fold: 1 passed, 0 failed" $(UNIT)/fold.log
	grep "^fold:" $(UNIT)/fold.log
	touch $@

.PHONY: all bench unit xprop xprop-bad-input ci signoff signoff-partition handoff handoff-check top-build-job \
  partition-check-bad-input pin-order \
  partition-views-plain views

# Every level through placement, with its checks
all: partition top-abstract top

# Testbench, every run
bench:
	tests/run_bench.sh

# Four-state run of reset and test-mode entry, on the sources of release 1.4
XPROP := build/xprop
xprop_sources = $(sort $(wildcard tests/models/*.sv)) $(addprefix $(1)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv)))) \
  tests/xprop/ure_xprop_tb.sv

xprop: $(XPROP)/pass

$(XPROP)/pass: $(CREDITS_SOURCE)/applied tests/xprop/ure_xprop_tb.sv $(wildcard tests/models/*.sv)
	rm -f $@
	mkdir -p $(XPROP)
	$(call simulate,$(call xprop_sources,$(CREDITS_SOURCE)),ure_xprop_tb,1) > $(XPROP)/xprop.log 2>&1 \
	  || (tail -20 $(XPROP)/xprop.log; exit 1)
	grep -q "^xprop: 1 passed, 0 failed" $(XPROP)/xprop.log || (tail -20 $(XPROP)/xprop.log; exit 1)
	grep "^xprop:" $(XPROP)/xprop.log
	touch $@

# The same run on a bad input: the test clock divider without its clear.
# The run must end with its failure line.
XPROP_BAD := build/xprop_bad

xprop-bad-input: $(CREDITS_SOURCE)/applied
	$(call eco_copy,$(XPROP_BAD)/src,$(ECO_PATCHES) $(READY_PATCHES) $(CREDITS_PATCHES) tests/cases/xprop_divider_no_clear.patch)
	-$(call simulate,$(call xprop_sources,$(XPROP_BAD)/src),ure_xprop_tb,1) > $(XPROP_BAD)/xprop.log 2>&1
	grep "^xprop: unknown control output" $(XPROP_BAD)/xprop.log | head -3
	grep -q "xprop: 0 passed, 1 failed" $(XPROP_BAD)/xprop.log \
	  || (echo "xprop: no failure on a divider without its clear"; tail -20 $(XPROP_BAD)/xprop.log; exit 1)
	echo "xprop: fails on a divider without its clear, as it must"

# Checks that CI runs on every landing
ci:
	scripts/ci.sh

# Whole sign-off at the release bars
# The partition is built to GDS first. The top's layout then runs beside the
# partition's sign-off run, the top's run follows, and the project's checks
# and the hand-off read the routed hierarchy.
signoff:
	$(MAKE) partition-final partition-views partition-views-plain
	$(MAKE) -j 2 signoff-partition top-build-job
	signoff run signoff/ure_top.toml --release
	$(MAKE) -j 3 checks scan-capture scan-capture-bad-input
	$(MAKE) handoff handoff-check

signoff-partition: partition-final partition-views
	signoff run signoff/ure_partition.toml --release

# Hand-off of both levels
handoff: top-build-job
	$(MAKE) handoff-levels

handoff-check:
	$(MAKE) handoff-check-levels

# Run the top's layout as one job with its stages in order, even under make -j
top-build-job: partition-views-plain
	$(MAKE) -j 1 top-abstract top-final

# The written south-edge pin order equals what its generator writes
pin-order:
	mkdir -p build/pin_order
	scripts/pin_order.py build/pin_order/ure_top_pin_order.txt
	cmp build/pin_order/ure_top_pin_order.txt constraints/ure_top_pin_order.txt
	echo "pin order: constraints/ure_top_pin_order.txt is its generator's output"

# Floorplan check on a bad input: a descriptor pin moved to the west edge.
# The check must run to its verdict and that verdict must be FAIL.
PARTITION_BAD := $(PARTITION)/bad_input

partition-check-bad-input: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
	rm -rf $(PARTITION_BAD)
	mkdir -p $(PARTITION_BAD)
	scripts/move_pin.py $(PARTITION_RESULTS)/3_6_place_repair_timing.def desc_valid $(PARTITION_BAD)/moved_pin.def
	-$(call layout,ure_partition,run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_VERDICT=$(abspath $(PARTITION_BAD))/verdict CHECK_DEF=$(abspath $(PARTITION_BAD))/moved_pin.def)
	test "$$(cat $(PARTITION_BAD)/verdict 2>/dev/null)" = FAIL \
	  || (echo "floorplan check: no FAIL verdict on a moved pin"; exit 1)
	grep -h "desc_valid" $(PARTITION)/logs/check_floorplan_bad.log
	echo "floorplan check: fails on a moved pin, as it must"

# Committed partition views
# CI synthesizes the top and runs its early check on views/, so that it needs
# no routed partition. Each committed view is the built one with the writer's
# header line replaced, and the top's whole sign-off holds it equal to that
# form of the latest build ([[rebuilt]] in signoff/ure_top.toml).
VIEWS_PLAIN := $(PARTITION)/views_plain
VIEW_FILES := ure_partition.lef $(foreach corner,slow typical fast,ure_partition_$(corner).lib clock_latency_$(corner).txt)

partition-views-plain: partition-views
	rm -rf $(VIEWS_PLAIN)
	mkdir -p $(VIEWS_PLAIN)
	for file in $(VIEW_FILES); do \
	  sed -e '1s|^# generated-by: .*|# Partition view, generated by make partition-views|' \
	    -e '1s|^/\* generated-by: .*\*/$$|/* Partition view, generated by make partition-views */|' \
	    $(PARTITION_VIEWS)/$$file > $(VIEWS_PLAIN)/$$file || exit 1; \
	done

# Refresh the committed views from the partition's build
views: partition-views-plain
	cp $(addprefix $(VIEWS_PLAIN)/,$(VIEW_FILES)) views/
	echo "views: copied from $(PARTITION_VIEWS), commit views/ with the partition change"
