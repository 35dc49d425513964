# ============================================================================
# Makefile    SDRAM controller testbench and out-of-context timing
# ============================================================================
# Included by the top Makefile or run alone from the repository root with
# make -f tb/sdram/Makefile sdram-test

SDRAM_TB    := tb/sdram
SDRAM_BUILD ?= build/sdram
SDRAM_JOBS  ?= 2

SDRAM_RTL := rtl/alz_pkg.sv rtl/common/alz_reset_sync.sv rtl/common/alz_sync.sv \
             rtl/common/alz_async_fifo.sv rtl/sdram/alz_sdram_ctrl.sv rtl/sdram/alz_sdram.sv
SDRAM_SIM := $(SDRAM_RTL) $(SDRAM_TB)/tb_sdram.sv
SDRAM_CPP := $(SDRAM_TB)/tb_sdram.cpp $(SDRAM_TB)/sdram_model.cpp

SDRAM_VERILATOR = mkdir -p $(SDRAM_BUILD)/$(1) && verilator --cc --exe --build -j $(SDRAM_JOBS) -O2 --top-module tb_sdram \
                  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/$(SDRAM_TB)" \
                  -Mdir $(SDRAM_BUILD)/$(1) -o tb_sdram $(2) $(or $(3),$(SDRAM_SIM)) $(SDRAM_CPP)

.PHONY: sdram-test sdram-lint sdram-sim sdram-negative sdram-ooc

sdram-test: sdram-lint sdram-sim sdram-negative

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
sdram-lint:
	verilator --lint-only -Wall flow/lint_waivers.vlt $(SDRAM_RTL) --top-module alz_sdram
	verilator --lint-only -Wall flow/lint_waivers.vlt $(SDRAM_SIM) --top-module tb_sdram
	yosys -q -p "read_slang $(SDRAM_RTL) --top alz_sdram; synth_ecp5 -top alz_sdram"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
$(SDRAM_BUILD)/good/tb_sdram: $(SDRAM_SIM) $(SDRAM_CPP) $(SDRAM_TB)/sdram_model.h
	$(call SDRAM_VERILATOR,good,)

$(SDRAM_BUILD)/short_trcd/tb_sdram: $(SDRAM_SIM) $(SDRAM_CPP) $(SDRAM_TB)/sdram_model.h
	$(call SDRAM_VERILATOR,short_trcd,-GT_RCD=2)

$(SDRAM_BUILD)/slow_refresh/tb_sdram: $(SDRAM_SIM) $(SDRAM_CPP) $(SDRAM_TB)/sdram_model.h
	$(call SDRAM_VERILATOR,slow_refresh,-GREFRESH_CYCLES=1100)

$(SDRAM_BUILD)/short_powerup/tb_sdram: $(SDRAM_SIM) $(SDRAM_CPP) $(SDRAM_TB)/sdram_model.h
	$(call SDRAM_VERILATOR,short_powerup,-GPOWERUP_CYCLES=13334)

# Planted controller faults, built from an edited copy of the controller
SDRAM_CTRL := rtl/sdram/alz_sdram_ctrl.sv

$(SDRAM_BUILD)/late_drive/alz_sdram_ctrl.sv: $(SDRAM_CTRL)
	mkdir -p $(@D)
	sed 's/dq_oe <= write_drive;/dq_oe <= write_beat;/' $< > $@
	@grep -q 'dq_oe <= write_beat;' $@ || { rm -f $@; echo "late_drive: the drive enable was not replaced"; exit 1; }

$(SDRAM_BUILD)/early_bus/alz_sdram_ctrl.sv: $(SDRAM_CTRL)
	mkdir -p $(@D)
	sed 's/\(LOAD_BUS *= TIMER_W.(CAS_LATENCY + \)8)/\17)/' $< > $@
	@grep -q 'LOAD_BUS *= TIMER_W.(CAS_LATENCY + 7)' $@ || { rm -f $@; echo "early_bus: the bus turn was not shortened"; exit 1; }

$(SDRAM_BUILD)/%/tb_sdram: $(SDRAM_BUILD)/%/alz_sdram_ctrl.sv $(SDRAM_SIM) $(SDRAM_CPP) $(SDRAM_TB)/sdram_model.h
	$(call SDRAM_VERILATOR,$*,,$(SDRAM_SIM:$(SDRAM_CTRL)=$<))

# Planted mover fault: the lane room margin cut from 20 words to 12
SDRAM_MOVER := rtl/sdram/alz_sdram.sv

$(SDRAM_BUILD)/thin_margin/alz_sdram.sv: $(SDRAM_MOVER)
	mkdir -p $(@D)
	sed 's/(2 \*\* LANE_DEPTH_LOG2 - 20)/(2 ** LANE_DEPTH_LOG2 - 12)/' $< > $@
	@grep -q 'LANE_DEPTH_LOG2 - 12)' $@ || { rm -f $@; echo "thin_margin: the lane margin was not replaced"; exit 1; }

$(SDRAM_BUILD)/thin_margin/tb_sdram: $(SDRAM_BUILD)/thin_margin/alz_sdram.sv $(SDRAM_SIM) $(SDRAM_CPP) $(SDRAM_TB)/sdram_model.h
	$(call SDRAM_VERILATOR,thin_margin,,$(SDRAM_SIM:$(SDRAM_MOVER)=$<))

sdram-sim: $(SDRAM_BUILD)/good/tb_sdram
	$< +seed=1 | tee $(SDRAM_BUILD)/sim.log
	grep -q "tb_sdram: PASS" $(SDRAM_BUILD)/sim.log

# Each bad input must fail with its own message
sdram-negative: $(SDRAM_BUILD)/good/tb_sdram $(SDRAM_BUILD)/short_trcd/tb_sdram \
                $(SDRAM_BUILD)/slow_refresh/tb_sdram $(SDRAM_BUILD)/short_powerup/tb_sdram \
                $(SDRAM_BUILD)/late_drive/tb_sdram $(SDRAM_BUILD)/early_bus/tb_sdram \
                $(SDRAM_BUILD)/thin_margin/tb_sdram
	! $(SDRAM_BUILD)/short_trcd/tb_sdram > $(SDRAM_BUILD)/short_trcd.log 2>&1
	grep "tRCD violated" $(SDRAM_BUILD)/short_trcd.log
	! $(SDRAM_BUILD)/slow_refresh/tb_sdram > $(SDRAM_BUILD)/slow_refresh.log 2>&1
	grep "refresh gap" $(SDRAM_BUILD)/slow_refresh.log
	! $(SDRAM_BUILD)/slow_refresh/tb_sdram +nogap > $(SDRAM_BUILD)/slow_refresh_rows.log 2>&1
	grep "refreshed after" $(SDRAM_BUILD)/slow_refresh_rows.log
	! $(SDRAM_BUILD)/short_powerup/tb_sdram > $(SDRAM_BUILD)/short_powerup.log 2>&1
	grep "before the 200000.000 ns wait" $(SDRAM_BUILD)/short_powerup.log
	! $(SDRAM_BUILD)/good/tb_sdram +corrupt > $(SDRAM_BUILD)/corrupt.log 2>&1
	grep "data mismatch" $(SDRAM_BUILD)/corrupt.log
	! $(SDRAM_BUILD)/late_drive/tb_sdram > $(SDRAM_BUILD)/late_drive.log 2>&1
	grep "DQ drive late" $(SDRAM_BUILD)/late_drive.log
	! $(SDRAM_BUILD)/early_bus/tb_sdram > $(SDRAM_BUILD)/early_bus.log 2>&1
	grep "DQ contention" $(SDRAM_BUILD)/early_bus.log
	! $(SDRAM_BUILD)/thin_margin/tb_sdram > $(SDRAM_BUILD)/thin_margin.log 2>&1
	grep "met a full FIFO" $(SDRAM_BUILD)/thin_margin.log

# ----------------------------------------------------------------------------
# Out-of-context timing, grades 8 and 7, two seeds
# ----------------------------------------------------------------------------
SDRAM_PNR = nextpnr-ecp5 --85k --package CABGA554 --out-of-context --freq 178 \
            --json $(SDRAM_BUILD)/alz_sdram.json

$(SDRAM_BUILD)/alz_sdram.json: $(SDRAM_RTL)
	mkdir -p $(SDRAM_BUILD)
	yosys -l $(SDRAM_BUILD)/yosys.log -p "read_slang $(SDRAM_RTL) --top alz_sdram; \
	  synth_ecp5 -top alz_sdram -json $@; tee -o $(SDRAM_BUILD)/stat.txt stat"

# Grade 8 must meet the clock on one of the two seeds; grade 7 is reported
sdram-ooc: $(SDRAM_BUILD)/alz_sdram.json
	for speed in 8 7; do \
	  for seed in 1 2; do \
	    ($(SDRAM_PNR) --speed $$speed --seed $$seed --report $(SDRAM_BUILD)/g$${speed}s$$seed.json \
	       --log $(SDRAM_BUILD)/g$${speed}s$$seed.log > /dev/null 2>&1; \
	     echo $$? > $(SDRAM_BUILD)/g$${speed}s$$seed.rc) & \
	  done; \
	  wait; \
	done
	grep -H "Max frequency for clock" $(SDRAM_BUILD)/g[78]s[12].log
	grep -qx 0 $(SDRAM_BUILD)/g8s1.rc $(SDRAM_BUILD)/g8s2.rc
