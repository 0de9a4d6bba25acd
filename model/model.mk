# Protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
RUMUR ?= rumur

MODEL_CHECKS := messages messages_crossing messages_reset pipeline messages_split
MODEL_FAULTS := late_response clear_order fabric_settle handshake_reset flush_sampling acknowledge_request \
                acknowledge_idle acknowledge_fall request_data result_data core_reset_order slave_release drop_told \
                youngest_link linked_read write_register forwarded_lowest dropped_base

.PHONY: model model-faults
.SECONDARY: $(foreach name,$(MODEL_CHECKS) $(MODEL_FAULTS:%=fault_%),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)

model: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.pass)
	@echo "model: all $(words $(MODEL_CHECKS)) checks passed"

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault_%.caught)
	@echo "model: all $(words $(MODEL_FAULTS)) seeded faults were caught"

$(MODEL_BUILD):
	mkdir -p $@

# Set up each configuration

MODEL_CROSSING := -e 's/^  CROSSING : false;/  CROSSING : true;/'
MODEL_RESET := $(MODEL_CROSSING) -e 's/^  DESCRIPTORS : true;/  DESCRIPTORS : false;/'
MODEL_SPLIT := $(MODEL_RESET) -e 's/^  FALL_SPLIT : false;/  FALL_SPLIT : true;/'

$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages_crossing.m: $(MODEL_SOURCE)/messages.m | $(MODEL_BUILD)
	sed $(MODEL_CROSSING) $< > $@
	grep -q '^  CROSSING : true;' $@

$(MODEL_BUILD)/messages_reset.m: $(MODEL_SOURCE)/messages.m | $(MODEL_BUILD)
	sed $(MODEL_RESET) $< > $@
	grep -q '^  CROSSING : true;' $@
	grep -q '^  DESCRIPTORS : false;' $@

# The fabric reset split across its first edge, between settled and the flush
$(MODEL_BUILD)/messages_split.m: $(MODEL_SOURCE)/messages.m | $(MODEL_BUILD)
	sed $(MODEL_SPLIT) $< > $@
	grep -q '^  DESCRIPTORS : false;' $@
	grep -q '^  FALL_SPLIT : true;' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SOURCE)/pipeline.m | $(MODEL_BUILD)
	cp $< $@

# Seeded faults: model, safeguard turned off, extra edit, expected message

# Without the handshake, a read taken twice stops the run first. Drop that
# check so that the run goes on to the wrong result, which the testbench sees.
MODEL_TAKEN_TWICE := -e '/"operation taken a second time"/d'

define model_fault
$(MODEL_BUILD)/fault_$(1).m: $(MODEL_SOURCE)/$(2).m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	sed -e 's/^  $(3) : true;/  $(3) : false;/' $(4) $$< > $$@
	grep -q '^  $(3) : false;' $$@

$(MODEL_BUILD)/fault_$(1).expect: $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	echo '$(5)' > $$@
endef

$(eval $(call model_fault,late_response,messages,HOLD_WAITS_FOR_RESPONSES,,filter holds only slices at or over threshold))
$(eval $(call model_fault,clear_order,messages,CLEAR_BEHIND_EARLY_REQUESTS,,younger descriptor decided before a slice clear))
$(eval $(call model_fault,fabric_settle,messages,FABRIC_RESET_HANDSHAKE,$(MODEL_RESET) $(MODEL_TAKEN_TWICE),transfer ended with the result of another operation))
$(eval $(call model_fault,handshake_reset,messages,HANDSHAKE_RUNS_THROUGH_RESET,$(MODEL_RESET),operation taken a second time))
$(eval $(call model_fault,flush_sampling,messages,FLUSH_SAMPLED_WITH_REQUEST,$(MODEL_RESET),operation taken a second time))
$(eval $(call model_fault,acknowledge_request,messages,ACKNOWLEDGE_NEEDS_REQUEST_LOW,$(MODEL_RESET),transfer ended with the result of another operation))
$(eval $(call model_fault,acknowledge_idle,messages,ACKNOWLEDGE_NEEDS_IDLE,$(MODEL_RESET),transfer ended with the result of another operation))
$(eval $(call model_fault,acknowledge_fall,messages,SETTLE_AFTER_ACKNOWLEDGE_FALLS,$(MODEL_RESET),operation taken a second time))
$(eval $(call model_fault,request_data,messages,REQUEST_DATA_KEPT,$(MODEL_RESET),request taken with cleared data))
$(eval $(call model_fault,result_data,messages,RESULT_KEPT,$(MODEL_CROSSING),transfer ended with no result))
$(eval $(call model_fault,core_reset_order,messages,CORE_RESET_SEEN_FIRST,$(MODEL_CROSSING),transfer ended with no result))
$(eval $(call model_fault,drop_told,messages,DROP_TOLD_BY_ACKNOWLEDGE,$(MODEL_SPLIT),operation taken a second time))
$(eval $(call model_fault,slave_release,messages,SLAVE_RELEASED_WITH_MASTER,$(MODEL_RESET),transfer ended with OKAY and no operation))
$(eval $(call model_fault,youngest_link,pipeline,LINK_TO_YOUNGEST,,base differs from the sequential count))
$(eval $(call model_fault,linked_read,pipeline,IGNORE_READ_WHEN_LINKED,,base differs from the sequential count))
$(eval $(call model_fault,write_register,pipeline,LOAD_FROM_WRITE_REGISTER,,entry lost its predecessor before taking its base))
$(eval $(call model_fault,forwarded_lowest,pipeline,LOWEST_COUNTS_FORWARDED,,gate passed a descriptor that the sequential order drops))
$(eval $(call model_fault,dropped_base,pipeline,DROP_KEEPS_BASE,,committed count differs from the sequential count))

# Generate and compile the verifiers

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# Fault runs use one thread, so that the search is breadth first and the
# trace is a shortest one.
$(MODEL_BUILD)/fault_%.c: $(MODEL_BUILD)/fault_%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a check

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*, limit $(MODEL_TIME_LIMIT) s"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "model: $* took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for the error' $(MODEL_BUILD)/$*.log | head -n 4; \
	  echo "model: $* failed with status $$status, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1
	@touch $@

# A fault run passes only when the verifier stops on the expected message.
$(MODEL_BUILD)/fault_%.caught: $(MODEL_BUILD)/fault_%.verifier $(MODEL_BUILD)/fault_%.expect
	@echo "model: checking seeded fault $*"
	@rm -f $@
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/fault_$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: fault $* ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ]; then \
	  echo "model: fault $* was not caught"; exit 1; \
	fi; \
	if ! grep -qF "$$(cat $(MODEL_BUILD)/fault_$*.expect)" $(MODEL_BUILD)/fault_$*.log; then \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/fault_$*.log | head -n 3; \
	  echo "model: fault $* stopped on another error, see $(MODEL_BUILD)/fault_$*.log"; exit 1; \
	fi; \
	echo "model: fault $* caught: $$(cat $(MODEL_BUILD)/fault_$*.expect)"
	@touch $@
