# Hand-off views of the routed block, and their checks

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/reports/handoff
HANDOFF_LOGS := $(BUILD_DIR)/logs/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
IHP_NETLIST ?= build/$(BLOCK)_ihp/1_synth.v
# The run that the views came from, for the manifest
HANDOFF_RUN ?= $(abspath $(BUILD_DIR))

HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ENV := BUILD_DIR=$(BUILD_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_SOURCE := $(HANDOFF_DIR)/source.txt
HANDOFF_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(SRAM_VIEWS) $(SRAM_LEFS)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(BLOCK)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(BLOCK)_$(mode).sdc)
HANDOFF_RTL := $(HANDOFF_DIR)/rtl
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(BLOCK).gds $(HANDOFF_DIR)/$(BLOCK).lef $(HANDOFF_DIR)/$(BLOCK).v \
                 $(HANDOFF_DIR)/$(BLOCK)_lvs.v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
                 $(HANDOFF_RTL)/sky130.f $(HANDOFF_RTL)/ihp.f $(HANDOFF_DIR)/$(BLOCK)_ihp.v

.PHONY: handoff handoff-check test-handoff handoff-source

handoff: $(HANDOFF_DIR)/manifest.txt

# Source of the views
# The views follow the final database and GDS that the build holds. Missing ones are built, but
# existing ones are taken as they are, so that a hand-off never reruns the flow under them. The
# record changes only when one of them does, and the views are rebuilt then.
$(HANDOFF_SOURCE): handoff-source $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))
	mkdir -p $(@D) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	for file in $(HANDOFF_INPUTS); do \
	  echo "$$(realpath $$file) $$(date -u -r $$file +%Y-%m-%dT%H:%M:%SZ) $$(stat -L -c %s $$file) bytes"; \
	done > $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# GDS, with its cell layouts checked
$(HANDOFF_DIR)/$(BLOCK).gds: $(HANDOFF_SOURCE) flow/handoff/check_gds.py
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_WORK)/$(BLOCK).gds
	klayout -zz -r flow/handoff/check_gds.py -rd gds_file=$(HANDOFF_WORK)/$(BLOCK).gds -rd top=$(BLOCK) \
	  -rd macros="$(SRAM_MASTERS)" > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/gds.log
	mv $(HANDOFF_WORK)/$(BLOCK).gds $@

$(HANDOFF_DIR)/$(BLOCK).lef: flow/handoff/abstract.tcl $(HANDOFF_SOURCE)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/abstract.log flow/handoff/abstract.tcl

$(HANDOFF_DIR)/$(BLOCK).v $(HANDOFF_DIR)/$(BLOCK)_lvs.v &: flow/handoff/netlists.tcl $(HANDOFF_SOURCE)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/netlists.log flow/handoff/netlists.tcl

$(HANDOFF_DIR)/$(BLOCK)_%.spef: flow/handoff/spef.tcl flow/correlator/setup.tcl $(HANDOFF_SOURCE)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/spef_$*.log flow/handoff/spef.tcl

$(HANDOFF_DIR)/$(BLOCK)_%.sdc: flow/handoff/constraints.tcl constraints/correlator.sdc $(HANDOFF_SPEFS)
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff/constraints.tcl

$(HANDOFF_DIR)/$(BLOCK)_%.lib: flow/handoff/timing_model.tcl $(HANDOFF_DIR)/$(BLOCK)_func.sdc $(HANDOFF_DIR)/$(BLOCK)_%.spef
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/model_$*.log flow/handoff/timing_model.tcl

# Wrapper layer of each kit with the shared RTL, and a file list per kit with the package first
HANDOFF_RTL_ORDER := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))

$(HANDOFF_RTL)/sky130.f $(HANDOFF_RTL)/ihp.f &: $(RTL_FILES) $(wildcard rtl/kit/*/*.sv)
	rm -rf $(HANDOFF_RTL)
	mkdir -p $(HANDOFF_RTL)/kit/sky130 $(HANDOFF_RTL)/kit/ihp
	cp $(RTL_FILES) $(HANDOFF_RTL)/
	for kit in sky130 ihp; do \
	  cp rtl/kit/$$kit/*.sv $(HANDOFF_RTL)/kit/$$kit/ || exit 1; \
	  for file in $(notdir $(HANDOFF_RTL_ORDER)); do echo $$file; done > $(HANDOFF_RTL)/$$kit.f; \
	  (cd $(HANDOFF_RTL) && ls kit/$$kit/*.sv) >> $(HANDOFF_RTL)/$$kit.f; \
	done

$(HANDOFF_DIR)/$(BLOCK)_ihp.v: $(IHP_NETLIST) | $(HANDOFF_SOURCE)
	cp $< $@

# Manifest: kind, file and source of each view
HANDOFF_LIST := \
  GDS $(BLOCK).gds 6_final.gds \
  LEF $(BLOCK).lef 6_final.odb \
  netlist $(BLOCK).v 6_final.odb \
  netlist_lvs $(BLOCK)_lvs.v 6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner) $(BLOCK)_$(corner).spef 6_final.odb \
    Liberty_$(corner) $(BLOCK)_$(corner).lib 6_final.odb+$(BLOCK)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),SDC_$(mode) $(BLOCK)_$(mode).sdc constraints/correlator.sdc+6_final.odb) \
  RTL_sky130 rtl/sky130.f rtl+rtl/kit/sky130 \
  RTL_ihp rtl/ihp.f rtl+rtl/kit/ihp \
  netlist_ihp $(BLOCK)_ihp.v $(IHP_NETLIST)

$(HANDOFF_DIR)/manifest.txt: flow/handoff/manifest.tcl $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RUN=$(HANDOFF_RUN) \
	  HANDOFF_COMMIT=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty) \
	  HANDOFF_VIEWS="$(HANDOFF_LIST)" tclsh flow/handoff/manifest.tcl

# Checks of the views
# Every check runs whatever the others give, with one summary line each. A check passes only on a
# zero exit and its own PASS line.
HANDOFF_CHECKS := abstract $(foreach corner,$(HANDOFF_CORNERS),spef_$(corner) model_$(corner))
HANDOFF_SUMMARY := ^(PASS|FAIL) (abstract|spef|model)|^FLOW FAILED

handoff-check: handoff
	@rm -f $(HANDOFF_WORK)/summary.txt
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  log=$(HANDOFF_LOGS)/check_$$check.log; \
	  corner=$${check#*_}; \
	  case $$check in \
	    abstract) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl > $$log 2>&1 ;; \
	    spef_*) $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/check_spef.tcl > $$log 2>&1 ;; \
	    model_*) $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SIDE=flat $(HANDOFF_OPENROAD) flow/handoff/port_timing.tcl \
	               > $$log 2>&1 && \
	             $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SIDE=model $(HANDOFF_STA) flow/handoff/port_timing.tcl \
	               >> $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  detail=$$(grep -E '$(HANDOFF_SUMMARY)' $$log | tail -1); \
	  result=FAIL; \
	  if [ $$status -eq 0 ] && [ "$${detail%% *}" = PASS ]; then result=PASS; else failed=1; fi; \
	  printf '%s %-14s %s\n' $$result $$check "$${detail:-exit status $$status}" >> $(HANDOFF_WORK)/summary.txt; \
	done; \
	echo "Hand-off checks on $(HANDOFF_DIR):"; \
	cat $(HANDOFF_WORK)/summary.txt; \
	exit $$failed

# Bad views: each check must fail on them, and on the right item
HANDOFF_TESTS := $(HANDOFF_WORK)/tests

test-handoff: handoff
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)
	@echo "GDS with the layout of one SRAM master removed"
	klayout -zz -r tests/handoff/empty_cell.py -rd source=$(HANDOFF_DIR)/$(BLOCK).gds \
	  -rd target=$(HANDOFF_TESTS)/empty_sram.gds -rd cell=$(lastword $(SRAM_MASTERS))
	! klayout -zz -r flow/handoff/check_gds.py -rd gds_file=$(HANDOFF_TESTS)/empty_sram.gds -rd top=$(BLOCK) \
	  -rd macros="$(SRAM_MASTERS)" > $(HANDOFF_TESTS)/empty_sram.log 2>&1
	grep -F "FAIL gds 1 cells without layout, for example ['$(lastword $(SRAM_MASTERS))']" $(HANDOFF_TESTS)/empty_sram.log
	@echo "Abstract that blocks every layer, as write_abstract_lef -bloat_occupied_layers writes it"
	test -f $(BUILD_DIR)/6_final.lef
	! $(HANDOFF_ENV) HANDOFF_LEF=$(BUILD_DIR)/6_final.lef $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl \
	  > $(HANDOFF_TESTS)/blocked_keepout.log 2>&1
	grep '^FAIL keepout met1' $(HANDOFF_TESTS)/blocked_keepout.log
	grep '^FAIL keepout met3' $(HANDOFF_TESTS)/blocked_keepout.log
	grep '^FAIL obstruction met5' $(HANDOFF_TESTS)/blocked_keepout.log
	@echo "Abstract with one pin on the wrong layer"
	$(PYTHON) tests/handoff/move_pin.py $(HANDOFF_DIR)/$(BLOCK).lef $(HANDOFF_TESTS)/moved_pin.lef --pin 'ahb_haddr[0]' --layer met3
	! $(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_TESTS)/moved_pin.lef $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl \
	  > $(HANDOFF_TESTS)/moved_pin.log 2>&1
	grep '^FAIL pin ahb_haddr\[0\] .* met3 in the abstract' $(HANDOFF_TESTS)/moved_pin.log
	@echo "Model with one setup arc 0.3 ns late"
	$(PYTHON) tests/handoff/shift_arc.py $(HANDOFF_DIR)/$(BLOCK)_slow.lib $(HANDOFF_TESTS)/shifted_arc.lib \
	  --pin 'ahb_hwdata[0]' --type setup_rising --by 0.3
	$(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_SIDE=flat $(HANDOFF_OPENROAD) flow/handoff/port_timing.tcl \
	  > $(HANDOFF_TESTS)/shifted_arc.log 2>&1
	! $(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_SIDE=model HANDOFF_LIB=$(HANDOFF_TESTS)/shifted_arc.lib \
	  HANDOFF_OUT=$(HANDOFF_TESTS)/shifted_arc $(HANDOFF_STA) flow/handoff/port_timing.tcl >> $(HANDOFF_TESTS)/shifted_arc.log 2>&1
	grep '^ahb_hwdata\[0\] *max *clk_fab .* FAIL' $(HANDOFF_TESTS)/shifted_arc.log
	grep '^FAIL model slow: 1 of' $(HANDOFF_TESTS)/shifted_arc.log
	@echo "Model that is missing"
	! $(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_SIDE=model HANDOFF_LIB=$(HANDOFF_TESTS)/absent.lib \
	  HANDOFF_OUT=$(HANDOFF_TESTS)/absent $(HANDOFF_STA) flow/handoff/port_timing.tcl > $(HANDOFF_TESTS)/absent.log 2>&1
	grep '^FLOW FAILED: missing .*absent.lib' $(HANDOFF_TESTS)/absent.log
	@echo "SPEF without one net"
	$(PYTHON) tests/handoff/drop_spef_net.py $(HANDOFF_DIR)/$(BLOCK)_slow.spef $(HANDOFF_TESTS)/dropped_net.spef --index 100
	! $(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_TESTS)/dropped_net.spef $(HANDOFF_OPENROAD) \
	  flow/handoff/check_spef.tcl > $(HANDOFF_TESTS)/dropped_net.log 2>&1
	grep '^FAIL spef slow: 1 unannotated' $(HANDOFF_TESTS)/dropped_net.log
	@echo "The hand-off checks failed on each bad view"
