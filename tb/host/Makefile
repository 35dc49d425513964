# ============================================================================
# Makefile    Host and bridge unit tests and timing runs
# ============================================================================
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TB     := $(ROOT)/tb/host
RTL    := $(ROOT)/rtl
BUILD  ?= $(ROOT)/build/host
VFLAGS := -Wall -Wno-fatal --x-assign unique --x-initial unique -O2 -CFLAGS "-O2 -std=c++17"

PKG    := $(RTL)/alz_pkg.sv
COMMON := $(RTL)/common/alz_sync.sv $(RTL)/common/alz_reset_sync.sv $(RTL)/common/alz_async_fifo.sv
HOST   := $(RTL)/host/alz_bridge.sv $(RTL)/host/alz_host.sv
MODEL  := $(TB)/bridge_model.cpp

.PHONY: host-test host-lint host-synth tb-bridge tb-host tb-replay host-fail host-planted ooc

host-test: host-lint host-synth tb-bridge tb-host tb-replay tb-scenarios host-fail

# ----------------------------------------------------------------------------
# Lint and synthesis
# ----------------------------------------------------------------------------
host-lint:
	verilator --lint-only -Wall $(TB)/lint.vlt $(PKG) $(RTL)/host/alz_host.sv --top-module alz_host
	verilator --lint-only -Wall $(TB)/lint.vlt $(RTL)/host/alz_bridge.sv --top-module alz_bridge

host-synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_host.log -p "read_slang $(PKG) $(RTL)/host/alz_host.sv; synth_ecp5 -top alz_host -json $(BUILD)/alz_host.json"
	yosys -q -l $(BUILD)/synth_bridge.log -p "read_slang $(RTL)/host/alz_bridge.sv; synth_ecp5 -top alz_bridge -json $(BUILD)/alz_bridge.json"

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
$(BUILD)/bridge/Vtb_bridge_pads: $(RTL)/host/alz_bridge.sv $(TB)/tb_bridge_pads.sv $(TB)/tb_bridge.cpp $(MODEL) $(TB)/bridge_model.h
	mkdir -p $(BUILD)/bridge
	verilator $(VFLAGS) --cc --exe --build -j 2 $(TB)/lint.vlt --Mdir $(BUILD)/bridge --top-module tb_bridge_pads \
	  -CFLAGS -I$(TB) $(RTL)/host/alz_bridge.sv $(TB)/tb_bridge_pads.sv $(TB)/tb_bridge.cpp $(MODEL)

$(BUILD)/host/Vtb_host_top: $(PKG) $(COMMON) $(HOST) $(TB)/tb_bridge_pads.sv $(TB)/tb_host_top.sv $(TB)/tb_host.cpp $(MODEL) $(TB)/bridge_model.h
	mkdir -p $(BUILD)/host
	verilator $(VFLAGS) --cc --exe --build -j 2 --public-flat-rw $(TB)/lint.vlt --Mdir $(BUILD)/host --top-module tb_host_top \
	  -CFLAGS -I$(TB) $(PKG) $(COMMON) $(HOST) $(TB)/tb_bridge_pads.sv $(TB)/tb_host_top.sv $(TB)/tb_host.cpp $(MODEL)

$(BUILD)/replay/Valz_formatter: $(PKG) $(RTL)/dispatch/alz_formatter.sv $(TB)/tb_replay.cpp
	mkdir -p $(BUILD)/replay
	verilator $(VFLAGS) --cc --exe --build -j 2 --Mdir $(BUILD)/replay --top-module alz_formatter \
	  $(PKG) $(RTL)/dispatch/alz_formatter.sv $(TB)/tb_replay.cpp

$(BUILD)/retention/Valz_formatter: $(PKG) $(RTL)/dispatch/alz_formatter.sv $(TB)/tb_scenarios.cpp
	mkdir -p $(BUILD)/retention
	verilator $(VFLAGS) --cc --exe --build -j 2 --Mdir $(BUILD)/retention --top-module alz_formatter \
	  $(PKG) $(RTL)/dispatch/alz_formatter.sv $(TB)/tb_scenarios.cpp

tb-bridge: $(BUILD)/bridge/Vtb_bridge_pads
	$(BUILD)/bridge/Vtb_bridge_pads

tb-host: $(BUILD)/host/Vtb_host_top
	$(BUILD)/host/Vtb_host_top

tb-replay: $(BUILD)/replay/Valz_formatter
	$(BUILD)/replay/Valz_formatter

# Protocol scenario of the retention buffer
.PHONY: tb-scenarios
tb-scenarios: $(BUILD)/retention/Valz_formatter
	$(BUILD)/retention/Valz_formatter

# A bit flipped on the bus must be caught by both testbenches
host-fail: $(BUILD)/bridge/Vtb_bridge_pads $(BUILD)/host/Vtb_host_top
	! $(BUILD)/bridge/Vtb_bridge_pads --flip-card-word > $(BUILD)/fail_bridge.log 2>&1
	grep -q FAIL $(BUILD)/fail_bridge.log
	! $(BUILD)/host/Vtb_host_top --flip-card-word > $(BUILD)/fail_host.log 2>&1
	grep -q FAIL $(BUILD)/fail_host.log
	@echo "host-fail: both testbenches failed on a flipped bus bit, as they must"

# Faults planted in copies of alz_host, each caught by its own test. About
# ten minutes, so outside host-test.
host-planted:
	mkdir -p $(BUILD)/planted
	python3 $(TB)/planted.py $(ROOT) $(BUILD)/planted

# ----------------------------------------------------------------------------
# Out-of-context timing, two seeds side by side
# ----------------------------------------------------------------------------
SEEDS := 1 2
PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133

ooc: host-synth
	for unit in alz_host alz_bridge; do \
	  for seed in $(SEEDS); do \
	    $(PNR) --json $(BUILD)/$$unit.json --seed $$seed --report $(BUILD)/pnr_$${unit}_s$$seed.json \
	      -l $(BUILD)/pnr_$${unit}_s$$seed.log > /dev/null 2>&1 & \
	  done; wait; \
	done
	grep -H "Max frequency" $(BUILD)/pnr_*_s*.log
	# The placer prints an estimate first, so only the last figure counts
	for unit in alz_host alz_bridge; do \
	  for seed in $(SEEDS); do \
	    grep "Max frequency" $(BUILD)/pnr_$${unit}_s$$seed.log | tail -n 1 | grep -q PASS \
	      || { echo "$$unit seed $$seed: timing not met"; exit 1; }; \
	  done; \
	done
