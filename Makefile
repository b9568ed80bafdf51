# A-scan block: synthesis and layout through detailed placement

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

.PHONY: all ci test-model test-cases signoff-function synth floorplan place picture equivalence early check-floorplan clean FORCE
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
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/power.tcl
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

# picture of the placed design
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(LOG_DIR)/picture.log
	test -s $@

picture: $(LAYOUT_DIR)/place.png

# the small picture that the README shows, committed after each layout that changes it
doc/images/placed.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(LOG_DIR)/doc_picture.log
	test -s $@

doc-picture: doc/images/placed.png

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
	signoff run signoff/ascan.toml --only lock,design,bench,mutants --out build/signoff/function

# everything that runs on each landing
ci: test-model test-cases test-units signoff-function place check-floorplan equivalence early

clean:
	rm -rf $(BUILD)

FORCE:
