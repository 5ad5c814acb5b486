# Unit benches of the sample capture, sample FIFO and host interface
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/host
RTL ?= $(ROOT)/rtl
JOBS ?= 4
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-MULTIDRIVEN -Wno-LATCH -Wno-UNOPTFLAT
ARGS ?=

COMMON := $(RTL)/correlator_pkg.sv $(RTL)/sync_bit.sv $(RTL)/reset_sync.sv \
  $(RTL)/kit/sky130/clock_gate.sv sky130_fd_sc_hd__sdlclkp_2.sv
FIFO_RTL := $(COMMON) $(RTL)/sample_capture.sv $(RTL)/sample_fifo.sv
BRIDGE_RTL := $(COMMON) $(RTL)/ahb_slave.sv $(RTL)/register_file.sv $(RTL)/host_bridge.sv

.PHONY: all fifo bridge clean

all: fifo bridge

$(BUILD)/fifo/Vfifo_tb: $(FIFO_RTL) fifo_tb.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/fifo --top-module fifo_tb $(FIFO_RTL) fifo_tb.sv >$(BUILD)/fifo.log 2>&1 || (cat $(BUILD)/fifo.log; false)

$(BUILD)/bridge/Vbridge_tb: $(BRIDGE_RTL) bridge_tb.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/bridge --top-module bridge_tb $(BRIDGE_RTL) bridge_tb.sv >$(BUILD)/bridge.log 2>&1 || (cat $(BUILD)/bridge.log; false)

$(BUILD):
	mkdir -p $(BUILD)

fifo: | $(BUILD)
	$(MAKE) $(BUILD)/fifo/Vfifo_tb
	$(BUILD)/fifo/Vfifo_tb $(ARGS)
	$(BUILD)/fifo/Vfifo_tb +verilator+rand+reset+2 +verilator+seed+7 +seed=7 $(ARGS)

bridge: | $(BUILD)
	$(MAKE) $(BUILD)/bridge/Vbridge_tb
	$(BUILD)/bridge/Vbridge_tb $(ARGS)
	$(BUILD)/bridge/Vbridge_tb +verilator+rand+reset+2 +verilator+seed+11 +seed=11 $(ARGS)

clean:
	rm -rf $(BUILD)
