# Scan capture simulation of the routed top

CAPTURE_OUT ?= build/checks/capture
CAPTURE_THREADS ?= 4
CAPTURE_TOP_DEF ?= build/ure_top/results/6_final.def
CAPTURE_PARTITION_NETLIST ?= build/ure_partition/results/6_final.v
CAPTURE_PARTITION_LEF ?= build/ure_top/abstract/ure_partition.lef
capture_settings = CAPTURE_THREADS=$(CAPTURE_THREADS) CAPTURE_TOP_DEF=$(CAPTURE_TOP_DEF) \
  CAPTURE_PARTITION_NETLIST=$(CAPTURE_PARTITION_NETLIST) CAPTURE_PARTITION_LEF=$(CAPTURE_PARTITION_LEF)

.PHONY: scan-capture scan-capture-bad-input

scan-capture:
	CAPTURE_OUT=$(CAPTURE_OUT) $(capture_settings) scripts/scan_capture_sim.sh

# The reset flag's multiplexer takes its scan input in capture as well, and
# the capture of that flop alone must fail. The run has its own folder, so
# that it can run beside the other.
scan-capture-bad-input:
	mkdir -p $(CAPTURE_OUT)/bad_input
	-CAPTURE_OUT=$(CAPTURE_OUT)/bad_input $(capture_settings) \
	  scripts/scan_capture_sim.sh --bad-input > $(CAPTURE_OUT)/bad_input.log 2>&1
	grep "^capture: pattern .*FAIL\|^capture: [0-9]* flops\|^capture: bad input" $(CAPTURE_OUT)/bad_input.log
	grep -q "^capture: bad input: only .* failed, as it must" $(CAPTURE_OUT)/bad_input.log
