# Simulator commands for the unit and top-level testbenches

SIM_DIR := build/sim
SIM_THREADS ?= 2
SIM_COMMAND = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# name, file list, top and plusargs of each unit run
UNIT_RUNS := \
  log_magnitude|tests/units/out/log_magnitude.f|tb_log_magnitude|+vectors=tests/cases/out \
  bin_output|tests/units/out/bin_output.f|tb_bin_output|+vectors=tests/cases/out \
  kremap_t4|tests/units/datapath/kremap_t4.f|tb_kremap| \
  kremap_t5|tests/units/datapath/kremap_t5.f|tb_kremap| \
  kremap_t6|tests/units/datapath/kremap_t6.f|tb_kremap| \
  kremap_t7|tests/units/datapath/kremap_t7.f|tb_kremap| \
  interpolator_t4|tests/units/datapath/interpolator_t4.f|tb_interpolator| \
  interpolator_t5|tests/units/datapath/interpolator_t5.f|tb_interpolator| \
  interpolator_t6|tests/units/datapath/interpolator_t6.f|tb_interpolator| \
  interpolator_t7|tests/units/datapath/interpolator_t7.f|tb_interpolator| \
  dispersion|tests/units/datapath/dispersion.f|tb_dispersion| \
  fft|tests/units/fft/fft.f|fft_tb|+cases=tests/cases/fft \
  delay_ring|tests/units/fft/delay.f|delay_tb| \
  delay_shift|tests/units/fft/delay.f|delay_shift_tb| \
  cam_seed1|tests/units/cam/cam_tb.f|cam_tb|+vectors=tests/cases/cam/seed1 \
  cam_seed2|tests/units/cam/cam_tb.f|cam_tb|+vectors=tests/cases/cam/seed2 \
  reset|tests/units/reset/reset.f|reset_tb|

BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.split("=")[1].split()[0] for r in json.load(open("design.json"))["bench"]["plusargs"]))')

# A run passes only with exit 0, no failed check and its closing line present.
define simulation_target
$(SIM_DIR)/$(1).verdict: FORCE
	@mkdir -p $(SIM_DIR)
	@echo "simulating $(1)"
	@$(SIM_COMMAND) -f $(2) --top $(3) $(4) > $(SIM_DIR)/$(1).log 2>&1 || { grep -m5 ERROR $(SIM_DIR)/$(1).log; tail -20 $(SIM_DIR)/$(1).log; echo "FAIL $(1): simulator exit"; exit 1; }
	@python3 scripts/sim_verdict.py $(1) $(SIM_DIR)/$(1).log | tee $$@
endef

field = $(word $(2),$(subst |, ,$(1)))
$(foreach run,$(UNIT_RUNS),$(eval $(call simulation_target,$(call field,$(run),1),$(call field,$(run),2),$(call field,$(run),3),$(call field,$(run),4))))
$(foreach test,$(BENCH_RUNS),$(eval $(call simulation_target,bench_$(test),tb/files.f,ascan_tb,+test=$(test) +period_ns=8.333)))

.PHONY: test-units test-bench FORCE
FORCE:

test-units: $(foreach run,$(UNIT_RUNS),$(SIM_DIR)/$(call field,$(run),1).verdict)

test-bench: $(foreach test,$(BENCH_RUNS),$(SIM_DIR)/bench_$(test).verdict)

# Release 1.2: the directed test of the first edges after each reset, and the
# top-level bench with its patched cases, on the patched RTL copy. The same
# tests on release 1.1's RTL must fail.
ECO1_SIM_SRC := build/eco1/src
ECO1_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", "|") for r in json.load(open("signoff/ascan_eco1.design.json"))["bench"]["plusargs"]))')
bench_name = $(word 2,$(subst =, ,$(word 1,$(subst |, ,$(1)))))

$(eval $(call simulation_target,eco1_edge_func,$(ECO1_SIM_SRC)/release_edge.f,release_edge_tb,+mode=func +period_ns=8.333))
$(eval $(call simulation_target,eco1_edge_test,$(ECO1_SIM_SRC)/release_edge.f,release_edge_tb,+mode=test +period_ns=8.333))
$(foreach run,$(ECO1_BENCH_RUNS),$(eval $(call simulation_target,eco1_bench_$(call bench_name,$(run)),$(ECO1_SIM_SRC)/tb/files.f,ascan_tb,$(subst |, ,$(run)) +period_ns=8.333)))

# a run that must end in the bench's own failure: name, file list, top, plusargs
define failing_target
$(SIM_DIR)/$(1).verdict: FORCE
	@mkdir -p $(SIM_DIR)
	@echo "simulating $(1), which must fail"
	@$(SIM_COMMAND) -f $(2) --top $(3) $(4) > $(SIM_DIR)/$(1).log 2>&1 || true
	@python3 scripts/sim_verdict.py $(1) $(SIM_DIR)/$(1).log expect-fail | tee $$@
endef

$(eval $(call failing_target,rtl11_edge_func,tests/units/reset/release_edge.f,release_edge_tb,+mode=func +period_ns=8.333))
$(eval $(call failing_target,rtl11_edge_test,tests/units/reset/release_edge.f,release_edge_tb,+mode=test +period_ns=8.333))
$(eval $(call failing_target,rtl11_bench_reset_release,$(ECO1_SIM_SRC)/bench_rtl11.f,ascan_tb,+test=reset_release +cases=$(ECO1_SIM_SRC)/tests/cases +period_ns=8.333))

.PHONY: test-eco1 test-eco1-rtl11
test-eco1: eco1-sources $(SIM_DIR)/eco1_edge_func.verdict $(SIM_DIR)/eco1_edge_test.verdict \
  $(foreach run,$(ECO1_BENCH_RUNS),$(SIM_DIR)/eco1_bench_$(call bench_name,$(run)).verdict)
test-eco1-rtl11: eco1-sources $(SIM_DIR)/rtl11_edge_func.verdict $(SIM_DIR)/rtl11_edge_test.verdict \
  $(SIM_DIR)/rtl11_bench_reset_release.verdict

# Release 1.3: the directed test of packets at the reader across resets, the
# power-up test of the BG ports, and the top-level bench on the patched RTL
# copy. The directed test on release 1.2's RTL must fail.
ECO2_SIM_SRC := build/eco2/src
ECO2_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", "|") for r in json.load(open("signoff/ascan_eco2.design.json"))["bench"]["plusargs"]))')

$(eval $(call simulation_target,eco2_packet_func,$(ECO2_SIM_SRC)/packet_reset.f,packet_reset_tb,+mode=func +period_ns=8.333))
$(eval $(call simulation_target,eco2_packet_test,$(ECO2_SIM_SRC)/packet_reset.f,packet_reset_tb,+mode=test +period_ns=8.333))
$(eval $(call simulation_target,eco2_packet_func_125,$(ECO2_SIM_SRC)/packet_reset.f,packet_reset_tb,+mode=func +period_ns=8.0))
$(eval $(call simulation_target,eco2_packet_test_125,$(ECO2_SIM_SRC)/packet_reset.f,packet_reset_tb,+mode=test +period_ns=8.0))
$(eval $(call simulation_target,eco2_bg_power_up_func,$(ECO2_SIM_SRC)/bg_power_up.f,bg_power_up_tb,+mode=func))
$(eval $(call simulation_target,eco2_bg_power_up_test,$(ECO2_SIM_SRC)/bg_power_up.f,bg_power_up_tb,+mode=test))
$(eval $(call simulation_target,eco2_edge_func,$(ECO2_SIM_SRC)/release_edge.f,release_edge_tb,+mode=func +period_ns=8.333))
$(eval $(call simulation_target,eco2_edge_test,$(ECO2_SIM_SRC)/release_edge.f,release_edge_tb,+mode=test +period_ns=8.333))
$(foreach run,$(ECO2_BENCH_RUNS),$(eval $(call simulation_target,eco2_bench_$(call bench_name,$(run)),$(ECO2_SIM_SRC)/tb/files.f,ascan_tb,$(subst |, ,$(run)) +period_ns=8.333)))

$(eval $(call failing_target,rtl12_packet_func,$(ECO2_SIM_SRC)/packet_reset_rtl12.f,packet_reset_tb,+mode=func +period_ns=8.333))
$(eval $(call failing_target,rtl12_packet_test,$(ECO2_SIM_SRC)/packet_reset_rtl12.f,packet_reset_tb,+mode=test +period_ns=8.333))

.PHONY: test-eco2 test-eco2-rtl12
test-eco2: eco2-sources $(SIM_DIR)/eco2_packet_func.verdict $(SIM_DIR)/eco2_packet_test.verdict \
  $(SIM_DIR)/eco2_packet_func_125.verdict $(SIM_DIR)/eco2_packet_test_125.verdict \
  $(SIM_DIR)/eco2_bg_power_up_func.verdict $(SIM_DIR)/eco2_bg_power_up_test.verdict $(SIM_DIR)/eco2_edge_func.verdict $(SIM_DIR)/eco2_edge_test.verdict \
  $(foreach run,$(ECO2_BENCH_RUNS),$(SIM_DIR)/eco2_bench_$(call bench_name,$(run)).verdict)
test-eco2-rtl12: eco1-sources eco2-sources $(SIM_DIR)/rtl12_packet_func.verdict $(SIM_DIR)/rtl12_packet_test.verdict

# the packet-reset runs alone, on the patched copy as it stands, for the
# planted faults that only this test catches (signoff/ascan_eco2.toml)
.PHONY: packet-runs
packet-runs: $(SIM_DIR)/eco2_packet_func.verdict $(SIM_DIR)/eco2_packet_test.verdict \
  $(SIM_DIR)/eco2_packet_func_125.verdict $(SIM_DIR)/eco2_packet_test_125.verdict

# Release 1.3.1: the directed test judged by release 1.3's statements of the
# reset rules (+rules=r13) must fail on the patched RTL, since those
# statements were wrong (R29 to R31).
$(eval $(call failing_target,rules13_packet_func,$(ECO2_SIM_SRC)/packet_reset.f,packet_reset_tb,+mode=func +rules=r13 +period_ns=8.333))
$(eval $(call failing_target,rules13_packet_test,$(ECO2_SIM_SRC)/packet_reset.f,packet_reset_tb,+mode=test +rules=r13 +period_ns=8.333))

.PHONY: test-eco2-rules13
test-eco2-rules13: eco2-sources $(SIM_DIR)/rules13_packet_func.verdict $(SIM_DIR)/rules13_packet_test.verdict

# Release 1.3.1: the reader alone against a model of the writer's handshake,
# with random traffic and resets, on release 1.3's reader
READER_SEEDS ?= 1 2 3 4 5 6 7 8
$(foreach seed,$(READER_SEEDS),$(eval $(call simulation_target,reader_s$(seed),tests/units/reader/reader.f,reader_tb,+seed=$(seed) +period_ns=8.333)))
$(foreach seed,$(READER_SEEDS),$(eval $(call simulation_target,reader_125_s$(seed),tests/units/reader/reader.f,reader_tb,+seed=$(seed) +period_ns=8.0)))

# reader-runs leaves the patched copy as it is, so that a planted fault in it
# stays (signoff/ascan_eco2.toml, [[fault]] reader_take_twice).
.PHONY: test-reader reader-runs
test-reader: eco2-sources
	$(MAKE) reader-runs
reader-runs: $(foreach seed,$(READER_SEEDS),$(SIM_DIR)/reader_s$(seed).verdict $(SIM_DIR)/reader_125_s$(seed).verdict)

# Release 1.3: the packet-reset test on routed netlists, with the kit's cell
# models as the four-state check has them. It must pass on both grades'
# netlists of release 1.3 and fail on release 1.2's.
define netlist_packet_target
$(SIM_DIR)/$(1).verdict: FORCE
	@mkdir -p $(SIM_DIR)/$(1)
	@python3 scripts/four_state.py prepare --netlist $(2) --out $(SIM_DIR)/$(1) > /dev/null
	@head -n -1 $(SIM_DIR)/$(1)/files.f > $(SIM_DIR)/$(1)/packet_reset.f
	@echo tests/units/reader/packet_reset_tb.sv >> $(SIM_DIR)/$(1)/packet_reset.f
	@echo "simulating $(1) on $(2)"
	@$(SIM_COMMAND) -nospecify -f $(SIM_DIR)/$(1)/packet_reset.f --top packet_reset_tb $(3) \
	  > $(SIM_DIR)/$(1).log 2>&1 || $(if $(4),true,{ grep -m5 ERROR $(SIM_DIR)/$(1).log; tail -20 $(SIM_DIR)/$(1).log; echo "FAIL $(1): simulator exit"; exit 1; })
	@python3 scripts/sim_verdict.py $(1) $(SIM_DIR)/$(1).log $(4) | tee $$@
endef

$(eval $(call netlist_packet_target,eco2_netlist_func,build/ascan_eco2/layout/final.v,+mode=func +period_ns=8.333,))
$(eval $(call netlist_packet_target,eco2_netlist_test,build/ascan_eco2/layout/final.v,+mode=test +period_ns=8.333,))
$(eval $(call netlist_packet_target,eco2_125_netlist_func,build/ascan125_eco2/layout/final.v,+mode=func +period_ns=8.0,))
$(eval $(call netlist_packet_target,eco2_125_netlist_test,build/ascan125_eco2/layout/final.v,+mode=test +period_ns=8.0,))
$(eval $(call netlist_packet_target,rtl12_netlist_func,build/ascan_eco1/layout/final.v,+mode=func +period_ns=8.333,expect-fail))

.PHONY: test-eco2-netlist
test-eco2-netlist: $(SIM_DIR)/eco2_netlist_func.verdict $(SIM_DIR)/eco2_netlist_test.verdict \
  $(SIM_DIR)/eco2_125_netlist_func.verdict $(SIM_DIR)/eco2_125_netlist_test.verdict $(SIM_DIR)/rtl12_netlist_func.verdict
