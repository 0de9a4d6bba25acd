# Fabric reset ECO: patched sources, bench and layout on the released top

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

# The released top rebuilt, then the ECO's layout and views
# Each runs as one job, even beside the partition's sign-off under make -j,
# because the layout flow's stages on one command line follow each other.
.PHONY: eco-build eco-checks views-top-eco
eco-build: partition-views-plain
	$(MAKE) -j 1 top-abstract top-final
	$(MAKE) -j 1 eco-top-final eco-top-views

# The project's checks on the hierarchy with the ECO's top
ECO_CHECK_TOP = build/ure_top_eco
ECO_CHECKS = build/checks_eco
eco-checks:
	SCAN_OUT=$(ECO_CHECKS)/scan SCAN_TOP_DEF=$(ECO_CHECK_TOP)/results/6_final.def \
	  $(MAKE) checks CHECKS=$(ECO_CHECKS) VT_SHARE=build/vt_share_eco HANDOFF_TOP_SOURCE=$(ECO_CHECK_TOP) \
	  CHECK_TOP_NETLIST=$(ECO_CHECK_TOP)/results/6_final.v CHECK_TOP_SPEF=$(ECO_CHECK_TOP)/results/6_final.spef \
	  CHECK_TOP_DEF=$(ECO_CHECK_TOP)/results/6_final.def

# Views of the ECO's top, written from its final database as the released
# top's are, on the partition views that the released top was built on
ECO_VIEW_SETTINGS = HANDOFF_TOP_SOURCE=build/ure_top_eco HANDOFF_ABSTRACT=$(abspath build/ure_top/abstract)
.PHONY: eco-top-views handoff handoff-check handoff-release-1.0 handoff-check-release-1.0

eco-top-views:
	$(MAKE) top-views $(ECO_VIEW_SETTINGS)

# Refresh the committed views of the ECO's top
views-top-eco: eco-top-views
	mkdir -p views/ure_top_eco
	cp build/ure_top_eco/views/ure_top.lef $(foreach corner,slow typical fast,build/ure_top_eco/views/ure_top_$(corner).lib \
	  build/ure_top_eco/views/clock_latency_$(corner).txt) views/ure_top_eco/
	echo "eco views: views/ure_top_eco refreshed, commit it with the ECO's change"

# Hand-off of release 1.1: the partition and the ECO's top
handoff: eco-build
	$(MAKE) handoff-levels $(ECO_VIEW_SETTINGS)

handoff-check:
	$(MAKE) handoff-check-levels $(ECO_VIEW_SETTINGS)

# Hand-off of release 1.0, from the released top
handoff-release-1.0:
	$(MAKE) handoff-levels HANDOFF=build/handoff_1.0

handoff-check-release-1.0:
	$(MAKE) handoff-check-levels HANDOFF=build/handoff_1.0

# Picture of the ECO's routed top
.PHONY: eco-top-picture
eco-top-picture: build/ure_top_eco/ure_top_final.png

build/ure_top_eco/ure_top_final.png: export PICTURE_WIDTH = 1200
build/ure_top_eco/ure_top_final.png: build/ure_top_eco/results/6_final.gds
	$(call picture,build/ure_top_eco/results/6_final.def,$(TOP_LEFS),$@)
