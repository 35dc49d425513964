# ============================================================================
# Makefile    Dual-clock FIFO testbench and its planted faults
# ============================================================================
# Included by the top Makefile or run from the repository root with
# make -f tb/common/Makefile fifo-test

FIFO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FIFO_BUILD ?= $(if $(BUILD),$(abspath $(BUILD)),$(FIFO_ROOT)/build)/fifo
FIFO_SEEDS ?= 1 2 3

FIFO_DEPS  := $(FIFO_ROOT)/rtl/common/alz_reset_sync.sv $(FIFO_ROOT)/rtl/common/alz_sync.sv
FIFO_RTL   := $(FIFO_ROOT)/rtl/common/alz_async_fifo.sv
FIFO_TB    := $(FIFO_ROOT)/tb/common/tb_async_fifo.sv
FIFO_VLT   := $(FIFO_ROOT)/tb/common/lint.vlt

# Depth, output register and skid register of each build
FIFO_CONFIGS := d4_r0 d4_r1 d4_s1 d9_r0 d9_r1 d9_s1
fifo_d4_r0   := -GDEPTH_LOG2=4 -GOUTPUT_REG=0
fifo_d4_r1   := -GDEPTH_LOG2=4 -GOUTPUT_REG=1
fifo_d4_s1   := -GDEPTH_LOG2=4 -GOUTPUT_REG=1 -GSKID=1
fifo_d9_r0   := -GDEPTH_LOG2=9 -GOUTPUT_REG=0
fifo_d9_r1   := -GDEPTH_LOG2=9 -GOUTPUT_REG=1
fifo_d9_s1   := -GDEPTH_LOG2=9 -GOUTPUT_REG=1 -GSKID=1

# $(1) folder, $(2) FIFO source, $(3) parameters
FIFO_VERILATE = mkdir -p $(1) && verilator --binary --timing --timescale 1ps/1ps -Wall -O2 -j 2 \
                --top-module tb_async_fifo -Mdir $(1) -o tb_async_fifo $(3) \
                $(FIFO_VLT) $(FIFO_DEPS) $(2) $(FIFO_TB) > $(1)/build.log

.PHONY: fifo-test fifo-lint fifo-sim fifo-faults

fifo-test: fifo-lint fifo-sim fifo-faults

# ----------------------------------------------------------------------------
# Lint of both settings
# ----------------------------------------------------------------------------
fifo-lint:
	verilator --lint-only -Wall $(FIFO_DEPS) $(FIFO_RTL) --top-module alz_async_fifo -GDEPTH_LOG2=9 -GOUTPUT_REG=0
	verilator --lint-only -Wall $(FIFO_DEPS) $(FIFO_RTL) --top-module alz_async_fifo -GDEPTH_LOG2=9 -GOUTPUT_REG=1
	verilator --lint-only -Wall $(FIFO_DEPS) $(FIFO_RTL) --top-module alz_async_fifo -GDEPTH_LOG2=9 -GOUTPUT_REG=1 -GSKID=1

# ----------------------------------------------------------------------------
# Every configuration on every seed
# ----------------------------------------------------------------------------
$(FIFO_BUILD)/%/tb_async_fifo: $(FIFO_DEPS) $(FIFO_RTL) $(FIFO_TB) $(FIFO_VLT)
	$(call FIFO_VERILATE,$(FIFO_BUILD)/$*,$(FIFO_RTL),$(fifo_$*))

fifo-sim: $(foreach c,$(FIFO_CONFIGS),$(FIFO_BUILD)/$(c)/tb_async_fifo)
	@for c in $(FIFO_CONFIGS); do for s in $(FIFO_SEEDS); do \
	  $(FIFO_BUILD)/$$c/tb_async_fifo +seed=$$s > $(FIFO_BUILD)/$$c/seed$$s.log 2>&1; status=$$?; \
	  grep -h "tb_async_fifo: PASS\|ERROR" $(FIFO_BUILD)/$$c/seed$$s.log; \
	  if [ $$status -ne 0 ] || ! grep -q "tb_async_fifo: PASS" $(FIFO_BUILD)/$$c/seed$$s.log; then \
	    echo "fifo-sim: $$c seed $$s failed"; exit 1; fi; \
	done; done

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault replaces one line in a copy of the FIFO. The line must occur
# exactly once, and the run must stop with the fault's own message.
FIFO_FAULTS := hold direct rate reset skid skid-rate empty-flag full-flag

fault_hold_config   := d4_r1
fault_hold_line     := assign advance = ram_valid && (!rd_valid || rd_ready);
fault_hold_plant    := assign advance = ram_valid;
fault_hold_message  := read data changed or vanished while held

fault_direct_config  := d4_r0
fault_direct_line    := assign load = !empty && (!rd_valid || rd_ready);
fault_direct_plant   := assign load = !empty;
fault_direct_message := read data changed or vanished while held

fault_rate_config   := d9_r1
fault_rate_line     := assign load    = !empty && (!ram_valid || advance);
fault_rate_plant    := assign load    = !empty && !ram_valid;
fault_rate_message  := gaps in the read stream

fault_skid_config   := d4_s1
fault_skid_line     := assign from_skid   = output_free && skid_valid;
fault_skid_plant    := assign from_skid   = skid_valid;
fault_skid_message  := read data changed or vanished while held

fault_skid-rate_config  := d9_s1
fault_skid-rate_line    := assign load        = !empty && !(ram_valid && skid_valid && rd_valid);
fault_skid-rate_plant   := assign load        = !empty && !ram_valid;
fault_skid-rate_message := gaps in the read stream

fault_reset_config  := d4_r1
fault_reset_line    := assign wr_ready = !full && !wr_hold;
fault_reset_plant   := assign wr_ready = !full;
fault_reset_message := write side ready while its domain is in reset

fault_empty-flag_config  := d9_r1
fault_empty-flag_line    := empty <= rd_gray_next == wr_gray_at_rd;
fault_empty-flag_plant   := empty <= rd_gray == wr_gray_at_rd;
fault_empty-flag_message := read word 00000000 that was never written

fault_full-flag_config  := d9_r1
fault_full-flag_line    := full <= wr_gray_next == full_gray;
fault_full-flag_plant   := full <= wr_gray == full_gray;
fault_full-flag_message := write level 513 above the depth

PLANT := python3 -c 'import sys; text = open(sys.argv[1]).read(); \
         count = text.count(sys.argv[2]); \
         count == 1 or sys.exit("line found %d times: %s" % (count, sys.argv[2])); \
         open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))'

fifo-fault-%: $(FIFO_DEPS) $(FIFO_RTL) $(FIFO_TB) $(FIFO_VLT)
	mkdir -p $(FIFO_BUILD)/fault_$*
	$(PLANT) $(FIFO_RTL) '$(fault_$*_line)' '$(fault_$*_plant)' $(FIFO_BUILD)/fault_$*/alz_async_fifo.sv
	$(call FIFO_VERILATE,$(FIFO_BUILD)/fault_$*,$(FIFO_BUILD)/fault_$*/alz_async_fifo.sv,$(fifo_$(fault_$*_config)))
	! $(FIFO_BUILD)/fault_$*/tb_async_fifo +seed=1 > $(FIFO_BUILD)/fault_$*/run.log 2>&1
	grep "ERROR: $(fault_$*_message)" $(FIFO_BUILD)/fault_$*/run.log

fifo-faults: $(addprefix fifo-fault-,$(FIFO_FAULTS))
