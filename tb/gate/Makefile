# ============================================================================
# Makefile    Gate-level smoke test of the synthesized netlist
# ============================================================================
# Run from the repository root, outside CI:
# make -f tb/gate/Makefile tb-gate BUILD=build/signoff

GATE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GATE_DIR    := $(GATE_ROOT)/tb/gate
BUILD       ?= build
GATE_BUILD  ?= $(GATE_ROOT)/$(BUILD)/gate
GATE_JOBS   ?= 4
GATE_LIMIT  ?= 7200
GATE_TEST   ?= --test resets.soft --case hull
YOSYS_SHARE := $(shell yosys-config --datdir)

# Testbench, model and cases are read from GATE_SRC, which can name an
# exported tree of the commit that was synthesized.
GATE_SRC    ?= $(GATE_ROOT)

# The netlist comes from the project's synthesis unless GATE_JSON names one
ifeq ($(origin GATE_JSON),undefined)
GATE_JSON   := $(GATE_ROOT)/$(BUILD)/synth/alzette.json
GATE_SYNTH  := gate-synth
endif

GATE_NETLIST := $(GATE_BUILD)/alzette_gate.v
GATE_MODEL   := $(GATE_BUILD)/model/libalz.a
GATE_BIN     := $(GATE_BUILD)/sim/tb_gate

# The installed library's cells_sim.v is its common and carry models, a
# DP16KD black box and the vendor-named flip-flop wrappers. The models are
# read directly, and the black box gives way to the behavioural block RAM.
GATE_LIB := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh
GATE_SIM := $(GATE_SRC)/tb/sim/ecp5_sim.sv $(GATE_DIR)/dp16kd_sim.sv $(GATE_DIR)/mult18x18d_sim.sv

# The harness sources are the top-level build's own list. Its Verilog
# probes are left out, because they bind to RTL modules that the netlist
# no longer has.
include $(GATE_SRC)/tb/top/Makefile
GATE_CPP := $(TBTOP_CPP)
.DEFAULT_GOAL := tb-gate

GATE_VFLAGS = --cc --exe --build -j $(GATE_JOBS) --timing --pins-inout-enables --timescale 1ps/1ps \
              -O3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
              --top-module alzette_top +define+NO_INCLUDES \
              -CFLAGS "-O1 -std=c++17 -DALZ_NETLIST -I$(GATE_SRC)/tb/top -I$(GATE_SRC)/tb/host -I$(GATE_SRC)/tb/sdram \
              -I$(GATE_SRC)/model/include" -LDFLAGS "$(GATE_MODEL)" \
              $(GATE_SRC)/tb/top/tb_top.vlt -o tb_gate

.PHONY: tb-gate tb-gate-negative gate-synth gate-run gate-build

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
gate-synth:
	$(MAKE) -C $(GATE_ROOT) $(BUILD)/synth/alzette.json BUILD=$(BUILD)

$(GATE_NETLIST): $(GATE_JSON) $(GATE_DIR)/standins.ys $(GATE_DIR)/tbuf_map.v
	mkdir -p $(GATE_BUILD)
	yosys -q -l $(GATE_BUILD)/netlist.log -p "read_json $(GATE_JSON); script $(GATE_DIR)/standins.ys; \
	  techmap -map $(GATE_DIR)/tbuf_map.v t:\$$_TBUF_; \
	  write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(GATE_MODEL): $(wildcard $(GATE_SRC)/model/src/*) $(GATE_SRC)/model/include/alz/model.hpp
	cmake -S $(GATE_SRC)/model -B $(GATE_BUILD)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(GATE_BUILD)/model -j $(GATE_JOBS) --target alz

$(GATE_BIN): $(GATE_NETLIST) $(GATE_SIM) $(GATE_CPP) $(GATE_SRC)/tb/top/tb_top.vlt $(GATE_MODEL)
	mkdir -p $(GATE_BUILD)/sim
	verilator $(GATE_VFLAGS) -Mdir $(GATE_BUILD)/sim $(GATE_NETLIST) $(GATE_LIB) $(GATE_SIM) $(GATE_CPP) \
	  > $(GATE_BUILD)/verilator.log 2>&1 || (tail -40 $(GATE_BUILD)/verilator.log; exit 1)

gate-build: $(GATE_BIN)

# ----------------------------------------------------------------------------
# Run: one short test, compared with the model as on the RTL
# ----------------------------------------------------------------------------
gate-run: $(GATE_BIN)
	rm -f $(GATE_BUILD)/smoke.log
	cd $(GATE_SRC) && timeout $(GATE_LIMIT) $(GATE_BIN) $(GATE_TEST) --cases $(GATE_SRC)/tests/cases \
	  > $(GATE_BUILD)/smoke.log 2>&1; status=$$?; tail -5 $(GATE_BUILD)/smoke.log; \
	  if [ $$status -ne 0 ]; then echo "tb-gate: failed with status $$status"; exit 1; fi
	grep -q ' passed, 0 failed' $(GATE_BUILD)/smoke.log || (echo "tb-gate: no pass line"; exit 1)
	@echo "tb-gate: passed"

tb-gate: $(GATE_SYNTH)
	$(MAKE) -f $(GATE_DIR)/Makefile gate-run

# ----------------------------------------------------------------------------
# Planted fault: a wrong expected pair must fail the netlist run
# ----------------------------------------------------------------------------
tb-gate-negative: $(GATE_BIN)
	cd $(GATE_SRC) && timeout $(GATE_LIMIT) $(GATE_BIN) $(GATE_TEST) --plant expected_pair \
	  --cases $(GATE_SRC)/tests/cases > $(GATE_BUILD)/negative.log 2>&1; status=$$?; \
	  tail -3 $(GATE_BUILD)/negative.log; \
	  if [ $$status -ne 1 ] || ! grep -q '1 missing, 1 extra' $(GATE_BUILD)/negative.log; then \
	    echo "tb-gate-negative: planted pair not caught (status $$status)"; exit 1; fi
	@echo "tb-gate-negative: planted pair caught"
