CHECKS_OUT := build/checks
SIGNOFF_OUT ?= build/signoff
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECKS_THREADS := 2

# the top that the checks read, and the levels whose own checks run
TOP_BUILD := build/ddc_top
TOP_SIGNOFF := $(SIGNOFF_OUT)/ddc_top
TOP_DESIGN := designs/ddc_top.json
TOP_SOURCES :=
TOP_STAGES := $(TOP_BUILD)
CHECK_LEVELS := ddc_channel ddc_top
CHANNEL_SIGNOFF := $(SIGNOFF_OUT)/ddc_channel
SLOW_SPEF := slow_1p08V_125C.spef
FAST_SPEF := fast_1p32V_m40C.spef

level_build = $(if $(filter ddc_top,$(1)),$(TOP_BUILD),build/$(1))
level_signoff = $(if $(filter ddc_top,$(1)),$(TOP_SIGNOFF),$(SIGNOFF_OUT)/$(1))
level_stages = $(if $(filter ddc_top,$(1)),$(TOP_STAGES),build/$(1))

# stage report folders under the level's build, each with setup_paths.txt and hold_paths.txt
MARGIN_STAGES ?= place=6_place cts=7_cts global_route=8_global_route detail_route=10_final

CHECKS := flat-timing scan unknown-outputs latency topmetal2 keep-out clock-slew rc margins targets
# Release 1.1's register port samples the register reset as data in two flops without reset, and can serve a
# request held high from power-up, which release 1.2 mends, so these checks run on the ECO alone.
ECO_OWN_CHECKS := reset-data power-up

# Release 1.2's ECO is checked as a top of its own, on its layout and sign-off run and on the patched RTL. It has no
# stages before its final one, and its margins are judged on release 1.1's stage reports. The channel's own checks
# are not run again, because the ECO leaves the channel as it is.
ECO_CHECKS ?= 1
CHECKS_ECO_BUILD := build/eco/ddc_top
CHECKS_ECO_SIGNOFF := $(SIGNOFF_OUT)/ddc_top_eco
CHECKS_ECO_OUT := $(CHECKS_OUT)/ddc_top_eco
ECO_CHECK_SETTINGS = TOP_BUILD=$(CHECKS_ECO_BUILD) TOP_SIGNOFF=$(CHECKS_ECO_SIGNOFF) TOP_DESIGN=designs/ddc_top_eco.json \
	TOP_SOURCES=eco-sources TOP_STAGES=build/ddc_top CHECK_LEVELS=ddc_top CHECKS_OUT=$(CHECKS_ECO_OUT)

.PHONY: checks checks-eco check-cases check-cases-scan-fork check-cases-keep-out check-cases-reset-data check-cases-power-up rc-table rc-trace \
	$(addprefix check-,$(CHECKS) $(ECO_OWN_CHECKS)) $(addprefix check-eco-,$(CHECKS) $(ECO_OWN_CHECKS))

# one line for each check of a round, its own PASS, FAIL and note lines below it, the failures counted in $$failed
check_round = for check in $(CHECKS) $(3); do \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$(1)$$check > $(2)/$$check.log 2>&1; then \
			echo "PASS  $(1)$$check"; \
		else \
			failed=$$((failed + 1)); echo "FAIL  $(1)$$check ($(2)/$$check.log)"; \
		fi; \
		grep -E '^(PASS|FAIL|note:) ' $(2)/$$check.log | sed 's/^/      /'; \
	done

# The two rounds run side by side, each into a summary of its own, which is printed once both have ended.
ifeq ($(ECO_CHECKS),0)
ECO_ROUND = echo 0 > $(CHECKS_ECO_OUT)/failed
ECO_SUMMARY = echo "checks: $$failed of $(words $(CHECKS)) failed, the $(words $(CHECKS) $(ECO_OWN_CHECKS)) checks of ddc_top_eco not run (ECO_CHECKS=0)"
else
ECO_ROUND = failed=0; $(call check_round,eco-,$(CHECKS_ECO_OUT),$(ECO_OWN_CHECKS)); echo $$failed > $(CHECKS_ECO_OUT)/failed
ECO_SUMMARY = echo "checks: $$failed of $(words $(CHECKS) $(CHECKS) $(ECO_OWN_CHECKS)) failed, $(words $(CHECKS)) on ddc_channel and ddc_top and $(words $(CHECKS) $(ECO_OWN_CHECKS)) on ddc_top_eco"
endif

checks:
	@mkdir -p $(CHECKS_OUT) $(CHECKS_ECO_OUT); rm -f $(CHECKS_OUT)/failed $(CHECKS_ECO_OUT)/failed; \
	( failed=0; $(call check_round,,$(CHECKS_OUT)); echo $$failed > $(CHECKS_OUT)/failed ) > $(CHECKS_OUT)/summary.txt 2>&1 & \
	( $(ECO_ROUND) ) > $(CHECKS_ECO_OUT)/summary.txt 2>&1 & \
	wait; \
	cat $(CHECKS_OUT)/summary.txt $(CHECKS_ECO_OUT)/summary.txt; \
	test -f $(CHECKS_OUT)/failed && test -f $(CHECKS_ECO_OUT)/failed || { echo "checks: a round ended without its count"; exit 1; }; \
	failed=$$(( $$(cat $(CHECKS_OUT)/failed) + $$(cat $(CHECKS_ECO_OUT)/failed) )); \
	$(ECO_SUMMARY); \
	test $$failed -eq 0

checks-eco:
	@mkdir -p $(CHECKS_ECO_OUT); failed=0; \
	$(call check_round,eco-,$(CHECKS_ECO_OUT),$(ECO_OWN_CHECKS)); \
	echo "checks-eco: $$failed of $(words $(CHECKS) $(ECO_OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# A missing ECO fails every check, including those on the RTL alone.
$(addprefix check-eco-,$(CHECKS) $(ECO_OWN_CHECKS)): check-eco-%:
	@for folder in $(CHECKS_ECO_BUILD) $(CHECKS_ECO_SIGNOFF); do \
		test -d $$folder || { echo "FAIL  $* on ddc_top_eco: $$folder does not exist"; exit 1; }; \
	done
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$* $(ECO_CHECK_SETTINGS)

# flat timing, setup and hold at slow and hold at fast, in each mode
check-flat-timing:
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			spef=$$(test $$corner = slow && echo $(SLOW_SPEF) || echo $(FAST_SPEF)); \
			MODE=$$mode CORNER=$$corner SDC=flow/sdc/ddc_top_$$mode.sdc KIT=$(KIT) \
			TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v CHANNEL_NETLIST=$(CHANNEL_SIGNOFF)/layout/final.v \
			TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$spef CHANNEL_SPEF=$(CHANNEL_SIGNOFF)/parasitics/$$spef \
			REPORTS=$(CHECKS_OUT)/flat_timing/$${mode}_$$corner \
			timeout 1800 sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/flat_timing.tcl || status=1; \
		done; \
	done; \
	exit $$status

# scan shift through every chain of the final netlists
check-scan:
	$(if $(filter ddc_channel,$(CHECK_LEVELS)),python3 flow/checks/scan_chains.py --top ddc_channel --chains 4 \
		--netlist $(CHANNEL_SIGNOFF)/layout/final.v --out $(CHECKS_OUT)/scan/ddc_channel)
	python3 flow/checks/scan_chains.py --top ddc_top --chains 18 --netlist $(TOP_SIGNOFF)/layout/final.v \
		--channel-netlist $(CHANNEL_SIGNOFF)/layout/final.v --out $(CHECKS_OUT)/scan/ddc_top --timeout 2400

# four-state simulation of the top's RTL
check-unknown-outputs:
	$(if $(TOP_SOURCES),$(MAKE) --no-print-directory $(TOP_SOURCES))
	python3 flow/checks/unknown_outputs.py --design $(TOP_DESIGN) --out $(CHECKS_OUT)/unknown_outputs

# command to mixer latency, RTL and final netlists
check-latency:
	$(if $(TOP_SOURCES),$(MAKE) --no-print-directory $(TOP_SOURCES))
	python3 flow/checks/latency.py --design $(TOP_DESIGN) --out $(CHECKS_OUT)/latency/rtl
	python3 flow/checks/latency.py --netlist $(TOP_SIGNOFF)/layout/final.v \
		--channel-netlist $(CHANNEL_SIGNOFF)/layout/final.v --out $(CHECKS_OUT)/latency/netlist

check-topmetal2:
	mkdir -p $(CHECKS_OUT)
	$(KLAYOUT_PYTHON) flow/checks/topmetal2_spacing.py --gds $(TOP_BUILD)/final.gds \
		--report $(CHECKS_OUT)/topmetal2.lyrdb

# top-level wires and vias on Metal1 to Metal5 over the channels, outside the bands along their north and south edges
check-keep-out:
	$(OPENROAD) -python -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/keep_out.py \
		--odb $(TOP_BUILD)/final.odb --report $(CHECKS_OUT)/keep_out/ddc_top.tsv

# slew at every clock-tree pin against the SDC's clock-path limit, each mode and corner
check-clock-slew:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),LEVEL=$(level) KIT=$(KIT) $(if $(filter ddc_top,$(level)),ABSTRACT=$(ABSTRACT)) \
		MODES="func flow/sdc/$(level)_func.sdc shift flow/sdc/$(level)_shift.sdc" \
		ODB=$(call level_signoff,$(level))/layout/final.odb SPEF_DIR=$(call level_signoff,$(level))/parasitics \
		REPORTS=$(CHECKS_OUT)/clock_slew/$(level) tclsh flow/checks/clock_slew.tcl || status=1;) \
	exit $$status

# 500 worst setup paths of the global-route estimate against OpenRCX, both on the final database
check-rc:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),LEVEL=$(level) KIT=$(KIT) SDC=flow/sdc/$(level)_func.sdc \
		ODB=$(call level_build,$(level))/final.odb ABSTRACT=$(ABSTRACT) THREADS=$(CHECKS_THREADS) \
		REPORTS=$(CHECKS_OUT)/rc/$(level) timeout 3600 tclsh flow/checks/rc_correlation.tcl || status=1;) \
	exit $$status

check-margins:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),python3 flow/checks/stage_margins.py --level $(level) \
		--final $(call level_signoff,$(level))/timing \
		$(foreach stage,$(MARGIN_STAGES),--stage $(subst =,=$(call level_stages,$(level))/,$(stage))) || status=1;) \
	exit $$status

# flip-flops without reset that take a reset net or reset port into their data, on the synthesized top
check-reset-data:
	$(if $(TOP_SOURCES),$(MAKE) --no-print-directory $(TOP_SOURCES))
	python3 flow/checks/reset_data.py --top ddc_top --netlist $(TOP_BUILD)/1_synth.v --design $(TOP_DESIGN)

# the testbench's power-up read from 64 random flip-flop states at RTL
check-power-up:
	$(if $(TOP_SOURCES),$(MAKE) --no-print-directory $(TOP_SOURCES))
	python3 flow/checks/power_up.py --design $(TOP_DESIGN) --out $(CHECKS_OUT)/power_up --threads $(CHECKS_THREADS)

# utilization and floorplan targets of both levels, held by the flow's own checker
check-targets:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(OPENROAD) -python -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
		flow/check_targets.py --level $(level) --odb $(call level_build,$(level))/final.odb || status=1;) \
	exit $$status

# every path outside 5% in check-rc's reports traced arc by arc to its nets, as a diagnostic with no verdict
RC_REPORTS ?= $(CHECKS_OUT)/rc
rc-trace:
	@for level in ddc_channel ddc_top; do \
		LEVEL=$$level KIT=$(KIT) SDC=flow/sdc/$${level}_func.sdc ODB=build/$$level/final.odb ABSTRACT=$(ABSTRACT) \
		CORRELATION=$(RC_REPORTS)/$$level/correlation.tsv SPEF=$(RC_REPORTS)/$$level/extracted_slow.spef \
		THREADS=$(CHECKS_THREADS) REPORTS=$(CHECKS_OUT)/rc_trace/$$level timeout 3600 tclsh flow/checks/rc_trace.tcl || exit 1; \
	done

# per-layer R and C of the global-route estimate fitted to OpenRCX on each routed level, read by kit.py
rc-table:
	python3 flow/checks/fit_rc.py --odb ddc_channel=build/ddc_channel/final.odb ddc_top=build/ddc_top/final.odb --kit $(KIT) \
		--threads $(CHECKS_THREADS) --work $(CHECKS_OUT)/rc_fit --table flow/rc_table.tcl

# each check on its bad inputs, which must fail, and on the good twin where the case has one
CASES := tests/cases/checks
CASES_OUT := $(CHECKS_OUT)/cases
must_fail = if $(1); then echo "FAIL  case $(2) passed, but must fail"; exit 1; else echo "PASS  case $(2) failed, as it must"; fi
must_pass = if $(1); then echo "PASS  case $(2) passed"; else echo "FAIL  case $(2) failed, but must pass"; exit 1; fi
TCL_COMMANDS = $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/tcl_commands.tcl
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ddc_top.json"))["files"]))')

check-cases:
	mkdir -p $(CASES_OUT)
	python3 $(CASES)/flat_timing_pair.py --out $(CASES_OUT)/flat_4 --stages 4 --dummy
	python3 $(CASES)/flat_timing_pair.py --out $(CASES_OUT)/flat_120 --stages 120
	python3 $(CASES)/flat_timing_pair.py --out $(CASES_OUT)/flat_drop --stages 4 --dummy --drop n2
	python3 $(CASES)/flat_timing_pair.py --out $(CASES_OUT)/flat_reference --stages 4 --top-clock 30 --channel-clock 40
	python3 $(CASES)/flat_timing_pair.py --out $(CASES_OUT)/flat_reference_held --stages 4 --top-clock 30 --channel-clock 40 \
		--hold-budget 0.6
	@$(call must_pass,MODE=case CORNER=slow SDC=$(CASES_OUT)/flat_4/case.sdc KIT=$(KIT) \
		TOP_NETLIST=$(CASES_OUT)/flat_4/top.v CHANNEL_NETLIST=$(CASES_OUT)/flat_4/channel.v \
		TOP_SPEF=$(CASES_OUT)/flat_4/top.spef CHANNEL_SPEF=$(CASES_OUT)/flat_4/channel.spef REPORTS=$(CASES_OUT)/flat_4/reports \
		sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl,flat timing with 4 stages)
	@$(call must_fail,MODE=case CORNER=slow SDC=$(CASES_OUT)/flat_120/case.sdc KIT=$(KIT) \
		TOP_NETLIST=$(CASES_OUT)/flat_120/top.v CHANNEL_NETLIST=$(CASES_OUT)/flat_120/channel.v \
		TOP_SPEF=$(CASES_OUT)/flat_120/top.spef CHANNEL_SPEF=$(CASES_OUT)/flat_120/channel.spef REPORTS=$(CASES_OUT)/flat_120/reports \
		sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl,flat timing with 120 stages)
	@$(call must_fail,MODE=case CORNER=slow SDC=$(CASES_OUT)/flat_drop/case.sdc KIT=$(KIT) \
		TOP_NETLIST=$(CASES_OUT)/flat_drop/top.v CHANNEL_NETLIST=$(CASES_OUT)/flat_drop/channel.v \
		TOP_SPEF=$(CASES_OUT)/flat_drop/top.spef CHANNEL_SPEF=$(CASES_OUT)/flat_drop/channel.spef REPORTS=$(CASES_OUT)/flat_drop/reports \
		sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl,flat timing with a net left out of the SPEF)
	@$(call must_fail,MODE=case CORNER=slow SDC=$(CASES_OUT)/flat_reference/case.sdc KIT=$(KIT) \
		TOP_NETLIST=$(CASES_OUT)/flat_reference/top.v CHANNEL_NETLIST=$(CASES_OUT)/flat_reference/channel.v \
		TOP_SPEF=$(CASES_OUT)/flat_reference/top.spef CHANNEL_SPEF=$(CASES_OUT)/flat_reference/channel.spef \
		REPORTS=$(CASES_OUT)/flat_reference/reports \
		sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl,flat timing with a hold budget against a deep top register)
	@$(call must_pass,MODE=case CORNER=slow SDC=$(CASES_OUT)/flat_reference_held/case.sdc KIT=$(KIT) \
		TOP_NETLIST=$(CASES_OUT)/flat_reference_held/top.v CHANNEL_NETLIST=$(CASES_OUT)/flat_reference_held/channel.v \
		TOP_SPEF=$(CASES_OUT)/flat_reference_held/top.spef CHANNEL_SPEF=$(CASES_OUT)/flat_reference_held/channel.spef \
		REPORTS=$(CASES_OUT)/flat_reference_held/reports \
		sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl,flat timing with that register's hold budget at 0.6 ns)
	for fault in none sce cut; do python3 $(CASES)/scan_netlist.py --out $(CASES_OUT)/scan_$$fault.v --fault $$fault; done
	@$(call must_pass,python3 flow/checks/scan_chains.py --netlist $(CASES_OUT)/scan_none.v --top ddc_channel --chains 4 \
		--out $(CASES_OUT)/scan_none,scan whole)
	@for fault in sce cut; do \
		$(call must_fail,python3 flow/checks/scan_chains.py --netlist $(CASES_OUT)/scan_$$fault.v --top ddc_channel --chains 4 \
			--out $(CASES_OUT)/scan_$$fault,scan $$fault); \
	done
	$(MAKE) --no-print-directory check-cases-scan-fork
	@for patch in acq_valid_without_reset command_two_edges_late; do \
		rm -rf $(CASES_OUT)/$$patch && mkdir -p $(CASES_OUT)/$$patch && cp -r rtl $(CASES_OUT)/$$patch/ && \
		patch -s -p1 -d $(CASES_OUT)/$$patch < $(CASES)/$$patch.patch || exit 1; \
	done
	@$(call must_fail,python3 flow/checks/unknown_outputs.py --cycles 300 --out $(CASES_OUT)/acq_valid_without_reset/out \
		--rtl $(addprefix $(CASES_OUT)/acq_valid_without_reset/,$(RTL_FILES)),unknown outputs with acq_valid_without_reset.patch)
	@$(call must_fail,python3 flow/checks/latency.py --out $(CASES_OUT)/command_two_edges_late/out \
		--rtl $(addprefix $(CASES_OUT)/command_two_edges_late/,$(RTL_FILES)),latency with command_two_edges_late.patch)
	for space in 4.5 5.0; do $(KLAYOUT_PYTHON) $(CASES)/topmetal2_pairs.py --out $(CASES_OUT)/topmetal2_$$space.gds --space $$space; done
	@$(call must_pass,$(KLAYOUT_PYTHON) flow/checks/topmetal2_spacing.py --gds $(CASES_OUT)/topmetal2_5.0.gds \
		--report $(CASES_OUT)/topmetal2_5.0.lyrdb,TopMetal2 at 5.0 um)
	@$(call must_fail,$(KLAYOUT_PYTHON) flow/checks/topmetal2_spacing.py --gds $(CASES_OUT)/topmetal2_4.5.gds \
		--report $(CASES_OUT)/topmetal2_4.5.lyrdb,TopMetal2 at 4.5 um)
	$(MAKE) --no-print-directory check-cases-keep-out
	$(MAKE) --no-print-directory check-cases-reset-data
	$(MAKE) --no-print-directory check-cases-power-up
	mkdir -p $(CASES_OUT)/clock_slew
	printf '%s\n' 'source $(KIT)/kit.tcl' 'define_corners slow fast' \
		'foreach corner {slow fast} { foreach lib $$kit_libs($$corner) { read_liberty -corner $$corner $$lib } }' \
		'read_db build/ddc_channel/6_place.odb' 'foreach corner {slow fast} { source $(KIT)/rc_ddc_channel_$$corner.tcl }' \
		'estimate_parasitics -placement -spef_file $(CASES_OUT)/clock_slew/placed.spef' \
		| $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit -log $(CASES_OUT)/clock_slew.log
	cd $(CASES_OUT)/clock_slew && ln -sf placed_slow.spef slow_1p08V_125C.spef && ln -sf placed_slow.spef typ_1p20V_25C.spef && \
		ln -sf placed_fast.spef fast_1p32V_m40C.spef
	@$(call must_fail,LEVEL=ddc_channel KIT=$(KIT) MODES="func $(CASES)/clock_path_limit.sdc" \
		ODB=build/ddc_channel/6_place.odb SPEF_DIR=$(CASES_OUT)/clock_slew REPORTS=$(CASES_OUT)/clock_slew/reports \
		tclsh flow/checks/clock_slew.tcl,clock slew with clock_path_limit.sdc)
	grep -v -e '-clock_path' flow/sdc/ddc_channel_func.sdc > $(CASES_OUT)/clock_slew/no_limit.sdc
	@$(call must_fail,LEVEL=ddc_channel KIT=$(KIT) MODES="func $(CASES_OUT)/clock_slew/no_limit.sdc" \
		ODB=$(CHANNEL_SIGNOFF)/layout/final.odb SPEF_DIR=$(CHANNEL_SIGNOFF)/parasitics REPORTS=$(CASES_OUT)/clock_slew/no_limit \
		tclsh flow/checks/clock_slew.tcl,clock slew with an SDC that sets no clock-path limit)
	ODB=$(CHANNEL_SIGNOFF)/layout/final.odb PORT=clk_sample OUT=$(CASES_OUT)/clock_slew/weak_buffer.odb \
		$(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit -log $(CASES_OUT)/clock_slew/weak_buffer.log \
		$(CASES)/clock_weak_buffer.tcl
	@$(call must_fail,LEVEL=ddc_channel KIT=$(KIT) MODES="func flow/sdc/ddc_channel_func.sdc" \
		ODB=$(CASES_OUT)/clock_slew/weak_buffer.odb SPEF_DIR=$(CHANNEL_SIGNOFF)/parasitics REPORTS=$(CASES_OUT)/clock_slew/weak_buffer \
		tclsh flow/checks/clock_slew.tcl,clock slew with the buffer at clk_sample swapped for sg13g2_buf_1)
	@$(call must_fail,LEVEL=ddc_top BUILD=build/ddc_top KIT=$(KIT) SDC=flow/sdc/ddc_top_func.sdc ABSTRACT=$(ABSTRACT) \
		$(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit -log $(CASES_OUT)/fifo_clock_late.log \
		$(CASES)/fifo_clock_late.tcl,FIFO clocked after its read registers)
	@$(call must_fail,python3 flow/checks/stage_margins.py --level case --stage place=$(CASES)/stage_margins/place \
		--final $(CASES)/stage_margins/final,stage margins)
	@$(call must_pass,TCL_FILES=$(CASES)/tcl_commands/good.tcl $(TCL_COMMANDS),tcl commands of good.tcl)
	@$(call must_fail,TCL_FILES=$(CASES)/tcl_commands/bad.tcl $(TCL_COMMANDS),tcl commands with undefined calls in bad.tcl)
	@$(call must_fail,TCL_FILES=$(CASES)/tcl_commands/unclosed.tcl $(TCL_COMMANDS),tcl commands of unclosed.tcl)
	$(MAKE) --no-print-directory check-cases-handoff
	python3 $(CASES)/rc_scaled_table.py --table $(KIT)/rc_ddc_channel_slow.tcl --scale 1.2 --out $(CASES_OUT)/rc_scaled/rc_slow.tcl
	@$(call must_fail,LEVEL=ddc_channel KIT=$(KIT) SDC=flow/sdc/ddc_channel_func.sdc ODB=build/ddc_channel/final.odb \
		RC=$(CASES_OUT)/rc_scaled/rc_slow.tcl THREADS=$(CHECKS_THREADS) REPORTS=$(CASES_OUT)/rc_scaled \
		timeout 3600 tclsh flow/checks/rc_correlation.tcl,rc correlation with the slow table scaled by 1.2)
	@$(call must_fail,LEVEL=ddc_top KIT=$(KIT) SDC=flow/sdc/ddc_top_func.sdc ODB=build/ddc_top/final.odb ABSTRACT= \
		REPORTS=$(CASES_OUT)/rc_no_view tclsh flow/checks/rc_correlation.tcl,rc correlation at the top without the channel views)
	rm -rf $(CASES_OUT)/rc_kit_channel_only && mkdir -p $(CASES_OUT)/rc_kit_channel_only && \
		cp $(KIT)/kit.tcl $(KIT)/rcx.rules $(KIT)/layers_*.tcl $(KIT)/rc_ddc_channel_*.tcl $(CASES_OUT)/rc_kit_channel_only/
	@$(call must_fail,LEVEL=ddc_top KIT=$(CASES_OUT)/rc_kit_channel_only SDC=flow/sdc/ddc_top_func.sdc ODB=build/ddc_top/final.odb \
		ABSTRACT=$(ABSTRACT) REPORTS=$(CASES_OUT)/rc_kit_channel_only/reports tclsh flow/checks/rc_correlation.tcl,rc correlation at the top with the channel's table alone)
	for fault in none no_units other_layers; do \
		python3 $(CASES)/rc_fit_case.py --out $(CASES_OUT)/rc_fit_$$fault --fault $$fault || exit 1; \
	done
	@$(call must_pass,python3 flow/checks/fit_rc.py --refit --odb ddc_channel=none --kit $(KIT) --work $(CASES_OUT)/rc_fit_none \
		--table $(CASES_OUT)/rc_fit_none.tcl,rc fit on a made-up channel)
	@for fault in no_units other_layers; do \
		$(call must_fail,python3 flow/checks/fit_rc.py --refit --odb ddc_channel=none --kit $(KIT) --work $(CASES_OUT)/rc_fit_$$fault \
			--table $(CASES_OUT)/rc_fit_$$fault.tcl,rc fit with $$fault); \
	done

# one flop's scan output forked into the scan inputs of two links, on the ECO's final netlist
check-cases-scan-fork:
	mkdir -p $(CASES_OUT)
	python3 $(CASES)/scan_fork.py --netlist $(CHECKS_ECO_BUILD)/final.v --first u_reg_file.overrange_by_band \
		--out $(CASES_OUT)/scan_fork.v
	@$(call must_fail,python3 flow/checks/scan_chains.py --top ddc_top --chains 18 --netlist $(CASES_OUT)/scan_fork.v \
		--channel-netlist $(CHANNEL_SIGNOFF)/layout/final.v --out $(CASES_OUT)/scan_fork,scan with a forked scan output)
	@$(call must_pass,python3 flow/checks/scan_chains.py --top ddc_top --chains 18 --netlist $(CHECKS_ECO_BUILD)/final.v \
		--channel-netlist $(CHANNEL_SIGNOFF)/layout/final.v --out $(CASES_OUT)/scan_eco --timeout 2400,scan of the ECO's netlist)

# one wire from a channel pin 20 um into the channel, on a copy of the top's routed database
check-cases-keep-out:
	mkdir -p $(CASES_OUT)/keep_out
	$(OPENROAD) -python -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CASES)/keep_out_wire.py \
		--odb build/ddc_top/final.odb --out $(CASES_OUT)/keep_out/wire.odb
	@$(call must_fail,$(OPENROAD) -python -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/keep_out.py \
		--odb $(CASES_OUT)/keep_out/wire.odb --report $(CASES_OUT)/keep_out/wire.tsv,keep-out with a wire into u_channel1)
	@$(call must_pass,$(OPENROAD) -python -no_init -no_splash -threads $(CHECKS_THREADS) -exit flow/checks/keep_out.py \
		--odb build/ddc_top/final.odb --report $(CASES_OUT)/keep_out/whole.tsv,keep-out of the top as routed)

# a few cells around one reset port, and release 1.1's synthesized top, whose register port takes the register reset
RESET_DATA_CASE := python3 flow/checks/reset_data.py --top rdc_case --reset-port rst_n --sync-instance u_alive \
	--blackbox ddc_block:rst_n
check-cases-reset-data:
	@$(call must_pass,$(RESET_DATA_CASE) --netlist $(CASES)/reset_data/good.v,reset data of good.v)
	@$(call must_fail,$(RESET_DATA_CASE) --netlist $(CASES)/reset_data/bad.v,reset data with three flops without reset taking rst_n)
	@$(call must_fail,$(RESET_DATA_CASE) --netlist $(CASES)/reset_data/unknown.v,reset data with a cell the Liberty lacks)
	@$(call must_fail,$(RESET_DATA_CASE) --netlist $(CASES)/reset_data/none.v,reset data without its netlist)
	@$(call must_fail,$(RESET_DATA_CASE) --netlist $(CASES)/reset_data/good.v --liberty $(CASES)/reset_data/none.lib,reset data without its Liberty)
	@$(call must_fail,python3 flow/checks/reset_data.py --top ddc_top --netlist build/ddc_top/1_synth.v --design designs/ddc_top.json,reset data of release 1.1's synthesized top)

# release 1.2's sources with release 1.1's register port, which serves a read held high from power-up in about one
# start in four
check-cases-power-up:
	$(MAKE) --no-print-directory eco-sources
	rm -rf $(CASES_OUT)/power_up
	mkdir -p $(CASES_OUT)/power_up/tests
	cp -r build/eco/rtl build/eco/tb $(CASES_OUT)/power_up/
	cp -r build/eco/tests/cases $(CASES_OUT)/power_up/tests/
	patch -s -R -p1 -d $(CASES_OUT)/power_up < eco/reg_port_rtl.patch
	sed 's#build/eco/#$(CASES_OUT)/power_up/#g' designs/ddc_top_eco.json > $(CASES_OUT)/power_up/design.json
	@$(call must_fail,python3 flow/checks/power_up.py --design $(CASES_OUT)/power_up/design.json \
		--out $(CASES_OUT)/power_up/run --threads $(CHECKS_THREADS),power-up with release 1.1's register port)
