# ============================================================================
# Makefile    Extension array lint and testbench
# ============================================================================
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/ext
SEEDS ?= 1 2 3 4 5 6 7 8
COUNT ?= 1500

# Scores R,P,X at the ends of their ranges: a stop threshold past the largest
# drop, P > X with a large R, X < R - P, and the smallest and largest scores
CORNERS ?= 15,1,255 15,14,5 15,1,1 1,15,1 1,1,255

RTL := $(ROOT)/rtl/alz_pkg.sv \
       $(ROOT)/rtl/ext/alz_ext_pkg.sv \
       $(ROOT)/rtl/ext/alz_ext_ram.sv \
       $(ROOT)/rtl/ext/alz_base_stream.sv \
       $(ROOT)/rtl/ext/alz_xdrop_unit.sv \
       $(ROOT)/rtl/ext/alz_ext_array.sv

SIM := $(BUILD)/sim/Valz_ext_array

.PHONY: all names lint sim run corners directed directed-mutant check-mutants selftest ooc ooc-array clean
all: names lint run corners directed selftest

# The bench reads the array's ports and its probe port only, so that a rename
# inside the array cannot break its build
BENCH_SOURCES ?= $(ROOT)/tb/ext/tb_ext_array.cpp $(ROOT)/tb/ext/ext_reference.hpp

names:
	@if grep -n 'rootp\|__DOT__' $(BENCH_SOURCES); then \
	  echo "names: the bench reads internal signal names"; exit 1; fi

lint:
	verilator --lint-only -Wall $(ROOT)/tb/ext/lint.vlt $(RTL) --top-module alz_ext_array

$(SIM): $(RTL) $(ROOT)/tb/ext/tb_ext_array.cpp $(ROOT)/tb/ext/ext_reference.hpp
	mkdir -p $(BUILD)/sim
	verilator --cc --exe --build -j 2 -O2 --trace --top-module alz_ext_array -Mdir $(BUILD)/sim \
	  -CFLAGS "-O2 -I$(ROOT)/tb/ext" $(RTL) $(ROOT)/tb/ext/tb_ext_array.cpp

sim: $(SIM)

# Every seed must pass
run: $(SIM)
	@for s in $(SEEDS); do $(SIM) +seed=$$s +extensions=$(COUNT) || exit 1; done

corners: $(SIM)
	@for c in $(CORNERS); do set -- $$(echo $$c | tr , ' '); \
	  $(SIM) +seed=41 +extensions=$(COUNT) +reward=$$1 +penalty=$$2 +xdrop=$$3 || exit 1; done

# A match and a mismatch in one right cycle from a drop below R
directed: $(SIM)
	$(SIM) +seed=17 +directed

# The unit with its drop exception removed must fail the directed cases
MUTANT := $(BUILD)/mutant
MUTANT_UNIT := $(MUTANT)/alz_xdrop_unit.sv
MUTANT_SIM := $(MUTANT)/sim/Valz_ext_array

directed-mutant:
	mkdir -p $(MUTANT)/sim
	sed -e '/if (pair_two && match0 && !match1 && below_reward)$$/,/drop_next = {4.b0, scoring.penalty};/d' \
	    -e 's/^    else if (drop_sum < 0)$$/    if (drop_sum < 0)/' $(ROOT)/rtl/ext/alz_xdrop_unit.sv > $(MUTANT_UNIT)
	@if grep -q 'scoring.penalty}' $(MUTANT_UNIT) || ! grep -q '^    if (drop_sum < 0)$$' $(MUTANT_UNIT); then \
	  echo "directed-mutant: the exception was not removed"; exit 1; fi
	diff $(ROOT)/rtl/ext/alz_xdrop_unit.sv $(MUTANT_UNIT) || true
	verilator --cc --exe --build -j 2 -O2 --trace --top-module alz_ext_array -Mdir $(MUTANT)/sim \
	  -CFLAGS "-O2 -I$(ROOT)/tb/ext" $(subst $(ROOT)/rtl/ext/alz_xdrop_unit.sv,$(MUTANT_UNIT),$(RTL)) \
	  $(ROOT)/tb/ext/tb_ext_array.cpp > $(MUTANT)/build.log
	@if $(MUTANT_SIM) +seed=17 +directed; then \
	  echo "directed-mutant: the unit without the exception passed"; exit 1; \
	else echo "directed-mutant: the unit without the exception failed as required"; fi

# Each simulation check of the unit must stop a run whose RTL breaks it
CHECKS        := $(BUILD)/checks
CHECK_ADDRESS := s/data_block\[3:0\], data_beat};/data_block[3:0], ~data_beat};/
CHECK_LIMIT   := s/ahead_right <= '0;/ahead_right <= BOFF_W'(AHEAD_RIGHT);/

define check_mutant
	mkdir -p $(CHECKS)/$(1)/sim
	sed -e "$(2)" $(ROOT)/rtl/ext/alz_xdrop_unit.sv > $(CHECKS)/$(1)/alz_xdrop_unit.sv
	@if cmp -s $(ROOT)/rtl/ext/alz_xdrop_unit.sv $(CHECKS)/$(1)/alz_xdrop_unit.sv; then \
	  echo "check-mutants: the $(1) edit changed nothing"; exit 1; fi
	verilator --cc --exe --build -j 1 -O2 --trace --top-module alz_ext_array -Mdir $(CHECKS)/$(1)/sim \
	  -CFLAGS "-O2 -I$(ROOT)/tb/ext" $(subst $(ROOT)/rtl/ext/alz_xdrop_unit.sv,$(CHECKS)/$(1)/alz_xdrop_unit.sv,$(RTL)) \
	  $(ROOT)/tb/ext/tb_ext_array.cpp > $(CHECKS)/$(1)/build.log
	@if $(CHECKS)/$(1)/sim/Valz_ext_array +seed=1 +extensions=$(COUNT) > $(CHECKS)/$(1)/run.log 2>&1; then \
	  echo "check-mutants: the $(1) check missed its broken RTL"; exit 1; fi
	@grep -m1 "Assertion failed" $(CHECKS)/$(1)/run.log || { echo "check-mutants: the $(1) run failed without its check"; exit 1; }
endef

check-mutants:
	$(call check_mutant,address,$(CHECK_ADDRESS))
	$(call check_mutant,limit,$(CHECK_LIMIT))
	@echo "check-mutants: both checks stopped their broken RTL"

# Fetched bases are changed part way, so the comparison must fail
selftest: $(SIM)
	@if $(SIM) +seed=3 +extensions=400 +corrupt +noresets +noholds; then \
	  echo "selftest: the corrupted run passed"; exit 1; \
	else echo "selftest: the corrupted run failed as required"; fi

# Unit alone, out of context: 100 MHz on grade 8, Fmax on grade 7, two seeds
OOC := $(BUILD)/ooc
UNIT_RTL := $(filter-out %/alz_ext_array.sv,$(RTL))

ooc:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth_unit.log -p "read_slang $(UNIT_RTL) --top alz_xdrop_unit; \
	  synth_ecp5 -top alz_xdrop_unit -json $(OOC)/unit.json; tee -o $(OOC)/unit_stat.txt stat"
	for g in 8 7; do \
	  for s in 1 2; do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed $$g --out-of-context --freq 100 \
	      --json $(OOC)/unit.json --seed $$s -l $(OOC)/unit_s$${g}_seed$$s.log > /dev/null 2>&1 & \
	  done; wait; \
	done
	@grep -H "Max frequency" $(OOC)/unit_s*_seed*.log

# Whole array of 16 units alone, two seeds, grade 8 unless GRADE is given
GRADE ?= 8

ooc-array:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth_array.log -p "read_slang $(RTL) --top alz_ext_array; \
	  synth_ecp5 -nowidelut -top alz_ext_array -json $(OOC)/array.json; tee -o $(OOC)/array_stat.txt stat"
	for s in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --out-of-context --freq 100 \
	    --json $(OOC)/array.json --seed $$s --placer static -l $(OOC)/array_s$(GRADE)_seed$$s.log > /dev/null 2>&1 & \
	done; wait
	@grep -H "Max frequency" $(OOC)/array_s$(GRADE)_seed*.log

clean:
	rm -rf $(BUILD)/sim
