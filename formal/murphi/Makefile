# ============================================================================
# Makefile    Murphi models of the host link and the dispatcher
# ============================================================================
# Run as below, or include this file from the top-level Makefile.
#   make -f formal/murphi/Makefile model model-selftest
BUILD        ?= build
MURPHI       := formal/murphi
MURPHI_BUILD := $(BUILD)/murphi
RUN_MODEL    := sh $(MURPHI)/run_model.sh

.PHONY: model model-selftest

# ----------------------------------------------------------------------------
# Host link configurations
# ----------------------------------------------------------------------------
# Every fault source starts at zero and each configuration enables its own.
# link_loss holds two results and one record, and the chunk runs send their
# result straight to the transmit FIFO, to stay within five minutes.
FAULTS_OFF   := MAX_LOSS=0 MAX_SDRAM=0 MAX_RESTART=0 MAX_JUNK=0 MAX_PAUSE=0 MAX_BRIDGE=0
CHUNK_SIZES  := WRITES=1 RESULTS=1 RETAIN=1 DOWN_DEPTH=1 OPEN_FRAME=0
LINK_LOSS    := $(FAULTS_OFF) WRITES=0 RESULTS=2 RETAIN=1 MAX_LOSS=1 MAX_PAUSE=1
LINK_RESTART := $(FAULTS_OFF) WRITES=0 MAX_RESTART=1 MAX_JUNK=1
LINK_BRIDGE  := $(FAULTS_OFF) WRITES=0 MAX_BRIDGE=1
CHUNK_SDRAM  := $(FAULTS_OFF) $(CHUNK_SIZES) CHUNK_WORDS=1 MAX_SDRAM=1 MAX_JUNK=1
CHUNK_LINK   := $(FAULTS_OFF) $(CHUNK_SIZES) MAX_LOSS=1 MAX_RESTART=1
CHUNK_BRIDGE := $(FAULTS_OFF) $(CHUNK_SIZES) MAX_BRIDGE=1

# ----------------------------------------------------------------------------
# Dispatcher configurations
# ----------------------------------------------------------------------------
# Exact-run suppression runs with one unit and no extension reset, which it
# does not touch. The other runs keep it off and are cut to stay under five
# minutes: two units with three release positions, an extension reset with two
# seeds, and the ring with three release positions. Three seeds never fill the
# lane's wait ring, so the ring run fills it with four seeds and one unit.
DISPATCH_SUPPRESS := UNITS=1 MAX_RESETS=0
DISPATCH_UNITS    := SUPPRESS=false POSITIONS=3 MAX_RESETS=0
DISPATCH_RESET    := SUPPRESS=false SEEDS=2
DISPATCH_RING     := SEEDS=4 UNITS=1 MAX_RESETS=0 SUPPRESS=false POSITIONS=3

HOST_LINK    := $(RUN_MODEL) $(MURPHI)/host_link.m $(MURPHI_BUILD)/host_link
DISPATCHER   := $(RUN_MODEL) $(MURPHI)/dispatcher.m $(MURPHI_BUILD)/dispatcher

# ----------------------------------------------------------------------------
# Full runs
# ----------------------------------------------------------------------------
model:
	$(HOST_LINK) link_loss    pass $(LINK_LOSS)
	$(HOST_LINK) link_restart pass $(LINK_RESTART)
	$(HOST_LINK) link_bridge  pass $(LINK_BRIDGE)
	$(HOST_LINK) chunk_sdram  pass $(CHUNK_SDRAM)
	$(HOST_LINK) chunk_link   pass $(CHUNK_LINK)
	$(HOST_LINK) chunk_bridge pass $(CHUNK_BRIDGE)
	$(DISPATCHER) dispatcher       pass $(DISPATCH_SUPPRESS)
	$(DISPATCHER) dispatcher_units pass $(DISPATCH_UNITS)
	$(DISPATCHER) dispatcher_reset pass $(DISPATCH_RESET)
	$(DISPATCHER) dispatcher_ring  pass $(DISPATCH_RING)

# ----------------------------------------------------------------------------
# Bug switches, each run must end with its own error
# ----------------------------------------------------------------------------
model-selftest:
	$(HOST_LINK) bug1_retention  "never overwritten before acknowledgement" $(LINK_RESTART) BUG=1
	$(HOST_LINK) bug2_busy       "lands in the buffer being scanned"        $(CHUNK_LINK) BUG=2
	$(HOST_LINK) bug3_epoch      "confirmation without a word in flight"   $(CHUNK_SDRAM) BUG=3
	$(HOST_LINK) bug4_offset     "lands on a committed word"                $(CHUNK_LINK) BUG=4
	$(HOST_LINK) bug5_watchdog   "a pass can always be completed"           $(LINK_LOSS) BUG=5
	$(HOST_LINK) bug6_reset_n    "reply the host does not expect"           $(CHUNK_BRIDGE) BUG=6
	$(DISPATCHER) bug1_tag       "differs from the reference"               BUG=1
	$(DISPATCHER) bug2_owner     "overwritten by an older diagonal"         BUG=2
	$(DISPATCHER) bug3_replay    "no queued seed is lost"                   BUG=3
	$(DISPATCHER) bug4_epoch     "sent to a unit that is still running"     BUG=4
	$(DISPATCHER) bug5_size      "overwritten by an older diagonal"         TABLE=2
	$(DISPATCHER) bug6_rewind    "no queued seed is lost"                   BUG=6
	$(DISPATCHER) bug7_reserved  "issued on a busy unit"                    BUG=7
	$(DISPATCHER) bug8_room      "insert into a valid slot"                 $(DISPATCH_RING) BUG=8
	$(DISPATCHER) bug9_range     "suppressed seed not covered"              $(DISPATCH_SUPPRESS) BUG=9
	$(DISPATCHER) bug10_limits   "suppressed seed not covered"              $(DISPATCH_SUPPRESS) BUG=10
