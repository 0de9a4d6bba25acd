# Slave reset change of release 1.3: patched sources and bench
# The patches go on after the fabric reset change of release 1.1.

READY_PATCHES := eco/ahb_ready/rtl.patch eco/ahb_ready/bench.patch
READY_SOURCE := build/eco_ahb_ready/src
READY_RELEASE_SOURCE := build/eco_ahb_ready/release_src
READY_RELEASE_BENCH := build/eco_ahb_ready/release_bench

.PHONY: ready-sources ready-release-sources ready-bench ready-bench-release

ready-sources: $(READY_SOURCE)/applied
ready-release-sources: $(READY_RELEASE_SOURCE)/applied

# Copy the released sources and apply both changes
$(READY_SOURCE)/applied: $(ECO_PATCHES) $(READY_PATCHES) $(ECO_COPIED)
	$(call eco_copy,$(READY_SOURCE),$(ECO_PATCHES) $(READY_PATCHES))

# Release 1.2's sources with the new bench alone
$(READY_RELEASE_SOURCE)/applied: $(ECO_PATCHES) eco/ahb_ready/bench.patch $(ECO_COPIED)
	$(call eco_copy,$(READY_RELEASE_SOURCE),$(ECO_PATCHES) eco/ahb_ready/bench.patch)

# Every bench run on the 1.3 sources
ready-bench: $(READY_SOURCE)/applied
	BENCH_OUT=$(abspath build/eco_ahb_ready/bench) $(READY_SOURCE)/tests/run_bench.sh

# The new bench on release 1.2's sources, kept as the record of the fault
# The runs that check the slave's reset must fail there.
READY_RELEASE_RUNS := fabric_reset reset_edges reset_split

ready-bench-release: $(READY_RELEASE_SOURCE)/applied
	rm -f $(READY_RELEASE_BENCH)/fault_shown
	-BENCH_OUT=$(abspath $(READY_RELEASE_BENCH)) $(READY_RELEASE_SOURCE)/tests/run_bench.sh \
	  $(addprefix test=,$(READY_RELEASE_RUNS))
	@for run in $(READY_RELEASE_RUNS); do \
	  log=$(READY_RELEASE_BENCH)/test_$$run.log; \
	  test -s $$log || { echo "eco: no log of $$run"; exit 1; }; \
	  grep -q "^BENCH FAIL" $$log || { echo "eco: $$run passes on release 1.2"; exit 1; }; \
	  echo "eco: $$run fails on release 1.2: $$(grep -m 1 ERROR $$log)"; \
	done
	touch $(READY_RELEASE_BENCH)/fault_shown
