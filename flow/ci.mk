OPENROAD ?= openroad
KIT ?= build/kit
CI_OUT := build/ci
CI_PLACED := build/ddc_channel/5_global_place.odb
CI_TOOLS := python3 yosys openroad verilator signoff

# Set CI_MUTANTS to 1 from the first landing whose bench passes, so that every later landing also runs the mutants.
CI_MUTANTS ?= 1
comma := ,
# line and branch coverage of both benches
CI_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

CI_STEPS := tools flow-commands bench-channel bench-top bench-top-eco synth-top place timing-func timing-shift early-channel \
	early-top early-top-eco targets target-cases

.PHONY: test $(addprefix test-,$(CI_STEPS))

test:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory test-$$step > $(CI_OUT)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS  $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $$step ($(CI_OUT)/$$step.log)"; tail -n 25 $(CI_OUT)/$$step.log | sed 's/^/      /'; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/summary.txt; \
	test $$failed -eq 0

test-tools:
	@for tool in $(CI_TOOLS); do command -v $$tool || { echo "missing tool: $$tool"; exit 1; }; done
	test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "missing kit: PDK_ROOT=$(PDK_ROOT)"; exit 1; }
	test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" || { echo "missing platform: FLOW_HOME=$(FLOW_HOME)"; exit 1; }

# every command called in the flow's OpenROAD scripts and SDCs must exist (no build needed)
test-flow-commands:
	$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/checks/tcl_commands.tcl

# sources and benches
test-bench-channel:
	signoff run signoff/ddc_channel.toml --only $(CI_CHECKS) --out $(CI_OUT)/signoff_ddc_channel

test-bench-top:
	signoff run signoff/ddc_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/signoff_ddc_top

# release 1.2's patched RTL, model and testbench, applied to a copy under build/eco
test-bench-top-eco:
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/ddc_top_eco.toml --only $(CI_CHECKS) --out $(CI_OUT)/signoff_ddc_top_eco

# the channel floorplan reads the top netlist too, for the width of the row of channels
test-synth-top:
	$(MAKE) --no-print-directory LEVEL=ddc_top synth

# channel through global placement
test-place:
	$(MAKE) --no-print-directory ci-place
	test -f $(CI_PLACED)

# Every endpoint must be timed in both modes, and every name in the SDC must match. check_setup reports by printing,
# so its log is searched.
test-timing-func test-timing-shift: test-timing-%:
	mkdir -p $(CI_OUT)
	printf '%s\n' 'source $(KIT)/kit.tcl' 'foreach lib $$kit_libs(slow) { read_liberty $$lib }' \
		'read_db $(CI_PLACED)' 'read_sdc flow/sdc/ddc_channel_$*.sdc' \
		'check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks' \
		| $(OPENROAD) -no_init -no_splash -threads 2 -exit -log $(CI_OUT)/timing_$*.txt
	! grep -E '^Warning: There (is|are) [0-9]+ |not found|no (clocks|pins|ports|cells|nets) matched|\[ERROR' $(CI_OUT)/timing_$*.txt

# early sign-off, the channel on its placed database and the top on its netlist
test-early-channel:
	signoff run signoff/ddc_channel.toml --early $(CI_PLACED) --out $(CI_OUT)/early_ddc_channel

test-early-top:
	signoff run signoff/ddc_top.toml --early build/ddc_top/1_synth.v --out $(CI_OUT)/early_ddc_top

test-early-top-eco:
	$(MAKE) --no-print-directory eco-synth
	signoff run signoff/ddc_top_eco.toml --early build/eco/ddc_top/1_synth.v --out $(CI_OUT)/early_ddc_top_eco

# Floorplan and scan targets, and each bad variant that the checker must refuse. CI places the channel alone, so it
# holds that level; TARGET_LEVELS="ddc_channel ddc_top" adds the top on a build that has placed it.
TARGET_LEVELS ?= ddc_channel
TARGET_ODB_ddc_channel := $(CI_PLACED)
TARGET_ODB_ddc_top := build/ddc_top/5_global_place.odb
TARGET_CASES_ddc_channel := tests/cases/targets
TARGET_CASES_ddc_top := tests/cases/targets/ddc_top
TARGET_CHECK := $(OPENROAD) -python -no_init -no_splash -threads 2 -exit flow/check_targets.py

test-targets:
	@status=0; \
	$(foreach level,$(TARGET_LEVELS),$(TARGET_CHECK) --level $(level) --odb $(TARGET_ODB_$(level)) || status=1;) \
	exit $$status

test-target-cases:
	@status=0; \
	$(foreach level,$(TARGET_LEVELS),\
	cases="$(wildcard $(TARGET_CASES_$(level))/*.json)"; \
	test -n "$$cases" || { echo "no cases in $(TARGET_CASES_$(level))"; exit 1; }; \
	for case in $$cases; do \
		$(TARGET_CHECK) --level $(level) --odb $(TARGET_ODB_$(level)) --case $$case || status=1; \
	done;) \
	exit $$status
