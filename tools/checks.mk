# Commands of the project's own checks: clock tree, scan shift, four-state reset

CHECK_DIR := build/scripts
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1200
CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) \
  --cache $(CHECK_DIR)/cache

# The layout under check and the netlist written beside it
CHECK_LAYOUT ?= $(LAYOUT_DIR)/place.def
CHECK_NETLIST ?= $(basename $(CHECK_LAYOUT)).v
CHECK_SPEF ?=
CHECK_CHAINS ?=

# a simulation that fails on a nonzero exit or a time-out: $(call check_simulation,name,dir,options,top)
define check_simulation
	@echo "simulating $(1)"
	$(CHECK_SIM) $(3) -f $(2)/files.f --top $(4) > $(2)/sim.log 2>&1 \
	  || { status=$$?; tail -20 $(2)/sim.log; echo "FAIL $(1): simulator exit $$status (124 is the time-out)"; exit 1; }
endef

# a four-state run of the RTL or a netlist: $(call four_state_run,name,prepare options,simulator options)
define four_state_run
	python3 scripts/four_state.py prepare $(2) --out $(CHECK_DIR)/four_state/$(1)
	$(call check_simulation,four-state $(1),$(CHECK_DIR)/four_state/$(1),$(3),four_state_tb)
	python3 scripts/four_state.py verdict --log $(CHECK_DIR)/four_state/$(1)/sim.log
endef

.PHONY: clock-check scan-shift four-state four-state-layout

clock-check: $(CHECK_LAYOUT)
	python3 scripts/clock_check.py --layout $(CHECK_LAYOUT) --netlist $(CHECK_NETLIST) \
	  $(if $(CHECK_SPEF),--spef '$(CHECK_SPEF)') --out $(CHECK_DIR)/clock --jobs 3

scan-shift: $(CHECK_LAYOUT)
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/scan \
	  $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS))
	$(call check_simulation,scan-shift,$(CHECK_DIR)/scan,-nospecify,scan_shift_tb)
	python3 scripts/scan_shift.py verdict --out $(CHECK_DIR)/scan --log $(CHECK_DIR)/scan/sim.log

four-state: $(SYNTH_DIR)/synth.v
	$(call four_state_run,rtl,,)
	$(call four_state_run,synth,--netlist $(SYNTH_DIR)/synth.v,-nospecify)

four-state-layout: $(CHECK_LAYOUT)
	$(call four_state_run,layout,--netlist $(CHECK_NETLIST),-nospecify)
