# ============================================================================
# Makefile    Top-level testbench on Verilator
# ============================================================================
# Included by the top Makefile or run from anywhere with
# make -f tb/top/Makefile tb-top-short

TBTOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TBTOP_DIR   := $(TBTOP_ROOT)/tb/top
# A BUILD folder given to the top Makefile holds this build as well
TBTOP_BUILD ?= $(if $(BUILD),$(abspath $(BUILD))/tbtop,$(TBTOP_ROOT)/build/tbtop)
TBTOP_JOBS  ?= 2
TBTOP_PAR   ?= 4
TBTOP_LIMIT ?= 900
TBTOP_CASES := $(TBTOP_ROOT)/tests/cases

TBTOP_RTLDIR ?= $(TBTOP_ROOT)/rtl
TBTOP_PKG := $(TBTOP_RTLDIR)/alz_pkg.sv \
             $(filter-out $(TBTOP_RTLDIR)/alz_pkg.sv,$(sort $(wildcard $(TBTOP_RTLDIR)/*_pkg.sv $(TBTOP_RTLDIR)/*/*_pkg.sv)))
TBTOP_RTL := $(TBTOP_PKG) $(filter-out $(TBTOP_PKG),$(sort $(wildcard $(TBTOP_RTLDIR)/*/*.sv)))
TBTOP_SIM := $(TBTOP_ROOT)/tb/sim/ecp5_sim.sv
TBTOP_CPP := $(TBTOP_DIR)/tests.cpp $(TBTOP_DIR)/host.cpp $(TBTOP_DIR)/bench.cpp \
             $(TBTOP_ROOT)/tb/host/bridge_model.cpp $(TBTOP_ROOT)/tb/sdram/sdram_model.cpp
TBTOP_CPP += $(TBTOP_DIR)/long_tests.cpp
TBTOP_CPP += $(TBTOP_DIR)/protocol_tests.cpp
TBTOP_CPP += $(TBTOP_DIR)/reset_port_tests.cpp
TBTOP_CPP += $(TBTOP_DIR)/host_fault_tests.cpp
TBTOP_CPP += $(TBTOP_DIR)/rewrite_abort_tests.cpp
TBTOP_SIM += $(TBTOP_DIR)/reset_ports.sv
TBTOP_SIM += $(TBTOP_DIR)/stall_probe.sv
TBTOP_HDR := $(wildcard $(TBTOP_DIR)/*.h) $(TBTOP_ROOT)/tb/host/bridge_model.h \
             $(TBTOP_ROOT)/tb/sdram/sdram_model.h $(TBTOP_ROOT)/model/include/alz/model.hpp
TBTOP_MODEL := $(TBTOP_BUILD)/model/libalz.a
TBTOP_BIN   := $(TBTOP_BUILD)/sim/tb_top
TBTOP_COV   := $(TBTOP_BUILD)/cov/tb_top

# The PLL stand-in times its outputs with delays, so the timing scheduler is
# on, and the harness drives both halves of every inout pin.
TBTOP_VFLAGS = --cc --exe --build -j $(TBTOP_JOBS) --timing --pins-inout-enables --timescale 1ps/1ps \
               -O3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --top-module alzette_top \
               -CFLAGS "-O2 -std=c++17 -I$(TBTOP_DIR) -I$(TBTOP_ROOT)/tb/host -I$(TBTOP_ROOT)/tb/sdram \
               -I$(TBTOP_ROOT)/model/include" -LDFLAGS "$(TBTOP_MODEL)" \
               $(TBTOP_ROOT)/flow/lint_waivers.vlt $(TBTOP_DIR)/tb_top.vlt -o tb_top

.PHONY: tb-top-build tb-top-short tb-top-full tb-top-coverage tb-top-negative

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(TBTOP_MODEL): $(wildcard $(TBTOP_ROOT)/model/src/*) $(TBTOP_ROOT)/model/include/alz/model.hpp
	cmake -S $(TBTOP_ROOT)/model -B $(TBTOP_BUILD)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(TBTOP_BUILD)/model -j $(TBTOP_JOBS) --target alz alz_model alz_gen

$(TBTOP_BIN): $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_CPP) $(TBTOP_HDR) $(TBTOP_DIR)/tb_top.vlt $(TBTOP_MODEL)
	mkdir -p $(TBTOP_BUILD)/sim
	verilator $(TBTOP_VFLAGS) -Mdir $(TBTOP_BUILD)/sim $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_CPP)

$(TBTOP_COV): $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_CPP) $(TBTOP_HDR) $(TBTOP_DIR)/tb_top.vlt $(TBTOP_MODEL)
	mkdir -p $(TBTOP_BUILD)/cov
	verilator $(TBTOP_VFLAGS) --coverage-line -Mdir $(TBTOP_BUILD)/cov $(TBTOP_RTL) $(TBTOP_SIM) $(TBTOP_CPP)

tb-top-build: $(TBTOP_BIN)

# ----------------------------------------------------------------------------
# Runs: name and arguments, cases in order of size
# ----------------------------------------------------------------------------
tbtop_basic_a      := --test basic --case dr7_midpoint --case hull --case midpoint --case basic
tbtop_basic_b      := --test basic --case chunk_end.c0.b0 --case chunk_end.c1.b0 --case chunk_end.c2.b0 \
                      --case chunk_end.c3.b0
tbtop_basic_c      := --test basic --case variants3 --case dr5_variants
tbtop_stalls       := --test stalls --case dr5_variants
tbtop_errors       := --test errors --case basic
tbtop_slot_limits  := --test slot_limits --case basic
tbtop_t1           := --test t1 --case basic --case midpoint
tbtop_dr6          := --test dr6 --case guard_max
tbtop_dr8          := --test dr8 --case polya_t1
tbtop_freeze_marks := --test freeze_marks --case polya_short
tbtop_reset_ext    := --test resets.ext --case dr5_variants
tbtop_reset_sdram  := --test resets.sdram --case basic
tbtop_reset_soft   := --test resets.soft --case basic
tbtop_reset_bridge := --test resets.bridge --case basic
tbtop_reset_cmd    := --test resets.bridge_cmd --case basic
tbtop_host_death   := --test host_death --case dr5_variants
tbtop_power_on     := --test resets.power_on --case hull
tbtop_power_random := --test resets.power_on --case hull --random-init
tbtop_abort_restart := --test abort_restart --case ext_dense
tbtop_pll_a_loss   := --test pll_a_loss --case ext_dense
tbtop_pll_b_loss   := --test pll_b_loss --case basic
tbtop_pll_c_loss   := --test pll_c_loss --case basic
tbtop_abort_flag   := --test abort_flag_kept --case basic
tbtop_proto_clock  := --test protocol --case bridge_clock_stops_in_reset --case restart_stale_report
tbtop_proto_lost_ack := --test protocol --case chunk_write_stale_offset --case resume_after_done
tbtop_proto_abort  := --test protocol --case abort_results_in_flight --case ack_after_resume
tbtop_proto_busy   := --test protocol --case chunk_write_scanned_buffer --case host_dies_mid_frame \
                      --case chunk_restart_offset0
tbtop_proto_sdram  := --test protocol --case sdram_reset_confirm_in_flight
tbtop_ports_soft   := --test ports.soft_slow --case dense_results
tbtop_ports_wrap   := --test ports.pass_wrap --case hull
tbtop_ports_replay := --test ports.replay_guard --case dense_results
tbtop_ports_slots  := --test ports.slot_status --case basic
tbtop_ports_fail   := --test ports.hash_fail --case hash_fail
tbtop_host_open_frame := --test host_faults --case pass_start_open_frame
tbtop_host_abort_flag := --test host_faults --case abort_flag_soft_reset --case abort_flag_pll_a_loss
tbtop_host_chunk_cut  := --test host_faults --case chunk_frame_pll_a_loss
tbtop_newer_diagonal  := --test basic --case newer_diagonal
tbtop_store_rewrite   := --test store_rewrite --case store_rewrite
tbtop_abort_extension := --test abort_in_extension --case newer_diagonal
tbtop_host_soft_pll   := --test host_faults --case soft_reset_pll_a_loss
tbtop_host_post_ext   := --test host_faults --case ext_reset_bridge_loss --case resume_bridge_loss
tbtop_host_post_soft  := --test host_faults --case soft_reset_bridge_loss
tbtop_host_lost_report := --test host_faults --case lost_stop_report
tbtop_host_clearing   := --test host_faults --case abort_clearing
tbtop_host_slot_abort := --test host_faults --case slot_builds_behind_abort
tbtop_frozen_sdram    := --test frozen.sdram --case frozen_lanes
tbtop_frozen_host     := --test frozen.host_timeout --case frozen_lanes
tbtop_frozen_bridge   := --test frozen.bridge --case frozen_lanes

TBTOP_SHORT := dr8 reset_sdram reset_cmd pll_a_loss pll_b_loss abort_restart dr6 basic_a basic_b basic_c stalls \
               errors t1 reset_ext reset_soft reset_bridge host_death abort_flag power_on power_random
TBTOP_SHORT += proto_busy proto_abort proto_clock proto_lost_ack proto_sdram
TBTOP_SHORT += ports_soft ports_wrap ports_replay ports_slots ports_fail
TBTOP_SHORT += host_open_frame host_abort_flag host_chunk_cut
TBTOP_SHORT += newer_diagonal store_rewrite abort_extension
TBTOP_SHORT += host_soft_pll host_post_ext host_post_soft host_lost_report host_clearing host_slot_abort
TBTOP_SHORT += slot_limits
TBTOP_SHORT += pll_c_loss
TBTOP_SHORT += freeze_marks
TBTOP_SHORT += frozen_sdram frozen_host frozen_bridge

$(TBTOP_BUILD)/logs/short/%.log: $(TBTOP_BIN)
	@mkdir -p $(dir $@)
	cd $(TBTOP_ROOT) && timeout $(TBTOP_LIMIT) $(TBTOP_BIN) $(tbtop_$*) --cases $(TBTOP_CASES) > $@ 2>&1; \
	  echo $$? > $(basename $@).rc

# The planted faults run beside the short set, behind its longest run
tb-top-short: $(TBTOP_BIN)
	rm -rf $(TBTOP_BUILD)/logs/short $(TBTOP_BUILD)/logs/negative
	-$(MAKE) -f $(TBTOP_DIR)/Makefile -j $(TBTOP_PAR) $(TBTOP_SHORT:%=$(TBTOP_BUILD)/logs/short/%.log) \
	  $(TBTOP_NEGATIVE:%=$(TBTOP_BUILD)/logs/negative/%.log)
	status=0; bash $(TBTOP_DIR)/summary.sh $(TBTOP_BUILD)/logs/short || status=1; \
	  bash $(TBTOP_DIR)/summary.sh $(TBTOP_BUILD)/logs/negative negative || status=1; exit $$status

# ----------------------------------------------------------------------------
# Planted harness faults: each check must fail once on a bad input
# ----------------------------------------------------------------------------
tbtop_neg_expected_pair := --test basic --case hull --plant expected_pair
tbtop_want_expected_pair := 1 missing, 1 extra
tbtop_neg_result_word   := --test basic --case hull --plant result_word
tbtop_want_result_word  := 1 missing, 1 extra
tbtop_neg_duplicate     := --test basic --case hull --plant duplicate
tbtop_want_duplicate    := reported twice
tbtop_neg_drop_result   := --test basic --case hull --plant drop_result
tbtop_want_drop_result  := out of order
tbtop_neg_bus_word      := --test basic --case hull --plant bus_word
tbtop_want_bus_word     := card words outside frames\|card frames with a bad check
tbtop_neg_error_code    := --test errors --case basic --plant error_code
tbtop_want_error_code   := expected ERROR code
tbtop_neg_counter       := --test basic --case hull --plant counter
tbtop_want_counter      := seeds released
tbtop_neg_replay_word   := --test resets.bridge --case basic --plant replay_word
tbtop_want_replay_word  := replayed with different contents
tbtop_neg_stale_result  := --test abort_restart --case ext_dense --plant stale_result
tbtop_want_stale_result := results of the aborted pass reported
tbtop_neg_late_start    := --test abort_restart --case ext_dense --plant late_start
tbtop_want_late_start   := after ABORT was answered, limit
tbtop_neg_abort_state   := --test abort_restart --case ext_dense --plant abort_state
tbtop_want_abort_state  := after ABORT, state
tbtop_neg_pass_count    := --test abort_restart --case ext_dense --plant pass_count
tbtop_want_pass_count   := before the aborted pass
tbtop_neg_skip_wait     := --test resets.bridge_cmd --case basic --plant skip_wait
tbtop_want_skip_wait    := STATUS after the bridge reset answered with nothing
tbtop_neg_early_answer  := --test resets.bridge_cmd --case basic --plant early_answer
tbtop_want_early_answer := STATUS sent before the bridge reset answered with ERROR
tbtop_neg_no_lock_loss  := --test pll_a_loss --case basic --plant no_lock_loss
tbtop_want_no_lock_loss := core and ext resets not seen
tbtop_neg_late_commands := --test pll_a_loss --case basic --plant late_commands
tbtop_want_late_commands := no command waiting in the bridge device when the core reset ended
tbtop_neg_core_report   := --test pll_a_loss --case basic --plant core_report
tbtop_want_core_report  := pass count 0, expected 1
tbtop_neg_stray_word    := --test pll_a_loss --case basic --plant stray_word
tbtop_want_stray_word   := card words discarded with 0 dropped frames
tbtop_neg_frame_answer  := --test pll_b_loss --case hull --plant frame_answer
tbtop_want_frame_answer := answered with ERROR code 7, expected ERROR code 8
tbtop_neg_burst_order   := --test pll_b_loss --case hull --plant burst_order
tbtop_want_burst_order  := frames answered IN_RESET after the frame taken
tbtop_neg_freeze_state  := --test pll_b_loss --case hull --plant freeze_state
tbtop_want_freeze_state := expected FROZEN reason 2
tbtop_neg_flag_lost     := --test abort_flag_kept --case hull --plant flag_lost
tbtop_want_flag_lost    := with the flag unseen: abort flag clear
tbtop_neg_flag_kept     := --test abort_flag_kept --case hull --plant flag_kept
tbtop_want_flag_kept    := once shown: abort flag clear, expected set
tbtop_neg_short_in_reset := --test host_faults --case abort_clearing --plant short_in_reset
tbtop_want_short_in_reset := answered IN_RESET .* after the ACK of ABORT, limit
tbtop_neg_short_busy    := --test host_faults --case abort_clearing --plant short_busy
tbtop_want_short_busy   := answered BUSY .* after the ACK of ABORT, limit

tbtop_neg_offer_missing := --test resets.soft --case basic --plant offer_missing
tbtop_want_offer_missing := was not offered a transfer in the first cycle after SOFT_RESET
tbtop_neg_first_cycle_taken := --test resets.soft --case basic --plant first_cycle_taken
tbtop_want_first_cycle_taken := took a transfer in the first cycle after SOFT_RESET
tbtop_neg_hold_refused  := --test pll_a_loss --case basic --plant hold_refused
tbtop_want_hold_refused := port receive FIFO write, after its hold refused 1 of 1 transfers offered in the first cycle
tbtop_neg_late_loss     := --test pll_a_loss --case basic --plant late_loss
tbtop_want_late_loss    := PLL A loss not in mid-pass
tbtop_neg_sweep_miss    := --test protocol --case sdram_reset_confirm_in_flight --plant sweep_miss
tbtop_want_sweep_miss   := no loss met the restart in phase
tbtop_neg_lane_moved    := --test frozen.host_timeout --case frozen_lanes --plant lane_moved
tbtop_want_lane_moved   := frozen pass moved between two stop reports

TBTOP_NEGATIVE := skip_wait early_answer no_lock_loss late_commands core_report frame_answer burst_order \
                  freeze_state flag_lost flag_kept replay_word stale_result late_start abort_state pass_count \
                  expected_pair result_word duplicate drop_result bus_word error_code counter stray_word
TBTOP_NEGATIVE += short_in_reset short_busy
TBTOP_NEGATIVE += offer_missing first_cycle_taken hold_refused late_loss sweep_miss
TBTOP_NEGATIVE += lane_moved

$(TBTOP_BUILD)/logs/negative/%.log: $(TBTOP_BIN)
	@mkdir -p $(dir $@)
	echo "$(tbtop_want_$*)" > $(basename $@).want
	cd $(TBTOP_ROOT) && timeout $(TBTOP_LIMIT) $(TBTOP_BIN) $(tbtop_neg_$*) --cases $(TBTOP_CASES) > $@ 2>&1; \
	  echo $$? > $(basename $@).rc

tb-top-negative: $(TBTOP_BIN)
	rm -rf $(TBTOP_BUILD)/logs/negative
	-$(MAKE) -f $(TBTOP_DIR)/Makefile -j $(TBTOP_PAR) $(TBTOP_NEGATIVE:%=$(TBTOP_BUILD)/logs/negative/%.log)
	bash $(TBTOP_DIR)/summary.sh $(TBTOP_BUILD)/logs/negative negative

# ----------------------------------------------------------------------------
# Full-length runs, outside CI
# ----------------------------------------------------------------------------
# Cases are generated into the build folder. RATE_BASES sets the length of
# the rate run, a full chunk by default.
RATE_BASES ?= 134217728
TBTOP_GEN  := $(TBTOP_BUILD)/cases

$(TBTOP_GEN)/stamp: $(TBTOP_MODEL)
	rm -rf $(TBTOP_GEN) && mkdir -p $(TBTOP_GEN)
	cd $(TBTOP_GEN) && $(TBTOP_BUILD)/model/alz_gen --out wide --seed 21 --database 1048576 --queries 12:600 \
	  --coverage 2 --divergence 3 --homology 100:600 --at-midpoint 2
	cd $(TBTOP_GEN) && $(TBTOP_BUILD)/model/alz_gen --out rate --seed 22 --database $(RATE_BASES) \
	  --queries 12:400 --coverage 2 --divergence 3 --homology 100:400 --packed
	cd $(TBTOP_GEN) && for case in *.case; do \
	  $(TBTOP_BUILD)/model/alz_model run $$case -o $${case%.case}.pairs || exit 1; done
	touch $@

tbtop_full_cases := --test basic --chunk-frame 1024 --case dr7_midpoint --case hull --case midpoint --case basic \
                    --case chunk_end.c0.b0 --case chunk_end.c1.b0 --case chunk_end.c2.b0 --case chunk_end.c3.b0 \
                    --case variants3 --case dr5_variants --case guard_max --case polya_t8
tbtop_full_wide  := --test basic --chunk-frame 4096 --case wide.c0.b0 --case wide.c0.b1
tbtop_full_rate  := --test rate --case rate

TBTOP_FULL := full_cases full_wide full_rate

$(TBTOP_BUILD)/logs/full/full_cases.log: $(TBTOP_BIN)
	@mkdir -p $(dir $@)
	cd $(TBTOP_ROOT) && $(TBTOP_BIN) $(tbtop_full_cases) --cases $(TBTOP_CASES) > $@ 2>&1; echo $$? > $(basename $@).rc

$(TBTOP_BUILD)/logs/full/full_%.log: $(TBTOP_BIN) $(TBTOP_GEN)/stamp
	@mkdir -p $(dir $@)
	cd $(TBTOP_ROOT) && $(TBTOP_BIN) $(tbtop_full_$*) --cases $(TBTOP_GEN) > $@ 2>&1; echo $$? > $(basename $@).rc

tb-top-full: $(TBTOP_BIN) $(TBTOP_GEN)/stamp
	rm -rf $(TBTOP_BUILD)/logs/full
	-$(MAKE) -f $(TBTOP_DIR)/Makefile -j $(TBTOP_PAR) $(TBTOP_FULL:%=$(TBTOP_BUILD)/logs/full/%.log)
	grep -h '^rate:' $(TBTOP_BUILD)/logs/full/full_rate.log
	bash $(TBTOP_DIR)/summary.sh $(TBTOP_BUILD)/logs/full

# ----------------------------------------------------------------------------
# Line coverage of the RTL over the short set, outside CI
# ----------------------------------------------------------------------------
$(TBTOP_BUILD)/logs/coverage/%.log: $(TBTOP_COV)
	@mkdir -p $(dir $@)
	cd $(TBTOP_ROOT) && timeout $(TBTOP_LIMIT) $(TBTOP_COV) $(tbtop_$*) --cases $(TBTOP_CASES) \
	  --coverage $(TBTOP_BUILD)/logs/coverage/$* > $@ 2>&1; echo $$? > $(basename $@).rc

tb-top-coverage: $(TBTOP_COV)
	rm -rf $(TBTOP_BUILD)/logs/coverage
	-$(MAKE) -f $(TBTOP_DIR)/Makefile -j $(TBTOP_PAR) $(TBTOP_SHORT:%=$(TBTOP_BUILD)/logs/coverage/%.log)
	-bash $(TBTOP_DIR)/summary.sh $(TBTOP_BUILD)/logs/coverage
	verilator_coverage --write-info $(TBTOP_BUILD)/coverage.info $(TBTOP_BUILD)/logs/coverage/*.dat
	verilator_coverage --annotate $(TBTOP_BUILD)/annotated $(TBTOP_BUILD)/logs/coverage/*.dat > /dev/null
	python3 $(TBTOP_DIR)/coverage_report.py --self-test
	python3 $(TBTOP_DIR)/coverage_report.py $(TBTOP_BUILD)/coverage.info $(TBTOP_RTLDIR) \
	  > $(TBTOP_BUILD)/coverage.txt; status=$$?; cat $(TBTOP_BUILD)/coverage.txt; exit $$status

# ----------------------------------------------------------------------------
# Long runs, outside CI: one pass each, judged for stalls, rate and results
# ----------------------------------------------------------------------------
# LONG_BASES sets the chunk length, a full chunk by default. Cases of each
# length go to their own folder, so a shortened check keeps the full cases.
LONG_BASES ?= 134217728
LONG_AT    := $(TBTOP_BUILD)/long/$(LONG_BASES)
LONG_RUNS  := rate clustered clustered-slow heavy homology-2k homology-8k

tbtop_long_rate           := --test long.rate --case rate
tbtop_long_clustered      := --test long.clustered --case clustered
tbtop_long_clustered-slow := --test long.clustered_slow --case clustered
tbtop_long_heavy          := --test long.heavy --case heavy
tbtop_long_homology-2k    := --test long.homology --case homology_2k
tbtop_long_homology-8k    := --test long.homology --case homology_8k.c0.b0

.PHONY: $(LONG_RUNS:%=tb-top-%)

$(LONG_AT)/%/cases/stamp: $(TBTOP_ROOT)/tests/cases/long_runs.sh $(TBTOP_MODEL)
	bash $(TBTOP_ROOT)/tests/cases/long_runs.sh $* $(LONG_BASES) $(dir $@) $(TBTOP_BUILD)/model
	touch $@

$(LONG_RUNS:%=tb-top-%): tb-top-%: $(TBTOP_BIN) $(LONG_AT)/%/cases/stamp
	rm -f $(LONG_AT)/$*/*.log $(LONG_AT)/$*/*.rc
	cd $(TBTOP_ROOT) && $(TBTOP_BIN) $(tbtop_long_$*) --cases $(LONG_AT)/$*/cases \
	  > $(LONG_AT)/$*/long_$*.log 2>&1; echo $$? > $(LONG_AT)/$*/long_$*.rc
	-grep -h '^rate:\|^stalls:\|^host:' $(LONG_AT)/$*/long_$*.log
	bash $(TBTOP_DIR)/summary.sh $(LONG_AT)/$*
