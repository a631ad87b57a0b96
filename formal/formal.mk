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

# RESET PINS
# BANK_CUT and BANK_ABORT against lone and joint resets, with each first
# synchronizer stage free to resolve late (doc/verification.rst). The sources
# are copied into the run folder, since sby takes its files from there.
RESET_PINS_DIR ?= build/formal/reset_pins
RESET_PINS_FILES := $(wildcard formal/reset_pins/*.sby formal/reset_pins/*.sv formal/reset_pins/*.svh) \
  rtl/lr_apb_main.sv rtl/lr_apb_regs.sv rtl/lr_sync.sv
RESET_PINS_TASKS := main_alone main_together apb_alone apb_together

.PHONY: proof-reset-pins proof-reset-pins-unfiltered proof-reset-pins-stuck

proof-reset-pins:
	@rm -rf $(RESET_PINS_DIR)/src; mkdir -p $(RESET_PINS_DIR)/src; cp $(RESET_PINS_FILES) $(RESET_PINS_DIR)/src/
	@for task in $(RESET_PINS_TASKS); do \
	  $(call sby_task,$(RESET_PINS_DIR)/src/reset_pins.sby,$$task,$(RESET_PINS_DIR)); \
	  grep -qx 'PASS 0 .*' $(RESET_PINS_DIR)/$$task/status \
	    && grep -q 'successful proof by k-induction' $(RESET_PINS_DIR)/$$task.log \
	    || { tail -n 20 $(RESET_PINS_DIR)/$$task.log; echo "proof-reset-pins: $$task not proved"; exit 1; }; \
	done
	$(MAKE) --no-print-directory proof-reset-pins-unfiltered RESET_PINS_DIR=$(RESET_PINS_DIR)

# EXPECTED FAILURE
# Without the register that asks for both pins low on two edges in a row, a
# late first stage lets two lone resets clear either flag. Only a
# counterexample at the flag's check passes this target.
proof-reset-pins-unfiltered:
	@rm -rf $(RESET_PINS_DIR)/unfiltered; mkdir -p $(RESET_PINS_DIR)/unfiltered; cp $(RESET_PINS_FILES) $(RESET_PINS_DIR)/unfiltered/
	@for file in lr_apb_main.sv lr_apb_regs.sv; do \
	  sed -i 's/assign resets_together = resets_low_held & /assign resets_together = /' $(RESET_PINS_DIR)/unfiltered/$$file; \
	  grep -q 'assign resets_together = !main_live_held & !apb_live_held;' $(RESET_PINS_DIR)/unfiltered/$$file \
	    || { echo "proof-reset-pins-unfiltered: $$file was not changed"; exit 1; }; \
	done
	@for side in main apb; do \
	  $(call sby_task,$(RESET_PINS_DIR)/unfiltered/reset_pins.sby,$${side}_alone,$(RESET_PINS_DIR)/unfiltered); \
	  line=$$(grep -n 'ifdef ALONE' -A1 formal/reset_pins/$${side}_harness.sv | sed -n 's/^\([0-9]*\)-.*assert.*/\1/p'); \
	  grep -qx 'FAIL 2 .*' $(RESET_PINS_DIR)/unfiltered/$${side}_alone/status \
	    && grep -q "summary:   failed assertion .* at $${side}_harness.sv:$$line\." $(RESET_PINS_DIR)/unfiltered/$${side}_alone.log \
	    || { tail -n 20 $(RESET_PINS_DIR)/unfiltered/$${side}_alone.log; echo "proof-reset-pins-unfiltered: no counterexample for $$side"; exit 1; }; \
	  grep -h 'summary:   failed assertion' $(RESET_PINS_DIR)/unfiltered/$${side}_alone.log | head -n 1; \
	done
	@echo "proof-reset-pins-unfiltered: fails as it must"
	$(MAKE) --no-print-directory proof-reset-pins-stuck RESET_PINS_DIR=$(RESET_PINS_DIR)

# A flag that no reset clears must fail the joint-reset check, so that the
# check is seen to reach the clear.
proof-reset-pins-stuck:
	@rm -rf $(RESET_PINS_DIR)/stuck; mkdir -p $(RESET_PINS_DIR)/stuck; cp $(RESET_PINS_FILES) $(RESET_PINS_DIR)/stuck/
	@for file in lr_apb_main.sv lr_apb_regs.sv; do \
	  sed -i 's/^      if (resets_together) begin/      if (1'"'"'b0) begin/' $(RESET_PINS_DIR)/stuck/$$file; \
	  grep -q "^      if (1'b0) begin" $(RESET_PINS_DIR)/stuck/$$file \
	    || { echo "proof-reset-pins-stuck: $$file was not changed"; exit 1; }; \
	done
	@for side in main apb; do \
	  $(call sby_task,$(RESET_PINS_DIR)/stuck/reset_pins.sby,$${side}_together,$(RESET_PINS_DIR)/stuck); \
	  line=$$(grep -n 'CLEAR_EDGES' formal/reset_pins/$${side}_harness.sv | cut -d: -f1); \
	  grep -qx 'FAIL 2 .*' $(RESET_PINS_DIR)/stuck/$${side}_together/status \
	    && grep -q "summary:   failed assertion .* at $${side}_harness.sv:$$line\." $(RESET_PINS_DIR)/stuck/$${side}_together.log \
	    || { tail -n 20 $(RESET_PINS_DIR)/stuck/$${side}_together.log; echo "proof-reset-pins-stuck: no counterexample for $$side"; exit 1; }; \
	done
	@echo "proof-reset-pins-stuck: fails as it must"
