# Project checks beside sign-off: floorplan, scan shift, four-state reset, IHP spectra and clocks

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 4
IHP_NETLIST ?= build/correlator_ihp/1_synth.v

# NETLIST picks the sky130 netlist; each script otherwise takes the final one, or the stitched
# placed one (scan) or the synthesized one (reset, spectra) before that.
NETLIST ?=
CHECK_NETLIST_ARGUMENT := $(if $(NETLIST),$(NETLIST))

.PHONY: cell-count scan-check reset-xcheck ihp-compare test-scan-check test-reset-xcheck test-ihp-compare \
        check-floorplan-final project-checks test-check-floorplan-placed test-check-floorplan-routed

scan-check:
	$(PYTHON) scripts/scan_check.py $(CHECK_NETLIST_ARGUMENT) --work $(CHECKS_DIR)/scan

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(CHECK_NETLIST_ARGUMENT) --work $(CHECKS_DIR)/reset_xcheck

ihp-compare: $(IHP_NETLIST)
	$(PYTHON) scripts/ihp_compare.py $(if $(NETLIST),--sky130 $(NETLIST)) --ihp $(IHP_NETLIST) \
	  --work $(CHECKS_DIR)/ihp_compare --threads $(CHECKS_THREADS)

# Final views, for make signoff
# Every check runs whatever the others give, and the summary has one line for each. The clock
# report and the cell count hold no limit, so their lines read REPORT, or FAIL where they could not
# run. The final views are taken as they are (make -o), because the clock report's rule would
# otherwise remake them from synthesis on, and a missing final database fails the clock report for
# the same reason.
FINAL_ODB := $(BUILD_DIR)/6_final.odb
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
PROJECT_CHECKS := check-floorplan-final scan-check reset-xcheck ihp-compare clock-report cell-count
PROJECT_LOGS := $(CHECKS_DIR)/final
SUMMARY_LINE := ^(All floorplan targets met|Placed standard cells|[0-9]+ floorplan targets missed|[0-9]+ passed, [0-9]+ failed|Worst clock-pin slew|FLOW FAILED|FAIL database)

cell-count:
	$(FLOW_ENV) COUNT_ODB=$(FINAL_ODB) $(OPENROAD) scripts/cell_count.tcl

check-floorplan-final:
	$(FLOW_ENV) FLOORPLAN_ODB=$(FINAL_ODB) FLOORPLAN_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl

project-checks:
	@mkdir -p $(PROJECT_LOGS)
	@rm -f $(PROJECT_LOGS)/summary.txt
	@failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  log=$(PROJECT_LOGS)/$$check.log; \
	  echo "$$check, log $$log"; \
	  if [ $$check = clock-report ] && [ ! -f $(FINAL_ODB) ]; then \
	    echo "FAIL database $(FINAL_ODB) is missing" > $$log; status=1; \
	  else \
	    $(MAKE) --no-print-directory -o $(FINAL_ODB) $$check BUILD_DIR=$(BUILD_DIR) NETLIST=$(FINAL_NETLIST) \
	      CLOCK_STAGE=6_final CHECKS_DIR=$(CHECKS_DIR) > $$log 2>&1; status=$$?; \
	  fi; \
	  result=PASS; case $$check in clock-report|cell-count) result=REPORT;; esac; \
	  if [ $$status -ne 0 ]; then result=FAIL; failed=1; fi; \
	  detail=$$(grep -E '$(SUMMARY_LINE)' $$log | tail -1); \
	  printf '%s %-22s %s\n' $$result $$check "$${detail:-exit status $$status}" >> $(PROJECT_LOGS)/summary.txt; \
	done; \
	echo "Project checks on $(BUILD_DIR):"; \
	cat $(PROJECT_LOGS)/summary.txt; \
	exit $$failed

# Bad inputs: each check must fail on them, and on the right item
SCAN_TESTS := $(CHECKS_DIR)/tests/scan

test-scan-check:
	mkdir -p $(SCAN_TESTS)
	! $(PYTHON) scripts/scan_check.py $(SCAN_TESTS)/absent.v --work $(SCAN_TESTS)/absent > $(SCAN_TESTS)/absent.log
	grep -q '^FAIL netlist .*: missing' $(SCAN_TESTS)/absent.log
	! $(PYTHON) scripts/scan_check.py $(BUILD)/correlator/1_synth.v --work $(SCAN_TESTS)/unstitched \
	  > $(SCAN_TESTS)/unstitched.log
	grep -q '^FAIL netlist .*: no scan chain' $(SCAN_TESTS)/unstitched.log
	$(PYTHON) tests/scripts/cut_scan_chain.py $(or $(NETLIST),$(shell $(PYTHON) scripts/scan_check.py --default)) \
	  $(SCAN_TESTS)/cut_data.v --pin SCD --chain 3 --work $(SCAN_TESTS)/cut_data
	! $(PYTHON) scripts/scan_check.py $(SCAN_TESTS)/cut_data.v --work $(SCAN_TESTS)/cut_data > $(SCAN_TESTS)/cut_data.log
	grep -q '^FAIL chain 3:' $(SCAN_TESTS)/cut_data.log
	$(PYTHON) tests/scripts/cut_scan_chain.py $(or $(NETLIST),$(shell $(PYTHON) scripts/scan_check.py --default)) \
	  $(SCAN_TESTS)/cut_enable.v --pin SCE --chain 5 --work $(SCAN_TESTS)/cut_enable
	! $(PYTHON) scripts/scan_check.py $(SCAN_TESTS)/cut_enable.v --work $(SCAN_TESTS)/cut_enable > $(SCAN_TESTS)/cut_enable.log
	grep -q '^FAIL chain 5: .* pattern never returned' $(SCAN_TESTS)/cut_enable.log
	@echo "scan-check failed on each bad netlist"

RESET_TESTS := $(CHECKS_DIR)/tests/reset_xcheck

test-reset-xcheck:
	mkdir -p $(RESET_TESTS)
	$(PYTHON) tests/scripts/drop_irq_reset.py $(or $(NETLIST),$(shell $(PYTHON) scripts/reset_xcheck.py --default)) \
	  $(RESET_TESTS)/irq_without_reset.v --work $(RESET_TESTS)/edit
	! $(PYTHON) scripts/reset_xcheck.py $(RESET_TESTS)/irq_without_reset.v --work $(RESET_TESTS)/run \
	  > $(RESET_TESTS)/irq_without_reset.log
	grep -q '^FAIL ahb_hresetn alone: irq_done unknown' $(RESET_TESTS)/irq_without_reset.log
	@echo "reset-xcheck failed on the netlist without the interrupt's reset"

COMPARE_TESTS := $(CHECKS_DIR)/tests/ihp_compare

test-ihp-compare: $(IHP_NETLIST)
	mkdir -p $(COMPARE_TESTS)
	$(PYTHON) tests/scripts/corrupt_read_data.py $(IHP_NETLIST) $(COMPARE_TESTS)/corrupt.v --work $(COMPARE_TESTS)/edit
	! $(PYTHON) scripts/ihp_compare.py $(if $(NETLIST),--sky130 $(NETLIST)) --ihp $(COMPARE_TESTS)/corrupt.v \
	  --work $(COMPARE_TESTS)/run --threads $(CHECKS_THREADS) > $(COMPARE_TESTS)/corrupt.log
	grep -q '^FAIL spectra:' $(COMPARE_TESTS)/corrupt.log
	@echo "ihp-compare failed on the IHP netlist with a corrupted read data bit"

# Floorplan check on bad copies of a placed database, with the test in flow/flow.mk
FLOORPLAN_TESTS := $(CHECKS_DIR)/tests/floorplan
PLACED_ODB ?= $(BUILD_DIR)/3_place.odb
CHECK_FLOORPLAN := $(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl
UTILIZATION_FIGURE := grep -oE '^(PASS|FAIL) utilization +[0-9.]+%'

test-check-floorplan: test-check-floorplan-placed

test-check-floorplan-placed:
	mkdir -p $(FLOORPLAN_TESTS)
	FLOORPLAN_ODB=$(PLACED_ODB) BAD_ODB=$(FLOORPLAN_TESTS)/wrong_ratio.odb $(OPENROAD) tests/floorplan/wrong_ratio.tcl
	! FLOORPLAN_ODB=$(FLOORPLAN_TESTS)/wrong_ratio.odb $(CHECK_FLOORPLAN) > $(FLOORPLAN_TESTS)/wrong_ratio.log
	grep '^FAIL outline .*ratio 1.36' $(FLOORPLAN_TESTS)/wrong_ratio.log
	FLOORPLAN_ODB=$(PLACED_ODB) $(CHECK_FLOORPLAN) > $(FLOORPLAN_TESTS)/placed.log || true
	$(UTILIZATION_FIGURE) $(FLOORPLAN_TESTS)/placed.log
	for master in sky130_fd_sc_hd__decap_12 sky130_ef_sc_hd__decap_12 sky130_fd_sc_hd__buf_16; do \
	  FLOORPLAN_ODB=$(PLACED_ODB) BAD_ODB=$(FLOORPLAN_TESTS)/added_$$master.odb ADDED_MASTER=$$master ADDED_FRACTION=0.05 \
	    $(OPENROAD) tests/floorplan/added_cells.tcl || exit 1; \
	  FLOORPLAN_ODB=$(FLOORPLAN_TESTS)/added_$$master.odb $(CHECK_FLOORPLAN) > $(FLOORPLAN_TESTS)/added_$$master.log || true; \
	done
	test "$$($(UTILIZATION_FIGURE) $(FLOORPLAN_TESTS)/placed.log)" = \
	  "$$($(UTILIZATION_FIGURE) $(FLOORPLAN_TESTS)/added_sky130_fd_sc_hd__decap_12.log)"
	test "$$($(UTILIZATION_FIGURE) $(FLOORPLAN_TESTS)/placed.log)" = \
	  "$$($(UTILIZATION_FIGURE) $(FLOORPLAN_TESTS)/added_sky130_ef_sc_hd__decap_12.log)"
	grep '^PASS macro_orientation *10 macros' $(FLOORPLAN_TESTS)/added_sky130_ef_sc_hd__decap_12.log
	grep '^FAIL utilization' $(FLOORPLAN_TESTS)/added_sky130_fd_sc_hd__buf_16.log
	@echo "check_floorplan failed on the wrong ratio and the added logic, and left the decap cells out"

# Wire items on bad copies of a routed database, and on a global-route database that has no wires
ROUTED_ODB ?= $(FINAL_ODB)
GLOBAL_ROUTE_ODB ?= $(BUILD_DIR)/5_1_grt.odb
CHECK_ROUTED := $(FLOW_ENV) FLOORPLAN_ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl

test-check-floorplan-routed:
	mkdir -p $(FLOORPLAN_TESTS)
	FLOORPLAN_ODB=$(ROUTED_ODB) $(CHECK_ROUTED) > $(FLOORPLAN_TESTS)/routed.log || true
	grep '^PASS keepout' $(FLOORPLAN_TESTS)/routed.log
	grep '^PASS signal_layers' $(FLOORPLAN_TESTS)/routed.log
	FLOORPLAN_ODB=$(ROUTED_ODB) BAD_ODB=$(FLOORPLAN_TESTS)/keepout_met2.odb WIRE_LAYER=met2 \
	  $(OPENROAD) tests/floorplan/drawn_wire.tcl
	! FLOORPLAN_ODB=$(FLOORPLAN_TESTS)/keepout_met2.odb $(CHECK_ROUTED) > $(FLOORPLAN_TESTS)/keepout_met2.log
	grep '^FAIL keepout .* 1 signal shapes below met4 (keepout_probe)' $(FLOORPLAN_TESTS)/keepout_met2.log
	grep '^PASS signal_layers' $(FLOORPLAN_TESTS)/keepout_met2.log
	FLOORPLAN_ODB=$(ROUTED_ODB) BAD_ODB=$(FLOORPLAN_TESTS)/signal_met5.odb WIRE_LAYER=met5 \
	  $(OPENROAD) tests/floorplan/drawn_wire.tcl
	! FLOORPLAN_ODB=$(FLOORPLAN_TESTS)/signal_met5.odb $(CHECK_ROUTED) > $(FLOORPLAN_TESTS)/signal_met5.log
	grep '^FAIL signal_layers .* 1 wire shapes above met4 (keepout_probe)' $(FLOORPLAN_TESTS)/signal_met5.log
	grep '^PASS keepout' $(FLOORPLAN_TESTS)/signal_met5.log
	FLOORPLAN_ODB=$(ROUTED_ODB) BAD_ODB=$(FLOORPLAN_TESTS)/grid_met1.odb WIRE_LAYER=met1 WIRE_NET=power \
	  $(OPENROAD) tests/floorplan/drawn_wire.tcl
	! FLOORPLAN_ODB=$(FLOORPLAN_TESTS)/grid_met1.odb $(CHECK_ROUTED) > $(FLOORPLAN_TESTS)/grid_met1.log
	grep '^FAIL keepout .* 1 grid shapes below met4 (met1)' $(FLOORPLAN_TESTS)/grid_met1.log
	! FLOORPLAN_ODB=$(GLOBAL_ROUTE_ODB) $(CHECK_ROUTED) > $(FLOORPLAN_TESTS)/global_route.log
	grep '^FAIL keepout .*signal nets without detailed wires' $(FLOORPLAN_TESTS)/global_route.log
	grep '^FAIL signal_layers .*signal nets without detailed wires' $(FLOORPLAN_TESTS)/global_route.log
	@echo "check_floorplan failed on each drawn wire and on the global routes"
