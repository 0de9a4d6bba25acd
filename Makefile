# Purslane-URE build

.DEFAULT_GOAL := all

include flow/partition.mk
include flow/top.mk
include flow/checks.mk
-include model/model.mk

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

.PHONY: all bench unit xprop ci signoff signoff-partition signoff-top partition-check-bad-input pin-order

# Every level through placement, with its checks
all: partition top-abstract top

# Testbench, every run
bench:
	tests/run_bench.sh

# Four-state run of reset and test-mode entry
XPROP := build/xprop
XPROP_SOURCES = $(sort $(wildcard tests/models/*.sv)) $(sort $(wildcard rtl/*.sv)) tests/xprop/ure_xprop_tb.sv

xprop: $(XPROP)/pass

$(XPROP)/pass: $(XPROP_SOURCES)
	rm -f $@
	mkdir -p $(XPROP)
	$(call simulate,$(XPROP_SOURCES),ure_xprop_tb,1) > $(XPROP)/xprop.log 2>&1 \
	  || (tail -20 $(XPROP)/xprop.log; exit 1)
	grep -q "^xprop: 1 passed, 0 failed" $(XPROP)/xprop.log || (tail -20 $(XPROP)/xprop.log; exit 1)
	grep "^xprop:" $(XPROP)/xprop.log
	touch $@

# Checks that CI runs on every landing
ci:
	scripts/ci.sh

# Whole sign-off, partition first
# Each level is built to GDS first, and the project's own checks run on the
# routed hierarchy after the command has judged both levels.
signoff: signoff-partition signoff-top
	$(MAKE) checks

signoff-partition: partition-final partition-views
	signoff run signoff/ure_partition.toml

signoff-top: signoff-partition
	$(MAKE) top-abstract top-final
	signoff run signoff/ure_top.toml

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
