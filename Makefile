LEVEL ?= ddc_channel
THREADS ?= 4

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
export TMPDIR ?= /tmp

SCRIPTS := flow/scripts
KIT := build/kit
STAMP := $(PYTHON) $(SCRIPTS)/stamp.py
LEVELS := ddc_channel ddc_top

.DELETE_ON_ERROR:
.PHONY: FORCE kit synth floorplan scan pdn global_place place abstract ci-place clean-level

# kit set-up
KIT_MACROS := $(filter RM_IHPSG13_%,$(sort $(foreach level,$(LEVELS),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(level).json"))["macros"]))'))))
KIT_INPUTS := $(SCRIPTS)/kit.py $(wildcard flow/cells/*.txt) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

$(KIT)/kit.sum: FORCE
	@$(STAMP) $@ $(KIT_INPUTS) -- MACROS="$(KIT_MACROS)"

$(KIT)/kit.tcl: $(KIT)/kit.sum
	$(PYTHON) $(SCRIPTS)/kit.py --out $(KIT) --cells flow/cells --macros $(KIT_MACROS)

kit: $(KIT)/kit.tcl

# settings by level
ddc_channel_KEEP := ddc_mac_lane
ddc_channel_BLACKBOXES :=
ddc_channel_DENSITY := 0.60
LANE_DENSITY := 0.55
ddc_top_KEEP := ddc_broadcast
ddc_top_BLACKBOXES := ddc_channel
ddc_top_DENSITY := 0.35
UTILIZATION := 0.52
ABC_PERIOD_PS := 8333
HOLD_MARGIN := 0.05
SETUP_MARGIN := 0.0
CONGESTION_ITERATIONS := 0

# one pass of this template per level; every stage stamps the content of its inputs
define level_rules
$(1)_DESIGN := designs/$(1).json
$(1)_RTL := $$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')
$(1)_SDC := flow/sdc/$(1)_func.sdc
$(1)_SHIFT_SDC := flow/sdc/$(1)_shift.sdc
$(1)_ENV := LEVEL=$(1) BUILD=build/$(1) KIT=$(KIT) THREADS=$(THREADS) SDC=$$($(1)_SDC) \
	DENSITY=$$($(1)_DENSITY) LANE_DENSITY=$(LANE_DENSITY) UTILIZATION=$(UTILIZATION) HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN)
$(1)_OPENROAD := $$($(1)_ENV) $(OPENROAD) -no_init -threads $(THREADS) -exit

build/$(1)/1_synth.sum: $(KIT)/kit.sum FORCE
	@$(STAMP) $$@ $(KIT)/kit.sum $(SCRIPTS)/synth.tcl $(SCRIPTS)/synth_report.py $$($(1)_DESIGN) $$($(1)_RTL) -- \
		KEEP="$$($(1)_KEEP)" BLACKBOXES="$$($(1)_BLACKBOXES)" ABC_PERIOD_PS=$(ABC_PERIOD_PS)
build/$(1)/1_synth.v: build/$(1)/1_synth.sum $(KIT)/kit.tcl
	LEVEL=$(1) BUILD=build/$(1) KIT=$(KIT) RTL="$$($(1)_RTL)" KEEP_MODULES="$$($(1)_KEEP)" \
		BLACKBOXES="$$($(1)_BLACKBOXES)" ABC_PERIOD_PS=$(ABC_PERIOD_PS) \
		$(YOSYS) -q -l build/$(1)/1_synth.log -c $(SCRIPTS)/synth.tcl
	$(PYTHON) $(SCRIPTS)/synth_report.py build/$(1)/1_synth_stat.json $(KIT)/kit.tcl build/$(1)/1_synth.json build/$(1)/1_synth_report.txt $$($(1)_KEEP)

build/$(1)/2_floorplan.sum: build/$(1)/1_synth.sum $(2) FORCE
	@$(STAMP) $$@ build/$(1)/1_synth.sum build/ddc_channel/1_synth.sum build/ddc_top/1_synth.sum \
		$(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/outline.py $(SCRIPTS)/floorplan.py $$($(1)_SDC) $(2) -- \
		UTILIZATION=$(UTILIZATION) LANE_DENSITY=$(LANE_DENSITY)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sum build/ddc_channel/1_synth.v build/ddc_top/1_synth.v $(3)
	$$($(1)_OPENROAD) -log build/$(1)/2_1_floorplan.log $(SCRIPTS)/floorplan.tcl
	$$($(1)_ENV) $(OPENROAD) -python -no_init -exit -log build/$(1)/2_2_macros_pins.log $(SCRIPTS)/floorplan.py
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/2_1_floorplan.log build/$(1)/2_2_macros_pins.log

build/$(1)/3_scan.sum: build/$(1)/2_floorplan.sum FORCE
	@$(STAMP) $$@ build/$(1)/2_floorplan.sum $(SCRIPTS)/scan.py
build/$(1)/3_scan.odb: build/$(1)/3_scan.sum build/$(1)/2_floorplan.odb
	$$($(1)_ENV) $(OPENROAD) -python -no_init -exit -log build/$(1)/3_scan.log $(SCRIPTS)/scan.py
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/3_scan.log

build/$(1)/4_pdn.sum: build/$(1)/3_scan.sum FORCE
	@$(STAMP) $$@ build/$(1)/3_scan.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/pdn.tcl
build/$(1)/4_pdn.odb: build/$(1)/4_pdn.sum build/$(1)/3_scan.odb
	$$($(1)_OPENROAD) -log build/$(1)/4_pdn.log $(SCRIPTS)/pdn.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/4_pdn.log

build/$(1)/5_global_place.sum: build/$(1)/4_pdn.sum FORCE
	@$(STAMP) $$@ build/$(1)/4_pdn.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/global_place.tcl $(SCRIPTS)/stitch.py -- \
		DENSITY=$$($(1)_DENSITY)
build/$(1)/5_global_place.odb: build/$(1)/5_global_place.sum build/$(1)/4_pdn.odb
	$$($(1)_OPENROAD) -log build/$(1)/5_1_global_place.log $(SCRIPTS)/global_place.tcl
	$$($(1)_ENV) $(OPENROAD) -python -no_init -exit -log build/$(1)/5_2_stitch.log $(SCRIPTS)/stitch.py
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/5_1_global_place.log build/$(1)/5_2_stitch.log

build/$(1)/6_place.sum: build/$(1)/5_global_place.sum FORCE
	@$(STAMP) $$@ build/$(1)/5_global_place.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/picture.py -- \
		HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN)
build/$(1)/6_place.odb: build/$(1)/6_place.sum build/$(1)/5_global_place.odb
	$$($(1)_OPENROAD) -log build/$(1)/6_place.log $(SCRIPTS)/place.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/6_place.log
	klayout -zz -r $(SCRIPTS)/picture.py -rd build=build/$(1) -rd stage=6_place > build/$(1)/6_picture.log 2>&1

build/$(1)/6_congestion.log: build/$(1)/6_place.odb $(SCRIPTS)/congestion.tcl
	CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) $$($(1)_OPENROAD) -log $$@.tmp $(SCRIPTS)/congestion.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call level_rules,ddc_channel,,))
$(eval $(call level_rules,ddc_top,build/ddc_channel/7_abstract.sum,build/ddc_channel/7_abstract_slow.lib))

# channel abstract for the top, one corner a session
build/ddc_channel/7_abstract.sum: build/ddc_channel/6_place.sum FORCE
	@$(STAMP) $@ build/ddc_channel/6_place.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract.tcl
build/ddc_channel/7_abstract_slow.lib: build/ddc_channel/7_abstract.sum build/ddc_channel/6_place.odb
	for corner in fast slow; do \
		CORNER=$$corner $(ddc_channel_OPENROAD) -log build/ddc_channel/7_abstract_$$corner.log $(SCRIPTS)/abstract.tcl || exit 1; \
	done

# targets for LEVEL
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
scan: build/$(LEVEL)/3_scan.odb
pdn: build/$(LEVEL)/4_pdn.odb
global_place: build/$(LEVEL)/5_global_place.odb
place: build/$(LEVEL)/6_place.odb build/$(LEVEL)/6_congestion.log
abstract: build/ddc_channel/7_abstract_slow.lib

ci-place:
	$(MAKE) LEVEL=ddc_channel global_place

clean-level:
	rm -rf build/$(LEVEL)

include flow/ci.mk
include flow/checks.mk
