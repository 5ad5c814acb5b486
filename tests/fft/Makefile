# FFT unit test, Verilator and Icarus runs at FFT_POINTS 64 and 32 against the Python reference

REPO := $(abspath ../..)
RTL_DIR ?= $(REPO)/rtl
BUILD_DIR ?= $(REPO)/build/fft
SEED ?= 1
PYTHON ?= python3
THREADS ?= 4

RTL = $(RTL_DIR)/correlator_pkg.sv \
      $(RTL_DIR)/fft_carry_save_tree.sv \
      $(RTL_DIR)/fft_twiddle_rom.sv \
      $(RTL_DIR)/fft_twiddle_multiplier.sv \
      $(RTL_DIR)/fft_butterfly.sv \
      $(RTL_DIR)/fft.sv
BENCH = clock_gate.sv fft_tb.sv
POINTS = 64 32
SIMULATORS = verilator icarus
RUNS = $(foreach s,$(SIMULATORS),$(foreach n,$(POINTS),$(s)_$(n)))

VERILATOR_FLAGS = --binary --timing -j $(THREADS) --x-assign unique --x-initial unique \
                  -Wno-fatal -Wno-lint -Wno-style --top-module fft_tb

.PHONY: test rom synth clean FORCE
.SECONDARY:
test: rom $(foreach r,$(RUNS),$(BUILD_DIR)/$(r).log)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  if grep -q "outputs checked, 0 errors" $(BUILD_DIR)/$$run.log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$run failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

rom:
	$(PYTHON) $(REPO)/scripts/gen_twiddle_rom.py --check

$(BUILD_DIR)/cases_%/stimulus.txt: make_cases.py fft_reference.py FORCE
	$(PYTHON) make_cases.py --points $* --seed $(SEED) --output $(BUILD_DIR)/cases_$*

# Runs are redone on every call, so an old log never stands for a new result.
$(BUILD_DIR)/verilator_%.log: $(BUILD_DIR)/cases_%/stimulus.txt FORCE
	verilator $(VERILATOR_FLAGS) -GFFT_POINTS=$* --Mdir $(BUILD_DIR)/obj_$* -o fft_tb \
	  $(RTL) $(BENCH) > $(BUILD_DIR)/build_verilator_$*.log 2>&1 \
	  || (cat $(BUILD_DIR)/build_verilator_$*.log; false)
	-$(BUILD_DIR)/obj_$*/fft_tb +cases=$(BUILD_DIR)/cases_$* +verilator+rand+reset+2 \
	  +verilator+seed+$(SEED) > $@ 2>&1
	@grep -E "^(epoch|FFT_POINTS|ERROR)" $@ | head -30

$(BUILD_DIR)/icarus_%.log: $(BUILD_DIR)/cases_%/stimulus.txt FORCE
	iverilog -g2012 -P fft_tb.FFT_POINTS=$* -o $(BUILD_DIR)/icarus_$*.vvp $(RTL) $(BENCH)
	-vvp -n $(BUILD_DIR)/icarus_$*.vvp +cases=$(BUILD_DIR)/cases_$* > $@ 2>&1
	@grep -E "^(epoch|FFT_POINTS|ERROR)" $@ | head -30

# Quick synthesis: make synth [FFT_POINTS=32] [RECIPE=project]
SYNTH_POINTS = $(or $(FFT_POINTS),64)
SYNTH_RECIPE = $(or $(RECIPE),plain)
SYNTH_DIR = $(BUILD_DIR)/synth_$(SYNTH_POINTS)_$(SYNTH_RECIPE)

synth:
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && TMPDIR=/tmp RTL_DIR=$(RTL_DIR) KIT_DIR=$(REPO)/rtl/kit/sky130 \
	  FFT_POINTS=$(SYNTH_POINTS) RECIPE=$(SYNTH_RECIPE) yosys -c $(CURDIR)/synth.tcl > yosys.log 2>&1 \
	  || (tail -20 yosys.log; false)
	cd $(SYNTH_DIR) && openroad -no_init -threads 1 -exit $(CURDIR)/sta.tcl > sta.log 2>&1 \
	  || (tail -20 sta.log; false)
	@grep -E "cells$$" $(SYNTH_DIR)/stat.txt | head -1
	@grep -E "Chip area" $(SYNTH_DIR)/stat.txt | head -1
	@grep -m1 -E "data arrival" $(SYNTH_DIR)/sta.log
	@grep -m1 -E "slack" $(SYNTH_DIR)/sta.log

clean:
	rm -rf $(BUILD_DIR)
