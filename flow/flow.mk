# Correlator implementation flow, included from the top Makefile

BLOCK ?= correlator
BUILD_DIR ?= build/$(BLOCK)
FLOW_THREADS ?= 8
FFT_POINTS ?=
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SKY130_RTL_FILES ?= $(RTL_FILES) $(sort $(wildcard rtl/kit/sky130/*.sv))
IHP_RTL_FILES ?= $(RTL_FILES) $(sort $(wildcard rtl/kit/ihp/*.sv))
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(BUILD_DIR)/views/$(master).lef)
SRAM_GATE_AREA := 0.06

FINAL_VIEWS := $(foreach view,odb gds def lef v sdc,$(BUILD_DIR)/6_final.$(view))

OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
FLOW_ENV := BUILD_DIR=$(BUILD_DIR) FLOW_THREADS=$(FLOW_THREADS)
# Synthesis runs in an environment of its own, since its netlist follows parts of the environment
# that it never names: two runs that differed only in HOME, or only in LANG, gave different
# netlists. Only these variables reach it. Two checkouts in other folders, one run from an empty
# environment, still gave netlists apart with this. Yosys's ABC hangs with a long TMPDIR.
YOSYS_DIR := $(patsubst %/,%,$(dir $(shell command -v yosys)))
SYNTH_ENV = env -i PATH=$(YOSYS_DIR):/usr/bin:/bin HOME=/ TMPDIR=/tmp PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
YOSYS := yosys -c

.PHONY: synth synth-ihp synth-fft32 floorplan place cts route final congestion check-floorplan \
        test-check-floorplan clock-report signoff

synth: $(BUILD_DIR)/1_synth.v
synth-ihp: build/$(BLOCK)_ihp/1_synth.v
synth-fft32: $(BUILD_DIR)/fft32/1_synth.v
floorplan: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/3_place_shift_summary.rpt
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_5_slew.odb
final: $(FINAL_VIEWS)

$(BUILD_DIR)/1_synth.v: synth/correlator.tcl $(SKY130_RTL_FILES)
	mkdir -p $(BUILD_DIR)/logs
	$(SYNTH_ENV) KIT=sky130 RTL_FILES="$(SKY130_RTL_FILES)" FFT_POINTS=$(FFT_POINTS) SYNTH_PERIOD_PS=12500 \
	  SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(BUILD_DIR)/reports/synth \
	  $(YOSYS) synth/correlator.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1

$(BUILD_DIR)/fft32/1_synth.v: synth/correlator.tcl $(SKY130_RTL_FILES)
	mkdir -p $(BUILD_DIR)/logs
	$(SYNTH_ENV) KIT=sky130 RTL_FILES="$(SKY130_RTL_FILES)" FFT_POINTS=32 SYNTH_PERIOD_PS=12500 \
	  SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(BUILD_DIR)/fft32/reports \
	  $(YOSYS) synth/correlator.tcl > $(BUILD_DIR)/logs/1_synth_fft32.log 2>&1

build/$(BLOCK)_ihp/1_synth.v: synth/correlator.tcl $(IHP_RTL_FILES)
	mkdir -p build/$(BLOCK)_ihp/logs
	$(SYNTH_ENV) KIT=ihp RTL_FILES="$(IHP_RTL_FILES)" FFT_POINTS=$(FFT_POINTS) SYNTH_PERIOD_PS=12500 \
	  SYNTH_OUTPUT=$@ SYNTH_REPORTS=build/$(BLOCK)_ihp/reports/synth \
	  $(YOSYS) synth/correlator.tcl > build/$(BLOCK)_ihp/logs/1_synth.log 2>&1

# SRAM abstracts with a gate area on every input, so that antenna repair sees the macro pins
$(BUILD_DIR)/views/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef flow/sram_antenna_lef.tcl
	mkdir -p $(@D)
	tclsh flow/sram_antenna_lef.tcl $< $@ $(SRAM_GATE_AREA)

$(BUILD_DIR)/2_1_floorplan.odb: flow/correlator/floorplan.tcl flow/correlator/setup.tcl flow/common.tcl \
                                $(BUILD_DIR)/1_synth.v $(SRAM_VIEWS) $(SRAM_LEFS)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log flow/correlator/floorplan.tcl

$(BUILD_DIR)/2_2_pdn.odb: flow/correlator/pdn.tcl $(BUILD_DIR)/2_1_floorplan.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_2_pdn.log flow/correlator/pdn.tcl

$(BUILD_DIR)/3_place.odb: flow/correlator/place.tcl flow/scan_flops.tcl constraints/correlator.sdc $(BUILD_DIR)/2_2_pdn.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_place.log flow/correlator/place.tcl

# The shift mode's constraints against the placed database
$(BUILD_DIR)/reports/3_place_shift_summary.rpt: flow/check_mode.tcl $(BUILD_DIR)/3_place.odb
	$(FLOW_ENV) CHECK_STAGE=3_place CHECK_MODE=shift $(OPENROAD) -log $(BUILD_DIR)/logs/3_place_shift.log flow/check_mode.tcl

# Clock trees with functional repair, then hold in each test mode, then the functional mode again
$(BUILD_DIR)/4_1_cts.odb: flow/correlator/cts.tcl constraints/correlator.sdc $(BUILD_DIR)/3_place.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/4_1_cts.log flow/correlator/cts.tcl

$(BUILD_DIR)/4_2_shift.odb: flow/correlator/repair_mode.tcl $(BUILD_DIR)/4_1_cts.odb
	$(FLOW_ENV) REPAIR_MODE=shift REPAIR_FROM=4_1_cts REPAIR_STAGE=4_2_shift \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/4_2_shift.log flow/correlator/repair_mode.tcl

$(BUILD_DIR)/4_3_capture.odb: flow/correlator/repair_mode.tcl $(BUILD_DIR)/4_2_shift.odb
	$(FLOW_ENV) REPAIR_MODE=capture REPAIR_FROM=4_2_shift REPAIR_STAGE=4_3_capture \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/4_3_capture.log flow/correlator/repair_mode.tcl

$(BUILD_DIR)/4_cts.odb: flow/correlator/repair_mode.tcl $(BUILD_DIR)/4_3_capture.odb
	$(FLOW_ENV) REPAIR_MODE=func REPAIR_FROM=4_3_capture REPAIR_STAGE=4_cts \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/4_cts.log flow/correlator/repair_mode.tcl

# Global route, detailed route, hold ECO, antennas and fill
$(BUILD_DIR)/5_1_grt.odb: flow/correlator/global_route.tcl $(BUILD_DIR)/4_cts.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt.log flow/correlator/global_route.tcl

$(BUILD_DIR)/5_2_droute.odb: flow/correlator/route.tcl $(BUILD_DIR)/5_1_grt.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/5_2_droute.log flow/correlator/route.tcl

# Hold ECO on the detailed routes, each mode timed on extracted parasitics
$(BUILD_DIR)/5_3_eco.odb: flow/correlator/eco_hold.tcl flow/correlator/droute_retry.tcl constraints/correlator.sdc \
  $(BUILD_DIR)/5_2_droute.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/5_3_eco.log flow/correlator/eco_hold.tcl

$(BUILD_DIR)/5_route.odb: flow/correlator/antenna_fill.tcl flow/correlator/route_session.tcl $(BUILD_DIR)/5_3_eco.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/5_4_route.log flow/correlator/antenna_fill.tcl

# Slew repair on the final routes, of what antenna repair took over the limit
$(BUILD_DIR)/5_5_slew.odb: flow/correlator/slew_eco.tcl flow/correlator/route_session.tcl constraints/correlator.sdc \
  $(BUILD_DIR)/5_route.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/5_5_slew.log flow/correlator/slew_eco.tcl

# Hand-off views: database, DEF, LEF abstract, netlist and constraints, then the GDS
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.lef $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc &: \
    flow/correlator/final.tcl $(BUILD_DIR)/5_5_slew.odb
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log flow/correlator/final.tcl

$(BUILD_DIR)/6_final.gds: flow/stream_gds.py $(BUILD_DIR)/6_final.def $(SRAM_LEFS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd top=$(BLOCK) \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEFS))" \
	  -rd gds_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)" \
	  > $(BUILD_DIR)/logs/6_final_gds.log 2>&1 || { tail $(BUILD_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }

# Skew and insertion delay per clock and mode on the final database
CLOCK_STAGE ?= 6_final
CLOCK_MODES := func shift capture

clock-report: | $(BUILD_DIR)/$(CLOCK_STAGE).odb
	for mode in $(CLOCK_MODES); do \
	  $(FLOW_ENV) CLOCK_ODB=$(BUILD_DIR)/$(CLOCK_STAGE).odb CLOCK_MODE=$$mode CLOCK_REPORT=$(BUILD_DIR)/reports/$(CLOCK_STAGE)_clocks_$$mode.rpt \
	    $(OPENROAD) -log $(BUILD_DIR)/logs/$(CLOCK_STAGE)_clocks_$$mode.log scripts/clock_report.tcl || exit 1; \
	done

# Global route of the placed block for its overflow per layer; the routes are not kept
congestion: $(BUILD_DIR)/logs/3_place_congestion.log

$(BUILD_DIR)/logs/3_place_congestion.log: flow/correlator/congestion.tcl $(BUILD_DIR)/3_place.odb
	$(FLOW_ENV) $(OPENROAD) -log $@.tmp flow/correlator/congestion.tcl
	mv $@.tmp $@

# The checks read whatever database the build holds, so that sign-off never rebuilds it under them
check-floorplan: | $(BUILD_DIR)/3_place.odb
	$(FLOW_ENV) FLOORPLAN_ODB=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a macro moved into the keep-out
test-check-floorplan: $(BUILD_DIR)/3_place.odb
	mkdir -p $(BUILD_DIR)/tests
	FLOORPLAN_ODB=$< BAD_ODB=$(BUILD_DIR)/tests/macro_in_keepout.odb \
	  $(OPENROAD) tests/floorplan/macro_in_keepout.tcl
	if $(FLOW_ENV) FLOORPLAN_ODB=$(BUILD_DIR)/tests/macro_in_keepout.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/tests/macro_in_keepout.log; then \
	  echo "check_floorplan passed a macro in the keep-out"; exit 1; fi
	grep '^FAIL keepout' $(BUILD_DIR)/tests/macro_in_keepout.log
	grep '^FAIL macro_spacing' $(BUILD_DIR)/tests/macro_in_keepout.log

# Picture of the placed block
$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/layout_image.py $(SRAM_LEFS)
	echo 'read_db $<; write_def $(BUILD_DIR)/3_place.def' > $(BUILD_DIR)/write_def.tcl
	$(OPENROAD) $(BUILD_DIR)/write_def.tcl > /dev/null
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/3_place.def -rd image=$@ -rd width=800 \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(SRAM_LEFS))"

# Full sign-off: every stage to GDS, the project's own checks, then every check of signoff in every
# mode and corner. It runs for hours, so it stays out of CI.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for a release run, and
# SIGNOFF_RELEASE=1 judges by the release bars, under which nothing may be open
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
# The IHP reference is synthesized only, so the checks of a layout and of a final netlist stay out
IHP_CHECKS := lock,design,size,bench,coverage

signoff: $(FINAL_VIEWS) $(BUILD_DIR)/6_final.png build/$(BLOCK)_ihp/1_synth.v
	status=0; \
	$(SIGNOFF) run signoff/correlator.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) $(if $(SIGNOFF_RECORD),--record) \
	  $(if $(SIGNOFF_RELEASE),--release) || status=1; \
	$(SIGNOFF) run signoff/correlator_ihp.toml --only $(IHP_CHECKS) --out $(SIGNOFF_OUT)_ihp \
	  $(if $(SIGNOFF_RELEASE),--release) || status=1; \
	$(MAKE) project-checks BUILD_DIR=$(BUILD_DIR) FLOW_THREADS=$(FLOW_THREADS) || status=1; \
	exit $$status

# Picture of the routed block
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.def flow/route_image.py $(SRAM_LEFS)
	klayout -zz -r flow/route_image.py -rd def_file=$(BUILD_DIR)/6_final.def -rd image=$@ -rd width=800 \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(SRAM_LEFS))"
