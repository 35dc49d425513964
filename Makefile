# ============================================================================
# Makefile    Build, test and implementation targets
# ============================================================================
BUILD   ?= build
SPEED   ?= 8
SEED    ?= 1
DEVICE  := --85k --package CABGA554
JOBS    ?= 4

RTL_PKG := rtl/alz_pkg.sv
RTL_PKGS := $(RTL_PKG) $(sort $(wildcard rtl/*/*_pkg.sv))
RTL     := $(RTL_PKGS) $(sort $(filter-out $(RTL_PKGS),$(wildcard rtl/*/*.sv)))
LPF     := constr/alzette.lpf
STAGE   := python3 flow/stage.py
YOSYS_SHARE := $(shell yosys-config --datdir)

export TMPDIR := /tmp

.PHONY: ci lint pins synth pack pnr seeds release clean model-build model-test unit-tests \
        tb-front tb-dispatch tb-ext tb-loader tb-sdram tb-host tb-fifo tb-top-short mutants model model-full \
        tb-gate tb-fourstate capture-test table-place-test

# ----------------------------------------------------------------------------
# Continuous integration: checks and tests side by side with synthesis
# ----------------------------------------------------------------------------
ci:
	$(MAKE) lint pins
	python3 flow/route_report.py --self-test
	python3 flow/io_report.py --self-test
	python3 flow/release_summary.py --self-test
	$(MAKE) -j$(JOBS) --output-sync=target ci-parallel
	python3 flow/check_pack.py $(BUILD)/pack/nextpnr.log
	@echo "ci: every check passed; the top-level runs that fail as listed are in tb/top/known_misses.txt and the README"

ci-parallel: pack model-test unit-tests tb-top-short mutants

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
model-build:
	cmake -S model -B $(BUILD)/model -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(BUILD)/model -j2

model-test: model-build
	ctest --test-dir $(BUILD)/model --output-on-failure

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
unit-tests: tb-front tb-dispatch tb-ext tb-loader tb-sdram tb-host tb-fifo

tb-front:
	$(MAKE) -f tb/front/Makefile front-test

tb-dispatch:
	$(MAKE) -f tb/dispatch/Makefile dispatch-test

tb-ext:
	$(MAKE) -C tb/ext all

tb-loader:
	$(MAKE) -C tb/loader all

tb-sdram:
	$(MAKE) -f tb/sdram/Makefile sdram-test

tb-host:
	$(MAKE) -f tb/host/Makefile host-test

tb-fifo:
	$(MAKE) -f tb/common/Makefile fifo-test

tb-top-short: model-build
	$(MAKE) -f tb/top/Makefile tb-top-short

# ----------------------------------------------------------------------------
# Netlist and four-state runs, outside CI
# ----------------------------------------------------------------------------
# One after the other, because both build the same netlist binary through
# their own sub-make
tb-gate:
	$(MAKE) -f tb/gate/Makefile tb-gate BUILD=$(BUILD)
	$(MAKE) -f tb/gate/Makefile tb-gate-negative BUILD=$(BUILD)

tb-fourstate:
	$(MAKE) -f tb/fourstate/Makefile tb-fourstate tb-fourstate-negative BUILD=$(BUILD)

# ----------------------------------------------------------------------------
# Planted bugs and protocol models
# ----------------------------------------------------------------------------
# The flow rows pack the netlist of this build rather than synthesize again
mutants: $(BUILD)/synth/alzette.json
	python3 scripts/mutants.py run

model:
	$(MAKE) -f formal/murphi/Makefile model

# Full-size model runs: 128-Mbase chunks, 32 slots, 2 % planted coverage
model-full: model-build
	mkdir -p $(BUILD)/full
	cd $(BUILD)/full && $(abspath $(BUILD))/model/alz_gen --out full --seed 2026 --database 134217728 \
	  --queries 4:1000 --queries 4:250 --coverage 2 --divergence 4 --homology 50:1000 --at-midpoint 4 --packed
	cd $(BUILD)/full && $(abspath $(BUILD))/model/alz_model compare full.case
	cd $(BUILD)/full && $(abspath $(BUILD))/model/alz_gen --out hard --seed 2027 --database 134217728 \
	  --queries 4:1000 --queries 4:250 --coverage 2 --divergence 12 --homology 50:1000 --at-midpoint 4 --packed
	cd $(BUILD)/full && $(abspath $(BUILD))/model/alz_model compare hard.case
	cd $(BUILD)/full && $(abspath $(BUILD))/model/alz_model run full.case --check-suppression --stats -o full.pairs
	cd $(BUILD)/full && $(abspath $(BUILD))/model/alz_model run hard.case --check-suppression --stats -o hard.pairs
	bash tests/cases/long_runs.sh clustered 134217728 $(abspath $(BUILD))/full/clustered $(abspath $(BUILD))/model
	cd $(BUILD)/full/clustered && $(abspath $(BUILD))/model/alz_model run clustered.case --check-suppression --stats \
	  --peaks 47,147,247,1000000 -o clustered.pairs

# ----------------------------------------------------------------------------
# Vendor cell declarations for the SystemVerilog reader
# ----------------------------------------------------------------------------
# The installed black-box library lacks DP16KD, whose declaration is taken from
# the installed simulation library into the build folder.
CELLS := $(BUILD)/cells/ecp5_cells.v

$(CELLS):
	mkdir -p $(dir $@)
	cp $(YOSYS_SHARE)/ecp5/cells_bb.v $@
	awk '/^\(\* blackbox \*\)/{hold=$$0; next} hold!="" && /^module DP16KD\(/{p=1; print hold} \
	  {hold=""} p{print} p&&/endmodule/{exit}' $(YOSYS_SHARE)/ecp5/cells_sim.v >> $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lint: $(CELLS)
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall flow/lint_waivers.vlt $(YOSYS_SHARE)/ecp5/cells_bb.v $(RTL) --top-module alzette_top
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -v $(CELLS) $(RTL) --top alzette_top; hierarchy -check -top alzette_top"

pins:
	python3 scripts/check_pins.py --top rtl/top/alzette_top.sv --lpf $(LPF)

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------
$(BUILD)/synth/alzette.json: $(RTL) $(CELLS)
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/stamp $@ $(RTL) flow/synth.ys -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang -v $(CELLS) $(RTL) --top alzette_top; script flow/synth.ys; write_json $@; tee -o $(BUILD)/synth/stat.txt stat -top alzette_top"

synth: $(BUILD)/synth/alzette.json
	python3 flow/unit_usage.py $< > $(BUILD)/synth/units.txt; \
	  status=$$?; cat $(BUILD)/synth/units.txt; exit $$status

pack: $(BUILD)/synth/alzette.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --lpf $(LPF) --json $< --pack-only \
	  --log $(BUILD)/pack/nextpnr.log

# ----------------------------------------------------------------------------
# Place and route, one seed or four side by side
# ----------------------------------------------------------------------------
# Both grades place and route the one netlist of $(BUILD)/synth, each grade in
# its own folders.
PNR_DIR = $(BUILD)/pnr/grade$(SPEED)_seed$(SEED)

# router1 is single-threaded, so the thread count only speeds up placement.
PNR_THREADS ?= 2

# router2 stalled near 47,000 overused wires at 92 % fill, so router1 is used.
# The sign-off run has no allow-fail option, so nextpnr ends with an error on
# a missed clock. It still writes the routed design first, and the route
# report, the pad report, the picture and the bitstream are made either way.
# status.txt keeps the exit status of each step and whether a bitstream was
# written, because the release verdict judges every seed on its own.
ROUTER ?= router1
PNR_ARGS = $(DEVICE) --speed $(SPEED) --lpf $(LPF) --json $< --seed $(SEED) \
	  --placer static --router $(ROUTER) --threads $(PNR_THREADS) \
	  --pre-place flow/preplace.py --pre-route flow/capture_route.py \
	  --textcfg $(PNR_DIR)/alzette.config \
	  --report $(PNR_DIR)/report.json --detailed-timing-report --write $(PNR_DIR)/routed.json \
	  --log $(PNR_DIR)/nextpnr.log $(PNR_FLAGS)

# The read capture trails sdram_clk by CAPTURE_STEP eighths of a VCO cycle
# (alz_clocks), and no DQ pad may take more than CAPTURE_ROUTE ns of routing
# to its capture register. Both grades use the same phase and bound.
CAPTURE_STEP  := 9
CAPTURE_ROUTE := 1.00

# The word tables' block RAMs are left to the placer. Fixed next to each other
# (PREPLACE_TABLES=1, flow/preplace.py) they lowered the placer's core_clk
# estimate on both grades, and attempt Z routed best with them free.
PREPLACE_TABLES ?= 0

pnr: $(BUILD)/synth/alzette.json
	mkdir -p $(PNR_DIR)
	rm -f $(addprefix $(PNR_DIR)/,alzette.config alzette.bit routed.json report.json nextpnr.log status.txt)
	sha256sum $< > $(PNR_DIR)/netlist.txt
	CAPTURE_ROUTE=$(CAPTURE_ROUTE) PREPLACE_TABLES=$(PREPLACE_TABLES) nextpnr-ecp5 $(PNR_ARGS); placed=$$?; \
	  python3 flow/route_report.py $(PNR_DIR)/nextpnr.log > $(PNR_DIR)/route_report.txt; \
	  routed=$$?; cat $(PNR_DIR)/route_report.txt; \
	  python3 flow/path_survey.py $(PNR_DIR)/report.json > $(PNR_DIR)/path_survey.txt; \
	  surveyed=$$?; tail -1 $(PNR_DIR)/path_survey.txt; \
	  python3 flow/io_report.py $(SPEED) $(PNR_DIR)/routed.json $(PNR_DIR)/report.json $(CAPTURE_STEP) \
	    $(CAPTURE_ROUTE) > $(PNR_DIR)/io_report.txt; pads=$$?; cat $(PNR_DIR)/io_report.txt; \
	  python3 flow/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png; \
	  ecppack --compress $(PNR_DIR)/alzette.config $(PNR_DIR)/alzette.bit; packed=$$?; \
	  test -s $(PNR_DIR)/alzette.bit; written=$$?; \
	  printf '%-12s %d\n' nextpnr $$placed route_report $$routed path_survey $$surveyed io_report $$pads \
	    ecppack $$packed bitstream $$written > $(PNR_DIR)/status.txt; \
	  test $$placed -eq 0 -a $$routed -eq 0 -a $$surveyed -eq 0 -a $$pads -eq 0 -a $$packed -eq 0

seeds: $(BUILD)/synth/alzette.json
	$(MAKE) -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4; status=$$?; \
	  for seed in 1 2 3 4; do folder=$(BUILD)/pnr/grade$(SPEED)_seed$$seed; echo "grade $(SPEED), seed $$seed:"; \
	    grep "route_report:\|hold violations\|io_report:" $$folder/*_report.txt; tail -1 $$folder/path_survey.txt; \
	    awk '$$2 != 0 { print "failed step: " $$1 ", status " $$2 }' $$folder/status.txt; done; \
	  exit $$status

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# ----------------------------------------------------------------------------
# Capture routes on a test design of the 32 DQ pads, outside CI
# ----------------------------------------------------------------------------
# Both grades must route every capture net within the bound, and a bound of
# 0.50 ns, which most DQ pads cannot meet, must stop the run.
CAPTURE_TEST := $(BUILD)/capture_test
CAPTURE_PNR   = PREPLACE_TABLES=0 nextpnr-ecp5 $(DEVICE) --lpf $(CAPTURE_TEST)/dq_capture.lpf --json $(CAPTURE_TEST)/dq_capture.json \
	  --placer static --threads 1 --pre-place flow/preplace.py --pre-route flow/capture_route.py

capture-test:
	mkdir -p $(CAPTURE_TEST)
	grep "sdram_dq_io" $(LPF) > $(CAPTURE_TEST)/dq_capture.lpf
	printf '%s\n' 'LOCATE COMP "clk_i" SITE "W25";' 'FREQUENCY PORT "clk_i" 133.33 MHZ;' \
	  'LOCATE COMP "drive_i" SITE "C1";' 'LOCATE COMP "parity_o" SITE "B1";' >> $(CAPTURE_TEST)/dq_capture.lpf
	yosys -q -l $(CAPTURE_TEST)/yosys.log -p "read_slang tests/cases/capture_route/dq_capture.sv --top dq_capture; \
	  synth_ecp5 -top dq_capture -nowidelut; write_json $(CAPTURE_TEST)/dq_capture.json"
	for grade in 8 7; do \
	  CAPTURE_ROUTE=$(CAPTURE_ROUTE) $(CAPTURE_PNR) --speed $$grade --log $(CAPTURE_TEST)/grade$$grade.log \
	    > $(CAPTURE_TEST)/grade$$grade.out 2>&1 || { echo "capture-test: grade $$grade failed"; exit 1; }; \
	  grep -h "capture_route: DQ bit" $(CAPTURE_TEST)/grade$$grade.out | sort -k7 -n | tail -1 | sed "s/^/grade $$grade, longest: /"; \
	done
	if CAPTURE_ROUTE=0.50 $(CAPTURE_PNR) --speed 8 --log $(CAPTURE_TEST)/planted.log > $(CAPTURE_TEST)/planted.out 2>&1; then \
	  echo "capture-test: a 0.50 ns bound was not refused"; exit 1; fi
	grep -h "^RuntimeError: capture_route: .*no free route" $(CAPTURE_TEST)/planted.out
	@echo "capture-test: every capture route within $(CAPTURE_ROUTE) ns on both grades; the planted 0.50 ns bound stopped the run"

# ----------------------------------------------------------------------------
# Word table pre-place on a test design of 32 tables, outside CI
# ----------------------------------------------------------------------------
# The tables must land on three neighbouring sites each, eight slots to an
# EBR row, and a renamed or missing table block RAM or a row without free
# sites must stop the run.
table-place-test: $(CELLS)
	mkdir -p $(BUILD)/table_place_test
	python3 flow/table_place_test.py $(BUILD)/table_place_test $(CELLS)

# ----------------------------------------------------------------------------
# Release: every full-size run on one checkout, then one verdict
# ----------------------------------------------------------------------------
# Steps run side by side and each leaves STEP.log and STEP.rc. Each seed's
# route report, pad report, path survey, netlist digest and step status are
# copied to its grade's folder. A file that is not there fails the step, and
# the summary counts it as a miss of that seed.
# The summary fails on a miss that flow/release_known.txt does not list with
# its figures.
RELEASE := $(BUILD)/release
LONG    := clustered clustered-slow heavy homology-2k homology-8k
GRADES  := 8 7

# Every step has a job slot of its own, so that the simulations, which
# start before synthesis ends, never hold back a grade's four seeds. At
# their peak eight place-and-route runs and nine simulations share 15 cores.
RELEASE_JOBS := 11

release_lint      := $(MAKE) lint
release_pins      := $(MAKE) pins
release_synth     := $(MAKE) synth
release_gate      := $(MAKE) tb-gate
release_fourstate := $(MAKE) tb-fourstate
release_coverage  := $(MAKE) -f tb/top/Makefile tb-top-coverage BUILD=$(BUILD) TBTOP_PAR=1
release_full      := $(MAKE) -f tb/top/Makefile tb-top-full BUILD=$(BUILD) TBTOP_PAR=1
release_tbtop     := $(MAKE) -f tb/top/Makefile tb-top-build BUILD=$(BUILD)
$(foreach grade,$(GRADES),$(eval release_seeds-grade$(grade) := \
  $(MAKE) seeds SPEED=$(grade) PNR_THREADS=1; status=$$$$?; mkdir -p $(RELEASE)/grade$(grade); \
  for seed in 1 2 3 4; do for report in route_report io_report path_survey netlist status; do \
    cp $(BUILD)/pnr/grade$(grade)_seed$$$$seed/$$$$report.txt $(RELEASE)/grade$(grade)/seed$$$${seed}_$$$$report.txt \
      || status=1; \
  done; done; exit $$$$status))

# A long run's make output shows five failing checks at most, so the whole
# list is taken from its own log.
LONG_LOGS := $(BUILD)/tbtop/long/$(or $(LONG_BASES),134217728)
$(foreach run,$(LONG),$(eval release_$(run) := \
  $(MAKE) -f tb/top/Makefile tb-top-$(run) BUILD=$(BUILD); status=$$$$?; \
  grep -h "^FAIL " $(LONG_LOGS)/$(run)/long_$(run).log; exit $$$$status))

RELEASE_STEPS := lint pins synth $(GRADES:%=seeds-grade%) gate fourstate tbtop coverage full $(LONG)

# One build of each shared binary or file before the steps that use it
$(RELEASE)/synth.rc: $(RELEASE)/lint.rc
$(addprefix $(RELEASE)/,$(GRADES:%=seeds-grade%.rc) gate.rc): $(RELEASE)/synth.rc
$(addprefix $(RELEASE)/,$(addsuffix .rc,coverage full $(LONG))): $(RELEASE)/tbtop.rc

$(RELEASE)/%.rc:
	@mkdir -p $(RELEASE)
	@echo "release: $* started $$(date +%T)"
	-($(release_$*)) > $(RELEASE)/$*.log 2>&1; echo $$? > $@
	@echo "release: $* ended $$(date +%T) with status $$(cat $@)"

release:
	rm -rf $(RELEASE) $(BUILD)/pnr
	-$(MAKE) -k -j$(RELEASE_JOBS) $(RELEASE_STEPS:%=$(RELEASE)/%.rc)
	python3 flow/release_summary.py $(RELEASE) flow/release_known.txt runs/whole_design_pnr.md \
	  > $(RELEASE)/summary.txt; status=$$?; cat $(RELEASE)/summary.txt; exit $$status

clean:
	rm -rf $(BUILD)/*
