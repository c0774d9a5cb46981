# hand-off of both levels to chip integration, in $(HANDOFF_OUT)/LEVEL
# HANDOFF_BUILD and SIGNOFF_OUT may name the build of another checkout.
HANDOFF_BUILD ?= build
# The top is handed off from release 1.2's ECO layout and its sign-off run, under the name ddc_top. HANDOFF_TOP=ddc_top
# writes release 1.1's top instead. The channel is the same in both.
HANDOFF_TOP ?= ddc_top_eco
ddc_channel_HANDOFF_SOURCE := ddc_channel
ddc_top_HANDOFF_SOURCE = $(HANDOFF_TOP)
# the build folder of each source
ddc_channel_HANDOFF_FOLDER := ddc_channel
ddc_top_HANDOFF_FOLDER = $(if $(filter ddc_top_eco,$(HANDOFF_TOP)),eco/ddc_top,ddc_top)
HANDOFF_OUT ?= build/handoff
HANDOFF_KIT ?= $(HANDOFF_BUILD)/kit
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
# sign-off's record tolerance for a slack, 2% of the 8.333 ns period
HANDOFF_TOLERANCE := 0.167

# ports compared with the routed level, and the clock each counts from
ddc_channel_HANDOFF_CLOCKS := clk_sample 8.333
ddc_channel_HANDOFF_PORTS := * clk_sample
ddc_channel_HANDOFF_EXCLUDE := clk_sample test_mode
ddc_channel_HANDOFF_LOAD := 0.125
ddc_top_HANDOFF_CLOCKS := clk_sample 8.333 clk_reg 20.0
# The resets and scan ports are left out: the SDC bounds them by set_max_delay, which the view is written with and
# the comparison's own constraints do not hold.
ddc_top_HANDOFF_PORTS := adc* clk_sample seq_* clk_sample acq_* clk_sample scan_en clk_sample reg_* clk_reg
ddc_top_HANDOFF_EXCLUDE :=
ddc_top_HANDOFF_LOAD := 0.020

# the channel's LEF is the flow's, which the top's sign-off read; the top's LEF and every view are written here
ddc_channel_HANDOFF_COLLECT = --lef build/ddc_channel/11_abstract.lef --lef-signoff $(SIGNOFF_OUT)/$(HANDOFF_TOP)
ddc_top_HANDOFF_COLLECT :=
# the manifest names the database that each written view comes from
ddc_channel_HANDOFF_WRITTEN = --written 'lib/*.lib=flow/handoff/view.tcl on $(HANDOFF_SIGNED)/layout/final.odb'
ddc_top_HANDOFF_WRITTEN = --written 'lib/*.lib=flow/handoff/view.tcl on $(HANDOFF_SIGNED)/layout/final.odb' \
	--written 'ddc_top.lef=flow/handoff/lef.tcl flow/scripts/antenna_lef.py on $(HANDOFF_SOURCE)/final.odb'
# The top's LEF obstructs the die on every layer in use, open only around its pins: 5 um is the spacing of the
# 10 um TopMetal2 supply straps.
ddc_channel_HANDOFF_VIEWS := --antenna
ddc_top_HANDOFF_VIEWS := --antenna --whole-obstruction 5

# a level's folders and its blocks' views, for the recipes below ($$name is the corner's sign-off name)
HANDOFF_WORK = $(HANDOFF_OUT)/work/$*
HANDOFF_FILES = $(HANDOFF_WORK)/files
HANDOFF_SOURCE = $(HANDOFF_BUILD)/$($*_HANDOFF_FOLDER)
HANDOFF_SIGNED = $(SIGNOFF_OUT)/$($*_HANDOFF_SOURCE)
HANDOFF_BLOCKS = $(if $(filter ddc_top,$*),$(HANDOFF_OUT)/ddc_channel/lib/ddc_channel_$$name.lib)
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-ddc_channel handoff-ddc_top check-cases-handoff integration-figures

handoff: handoff-ddc_channel handoff-ddc_top

# the top's views read the channel's
handoff-ddc_top: handoff-ddc_channel

# The views are written from sign-off's copy of the database, whose names match its SPEF. The folder is moved into
# place once the manifest is written.
handoff-ddc_channel handoff-ddc_top: handoff-%:
	rm -rf $(HANDOFF_OUT)/$* $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) flow/handoff/collect.py --level $* --config signoff/$($*_HANDOFF_SOURCE).toml --build $(HANDOFF_BUILD) \
		--signoff $(HANDOFF_SIGNED) --corners "$(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair))))" \
		$($*_HANDOFF_COLLECT) --out $(HANDOFF_FILES) --sources $(HANDOFF_WORK)/sources.json

	$(if $(filter ddc_top,$*),ODB=$(HANDOFF_SOURCE)/final.odb LEF=$(HANDOFF_FILES)/$*.lef \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lef.log flow/handoff/lef.tcl && \
		$(PYTHON) $(SCRIPTS)/check_log.py $(HANDOFF_WORK)/lef.log)
	$(if $(filter ddc_top,$*),ODB=$(HANDOFF_SOURCE)/final.odb LEF=$(HANDOFF_FILES)/$*.lef \
		$(OPENROAD) -python -no_init -exit -log $(HANDOFF_WORK)/lef_antenna.log $(SCRIPTS)/antenna_lef.py && \
		$(PYTHON) $(SCRIPTS)/check_log.py $(HANDOFF_WORK)/lef_antenna.log)

	mkdir -p $(HANDOFF_FILES)/lib
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; name=$${pair#*:}; \
		ABSTRACT_VIEW=1 LEVEL=$* KIT=$(HANDOFF_KIT) CORNER=$$corner ODB=$(HANDOFF_SIGNED)/layout/final.odb \
			SPEF=$(HANDOFF_FILES)/spef/$*_$$name.spef SDC=flow/sdc/$*_func.sdc BLOCK_LIBS="$(HANDOFF_BLOCKS)" \
			WORK=$(HANDOFF_WORK) LIB=$(HANDOFF_FILES)/lib/$*_$$name.lib \
			$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/view_$$corner.log flow/handoff/view.tcl || exit 1; \
		$(PYTHON) $(SCRIPTS)/check_log.py $(HANDOFF_WORK)/view_$$corner.log || exit 1; \
	done

	$(PYTHON) flow/handoff/check_views.py --level $* --netlist $(HANDOFF_FILES)/$*.v --lef $(HANDOFF_FILES)/$*.lef \
		--def $(HANDOFF_SIGNED)/layout/final.def --kit $(HANDOFF_KIT) $($*_HANDOFF_VIEWS) \
		$(foreach pair,$(HANDOFF_CORNERS),--lib $(subst :,=$(HANDOFF_FILES)/lib/$*_,$(pair)).lib)

	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; name=$${pair#*:}; \
		$(PYTHON) flow/handoff/compare_view.py --top $* --netlist $(HANDOFF_FILES)/$*.v \
			--odb $(HANDOFF_SIGNED)/layout/final.odb --spef $(HANDOFF_FILES)/spef/$*_$$name.spef --kit $(HANDOFF_KIT) \
			--corner $$corner --libs "$(HANDOFF_BLOCKS)" --view $(HANDOFF_FILES)/lib/$*_$$name.lib \
			--clocks "$($*_HANDOFF_CLOCKS)" --ports "$($*_HANDOFF_PORTS)" --exclude "$($*_HANDOFF_EXCLUDE)" \
			--constants "test_mode 0" --driver sg13g2_buf_4 --load $($*_HANDOFF_LOAD) \
			--tolerance $(HANDOFF_TOLERANCE) --threads $(HANDOFF_THREADS) --work $(HANDOFF_WORK)/compare_$$corner \
			|| exit 1; \
	done

	$(PYTHON) flow/handoff/manifest.py --level $* --folder $(HANDOFF_FILES) --sources $(HANDOFF_WORK)/sources.json \
		$($*_HANDOFF_WRITTEN) --build $(HANDOFF_BUILD)
	mv $(HANDOFF_FILES) $(HANDOFF_OUT)/$*

# the figures of doc/integration.rst, from the build and its sign-off runs
integration-figures:
	$(PYTHON) flow/handoff/figures.py --build $(HANDOFF_BUILD) --signoff $(SIGNOFF_OUT) --kit $(HANDOFF_KIT) \
		--corners "$(filter-out typ:%,$(HANDOFF_CORNERS))" --openroad $(OPENROAD) --threads $(HANDOFF_THREADS) \
		--work $(HANDOFF_OUT)/work/figures --out $(HANDOFF_OUT)/integration_figures.txt

# each hand-off check on its bad inputs, which must fail, and on the good twin
HANDOFF_CASES := $(CASES_OUT)/handoff
CASE_LEVEL := $(HANDOFF_CASES)/case
case_views = $(PYTHON) flow/handoff/check_views.py --level handoff_case --netlist $(CASE_LEVEL)/case.v \
	--def $(CASE_LEVEL)/case.def --lef $(CASE_LEVEL)/$(1).lef --kit $(HANDOFF_KIT) \
	--lib slow=$(CASE_LEVEL)/lib/case_slow.lib --lib typ=$(CASE_LEVEL)/lib/case_typ.lib \
	--lib fast=$(CASE_LEVEL)/lib/$(2).lib
case_compare = $(PYTHON) flow/handoff/compare_view.py --top handoff_case --netlist $(CASE_LEVEL)/case.v \
	--spef $(CASE_LEVEL)/case.spef --kit $(HANDOFF_KIT) --corner slow --view $(CASE_LEVEL)/lib/$(1).lib \
	--clocks "clk 8.333" --ports "* clk" --exclude clk --driver sg13g2_buf_4 --load 0.020 \
	--tolerance $(HANDOFF_TOLERANCE) --work $(HANDOFF_CASES)/compare_$(1)
case_collect = $(PYTHON) flow/handoff/collect.py --level case --config $(HANDOFF_CASES)/tree_$(1)/case.toml \
	--build $(HANDOFF_CASES)/tree_$(1)/build --signoff $(HANDOFF_CASES)/tree_$(1)/build/signoff/case \
	--corners "slow_1p08V_125C fast_1p32V_m40C" --out $(HANDOFF_CASES)/tree_$(1)/out \
	--sources $(HANDOFF_CASES)/tree_$(1)/sources.json
case_manifest = $(PYTHON) flow/handoff/manifest.py --level case --folder $(HANDOFF_CASES)/tree_none/out \
	--sources $(HANDOFF_CASES)/tree_none/sources.json --build $(HANDOFF_CASES)/tree_none/build

check-cases-handoff:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	$(PYTHON) $(CASES)/handoff_case.py --kit $(HANDOFF_KIT) --out $(CASE_LEVEL)
	$(PYTHON) $(CASES)/handoff_scale_arc.py --lib $(CASE_LEVEL)/lib/case_slow.lib \
		--out $(CASE_LEVEL)/lib/case_slow_scaled.lib --pin q --factor 1.2
	@$(call must_pass,$(call case_views,case,case_fast),views of a small level)
	@$(call must_fail,$(call case_views,case,case_fast_two_corners),fast view written with the slow corner loaded)
	@$(call must_fail,$(call case_views,case_no_supply,case_fast),LEF without VSS)
	@$(call must_fail,$(call case_views,case,case_fast) --antenna,LEF without antenna figures)
	@$(call must_fail,$(call case_views,case,case_fast) --whole-obstruction 0.5,LEF with its obstruction 2 um short of the die)
	@$(call must_pass,$(call case_compare,case_slow),view against its netlist)
	@$(call must_fail,$(call case_compare,case_slow_scaled),view with its clock to output scaled by 1.2)

	for fault in none empty_spef changed_gds; do \
		$(PYTHON) $(CASES)/handoff_tree.py --out $(HANDOFF_CASES)/tree_$$fault --fault $$fault || exit 1; \
	done
	@$(call must_pass,$(call case_collect,none),hand-off of a whole sign-off folder)
	@$(call must_fail,$(call case_collect,empty_spef),hand-off with an empty SPEF)
	@$(call must_fail,$(call case_collect,changed_gds),hand-off of a GDS written after sign-off)
	@$(call must_pass,$(case_manifest),manifest of the hand-off)
	touch $(HANDOFF_CASES)/tree_none/out/stray.txt
	@$(call must_fail,$(case_manifest),manifest with a file that no step made)

	@$(call must_fail,LEVEL=ddc_channel KIT=$(HANDOFF_KIT) CORNER=slow BLOCK_LIBS= \
		ODB=$(HANDOFF_BUILD)/ddc_channel/final.odb SPEF=$(HANDOFF_BUILD)/ddc_channel/final.spef \
		SDC=flow/sdc/ddc_channel_func.sdc WORK=$(HANDOFF_CASES) LIB=$(HANDOFF_CASES)/ddc_channel_slow.lib \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_CASES)/driven_clock.log flow/handoff/view.tcl,channel view without ABSTRACT_VIEW)
