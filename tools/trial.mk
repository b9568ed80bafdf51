# Trial of ring and shift-register delay lines

TRIAL_DIR := build/trial_rings
TRIAL_DEPTHS ?= 64 32 16 8 4 2
TRIAL_WINDOW ?= 20000
TRIAL_PERIOD ?= 8.333

# Three builds run at once, each on two threads at most.
TRIAL_JOBS ?= 3
TRIAL_SYNTH_THREADS ?= 2

TRIAL_CAPTURE = $(SIM_COMMAND) -f tests/units/fft/delay_stream.f --top ascan_tb +test=workload +period_ns=$(TRIAL_PERIOD)
TRIAL_SYNTH = gatesyn tools/synth_trial.tcl
TRIAL_REPLAY = $(SIM_COMMAND) -nospecify -f {files} --top {top}
TRIAL_POWER = sta -no_init -exit scripts/trial_power.tcl

.PHONY: trial-rings trial-replay

trial-rings:
	python3 scripts/trial_rings.py run --out $(TRIAL_DIR) --depths "$(TRIAL_DEPTHS)" --window $(TRIAL_WINDOW) \
	  --period $(TRIAL_PERIOD) --jobs $(TRIAL_JOBS) --synth-threads $(TRIAL_SYNTH_THREADS) \
	  --capture-command "$(TRIAL_CAPTURE)" --synth-command "$(TRIAL_SYNTH)" \
	  --replay-command "$(TRIAL_REPLAY)" --power-command "$(TRIAL_POWER)"

# replay of one netlist against one depth's stream, after trial-rings
REPLAY_DEPTH ?= 64
REPLAY_NETLIST ?= $(TRIAL_DIR)/ring_$(REPLAY_DEPTH)/synth.v

trial-replay:
	python3 scripts/trial_rings.py replay --out $(TRIAL_DIR)/replay --depth $(REPLAY_DEPTH) \
	  --netlist $(REPLAY_NETLIST) --stream-dir $(TRIAL_DIR)/stream --period $(TRIAL_PERIOD) \
	  --replay-command "$(TRIAL_REPLAY)"
