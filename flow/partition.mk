# Partition build: synthesis, floorplan and placement

include tools/tools.mk

ure_partition_TOP = ure_partition
ure_partition_RTL = rtl/ure_partition.sv $(sort $(wildcard rtl/ure_part_*.sv)) \
  rtl/ure_sram_256x128.sv rtl/ure_clock_gate.sv rtl/ure_sync.sv
ure_partition_SDC = constraints/ure_partition_flow.sdc
ure_partition_FLOW_CONFIG = flow/ure_partition/config.mk
ure_partition_BUILD ?= build/ure_partition

PARTITION := $(ure_partition_BUILD)
PARTITION_RESULTS := $(PARTITION)/results
PARTITION_SCRIPTS := flow/scripts
PARTITION_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# Content of each stage's inputs
# A stamp is rewritten only when the sums change, so an edit that leaves the
# content alone redoes nothing.
partition_synth_inputs = $(ure_partition_RTL) $(ure_partition_SDC) $(SYNTHESIS_INPUTS)
partition_floorplan_inputs = $(PARTITION)/synth/$(ure_partition_TOP).v $(ure_partition_FLOW_CONFIG) \
  $(ure_partition_SDC) tools/tools.mk $(addprefix $(PARTITION_SCRIPTS)/,outline.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
partition_place_inputs = $(addprefix $(PARTITION_SCRIPTS)/,pins.tcl scan_stitch.tcl place_settings.tcl) $(ure_partition_FLOW_CONFIG)
partition_check_inputs = $(addprefix $(PARTITION_SCRIPTS)/,placed_checks.tcl) scripts/check_floorplan.tcl \
  constraints/ure_partition_func.sdc
partition_equivalence_inputs = $(EQUIVALENCE_INPUTS)

$(PARTITION)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(partition_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PARTITION)/stamps/floorplan.sum: $(PARTITION)/synth/$(ure_partition_TOP).v

.PHONY: FORCE partition-synth partition-floorplan partition-place partition-check partition-equivalence partition

partition-synth: $(PARTITION)/synth/$(ure_partition_TOP).v
partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb
partition-place: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb
partition-check: $(PARTITION)/placed_checks.verdict $(PARTITION)/check_floorplan.verdict
partition-equivalence: $(PARTITION)/equivalence/pass
partition: partition-check partition-equivalence

# Synthesis
$(PARTITION)/synth/$(ure_partition_TOP).v: $(PARTITION)/stamps/synth.sum
	$(call synthesize,ure_partition)

# Floorplan, scan swap, SRAMs, taps and grid
$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION)/stamps/floorplan.sum
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION)/synth/$(ure_partition_TOP).v $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(ure_partition_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(call layout,ure_partition,do-1_synth do-floorplan)
	$(call layout_defs,$(PARTITION_SCRIPTS)/write_def.tcl,$(addprefix $(PARTITION_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb))

# Placement with scan chains, repair and legalization
$(PARTITION_RESULTS)/3_6_place_repair_timing.odb: $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION)/stamps/place.sum
	$(call layout,ure_partition,do-place do-3_6_place_repair_timing)
	$(call layout_defs,$(PARTITION_SCRIPTS)/write_def.tcl,$(addprefix $(PARTITION_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb))
	$(call layout_defs,$(PARTITION_SCRIPTS)/write_def.tcl,$(PARTITION_RESULTS)/3_6_place_repair_timing.odb,WRITE_NETLIST=1)

# Timing and structure of the placed partition
$(PARTITION)/placed_checks.verdict: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/check.sum
	$(call layout_script,ure_partition,$(PARTITION_SCRIPTS)/placed_checks.tcl,placed_checks)
	$(call picture,$(PARTITION_RESULTS)/3_6_place_repair_timing.def,$(PARTITION_LEFS),$(PARTITION)/ure_partition_placed.png)

$(PARTITION)/check_floorplan.verdict: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/check.sum
	$(call layout_script,ure_partition,scripts/check_floorplan.tcl,check_floorplan)

# Placed netlist against the RTL
$(PARTITION)/equivalence/pass: $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION)/stamps/equivalence.sum
	rm -f $@
	$(call equivalence,ure_partition,$(PARTITION_RESULTS)/3_6_place_repair_timing.v,$(PARTITION)/equivalence)
	touch $@
