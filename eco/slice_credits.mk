# Slice request credit change of release 1.4: patched sources and bench
# The patches go on after the slave reset change of release 1.3.

CREDITS_PATCHES := eco/slice_credits/rtl.patch eco/slice_credits/bench.patch
CREDITS_SOURCE := build/eco_slice_credits/src
CREDITS_RELEASE_SOURCE := build/eco_slice_credits/release_src
CREDITS_RELEASE_BENCH := build/eco_slice_credits/release_bench

.PHONY: credits-sources credits-release-sources credits-bench credits-bench-release

credits-sources: $(CREDITS_SOURCE)/applied
credits-release-sources: $(CREDITS_RELEASE_SOURCE)/applied

# Copy the released sources and apply every change up to release 1.4
$(CREDITS_SOURCE)/applied: $(ECO_PATCHES) $(READY_PATCHES) $(CREDITS_PATCHES) $(ECO_COPIED)
	$(call eco_copy,$(CREDITS_SOURCE),$(ECO_PATCHES) $(READY_PATCHES) $(CREDITS_PATCHES))

# Release 1.3's sources with the new bench alone
$(CREDITS_RELEASE_SOURCE)/applied: $(ECO_PATCHES) $(READY_PATCHES) eco/slice_credits/bench.patch $(ECO_COPIED)
	$(call eco_copy,$(CREDITS_RELEASE_SOURCE),$(ECO_PATCHES) $(READY_PATCHES) eco/slice_credits/bench.patch)

# Every bench run on the 1.4 sources
credits-bench: $(CREDITS_SOURCE)/applied
	BENCH_OUT=$(abspath build/eco_slice_credits/bench) $(CREDITS_SOURCE)/tests/run_bench.sh

# The new bench on release 1.3's sources, kept as the record of the fault
# The contention run must fail there, and by the rate of its two streams.
credits-bench-release: $(CREDITS_RELEASE_SOURCE)/applied
	rm -f $(CREDITS_RELEASE_BENCH)/fault_shown
	-BENCH_OUT=$(abspath $(CREDITS_RELEASE_BENCH)) $(CREDITS_RELEASE_SOURCE)/tests/run_bench.sh test=contention
	@log=$(CREDITS_RELEASE_BENCH)/test_contention.log; \
	test -s $$log || { echo "eco: no log of contention"; exit 1; }; \
	grep -q "^BENCH FAIL" $$log || { echo "eco: contention passes on release 1.3"; exit 1; }; \
	grep -q "^FIGURE two_streams_rate_1 " $$log || { echo "eco: contention on release 1.3 ended before its two-stream figures"; exit 1; }; \
	grep -q "^ERROR .*two streams on random slices: stream" $$log \
	  || { echo "eco: contention fails on release 1.3, but not by the two-stream rate: $$(grep -m 1 ERROR $$log)"; exit 1; }; \
	grep -h "^FIGURE two_streams" $$log; \
	echo "eco: contention fails on release 1.3: $$(grep -m 1 'ERROR .*two streams' $$log)"
	touch $(CREDITS_RELEASE_BENCH)/fault_shown

# Partition bench at WINDOW = 8 with the top's crossbar and banks as a model
CREDITS_UNIT := build/eco_slice_credits/unit
CREDITS_UNIT_RELEASE := build/eco_slice_credits/unit_release
CREDITS_UNIT_BENCH := tests/unit/ure_partition_credits_tb.sv
CREDITS_UNIT_FILES := rtl/ure_partition.sv rtl/ure_part_*.sv rtl/ure_sram_256x128.sv rtl/ure_clock_gate.sv \
  tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram_256x128.sv

# $(call credits_unit_build,FOLDER,SOURCE): the partition bench built in FOLDER from the copy in SOURCE
define credits_unit_build
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Mdir $(1)/obj -o credits_tb --top-module ure_partition_credits_tb \
	  $(CREDITS_UNIT_BENCH) $(addprefix $(2)/,$(CREDITS_UNIT_FILES)) > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
endef

.PHONY: credits-unit credits-unit-release

credits-unit: $(CREDITS_UNIT)/pass

$(CREDITS_UNIT)/pass: $(CREDITS_SOURCE)/applied $(CREDITS_UNIT_BENCH)
	$(call credits_unit_build,$(CREDITS_UNIT),$(CREDITS_SOURCE))
	$(CREDITS_UNIT)/obj/credits_tb > $(CREDITS_UNIT)/credits.log 2>&1 || (tail -20 $(CREDITS_UNIT)/credits.log; exit 1)
	grep "^credits: [0-9]* lost grants\? per request, [0-9]* descriptors" $(CREDITS_UNIT)/credits.log
	grep -q "^credits: 4 passed, 0 failed" $(CREDITS_UNIT)/credits.log
	grep "^credits: [0-9]* passed" $(CREDITS_UNIT)/credits.log
	touch $@

# The partition bench on release 1.3, which must fail with one lost grant per request
credits-unit-release: $(CREDITS_RELEASE_SOURCE)/applied $(CREDITS_UNIT_BENCH)
	rm -f $(CREDITS_UNIT_RELEASE)/fault_shown
	$(call credits_unit_build,$(CREDITS_UNIT_RELEASE),$(CREDITS_RELEASE_SOURCE))
	-$(CREDITS_UNIT_RELEASE)/obj/credits_tb > $(CREDITS_UNIT_RELEASE)/credits.log 2>&1
	@log=$(CREDITS_UNIT_RELEASE)/credits.log; \
	test -s $$log || { echo "eco: no log of the partition bench"; exit 1; }; \
	grep -q "^credits: [0-9]* passed, [0-9]* failed" $$log || { echo "eco: the partition bench gave no summary"; tail -20 $$log; exit 1; }; \
	grep "^credits: [0-9]* lost grants\? per request, [0-9]* descriptors" $$log; \
	grep -q "^credits: 0 lost grants per request: PASS" $$log \
	  || { echo "eco: the partition bench fails on release 1.3 even with no lost grant"; exit 1; }; \
	grep -q "^credits: ERROR .* 1 lost grant per request: [0-9.]* descriptors per cycle, below" $$log \
	  || { echo "eco: the partition bench keeps the rate on release 1.3 with one lost grant per request"; exit 1; }; \
	echo "eco: the partition bench fails on release 1.3: $$(grep '^credits: [0-9]* passed' $$log)"
	touch $(CREDITS_UNIT_RELEASE)/fault_shown

# Crossbar bench on the 1.4 queues: full queues ahead of a slice write, a
# request written at the mark edge, and credits of several grants at one edge
CROSSBAR_UNIT := build/eco_slice_credits/crossbar
CROSSBAR_UNIT_BAD := build/eco_slice_credits/crossbar_bad
CROSSBAR_UNIT_BENCH := tests/unit/ure_crossbar_tb.sv
CROSSBAR_UNIT_FAULT := tests/cases/queue_mark_loses_to_write.patch

# $(call crossbar_unit_sources,SOURCE): the bench and the crossbar from the copy in SOURCE
crossbar_unit_sources = $(CROSSBAR_UNIT_BENCH) $(1)/rtl/ure_top_crossbar.sv $(1)/rtl/ure_top_request_queue.sv

.PHONY: crossbar-unit crossbar-unit-bad-input

crossbar-unit: $(CROSSBAR_UNIT)/pass

$(CROSSBAR_UNIT)/pass: $(CREDITS_SOURCE)/applied $(CROSSBAR_UNIT_BENCH)
	rm -rf $(CROSSBAR_UNIT)
	mkdir -p $(CROSSBAR_UNIT)
	$(call simulate,$(call crossbar_unit_sources,$(CREDITS_SOURCE)),ure_crossbar_tb,1,4) > $(CROSSBAR_UNIT)/crossbar.log 2>&1 \
	  || (tail -20 $(CROSSBAR_UNIT)/crossbar.log; exit 1)
	grep "^crossbar: r3[67] bank [0-3]: mark at edge" $(CROSSBAR_UNIT)/crossbar.log
	grep -q "^crossbar: 9 passed, 0 failed" $(CROSSBAR_UNIT)/crossbar.log || (tail -20 $(CROSSBAR_UNIT)/crossbar.log; exit 1)
	grep "^crossbar: [0-9]* passed" $(CROSSBAR_UNIT)/crossbar.log
	touch $@

# The same bench on a queue whose mark loses to the write
# Every r37 test must fail by bank_waiting, and the other tests must still pass.
crossbar-unit-bad-input: $(CREDITS_SOURCE)/applied $(CROSSBAR_UNIT_BENCH) $(CROSSBAR_UNIT_FAULT)
	$(call eco_copy,$(CROSSBAR_UNIT_BAD)/src,$(ECO_PATCHES) $(READY_PATCHES) $(CREDITS_PATCHES) $(CROSSBAR_UNIT_FAULT))
	-$(call simulate,$(call crossbar_unit_sources,$(CROSSBAR_UNIT_BAD)/src),ure_crossbar_tb,1,4) > $(CROSSBAR_UNIT_BAD)/crossbar.log 2>&1
	@log=$(CROSSBAR_UNIT_BAD)/crossbar.log; \
	grep -q "^crossbar: [0-9]* passed, [0-9]* failed" $$log || { echo "crossbar: the bench gave no summary"; tail -20 $$log; exit 1; }; \
	for bank in 0 1 2 3; do \
	  grep -q "^crossbar: ERROR r37 bank $$bank edge [0-9]*: bank $$bank: bank_waiting is 0 with 1 tagged request still queued" $$log \
	    || { echo "crossbar: r37 bank $$bank does not fail by bank_waiting"; exit 1; }; \
	  grep -q "^crossbar: r37 bank $$bank: FAIL" $$log || { echo "crossbar: r37 bank $$bank passes"; exit 1; }; \
	  grep -q "^crossbar: r36 bank $$bank: PASS" $$log || { echo "crossbar: r36 bank $$bank fails as well"; exit 1; }; \
	done; \
	grep -q "^crossbar: credits: PASS" $$log || { echo "crossbar: the credit test fails as well"; exit 1; }; \
	grep -q "^crossbar: 5 passed, 4 failed" $$log || { echo "crossbar: $$(grep '^crossbar: [0-9]* passed' $$log)"; exit 1; }; \
	grep -h "^crossbar: ERROR r37" $$log | head -4; \
	echo "crossbar: the mark losing to the write fails every r37 test, as it must"
