# A-scan block: synthesis, layout, GDS and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
TAPS ?= 6
BUILD := build/ascan
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
LOG_DIR := $(BUILD)/logs
ASYNC_INPUTS := cam_rst_n core_rst_n

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/trial.mk

.PHONY: all ci own-checks eco handoff handoff-eco power-split power-split-eco test-model test-cases signoff-function synth floorplan place picture equivalence early check-floorplan \
  cts route final gds routed-picture signoff signoff-quick clean FORCE
all: place picture check-floorplan

# A stage reruns when the content of its inputs changes, not their dates: each
# stage depends on a list of input hashes that is rewritten only on a change.
define input_hashes
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@printf '%s\n' $(1) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(call input_hashes,$(RTL_FILES) TAPS=$(TAPS))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(LOG_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(SYNTH_DIR)/files.txt) 2>&1 | tee $(LOG_DIR)/synth.log
	$(call check_logs,synth,$(LOG_DIR)/synth.log)
	grep -E '^(cells|registers|area) ' $(LOG_DIR)/synth.log > $(SYNTH_DIR)/figures.rpt

synth: $(SYNTH_DIR)/synth.v

# floorplan, scan flops and power grid
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/power.tcl flow/frozen_pins.tcl
$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_DIR)/synth.v constraints/func.sdc $(FLOORPLAN_SCRIPTS) FORCE
	$(call input_hashes,$(THREADS))

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.sha256
	@mkdir -p $(LOG_DIR)
	$(call layout_stage,flow/floorplan.tcl,$(SYNTH_DIR)/synth.v) 2>&1 | tee $(LOG_DIR)/floorplan.log
	$(call check_logs,floorplan,$(LOG_DIR)/floorplan.log)

floorplan: $(LAYOUT_DIR)/floorplan.def

# global placement, scan chains, repair and detailed placement
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/floorplan.def constraints/func.sdc $(PLACE_SCRIPTS) FORCE
	$(call input_hashes,$(THREADS))

$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.sha256
	$(call layout_stage,flow/place.tcl,) 2>&1 | tee $(LOG_DIR)/place.log
	$(call check_logs,place,$(LOG_DIR)/place.log)

place: $(LAYOUT_DIR)/place.def

# clock trees, port buffers and timing repair in both modes
LOAD_SCRIPTS := flow/settings.tcl flow/load.tcl flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc \
  $(LAYOUT_HOOKS)
$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/place.def $(LOAD_SCRIPTS) flow/cts.tcl flow/repair_hold.tcl FORCE
	$(call input_hashes,$(THREADS))

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.sha256
	$(call layout_stage,flow/cts.tcl,) 2>&1 | tee $(LOG_DIR)/cts.log
	$(call check_logs,cts,$(LOG_DIR)/cts.log)

cts: $(LAYOUT_DIR)/cts.def

# global route, antenna repair, fill and detailed route
$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/cts.def $(LOAD_SCRIPTS) flow/route.tcl flow/repair_hold.tcl FORCE
	$(call input_hashes,$(THREADS))

$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/route.sha256
	$(call layout_stage,flow/route.tcl,) 2>&1 | tee $(LOG_DIR)/route.log
	$(call check_logs,route,$(LOG_DIR)/route.log)

route: $(LAYOUT_DIR)/route.def

# final database, DEF and netlist, and timing on extracted wires
$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/route.def $(LOAD_SCRIPTS) flow/final.tcl FORCE
	$(call input_hashes,$(THREADS))

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.sha256
	$(call layout_stage,flow/final.tcl,) 2>&1 | tee $(LOG_DIR)/final.log
	$(call check_logs,final,$(LOG_DIR)/final.log)

final: $(LAYOUT_DIR)/final.def

# GDS merged with the cells' and SRAMs' layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd views_file=$(LAYOUT_DIR)/final_views.txt -rd gds_file=$@ \
	  -rd top=ascan 2>&1 | tee $(LOG_DIR)/gds.log
	test -s $@

gds: $(LAYOUT_DIR)/final.gds

# timing ECO of the 125 MHz grade on the routed base, with its own GDS
ECO_BUILD := build/ascan125
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout

# The round starts from the base sign-off's parasitics.
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
BASE_SPEF_DIR := $(BUILD)/signoff/parasitics
BASE_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(BASE_SPEF_DIR)/$(corner).spef)

$(BASE_SPEFS):
	@echo "$@ is missing: run the base sign-off first (signoff run signoff/ascan.toml --out $(BUILD)/signoff)"
	@false

$(ECO_LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/final.def $(BASE_SPEFS) $(LOAD_SCRIPTS) flow/eco.tcl FORCE
	$(call input_hashes,$(THREADS))

$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/eco.sha256
	@mkdir -p $(ECO_BUILD)/logs
	CORE_PERIOD=8.0 ECO_OUT=$(ECO_LAYOUT_DIR) ECO_SPEF_DIR=$(BASE_SPEF_DIR) $(call layout_stage,flow/eco.tcl,) 2>&1 | tee $(ECO_BUILD)/logs/eco.log
	$(call check_logs,eco,$(ECO_BUILD)/logs/eco.log)
	sha256sum $(LAYOUT_DIR)/final.def $@ | tee $(ECO_LAYOUT_DIR)/reports/def_sums.txt

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd views_file=$(ECO_LAYOUT_DIR)/final_views.txt -rd gds_file=$@ \
	  -rd top=ascan 2>&1 | tee $(ECO_BUILD)/logs/gds.log
	test -s $@

eco: $(ECO_LAYOUT_DIR)/final.gds

# Hand-off views of a layout: GDS, LEF, Liberty and SPEF at each corner,
# netlist, SDC and scan chains, timed on the parasitics of the layout's
# sign-off run, then read back as a chip would read them.
# $(1) is the build folder, $(2) the core period's setting and $(3) the
# layout's reports that go with the views.
HANDOFF_CORNERS := slow typ fast
HANDOFF_FILES := ascan.gds ascan.lef $(foreach corner,$(HANDOFF_CORNERS),ascan_$(corner).lib ascan_$(corner).spef) \
  ascan.v ascan_func.sdc ascan_shift.sdc ascan_scan.txt readback.rpt
ECO_SIGNOFF_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO_BUILD)/signoff/parasitics/$(corner).spef)
ECO_REPORTS := $(ECO_LAYOUT_DIR)/reports/eco_figures.rpt $(ECO_LAYOUT_DIR)/reports/def_sums.txt

$(ECO_SIGNOFF_SPEFS):
	@echo "$@ is missing: run the 125 MHz sign-off first (signoff run signoff/ascan125.toml --out $(ECO_BUILD)/signoff)"
	@false

$(ECO_REPORTS): $(ECO_LAYOUT_DIR)/final.def
	@test -s $@ || { echo "$@ is missing: the ECO round writes it with its final DEF"; false; }

define handoff_views
	VIEW_OUT=$(1)/handoff VIEW_CORNER=all VIEW_SPEF_DIR=$(1)/signoff/parasitics $(2) $(call layout_stage,flow/handoff.tcl,,$(1)/layout) 2>&1 \
	  | tee $(1)/logs/handoff.log
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_OUT=$(1)/handoff VIEW_CORNER=$$corner VIEW_SPEF_DIR=$(1)/signoff/parasitics $(2) $(call layout_stage,flow/handoff.tcl,,$(1)/layout) 2>&1 \
	    | tee $(1)/logs/handoff_$$corner.log; \
	done
	$(if $(3),cp $(3) $(1)/handoff/)
	rm -rf $(1)/readback
	for step in views $(HANDOFF_CORNERS); do \
	  VIEW_OUT=$(1)/handoff READBACK_STEP=$$step READBACK_DIR=$(1)/readback $(call layout_stage,flow/readback.tcl,,$(1)/layout) 2>&1 \
	    | tee $(1)/logs/readback_$$step.log; \
	done
	python3 flow/readback.py --grade $(notdir $(1)) --parts $(1)/readback --logs $(1)/logs --out $(1)/handoff/readback.rpt
	cd $(1)/handoff && for file in $(HANDOFF_FILES) $(notdir $(3)); do test -s $$file; done \
	  && sha256sum $(HANDOFF_FILES) $(notdir $(3)) > SHA256SUMS
endef

HANDOFF_SCRIPTS := $(LOAD_SCRIPTS) flow/handoff.tcl flow/scan_chains.tcl flow/readback.tcl flow/readback.py runs/signoff.csv

$(BUILD)/handoff/inputs.sha256: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(BASE_SPEFS) $(HANDOFF_SCRIPTS) FORCE
	$(call input_hashes,)

$(BUILD)/handoff/SHA256SUMS: $(BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(BUILD),,)

$(ECO_BUILD)/handoff/inputs.sha256: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds $(ECO_SIGNOFF_SPEFS) $(ECO_REPORTS) \
  $(HANDOFF_SCRIPTS) FORCE
	$(call input_hashes,CORE_PERIOD=8.0)

$(ECO_BUILD)/handoff/SHA256SUMS: $(ECO_BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(ECO_BUILD),CORE_PERIOD=8.0,$(ECO_REPORTS))

handoff: $(BUILD)/handoff/SHA256SUMS
handoff-eco: $(ECO_BUILD)/handoff/SHA256SUMS

# picture of the routed design at the size of the README's, for doc/images
$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(LOG_DIR)/routed_picture.log
	test -s $@

routed-picture: $(LAYOUT_DIR)/routed.png

# picture of the placed design
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(LOG_DIR)/picture.log
	test -s $@

picture: $(LAYOUT_DIR)/place.png

# the small picture that the README shows, committed after each layout that changes it
doc/images/routed.png: $(LAYOUT_DIR)/routed.png
	@mkdir -p $(@D)
	cp $< $@

doc-picture: doc/images/routed.png

# workload power by part, from a sign-off run's power table and the routed netlist
$(BUILD)/signoff/power_split.rpt: $(BUILD)/signoff/power/instances.tsv $(LAYOUT_DIR)/final.v scripts/power_split.py
	python3 scripts/power_split.py --instances $< --netlist $(LAYOUT_DIR)/final.v --out $@ --label "the 120 MHz base"

$(ECO_BUILD)/signoff/power_split.rpt: $(ECO_BUILD)/signoff/power/instances.tsv $(ECO_LAYOUT_DIR)/final.v scripts/power_split.py
	python3 scripts/power_split.py --instances $< --netlist $(ECO_LAYOUT_DIR)/final.v --out $@ --label "the 125 MHz grade"

power-split: $(BUILD)/signoff/power_split.rpt
power-split-eco: $(ECO_BUILD)/signoff/power_split.rpt

# checks
check-floorplan: $(LAYOUT_DIR)/place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

equivalence: $(LAYOUT_DIR)/place.def
	$(call equivalence,$(LAYOUT_DIR)/place.v,$(SYNTH_DIR)/files.txt,$(SYNTH_DIR)/stages) \
	  2>&1 | tee $(LOG_DIR)/equivalence.log

early: $(LAYOUT_DIR)/place.def
	signoff run signoff/ascan.toml --early $< --out $(BUILD)/early

# model, vectors and testbenches
test-model:
	python3 -m pytest -q model/tests

# Regenerate every committed test case and fail if any differs from the tree.
test-cases:
	python3 tests/gen_cases.py
	python3 tests/units/fft/make_twiddle.py
	python3 tests/units/fft/make_vectors.py
	python3 tests/units/datapath/make_vectors.py
	python3 tests/units/out/gen_vectors.py --out tests/cases/out
	python3 tests/units/cam/make_cam_vectors.py tests/cases/cam/seed1 --seed 1
	python3 tests/units/cam/make_cam_vectors.py tests/cases/cam/seed2 --seed 2
	git diff --exit-code --stat -- tests/cases rtl/fft_twiddle.sv

signoff-function:
	signoff run signoff/ascan.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# the project's own checks on the routed layout
own-checks: $(LAYOUT_DIR)/final.gds
	$(MAKE) check-floorplan four-state
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(LAYOUT_DIR)/final.def

# The whole sign-off of both grades, from the RTL to the GDS, after the
# project's own checks, and the hand-off views with their scan chains
# shifted in simulation. Each sign-off run takes over an hour, most of it
# in DRC.
signoff: own-checks
	signoff run signoff/ascan.toml --out $(BUILD)/signoff
	$(MAKE) clock-check CHECK_LAYOUT=$(LAYOUT_DIR)/final.def \
	  CHECK_SPEF='$(BUILD)/signoff/parasitics/{library_corner}.spef'
	$(MAKE) eco
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(ECO_LAYOUT_DIR)/final.def
	signoff run signoff/ascan125.toml --out $(ECO_BUILD)/signoff
	$(MAKE) clock-check CHECK_LAYOUT=$(ECO_LAYOUT_DIR)/final.def \
	  CHECK_SPEF='$(ECO_BUILD)/signoff/parasitics/{library_corner}.spef'
	$(MAKE) handoff handoff-eco power-split power-split-eco
	$(MAKE) scan-shift CHECK_LAYOUT=$(LAYOUT_DIR)/final.def CHECK_NETLIST=$(BUILD)/handoff/ascan.v \
	  CHECK_CHAINS=$(BUILD)/handoff/ascan_scan.txt
	$(MAKE) scan-shift CHECK_LAYOUT=$(ECO_LAYOUT_DIR)/final.def CHECK_NETLIST=$(ECO_BUILD)/handoff/ascan.v \
	  CHECK_CHAINS=$(ECO_BUILD)/handoff/ascan_scan.txt

# timing and electrical checks alone, between layouts
signoff-quick: $(LAYOUT_DIR)/final.gds
	signoff run signoff/ascan.toml --only slack,electrical --out $(BUILD)/signoff_quick

# everything that runs on each landing
ci: test-model test-cases test-units signoff-function place check-floorplan equivalence early four-state scan-shift four-state-layout

clean:
	rm -rf $(BUILD)

FORCE:
