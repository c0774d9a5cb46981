# Release 1.2: the overrange and register port ECO on the top's routed database of release 1.1. The released sources stay as they
# are, and the patches in eco/ are applied to a copy under build/eco.
ECO_SOURCES := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-sources eco-synth eco eco-picture

$(ECO_SOURCES)/sources.sum: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.sum
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(ECO_SOURCES)/tests
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	cp -r tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	$(PYTHON) $(ECO_SOURCES)/model/cases_top.py overrange
	touch $@

eco-sources: $(ECO_SOURCES)/applied

# the patched RTL synthesized as the top is, for equivalence with the ECO's netlist
ECO_BUILD := build/eco/ddc_top
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ddc_top_eco.json"))["files"]))')

$(ECO_BUILD)/1_synth.sum: $(KIT)/kit.sum $(ECO_SOURCES)/sources.sum FORCE
	@$(STAMP) $@ $(KIT)/kit.sum $(ECO_SOURCES)/sources.sum $(SCRIPTS)/synth.tcl $(SCRIPTS)/synth_report.py designs/ddc_top_eco.json -- \
		KEEP="$(ddc_top_KEEP)" BLACKBOXES="$(ddc_top_BLACKBOXES)" ABC_PERIOD_PS=$(ABC_PERIOD_PS)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sum $(ECO_SOURCES)/applied $(KIT)/kit.tcl
	LEVEL=ddc_top BUILD=$(ECO_BUILD) KIT=$(KIT) RTL="$(ECO_RTL)" KEEP_MODULES="$(ddc_top_KEEP)" \
		BLACKBOXES="$(ddc_top_BLACKBOXES)" ABC_PERIOD_PS=$(ABC_PERIOD_PS) \
		$(YOSYS) -q -l $(ECO_BUILD)/1_synth.log -c $(SCRIPTS)/synth.tcl
	$(PYTHON) $(SCRIPTS)/synth_report.py $(ECO_BUILD)/1_synth_stat.json $(KIT)/kit.tcl $(ECO_BUILD)/1_synth.json \
		$(ECO_BUILD)/1_synth_report.txt $(ddc_top_KEEP)

eco-synth: $(ECO_BUILD)/1_synth.v

# The ECO starts from the top's final database and its extraction, and writes its routed database under the name
# that the final stage reads. The final stage, GDS and fill are the flow's own, run in the ECO's build folder,
# whose name is the top's because the fill script names the GDS's top cell after it.
ECO_START := build/ddc_top/final.odb
ECO_ENV := $(ddc_top_ENV) BUILD=$(ECO_BUILD) START_DB=$(ECO_START) START_SPEF=build/ddc_top/final.spef \
	ECO_LOG=$(ECO_BUILD)/12_eco.log PYTHON=$(PYTHON)

$(ECO_BUILD)/12_eco.sum: build/ddc_top/10_final.sum FORCE
	@$(STAMP) $@ build/ddc_top/10_final.sum eco/overrange.tcl eco/reg_port.tcl eco/write_refusal.tcl eco/spef_without.py $(SCRIPTS)/load.tcl $(SCRIPTS)/repair.tcl \
		$(SCRIPTS)/top.tcl $(SCRIPTS)/corner_spef.tcl -- HOLD_MARGIN=$(HOLD_MARGIN)
$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/12_eco.sum build/ddc_top/final.gds
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) $(OPENROAD) -no_init -threads $(THREADS) -exit -log $(ECO_BUILD)/12_eco.log eco/overrange.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py --allow DRT-1010 --allow RSZ-0074 $(ECO_BUILD)/12_eco.log

$(ECO_BUILD)/10_final.sum: $(ECO_BUILD)/12_eco.sum FORCE
	@$(STAMP) $@ $(ECO_BUILD)/12_eco.sum $(SCRIPTS)/final.tcl $(SCRIPTS)/gds.py $(SCRIPTS)/fill.py
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/10_final.sum $(ECO_BUILD)/9_eco.odb build/ddc_channel/final.gds
	$(ECO_ENV) $(OPENROAD) -no_init -threads $(THREADS) -exit -log $(ECO_BUILD)/10_final.log $(SCRIPTS)/final.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py $(ECO_BUILD)/10_final.log
	klayout -zz -r $(SCRIPTS)/gds.py -rd build=$(ECO_BUILD) -rd blocks=$(ABSTRACT).lef:build/ddc_channel/final.gds \
		> $(ECO_BUILD)/10_gds.log 2>&1 || { cat $(ECO_BUILD)/10_gds.log; exit 1; }
	klayout -zz -r $(SCRIPTS)/fill.py -rd build=$(ECO_BUILD) > $(ECO_BUILD)/10_fill.log 2>&1 || { cat $(ECO_BUILD)/10_fill.log; exit 1; }

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/1_synth.v

# the ECO region and the die with every changed cell marked, for the run record
$(ECO_BUILD)/eco_region.png: $(ECO_BUILD)/final.gds eco/picture.py
	klayout -zz -r eco/picture.py -rd build=$(ECO_BUILD) -rd abstract=$(ABSTRACT).lef -rd out=$@ > $(ECO_BUILD)/eco_picture.log 2>&1 \
		|| { cat $(ECO_BUILD)/eco_picture.log; exit 1; }

eco-picture: $(ECO_BUILD)/eco_region.png
