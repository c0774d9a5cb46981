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
.PHONY: FORCE kit synth floorplan scan pdn global_place place cts global_route detail_route eco final picture abstract ci-place clean-level signoff

# kit set-up
KIT_MACROS := $(filter RM_IHPSG13_%,$(sort $(foreach level,$(LEVELS),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(level).json"))["macros"]))'))))
KIT_INPUTS := $(SCRIPTS)/kit.py flow/rc_table.tcl $(wildcard flow/cells/*.txt) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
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
ddc_top_KEEP := ddc_broadcast ddc_bus_copy
ddc_top_BLACKBOXES := ddc_channel
# The top's logic gathers at the channels' north pins. At 0.35 its registers filled the first rows there and the
# global route overflowed in that gcell row, and at 0.25 it had no overflow.
ddc_top_DENSITY := 0.25
UTILIZATION := 0.52
ABC_PERIOD_PS := 8333
HOLD_MARGIN := 0.05
# Setup margins that each stage repairs to, derived per level from the movement between that stage and sign-off
# (flow/checks/derive_margins.py, table in the flow manual, section Stage margins); the top repairs nothing at
# global route.
ddc_channel_SETUP_MARGINS := PLACE_SETUP_MARGIN=0.50 CTS_SETUP_MARGIN=0.70 ROUTE_SETUP_MARGIN=0.40 ECO_SETUP_MARGIN=0.55
ddc_top_SETUP_MARGINS := PLACE_SETUP_MARGIN=0.80 CTS_SETUP_MARGIN=0.80 ROUTE_SETUP_MARGIN=1.15 ECO_SETUP_MARGIN=0.45
CONGESTION_ITERATIONS := 0
CTS_BUFFER_DISTANCE := 100
ROUTE_CONGESTION_ITERATIONS := 50

# the top reads the routed channel's abstract, or with CHANNEL_ABSTRACT=placed the early one from 6_place
CHANNEL_ABSTRACT ?= routed
ABSTRACT := build/ddc_channel/$(if $(filter placed,$(CHANNEL_ABSTRACT)),6,11)_abstract

# one pass of this template per level; every stage stamps the content of its inputs
define level_rules
$(1)_DESIGN := designs/$(1).json
$(1)_RTL := $$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')
$(1)_SDC := flow/sdc/$(1)_func.sdc
$(1)_SHIFT_SDC := flow/sdc/$(1)_shift.sdc
$(1)_ENV := LEVEL=$(1) BUILD=build/$(1) KIT=$(KIT) THREADS=$(THREADS) SDC=$$($(1)_SDC) ABSTRACT=$(ABSTRACT) \
	DENSITY=$$($(1)_DENSITY) UTILIZATION=$(UTILIZATION) HOLD_MARGIN=$(HOLD_MARGIN) $$($(1)_SETUP_MARGINS) \
	CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS)
$(1)_OPENROAD := $$($(1)_ENV) $(OPENROAD) -no_init -threads $(THREADS) -exit
# steps of the top alone, which the channel's stages do not read
$(1)_OWN := $(if $(filter ddc_top,$(1)),$(SCRIPTS)/top.tcl)

build/$(1)/1_synth.sum: $(KIT)/kit.sum FORCE
	@$(STAMP) $$@ $(KIT)/kit.sum $(SCRIPTS)/synth.tcl $(SCRIPTS)/synth_report.py $$($(1)_DESIGN) $$($(1)_RTL) -- \
		KEEP="$$($(1)_KEEP)" BLACKBOXES="$$($(1)_BLACKBOXES)" ABC_PERIOD_PS=$(ABC_PERIOD_PS)
build/$(1)/1_synth.v: build/$(1)/1_synth.sum $(KIT)/kit.tcl
	LEVEL=$(1) BUILD=build/$(1) KIT=$(KIT) RTL="$$($(1)_RTL)" KEEP_MODULES="$$($(1)_KEEP)" \
		BLACKBOXES="$$($(1)_BLACKBOXES)" ABC_PERIOD_PS=$(ABC_PERIOD_PS) \
		$(YOSYS) -q -l build/$(1)/1_synth.log -c $(SCRIPTS)/synth.tcl
	$(PYTHON) $(SCRIPTS)/synth_report.py build/$(1)/1_synth_stat.json $(KIT)/kit.tcl build/$(1)/1_synth.json build/$(1)/1_synth_report.txt $$($(1)_KEEP)

# the outlines read both levels' synthesis, so both stamps come first (a clean checkout has neither)
build/$(1)/2_floorplan.sum: build/ddc_channel/1_synth.sum build/ddc_top/1_synth.sum $(2) FORCE
	@$(STAMP) $$@ build/$(1)/1_synth.sum build/ddc_channel/1_synth.sum build/ddc_top/1_synth.sum \
		$(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/outline.py $(SCRIPTS)/floorplan.py \
		$$($(1)_SDC) $(2) -- UTILIZATION=$(UTILIZATION) DENSITY=$$($(1)_DENSITY)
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
	@$(STAMP) $$@ build/$(1)/5_global_place.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/spine.tcl $(SCRIPTS)/reset_tree.tcl $(SCRIPTS)/picture.py -- \
		HOLD_MARGIN=$(HOLD_MARGIN) $$($(1)_SETUP_MARGINS)
build/$(1)/6_place.odb: build/$(1)/6_place.sum build/$(1)/5_global_place.odb
	$$($(1)_OPENROAD) -log build/$(1)/6_place.log $(SCRIPTS)/place.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/6_place.log
	klayout -zz -r $(SCRIPTS)/picture.py -rd build=build/$(1) -rd stage=6_place -rd abstract=$(ABSTRACT).lef \
		> build/$(1)/6_picture.log 2>&1

build/$(1)/6_congestion.log: build/$(1)/6_place.odb $(SCRIPTS)/congestion.tcl
	$$($(1)_ENV) CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) $(OPENROAD) -no_init -threads $(THREADS) -exit -log $$@.tmp $(SCRIPTS)/congestion.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py $$@.tmp
	mv $$@.tmp $$@

build/$(1)/7_cts.sum: build/$(1)/6_place.sum FORCE
	@$(STAMP) $$@ build/$(1)/6_place.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/spine.tcl $(SCRIPTS)/cts.tcl $$($(1)_OWN) -- \
		CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) HOLD_MARGIN=$(HOLD_MARGIN) $$($(1)_SETUP_MARGINS)
build/$(1)/7_cts.odb: build/$(1)/7_cts.sum build/$(1)/6_place.odb
	$$($(1)_OPENROAD) -log build/$(1)/7_cts.log $(SCRIPTS)/cts.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/7_cts.log

build/$(1)/8_global_route.sum: build/$(1)/7_cts.sum FORCE
	@$(STAMP) $$@ build/$(1)/7_cts.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/spine.tcl $(SCRIPTS)/global_route.tcl $$($(1)_OWN) -- \
		ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS) HOLD_MARGIN=$(HOLD_MARGIN) $$($(1)_SETUP_MARGINS)
build/$(1)/8_global_route.odb: build/$(1)/8_global_route.sum build/$(1)/7_cts.odb
	$$($(1)_OPENROAD) -log build/$(1)/8_global_route.log $(SCRIPTS)/global_route.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py --allow RSZ-0074 build/$(1)/8_global_route.log

build/$(1)/9_detail_route.sum: build/$(1)/8_global_route.sum FORCE
	@$(STAMP) $$@ build/$(1)/8_global_route.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/detail_route.tcl
build/$(1)/9_detail_route.odb: build/$(1)/9_detail_route.sum build/$(1)/8_global_route.odb
	$$($(1)_OPENROAD) -log build/$(1)/9_detail_route.log $(SCRIPTS)/detail_route.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/9_detail_route.log

build/$(1)/9_eco.sum: build/$(1)/9_detail_route.sum FORCE
	@$(STAMP) $$@ build/$(1)/9_detail_route.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/eco_extract.tcl \
		$(SCRIPTS)/eco.tcl $(SCRIPTS)/corner_spef.tcl -- HOLD_MARGIN=$(HOLD_MARGIN) $$($(1)_SETUP_MARGINS)
build/$(1)/9_eco.odb: build/$(1)/9_eco.sum build/$(1)/9_detail_route.odb
	$$($(1)_OPENROAD) -log build/$(1)/9_eco_extract.log $(SCRIPTS)/eco_extract.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/9_eco_extract.log
	$$($(1)_OPENROAD) -log build/$(1)/9_eco.log $(SCRIPTS)/eco.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py --allow DRT-1010 --allow RSZ-0074 build/$(1)/9_eco.log

build/$(1)/10_final.sum: build/$(1)/9_eco.sum FORCE
	@$(STAMP) $$@ build/$(1)/9_eco.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/repair.tcl $(SCRIPTS)/final.tcl $(SCRIPTS)/corner_spef.tcl $(SCRIPTS)/gds.py $(SCRIPTS)/fill.py $$($(1)_OWN) $(4)
build/$(1)/final.gds: build/$(1)/10_final.sum build/$(1)/9_eco.odb $(5)
	$$($(1)_OPENROAD) -log build/$(1)/10_final.log $(SCRIPTS)/final.tcl
	$(PYTHON) $(SCRIPTS)/check_log.py build/$(1)/10_final.log
	klayout -zz -r $(SCRIPTS)/gds.py -rd build=build/$(1) $(6) > build/$(1)/10_gds.log 2>&1 || { cat build/$(1)/10_gds.log; exit 1; }
	klayout -zz -r $(SCRIPTS)/fill.py -rd build=build/$(1) > build/$(1)/10_fill.log 2>&1 || { cat build/$(1)/10_fill.log; exit 1; }
endef

$(eval $(call level_rules,ddc_channel,,,,,))
$(eval $(call level_rules,ddc_top,$(ABSTRACT).sum,$(ABSTRACT).lef,build/ddc_channel/10_final.sum,build/ddc_channel/final.gds,-rd blocks=$(ABSTRACT).lef:build/ddc_channel/final.gds))

# channel abstracts, one corner a session, from an SDC without a driving cell on the clock: the early one from
# the placed channel, and the one that sign-off names from the routed channel
build/ddc_channel/6_abstract.sum: build/ddc_channel/6_place.sum FORCE
	@$(STAMP) $@ build/ddc_channel/6_place.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract.tcl $(SCRIPTS)/antenna_lef.py
build/ddc_channel/6_abstract.lef: build/ddc_channel/6_abstract.sum build/ddc_channel/6_place.odb
	for corner in fast typ slow; do \
		ABSTRACT_VIEW=1 ABSTRACT_SOURCE=6_place ABSTRACT=build/ddc_channel/6_abstract CORNER=$$corner \
			$(ddc_channel_OPENROAD) -log build/ddc_channel/6_abstract_$$corner.log $(SCRIPTS)/abstract.tcl || exit 1; \
		$(PYTHON) $(SCRIPTS)/check_log.py build/ddc_channel/6_abstract_$$corner.log || exit 1; \
	done
	ODB=build/ddc_channel/6_place.odb LEF=$@ $(OPENROAD) -python -no_init -exit -log build/ddc_channel/6_abstract_antenna.log \
		$(SCRIPTS)/antenna_lef.py
	$(PYTHON) $(SCRIPTS)/check_log.py build/ddc_channel/6_abstract_antenna.log

build/ddc_channel/11_abstract.sum: build/ddc_channel/10_final.sum FORCE
	@$(STAMP) $@ build/ddc_channel/10_final.sum $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract.tcl $(SCRIPTS)/antenna_lef.py
build/ddc_channel/11_abstract.lef: build/ddc_channel/11_abstract.sum build/ddc_channel/final.gds
	for corner in fast typ slow; do \
		ABSTRACT_VIEW=1 ABSTRACT_SOURCE=final ABSTRACT=build/ddc_channel/11_abstract CORNER=$$corner \
			$(ddc_channel_OPENROAD) -log build/ddc_channel/11_abstract_$$corner.log $(SCRIPTS)/abstract.tcl || exit 1; \
		$(PYTHON) $(SCRIPTS)/check_log.py build/ddc_channel/11_abstract_$$corner.log || exit 1; \
	done
	ODB=build/ddc_channel/final.odb LEF=$@ $(OPENROAD) -python -no_init -exit -log build/ddc_channel/11_abstract_antenna.log \
		$(SCRIPTS)/antenna_lef.py
	$(PYTHON) $(SCRIPTS)/check_log.py build/ddc_channel/11_abstract_antenna.log

# the routed layout's picture for the records (runs/)
build/%/final.png: build/%/final.gds $(SCRIPTS)/picture_routed.py
	klayout -zz -r $(SCRIPTS)/picture_routed.py -rd build=build/$* -rd abstract=$(ABSTRACT).lef > build/$*/final_picture.log 2>&1

# targets for LEVEL
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
scan: build/$(LEVEL)/3_scan.odb
pdn: build/$(LEVEL)/4_pdn.odb
global_place: build/$(LEVEL)/5_global_place.odb
place: build/$(LEVEL)/6_place.odb build/$(LEVEL)/6_congestion.log
cts: build/$(LEVEL)/7_cts.odb
global_route: build/$(LEVEL)/8_global_route.odb
detail_route: build/$(LEVEL)/9_detail_route.odb
eco: build/$(LEVEL)/9_eco.odb
final: build/$(LEVEL)/final.gds
picture: build/$(LEVEL)/final.png
abstract: $(ABSTRACT).lef

ci-place:
	$(MAKE) LEVEL=ddc_channel global_place

clean-level:
	rm -rf build/$(LEVEL)

# Both levels rebuilt to GDS, release 1.2's ECO applied to the top, all three signed off, then the project's own
# checks. The top and the ECO are signed off side by side once the channel, whose report both read, is done. This takes hours and is run
# outside CI. PROJECT_CHECKS names the target that runs the own checks, and is empty while none exists.
SIGNOFF_OUT ?= build/signoff
PROJECT_CHECKS ?= $(if $(wildcard flow/checks.mk),checks)

signoff:
	$(MAKE) LEVEL=ddc_channel final
	$(MAKE) CHANNEL_ABSTRACT=routed abstract
	$(MAKE) LEVEL=ddc_top CHANNEL_ABSTRACT=routed final
	$(MAKE) CHANNEL_ABSTRACT=routed eco
	status=0; \
	signoff run signoff/ddc_channel.toml --out $(SIGNOFF_OUT)/ddc_channel || status=1; \
	signoff run signoff/ddc_top.toml --out $(SIGNOFF_OUT)/ddc_top > $(SIGNOFF_OUT)/ddc_top.txt 2>&1 & top=$$!; \
	signoff run signoff/ddc_top_eco.toml --out $(SIGNOFF_OUT)/ddc_top_eco > $(SIGNOFF_OUT)/ddc_top_eco.txt 2>&1 & eco=$$!; \
	wait $$top || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_OUT)/ddc_top.txt $(SIGNOFF_OUT)/ddc_top_eco.txt; \
	$(if $(PROJECT_CHECKS),$(MAKE) --no-print-directory $(PROJECT_CHECKS) || status=1;) \
	exit $$status

include flow/ci.mk
include flow/checks.mk
include flow/handoff.mk
include flow/formal.mk
include flow/eco.mk
