# Sundress-RRE build: model, bench, synthesis, floorplan to placement, early sign-off

DESIGN := sundress_rre
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
THREADS ?= 4
export THREADS
# The detailed router's pass 0 ran at the same pace with 4 and 8 threads and in the
# same memory (35 GB), while 12 threads reached 47.7 GB and swapped
ROUTE_THREADS ?= 8
export ROUTE_THREADS
REPAIR_TIMING ?= 1
export REPAIR_TIMING

PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF := signoff run signoff/$(DESIGN).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_TCL := flow/settings.tcl flow/libraries.tcl flow/setup.tcl

# A stage is redone when the content of its inputs changes, not their dates. Each stage
# has a stamp of its scripts and settings, rewritten only when they change.
STAMPS := $(BUILD)/stamps
STAMP := python3 flow/stamp.py
FLOW_ENV := --env THREADS --env REPAIR_TIMING
SDC := constraints/func.sdc constraints/common.sdc

# Wall time and peak memory of each stage, in $(LOGS)/NAME.time
TIMED = /usr/bin/time -f "$(1) %e s %M kB" -o $(LOGS)/$(1).time

.PHONY: FORCE stage-times all model cases bench unit formal unit-no-read unit-close-ack design-json synth floorplan pdn global_place place image early \
	check-floorplan ci-flow signoff-ci place_repair cts global_route global_route_repair route route_repair reroute final views views-check views-check-test signoff layout-image clean \
	kit kit-test kit-extract

all: place_repair

# Model checking and testbench, from their own make fragments
MURPHI_MK := $(wildcard model/murphi/*.mk)
ifneq ($(MURPHI_MK),)
include $(MURPHI_MK)
else
model:
	@echo "model/murphi has no make fragment yet"; exit 1
endif

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
cases bench:
	@echo "tb/bench.mk is not there yet"; exit 1
endif

# Scan shift simulation of a gate netlist
include tests/scan/scan.mk

# design.json lists every RTL and bench file in a fixed order
design-json:
	python3 flow/design_files.py

# Synthesis
$(STAMPS)/synth: FORCE
	$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(FLOW_TCL)

$(BUILD)/synth.v: $(STAMPS)/synth
	mkdir -p $(LOGS)
	python3 flow/design_files.py --check || (echo "design.json is out of date: make design-json"; exit 1)
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.txt
	RTL_FILE_LIST=$(BUILD)/rtl_files.txt $(call TIMED,synth) yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	grep " cells$$" $(BUILD)/reports/synth_stat.txt

synth: $(BUILD)/synth.v

# Physical stages, one OpenROAD session each
$(STAMPS)/floorplan: FORCE
	$(STAMP) $@ flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)
	grep "^Floorplan: \(cells\|die\)" $(LOGS)/floorplan.log

$(STAMPS)/pdn: FORCE
	$(STAMP) $@ flow/pdn.tcl flow/pdn_grid.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(STAMPS)/pdn
	$(call TIMED,pdn) $(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)
	grep "^Power:" $(LOGS)/pdn.log

$(STAMPS)/global_place: FORCE
	$(STAMP) $@ flow/global_place.tcl flow/stage_regions.tcl flow/scan_stitch.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb $(STAMPS)/global_place
	$(call TIMED,global_place) $(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || (tail -20 $(LOGS)/global_place.log; exit 1)
	grep "^Scan:" $(LOGS)/global_place.log

$(STAMPS)/place: FORCE
	$(STAMP) $@ flow/detail_place.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/place.odb: $(BUILD)/global_place.odb $(STAMPS)/place
	$(call TIMED,place) $(OPENROAD) flow/detail_place.tcl > $(LOGS)/detail_place.log 2>&1 || (tail -20 $(LOGS)/detail_place.log; exit 1)
	head -4 $(BUILD)/reports/place_timing.txt

$(STAMPS)/place_repair: FORCE
	$(STAMP) $@ flow/place_repair.tcl flow/clock_gate_split.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/place_repair.odb: $(BUILD)/place.odb $(STAMPS)/place_repair
	$(call TIMED,place_repair) $(OPENROAD) flow/place_repair.tcl > $(LOGS)/place_repair.log 2>&1 || (tail -20 $(LOGS)/place_repair.log; exit 1)
	head -3 $(BUILD)/reports/place_repair_timing.txt

place_repair: $(BUILD)/place_repair.odb

# Placed picture
doc/images/place.png: $(BUILD)/place_repair.odb flow/layout_image.py
	openroad -python -exit flow/layout_image.py $(BUILD)/place_repair.odb $@ --scale 2 > $(LOGS)/image.log 2>&1

# Routed picture from the GDS, metal layers M3 to M7
doc/images/layout.png: $(BUILD)/final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py $(BUILD)/final.gds $@ > $(LOGS)/gds_image.log 2>&1

image: doc/images/place.png
layout-image: doc/images/layout.png

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

# Checks on the placed design
check-floorplan: $(BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py

early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early -j $(THREADS)

# CI: the flow through placement, its own checks, then early sign-off
ci-flow: $(BUILD)/place.odb
	$(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1; status=$$?; grep "^CI:" $(LOGS)/ci_checks.log; exit $$status
	! grep "STA-[0-9]*\].*not found" $(LOGS)/ci_checks.log
	openroad -python -exit scripts/check_floorplan.py
	SCAN_ENABLE_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_scan_enable.tcl > $(LOGS)/check_scan_enable.log 2>&1; status=$$?; grep "^Scan enable:" $(LOGS)/check_scan_enable.log | tail -4; exit $$status
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early -j $(THREADS)

signoff-ci:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/ci

# Clock tree, routing and the final database
$(STAMPS)/cts: FORCE
	$(STAMP) $@ flow/cts.tcl flow/clock_balance.tcl flow/macro_trim.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/cts.odb: $(BUILD)/place_repair.odb $(STAMPS)/cts
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	head -4 $(BUILD)/reports/cts_timing.txt

$(STAMPS)/global_route: FORCE
	$(STAMP) $@ flow/global_route.tcl flow/clock_balance.tcl flow/macro_trim.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/global_route.odb: $(BUILD)/cts.odb $(STAMPS)/global_route
	$(call TIMED,global_route) $(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	head -3 $(BUILD)/reports/global_route_timing.txt

$(STAMPS)/global_route_repair: FORCE
	$(STAMP) $@ flow/global_route_repair.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/global_route_repair.odb: $(BUILD)/global_route.odb $(STAMPS)/global_route_repair
	$(call TIMED,global_route_repair) $(OPENROAD) flow/global_route_repair.tcl > $(LOGS)/global_route_repair.log 2>&1 || (tail -20 $(LOGS)/global_route_repair.log; exit 1)
	head -3 $(BUILD)/reports/global_route_repair_timing.txt

$(STAMPS)/route: FORCE
	$(STAMP) $@ flow/detail_route.tcl flow/route_passes.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV) --env DROUTE_END_ITER --env ROUTE_THREADS

# The router's saved passes are kept under a key of the stage's inputs, so that a
# stopped route resumes only on the same database and settings
ROUTE_KEY = $$(cat $(1) | sha256sum | cut -c1-16)
ROUTE_PASSES = key=$(call ROUTE_KEY,$(2)); find $(BUILD)/$(1)_passes -mindepth 1 -maxdepth 1 ! -name $$key -exec rm -rf {} + 2>/dev/null; \
	export ROUTE_PASSES=$(BUILD)/$(1)_passes/$$key STAGE_LOG=$(LOGS)/$(1).log

$(BUILD)/route.odb: $(BUILD)/global_route_repair.odb $(STAMPS)/route
	$(call ROUTE_PASSES,route,$^); \
	$(call TIMED,route) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	grep "Number of violations" $(LOGS)/route.log | tail -1

$(STAMPS)/route_repair: FORCE
	$(STAMP) $@ flow/route_repair.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV)

$(BUILD)/route_repair.odb: $(BUILD)/route.odb $(STAMPS)/route_repair
	$(call TIMED,route_repair) $(OPENROAD) flow/route_repair.tcl > $(LOGS)/route_repair.log 2>&1 || (tail -20 $(LOGS)/route_repair.log; exit 1)
	grep "^Route repair" $(LOGS)/route_repair.log

$(STAMPS)/reroute: FORCE
	$(STAMP) $@ flow/reroute.tcl flow/route_passes.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV) --env DROUTE_END_ITER --env ROUTE_THREADS

$(BUILD)/reroute.odb: $(BUILD)/route_repair.odb $(STAMPS)/reroute
	$(call ROUTE_PASSES,reroute,$^); \
	$(call TIMED,reroute) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/reroute.tcl > $(LOGS)/reroute.log 2>&1 || (tail -20 $(LOGS)/reroute.log; exit 1)
	grep "Number of violations" $(LOGS)/reroute.log | tail -1

FINAL_FROM ?= reroute
export FINAL_FROM
$(STAMPS)/final: FORCE
	$(STAMP) $@ flow/final.tcl $(FLOW_TCL) $(SDC) $(FLOW_ENV) --env FINAL_FROM

$(BUILD)/final.odb: $(BUILD)/$(FINAL_FROM).odb $(STAMPS)/final
	$(call TIMED,final) $(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; exit 1)

$(STAMPS)/gds: FORCE
	$(STAMP) $@ flow/stream_gds.py

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds
	$(call TIMED,gds) $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@ > $(LOGS)/stream_gds.log 2>&1 || (tail -20 $(LOGS)/stream_gds.log; exit 1)
	tail -1 $(LOGS)/stream_gds.log

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
global_route_repair: $(BUILD)/global_route_repair.odb
route: $(BUILD)/route.odb
route_repair: $(BUILD)/route_repair.odb
reroute: $(BUILD)/reroute.odb
final: $(BUILD)/final.gds

clean:
	rm -rf $(BUILD)

stage-times:
	@cat $(LOGS)/*.time 2>/dev/null || echo "no stage has run"

FORCE:

# Unit tests of the RTL units, each a short Verilator bench of its own
unit:
	bash tests/unit/regs/run.sh
	bash tests/unit/receive/run.sh
	$(MAKE) -C tests/unit/ord_engine
	$(MAKE) -C tests/unit/late_completion
	$(MAKE) -C tests/unit/responder CRC=rtl

# Proofs that the surviving mutants change no output, each on a copy of its units
formal:
	bash tests/formal/done_buffer/run.sh
	bash tests/formal/context_order/run.sh
	bash tests/formal/hc_ready/run.sh
	bash tests/formal/stray_window/run.sh

# Unit tests of review weaknesses W4 and W6
unit-no-read:
	$(MAKE) -C tests/unit/no_read

unit-close-ack:
	$(MAKE) -C tests/unit/close_ack

# Hand-off views: GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC of
# each mode and pin order. Each corner runs in an OpenROAD session of its own, because
# with several corners loaded the fast Liberty took the slow clock-to-output. The slow
# session also writes the func SDC, LEF, netlist and pin order, and the shift session
# reads its SPEF.
VIEW_CORNERS := slow typical fast
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_pins.csv \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)

# $(1) build folder, $(2) extraction rules, $(3) corner, $(4) mode
VIEW_SESSION = mkdir -p $(1)/logs; \
	BUILD_DIR=$(1) EXTRACTION_RULES=$(2) VIEW_CORNER=$(3) VIEW_MODE=$(4) \
	/usr/bin/time -f "views_$(3)_$(4) %e s %M kB" -o $(1)/logs/views_$(3)_$(4).time \
	$(OPENROAD) flow/views.tcl > $(1)/logs/views_$(3)_$(4).log 2>&1 || { tail -20 $(1)/logs/views_$(3)_$(4).log; exit 1; }; \
	cat $(1)/logs/views_$(3)_$(4).time

# $(1) views folder
VIEWS_WRITTEN = cd $(1) && for file in $(VIEW_FILES); do test -s $$file || { echo "views: $(1)/$$file was not written"; exit 1; }; done; \
	ls -l $(VIEW_FILES)

VIEW_TCL := flow/views.tcl $(FLOW_TCL) constraints/func.sdc constraints/shift.sdc constraints/common.sdc
PLATFORM_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS := $(BUILD)/views

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(VIEW_TCL)
	$(call VIEW_SESSION,$(BUILD),$(PLATFORM_RULES),$*,func)

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_slow.lib
	$(call VIEW_SESSION,$(BUILD),$(PLATFORM_RULES),slow,shift)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(@D) && cp $< $@

# A view that a session did not write fails the target
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds
	$(call VIEWS_WRITTEN,$(VIEWS))

# Read-back of each Liberty view: a one-instance top timed through the block
# $(1) views folder, $(2) folder for the check's logs
VIEWS_CHECK = mkdir -p $(2); for corner in $(VIEW_CORNERS); do \
	LIBERTY=$(1)/$(DESIGN)_$$corner.lib SDC=$(1)/$(DESIGN)_func.sdc CHECK_DIR=$(2) \
	sta -no_init -no_splash -exit scripts/views_check.tcl > $(2)/$$corner.log 2>&1; status=$$?; \
	grep "^views-check" $(2)/$$corner.log || tail -5 $(2)/$$corner.log; \
	[ $$status -eq 0 ] || exit 1; done

views-check: views
	$(call VIEWS_CHECK,$(VIEWS),$(BUILD)/views_check)

# The read-back on damaged copies of the slow view, each of which must fail
views-check-test:
	bash tests/views/test_views_check.sh $(VIEWS)

# Whole sign-off: every check of the command, then the project's own scripts. It rebuilds
# everything from synthesis to GDS first, so it takes hours and runs outside CI.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
signoff: views
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || status=$$?; \
	tail -60 $(LOGS)/signoff.log; \
	bash scripts/own_checks.sh > $(LOGS)/own_checks.log 2>&1 || status=1; \
	cat $(LOGS)/own_checks.log; \
	exit $$status

# Kit update: banned cells, dont-use lists, RC estimate and extraction rules in build/kit
KIT := build/kit
kit:
	python3 flow/kit_update.py --out $(KIT)

# The kit update script on bad inputs, which must fail, and on the kit
kit-test:
	python3 tests/kit/test_kit_update.py

# Extraction of a routed database with the platform's rules and the kit's, compared
KIT_DATABASE ?= $(BUILD)/final.odb
KIT_CHECK := build/kit_check
kit-extract: kit
	mkdir -p $(KIT_CHECK)
	DATABASE=$(KIT_DATABASE) RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules SPEF=$(KIT_CHECK)/platform.spef \
		$(OPENROAD) tests/kit/extract.tcl > $(KIT_CHECK)/extract_platform.log 2>&1 || (tail -20 $(KIT_CHECK)/extract_platform.log; exit 1)
	DATABASE=$(KIT_DATABASE) RULES=$(KIT)/rcx_patterns.rules SPEF=$(KIT_CHECK)/kit.spef \
		$(OPENROAD) tests/kit/extract.tcl > $(KIT_CHECK)/extract_kit.log 2>&1 || (tail -20 $(KIT_CHECK)/extract_kit.log; exit 1)
	python3 tests/kit/compare_spef.py $(KIT_CHECK)/platform.spef $(KIT_CHECK)/kit.spef

# Kit update by ECO on the frozen database, in build/sundress_rre_eco. ECO_FROM names
# another routed database to try the stages on.
ECO := build/$(DESIGN)_eco
ECO_LOGS := $(ECO)/logs
ECO_FROM ?= $(BUILD)/final.odb
ECO_OPENROAD := BUILD_DIR=$(ECO) ECO_FROM=$(ECO_FROM) KIT_DIR=$(KIT) /usr/bin/time -f "%e s, %M kB peak" $(OPENROAD)
ECO_TCL := flow/eco_setup.tcl $(FLOW_TCL) $(KIT)/summary.txt

.PHONY: eco eco_timing eco_swap eco_repair eco_route eco_final eco-check eco-test signoff-eco eco-views eco-views-check

$(KIT)/summary.txt: flow/kit_update.py flow/libraries.tcl
	python3 flow/kit_update.py --out $(KIT)

$(ECO)/reports/eco_timing.txt: $(ECO_FROM) flow/eco_timing.tcl $(ECO_TCL)
	mkdir -p $(ECO_LOGS)
	$(ECO_OPENROAD) flow/eco_timing.tcl > $(ECO_LOGS)/eco_timing.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_timing.log; exit 1)
	cat $@; tail -1 $(ECO_LOGS)/eco_timing.log

$(ECO)/eco_swap.odb: $(ECO_FROM) flow/eco_swap.tcl $(ECO_TCL)
	mkdir -p $(ECO_LOGS)
	$(ECO_OPENROAD) flow/eco_swap.tcl > $(ECO_LOGS)/eco_swap.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_swap.log; exit 1)
	grep "^ECO swap: .* swapped" $(ECO_LOGS)/eco_swap.log; tail -1 $(ECO_LOGS)/eco_swap.log

ECO_REPAIR_TNS ?= 100
export ECO_REPAIR_TNS
$(ECO)/eco_repair.odb: $(ECO)/eco_swap.odb flow/eco_repair.tcl $(ECO_TCL)
	$(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/eco_repair.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_repair.log; exit 1)
	grep "^ECO repair: .* changed" $(ECO_LOGS)/eco_repair.log; tail -1 $(ECO_LOGS)/eco_repair.log

# The detailed route loads the whole block: the frozen flow's router needed about 45 GB
$(ECO)/eco_route.odb: $(ECO)/eco_repair.odb flow/eco_route.tcl flow/route_passes.tcl $(ECO_TCL)
	key=$(call ROUTE_KEY,$(ECO)/eco_repair.odb flow/eco_route.tcl flow/route_passes.tcl); \
	find $(ECO)/eco_route_passes -mindepth 1 -maxdepth 1 ! -name $$key -exec rm -rf {} + 2>/dev/null; \
	export ROUTE_PASSES=$(ECO)/eco_route_passes/$$key STAGE_LOG=$(ECO_LOGS)/eco_route.log; \
	$(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_LOGS)/eco_route.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_route.log; exit 1)
	grep "Number of violations" $(ECO_LOGS)/eco_route.log | tail -1; tail -1 $(ECO_LOGS)/eco_route.log

ECO_FINAL_FROM ?= eco_route
export ECO_FINAL_FROM
$(ECO)/final.odb: $(ECO)/$(ECO_FINAL_FROM).odb flow/eco_final.tcl $(ECO_TCL)
	$(ECO_OPENROAD) flow/eco_final.tcl > $(ECO_LOGS)/eco_final.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_final.log; exit 1)
	grep "^ECO final:" $(ECO_LOGS)/eco_final.log; tail -1 $(ECO_LOGS)/eco_final.log

$(ECO)/final.gds: $(ECO)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(ECO)/final.def $@ > $(ECO_LOGS)/stream_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/stream_gds.log; exit 1)
	tail -1 $(ECO_LOGS)/stream_gds.log

# Banned instances left, share of changed instances and SRAM places against the frozen database
eco-check: $(ECO)/final.odb
	openroad -python -exit -no_splash scripts/eco_checks.py --frozen $(ECO_FROM) --eco $(ECO)/final.odb --dont-use $(KIT)/dont_use.txt

# The ECO checks on bad inputs, each of which must fail
eco-test: $(KIT)/summary.txt
	bash tests/eco/test_eco_checks.sh $(ECO_FROM)

eco_timing: $(ECO)/reports/eco_timing.txt
eco_swap: $(ECO)/eco_swap.odb
eco_repair: $(ECO)/eco_repair.odb
eco_route: $(ECO)/eco_route.odb
eco_final: $(ECO)/final.gds
eco: eco_timing eco_final eco-check

# Hand-off views of the ECO database, extracted with the kit's rules at every corner
ECO_VIEWS := $(ECO)/views
ECO_RULES := $(KIT)/rcx_patterns.rules

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO)/final.odb $(VIEW_TCL) $(KIT)/summary.txt
	$(call VIEW_SESSION,$(ECO),$(ECO_RULES),$*,func)

$(ECO_VIEWS)/$(DESIGN)_shift.sdc: $(ECO_VIEWS)/$(DESIGN)_slow.lib
	$(call VIEW_SESSION,$(ECO),$(ECO_RULES),slow,shift)

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO)/final.gds
	mkdir -p $(@D) && cp $< $@

eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib) $(ECO_VIEWS)/$(DESIGN)_shift.sdc $(ECO_VIEWS)/$(DESIGN).gds
	$(call VIEWS_WRITTEN,$(ECO_VIEWS))

eco-views-check: eco-views
	$(call VIEWS_CHECK,$(ECO_VIEWS),$(ECO)/views_check)

# Sign-off of the ECO level, then its own checks
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco
signoff-eco: eco_final
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) > $(ECO_LOGS)/signoff.log 2>&1 || status=$$?; \
	tail -60 $(ECO_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	exit $$status
