PYTHON ?= python3
SBY ?= sby

# The sby files read their generated inputs from $FORMAL_OUT, so it is exported.
FORMAL_OUT ?= build/formal
export FORMAL_OUT
FORMAL_TIMEOUT := 1200
FORMAL_UNITS := mac-lane fir-bank coef-sram coef-path

FORMAL_BANK_RTL := rtl/ddc_fir_bank.sv rtl/ddc_mac_lane.sv rtl/ddc_bank_arbiter.sv rtl/ddc_clock_gate.sv \
	tests/formal/sg13g2_slgcp_1.sv
FORMAL_PATH_RTL := rtl/ddc_sram_256x32.sv tests/formal/RM_IHPSG13_1P_256x32_c2_bm_bist.sv $(FORMAL_BANK_RTL) \
	rtl/ddc_channel_bus.sv tests/formal/coef_path.sv

.PHONY: check-mutants-equivalent $(addprefix check-formal-,$(FORMAL_UNITS))

# surviving mutants proved equivalent to the RTL, one unit at a time
check-mutants-equivalent:
	@mkdir -p $(FORMAL_OUT); failed=0; \
	for unit in $(FORMAL_UNITS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-formal-$$unit \
			> $(FORMAL_OUT)/$$unit.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(PASS|FAIL) ' $(FORMAL_OUT)/$$unit.log || echo "FAIL  $$unit gave no verdict ($(FORMAL_OUT)/$$unit.log)"; \
	done; \
	echo "mutant proofs: $$failed of $(words $(FORMAL_UNITS)) units failed"; \
	test $$failed -eq 0

# One sby task. sby exits 0 only on the status that the task expects: PASS
# for a survivor, FAIL for the nearby mutation that the miter must tell
# apart. UNKNOWN, TIMEOUT and ERROR fail.
formal_status = $$(cut -d' ' -f1 $(FORMAL_OUT)/$(1)/$(2)/status 2>/dev/null || echo none)
formal_task = rm -rf $(FORMAL_OUT)/$(1)/$(2) && mkdir -p $(FORMAL_OUT)/$(1) && \
	if TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_OUT)/$(1)/$(2) tests/formal/$(1).sby $(2) \
		> $(FORMAL_OUT)/$(1)/$(2).log 2>&1; then \
		echo "PASS  $(1) $(2): $(3), sby $(call formal_status,$(1),$(2))"; \
	else \
		echo "FAIL  $(1) $(2): $(3), sby $(call formal_status,$(1),$(2)) ($(FORMAL_OUT)/$(1)/$(2).log)"; exit 1; \
	fi

# ddc_channel mutant 15 (all): u_lane_q.sum_first never reset
check-formal-mac-lane:
	$(PYTHON) tests/formal/mutate.py sum_first_unreset $(FORMAL_OUT)/mac_lane/sum_first_unreset.sv
	$(PYTHON) tests/formal/mutate.py sum_valid_unreset $(FORMAL_OUT)/mac_lane/sum_valid_unreset.sv
	@$(call formal_task,mac_lane,sum_first_unreset,equivalent expected)
	@$(call formal_task,mac_lane,sum_valid_unreset,counterexample expected)

# ddc_top mutant 102 (control): write2 stuck at 1 in accept2 of band 1
# ddc_channel mutant 2 (all): accept2 stuck at 1 in the drop of band 1
check-formal-fir-bank:
	$(PYTHON) tests/formal/mutate.py accept2_write2_stuck $(FORMAL_OUT)/fir_bank/accept2_write2_stuck.sv
	$(PYTHON) tests/formal/mutate.py accept1_write1_stuck $(FORMAL_OUT)/fir_bank/accept1_write1_stuck.sv
	$(PYTHON) tests/formal/mutate.py drop_accept2_stuck $(FORMAL_OUT)/fir_bank/drop_accept2_stuck.sv
	$(PYTHON) tests/formal/mutate.py drop_accept1_stuck $(FORMAL_OUT)/fir_bank/drop_accept1_stuck.sv
	$(PYTHON) tests/formal/registers.py --top ddc_fir_bank --correspond --skip 'g_pair[0].u_lane_' \
		--output $(FORMAL_OUT)/fir_bank/registers.svh $(FORMAL_BANK_RTL)
	@$(call formal_task,fir_bank,lemma,lemmas of the bank as written)
	@$(call formal_task,fir_bank,accept2_write2_stuck,equivalent expected)
	@$(call formal_task,fir_bank,accept1_write1_stuck,counterexample expected)
	@$(call formal_task,fir_bank,drop_accept2_stuck,equivalent expected)
	@$(call formal_task,fir_bank,drop_accept1_stuck,counterexample expected)

# ddc_top mutant 23 in the wrapper alone, with free inputs. Its read register
# differs after a write, so the outputs task must fail.
check-formal-coef-sram:
	$(PYTHON) tests/formal/mutate.py wrapper_not_we_stuck1 $(FORMAL_OUT)/coef_sram/not_we_stuck1.sv
	$(PYTHON) tests/formal/mutate.py wrapper_not_we_inverted $(FORMAL_OUT)/coef_sram/not_we_inverted.sv
	@$(call formal_task,coef_sram,not_we_stuck1,equal unless the last access was a write)
	@$(call formal_task,coef_sram,not_we_inverted,counterexample expected)
	@$(call formal_task,coef_sram,outputs,counterexample expected after a write)

# ddc_top mutant 23 (all, 22 in release 1.0): '~we' stuck at 1 at A_REN of a
# coefficient SRAM in u_channel2, at u_coef0, at u_coef1 and at both
check-formal-coef-path:
	$(PYTHON) tests/formal/mutate.py coef0_not_we_stuck1 $(FORMAL_OUT)/coef_path/coef0_not_we_stuck1.sv
	$(PYTHON) tests/formal/mutate.py coef0_not_we_inverted $(FORMAL_OUT)/coef_path/coef0_not_we_inverted.sv
	$(PYTHON) tests/formal/mutate.py coef1_not_we_stuck1 $(FORMAL_OUT)/coef_path/coef1_not_we_stuck1.sv
	$(PYTHON) tests/formal/mutate.py coef1_not_we_inverted $(FORMAL_OUT)/coef_path/coef1_not_we_inverted.sv
	$(PYTHON) tests/formal/mutate.py coef_both_not_we_stuck1 $(FORMAL_OUT)/coef_path/both_not_we_stuck1.sv
	$(PYTHON) tests/formal/mutate.py coef_both_not_we_inverted $(FORMAL_OUT)/coef_path/both_not_we_inverted.sv
	$(PYTHON) tests/formal/registers.py --top coef_path --verilog tests/formal/free_word.v --correspond \
		--exclude u_coef0.u_macro.read_word --exclude u_coef1.u_macro.read_word \
		--exclude u_bank.coef_word --exclude 'u_bank.g_pair[0].coef_tap' \
		--skip 'u_bank.g_pair[0].u_lane_' --output $(FORMAL_OUT)/coef_path/registers.svh $(FORMAL_PATH_RTL)
	@$(call formal_task,coef_path,coef0_not_we_stuck1,equivalent expected)
	@$(call formal_task,coef_path,coef0_not_we_inverted,counterexample expected)
	@$(call formal_task,coef_path,overlap,counterexample expected without the bus rule)
	@$(call formal_task,coef_path,coef1_not_we_stuck1,equivalent expected)
	@$(call formal_task,coef_path,coef1_not_we_inverted,counterexample expected)
	@$(call formal_task,coef_path,both_not_we_stuck1,equivalent expected)
	@$(call formal_task,coef_path,both_not_we_inverted,counterexample expected)
