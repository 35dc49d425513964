# ============================================================================
# Makefile    Four-state run on Icarus Verilog
# ============================================================================
# Run from the repository root, outside CI:
# make -f tb/fourstate/Makefile tb-fourstate BUILD=build/signoff

FOURSTATE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FOURSTATE_DIR   := $(FOURSTATE_ROOT)/tb/fourstate
BUILD           ?= build
FOURSTATE_BUILD ?= $(FOURSTATE_ROOT)/$(BUILD)/fourstate
FOURSTATE_LIMIT ?= 7200
YOSYS_SHARE     := $(shell yosys-config --datdir)

# The RTL is read from FOURSTATE_SRC, which can name an exported tree
FOURSTATE_SRC ?= $(FOURSTATE_ROOT)
FOURSTATE_PKG := $(FOURSTATE_SRC)/rtl/alz_pkg.sv $(sort $(wildcard $(FOURSTATE_SRC)/rtl/*/*_pkg.sv))
FOURSTATE_RTL := $(FOURSTATE_PKG) $(sort $(filter-out $(FOURSTATE_PKG),$(wildcard $(FOURSTATE_SRC)/rtl/*/*.sv)))
FOURSTATE_SIM := $(FOURSTATE_SRC)/tb/sim/ecp5_sim.sv $(FOURSTATE_ROOT)/tb/gate/dp16kd_sim.sv

FOURSTATE_CELLS   := $(FOURSTATE_BUILD)/ecp5_cells.v
FOURSTATE_NETLIST := $(FOURSTATE_BUILD)/alzette_rtl.v
FOURSTATE_VVP     := $(FOURSTATE_BUILD)/tb_fourstate.vvp

FOURSTATE_PLANTS := reset_n cke

.PHONY: tb-fourstate tb-fourstate-negative

# ----------------------------------------------------------------------------
# RTL in plain Verilog
# ----------------------------------------------------------------------------
# Icarus does not read the SystemVerilog RTL, so yosys elaborates it and
# writes it back after process lowering only. No optimization or technology
# mapping runs, and registers without an initial value stay unknown.
$(FOURSTATE_CELLS):
	mkdir -p $(dir $@)
	cp $(YOSYS_SHARE)/ecp5/cells_bb.v $@
	awk '/^\(\* blackbox \*\)/{hold=$$0; next} hold!="" && /^module DP16KD\(/{p=1; print hold} \
	  {hold=""} p{print} p&&/endmodule/{exit}' $(YOSYS_SHARE)/ecp5/cells_sim.v >> $@

# The masked-write cells that the reader emits have no Verilog form, so they
# are split into single-bit multiplexers.
$(FOURSTATE_NETLIST): $(FOURSTATE_RTL) $(FOURSTATE_CELLS) $(FOURSTATE_ROOT)/tb/gate/standins.ys
	mkdir -p $(FOURSTATE_BUILD)
	yosys -q -l $(FOURSTATE_BUILD)/convert.log -p "read_slang -v $(FOURSTATE_CELLS) $(FOURSTATE_RTL) \
	  --top alzette_top; hierarchy -check -top alzette_top; proc; simplemap t:\$$bwmux; \
	  script $(FOURSTATE_ROOT)/tb/gate/standins.ys; write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
$(FOURSTATE_VVP): $(FOURSTATE_NETLIST) $(FOURSTATE_SIM) $(FOURSTATE_DIR)/tb_fourstate.sv
	iverilog -g2012 -DDP16KD_X_INIT -s tb_fourstate -o $@ $(FOURSTATE_DIR)/tb_fourstate.sv \
	  $(FOURSTATE_NETLIST) $(FOURSTATE_SIM)

tb-fourstate: $(FOURSTATE_VVP)
	timeout $(FOURSTATE_LIMIT) vvp -n $(FOURSTATE_VVP) > $(FOURSTATE_BUILD)/fourstate.log 2>&1; \
	  status=$$?; grep -v '^VCD\|^$$' $(FOURSTATE_BUILD)/fourstate.log | tail -15; \
	  if [ $$status -ne 0 ]; then echo "tb-fourstate: vvp ended with status $$status"; exit 1; fi
	grep -q '^fourstate: passed' $(FOURSTATE_BUILD)/fourstate.log

# Each planted unknown must fail the run and be named in its report
$(FOURSTATE_BUILD)/negative/%.log: $(FOURSTATE_VVP)
	mkdir -p $(dir $@)
	timeout $(FOURSTATE_LIMIT) vvp -n $(FOURSTATE_VVP) +plant=$* > $@ 2>&1; echo $$? > $(basename $@).rc

tb-fourstate-negative: $(FOURSTATE_VVP)
	rm -rf $(FOURSTATE_BUILD)/negative
	-$(MAKE) -f $(FOURSTATE_DIR)/Makefile -j 2 $(FOURSTATE_PLANTS:%=$(FOURSTATE_BUILD)/negative/%.log)
	@status=0; for plant in $(FOURSTATE_PLANTS); do \
	  log=$(FOURSTATE_BUILD)/negative/$$plant.log; \
	  if grep -q '^fourstate: failed' $$log && grep -q "^FAIL: [a-z_]*_$${plant}_o is " $$log; then \
	    echo "caught   $$plant: $$(grep -m1 '^FAIL' $$log)"; \
	  else echo "MISSED   $$plant"; status=1; fi; done; exit $$status
