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
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/place.tcl flow/scan_chains.tcl flow/rebuffer_chains.tcl \
	  flow/legalize_report.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(STAMPS)/cts: $(FLOW_BUILD)/place.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/cts.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl \
	  flow/rebuffer_chains.tcl flow/legalize_report.tcl flow/occ_clock_chains.tcl \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/grt: $(FLOW_BUILD)/cts.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/grt.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/hold: $(FLOW_BUILD)/grt.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/hold.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl \
	  constraints/hpd_common.sdc constraints/hpd_shift.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/route: $(FLOW_BUILD)/hold.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< flow/route.tcl flow/corners.tcl flow/settings.tcl \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/eco1: $(FLOW_BUILD)/route.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< $(FLOW_BUILD)/route_slow.spef $(FLOW_BUILD)/route_fast.spef flow/eco.tcl flow/corners.tcl \
	  flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/eco: $(FLOW_BUILD)/eco1.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< $(FLOW_BUILD)/eco1_slow.spef $(FLOW_BUILD)/eco1_fast.spef flow/eco.tcl flow/corners.tcl \
	  flow/slack_report.tcl flow/settings.tcl flow/crossing_bounds.tcl constraints/hpd_common.sdc constraints/hpd_shift.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/eco3: $(FLOW_BUILD)/eco2.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< $(FLOW_BUILD)/eco2_slow.spef $(FLOW_BUILD)/eco2_fast.spef flow/eco.tcl flow/corners.tcl \
	  flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/antenna: $(FLOW_BUILD)/eco3.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< $(FLOW_BUILD)/eco3_slow.spef $(FLOW_BUILD)/eco3_fast.spef flow/sram_antennas.tcl \
	  flow/eco_procs.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)
$(STAMPS)/eco4: $(FLOW_BUILD)/antenna.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $< $(FLOW_BUILD)/antenna_slow.spef $(FLOW_BUILD)/antenna_fast.spef flow/eco.tcl flow/corners.tcl \
	  flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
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

.PHONY: floorplan scan pdn place cts grt hold route
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
hold: $(FLOW_BUILD)/hold.odb
route: $(FLOW_BUILD)/route.odb

# ECO stage on the routed database in three rounds: sizing and hold in func mode, hold in shift mode
# with func's crossing bounds, and func again.
# The last round is there because the shift round's rerouting took a clk_sys path to -0.207 ns
# (run 11, u_ma_sec1.phase to u_dump_reader.out_lane).
# Then the SRAM antenna diodes (flow/sram_antennas.tcl), whose rerouting took that path to -0.023 ns
# (run 21), and a fourth round in func mode, which writes the final database, DEF and netlist.
.PHONY: eco gds
eco: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/eco1.odb: $(STAMPS)/eco1
	mkdir -p $(FLOW_BUILD)/reports
	ECO_FROM=route ECO_TO=eco1 /usr/bin/time -f "eco1 %e s" -o $(FLOW_BUILD)/reports/eco1.time \
	  $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco1.log 2>&1
$(FLOW_BUILD)/eco2.odb: $(STAMPS)/eco
	ECO_MODE=shift ECO_FROM=eco1 ECO_TO=eco2 /usr/bin/time -f "eco %e s" -o $(FLOW_BUILD)/reports/eco.time \
	  $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1
$(FLOW_BUILD)/eco3.odb: $(STAMPS)/eco3
	ECO_MODE=func ECO_FROM=eco2 ECO_TO=eco3 /usr/bin/time -f "eco3 %e s" -o $(FLOW_BUILD)/reports/eco3.time \
	  $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco3.log 2>&1
$(FLOW_BUILD)/antenna.odb: $(STAMPS)/antenna
	ANTENNA_FROM=eco3 ANTENNA_TO=antenna /usr/bin/time -f "sram_antennas %e s" -o $(FLOW_BUILD)/reports/sram_antennas.time \
	  $(OPENROAD) flow/sram_antennas.tcl > $(FLOW_BUILD)/sram_antennas.log 2>&1
$(FLOW_BUILD)/final.odb: $(STAMPS)/eco4
	ECO_MODE=func ECO_FROM=antenna ECO_TO=final /usr/bin/time -f "eco4 %e s" -o $(FLOW_BUILD)/reports/eco4.time \
	  $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco4.log 2>&1

# GDS from the final DEF
gds: $(FLOW_BUILD)/final.gds
$(STAMPS)/gds: $(FLOW_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
$(FLOW_BUILD)/final.gds: $(STAMPS)/gds
	/usr/bin/time -f "gds %e s" -o $(FLOW_BUILD)/reports/gds.time scripts/flow/gds.sh > $(FLOW_BUILD)/gds_stream.log 2>&1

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
# Release 1.1: functional ECO on release 1.0's routed database
# ------------------------------------------------------------------------------
# rtl/ and the flow above stay those of release 1.0, so the targets above rebuild its layout.
# The RTL and testbench changes of release 1.1 are patches in eco/, applied to a copy in
# build/eco/src. Paths in these stamps count from the project root, so they stay stable.
ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(RTL) tb/hpd_tb.sv

.PHONY: base eco-src eco-synth func-eco eco-gds
base: gds

$(ECO_STAMPS)/src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)
eco-src: $(ECO_BUILD)/src/done
$(ECO_BUILD)/src/done: $(ECO_STAMPS)/src
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb $(ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

# Synthesis of the patched RTL with release 1.0's settings, for the patch list and sign-off's equivalence
$(ECO_STAMPS)/synth: $(ECO_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" $(ECO_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc $(KIT_VIEWS)
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	mkdir -p $(ECO_BUILD)/reports
	TMPDIR=/tmp /usr/bin/time -f "synth %e s" -o $(ECO_BUILD)/reports/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_BUILD)/src/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys > $(ECO_BUILD)/synth.log 2>&1
	cp $(ECO_BUILD)/orfs/reports/ihp-sg13g2/hpd/base/synth_stat.txt $(ECO_BUILD)/reports/synth_stat.txt
	cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/hpd/base/1_2_yosys.v $@

# The patch on release 1.0's final database, and the GDS of the result
$(ECO_STAMPS)/func_eco: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" build/flow/final.odb build/flow/final_slow.spef build/flow/final_fast.spef \
	  eco/patch.tcl flow/func_eco.tcl flow/eco_procs.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl scripts/def_net_changes.py \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
func-eco: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/func_eco
	mkdir -p $(ECO_BUILD)/reports
	ECO_BUILD=$(ECO_BUILD) ECO_PATCH=eco/patch.tcl /usr/bin/time -f "func_eco %e s" -o $(ECO_BUILD)/reports/func_eco.time \
	  $(OPENROAD) flow/func_eco.tcl > $(ECO_BUILD)/func_eco.log 2>&1
	python3 scripts/def_net_changes.py $(FLOW_BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/func_eco_routing.rpt

# The patch's logic alone, for a bad patch list (ECO_PATCH) that the equivalence check must reject
ECO_PATCH ?= eco/patch.tcl
.PHONY: eco-logic
eco-logic:
	mkdir -p $(ECO_BUILD)/reports
	ECO_LOGIC_ONLY=1 ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_PATCH) $(OPENROAD) flow/func_eco.tcl > $(ECO_BUILD)/func_eco_logic.log 2>&1

$(ECO_STAMPS)/gds: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds
	FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) /usr/bin/time -f "gds %e s" -o $(ECO_BUILD)/reports/gds.time \
	  scripts/flow/gds.sh > $(ECO_BUILD)/gds_stream.log 2>&1

# ------------------------------------------------------------------------------
# Release 1.2: clock-tree power recovery on release 1.1's routed database
# ------------------------------------------------------------------------------
# The clock buffer sizes of flow/clock_power_table.tcl in three rounds, each in a session of its own
# (flow/clock_power_eco.tcl), then the routing changes against release 1.1 and the slack in func and shift.
POWER_BUILD := build/power_eco
POWER_STAMPS := $(POWER_BUILD)/stamps
POWER_INPUTS := flow/clock_power_eco.tcl flow/clock_power_table.tcl flow/eco_procs.tcl flow/corners.tcl \
  flow/slack_report.tcl flow/settings.tcl flow/crossing_bounds.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc \
  constraints/hpd_shift.sdc $(KIT_VIEWS) $(FAST_VIEWS)

.PHONY: power-eco power-eco-gds clock-power-plan
$(POWER_STAMPS)/power_eco: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" build/eco/final.odb build/eco/final_slow.spef build/eco/final_fast.spef \
	  build/eco/final.def $(POWER_INPUTS) flow/routed_slack.tcl scripts/def_net_changes.py
power-eco: $(POWER_BUILD)/final.odb
$(POWER_BUILD)/final.odb: $(POWER_STAMPS)/power_eco
	mkdir -p $(POWER_BUILD)/reports
	for round in 1 2 3; do \
	  POWER_ECO_FROM=$(ECO_BUILD) POWER_ECO_BUILD=$(POWER_BUILD) POWER_ECO_ROUND=$$round \
	    /usr/bin/time -f "power_eco round $$round %e s" -o $(POWER_BUILD)/reports/power_eco_$$round.time \
	    $(OPENROAD) flow/clock_power_eco.tcl > $(POWER_BUILD)/power_eco_$$round.log 2>&1 || exit 1; \
	done
	python3 scripts/def_net_changes.py $(ECO_BUILD)/final.def $(POWER_BUILD)/final.def $(POWER_BUILD)/reports/power_eco_routing.rpt
	for mode in func shift; do \
	  SLACK_DB=$(POWER_BUILD)/final.odb SLACK_SPEF=$(POWER_BUILD)/final SLACK_MODE=$$mode \
	    SLACK_OUT=$(POWER_BUILD)/reports/clock_power_after_$$mode.rpt $(OPENROAD) flow/routed_slack.tcl \
	    > $(POWER_BUILD)/slack_$$mode.log 2>&1 || exit 1; \
	done

# The plan's estimates: the table's resize alone on release 1.1's database, before routing
clock-power-plan: $(ECO_BUILD)/final.odb
	mkdir -p build/clock_power_plan
	POWER_ECO_FROM=$(ECO_BUILD) POWER_ECO_BUILD=build/clock_power_plan POWER_ECO_ROUND=1 POWER_ECO_PLAN_ONLY=1 \
	  $(OPENROAD) flow/clock_power_eco.tcl > build/clock_power_plan/plan.log 2>&1

$(POWER_STAMPS)/gds: $(POWER_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(POWER_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
power-eco-gds: $(POWER_BUILD)/final.gds
$(POWER_BUILD)/final.gds: $(POWER_STAMPS)/gds
	FLOW_BUILD=$(CURDIR)/$(POWER_BUILD) /usr/bin/time -f "gds %e s" -o $(POWER_BUILD)/reports/gds.time \
	  scripts/flow/gds.sh > $(POWER_BUILD)/gds_stream.log 2>&1

# ------------------------------------------------------------------------------
# Release 1.3: spare cells in release 1.2's layout, and the clk_adc reset fixes in metal only
# ------------------------------------------------------------------------------
# The spare-cell stage places the groups of doc/plan.rst (Spare cells) into fill space and routes
# their tie nets; its database is release 1.3's base layers.
SPARE_BUILD := build/spare
SPARE_STAMPS := $(SPARE_BUILD)/stamps

.PHONY: spare-cells spare-gds
$(SPARE_STAMPS)/spare: $(POWER_BUILD)/final.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" build/power_eco/final.odb build/power_eco/final.def flow/spare_cells.tcl \
	  flow/spare_list.tcl flow/eco_procs.tcl flow/corners.tcl flow/settings.tcl flow/routed_slack.tcl flow/slack_report.tcl \
	  scripts/def_net_changes.py constraints/hpd_common.sdc constraints/hpd_func.sdc constraints/hpd_shift.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)
spare-cells: $(SPARE_BUILD)/final.odb
$(SPARE_BUILD)/final.odb: $(SPARE_STAMPS)/spare
	mkdir -p $(SPARE_BUILD)/reports
	SPARE_FROM=$(POWER_BUILD) SPARE_BUILD=$(SPARE_BUILD) /usr/bin/time -f "spare_cells %e s" -o $(SPARE_BUILD)/reports/spare_cells.time \
	  $(OPENROAD) flow/spare_cells.tcl > $(SPARE_BUILD)/spare_cells.log 2>&1
	python3 scripts/def_net_changes.py $(POWER_BUILD)/final.def $(SPARE_BUILD)/final.def $(SPARE_BUILD)/reports/spare_routing.rpt
	SPARE_DB=$(SPARE_BUILD)/final.odb SPARE_LIST=$(SPARE_BUILD)/spare_list.txt SPARE_REACH=$(SPARE_BUILD)/reports/spare_reach.rpt \
	  $(OPENROAD) flow/spare_list.tcl > $(SPARE_BUILD)/spare_list.log 2>&1
	for mode in func shift; do \
	  SLACK_DB=$(SPARE_BUILD)/final.odb SLACK_SPEF=$(SPARE_BUILD)/final SLACK_MODE=$$mode \
	    SLACK_OUT=$(SPARE_BUILD)/reports/spare_slack_$$mode.rpt $(OPENROAD) flow/routed_slack.tcl \
	    > $(SPARE_BUILD)/slack_$$mode.log 2>&1 || exit 1; \
	done

$(SPARE_STAMPS)/gds: $(SPARE_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(SPARE_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
spare-gds: $(SPARE_BUILD)/final.gds
$(SPARE_BUILD)/final.gds: $(SPARE_STAMPS)/gds
	FLOW_BUILD=$(CURDIR)/$(SPARE_BUILD) /usr/bin/time -f "gds %e s" -o $(SPARE_BUILD)/reports/gds.time \
	  scripts/flow/gds.sh > $(SPARE_BUILD)/gds_stream.log 2>&1

# The reset fixes' RTL and testbench patches on top of release 1.1's, in a copy in build/metal_eco/src,
# and their synthesis with release 1.0's settings, for sign-off's bench and equivalence
METAL_BUILD := build/metal_eco
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_reset.patch eco/tb_reset.patch

.PHONY: metal-src metal-synth
$(METAL_STAMPS)/src: $(ECO_SOURCES) $(METAL_PATCHES) FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(METAL_PATCHES)
metal-src: $(METAL_BUILD)/src/done
$(METAL_BUILD)/src/done: $(METAL_STAMPS)/src
	rm -rf $(METAL_BUILD)/src
	mkdir -p $(METAL_BUILD)/src
	cp -r rtl tb $(METAL_BUILD)/src/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

$(METAL_STAMPS)/synth: $(METAL_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" $(METAL_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc $(KIT_VIEWS)
metal-synth: $(METAL_BUILD)/synth.v
$(METAL_BUILD)/synth.v: $(METAL_STAMPS)/synth
	mkdir -p $(METAL_BUILD)/reports
	TMPDIR=/tmp /usr/bin/time -f "synth %e s" -o $(METAL_BUILD)/reports/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(METAL_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(METAL_BUILD)/src/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys > $(METAL_BUILD)/synth.log 2>&1
	cp $(METAL_BUILD)/orfs/reports/ihp-sg13g2/hpd/base/synth_stat.txt $(METAL_BUILD)/reports/synth_stat.txt
	cp $(METAL_BUILD)/orfs/results/ihp-sg13g2/hpd/base/1_2_yosys.v $@

# The patch list eco/metal_patch.tcl on the nearest free spares of the spare-cell database, connections
# only (flow/metal_eco.tcl). The changed nets are routed on Metal2 and Metal3 with every other net held
# (flow/held_route.py), and scripts/def_splice.py cuts the pins that nets leave and splices the new
# routing into the DEF that the last step reads.
METAL_HELD := HELD_LAYERS=Metal2-Metal3 HELD_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15"

.PHONY: metal-eco metal-gds
$(METAL_STAMPS)/metal_eco: $(SPARE_BUILD)/final.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" build/spare/final.odb build/spare/final.def eco/metal_patch.tcl \
	  flow/metal_eco.tcl flow/held_route.py scripts/def_splice.py flow/spare_list.tcl flow/corners.tcl flow/settings.tcl \
	  flow/routed_slack.tcl flow/slack_report.tcl scripts/def_net_changes.py constraints/hpd_common.sdc \
	  constraints/hpd_func.sdc constraints/hpd_shift.sdc $(KIT_VIEWS) $(FAST_VIEWS)
metal-eco: $(METAL_BUILD)/final.odb
$(METAL_BUILD)/final.odb: $(METAL_STAMPS)/metal_eco
	mkdir -p $(METAL_BUILD)/reports
	METAL_STEP=patch METAL_FROM=$(SPARE_BUILD) METAL_BUILD=$(METAL_BUILD) METAL_PATCH=eco/metal_patch.tcl \
	  $(OPENROAD) flow/metal_eco.tcl > $(METAL_BUILD)/metal_patch.log 2>&1
	python3 scripts/def_splice.py cut $(METAL_BUILD)/patched.def $(METAL_BUILD)/cuts.txt $(METAL_BUILD)/base.def
	python3 scripts/def_splice.py branch $(METAL_BUILD)/base.def $(METAL_BUILD)/branches.txt $(METAL_BUILD)/scratch_in.def
	cut -d ' ' -f 1 $(METAL_BUILD)/branches.txt | cat - $(METAL_BUILD)/route_nets.txt > $(METAL_BUILD)/held_nets.txt
	HELD_IN=$(METAL_BUILD)/scratch_in.def HELD_NETS=$(METAL_BUILD)/held_nets.txt HELD_OPEN=$(METAL_BUILD)/empty.txt \
	  HELD_ANCHORS=$(METAL_BUILD)/anchors.txt HELD_OUT=$(METAL_BUILD)/scratch_out.def \
	  HELD_REPORT=$(METAL_BUILD)/reports/metal_drc.rpt $(METAL_HELD) \
	  /usr/bin/time -f "held_route %e s" -o $(METAL_BUILD)/reports/held_route.time \
	  openroad -python -no_splash -exit -threads $(NUM_CORES) flow/held_route.py > $(METAL_BUILD)/held_route.log 2>&1
	python3 scripts/def_splice.py splice $(METAL_BUILD)/base.def $(METAL_BUILD)/scratch_out.def \
	  $(METAL_BUILD)/route_nets.txt $(METAL_BUILD)/branches.txt $(METAL_BUILD)/anchors.txt $(METAL_BUILD)/spliced.def
	METAL_STEP=finish METAL_BUILD=$(METAL_BUILD) $(OPENROAD) flow/metal_eco.tcl > $(METAL_BUILD)/metal_finish.log 2>&1
	python3 scripts/def_net_changes.py $(SPARE_BUILD)/final.def $(METAL_BUILD)/final.def $(METAL_BUILD)/reports/metal_routing.rpt
	SPARE_DB=$(METAL_BUILD)/final.odb SPARE_LIST=$(METAL_BUILD)/spare_list.txt SPARE_REACH=$(METAL_BUILD)/reports/spare_reach.rpt \
	  $(OPENROAD) flow/spare_list.tcl > $(METAL_BUILD)/spare_list.log 2>&1
	for mode in func shift capture; do \
	  SLACK_DB=$(METAL_BUILD)/final.odb SLACK_SPEF=$(METAL_BUILD)/final SLACK_MODE=$$mode \
	    SLACK_OUT=$(METAL_BUILD)/reports/metal_slack_$$mode.rpt $(OPENROAD) flow/routed_slack.tcl \
	    > $(METAL_BUILD)/slack_$$mode.log 2>&1 || exit 1; \
	done

$(METAL_STAMPS)/gds: $(METAL_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(METAL_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
metal-gds: $(METAL_BUILD)/final.gds
$(METAL_BUILD)/final.gds: $(METAL_STAMPS)/gds
	FLOW_BUILD=$(CURDIR)/$(METAL_BUILD) /usr/bin/time -f "gds %e s" -o $(METAL_BUILD)/reports/gds.time \
	  scripts/flow/gds.sh > $(METAL_BUILD)/gds_stream.log 2>&1

# ------------------------------------------------------------------------------
# Release 1.4: the register port's handshake across rst_reg_n and acquisition on the restart mark,
# a functional ECO on release 1.3's routed database
# ------------------------------------------------------------------------------
PORT_BUILD := build/port_eco
PORT_STAMPS := $(PORT_BUILD)/stamps
PORT_PATCHES := $(METAL_PATCHES) eco/rtl_port.patch eco/tb_port.patch

.PHONY: port-src port-synth port-eco port-logic port-gds
$(PORT_STAMPS)/src: $(ECO_SOURCES) $(PORT_PATCHES) FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(PORT_PATCHES)
port-src: $(PORT_BUILD)/src/done
$(PORT_BUILD)/src/done: $(PORT_STAMPS)/src
	rm -rf $(PORT_BUILD)/src
	mkdir -p $(PORT_BUILD)/src
	cp -r rtl tb $(PORT_BUILD)/src/
	for patch in $(PORT_PATCHES); do patch -d $(PORT_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

$(PORT_STAMPS)/synth: $(PORT_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" $(PORT_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc $(KIT_VIEWS)
port-synth: $(PORT_BUILD)/synth.v
$(PORT_BUILD)/synth.v: $(PORT_STAMPS)/synth
	mkdir -p $(PORT_BUILD)/reports
	TMPDIR=/tmp /usr/bin/time -f "synth %e s" -o $(PORT_BUILD)/reports/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(PORT_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(PORT_BUILD)/src/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys > $(PORT_BUILD)/synth.log 2>&1
	cp $(PORT_BUILD)/orfs/reports/ihp-sg13g2/hpd/base/synth_stat.txt $(PORT_BUILD)/reports/synth_stat.txt
	cp $(PORT_BUILD)/orfs/results/ihp-sg13g2/hpd/base/1_2_yosys.v $@

# The patch list eco/port_patch.tcl on release 1.3's final database with flow/func_eco.tcl. That
# database was read back from DEF and holds no global-route guides, so it gets the spare-cell stage's
# first (flow/eco_guides.py, into build/port_eco/start with release 1.3's parasitics).
$(PORT_STAMPS)/port_eco: $(METAL_BUILD)/final.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" build/metal_eco/final.odb build/metal_eco/final_slow.spef \
	  build/metal_eco/final_fast.spef build/spare/final.odb eco/port_patch.tcl flow/eco_guides.py flow/func_eco.tcl \
	  flow/eco_procs.tcl \
	  flow/corners.tcl flow/slack_report.tcl flow/settings.tcl flow/routed_slack.tcl flow/spare_list.tcl \
	  scripts/def_net_changes.py constraints/hpd_common.sdc constraints/hpd_func.sdc constraints/hpd_shift.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)
port-eco: $(PORT_BUILD)/final.odb
$(PORT_BUILD)/final.odb: $(PORT_STAMPS)/port_eco
	mkdir -p $(PORT_BUILD)/reports $(PORT_BUILD)/start
	GUIDES_FROM=$(METAL_BUILD) GUIDES_SOURCE=$(SPARE_BUILD) GUIDES_TO=$(PORT_BUILD)/start \
	  openroad -python -no_splash -exit flow/eco_guides.py > $(PORT_BUILD)/eco_guides.log 2>&1
	cp $(METAL_BUILD)/final_slow.spef $(METAL_BUILD)/final_fast.spef $(PORT_BUILD)/start/
	FLOW_BUILD=$(CURDIR)/$(PORT_BUILD)/start ECO_BUILD=$(PORT_BUILD) ECO_PATCH=eco/port_patch.tcl ECO_START="release 1.3" \
	  ECO_ANTENNA_PREFIX=port_antenna_ /usr/bin/time -f "port_eco %e s" -o $(PORT_BUILD)/reports/port_eco.time \
	  $(OPENROAD) flow/func_eco.tcl > $(PORT_BUILD)/port_eco.log 2>&1
	python3 scripts/def_net_changes.py $(METAL_BUILD)/final.def $(PORT_BUILD)/final.def $(PORT_BUILD)/reports/port_eco_routing.rpt
	SPARE_DB=$(PORT_BUILD)/final.odb SPARE_LIST=$(PORT_BUILD)/spare_list.txt SPARE_REACH=$(PORT_BUILD)/reports/spare_reach.rpt \
	  $(OPENROAD) flow/spare_list.tcl > $(PORT_BUILD)/spare_list.log 2>&1
	for mode in func shift capture; do \
	  SLACK_DB=$(PORT_BUILD)/final.odb SLACK_SPEF=$(PORT_BUILD)/final SLACK_MODE=$$mode \
	    SLACK_OUT=$(PORT_BUILD)/reports/port_slack_$$mode.rpt $(OPENROAD) flow/routed_slack.tcl \
	    > $(PORT_BUILD)/slack_$$mode.log 2>&1 || exit 1; \
	done

# The patch's logic alone, for a bad patch list (PORT_PATCH) that the equivalence check must reject
PORT_PATCH ?= eco/port_patch.tcl
port-logic:
	mkdir -p $(PORT_BUILD)/reports
	FLOW_BUILD=$(CURDIR)/$(METAL_BUILD) ECO_LOGIC_ONLY=1 ECO_BUILD=$(PORT_BUILD) ECO_PATCH=$(PORT_PATCH) ECO_START="release 1.3" \
	  $(OPENROAD) flow/func_eco.tcl > $(PORT_BUILD)/port_eco_logic.log 2>&1

$(PORT_STAMPS)/gds: $(PORT_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(PORT_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
port-gds: $(PORT_BUILD)/final.gds
$(PORT_BUILD)/final.gds: $(PORT_STAMPS)/gds
	FLOW_BUILD=$(CURDIR)/$(PORT_BUILD) /usr/bin/time -f "gds %e s" -o $(PORT_BUILD)/reports/gds.time \
	  scripts/flow/gds.sh > $(PORT_BUILD)/gds_stream.log 2>&1

# ------------------------------------------------------------------------------
# Release 1.5: the register port's acknowledge kept across resets, a functional ECO on release 1.4's
# routed database
# ------------------------------------------------------------------------------
ACK_BUILD := build/ack_eco
ACK_STAMPS := $(ACK_BUILD)/stamps
ACK_PATCHES := $(PORT_PATCHES) eco/rtl_ack.patch eco/tb_ack.patch

.PHONY: ack-src ack-synth ack-eco ack-logic ack-gds
$(ACK_STAMPS)/src: $(ECO_SOURCES) $(ACK_PATCHES) FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ACK_PATCHES)
ack-src: $(ACK_BUILD)/src/done
$(ACK_BUILD)/src/done: $(ACK_STAMPS)/src
	rm -rf $(ACK_BUILD)/src
	mkdir -p $(ACK_BUILD)/src
	cp -r rtl tb $(ACK_BUILD)/src/
	for patch in $(ACK_PATCHES); do patch -d $(ACK_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

$(ACK_STAMPS)/synth: $(ACK_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" $(ACK_BUILD)/src/done flow/config.mk constraints/hpd_common.sdc $(KIT_VIEWS)
ack-synth: $(ACK_BUILD)/synth.v
$(ACK_BUILD)/synth.v: $(ACK_STAMPS)/synth
	mkdir -p $(ACK_BUILD)/reports
	TMPDIR=/tmp /usr/bin/time -f "synth %e s" -o $(ACK_BUILD)/reports/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ACK_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(ACK_BUILD)/src/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys > $(ACK_BUILD)/synth.log 2>&1
	cp $(ACK_BUILD)/orfs/reports/ihp-sg13g2/hpd/base/synth_stat.txt $(ACK_BUILD)/reports/synth_stat.txt
	cp $(ACK_BUILD)/orfs/results/ihp-sg13g2/hpd/base/1_2_yosys.v $@

# The patch list eco/ack_patch.tcl on release 1.4's final database with flow/func_eco.tcl. That
# database was written by release 1.4's ECO and keeps its global-route guides, so it starts as it is.
# Guides copied from an earlier stage would give the net that release 1.4 left with only a driver
# (place13718) a route it no longer has, which stops the detailed router (DRT-0222).
$(ACK_STAMPS)/ack_eco: $(PORT_BUILD)/final.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" build/port_eco/final.odb build/port_eco/final_slow.spef \
	  build/port_eco/final_fast.spef eco/ack_patch.tcl flow/func_eco.tcl flow/eco_procs.tcl \
	  flow/corners.tcl flow/slack_report.tcl flow/settings.tcl flow/routed_slack.tcl flow/spare_list.tcl \
	  scripts/def_net_changes.py constraints/hpd_common.sdc constraints/hpd_func.sdc constraints/hpd_shift.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)
ack-eco: $(ACK_BUILD)/final.odb
$(ACK_BUILD)/final.odb: $(ACK_STAMPS)/ack_eco
	mkdir -p $(ACK_BUILD)/reports $(ACK_BUILD)/start
	cp $(PORT_BUILD)/final.odb $(PORT_BUILD)/final_slow.spef $(PORT_BUILD)/final_fast.spef $(ACK_BUILD)/start/
	FLOW_BUILD=$(CURDIR)/$(ACK_BUILD)/start ECO_BUILD=$(ACK_BUILD) ECO_PATCH=eco/ack_patch.tcl ECO_START="release 1.4" \
	  ECO_ANTENNA_PREFIX=ack_antenna_ /usr/bin/time -f "ack_eco %e s" -o $(ACK_BUILD)/reports/ack_eco.time \
	  $(OPENROAD) flow/func_eco.tcl > $(ACK_BUILD)/ack_eco.log 2>&1
	python3 scripts/def_net_changes.py $(PORT_BUILD)/final.def $(ACK_BUILD)/final.def $(ACK_BUILD)/reports/ack_eco_routing.rpt
	SPARE_DB=$(ACK_BUILD)/final.odb SPARE_LIST=$(ACK_BUILD)/spare_list.txt SPARE_REACH=$(ACK_BUILD)/reports/spare_reach.rpt \
	  $(OPENROAD) flow/spare_list.tcl > $(ACK_BUILD)/spare_list.log 2>&1
	for mode in func shift capture; do \
	  SLACK_DB=$(ACK_BUILD)/final.odb SLACK_SPEF=$(ACK_BUILD)/final SLACK_MODE=$$mode \
	    SLACK_OUT=$(ACK_BUILD)/reports/ack_slack_$$mode.rpt $(OPENROAD) flow/routed_slack.tcl \
	    > $(ACK_BUILD)/slack_$$mode.log 2>&1 || exit 1; \
	done

# The patch's logic alone, for a bad patch list (ACK_PATCH) that the equivalence check must reject
ACK_PATCH ?= eco/ack_patch.tcl
ack-logic:
	mkdir -p $(ACK_BUILD)/reports
	FLOW_BUILD=$(CURDIR)/$(PORT_BUILD) ECO_LOGIC_ONLY=1 ECO_BUILD=$(ACK_BUILD) ECO_PATCH=$(ACK_PATCH) ECO_START="release 1.4" \
	  $(OPENROAD) flow/func_eco.tcl > $(ACK_BUILD)/ack_eco_logic.log 2>&1

$(ACK_STAMPS)/gds: $(ACK_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ACK_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
ack-gds: $(ACK_BUILD)/final.gds
$(ACK_BUILD)/final.gds: $(ACK_STAMPS)/gds
	FLOW_BUILD=$(CURDIR)/$(ACK_BUILD) /usr/bin/time -f "gds %e s" -o $(ACK_BUILD)/reports/gds.time \
	  scripts/flow/gds.sh > $(ACK_BUILD)/gds_stream.log 2>&1

# ------------------------------------------------------------------------------
# Release 2.0 (not released): release 1.3's function implemented anew, with the flow's added cells
# recovered. Outside `make signoff` and CI; its last routed run is run 17 (doc/plan.rst, Area recovery).
# ------------------------------------------------------------------------------
# Synthesis of release 1.3's RTL (build/metal_eco/src) with clock gates, then release 1.0's stages
# where they serve unchanged and flow/area/ where the plan changes them.
AREA_BUILD := build/area
AREA_STAMPS := $(AREA_BUILD)/stamps
AREA_FLOW := FLOW_BUILD=$(CURDIR)/$(AREA_BUILD)
AREA_SETTINGS := flow/settings.tcl flow/area/settings.tcl flow/views.tcl

$(AREA_STAMPS)/synth: $(METAL_BUILD)/src/done FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" $(METAL_BUILD)/src/done flow/area/synth.tcl $(KIT_VIEWS)
$(AREA_STAMPS)/floorplan: $(AREA_BUILD)/synth.v FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/synth.v flow/area/floorplan.tcl flow/floorplan.tcl \
	  flow/pin_order.tcl $(AREA_SETTINGS) constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS)
$(AREA_STAMPS)/scan: $(AREA_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/floorplan.odb flow/scan.tcl flow/views.tcl
$(AREA_STAMPS)/pdn: $(AREA_BUILD)/scan.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/scan.odb flow/pdn.tcl flow/settings.tcl flow/views.tcl
$(AREA_STAMPS)/place: $(AREA_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/pdn.odb flow/area/place.tcl flow/area/ties.tcl \
	  flow/area/spares.tcl flow/scan_chains.tcl flow/rebuffer_chains.tcl flow/legalize_report.tcl $(AREA_SETTINGS) $(CONSTRAINTS)
$(AREA_STAMPS)/cts: $(AREA_BUILD)/place.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/place.odb flow/area/cts.tcl flow/area/clock_leaves.tcl flow/area/restitch.tcl \
	  flow/corners.tcl flow/slack_report.tcl flow/rebuffer_chains.tcl flow/legalize_report.tcl flow/occ_clock_chains.tcl \
	  $(AREA_SETTINGS) constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(AREA_STAMPS)/grt: $(AREA_BUILD)/cts.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/cts.odb flow/area/grt.tcl flow/grt.tcl flow/area/grt_shift.tcl \
	  flow/corners.tcl flow/slack_report.tcl $(AREA_SETTINGS) $(CONSTRAINTS) $(KIT_VIEWS) $(FAST_VIEWS)
$(AREA_STAMPS)/hold: $(AREA_BUILD)/grt.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/grt.odb flow/hold.tcl flow/area/hold_shift.tcl flow/corners.tcl \
	  flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_shift.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(AREA_STAMPS)/route: $(AREA_BUILD)/hold.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/hold.odb flow/route.tcl flow/corners.tcl flow/settings.tcl \
	  constraints/hpd_common.sdc constraints/hpd_func.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(AREA_STAMPS)/eco1: $(AREA_BUILD)/route.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/route.odb $(AREA_BUILD)/route_slow.spef $(AREA_BUILD)/route_fast.spef \
	  flow/eco.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)
$(AREA_STAMPS)/eco2: $(AREA_BUILD)/eco1.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/eco1.odb $(AREA_BUILD)/eco1_slow.spef $(AREA_BUILD)/eco1_fast.spef \
	  flow/eco.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl flow/crossing_bounds.tcl constraints/hpd_common.sdc \
	  constraints/hpd_shift.sdc $(KIT_VIEWS) $(FAST_VIEWS)
$(AREA_STAMPS)/eco3: $(AREA_BUILD)/eco2.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/eco2.odb $(AREA_BUILD)/eco2_slow.spef $(AREA_BUILD)/eco2_fast.spef \
	  flow/eco.tcl flow/corners.tcl flow/slack_report.tcl flow/settings.tcl constraints/hpd_common.sdc constraints/hpd_func.sdc \
	  $(KIT_VIEWS) $(FAST_VIEWS)

.PHONY: area-synth area-floorplan area-place area-cts area-grt area-hold area-route area-eco area-gds
area-synth: $(AREA_BUILD)/synth.v
$(AREA_BUILD)/synth.v: $(AREA_STAMPS)/synth
	mkdir -p $(AREA_BUILD)/reports $(AREA_BUILD)/synth
	SYNTH_RTL=$(METAL_BUILD)/src/rtl SYNTH_OUT=$(AREA_BUILD)/synth /usr/bin/time -f "synth %e s" -o $(AREA_BUILD)/reports/synth.time \
	  yosys -c flow/area/synth.tcl > $(AREA_BUILD)/synth.log 2>&1
	cp $(AREA_BUILD)/synth/stat.txt $(AREA_BUILD)/reports/synth_stat.txt
	cp $(AREA_BUILD)/synth/clock_gates.txt $(AREA_BUILD)/reports/clock_gates.txt
	cp $(AREA_BUILD)/synth/synth.v $@

# area_stage NAME SCRIPT: one stage of the new flow, from its stamp
define area_stage
$(AREA_BUILD)/$(1).odb: $(AREA_STAMPS)/$(1)
	mkdir -p $(AREA_BUILD)/reports
	$(AREA_FLOW) /usr/bin/time -f "$(1) %e s" -o $(AREA_BUILD)/reports/$(1).time $(OPENROAD) $(2) > $(AREA_BUILD)/$(1).log 2>&1
endef
$(eval $(call area_stage,floorplan,flow/area/floorplan.tcl))
$(eval $(call area_stage,scan,flow/scan.tcl))
$(eval $(call area_stage,pdn,flow/pdn.tcl))
$(eval $(call area_stage,place,flow/area/place.tcl))
$(eval $(call area_stage,cts,flow/area/cts.tcl))
# Global routing, then setup in shift mode in a session of its own
$(AREA_BUILD)/grt.odb: $(AREA_STAMPS)/grt
	mkdir -p $(AREA_BUILD)/reports
	$(AREA_FLOW) /usr/bin/time -f "grt %e s" -o $(AREA_BUILD)/reports/grt.time $(OPENROAD) flow/area/grt.tcl > $(AREA_BUILD)/grt.log 2>&1
	$(AREA_FLOW) /usr/bin/time -f "grt_shift %e s" -o $(AREA_BUILD)/reports/grt_shift.time $(OPENROAD) flow/area/grt_shift.tcl \
	  > $(AREA_BUILD)/grt_shift.log 2>&1
# Shift hold as in release 1.0, then setup in shift again in a session of its own
$(AREA_BUILD)/hold.odb: $(AREA_STAMPS)/hold
	mkdir -p $(AREA_BUILD)/reports
	$(AREA_FLOW) /usr/bin/time -f "hold %e s" -o $(AREA_BUILD)/reports/hold.time $(OPENROAD) flow/hold.tcl > $(AREA_BUILD)/hold.log 2>&1
	$(AREA_FLOW) /usr/bin/time -f "hold_shift %e s" -o $(AREA_BUILD)/reports/hold_shift.time $(OPENROAD) flow/area/hold_shift.tcl \
	  > $(AREA_BUILD)/hold_shift.log 2>&1
$(eval $(call area_stage,route,flow/route.tcl))
area-floorplan: $(AREA_BUILD)/floorplan.odb
area-place: $(AREA_BUILD)/place.odb

# Placed timing at the slow corner, one report per mode
.PHONY: area-timing
$(AREA_STAMPS)/timing: $(AREA_BUILD)/place.odb FORCE
	@$(STAMP) $@ --text "$(OPENROAD_VERSION)" $(AREA_BUILD)/place.odb flow/report_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS)
area-timing: $(AREA_BUILD)/reports/timing.done
$(AREA_BUILD)/reports/timing.done: $(AREA_STAMPS)/timing
	for mode in $(MODES); do \
	  $(AREA_FLOW) TIMING_MODE=$$mode /usr/bin/time -f "timing_$$mode %e s" -o $(AREA_BUILD)/reports/timing_$$mode.time \
	    $(OPENROAD) flow/report_timing.tcl > $(AREA_BUILD)/timing_$$mode.log 2>&1 || exit 1; \
	done
	touch $@
area-cts: $(AREA_BUILD)/cts.odb
area-grt: $(AREA_BUILD)/grt.odb
area-hold: $(AREA_BUILD)/hold.odb
area-route: $(AREA_BUILD)/route.odb

# ECO rounds on the routed database, as in release 1.0: func, shift with func's crossing bounds, func
area-eco: $(AREA_BUILD)/final.odb
$(AREA_BUILD)/eco1.odb: $(AREA_STAMPS)/eco1
	$(AREA_FLOW) ECO_MODE=func ECO_FROM=route ECO_TO=eco1 /usr/bin/time -f "eco1 %e s" -o $(AREA_BUILD)/reports/eco1.time \
	  $(OPENROAD) flow/eco.tcl > $(AREA_BUILD)/eco1.log 2>&1
$(AREA_BUILD)/eco2.odb: $(AREA_STAMPS)/eco2
	$(AREA_FLOW) ECO_MODE=shift ECO_FROM=eco1 ECO_TO=eco2 /usr/bin/time -f "eco2 %e s" -o $(AREA_BUILD)/reports/eco2.time \
	  $(OPENROAD) flow/eco.tcl > $(AREA_BUILD)/eco2.log 2>&1
$(AREA_BUILD)/final.odb: $(AREA_STAMPS)/eco3
	$(AREA_FLOW) ECO_MODE=func ECO_FROM=eco2 ECO_TO=final /usr/bin/time -f "eco3 %e s" -o $(AREA_BUILD)/reports/eco3.time \
	  $(OPENROAD) flow/eco.tcl > $(AREA_BUILD)/eco3.log 2>&1

$(AREA_STAMPS)/gds: $(AREA_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(AREA_BUILD)/final.def scripts/flow/gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
area-gds: $(AREA_BUILD)/final.gds
$(AREA_BUILD)/final.gds: $(AREA_STAMPS)/gds
	$(AREA_FLOW) /usr/bin/time -f "gds %e s" -o $(AREA_BUILD)/reports/gds.time scripts/flow/gds.sh > $(AREA_BUILD)/gds_stream.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF, Liberty at both corners, netlists, SPEF, SDC of each mode and the pin order
# from the final database, then the checks of the views after their rejected bad inputs
# of the release, which is release 1.5's database (RELEASE_BUILD) and its synthesis (RELEASE_SYNTH).
HANDOFF_OUT := build/handoff
RELEASE_BUILD := $(CURDIR)/$(ACK_BUILD)
RELEASE_SYNTH := $(ACK_BUILD)/synth.v

.PHONY: handoff handoff-views
handoff: handoff-views
	HANDOFF_FROM=$(RELEASE_BUILD) HANDOFF_OUT=$(HANDOFF_OUT) tests/handoff/check_views.sh

handoff-views: $(ACK_BUILD)/final.odb $(ACK_BUILD)/final.gds
	HANDOFF_FROM=$(RELEASE_BUILD) HANDOFF_OUT=$(HANDOFF_OUT) flow/handoff/views.sh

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
ci-function: $(ACK_BUILD)/src/done
	mkdir -p build
	python3 -m pytest -q model
	python3 model/gen_cases.py --check tests/cases/workload tests/cases/acquire tests/cases/long32
	! python3 model/gen_cases.py --check tests/cases/bad_record > build/model_bad_case.log 2>&1
	signoff run signoff/hpd_ack.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# Four-state reset simulation with the kit cell and SRAM models, and its rejected bad input
.PHONY: sim-reset sim-reset-netlist
# on release 1.5's RTL, and its synthesis
sim-reset: export DESIGN_JSON = eco/design_ack.json
sim-reset: $(ACK_BUILD)/src/done
	tests/sim/reset_four_state.sh
	tests/sim/reset_four_state.sh --expect-fail tests/cases/reset_partial.args

sim-reset-netlist: $(RELEASE_SYNTH)
	tests/sim/reset_four_state.sh --netlist $(RELEASE_SYNTH)

# Each clock controller's synthesized netlist in Icarus (design review R7, R8),
# and its two bad inputs, each of which must fail on its own check
.PHONY: sim-occ
sim-occ: export OCC_NETLIST = $(RELEASE_SYNTH)
sim-occ: $(RELEASE_SYNTH)
	mkdir -p build/sim_occ
	tests/sim/occ_netlist.sh
	! tests/sim/occ_netlist.sh tests/cases/occ_gate_test_enable.ys > build/sim_occ/occ_gate_test_enable.log 2>&1
	grep -q '^FAIL .*edges while scan_en settles' build/sim_occ/occ_gate_test_enable.log
	! tests/sim/occ_netlist.sh tests/cases/occ_scan_en_while_clk_scan_high.args > build/sim_occ/occ_scan_en_while_clk_scan_high.log 2>&1
	grep -q '^FAIL .*shift: .*short high' build/sim_occ/occ_scan_en_while_clk_scan_high.log

# Each clock controller on the routed netlist with SDF delays from the extracted parasitics
# at the slow and fast corners, after a runt-making SDF that must fail. Not part of CI.
.PHONY: sim-occ-final
sim-occ-final: export FINAL_NETLIST = $(RELEASE_BUILD)/final.v
sim-occ-final: export FINAL_ODB = $(RELEASE_BUILD)/final.odb
sim-occ-final: export FINAL_SPEF_SLOW = $(RELEASE_BUILD)/final_slow.spef
sim-occ-final: export FINAL_SPEF_FAST = $(RELEASE_BUILD)/final_fast.spef
sim-occ-final: $(ACK_BUILD)/final.odb
	mkdir -p build/sim_occ_final
	! tests/sim/occ_sdf.sh slow tests/cases/occ_sdf_gate_slow_rise.sdf > build/sim_occ_final/occ_sdf_gate_slow_rise.log 2>&1
	grep -q '^FAIL .*capture clk_sys: clk_sys output has .* short high' build/sim_occ_final/occ_sdf_gate_slow_rise.log
	tests/sim/occ_sdf.sh slow
	tests/sim/occ_sdf.sh fast

# Clock insertion and skew of the built trees in func, capture and shift at both corners (design review R9),
# after its rejected bad input. Not part of CI.
CLOCK_REPORT := $(FLOW_BUILD)/clock_report
# clock_report DATABASE SPEF FOLDER [LIMITS]
define clock_report
	mkdir -p $(3)
	! CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=func CLOCK_CORNER=slow \
	  $(OPENROAD) tests/flow/clock_report.tcl > $(3)/limits_tight.log 2>&1
	grep -q '^FAIL clk_sys insertion' $(3)/limits_tight.log
	! CLOCK_LIMITS=tests/cases/clock_skew_tight.tcl CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=shift CLOCK_CORNER=fast \
	  $(OPENROAD) tests/flow/clock_report.tcl > $(3)/skew_tight_shift.log 2>&1
	grep -q '^FAIL clk_sys skew' $(3)/skew_tight_shift.log
	for mode in func capture shift; do \
	  for corner in slow fast; do \
	    log=$(3)/$${mode}_$$corner.log; \
	    if ! CLOCK_LIMITS=$(4) CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) tests/flow/clock_report.tcl > $$log 2>&1; then \
	      grep -q '^FAIL ' $$log || echo "FAIL $$mode $$corner exited with an error, $$log"; \
	    fi; \
	    grep -q '^[0-9]* passed, [0-9]* failed$$' $$log || echo "FAIL $$mode $$corner stopped early, $$log"; \
	    grep -E '^(PASS|FAIL|INFO) ' $$log | sed "s/^\(PASS\|FAIL\|INFO\) /\1 $$mode $$corner /"; \
	  done; \
	done | tee $(3)/summary.txt; \
	echo "$$(grep -c '^PASS' $(3)/summary.txt) passed, $$(grep -c '^FAIL' $(3)/summary.txt) failed"; \
	! grep -q '^FAIL' $(3)/summary.txt
endef

.PHONY: clock-report clock-report-routed
clock-report: $(FLOW_BUILD)/cts.odb
	$(call clock_report,$<,,$(CLOCK_REPORT)/cts)
clock-report-routed: $(ACK_BUILD)/final.odb
	mkdir -p $(CLOCK_REPORT)/final
	! CLOCK_LIMITS=tests/cases/clock_insertion_late.tcl CLOCK_DB=$< CLOCK_SPEF=$(RELEASE_BUILD)/final CLOCK_MODE=func \
	  CLOCK_CORNER=slow $(OPENROAD) tests/flow/clock_report.tcl > $(CLOCK_REPORT)/final/insertion_late.log 2>&1
	grep -q '^FAIL clk_sys insertion' $(CLOCK_REPORT)/final/insertion_late.log
	$(call clock_report,$<,$(RELEASE_BUILD)/final,$(CLOCK_REPORT)/final,tests/flow/clock_limits_release.tcl)

# Cells of each stage by kind, for the run record
.PHONY: cell-report
cell-report: $(FLOW_BUILD)/final.odb $(ECO_BUILD)/final.odb $(POWER_BUILD)/final.odb $(SPARE_BUILD)/final.odb $(METAL_BUILD)/final.odb \
  $(PORT_BUILD)/final.odb $(ACK_BUILD)/final.odb
	BREAKDOWN_STAGES="floorplan scan place cts grt hold route eco1 eco2 final func_eco=$(CURDIR)/$(ECO_BUILD)/final.odb power_eco=$(CURDIR)/$(POWER_BUILD)/final.odb spare=$(CURDIR)/$(SPARE_BUILD)/final.odb metal_eco=$(CURDIR)/$(METAL_BUILD)/final.odb port_eco=$(CURDIR)/$(PORT_BUILD)/final.odb ack_eco=$(CURDIR)/$(ACK_BUILD)/final.odb" \
	  BREAKDOWN_REPORT=$(FLOW_BUILD)/reports/cell_breakdown.rpt $(OPENROAD) flow/cell_breakdown.tcl > $(FLOW_BUILD)/cell_breakdown.log 2>&1
	cat $(FLOW_BUILD)/reports/cell_breakdown.rpt

# Release 2.0's cells by the classes of doc/plan.rst (Area recovery), at placement and on the final database
.PHONY: cell-causes
cell-causes: $(AREA_BUILD)/final.odb
	for stage in place final; do \
	  CAUSES_DB=$(AREA_BUILD)/$$stage.odb CAUSES_REPORT=$(AREA_BUILD)/reports/causes_$$stage.rpt \
	    $(OPENROAD) flow/area/cell_causes.tcl > $(AREA_BUILD)/causes_$$stage.log 2>&1 || exit 1; \
	done
	head -16 $(AREA_BUILD)/reports/causes_final.rpt

# Placement by unit and the routed clock trees, as small pictures for the run records
.PHONY: pictures
pictures: $(ACK_BUILD)/final.odb
	mkdir -p build/pictures
	openroad -python -no_splash -exit -threads 4 scripts/layout_pictures.py $(RELEASE_BUILD)/final.odb build/pictures

# Scan shift through every chain of the routed netlist, after its rejected bad input
.PHONY: sim-scan
sim-scan: $(ACK_BUILD)/final.odb
	tests/sim/scan_shift.sh $(RELEASE_BUILD)/final.v --expect-fail tests/cases/scan_chain_broken.ys
	tests/sim/scan_shift.sh $(RELEASE_BUILD)/final.v

# The whole block to GDS, the sign-off command and the project's own checks. Hours; not part of CI.
.PHONY: signoff
signoff: $(FLOW_BUILD)/final.gds $(ECO_BUILD)/final.gds $(POWER_BUILD)/final.gds $(SPARE_BUILD)/final.gds \
  $(METAL_BUILD)/final.gds $(PORT_BUILD)/final.gds $(ACK_BUILD)/final.gds $(ECO_BUILD)/synth.v $(METAL_BUILD)/synth.v \
  $(PORT_BUILD)/synth.v $(ACK_BUILD)/synth.v
	scripts/signoff.sh

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

.PHONY: ci
ci: ci-function sim-reset sim-occ sim-reset-netlist ci-place
