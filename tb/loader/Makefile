# ============================================================================
# Makefile    Query loader lint and testbench
# ============================================================================
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/ext/loader
SEEDS ?= 1 2 3 4
LOADS ?= 300

RTL := $(ROOT)/rtl/alz_pkg.sv \
       $(ROOT)/rtl/loader/alz_loader_ram.sv \
       $(ROOT)/rtl/loader/alz_loader.sv

MODEL := $(ROOT)/model/src/table.cpp
SIM   := $(BUILD)/sim/Valz_loader

.PHONY: all lint sim run directed selftest model ooc clean
all: lint run directed selftest

lint:
	verilator --lint-only -Wall $(ROOT)/tb/ext/lint.vlt $(RTL) --top-module alz_loader

$(SIM): $(RTL) $(MODEL) $(ROOT)/tb/loader/tb_loader.cpp $(ROOT)/tb/loader/table_reference.hpp
	mkdir -p $(BUILD)/sim
	verilator --cc --exe --build -j 2 -O2 --top-module alz_loader -Mdir $(BUILD)/sim \
	  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/tb/loader -I$(ROOT)/model/include -I$(ROOT)/model/src" \
	  $(RTL) $(ROOT)/tb/loader/tb_loader.cpp $(MODEL)

sim: $(SIM)

# Every seed must pass
run: $(SIM)
	@for s in $(SEEDS); do $(SIM) +seed=$$s +loads=$(LOADS) || exit 1; done

# Ext resets against the copy stream, and store writes against loaded slots
directed: $(SIM)
	@for s in $(SEEDS); do \
	  $(SIM) +seed=$$s +test=copies || exit 1; \
	  $(SIM) +seed=$$s +test=overlap || exit 1; \
	done

# One expected row is changed, so the comparison must fail. Each planted fault
# in the bench's own record must then be reported by the check that owns it.
SELFTESTS := copies:copy:copies.differ.from.the.store.while.copies_busy.is.low \
             copies:copy:copy.words.differ.from.the.store \
             copies:order:rebroadcast.address \
             overlap:overlap:loaded.1.failed.0,.want.0.0 \
             overlap:held:copy.word.outside.a.store.write

selftest: $(SIM)
	@if $(SIM) +seed=5 +loads=20 +failing=0 +corrupt; then \
	  echo "selftest: the corrupted run passed"; exit 1; \
	else echo "selftest: the corrupted run failed as required"; fi
	@for t in $(SELFTESTS); do \
	  test=$${t%%:*}; rest=$${t#*:}; fault=$${rest%%:*}; message=$${rest#*:}; \
	  $(SIM) +seed=5 +test=$$test +fault=$$fault > $(BUILD)/selftest_$$fault.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "ERROR.*$$message" $(BUILD)/selftest_$$fault.log; then \
	    echo "selftest: fault $$fault gave status $$status without '$$message'"; exit 1; \
	  fi; \
	  echo "selftest: fault $$fault reported as required"; \
	done
	@$(SIM) +seed=5 +loads=20 +failing=0 +fault=shared > $(BUILD)/selftest_shared.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "ERROR.*shared-limits flag" $(BUILD)/selftest_shared.log; then \
	    echo "selftest: fault shared gave status $$status without 'shared-limits flag'"; exit 1; \
	  fi; \
	  echo "selftest: fault shared reported as required"

# The reference build against the model library's build_slot()
model: $(SIM)
	@for s in $(SEEDS); do $(SIM) +seed=$$s +loads=$(LOADS) +model || exit 1; done

# Out of context at 133 MHz on grade 8, two seeds
OOC := $(BUILD)/ooc

ooc:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth_loader.log -p "read_slang $(RTL) --top alz_loader; \
	  synth_ecp5 -top alz_loader -json $(OOC)/loader.json; tee -o $(OOC)/loader_stat.txt stat"
	for s in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
	    --json $(OOC)/loader.json --seed $$s -l $(OOC)/loader_s8_seed$$s.log > /dev/null 2>&1 & \
	done; wait
	@grep -H "Max frequency" $(OOC)/loader_s8_seed*.log

clean:
	rm -rf $(BUILD)/sim
