# Fabric reset change: patched sources and bench

ECO_NAME := fabric_reset
ECO_PATCHES := eco/fabric_reset/rtl.patch eco/fabric_reset/bench.patch
ECO_SOURCE := build/eco_$(ECO_NAME)/src
ECO_RELEASE_SOURCE := build/eco_$(ECO_NAME)/release_src
ECO_COPIED := $(wildcard rtl/*.sv) tests/ure_tb.sv tests/ure_ref_model.sv tests/run_bench.sh $(wildcard tests/models/*.sv)

.PHONY: eco-sources eco-release-sources eco-bench eco-bench-release

eco-sources: $(ECO_SOURCE)/applied
eco-release-sources: $(ECO_RELEASE_SOURCE)/applied

# $(call eco_copy,FOLDER,PATCHES): the released sources copied to FOLDER with PATCHES applied
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(1)
	for patch in $(2); do \
	  echo "eco: applying $$patch to $(1)"; \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(1) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $(1)/applied
endef

# Copy the released sources and apply the RTL and bench patches
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(ECO_COPIED)
	$(call eco_copy,$(ECO_SOURCE),$(ECO_PATCHES))

# Apply the bench patch alone, to run the new bench on the released RTL
$(ECO_RELEASE_SOURCE)/applied: eco/fabric_reset/bench.patch $(ECO_COPIED)
	$(call eco_copy,$(ECO_RELEASE_SOURCE),eco/fabric_reset/bench.patch)

# Every bench run on the patched sources
eco-bench: $(ECO_SOURCE)/applied
	BENCH_OUT=$(abspath build/eco_$(ECO_NAME)/bench) $(ECO_SOURCE)/tests/run_bench.sh

# The new bench on the released RTL, kept as the record of the fault
# The fabric reset run must fail, and at the slow core periods it must fail
# by ending the next read with the data of the read that the reset cut.
ECO_RELEASE_BENCH := build/eco_$(ECO_NAME)/release_bench

eco-bench-release: $(ECO_RELEASE_SOURCE)/applied
	rm -f $(ECO_RELEASE_BENCH)/fault_shown
	-BENCH_OUT=$(abspath $(ECO_RELEASE_BENCH)) $(ECO_RELEASE_SOURCE)/tests/run_bench.sh test=fabric_reset
	@test -s $(ECO_RELEASE_BENCH)/test_fabric_reset.log || { echo "eco: no fabric reset log"; exit 1; }
	@grep -h "^INFO sweep" $(ECO_RELEASE_BENCH)/test_fabric_reset.log
	@grep -q "^BENCH FAIL" $(ECO_RELEASE_BENCH)/test_fabric_reset.log \
	  || { echo "eco: the new bench passes on the released RTL"; exit 1; }
	@for period in 3.200 3.500 4.500; do \
	  grep -q "core period $$period ns, fabric_settle_slow_core, .*the next read returned" \
	    $(ECO_RELEASE_BENCH)/test_fabric_reset.log \
	    || { echo "eco: no cut read's data returned at $$period ns"; exit 1; }; \
	done
	@echo "eco: the released RTL fails the fabric reset run, returning the cut read's data at 3.2, 3.5 and 4.5 ns"
	touch $(ECO_RELEASE_BENCH)/fault_shown
