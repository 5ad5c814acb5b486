# Project checks beside sign-off: scan shift, four-state reset and the IHP spectra comparison

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 4
IHP_NETLIST ?= build/correlator_ihp/1_synth.v

# NETLIST picks the sky130 netlist; each script otherwise takes the final one, or the stitched
# placed one (scan) or the synthesized one (reset, spectra) before that.
NETLIST ?=
CHECK_NETLIST_ARGUMENT := $(if $(NETLIST),$(NETLIST))

.PHONY: scan-check reset-xcheck ihp-compare test-scan-check test-reset-xcheck test-ihp-compare

scan-check:
	$(PYTHON) scripts/scan_check.py $(CHECK_NETLIST_ARGUMENT) --work $(CHECKS_DIR)/scan

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(CHECK_NETLIST_ARGUMENT) --work $(CHECKS_DIR)/reset_xcheck

ihp-compare: $(IHP_NETLIST)
	$(PYTHON) scripts/ihp_compare.py $(if $(NETLIST),--sky130 $(NETLIST)) --ihp $(IHP_NETLIST) \
	  --work $(CHECKS_DIR)/ihp_compare --threads $(CHECKS_THREADS)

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
