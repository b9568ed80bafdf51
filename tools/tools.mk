# Tool commands of the make flow

SYNTH_CMD = gatesyn
LAYOUT_CMD = laypnr -exit
EQUIV_CMD = eqcheck

# synthesis: $(call synthesize,out_dir,sdc,file_list)
synthesize = SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_TAPS=$(TAPS) SYNTH_SDC=$(2) SYNTH_FILE_LIST=$(3) \
  $(SYNTH_CMD) tools/synth.tcl

# a layout stage: $(call layout_stage,script,netlist[,layout folder])
LAYOUT_HOOKS = tools/layout_hooks.tcl
layout_stage = LAYOUT_OUT=$(or $(3),$(LAYOUT_DIR)) LAYOUT_THREADS=$(THREADS) LAYOUT_NETLIST=$(2) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT_CMD) $(1)

# reports of a stage: $(call check_logs,stage,log)
check_logs = python3 tools/check_logs.py --stage $(1) --log $(2) --reports $(LAYOUT_DIR)/reports \
  --asynchronous-inputs "$(ASYNC_INPUTS)"

# equivalence of the last netlist with the RTL, in the real folder behind build/
equivalence = tools/equivalence.sh $(1) $(2) $(3)
