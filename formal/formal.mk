# MUTANT 102
# The mutant copy of the issue stage is written into the run folder from the
# RTL on every run. No mutated file is kept in the repository.
MUTANT102_DIR ?= build/formal/mutant102
MUTANT102_SRC := $(MUTANT102_DIR)/src
MUTANT102_FILES := $(wildcard formal/mutant102/*.sby formal/mutant102/*.sv formal/mutant102/*.svh) \
  rtl/lr_window_input.sv rtl/lr_window_place.sv rtl/lr_window_kept.sv rtl/lr_window_steps.sv rtl/lr_clock_gate.sv

# SymbiYosys task: $(1) sby file, $(2) task, $(3) run folder.
# sby takes the [files] paths from the working folder, so it is run inside the
# source folder. The sby file stops a task after 1200 s, and the outer limit a
# minute later ends a stuck solver.
sby_task = (cd $(dir $(1)) && timeout 1260 sby -f -j 2 -d $(abspath $(3))/$(2) $(notdir $(1)) $(2)) \
  > $(3)/$(2).log 2>&1; \
  echo "$(2): $$(cat $(3)/$(2)/status 2>/dev/null || echo 'NO STATUS')"

.PHONY: proof-mutant102 proof-mutant102-untagged mutant102-source

mutant102-source:
	rm -rf $(MUTANT102_SRC)
	mkdir -p $(MUTANT102_SRC)
	cp $(MUTANT102_FILES) $(MUTANT102_SRC)/
	sed "/next_holds\[0\] =/s/staged_valid\[0\]/1'b1/" rtl/lr_window_issue.sv > $(MUTANT102_SRC)/lr_window_issue.sv
	@test "$$(diff rtl/lr_window_issue.sv $(MUTANT102_SRC)/lr_window_issue.sv | grep -c '^>')" = 1 \
	  && grep -q "next_holds\[0\] = 1'b1 && staged_tag\[0\] == s1.kept_address;" $(MUTANT102_SRC)/lr_window_issue.sv \
	  || (echo "mutant102-source: the mutation did not change exactly the next_holds[0] line"; exit 1)

# PROOFS AND COVER
# The tasks are described in doc/verification.rst. Each must report PASS, and
# a time-out or an undecided proof fails the target.
proof-mutant102: mutant102-source
	@for task in proof cover steps reset; do \
	  $(call sby_task,$(MUTANT102_SRC)/mutant102.sby,$$task,$(MUTANT102_DIR)); \
	  grep -qx 'PASS 0 .*' $(MUTANT102_DIR)/$$task/status \
	    || { tail -n 20 $(MUTANT102_DIR)/$$task.log; echo "proof-mutant102: $$task not PASS"; exit 1; }; \
	done
	@grep -q 'successful proof by k-induction' $(MUTANT102_DIR)/proof.log \
	  && grep -q 'successful proof by k-induction' $(MUTANT102_DIR)/steps.log \
	  && grep -q 'successful proof by k-induction' $(MUTANT102_DIR)/reset.log \
	  && grep -q 'summary:   reached cover statement' $(MUTANT102_DIR)/cover.log \
	  || { echo "proof-mutant102: a proof or the cover is missing from the logs"; exit 1; }
	grep -h 'summary:   reached\|summary: Elapsed clock' $(MUTANT102_DIR)/proof.log $(MUTANT102_DIR)/cover.log \
	  $(MUTANT102_DIR)/steps.log $(MUTANT102_DIR)/reset.log
	$(MAKE) --no-print-directory proof-mutant102-untagged MUTANT102_DIR=$(MUTANT102_DIR)

# EXPECTED FAILURE
# Without the tag condition the same check must fail, and only a counterexample
# counts. PASS, a time-out or an error all fail this target.
proof-mutant102-untagged: mutant102-source
	$(call sby_task,$(MUTANT102_SRC)/mutant102.sby,untagged,$(MUTANT102_DIR))
	@line=$$(grep -n 'if (checked_pop) assert (staged_valid\[0\]);' formal/mutant102/issue_harness.sv | cut -d: -f1); \
	  grep -qx 'FAIL 2 .*' $(MUTANT102_DIR)/untagged/status \
	  && grep -q "summary:   failed assertion .* at issue_harness.sv:$$line\." $(MUTANT102_DIR)/untagged.log \
	  || (tail -n 20 $(MUTANT102_DIR)/untagged.log; echo "proof-mutant102-untagged: no counterexample"; exit 1)
	grep -h 'summary:   failed assertion' $(MUTANT102_DIR)/untagged.log
	@echo "proof-mutant102-untagged: fails as it must"
