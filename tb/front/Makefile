# ============================================================================
# Makefile    Front end testbench and out-of-context build
# ============================================================================
# Included from the top Makefile or run alone: make -f tb/front/Makefile

ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FRONT_BUILD ?= $(ROOT)/build/front
VERILATOR ?= verilator
JOBS      ?= 2

FRONT_RTL = $(ROOT)/rtl/alz_pkg.sv \
            $(ROOT)/rtl/front/alz_lane.sv \
            $(ROOT)/rtl/front/alz_table_ram.sv \
            $(ROOT)/rtl/front/alz_word_table.sv \
            $(ROOT)/rtl/front/alz_window_unit.sv \
            $(ROOT)/rtl/front/alz_arbiter.sv \
            $(ROOT)/rtl/front/alz_front.sv
FRONT_WAIVERS = $(ROOT)/flow/lint_waivers.vlt
FRONT_VFLAGS  = --cc --exe --build -j $(JOBS) -Wall -Wno-fatal --x-assign unique --x-initial unique \
                -CFLAGS "-O2 -std=c++17" $(FRONT_WAIVERS)

.PHONY: front-test front-names front-lint front-run front-fail-check window-run window-fail-check front-synth front-pnr \
        front-mark-check window-mark-check

front-test: front-names front-lint front-run front-fail-check window-run window-fail-check front-mark-check \
            window-mark-check

# ----------------------------------------------------------------------------
# Ports only
# ----------------------------------------------------------------------------
# Both benches read top-level ports only, so that a rename inside a unit
# cannot break their builds
FRONT_BENCHES ?= $(ROOT)/tb/front/front_tb.cpp $(ROOT)/tb/front/window_tb.cpp

front-names:
	@if grep -n 'rootp\|__DOT__' $(FRONT_BENCHES); then \
	  echo "front-names: a bench reads internal signal names"; exit 1; fi

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
front-lint:
	$(VERILATOR) --lint-only -Wall $(FRONT_WAIVERS) $(FRONT_RTL) --top-module alz_front

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
$(FRONT_BUILD)/tb/Valz_front: $(FRONT_RTL) $(ROOT)/tb/front/front_tb.cpp
	mkdir -p $(FRONT_BUILD)/tb
	$(VERILATOR) $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/tb $(FRONT_RTL) \
	  $(ROOT)/tb/front/front_tb.cpp --top-module alz_front

front-run: $(FRONT_BUILD)/tb/Valz_front
	$< --seed 1 --passes 6
	$< --seed 7 --passes 4

# The window given to the device is one wider than the reference's, and the
# lane restart starts one word late. Each must make the comparison fail.
front-fail-check: $(FRONT_BUILD)/tb/Valz_front
	! $< --seed 3 --passes 2 --skew-window 1
	! $< --seed 3 --passes 0 --restart-skew 1

# ----------------------------------------------------------------------------
# Marks one step too high
# ----------------------------------------------------------------------------
# A copy of the front end with one mark raised must stop the testbench on
# the overflow check of its buffer. The queue mark is raised to 944, where a
# fixed scenario of the bench passes the room limit, and the side FIFO loses
# both its freeze mark and its arbiter stop.
MARK_PLANTS := ring log queue side
mark_file_ring  := alz_front.sv
mark_edit_ring  := s/\.MARK       (PENDING_MARK)/.MARK       (PENDING_MARK + 1)/
mark_want_ring  := pending ring overflow
mark_file_log   := alz_front.sv
mark_edit_log   := s/\.LOG_MARK   (LOG_MARK)/.LOG_MARK   (LOG_MARK + 1)/
mark_want_log   := release log overflow
mark_file_queue := alz_front.sv
mark_edit_queue := s/\.QUEUE_MARK (QUEUE_MARK)/.QUEUE_MARK (944)/
mark_want_queue := queue room exhausted
mark_file_side  := alz_arbiter.sv
mark_edit_side  := s/side_level <= 5'(SIDE_DEPTH - 4)/1'b1/; s/ || side_level >= 5'(SIDE_DEPTH \/ 2)//
mark_want_side  := side FIFO overflow

$(FRONT_BUILD)/mark_%/Valz_front: $(FRONT_RTL) $(ROOT)/tb/front/front_tb.cpp
	mkdir -p $(dir $@)
	sed "$(mark_edit_$*)" $(ROOT)/rtl/front/$(mark_file_$*) > $(dir $@)$(mark_file_$*)
	! cmp -s $(ROOT)/rtl/front/$(mark_file_$*) $(dir $@)$(mark_file_$*)
	$(VERILATOR) $(FRONT_VFLAGS) -Mdir $(dir $@) $(filter-out %/$(mark_file_$*),$(FRONT_RTL)) \
	  $(dir $@)$(mark_file_$*) $(ROOT)/tb/front/front_tb.cpp --top-module alz_front > $(dir $@)build.log

$(MARK_PLANTS:%=mark-%): mark-%: $(FRONT_BUILD)/mark_%/Valz_front
	! $< --seed 1 --passes 6 > $(FRONT_BUILD)/mark_$*/run.log 2>&1
	grep -m1 "$(mark_want_$*)" $(FRONT_BUILD)/mark_$*/run.log

front-mark-check: $(MARK_PLANTS:%=mark-%)

# ----------------------------------------------------------------------------
# Window unit testbench
# ----------------------------------------------------------------------------
WINDOW_RTL = $(ROOT)/rtl/alz_pkg.sv $(ROOT)/rtl/front/alz_window_unit.sv

$(FRONT_BUILD)/window/Valz_window_unit: $(WINDOW_RTL) $(ROOT)/tb/front/window_tb.cpp
	mkdir -p $(FRONT_BUILD)/window
	$(VERILATOR) $(FRONT_VFLAGS) -Mdir $(FRONT_BUILD)/window $(WINDOW_RTL) \
	  $(ROOT)/tb/front/window_tb.cpp --top-module alz_window_unit

window-run: $(FRONT_BUILD)/window/Valz_window_unit
	$< --seed 1
	$< --seed 9 --passes 100

# The reference's window is one wider than the unit's, which must fail
window-fail-check: $(FRONT_BUILD)/window/Valz_window_unit
	! $< --seed 3 --passes 20 --skew-window 1

# The unit's default mark one step too high must overflow its ring
$(FRONT_BUILD)/window_mark/Valz_window_unit: $(WINDOW_RTL) $(ROOT)/tb/front/window_tb.cpp
	mkdir -p $(dir $@)
	$(VERILATOR) $(FRONT_VFLAGS) -GMARK=19 -Mdir $(dir $@) $(WINDOW_RTL) \
	  $(ROOT)/tb/front/window_tb.cpp --top-module alz_window_unit > $(dir $@)build.log

window-mark-check: $(FRONT_BUILD)/window_mark/Valz_window_unit
	! $< --seed 1 > $(FRONT_BUILD)/window_mark/run.log 2>&1
	grep -m1 "pending ring overflow" $(FRONT_BUILD)/window_mark/run.log

# ----------------------------------------------------------------------------
# Out-of-context synthesis and place and route
# ----------------------------------------------------------------------------
# DP16KD is declared for the SystemVerilog reader from the port list in the
# installed yosys cell library. UNIT picks the module that is built alone.
YOSYS_SHARE ?= $(shell yosys-config --datdir)
SYNTH_FLAGS ?= -nowidelut
PNR_SEED    ?= 1
PNR_SPEED   ?= 8
UNIT        ?= alz_front
OOC         = $(FRONT_BUILD)/ooc

$(OOC)/dp16kd_bb.v:
	mkdir -p $(dir $@)
	awk '/^\(\* blackbox \*\)/{hold=$$0; next} hold!="" && /^module DP16KD\(/{p=1; print hold} \
	  {hold=""} p{print} p&&/endmodule/{exit}' $(YOSYS_SHARE)/ecp5/cells_sim.v > $@

# Synthesis follows flow/synth.ys, with adders and comparators of up to 12
# bits mapped to LUTs between the two halves of synth_ecp5.
$(OOC)/%.json: $(FRONT_RTL) $(OOC)/dp16kd_bb.v
	yosys -l $(OOC)/$*_yosys.log -p "read_slang $(OOC)/dp16kd_bb.v $(FRONT_RTL) \
	  --top $*; synth_ecp5 -top $* $(SYNTH_FLAGS) -run begin:map_gates; \
	  techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=12 %i; \
	  synth_ecp5 -top $* $(SYNTH_FLAGS) -run map_gates:; write_json $@; \
	  tee -o $(OOC)/$*_stat.txt stat" > /dev/null

front-synth: $(OOC)/$(UNIT).json

front-pnr: $(OOC)/$(UNIT).json
	nextpnr-ecp5 --85k --package CABGA554 --speed $(PNR_SPEED) --out-of-context --json $< --freq 133 \
	  --placer static --seed $(PNR_SEED) --report $(OOC)/$(UNIT)_report_grade$(PNR_SPEED)_seed$(PNR_SEED).json \
	  --detailed-timing-report --log $(OOC)/$(UNIT)_nextpnr_grade$(PNR_SPEED)_seed$(PNR_SEED).log
