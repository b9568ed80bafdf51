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

.PHONY: all ci own-checks eco2-sources eco2-synth eco2-reference equivalence-eco2-reference eco2 eco2-125 handoff-eco2 handoff-eco2-125 power-split-eco2 power-split-eco2-125 equivalence-eco2 signoff-function-eco2 signoff-1.2 signoff-function-eco1 equivalence-eco1 signoff-1.1 handoff-eco1 handoff-eco1-125 power-split-eco1 power-split-eco1-125 eco eco1-sources eco1-synth eco1 eco1-125 handoff handoff-eco power-split power-split-eco test-model test-cases signoff-function synth floorplan place picture equivalence early check-floorplan \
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

# Release 1.2: the late fix of the first edge after a cam reset. The RTL and
# test changes are patches in eco/, applied to a copy, so that the frozen
# sources above still rebuild release 1.1.
ECO1_SRC := build/eco1/src
ECO1_PATCHES := eco/bench.patch eco/cam_ingest.patch
ECO1_CASES := reset_release

$(ECO1_SRC)/inputs.sha256: $(ECO1_PATCHES) $(RTL_FILES) tb/ascan_tb.sv tb/files.f tests/gen_cases.py $(wildcard model/*.py) FORCE
	$(call input_hashes,$(ECO1_CASES))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO1_SRC)/model
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp tests/gen_cases.py $(ECO1_SRC)/tests/
	for file in $(ECO1_PATCHES); do echo "applying $$file"; patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$file; done
	sed -i -e 's|^rtl/|$(ECO1_SRC)/rtl/|' -e 's|^tb/|$(ECO1_SRC)/tb/|' $(ECO1_SRC)/tb/files.f
	printf '%s\n' '-f $(ECO1_SRC)/tb/files.f' tests/units/reset/release_edge_tb.sv > $(ECO1_SRC)/release_edge.f
	sed -e 's|^tb/ascan_tb.sv|$(ECO1_SRC)/tb/ascan_tb.sv|' tb/files.f > $(ECO1_SRC)/bench_rtl11.f
	python3 $(ECO1_SRC)/tests/gen_cases.py $(ECO1_CASES)
	touch $@

eco1-sources: $(ECO1_SRC)/applied

# the patched RTL synthesized alone, the reference netlist for equivalence
ECO1_SYNTH_DIR := build/eco1/synth
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(ECO1_RTL_FILES): $(ECO1_SRC)/applied

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(call input_hashes,TAPS=$(TAPS))

$(ECO1_SYNTH_DIR)/synth.v: $(ECO1_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D) build/eco1/logs
	printf '%s\n' $(ECO1_RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D),constraints/func.sdc,$(@D)/files.txt) 2>&1 | tee build/eco1/logs/synth.log
	$(call check_logs,synth,build/eco1/logs/synth.log)
	grep -E '^(cells|registers|area) ' build/eco1/logs/synth.log > $(@D)/figures.rpt

eco1-synth: $(ECO1_SYNTH_DIR)/synth.v

# The fix on release 1.1's routed database, in metal and vias alone: the two
# registers' reset pins move to a tie-high net, and their data inverters move
# to their outputs.
ECO1_BUILD := build/ascan_eco1
ECO1_LAYOUT_DIR := $(ECO1_BUILD)/layout

$(ECO1_LAYOUT_DIR)/eco1.sha256: $(LAYOUT_DIR)/final.def $(LOAD_SCRIPTS) flow/eco1.tcl FORCE
	$(call input_hashes,$(THREADS))

$(ECO1_LAYOUT_DIR)/final.def: $(ECO1_LAYOUT_DIR)/eco1.sha256
	@mkdir -p $(ECO1_BUILD)/logs
	ECO_OUT=$(ECO1_LAYOUT_DIR) $(call layout_stage,flow/eco1.tcl,) 2>&1 | tee $(ECO1_BUILD)/logs/eco1.log
	$(call check_logs,eco1,$(ECO1_BUILD)/logs/eco1.log)
	python3 scripts/eco_changes.py --start $(LAYOUT_DIR)/final.def --final $@ --out $(ECO1_LAYOUT_DIR)/reports/eco1_changes.rpt

$(ECO1_LAYOUT_DIR)/final.gds: $(ECO1_LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd views_file=$(ECO1_LAYOUT_DIR)/final_views.txt -rd gds_file=$@ \
	  -rd top=ascan 2>&1 | tee $(ECO1_BUILD)/logs/gds.log
	test -s $@

eco1: $(ECO1_LAYOUT_DIR)/final.gds

# Release 1.3: a packet taken by the reader as soon as it is offered, so that
# a cam reset can't lose it. Its patches apply after release 1.2's to a copy.
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/line_reader.patch eco/release_edge.patch
ECO2_CASES := reset_release

$(ECO2_SRC)/inputs.sha256: $(ECO2_PATCHES) $(RTL_FILES) tb/ascan_tb.sv tb/files.f tests/gen_cases.py $(wildcard model/*.py) \
  tests/units/reset/release_edge_tb.sv FORCE
	$(call input_hashes,$(ECO2_CASES))

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/model
	mkdir -p $(ECO2_SRC)/tests/units/reset
	cp -r rtl tb model $(ECO2_SRC)/
	cp tests/gen_cases.py $(ECO2_SRC)/tests/
	cp tests/units/reset/release_edge_tb.sv $(ECO2_SRC)/tests/units/reset/
	for file in $(ECO2_PATCHES); do echo "applying $$file"; patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$file; done
	sed -i -e 's|^rtl/|$(ECO2_SRC)/rtl/|' -e 's|^tb/|$(ECO2_SRC)/tb/|' $(ECO2_SRC)/tb/files.f
	printf '%s\n' '-f $(ECO2_SRC)/tb/files.f' $(ECO2_SRC)/tests/units/reset/release_edge_tb.sv > $(ECO2_SRC)/release_edge.f
	printf '%s\n' '-f $(ECO2_SRC)/tb/files.f' tests/units/reader/packet_reset_tb.sv > $(ECO2_SRC)/packet_reset.f
	printf '%s\n' '-f $(ECO1_SRC)/tb/files.f' tests/units/reader/packet_reset_tb.sv > $(ECO2_SRC)/packet_reset_rtl12.f
	printf '%s\n' '-f $(ECO2_SRC)/tb/files.f' tests/units/reset/bg_power_up_tb.sv > $(ECO2_SRC)/bg_power_up.f
	python3 $(ECO2_SRC)/tests/gen_cases.py $(ECO2_CASES)
	touch $@

eco2-sources: $(ECO2_SRC)/applied

ECO2_SYNTH_DIR := build/eco2/synth
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

$(ECO2_RTL_FILES): $(ECO2_SRC)/applied

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(call input_hashes,TAPS=$(TAPS))

$(ECO2_SYNTH_DIR)/synth.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D) build/eco2/logs
	printf '%s\n' $(ECO2_RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D),constraints/func.sdc,$(@D)/files.txt) 2>&1 | tee build/eco2/logs/synth.log
	$(call check_logs,synth,build/eco2/logs/synth.log)
	grep -E '^(cells|registers|area) ' build/eco2/logs/synth.log > $(@D)/figures.rpt

eco2-synth: $(ECO2_SYNTH_DIR)/synth.v

# The reference netlist of sign-off's equivalence check: release 1.2's
# synthesis with the reader's cones taken from the synthesis of the patched
# RTL. A fresh synthesis builds the FFT's multipliers differently from the
# routed base, and the check can't decide 20 of their registers (run r20).
ECO2_REFERENCE := build/eco2/reference/synth.v

$(ECO2_REFERENCE): $(ECO2_SYNTH_DIR)/synth.v $(ECO1_SYNTH_DIR)/synth.v scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --new $(ECO2_SYNTH_DIR)/synth.v --old $(ECO1_SYNTH_DIR)/synth.v \
	  --liberty $(SLOW_CELL_LIB) $(addprefix --lef ,$(SRAM_LEFS)) --scope u_line_reader. \
	  --plan $(@D)/cones.txt --report $(@D)/cones.rpt --write-netlist $@

eco2-reference: $(ECO2_REFERENCE)

# the reference netlist against the patched RTL
equivalence-eco2-reference: $(ECO2_REFERENCE)
	EQUIV_WORK=build/eco2/equivalence_reference $(call equivalence,$(ECO2_REFERENCE),$(ECO2_SYNTH_DIR)/files.txt,$(ECO1_SYNTH_DIR)/stages) \
	  2>&1 | tee build/eco2/logs/equivalence_reference.log

# The fix on release 1.2's routed database. The cones that change are found
# by comparing the synthesized patched RTL with the routed netlist, and
# flow/eco2.tcl adds them, places the new cells and routes the changed nets.
ECO2_BUILD := build/ascan_eco2
ECO2_LAYOUT_DIR := $(ECO2_BUILD)/layout
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(master).lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)))
SLOW_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO2_LAYOUT_DIR)/cones.sha256: $(ECO2_SYNTH_DIR)/synth.v $(ECO1_LAYOUT_DIR)/final.def scripts/eco_cones.py FORCE
	$(call input_hashes,)

$(ECO2_LAYOUT_DIR)/cones.txt: $(ECO2_LAYOUT_DIR)/cones.sha256
	python3 scripts/eco_cones.py --new $(ECO2_SYNTH_DIR)/synth.v --old $(ECO1_LAYOUT_DIR)/final.v \
	  --liberty $(SLOW_CELL_LIB) $(addprefix --lef ,$(SRAM_LEFS)) --scope u_line_reader. \
	  --plan $@ --report $(ECO2_LAYOUT_DIR)/cones.rpt

$(ECO2_LAYOUT_DIR)/eco2.sha256: $(ECO1_LAYOUT_DIR)/final.def $(ECO2_LAYOUT_DIR)/cones.txt $(LOAD_SCRIPTS) flow/eco2.tcl FORCE
	$(call input_hashes,$(THREADS))

$(ECO2_LAYOUT_DIR)/final.def: $(ECO2_LAYOUT_DIR)/eco2.sha256
	@mkdir -p $(ECO2_BUILD)/logs
	ECO_OUT=$(ECO2_LAYOUT_DIR) ECO_PLAN=$(ECO2_LAYOUT_DIR)/cones.txt $(call layout_stage,flow/eco2.tcl,,$(ECO1_LAYOUT_DIR)) 2>&1 \
	  | tee $(ECO2_BUILD)/logs/eco2.log
	$(call check_logs,eco2,$(ECO2_BUILD)/logs/eco2.log)
	python3 scripts/eco_changes.py --start $(ECO1_LAYOUT_DIR)/final.def --final $@ --out $(ECO2_LAYOUT_DIR)/reports/eco_changes.rpt

$(ECO2_LAYOUT_DIR)/final.gds: $(ECO2_LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd views_file=$(ECO2_LAYOUT_DIR)/final_views.txt -rd gds_file=$@ \
	  -rd top=ascan 2>&1 | tee $(ECO2_BUILD)/logs/gds.log
	test -s $@

eco2: $(ECO2_LAYOUT_DIR)/final.gds

# The 125 MHz grade's timing round on release 1.3's database, from the
# parasitics that sign-off extracts from it.
ECO2_SPEF_DIR := $(ECO2_BUILD)/signoff_parasitics/parasitics
ECO2_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO2_SPEF_DIR)/$(corner).spef)
ECO2_125_BUILD := build/ascan125_eco2
ECO2_125_LAYOUT_DIR := $(ECO2_125_BUILD)/layout

$(ECO2_SPEFS):
	@echo "$@ is missing: run sign-off's extraction on the fixed database first (signoff run signoff/ascan_eco2.toml --only parasitics --out $(ECO2_BUILD)/signoff_parasitics)"
	@false

$(ECO2_125_LAYOUT_DIR)/eco.sha256: $(ECO2_LAYOUT_DIR)/final.def $(ECO2_SPEFS) $(LOAD_SCRIPTS) flow/eco.tcl FORCE
	$(call input_hashes,$(THREADS))

$(ECO2_125_LAYOUT_DIR)/final.def: $(ECO2_125_LAYOUT_DIR)/eco.sha256
	@mkdir -p $(ECO2_125_BUILD)/logs
	CORE_PERIOD=8.0 ECO_OUT=$(ECO2_125_LAYOUT_DIR) ECO_SPEF_DIR=$(ECO2_SPEF_DIR) \
	  $(call layout_stage,flow/eco.tcl,,$(ECO2_LAYOUT_DIR)) 2>&1 | tee $(ECO2_125_BUILD)/logs/eco.log
	$(call check_logs,eco,$(ECO2_125_BUILD)/logs/eco.log)
	sha256sum $(ECO2_LAYOUT_DIR)/final.def $@ | tee $(ECO2_125_LAYOUT_DIR)/reports/def_sums.txt
	python3 scripts/eco_changes.py --start $(ECO1_LAYOUT_DIR)/final.def --final $@ --out $(ECO2_125_LAYOUT_DIR)/reports/eco_changes.rpt

$(ECO2_125_LAYOUT_DIR)/final.gds: $(ECO2_125_LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd views_file=$(ECO2_125_LAYOUT_DIR)/final_views.txt -rd gds_file=$@ \
	  -rd top=ascan 2>&1 | tee $(ECO2_125_BUILD)/logs/gds.log
	test -s $@

eco2-125: $(ECO2_125_LAYOUT_DIR)/final.gds

# The 125 MHz grade's timing round on the fixed database, from the parasitics
# that sign-off extracts from it.
ECO1_SPEF_DIR := $(ECO1_BUILD)/signoff_parasitics/parasitics
ECO1_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO1_SPEF_DIR)/$(corner).spef)
ECO1_125_BUILD := build/ascan125_eco1
ECO1_125_LAYOUT_DIR := $(ECO1_125_BUILD)/layout

$(ECO1_SPEFS):
	@echo "$@ is missing: run sign-off's extraction on the fixed database first (signoff run signoff/ascan_eco1.toml --only parasitics --out $(ECO1_BUILD)/signoff_parasitics)"
	@false

$(ECO1_125_LAYOUT_DIR)/eco.sha256: $(ECO1_LAYOUT_DIR)/final.def $(ECO1_SPEFS) $(LOAD_SCRIPTS) flow/eco.tcl FORCE
	$(call input_hashes,$(THREADS))

$(ECO1_125_LAYOUT_DIR)/final.def: $(ECO1_125_LAYOUT_DIR)/eco.sha256
	@mkdir -p $(ECO1_125_BUILD)/logs
	CORE_PERIOD=8.0 ECO_OUT=$(ECO1_125_LAYOUT_DIR) ECO_SPEF_DIR=$(ECO1_SPEF_DIR) \
	  $(call layout_stage,flow/eco.tcl,,$(ECO1_LAYOUT_DIR)) 2>&1 | tee $(ECO1_125_BUILD)/logs/eco.log
	$(call check_logs,eco,$(ECO1_125_BUILD)/logs/eco.log)
	sha256sum $(ECO1_LAYOUT_DIR)/final.def $@ | tee $(ECO1_125_LAYOUT_DIR)/reports/def_sums.txt
	python3 scripts/eco_changes.py --start $(LAYOUT_DIR)/final.def --final $@ --out $(ECO1_125_LAYOUT_DIR)/reports/eco1_changes.rpt

$(ECO1_125_LAYOUT_DIR)/final.gds: $(ECO1_125_LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd views_file=$(ECO1_125_LAYOUT_DIR)/final_views.txt -rd gds_file=$@ \
	  -rd top=ascan 2>&1 | tee $(ECO1_125_BUILD)/logs/gds.log
	test -s $@

eco1-125: $(ECO1_125_LAYOUT_DIR)/final.gds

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

# hand-off views of release 1.2's two grades, with the fix's own figures
ECO1_REPORTS := $(ECO1_LAYOUT_DIR)/reports/eco1_changes.rpt
ECO1_125_REPORTS := $(ECO1_125_LAYOUT_DIR)/reports/eco_figures.rpt $(ECO1_125_LAYOUT_DIR)/reports/def_sums.txt \
  $(ECO1_125_LAYOUT_DIR)/reports/eco1_changes.rpt
ECO1_SIGNOFF_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO1_BUILD)/signoff/parasitics/$(corner).spef)
ECO1_125_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO1_125_BUILD)/signoff/parasitics/$(corner).spef)

$(ECO1_REPORTS): $(ECO1_LAYOUT_DIR)/final.def
	@test -s $@ || { echo "$@ is missing: the fix writes it with its final DEF"; false; }

$(ECO1_125_REPORTS): $(ECO1_125_LAYOUT_DIR)/final.def
	@test -s $@ || { echo "$@ is missing: the timing round writes it with its final DEF"; false; }

$(ECO1_SIGNOFF_SPEFS) $(ECO1_125_SPEFS):
	@echo "$@ is missing: run the grade's sign-off first (make signoff)"
	@false

$(ECO1_BUILD)/handoff/inputs.sha256: $(ECO1_LAYOUT_DIR)/final.def $(ECO1_LAYOUT_DIR)/final.gds $(ECO1_SIGNOFF_SPEFS) $(ECO1_REPORTS) \
  $(HANDOFF_SCRIPTS) FORCE
	$(call input_hashes,)

$(ECO1_BUILD)/handoff/SHA256SUMS: $(ECO1_BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(ECO1_BUILD),,$(ECO1_REPORTS))

$(ECO1_125_BUILD)/handoff/inputs.sha256: $(ECO1_125_LAYOUT_DIR)/final.def $(ECO1_125_LAYOUT_DIR)/final.gds $(ECO1_125_SPEFS) \
  $(ECO1_125_REPORTS) $(HANDOFF_SCRIPTS) FORCE
	$(call input_hashes,CORE_PERIOD=8.0)

$(ECO1_125_BUILD)/handoff/SHA256SUMS: $(ECO1_125_BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(ECO1_125_BUILD),CORE_PERIOD=8.0,$(ECO1_125_REPORTS))

handoff-eco1: $(ECO1_BUILD)/handoff/SHA256SUMS
handoff-eco1-125: $(ECO1_125_BUILD)/handoff/SHA256SUMS

# hand-off views of release 1.3's two grades, with the fix's own figures
ECO2_REPORTS := $(ECO2_LAYOUT_DIR)/reports/eco2_figures.rpt $(ECO2_LAYOUT_DIR)/reports/eco_changes.rpt \
  $(ECO2_LAYOUT_DIR)/cones.rpt
ECO2_125_REPORTS := $(ECO2_125_LAYOUT_DIR)/reports/eco_figures.rpt $(ECO2_125_LAYOUT_DIR)/reports/def_sums.txt \
  $(ECO2_125_LAYOUT_DIR)/reports/eco_changes.rpt
ECO2_SIGNOFF_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO2_BUILD)/signoff/parasitics/$(corner).spef)
ECO2_125_SPEFS := $(foreach corner,$(SIGNOFF_CORNERS),$(ECO2_125_BUILD)/signoff/parasitics/$(corner).spef)

$(ECO2_REPORTS): $(ECO2_LAYOUT_DIR)/final.def
	@test -s $@ || { echo "$@ is missing: the fix writes it with its final DEF"; false; }

$(ECO2_125_REPORTS): $(ECO2_125_LAYOUT_DIR)/final.def
	@test -s $@ || { echo "$@ is missing: the timing round writes it with its final DEF"; false; }

$(ECO2_SIGNOFF_SPEFS) $(ECO2_125_SPEFS):
	@echo "$@ is missing: run the grade's sign-off first (make signoff)"
	@false

$(ECO2_BUILD)/handoff/inputs.sha256: $(ECO2_LAYOUT_DIR)/final.def $(ECO2_LAYOUT_DIR)/final.gds $(ECO2_SIGNOFF_SPEFS) $(ECO2_REPORTS) \
  $(HANDOFF_SCRIPTS) FORCE
	$(call input_hashes,)

$(ECO2_BUILD)/handoff/SHA256SUMS: $(ECO2_BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(ECO2_BUILD),,$(ECO2_REPORTS))

$(ECO2_125_BUILD)/handoff/inputs.sha256: $(ECO2_125_LAYOUT_DIR)/final.def $(ECO2_125_LAYOUT_DIR)/final.gds $(ECO2_125_SPEFS) \
  $(ECO2_125_REPORTS) $(HANDOFF_SCRIPTS) FORCE
	$(call input_hashes,CORE_PERIOD=8.0)

$(ECO2_125_BUILD)/handoff/SHA256SUMS: $(ECO2_125_BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(ECO2_125_BUILD),CORE_PERIOD=8.0,$(ECO2_125_REPORTS))

handoff-eco2: $(ECO2_BUILD)/handoff/SHA256SUMS
handoff-eco2-125: $(ECO2_125_BUILD)/handoff/SHA256SUMS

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

# picture of release 1.2's fixed layout
$(ECO1_LAYOUT_DIR)/routed.png: $(ECO1_LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(ECO1_BUILD)/logs/routed_picture.log
	test -s $@

# picture of release 1.3's fixed layout
$(ECO2_LAYOUT_DIR)/routed.png: $(ECO2_LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 openroad -no_init -exit flow/picture.tcl \
	  2>&1 | tee $(ECO2_BUILD)/logs/routed_picture.log
	test -s $@

# the small picture that the README shows, committed after each layout that changes it
doc/images/routed.png: $(ECO2_LAYOUT_DIR)/routed.png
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

$(ECO1_BUILD)/signoff/power_split.rpt: $(ECO1_BUILD)/signoff/power/instances.tsv $(ECO1_LAYOUT_DIR)/final.v scripts/power_split.py
	python3 scripts/power_split.py --instances $< --netlist $(ECO1_LAYOUT_DIR)/final.v --out $@ --label "release 1.2 at 120 MHz"

$(ECO1_125_BUILD)/signoff/power_split.rpt: $(ECO1_125_BUILD)/signoff/power/instances.tsv $(ECO1_125_LAYOUT_DIR)/final.v scripts/power_split.py
	python3 scripts/power_split.py --instances $< --netlist $(ECO1_125_LAYOUT_DIR)/final.v --out $@ --label "release 1.2 at 125 MHz"

$(ECO2_BUILD)/signoff/power_split.rpt: $(ECO2_BUILD)/signoff/power/instances.tsv $(ECO2_LAYOUT_DIR)/final.v scripts/power_split.py
	python3 scripts/power_split.py --instances $< --netlist $(ECO2_LAYOUT_DIR)/final.v --out $@ --label "release 1.3 at 120 MHz"

$(ECO2_125_BUILD)/signoff/power_split.rpt: $(ECO2_125_BUILD)/signoff/power/instances.tsv $(ECO2_125_LAYOUT_DIR)/final.v scripts/power_split.py
	python3 scripts/power_split.py --instances $< --netlist $(ECO2_125_LAYOUT_DIR)/final.v --out $@ --label "release 1.3 at 125 MHz"

power-split-eco2: $(ECO2_BUILD)/signoff/power_split.rpt
power-split-eco2-125: $(ECO2_125_BUILD)/signoff/power_split.rpt

power-split-eco1: $(ECO1_BUILD)/signoff/power_split.rpt
power-split-eco1-125: $(ECO1_125_BUILD)/signoff/power_split.rpt

# checks
check-floorplan: $(LAYOUT_DIR)/place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

equivalence: $(LAYOUT_DIR)/place.def
	$(call equivalence,$(LAYOUT_DIR)/place.v,$(SYNTH_DIR)/files.txt,$(SYNTH_DIR)/stages) \
	  2>&1 | tee $(LOG_DIR)/equivalence.log

# the fixed layout's netlist against the patched RTL
equivalence-eco1: $(ECO1_LAYOUT_DIR)/final.def $(ECO1_SYNTH_DIR)/synth.v
	EQUIV_WORK=build/eco1/equivalence $(call equivalence,$(ECO1_LAYOUT_DIR)/final.v,$(ECO1_SYNTH_DIR)/files.txt,$(ECO1_SYNTH_DIR)/stages) \
	  2>&1 | tee build/eco1/logs/equivalence.log

# release 1.3's fixed layout against its patched RTL
equivalence-eco2: $(ECO2_LAYOUT_DIR)/final.def $(ECO2_SYNTH_DIR)/synth.v
	EQUIV_WORK=build/eco2/equivalence $(call equivalence,$(ECO2_LAYOUT_DIR)/final.v,$(ECO2_SYNTH_DIR)/files.txt,$(ECO2_SYNTH_DIR)/stages) \
	  2>&1 | tee build/eco2/logs/equivalence.log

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

signoff-function-eco2: eco2-sources
	signoff run signoff/ascan_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco2

signoff-function-eco1: eco1-sources
	signoff run signoff/ascan_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco1

# the project's own checks on the routed layout
own-checks: $(LAYOUT_DIR)/final.gds
	$(MAKE) check-floorplan four-state
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(LAYOUT_DIR)/final.def

# Release 1.1's sign-off of both grades, from the RTL to the GDS, after the
# project's own checks, and the hand-off views with their scan chains
# shifted in simulation. Each sign-off run takes over half an hour, most of
# it in DRC.
signoff-1.1: own-checks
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

# Release 1.2's sign-off: release 1.1's routed base is rebuilt from the
# frozen sources and fixed in metal, and both fixed grades are signed off.
# The 125 MHz round starts from the parasitics that sign-off extracts from
# the fixed database, so both grades' full runs can go side by side.
signoff-1.2: own-checks eco1-sources eco1-synth eco1
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(ECO1_LAYOUT_DIR)/final.def
	signoff run signoff/ascan_eco1.toml --only parasitics --out $(ECO1_BUILD)/signoff_parasitics
	$(MAKE) eco1-125
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(ECO1_125_LAYOUT_DIR)/final.def
	mkdir -p $(ECO1_BUILD)/logs $(ECO1_125_BUILD)/logs
	signoff run signoff/ascan125_eco1.toml --out $(ECO1_125_BUILD)/signoff > $(ECO1_125_BUILD)/logs/signoff.log 2>&1 & \
	  grade125=$$!; base=0; grade=0; \
	  signoff run signoff/ascan_eco1.toml --out $(ECO1_BUILD)/signoff 2>&1 | tee $(ECO1_BUILD)/logs/signoff.log || base=$$?; \
	  wait $$grade125 || grade=$$?; cat $(ECO1_125_BUILD)/logs/signoff.log; \
	  echo "sign-off exit status: $$base at 120 MHz, $$grade at 125 MHz"; test $$base -eq 0 -a $$grade -eq 0
	$(MAKE) clock-check CHECK_LAYOUT=$(ECO1_LAYOUT_DIR)/final.def \
	  CHECK_SPEF='$(ECO1_BUILD)/signoff/parasitics/{library_corner}.spef'
	$(MAKE) clock-check CHECK_LAYOUT=$(ECO1_125_LAYOUT_DIR)/final.def \
	  CHECK_SPEF='$(ECO1_125_BUILD)/signoff/parasitics/{library_corner}.spef'
	$(MAKE) handoff-eco1 handoff-eco1-125 power-split-eco1 power-split-eco1-125
	$(MAKE) scan-shift CHECK_LAYOUT=$(ECO1_LAYOUT_DIR)/final.def CHECK_NETLIST=$(ECO1_BUILD)/handoff/ascan.v \
	  CHECK_CHAINS=$(ECO1_BUILD)/handoff/ascan_scan.txt
	$(MAKE) scan-shift CHECK_LAYOUT=$(ECO1_125_LAYOUT_DIR)/final.def CHECK_NETLIST=$(ECO1_125_BUILD)/handoff/ascan.v \
	  CHECK_CHAINS=$(ECO1_125_BUILD)/handoff/ascan_scan.txt

# Release 1.3's sign-off: release 1.1's routed base is rebuilt, fixed in
# metal as in release 1.2, and then given the reader's new cones. Both grades
# of the result are signed off side by side, as in release 1.2, while the
# reference netlist of sign-off's equivalence check is proved equal to the
# patched RTL.
signoff: own-checks eco1-sources eco1-synth eco1 eco2-sources eco2-synth eco2 eco2-reference
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(ECO2_LAYOUT_DIR)/final.def
	signoff run signoff/ascan_eco2.toml --only parasitics --out $(ECO2_BUILD)/signoff_parasitics
	$(MAKE) eco2-125
	$(MAKE) clock-check scan-shift four-state-layout CHECK_LAYOUT=$(ECO2_125_LAYOUT_DIR)/final.def
	$(MAKE) test-eco2-netlist test-eco2-rules13 test-reader proofs
	mkdir -p $(ECO2_BUILD)/logs $(ECO2_125_BUILD)/logs build/eco2/logs
	$(MAKE) equivalence-eco2-reference > build/eco2/logs/equivalence_reference_make.log 2>&1 & \
	  reference=$$!; \
	  signoff run signoff/ascan125_eco2.toml --out $(ECO2_125_BUILD)/signoff > $(ECO2_125_BUILD)/logs/signoff.log 2>&1 & \
	  grade125=$$!; base=0; grade=0; proof=0; \
	  signoff run signoff/ascan_eco2.toml --out $(ECO2_BUILD)/signoff 2>&1 | tee $(ECO2_BUILD)/logs/signoff.log || base=$$?; \
	  wait $$grade125 || grade=$$?; cat $(ECO2_125_BUILD)/logs/signoff.log; \
	  wait $$reference || proof=$$?; tail -3 build/eco2/logs/equivalence_reference_make.log; \
	  echo "sign-off exit status: $$base at 120 MHz, $$grade at 125 MHz; reference netlist proof: $$proof"; \
	  test $$base -eq 0 -a $$grade -eq 0 -a $$proof -eq 0
	$(MAKE) clock-check CHECK_LAYOUT=$(ECO2_LAYOUT_DIR)/final.def \
	  CHECK_SPEF='$(ECO2_BUILD)/signoff/parasitics/{library_corner}.spef'
	$(MAKE) clock-check CHECK_LAYOUT=$(ECO2_125_LAYOUT_DIR)/final.def \
	  CHECK_SPEF='$(ECO2_125_BUILD)/signoff/parasitics/{library_corner}.spef'
	$(MAKE) handoff-eco2 handoff-eco2-125 power-split-eco2 power-split-eco2-125
	$(MAKE) scan-shift CHECK_LAYOUT=$(ECO2_LAYOUT_DIR)/final.def CHECK_NETLIST=$(ECO2_BUILD)/handoff/ascan.v \
	  CHECK_CHAINS=$(ECO2_BUILD)/handoff/ascan_scan.txt
	$(MAKE) scan-shift CHECK_LAYOUT=$(ECO2_125_LAYOUT_DIR)/final.def CHECK_NETLIST=$(ECO2_125_BUILD)/handoff/ascan.v \
	  CHECK_CHAINS=$(ECO2_125_BUILD)/handoff/ascan_scan.txt

# Kept proofs that the planted faults and the two mutants which change no
# output are equal to release 1.3's RTL (tests/formal)
.PHONY: proofs
proofs: eco2-sources
	python3 tests/formal/run_proofs.py

# timing and electrical checks alone, between layouts
signoff-quick: $(LAYOUT_DIR)/final.gds
	signoff run signoff/ascan.toml --only slack,electrical --out $(BUILD)/signoff_quick

# everything that runs on each landing
ci: test-model test-cases test-units signoff-function place check-floorplan equivalence early four-state scan-shift four-state-layout \
  test-eco1 test-eco1-rtl11 signoff-function-eco1 test-eco2 test-eco2-rtl12 test-eco2-rules13 test-reader proofs \
  signoff-function-eco2

clean:
	rm -rf $(BUILD)

FORCE:
