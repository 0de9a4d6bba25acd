# Window and commit mutant proofs

FORMAL ?= build/formal
WINDOW_PROOF_INPUTS := tests/formal/window_proof.sh tests/formal/window_proof.sby tests/formal/prepare_miter.py \
  tests/formal/ure_window_set.sv tests/formal/ure_window_miter.sv \
  tests/formal/ICGx1_ASAP7_75t_R.v rtl/ure_clock_gate.sv rtl/ure_part_intake.sv rtl/ure_part_window.sv \
  rtl/ure_part_commit.sv rtl/ure_part_counter.sv

# Surviving mutants, each proved to change no output
WINDOW_MUTANTS := window_group_link_held window_group_links_kept_9 window_group_links_kept_6 commit_head_known_slot9

# Faults that each proof must find from reset
WINDOW_FAULTS := window_group_link_cleared commit_head_known_dropped

.PHONY: window-proof window-proof-bad-input

window-proof: $(foreach case,$(WINDOW_MUTANTS),$(FORMAL)/$(case)/pass)

$(FORMAL)/%/pass: tests/cases/%.patch $(WINDOW_PROOF_INPUTS)
	rm -f $@
	tests/formal/window_proof.sh $< $(FORMAL)/$*
	touch $@

# The search must end in a counterexample for every fault
window-proof-bad-input: $(WINDOW_PROOF_INPUTS) $(foreach case,$(WINDOW_FAULTS),tests/cases/$(case).patch)
	mkdir -p $(FORMAL)
	for case in $(WINDOW_FAULTS); do \
	  tests/formal/window_proof.sh tests/cases/$$case.patch $(FORMAL)/$${case}_bad search > $(FORMAL)/$${case}_bad.log 2>&1; \
	  cat $(FORMAL)/$${case}_bad.log; \
	  grep -q "^window proof: FAIL, counterexample" $(FORMAL)/$${case}_bad.log \
	    || { echo "window proof: no counterexample for $$case"; exit 1; }; \
	  echo "window proof: fails on $$case, as it must"; \
	done
