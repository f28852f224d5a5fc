# Estevan-HPD build

SHELL := /bin/bash
.DELETE_ON_ERROR:

NUM_CORES := 8
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: all
all: place timing

# ------------------------------------------------------------------------------
# Physical flow through placement
# ------------------------------------------------------------------------------
# Each stage runs when the hash of its inputs changes (scripts, constraints, kit views,
# tool versions and the previous stage's result), so a fresh checkout reuses build/.

export FLOW_BUILD := $(CURDIR)/build/flow
STAMPS := $(FLOW_BUILD)/stamps
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/hpd/base
STAMP = scripts/flow/stamp.sh

KIT_VIEWS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/setRC.tcl \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_VIEWS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version)
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/views.tcl
CONSTRAINTS := constraints/hpd_common.sdc constraints/hpd_func.sdc constraints/hpd_shift.sdc constraints/hpd_capture.sdc
MODES := func shift capture

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: $(RTL) flow/config.mk constraints/hpd_common.sdc FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" $(RTL) flow/config.mk constraints/hpd_common.sdc $(KIT_VIEWS)
$(STAMPS)/floorplan: $(FLOW_BUILD)/synth.v FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/floorplan.tcl flow/pin_order.tcl $(FLOW_COMMON) \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS)
$(STAMPS)/scan: $(FLOW_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/scan.tcl $(FLOW_COMMON)
$(STAMPS)/pdn: $(FLOW_BUILD)/scan.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/pdn.tcl $(FLOW_COMMON)
$(STAMPS)/place: $(FLOW_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/cts: $(FLOW_BUILD)/place.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/cts.tcl flow/settings.tcl \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/timing: $(FLOW_BUILD)/place.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/report_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS)

# Synthesis in OpenROAD-flow-scripts. TMPDIR is short because ABC hangs on a long one without a terminal.
.PHONY: synth
synth: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth
	mkdir -p $(FLOW_BUILD)/reports
	TMPDIR=/tmp /usr/bin/time -f "synth %e s" -o $(FLOW_BUILD)/reports/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(NUM_CORES) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/synth.log 2>&1
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/hpd/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: floorplan scan pdn place cts
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/%.odb: $(STAMPS)/%
	mkdir -p $(FLOW_BUILD)/reports
	/usr/bin/time -f "$* %e s" -o $(FLOW_BUILD)/reports/$*.time $(OPENROAD) flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1

# Placed timing at the slow corner, one report per mode
.PHONY: timing
timing: $(FLOW_BUILD)/reports/timing.done
$(FLOW_BUILD)/reports/timing.done: $(STAMPS)/timing
	for mode in $(MODES); do \
	  TIMING_MODE=$$mode /usr/bin/time -f "timing_$$mode %e s" -o $(FLOW_BUILD)/reports/timing_$$mode.time \
	    $(OPENROAD) flow/report_timing.tcl > $(FLOW_BUILD)/timing_$$mode.log 2>&1 || exit 1; \
	done
	touch $@

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Flow through placement, the placed design against its constraints and floorplan targets,
# the rejected bad inputs and the early sign-off run
.PHONY: ci-place
ci-place:
	tests/flow/ci_place.sh

# Reference model's unit tests, the committed cases against a fresh model run,
# and the sign-off's function checks on the RTL and the testbench
.PHONY: ci-function
ci-function:
	mkdir -p build
	python3 -m pytest -q model
	python3 model/gen_cases.py --check tests/cases/workload tests/cases/acquire tests/cases/long32
	! python3 model/gen_cases.py --check tests/cases/bad_record > build/model_bad_case.log 2>&1
	signoff run signoff/hpd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Four-state reset simulation with the kit cell and SRAM models, and its rejected bad input
.PHONY: sim-reset sim-reset-netlist
sim-reset:
	tests/sim/reset_four_state.sh
	tests/sim/reset_four_state.sh --expect-fail tests/cases/reset_partial.args

sim-reset-netlist: $(FLOW_BUILD)/synth.v
	tests/sim/reset_four_state.sh --netlist $(FLOW_BUILD)/synth.v

# Each clock controller's synthesized netlist in Icarus (design review R7, R8),
# and its two bad inputs, each of which must fail on its own check
.PHONY: sim-occ
sim-occ: $(FLOW_BUILD)/synth.v
	mkdir -p build/sim_occ
	tests/sim/occ_netlist.sh
	! tests/sim/occ_netlist.sh tests/cases/occ_gate_test_enable.ys > build/sim_occ/occ_gate_test_enable.log 2>&1
	grep -q '^FAIL .*edges while scan_en settles' build/sim_occ/occ_gate_test_enable.log
	! tests/sim/occ_netlist.sh tests/cases/occ_scan_en_while_clk_scan_high.args > build/sim_occ/occ_scan_en_while_clk_scan_high.log 2>&1
	grep -q '^FAIL .*shift: .*short high' build/sim_occ/occ_scan_en_while_clk_scan_high.log

# Clock insertion and skew of the built trees in func and capture at both corners (design review R9),
# after its rejected bad input. Not part of CI.
CLOCK_REPORT := $(FLOW_BUILD)/clock_report
.PHONY: clock-report
clock-report: $(FLOW_BUILD)/cts.odb
	mkdir -p $(CLOCK_REPORT)
	! CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl CLOCK_DB=$< CLOCK_MODE=func CLOCK_CORNER=slow \
	  $(OPENROAD) tests/flow/clock_report.tcl > $(CLOCK_REPORT)/limits_tight.log 2>&1
	grep -q '^FAIL clk_sys insertion' $(CLOCK_REPORT)/limits_tight.log
	for mode in func capture; do \
	  for corner in slow fast; do \
	    log=$(CLOCK_REPORT)/$${mode}_$$corner.log; \
	    if ! CLOCK_DB=$< CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) tests/flow/clock_report.tcl > $$log 2>&1; then \
	      grep -q '^FAIL ' $$log || echo "FAIL $$mode $$corner exited with an error, $$log"; \
	    fi; \
	    grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "FAIL $$mode $$corner stopped early, $$log"; \
	    grep -E '^(PASS|FAIL) ' $$log | sed "s/^\(PASS\|FAIL\) /\1 $$mode $$corner /"; \
	  done; \
	done | tee $(CLOCK_REPORT)/summary.txt; \
	echo "$$(grep -c '^PASS' $(CLOCK_REPORT)/summary.txt) passed, $$(grep -c '^FAIL' $(CLOCK_REPORT)/summary.txt) failed"; \
	! grep -q '^FAIL' $(CLOCK_REPORT)/summary.txt

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

.PHONY: ci
ci: ci-function sim-reset sim-occ sim-reset-netlist ci-place
