# Window link proof

FORMAL ?= build/formal
WINDOW_PROOF_INPUTS := tests/formal/window_proof.sh tests/formal/window_proof.sby tests/formal/prepare_miter.py \
  tests/formal/may_differ.txt tests/formal/ure_window_set.sv tests/formal/ure_window_miter.sv \
  tests/formal/ICGx1_ASAP7_75t_R.v rtl/ure_clock_gate.sv rtl/ure_part_intake.sv rtl/ure_part_window.sv \
  rtl/ure_part_commit.sv rtl/ure_part_counter.sv

.PHONY: window-proof window-proof-bad-input

# The surviving link mutant changes no output
window-proof: $(FORMAL)/window/pass

$(FORMAL)/window/pass: $(WINDOW_PROOF_INPUTS) tests/cases/window_group_link_held.patch
	rm -f $@
	tests/formal/window_proof.sh tests/cases/window_group_link_held.patch $(FORMAL)/window
	touch $@

# A link cleared at every commit must give a counterexample
window-proof-bad-input: $(WINDOW_PROOF_INPUTS) tests/cases/window_group_link_cleared.patch
	mkdir -p $(FORMAL)
	-tests/formal/window_proof.sh tests/cases/window_group_link_cleared.patch $(FORMAL)/window_bad search \
	  > $(FORMAL)/window_bad.log 2>&1
	cat $(FORMAL)/window_bad.log
	grep -q "^window proof: FAIL, counterexample" $(FORMAL)/window_bad.log
	echo "window proof: fails on a link cleared at every commit, as it must"
