..  ===========================================================================
..  interface.rst    Ports, host protocol, registers and results
..  ===========================================================================

=======================================
alzette-blastn search card: interfaces
=======================================

1 Ports
=======

All I/O is LVCMOS33 in 3.3 V banks. The bridge sits on the connector side
(left, banks 6 and 7) and the SDRAM on the opposite side (right, banks 2 and 3).
Pin numbers are in the pin plan and the constraints file.

1.1 Top-level ports
-------------------

The top level ``alzette_top`` has the ports below.

==================  =====  =====  ============================================
Port                Width  Dir    Function
==================  =====  =====  ============================================
osc_clk_i           1      in     25 MHz oscillator, pin W25
usb_clk_i           1      in     bridge clock, 100 MHz, may stop
usb_data_io         32     inout  bridge data bus
usb_be_io           4      inout  bridge byte enables
usb_txe_n_i         1      in     bridge can take a word (transmit FIFO not full)
usb_rxf_n_i         1      in     bridge holds a received word
usb_wr_n_o          1      out    write strobe
usb_rd_n_o          1      out    read strobe
usb_oe_n_o          1      out    bridge drives the bus
usb_reset_n_o       1      out    bridge device reset
usb_wakeup_n_io     1      inout  bridge wake-up, held high
usb_gpio_io         2      inout  bridge GPIO, not used, held as inputs
sdram_clk_o         1      out    SDRAM clock, 133.33 MHz, through ODDR
sdram_cke_o         1      out    clock enable
sdram_cs_n_o        1      out    chip select
sdram_ras_n_o       1      out    row strobe
sdram_cas_n_o       1      out    column strobe
sdram_we_n_o        1      out    write enable
sdram_dqm_o         4      out    byte masks
sdram_ba_o          2      out    bank address
sdram_a_o           13     out    address
sdram_dq_io         32     inout  data
==================  =====  =====  ============================================

The bridge uses 46 pins and the SDRAM 57.

1.2 Bridge bus
--------------

The bridge bus is a synchronous FIFO interface on usb_clk_i. The card reads a
word when usb_rxf_n_i is low by driving usb_oe_n_o low one cycle ahead of
usb_rd_n_o, and writes a word when usb_txe_n_i is low by driving usb_wr_n_o low
with the data. Byte enables are all ones in both directions. A received word
with a byte enable low is a framing error. Outside a frame it is discarded and
counted. Inside a frame it ends the frame, which is answered with ERROR
(FRAMING) and has no effect, and the parser searches for the next header.

1.3 SDRAM
---------

The SDRAM is a 32-bit SDR device of 16M words in 4 banks of 8,192 rows and 512
columns, run at 133.33 MHz with CAS latency 3 and bursts of 8. Buffer A is
banks 0 and 1, buffer B is banks 2 and 3. Chunk word a (0 to 2^23 - 1) of
buffer b lies in bank 2b + a[22], row a[21:9] and column a[8:0], so the two
halves of a chunk, and so the two lanes, use different banks. Refresh is issued
every 7.8 us.

1.4 Ports and resets
--------------------

No port takes a transfer while the logic behind it is in reset. The table
below lists every external port and every ready/valid or enable port between
units and clock domains, the resets of the logic that receives at it, whether
a transfer can be taken during one of them, and what ensures it. The resets
are those of the specification's per-domain table: power-on and PLL A unlock
and SOFT_RESET reset the core (core_rst, through its reset tree), EXT_RESET
and ABORT reset the ext domain, ABORT also holds the front end, dispatcher,
formatter input, lane FIFOs and pass FIFO, PLL B unlock and SDRAM_RESET reset
the sdram domain, and bridge clock loss, PLL C unlock and BRIDGE_RESET reset
the bridge domain. A FIFO holds both of its ends while either of its resets is
asserted and for two cycles of each clock after, with ready and valid low.

=========================  ============================  ========  ===============================
Port                       Reset behind it               Taken     How ensured
=========================  ============================  ========  ===============================
Bridge bus, card reads     bridge                        no        strobes held high by the
                                                                   asynchronous pad reset
Bridge bus, card writes    bridge                        no        as above
SDRAM bus                  sdram                         no        commands from the reset state
                                                                   machine only
Receive FIFO write         bridge, core                  no        FIFO hold, which SOFT_RESET
                                                                   leaves off unless PLL A
                                                                   unlocks in its core reset
Receive FIFO to parser     host (core)                   no        parser input hold, which lasts
                                                                   until link_keep falls
Transmit FIFO write        core, bridge                  no        FIFO hold, which SOFT_RESET
                                                                   leaves off unless PLL A
                                                                   unlocks in its core reset
Transmit FIFO to bridge    bridge                        no        tx_ready low in reset
RESULTS words to host      host (core)                   no        no grant while the core is down
RESULTS words to host      bridge                        yes       taken and dropped, sent again
                                                                   after RESUME
Chunk FIFO write           host (core), sdram            no        FIFO hold
Chunk FIFO to SDRAM unit   sdram                         no        FIFO hold
Commit status to host      host (core)                   no        sampled from the core reset tree
Store words to loader      loader (core)                 no        copies_open low in reset
Slot builds to loader      loader (core)                 no        copies_open low in reset
Copy FIFO write            loader (core), ext            no        FIFO hold
Copy FIFO to ext units     ext                           no        ports closed in reset
Table and list writes      front end and dispatcher      yes       the order is free (see below),
                           holds (ABORT)                           and the RAMs are kept through
                                                                   every reset but power-on
Lane FIFO write            sdram, lane FIFO hold         no        FIFO hold; the mover does not
                                                                   look at ready, so such a word
                                                                   is dropped
Lane FIFO to front end     front-end hold                no        FIFO hold on the same tree
Seeds to dispatcher        dispatcher hold               no        seed_ready gated by rst
Issue FIFO write           core, ext                     no        FIFO hold
Issue FIFO to ext units    ext                           no        ports closed in reset
Report FIFO write          ext, core                     no        FIFO hold
Report FIFO to dispatcher  dispatcher hold               no        report_ready gated by rst
HSPs to formatter          formatter reset, abort hold   no        hsp_valid gated by the
                                                                   dispatcher's rst and by
                                                                   pass_abort
Acknowledgement, resume    formatter reset, abort hold   no        clear takes priority
Fetch request FIFO write   ext, sdram                    no        FIFO hold
Fetch request FIFO read    sdram                         no        FIFO hold
Fetch data FIFO write      sdram, ext                    no        FIFO hold; the SDRAM unit
                                                                   writes by level, so such a
                                                                   word is dropped
Fetch data FIFO read       ext                           no        ports closed in reset
Pass command FIFO write    pass FIFO hold, sdram         no        FIFO hold
Pass command FIFO read     sdram                         no        FIFO hold
Reset requests             osc (power-on)                no        sequencer held by its power-on
                                                                   count
=========================  ============================  ========  ===============================

The two ports marked yes are kept by design. Results dropped while the bridge
domain is down are sent again after RESUME (section 3, rule 5).

The loader writes the word tables, NEXT lists and slot configurations while
the ABORT holds can be asserted, because a SLOT_LOAD is executed as soon as
the ABORT ahead of it has been answered. A build that starts before the ext
reset of the clearing runs on through it, and one that starts later waits for
the query copies (section 3, rule 14). The order of these writes against the
holds is free, for three reasons. The held front end and dispatcher belong to
the aborted pass, whose seeds and results are dropped whatever they read. The
next pass can start only once the clearing has ended (section 2.8) and, since
commands are executed one at a time, only after the SLOT_LOAD has been
answered, which is after its last write. A STORE_WRITE that overlaps a slot
marks it not loaded in the same order (section 3, rule 11). The top-level
testbench issues a burst of SLOT_LOADs for every slot behind each of three
ABORTs of a running pass and checks SLOT_STATUS and the next pass against the
model.

The top-level testbench checks the ready/valid rows at every clock edge of
every run.

No ready/valid port takes a transfer in the first cycle after the reset behind
it ends, except the seed and report ports of the dispatcher, whose ready
follows the dispatcher hold itself. A FIFO still holds both of its ends for
two cycles, and a unit that offers across a crossing sees the other domain's
reset end through a two-flop synchronizer, so it offers two cycles late at
the earliest. The bridge unit also passes through IDLE and arms OE_N before
its first read strobe. A FIFO write end takes a transfer offered in the first
cycle after its own hold ends. The table below lists, for each reset, the
ports that the top-level testbench offers a transfer in that first cycle, and
the outcome.

==================  ========================  =============================  ========  ===============
Reset               Port offered              Offer                          Taken     Run
==================  ========================  =============================  ========  ===============
power-on            Bridge bus, card reads    commands waiting in the        no        resets.power_on
                                              device, RXF_N low
SOFT_RESET          Receive FIFO to parser    words queued behind the        no        resets.soft
                                              SOFT_RESET frame
EXT_RESET           none                                                               resets.ext
SDRAM_RESET         none                                                               resets.sdram
bridge clock loss   Bridge bus, card reads    a STATUS waiting in the        no        resets.bridge
                                              device
BRIDGE_RESET        Bridge bus, card reads    as above                       no        resets.bridge_cmd
PLL A unlock        Receive FIFO write        commands in the bridge         no        pll_a_loss
                                              unit's receive buffer
PLL A unlock        Receive FIFO write,       the same words, two bridge     yes       pll_a_loss
                    after its hold            cycles later
PLL B unlock        none                                                               pll_b_loss
PLL C unlock        Bridge bus, card reads    a STATUS waiting in the        no        pll_c_loss
                                              device
==================  ========================  =============================  ========  ===============

Every other port whose reset ends in these runs is watched in its first cycle,
and it must not take a transfer there either. Every FIFO write end is also
watched in the first cycle after its own hold. None of these ports can be
offered a transfer in that cycle without forcing the design. The table below
gives the reason, which for most ports is the same after every reset that
reaches them and holds for the FIFO's own hold as well.

==================================  ==================================================
Port                                Reason no transfer is offered in the first cycle
==================================  ==================================================
Receive FIFO write                  the bridge unit's receive buffer is emptied by the
                                    same reset (power-on, bridge resets)
Receive FIFO to parser              FIFO emptied (power-on, PLL A unlock)
Transmit FIFO write                 host in the same reset (PLL A unlock), or the host
                                    sends nothing while it sees the bridge domain down
                                    (power-on, bridge resets)
Transmit FIFO to bridge             FIFO emptied
RESULTS words to host               formatter in the same reset
Chunk FIFO write                    parser in the same reset (core resets), or the
                                    parser admits no frame until it sees the SDRAM
                                    reset end (SDRAM resets)
Chunk FIFO to SDRAM unit            FIFO emptied
Store words, slot builds            host in the same reset
Copy FIFO write                     loader in the same reset (core resets), or the
                                    loader holds its copies until it sees the ext
                                    reset end (EXT_RESET)
Copy FIFO to ext units              FIFO emptied
Lane FIFO write                     mover in the same reset or stopped by the core
                                    reset
Lane FIFO to front end              FIFO emptied
Seeds to dispatcher                 front end in the same hold
Issue FIFO write                    dispatcher in the same reset (core resets), or
                                    its issue stage emptied in the ext reset and
                                    refilled later (EXT_RESET)
Issue FIFO to ext units             FIFO emptied
Report FIFO write                   ext units in the same reset
Report FIFO to dispatcher           FIFO emptied
HSPs to formatter                   dispatcher in the same reset
Fetch request FIFO write            ext units in the same reset (core resets,
                                    EXT_RESET), or the extension array holds its
                                    requests until it sees the SDRAM reset end
Fetch request FIFO read             FIFO emptied
Fetch data FIFO write               SDRAM unit in the same reset (SDRAM resets), or
                                    every fetch in flight ends long before the ext
                                    reset does (core resets, EXT_RESET)
Fetch data FIFO read                FIFO emptied
Pass command FIFO write             host in the same reset (core resets), or the lane
                                    restart waits for the host to see the SDRAM reset
                                    end (SDRAM resets)
Pass command FIFO read              FIFO emptied
Bridge bus, card writes             the transmit side is emptied by the same reset
==================================  ==================================================

The SDRAM bus, the commit status, the table and list writes, the
acknowledgement and resume path and the reset requests are not ready/valid
ports. They are not probed, and no first-cycle offer is defined for them.
RESULTS words into the host are taken by design while the bridge domain is
down, so their probe judges them against the host reset only.

2 Host protocol
===============

2.1 Frames
----------

Every transfer in either direction is a frame of 32-bit words.

======  ==============================================================
Word    Contents
======  ==============================================================
0       header: SYNC in bits 31:16, OPCODE in 15:8, SEQ in 7:0
1       ARG, a command argument
2       LEN, the number of payload words, 0 to 4,096
3...    payload
last    CHECK, chosen so that the 32-bit sum of every word of the frame,
        CHECK included, is zero
======  ==============================================================

Host frames use SYNC 0xA75B and card frames 0x5EB1. SEQ is the host's own
count, and the card echoes it in the response to the frame.

2.2 Parser
----------

The parser takes a word as a header only when its SYNC matches and its OPCODE
is known. A frame whose LEN is above 4,096 is discarded as a framing error and
the parser searches again from the word after the header. A frame whose check
fails is answered with ERROR (code BAD_CHECK) and has no effect, except that
chunk-write payload already passed to the SDRAM stays uncommitted (section 3.3).

When no word of a frame arrives for GAP_TIMEOUT, the parser abandons the frame,
counts it and searches for the next header. This lets a restarted host recover
from a frame that its predecessor left unfinished. A frame still open when the
bridge domain enters reset is abandoned in the same way, and after any bridge
reset the parser searches for a header. Words received outside a frame are
discarded and counted.

2.3 Commands
------------

The host sends the commands below. Every command is answered with one card
frame, either its own response or ERROR.

========  ===============  ======================  ================================
Opcode    Name             ARG                     Payload and response
========  ===============  ======================  ================================
0x01      REG_WRITE        register address        LEN data words to consecutive
                                                   addresses; response ACK
0x02      REG_READ         register address        LEN = 0 reads one register,
                                                   LEN = 1 gives the count in
                                                   payload word 0; response
                                                   REG_DATA
0x10      STORE_WRITE      store coordinate        packed bases (16 per word),
                           (multiple of 16)        response ACK
0x11      SLOT_LOAD        slot                    2 words: BASE | LENGTH << 16,
                                                   QUERY_LO | QUERY_HI << 16;
                                                   response ACK after the build,
                                                   BAD_ARG when the query range
                                                   meets that of another loaded
                                                   slot under other QUERY_LO
                                                   or QUERY_HI
0x12      SLOT_MASK        slot                    8 words of mask (release 2.0,
                                                   BAD_ARG in release 1.0)
0x20      CHUNK_WRITE      buffer << 31 | offset   packed bases; offset in words
                                                   must equal the buffer's
                                                   committed count; response ACK
                                                   when committed
0x30      PASS_START       buffer                  response ACK with the pass
                                                   count (section 2.4)
0x31      RESULT_ACK       index n                 acknowledges indices below n
0x32      RESUME           0                       response ACK, then replay
0x33      ABORT            0                       response ACK
0x38      STATUS           nonce, or the clear     response STOP_REPORT
                           key and abort ticket    (section 5)
0x3C      SOFT_RESET       0                       ACK, then core and ext reset
0x3D      EXT_RESET        0                       ACK, then ext reset
0x3E      SDRAM_RESET      0                       ACK, then sdram reset
0x3F      BRIDGE_RESET     0                       ACK, then bridge reset
========  ===============  ======================  ================================

Payload words that a command does not take are ignored, except that SLOT_LOAD
with LEN other than 2 and REG_READ with LEN above 1 are answered BAD_ARG.
RESULT_ACK is not answered unless it is in error, so that acknowledgements do
not double the result traffic. A frame abandoned by the gap timeout or a
bridge reset gets no response. When a command has several faults, the error
reported is the first of FRAMING, BAD_CHECK, IN_RESET, BUSY, BAD_ARG and
OFFSET.

2.4 Card frames
---------------

========  ===============  ================================================
Opcode    Name             Payload
========  ===============  ================================================
0x81      ACK              none except for PASS_START, ARG echoes the
                           command's ARG
0x82      REG_DATA         register values
0x90      RESULTS          1 to 64 result records of 4 words
0x91      STOP_REPORT      stop report (section 5), ARG echoes the nonce
                           of STATUS
0x92      PASS_REPORT      pass report, the stop report at pass end, with
                           SEQ 0 and ARG 0
0xE0      ERROR            ARG: error code, payload: words 0 to 2 of the
                           failing frame, with 0 in place of ARG or LEN
                           when a byte enable low cut the frame before it
========  ===============  ================================================

The ACK of PASS_START has LEN 1. Its payload word is word 8 of the stop report
(section 5) as it stands once the pass has started, so bits 31:16 hold the
pass count that includes this pass.

2.5 Error codes
---------------

===========  =====  ============================================================
Code         Value  Cause
===========  =====  ============================================================
BAD_CHECK    1      frame check failed
BAD_ARG      2      argument or register value out of range, or SLOT_LOAD under
                    query limits other than a loaded slot's over shared store
                    coordinates (specification, section 5.6.1)
BUSY         3      chunk write to the buffer being scanned, register write,
                    store write, slot load or slot mask while a pass runs, pass
                    start while one runs, while results of the last pass are
                    held, while a RESULTS frame is open or while an aborted
                    pass is being cleared
OFFSET       4      chunk write offset differs from the committed count
ACK_RANGE    5      acknowledgement beyond the highest index sent in the pass
NOT_FROZEN   6      RESUME in IDLE or ABORTED
SDRAM_RESET  7      chunk write aborted by an SDRAM-domain reset
IN_RESET     8      command received while the logic behind it is in reset
FRAMING      9      word with a byte enable low inside a frame
===========  =====  ============================================================

2.6 Command order
-----------------

Commands are executed one at a time, in the order in which their frames
arrive. The parser receives the next frame while a response is being sent,
but executes it only once the transmit FIFO has taken the last word of that
response and the action that follows the response has been taken (section 3,
rules 5 and 10). Every command takes effect before its response is formed,
except RESUME and the four reset commands, whose action follows their ACK. A
chunk-write frame is answered only once its commit mark has been answered or
an SDRAM-domain reset has cut it, so every later command sees the resulting
count.

The action of RESUME or of a reset command is taken once the transmit FIFO
has taken the last word of its ACK and the wait of section 3, rule 10, has
ended. A bridge-domain reset that starts after the transmit FIFO has taken
that word does not cancel the action, and for BRIDGE_RESET it stands for the
reset asked for. If the bridge domain enters reset before, the action is not
taken. A host that has received the ACK therefore knows that the action is
taken. A host that lost the ACK in a bridge reset cannot tell whether the
transmit FIFO had taken it, and sends the command again once the bridge is
back. This is safe for each of them, because a second RESUME only sends the
unacknowledged results again and a second reset only resets the domain
again. After SOFT_RESET the pass count and the registers read their reset
values, which shows the host that the reset was taken.

Chunk writes are the exception to this order. A chunk write is admitted as
soon as its header is complete, and its payload goes to the SDRAM from then
on. Its admission checks, and the clear of the count by a frame at offset 0
(section 3, rule 3), can therefore fall while the response to the command
ahead of it is still being sent.

The words of REG_DATA, STOP_REPORT and PASS_REPORT are read one at a time as
the frame is sent. They show the effect of every earlier command and of no
later one, except that the stop report of a STATUS sent just ahead of a chunk
write at offset 0 can show that buffer's count as 0. In a running pass, and in
a frozen one whose seeds are still reaching the queue (specification, section
7.3) or whose extensions are still completing, the words of one report do not
all come from the same cycle.

2.7 Answers by state
--------------------

The table below gives the answer to each command in each pass state, while
no domain that the command needs is in reset. An entry "executed" means that
the state does not refuse the command, whose own checks (BAD_ARG, OFFSET)
still apply.

============  ===========  ===============  =============  =============
Command       IDLE         RUNNING, FROZEN  DONE           ABORTED
============  ===========  ===============  =============  =============
REG_WRITE     executed     BUSY             executed       executed
STORE_WRITE   executed     BUSY             executed       executed
SLOT_LOAD     executed     BUSY             executed       executed
SLOT_MASK     BAD_ARG      BUSY             BAD_ARG        BAD_ARG
CHUNK_WRITE   executed     BUSY to the      executed       executed
                           scanned buffer,
                           executed to the
                           other
PASS_START    executed     BUSY             BUSY while     BUSY while
                                            results are    the pass is
                                            held or a      cleared
                                            RESULTS frame
                                            is open
RESULT_ACK    ACK_RANGE    rule 4           rule 4         ACK_RANGE
              for n > 0                                    for n > 0
RESUME        NOT_FROZEN   ACK and replay   ACK and        NOT_FROZEN
                                            replay
ABORT         ACK          ACK              ACK            ACK
STATUS        STOP_REPORT  STOP_REPORT      STOP_REPORT    STOP_REPORT
============  ===========  ===============  =============  =============

REG_READ and the four reset commands are executed in every state. PASS_START
in IDLE is also answered BUSY while an ABORT sent in IDLE is being cleared. An
executed PASS_START leads to RUNNING and RESUME turns FROZEN into RUNNING.
ABORT leaves IDLE as it is and turns every other state into ABORTED. RESULT_ACK
with n = 0 is never an error.

A command is answered IN_RESET, ahead of every answer above, while a domain
that it needs is in reset. The domains that each command needs are listed
below. Every command needs the core domain to be received at all, so a core
reset delays commands rather than refusing them (section 3, rule 7).

=====================  ================================================
Command                Answered IN_RESET while
=====================  ================================================
STORE_WRITE            the ext domain is in reset
SLOT_LOAD              the ext domain is in reset
CHUNK_WRITE            the sdram domain is in reset at the admission
PASS_START             the sdram domain is in reset, or the ext domain
                       is in reset and no aborted pass is being cleared
RESUME                 the ext or the sdram domain is in reset
Every other command    never
=====================  ================================================

2.8 Clearing after ABORT
------------------------

Every ABORT, also one in IDLE, clears the units of the pass through an ext
reset of about 2.6 us (section 3, rule 14). While the host unit sees that
reset, STORE_WRITE, SLOT_LOAD and RESUME are answered IN_RESET, and until the
clearing has ended PASS_START is answered BUSY. The clearing is timed in core
cycles from the ABORT pulse of the host unit, which follows the cycle in
which the ACK of ABORT is formed. The figures below come from 10 ABORTs with
24 RESUME probes queued behind each and 10 with 24 PASS_START probes, in
IDLE, RUNNING and ABORTED, in the top-level testbench (test host_faults, case
abort_clearing, run record of the out-of-context timing of alz_host, section
on the grade-7 paths of the first whole-design run). The test
checks every ABORT against the limits.

======================================  ================  =======
Event after ABORT is executed           Measured          Limit
======================================  ================  =======
ACK header on the bridge bus            9 to 85 cyc       none
ext reset seen by the host unit, end    273 to 277 cyc    280 cyc
clearing, end of the BUSY answer        278 to 282 cyc    290 cyc
last IN_RESET answer, from the ACK      2.02 to 2.57 us   3.0 us
header on the bus
last BUSY answer, from the ACK header   1.81 to 2.69 us   3.0 us
on the bus
======================================  ================  =======

The ACK leaves late when the bridge bus is busy reading the host's words, so
the pin figures spread more than those in core cycles. A host that sends
PASS_START or RESUME 3 us after it received the ACK of ABORT is never
answered BUSY or IN_RESET by the clearing, because the ACK reaches it at least
9 cycles after the ABORT was executed. PASS_START is still answered BUSY
while a RESULTS frame open at the ABORT is being read (section 3, rule 9). An
ABORT sent during a clearing starts it again, so the figures then count from
the last ABORT. The probes did not cover a PLL B unlock during the clearing,
which holds the end of the clearing until sdram_clk runs again.

3 Collisions
============

The outcome is fixed wherever requests can meet on one address or resource,
or the order is stated to be free.

1. A chunk write to the buffer being scanned is rejected with BUSY. A chunk
   write to the other buffer proceeds during the pass.
2. REG_WRITE, STORE_WRITE, SLOT_LOAD and SLOT_MASK during a pass, frozen or
   running, are rejected with BUSY and change nothing. REG_READ and STATUS are
   always served.
3. A chunk-write frame is committed only when its check is good and the SDRAM
   has confirmed every word. The committed count then advances by LEN. A frame
   at offset 0 passes the OFFSET check whatever the count and restarts the
   buffer. Its count is set to 0 when the frame is admitted and becomes LEN
   when the frame is committed, so a failed restart leaves the buffer empty
   rather than holding the old count. This holds also when an SDRAM-domain or
   core reset overtakes the clearing of the count. From the admission on, the
   stop report, COUNTERS, the OFFSET check and the N check of PASS_START all
   see a count of 0 for that buffer, and only a later frame at offset 0 can
   raise it again.
4. RESULT_ACK n with n above the highest index sent in the pass plus one
   (stop report word 4) is rejected with ACK_RANGE and changes nothing. A
   replay does not lower this limit, so the host can acknowledge results that
   it already holds while they are being sent again. The RESULTS frame in
   progress may still carry some of them with their own records, and the
   replay then goes on from n. With n at or below the current acknowledgement
   point RESULT_ACK changes nothing and is not an error.
5. RESUME in IDLE or ABORTED is rejected with NOT_FROZEN. In FROZEN, RUNNING
   and DONE it is answered with ACK, and once the RESULTS frame in progress
   has ended every unacknowledged result is sent again, oldest first. A
   frozen pass then runs on, and it never ends while it is frozen.
6. ABORT in any state ends the pass, drops every held result and clears the
   acknowledgement point. It is answered with ACK even when no pass runs. A
   RESULTS frame that has started is completed, and no later frame carries a
   result of the aborted pass. Once the units are clear, words 1 to 5 and 9 to
   14 of the stop report read 0, except a freeze count held at 2^32 - 1,
   which stays until the next PASS_START. Because word 4 then reads 0,
   RESULT_ACK with n above 0 is answered ACK_RANGE until the next pass sends
   results, also for results of the aborted pass that arrive after the ABORT.
7. A command in the first cycle after a reset of the domain that serves it is
   taken normally. After a SOFT_RESET frame the parser takes no further word
   until the core reset has ended, and the receive FIFO keeps its words
   through that reset and goes on taking words up to its 512. Every command
   sent after SOFT_RESET is therefore answered after the reset, in the order
   sent. These commands find every register at its reset value until they
   write it again, so a PASS_START ahead of any REG_WRITE among them is
   answered BAD_ARG. The ext domain leaves its reset a few cycles after the
   core, so a STORE_WRITE, SLOT_LOAD or RESUME among the first of them can be
   answered IN_RESET. A core reset of any other cause (power-on, PLL A
   unlock) holds the receive FIFO in reset as well, and so does a PLL A
   unlock during the core reset of a SOFT_RESET. The bridge interface then
   takes at most the 8 words of its own receive buffer, further commands wait
   in the bridge device, and all are answered once the reset ends, while a
   command whose words were already in the receive FIFO can be lost. A
   chunk-write frame cut by such a reset gets no response. Its words already
   in the SDRAM stay uncommitted, the chunk write aborted flag is not set, and
   the next frame at the committed count is committed normally. A
   command that needs the ext or sdram domain while that domain is in reset
   is answered with IN_RESET (section 2.7). Words that the bridge device had
   taken before a bridge-domain reset are lost with it.
8. The order between results and command responses on the transmit side is
   free, but each frame is whole. Before a core or ext reset starts, result
   output is stopped at a frame boundary, so no RESULTS frame is cut off
   unless the wait of rule 10 has run out. A RESULTS frame that is cut short
   at its source all the same is completed to its LEN with zero words and a
   check word that fails, so the host drops that frame alone.

   The order is fixed in the cases below. The ACK of PASS_START comes ahead
   of every result of the new pass. The ACK of RESUME comes ahead of every
   result that the RESUME sends again, while a RESULTS frame that the
   formatter started as the RESUME was executed can come on either side of
   the ACK. The ACK of ABORT can be followed by one RESULTS frame of the
   aborted pass, the one that the formatter started as the ABORT was
   executed, and the ACK of the next accepted PASS_START comes after that
   frame (rule 9). Results received after the ACK of ABORT and before the ACK
   of the next accepted PASS_START therefore belong to the aborted pass. A
   PASS_REPORT comes after every result of its pass that is sent for the
   first time, and its order against responses is free.
9. PASS_START is rejected with BUSY while the front end, the dispatcher or the
   extension units of an earlier pass are not idle, while results of that pass
   are held or a RESULTS frame is open, and with BAD_ARG when N is above 16
   times the committed count of the chosen buffer. A start clears the
   formatter, so a frame that RESUME sends again in DONE ends whole before the
   next pass can start, even when RESULT_ACK has acknowledged all of its
   results while it was being sent. After ABORT the BUSY answer lasts at
   most 290 core cycles (section 2.8), or until a RESULTS frame open at the
   ABORT has been read, and it gives BUSY rather than IN_RESET during the ext
   reset that ABORT uses.
10. A reset command is answered with ACK. SDRAM_RESET starts when the
    transmit FIFO has taken the last word of the ACK. SOFT_RESET and
    EXT_RESET start after that once the RESULTS frame in progress has ended,
    and no new RESULTS frame begins until the reset has started. The wait is
    bounded in time, not per word. It ends at the latest HOST_TIMEOUT after
    the cycle in which the transmit FIFO took the last word of the ACK,
    however the host reads meanwhile, and the reset then starts with the
    frame open. The host unit raises the reset request at most
    HOST_TIMEOUT x 100 + 4 core cycles after that cycle, and the domain
    enters reset within 0.2 us of the request. The frame in progress needs at
    most 260 more words in the transmit FIFO (64 records, header and check),
    so a host that takes 260 words within HOST_TIMEOUT (about 1 MB/s at the
    reset value of 1,000 us) always sees the frame end before the reset. A
    host that takes less is treated as stopped, as by the freeze rule of the
    specification, section 7.3.

    After EXT_RESET an open frame is completed whole once the host reads
    again. SOFT_RESET keeps the transmit FIFO and the transmit side of the
    host unit, so every card frame whose last word the transmit FIFO had
    taken before the core reset started reaches the host, the ACK of
    SOFT_RESET included, however slowly the host reads. A RESULTS frame still
    open at the core reset is completed as in rule 8, and its results are
    dropped with the pass. A core reset of any other cause (power-on, PLL A
    unlock, also one inside the core reset of a SOFT_RESET) empties the
    transmit FIFO, and the host then drops the frame cut short by its check,
    as after a bridge reset.

    BRIDGE_RESET starts 1 ms after the transmit FIFO has taken its
    ACK, with result output stopped meanwhile, so the ACK reaches the host if
    the host reads the bridge within that time.
11. A STORE_WRITE that overlaps the piece of a loaded slot marks that slot not
    loaded. Overlap is counted in store words of 16 bases: the write covers
    words ARG / 16 to ARG / 16 + LEN - 1, the slot covers words BASE / 16 to
    (BASE + LENGTH - 1) / 16, and one shared word is enough, even when none
    of the piece's own bases is written. SLOT_STATUS follows the loader, so
    bit 0 of SLOT_STATUS of every overlapped slot reads 0 from the ACK of the
    STORE_WRITE on, and the slot finds no hit until its next
    SLOT_LOAD (section 6). The STORE_WRITE is acknowledged after the
    extension units' copies are written.
12. A command executed right after EXT_RESET, SDRAM_RESET or BRIDGE_RESET can
    find the domain before, in or after its reset, because the reset starts
    up to 0.2 us after the request (rule 10) while the next command can be
    executed a few cycles after it. The order is free. The command is answered
    as the state that it finds requires, and then meets the reset as any work
    in progress does. A CHUNK_WRITE behind SDRAM_RESET, for example, can be
    committed, answered IN_RESET, or answered SDRAM_RESET with the abort flag
    set, and a PASS_START behind it can start a pass that is frozen at once
    with stop reason SDRAM_RESET. A STORE_WRITE or SLOT_LOAD executed before
    the ext reset starts is acknowledged, at the latest once the query copies
    have been written again (rule 14). A command behind BRIDGE_RESET is
    executed and its response is lost with the reset unless the host has read
    it before (rule 13).
13. A frame whose check word the parser has taken before the bridge domain
    enters reset is executed, and its response is lost unless the host has
    read it before the reset. A command other than RESUME and the reset
    commands keeps its effect, because it takes effect before its response is
    formed (section 2.6). RESUME and the reset commands act only once the
    transmit FIFO has taken their ACK and the wait of rule 10 has ended. If
    the bridge domain enters reset before the transmit FIFO has taken the
    last word of the ACK, the action is not taken, and a reset that starts
    later, in the wait of rule 10, does not cancel it (section 2.6). A
    PASS_REPORT lost in the reset is not sent again, and the host learns of
    the pass end from the stop report. The words held in the receive FIFO are
    lost with the reset, and a frame still open is abandoned (section 2.2).
14. ABORT clears the units of the pass through the ext reset that EXT_RESET
    uses, also in IDLE, and the clearing ends at most 290 core cycles after
    the ABORT (section 2.8, design document, section 5.1). The commands that
    need the ext domain are answered IN_RESET during that reset (section 2.7).
    A RESUME sent within about 3 us of ABORT is therefore answered IN_RESET
    while the reset lasts, and NOT_FROZEN before it has started and after it
    has ended. STORE_WRITE
    and SLOT_LOAD are answered IN_RESET in the same window, while PASS_START
    is answered BUSY (rule 9). After every ext-domain reset, whatever its
    cause, the loader writes the extension units' query copies again from the
    master store, which takes about 1,024 core cycles (10 us). A STORE_WRITE
    or SLOT_LOAD executed in that time is held until the copies are written,
    so its ACK can come up to about 10 us later than otherwise.
15. Resets of one domain from several causes overlap, and the domain stays in
    reset until the last of them ends. A core reset also resets the ext
    domain. A reset command whose domain is already in reset is answered with
    ACK and merges with that reset, which it need not lengthen. ABORT during
    an ext reset uses that reset, and an ABORT sent while an earlier one is
    being cleared starts the clearing again, so PASS_START stays BUSY until
    about 3 us after the last ABORT. A bridge clock loss or PLL C unlock
    during the 1 ms wait of BRIDGE_RESET takes its place (rule 13). The
    watchdog then runs its loss sequence (specification, section 9.2), and a
    pass frozen by it shows the stop reason BRIDGE_LOST.
16. The extension units fetch only from the buffer of the pass, and only
    while the pass is RUNNING or FROZEN, when chunk writes to that buffer are
    refused (rule 1). A frozen pass keeps this buffer through an SDRAM-domain
    reset. After ABORT a chunk write to the buffer of the aborted pass is
    admitted at once, while the lanes and extension units of that pass can
    still read the buffer until the clearing ends. Whatever they read is
    dropped with the pass. Chunk writes to the other buffer share the SDRAM
    with lane reads and fetches at the priorities of section 7.2, and never
    meet them on one address.

4 Result record
===============

Each result is 4 words.

======  =======  ==============================================================
Word    Bits     Field
======  =======  ==============================================================
0       31:0     index
1       26:0     ds, database start of the HSP
1       31       lane that reported it
2       12:0     qs, query store coordinate of the start
2       29:16    length, 11 to 8,192
3       16:0     score
======  =======  ==============================================================

Unused bits are zero.

5 Stop report
=============

The stop report and the pass report are 16 words.

======  ============================================================
Word    Contents
======  ============================================================
0       state (bits 3:0) and stop reason (bits 11:8)
1       lane 0 position, the next base it would take, or LANE0_END once
        the lane has passed its last base (28 bits)
2       lane 1 position, the next base it would take, or N once the lane
        has passed its last base (28 bits)
3       results held
4       highest index sent in the pass plus one
5       acknowledgement point
6       committed words of buffer A
7       committed words of buffer B
8       flags: chunk write aborted (bit 0), fault seen (bit 1), abort
        ticket (bits 15:8, 0 while the flag is clear), pass count (bits
        31:16)
9       freeze cycles, the cycles of the pass before both lanes have
        passed their last base in which the lanes do not advance, for any
        cause (a FROZEN pass and the first fill of the lane FIFOs
        included), held at 2^32 - 1 once it gets there
10      seeds released, lane 0
11      seeds released, lane 1
12      extensions issued, each seed once, also when it is issued again
        after an ext-domain reset
13      seeds dropped by the filter
14      results reported
15      framing errors, one per word: words discarded outside a frame,
        words with a byte enable low and headers with LEN above 4,096
======  ============================================================

The words are read one at a time as the frame is sent, at least four core
cycles apart and later while the transmit FIFO is full. The counters of a
running pass can therefore advance between the words of one report, and so
can those of a frozen pass while its seeds reach the queue and its
extensions complete (section 2.6).

States are IDLE 0, RUNNING 1, FROZEN 2, DONE 3 and ABORTED 4. Stop reasons
are NONE 0, BRIDGE_LOST 1, HOST_TIMEOUT 2, BRIDGE_RESET 3 and SDRAM_RESET 4.

The pass count is the number of PASS_START commands accepted since the core
domain was last reset, modulo 2^16. The ACK of PASS_START carries it as well
(section 2.4), so a restarted host can tell whether its PASS_START was
executed.

The chunk write aborted flag is set when an SDRAM-domain reset aborts a chunk
write, whether the SDRAM unit or the parser sees it. Every abort that sets it,
or that the parser sees while it is set, advances the abort ticket by one, from
1 to 255 and then 1 again. The flag is cleared only by a STATUS whose ARG is
0xA5C1 << 16 plus the ticket that word 8 shows at the time, and the report of
that STATUS already shows the flag clear. A host that returns the ticket has
read a report that showed the flag, so a stop report lost in a bridge reset,
before or after the transmit FIFO took it, leaves the flag set for the next
STATUS. Any other ARG is a nonce and leaves the flag as it is, and so do a
REG_READ of COUNTERS, a PASS_REPORT and the ACK of PASS_START, which show the
ticket too. An abort that comes after the report that showed the ticket
advances it, so the older ticket no longer clears the flag and the new abort
is seen. The flag is kept through SOFT_RESET and a PLL A unlock, while the
ticket can advance as such a reset ends, so a host returns the ticket of a
report read after the reset. The SDRAM unit's half of the flag is cleared
through a handshake of a few cycles after the STATUS is executed, and a core
reset that starts before the handshake has ended can cancel the clear, so
the flag then shows once more. A second abort seen by the SDRAM unit alone
while its half is still set does not advance the ticket, and is cleared with
the first.

6 Registers
===========

Registers are 32 bits at word addresses. Writes to read-only registers are
rejected with BAD_ARG.

=======  ==============  ====  ==========  =================================
Address  Name            Acc   Reset       Contents
=======  ==============  ====  ==========  =================================
0x000    ID              RO    0xA1B50100  design and version
0x001    STATE           RO    0           state and stop reason
0x010    WINDOW          RW    100         W, T to 255
0x011    THRESHOLD       RW    2           T, 1 to 8
0x012    REWARD          RW    1           R, 1 to 15
0x013    PENALTY         RW    3           P, 1 to 15
0x014    XDROP           RW    20          X, 1 to 255
0x015    REPORT_MIN      RW    30          report threshold
0x016    GUARD           RW    8,457       G
0x017    CHUNK_LEN       RW    0           N
0x018    MIDPOINT        RW    0           ownership split
0x019    REPORT_LO       RW    0           report window start
0x01A    REPORT_HI       RW    2^27        report window end, exclusive
0x01B    HOST_TIMEOUT    RW    1,000       host read timeout, 1 to 65,535 us
0x01C    GAP_TIMEOUT     RW    1,000       frame gap timeout, 1 to 65,535 us
0x020    LANE0_END       RO                min(N, MIDPOINT + G)
0x021    LANE1_START     RO                max(0, MIDPOINT - G)
0x040    SLOT_STATUS[0]  RO    0           bit 0 loaded, bit 1 failed, bits
..0x05F  to [31]                           6:4 hash select, 24:16 LENGTH
0x080    COUNTERS        RO    0           the 16 stop-report words
..0x08F
0x090    STALLS          RO    0           freeze cycles by source: pending
..0x093                                    buffer, release log, queue, lane FIFO
0x094    FAULTS          RO    0           seed word mismatches
0x095    ABANDONED       RO    0           abandoned frames
0x096    CHECK_ERRORS    RO    0           frames with a bad check
=======  ==============  ====  ==========  =================================

SLOT_STATUS[s] reads 0 after every core reset (power-on, PLL A unlock,
SOFT_RESET). Once a SLOT_LOAD of slot s has been answered, bits 1, 6:4 and
24:16 hold the failed flag, the hash select and LENGTH of that build, and they
change only with the next SLOT_LOAD of the slot. Bit 0 is the loader's own flag, the one that enables
the slot's table in the search. It is set by a build that succeeds and cleared
by a build that fails and by a STORE_WRITE that overlaps the slot (section 3,
rule 11). After such a STORE_WRITE a slot that was loaded therefore reads
LENGTH, its select and bits 1:0 = 00.

Each register value is checked when written. A value out of range is rejected
with BAD_ARG, and a REG_WRITE of several words stops at the first bad one. A
REG_READ or REG_WRITE that reaches an address that the table does not list, or
a REG_READ count of 0, is answered BAD_ARG.
Consistency between registers (T <= W, MIDPOINT < N) is checked at PASS_START,
which then answers BAD_ARG.

7 Timing budgets
================

The bridge and SDRAM timing budgets at 100 and 133.33 MHz on grades 8 and 7,
with every assumed device figure marked, are given in the timing budget
section of this document as it is completed.

7.1 Bridge timing budget
------------------------

The bridge bus is registered at the pads in both directions, so every bus
path runs from a pad register to the bridge device's own register or back,
within one period of the bridge clock. The drive enables of DATA and BE are
fabric registers, timed as described at the end of this section. The bridge clock enters on PCLKT6_0 and
clocks the pad registers through a PLL in clock-network compensation mode, so
that the register clock matches the clock at the pin to within the PLL's phase
error. The PLL loses lock whenever the bridge clock stops, which is harmless
because the bridge domain is then held in reset until the clock has run for
STABLE_TIME (specification, section 9.2).

The figures used are listed below. Pad and register figures are those of the
nextpnr timing database for LFE5U-85F at speed grades 8 and 7 (LVCMOS33, input
register IREG, output register OREG). Every other figure is assumed and marked
so, because the reference documents give no device or board timing.

========================================  =========  =========  ==========
Figure                                    Grade 8    Grade 7    Source
========================================  =========  =========  ==========
Bridge clock period, minimum              9.85 ns    9.85 ns    assumed
Bridge clock-to-out, DATA, BE, flags      1.0-7.0    1.0-7.0    assumed
Bridge input setup, DATA, BE, strobes     3.0 ns     3.0 ns     assumed
Bridge input hold                         0.5 ns     0.5 ns     assumed
Board delay, clock and signals            0.2-0.6    0.2-0.6    assumed
PLL phase error at the pad registers      +-0.3 ns   +-0.3 ns   assumed
Pad input, PAD to register                0.92-0.97  0.96-1.06  database
Input register setup / hold               0.32/0.26  0.38/0.29  database
Output register clock to pad driver       1.02 ns    1.11 ns    database
Output driver, LVCMOS33                   1.82-2.19  1.90-2.43  database
Driver enable, T input to pad             2.11-2.54  2.16-2.78  database
========================================  =========  =========  ==========

Time 0 is the rising edge at the bridge's clock pin. The table gives each path
with its worst case and margin. Card outputs are launched at the card's clock
pin time plus the phase error, and card inputs are captured by the next edge
at the card's clock pin time less the phase error.

================================  ================================  =======  =======
Path                              Worst case (grade 8)              Grade 8  Grade 7
================================  ================================  =======  =======
Card output setup at the bridge   0.6 + 0.3 + 1.02 + 2.19 + 0.6     2.14 ns  1.81 ns
                                  = 4.71 against 9.85 - 3.0
Card output hold at the bridge    0.2 - 0.3 + 1.02 + 1.82 + 0.2     2.44 ns  2.61 ns
                                  = 2.94 against 0.5
Card input setup                  7.0 + 0.6 + 0.97 = 8.57           0.86 ns  0.71 ns
                                  against 9.85 + 0.2 - 0.3 - 0.32
Card input hold                   1.0 + 0.2 + 0.92 = 2.12           0.96 ns  0.97 ns
                                  against 0.6 + 0.3 + 0.26
================================  ================================  =======  =======

Every path closes on both grades with the assumed figures. The smallest margin
is the card input setup, which depends on the bridge's largest clock-to-out.
Without compensation the global clock network delays the pad registers by an
assumed 2.1 to 2.8 ns on grade 8 (2.4 to 3.2 ns on grade 7), and the card
output setup then fails by 0.36 ns (1.09 ns on grade 7) while the card input
hold fails by 1.54 ns. The drive enable of DATA and BE is not timed in one
cycle, because the bus controller leaves at least two idle cycles at every turn
of the bus (design document, section 4.1). It is one fabric register, with the
inverter that the placer adds at each of the 36 pads. The drive reaches the
pads E + 2.54 ns after the bridge clock edge (E + 2.78 ns on grade 7), where E
is the routed delay from the clock edge to the pad's T input, and the two idle
cycles leave 20 ns for it.

The bus controller also relies on two assumed properties of the bridge device.
A flag changes only at a clock edge, and once TXE_N has risen it stays high for
at least two cycles. The controller learns whether a written word was taken
two cycles after it drove the word (the pad output register and the pad input
register), and a word that was refused is written again. A single-cycle TXE_N
pulse would let the word behind a refused one be taken, which breaks the word
order, so a device without this property needs the controller to wait for the
refusal to resolve before the next write.

7.2 SDRAM timing budget
-----------------------

The SDRAM runs on sdram_clk at 133.33 MHz (T = 7.5 ns). The controller
registers every pin signal, and ``alzette_top`` passes each output through an
I/O output register (OREG), so all outputs change together on one sdram_clk
edge. The DQ drive enable is a fabric register on sdram_clk. The clock is
forwarded through an output DDR cell (ODDRX1F) with D0 = 0 and D1 = 1, so it
rises at the falling edge of sdram_clk, in the middle of the command and write
data window. Read data are captured in fabric registers on sdram_rclk, which is
PLL B's 133.33 MHz output shifted by 101.25 degrees (2.11 ns, one coarse and
one fine step of the 533.33 MHz VCO) on both grades. The capture cannot use the I/O input registers,
because an I/O cell has one clock and the DQ output registers use sdram_clk.
The controller's capture register takes the data on the next sdram_clk edge. Counted from the edge that loads READ into the
controller's command register, the first beat is in the capture register after
the sixth sdram_clk edge (RD_LATENCY = 6). Without the output register stage
the latency is 5 and the output budget below does not close.

The figures used are listed below. Pad and register figures are those of the
nextpnr timing database for LFE5U-85F at speed grades 8 and 7 (LVCMOS33).
Routing delays are those of the routed image and are given with each path. The
device figures are those of a common 133 MHz SDR SDRAM with CAS latency 3 and
are assumed, as are the board figures, because the reference documents give
no device or board timing.

========================================  ==========  ==========  ==========
Figure                                    Grade 8     Grade 7     Source
========================================  ==========  ==========  ==========
Device clock period, minimum (tCK)        7.5 ns      7.5 ns      assumed
Device access time from clock, CL 3       5.4 ns      5.4 ns      assumed
Device output hold (tOH)                  2.7 ns      2.7 ns      assumed
Device output to high impedance (tHZ)     5.4 ns      5.4 ns      assumed
Device input setup, command and DQ        1.5 ns      1.5 ns      assumed
Device input hold, command and DQ         0.8 ns      0.8 ns      assumed
Board delay, every signal, one way        0.5-1.0 ns  0.5-1.0 ns  assumed
Skew between sdram_clk I/O cells          0.2 ns      0.2 ns      assumed
Skew between sdram_clk and sdram_rclk     0.3 ns      0.3 ns      assumed
Output register clock to pad driver       1.02 ns     1.11 ns     database
Output DDR clock to pad driver            0.74 ns     0.86 ns     database
Output driver, LVCMOS33                   1.82-2.19   1.90-2.43   database
Driver enable, T input to pad             2.11-2.54   2.16-2.78   database
Pad input buffer                          0.92-0.97   0.96-1.06   database
Fabric register setup / hold              0/0.23      0/0.27      database
Fabric register clock to output           0.33-0.40   0.38-0.46   database
Fast routing, share of routed delay       0.6         0.6         assumed
========================================  ==========  ==========  ==========

The device timing parameters below are also assumed. The controller turns
them into sdram_clk cycles, rounding up, and the SDRAM model of the testbench
checks them in nanoseconds.

==============================  ==========  ======  ================================
Parameter                       Assumed     Cycles  Controller rule
==============================  ==========  ======  ================================
tRCD, ACTIVE to READ or WRITE   20 ns       3       T_RCD
tRP, PRECHARGE to ACTIVE        20 ns       3       T_RP
tRAS, ACTIVE to PRECHARGE       44 ns       6       T_RAS, at most 120 us
tRC, ACTIVE to ACTIVE           66 ns       9       T_RC
tRRD, ACTIVE to ACTIVE, banks   15 ns       2       T_RRD
tWR, last write beat to PRE     15 ns       2       T_WR
tMRD, mode register set         2 clocks    2       T_MRD
tRFC, AUTO REFRESH period       66 ns       9       T_RFC
tXSR, self refresh exit         75 ns       10      not used
Refresh, every row              64 ms       1,000   one REF per 7.5 us
Power-up wait                   100 or      26,667  200 us, covering both
                                200 us
==============================  ==========  ======  ================================

The controller issues one AUTO REFRESH per 1,000 cycles (7.5 us) and lets a
refresh that falls due wait only for the command sequence in progress, so the
gap between two refreshes stays below 7.8 us. The 8,192 rows are then
refreshed every 61.4 ms, which leaves 2.6 ms of every 64 ms for an SDRAM-domain
reset. After such a reset the device keeps its contents and mode, and the
controller waits 16 cycles, then issues PRECHARGE ALL, two AUTO REFRESH and the
mode register set, and is ready about 40 cycles after the reset ends. Only the
power-on reset repeats the 200 us wait.

Time 0 in the output budget is the sdram_clk edge at the output registers.
Command, address and write data reach the device pins at 1.02 + 1.82 + 0.5 =
3.34 ns at the earliest and 1.02 + 2.19 + 1.0 = 4.21 ns at the latest on grade
8, and the forwarded clock rises at 3.75 + 0.74 + 1.82 + 0.5 = 6.81 ns to
3.75 + 0.74 + 2.19 + 1.0 = 7.69 ns. The DQ enable is a fabric register, and
the controller raises it one period ahead of the first write beat. Its path
to the pin is the delay E from the sdram_clk edge to the pad's T input
(register, the placer's inverter and routing) plus the 2.11 to 2.54 ns driver
enable, so the first write beat is driven at A, the later of the data
(3.21 ns) and E + 2.54 - 7.5 ns. The write data setup below holds while E is
at most 8.17 ns (8.26 ns on grade 7). The next output change comes one period
later. The margins are listed below.

================================  ==============================  =======  =======
Path                              Worst case (grade 8)            Grade 8  Grade 7
================================  ==============================  =======  =======
Command and address setup         6.81 - 4.21 - 1.5 - 0.2         0.90 ns  0.77 ns
Command and address hold          7.5 + 3.34 - 7.69 - 0.8 - 0.2   2.15 ns  1.96 ns
Write data setup                  6.81 - 1.0 - 1.5 - 0.2 - A      0.90 ns  0.77 ns
Write data hold                   as command hold                 2.15 ns  1.96 ns
================================  ==============================  =======  =======

For read data, time 0 is again the output register edge that launches READ.
The device takes READ at the forwarded clock edge (6.81 to 7.69 ns), and with
CAS latency 3 the first beat is valid at the FPGA pin from 7.69 + 15 + 5.4 +
1.0 = 29.09 ns to 6.81 + 22.5 + 2.7 + 0.5 = 32.51 ns on grade 8 (29.44 to
32.71 ns on grade 7). The pad input buffer and the routing to the capture
register follow. With R the largest routed delay from the 32 pads to their
capture registers and r the smallest, the data are valid at the capture
registers from 29.09 + 0.97 + R to 32.51 + 0.92 + 0.6 r on grade 8. The
capture registers sample on the sdram_rclk edge at 4T plus the phase shift P,
so after 0.3 ns of clock skew and the register's hold P must satisfy
R + 0.36 <= P <= 0.6 r + 2.90 ns on grade 8 and R + 0.80 <= P <= 0.6 r +
3.10 ns on grade 7.

One set of sources builds both images, so one phase must hold on both
grades, from R + 0.80 (grade 7 setup) to 0.6 r + 2.90 ns (grade 8 hold). No
DQ pad has reached a fabric register in less than 0.40 ns of routing on
grade 8, so the high end is at least 3.14 ns. P is 2.11 ns (step 9,
CAPTURE_FPHASE = 1), and the flow bounds R at 1.00 ns (see the end of this
section), which leaves 0.31 ns of setup on grade 7. The middle of the window,
2.58 ns (step 11), was tried and rejected, because the top-level testbench
then lost the read data of a pass after a slowed PLL B loss
(``abort_flag_kept``, 8 of 1,512 seeds released), a failure that 2.11 ns
does not show and whose cause was not found. The margins at the limits of
the bound are listed below.

===========================  ============================  =======  =======
Check at P = 2.11 ns         Limit                         Grade 8  Grade 7
===========================  ============================  =======  =======
Read setup                   R = 1.00 ns                   0.75 ns  0.31 ns
Read hold                    r = 0.40 ns                   1.03 ns  1.23 ns
Read hold                    r = 0, no route               0.79 ns  0.99 ns
Capture to sdram_clk         7.2 - P                       5.09 ns  5.09 ns
===========================  ============================  =======  =======

The pre-routed capture nets take 0.40 to 0.78 ns on grade 8 and 0.46 to
0.90 ns on grade 7, so the routed margins exceed those at the bound.

The capture registers launch on sdram_rclk and the controller's capture
register takes the data on the next sdram_clk edge, 7.5 - P later. Both
clocks come from PLL B at one frequency and a fixed phase, so this is a timed
transfer between related clocks rather than an asynchronous crossing. After
0.3 ns of clock skew, 7.2 - P remains for each of the 32 paths from the
sdram_rclk edge, register and routing included (5.09 ns at 101.25 degrees).
Hold is met because the data leave the capture registers P after the
sdram_clk edge that could disturb them.

The device drives the last beat of a read burst until tHZ after the forwarded
clock edge ten cycles after READ, which is at most 7.69 + 75 + 5.4 + 1.0 =
89.1 ns at the FPGA pin. The controller raises the DQ enable no earlier than
the edge CL + 9 = 12 cycles after READ, while a write is held, so the enable
reaches the pin no earlier than 90 + 0.33 + 0.15 + 2.11 + 0.5 = 93.1 ns, with
no routing counted. It issues the WRITE one cycle later, no earlier than
CL + 10 = 13 cycles after READ. An enable one cycle earlier would overlap the
device's output, and the testbench's SDRAM model rejects it.

Lane reads need 12.5 Mwords/s, host writes 12.5 Mwords/s and extension fetches
at most 2.5 Mwords/s, against 133 Mwords/s at the pins. The controller keeps a
row open in each bank and serves lanes first, then host writes, then fetches,
and a due refresh before any of them. A lane asks for a burst when its FIFO
level as seen by the write side, plus the words in flight, is at most the
FIFO depth less 20 words (two bursts and four words of level lag). The longest
time from that request to its first word being readable on the core side is
about 170 cycles (1.3 us): a refresh, the command in progress, one request
ahead in the request register and the other lane's burst, each with a row
miss, then the read latency and the FIFO crossing. In that time a lane takes
8 words. A lane asks as soon as its level falls to the depth less 20, when the
FIFO still holds that many words less up to 4 of level lag, so the depth less
24 must cover 8 words and each lane FIFO needs at least 32 words. The planned 512-word FIFO
in one EBR leaves a wide margin. The controller testbench with 32-word lane
FIFOs, host frames at 33 Mwords/s and random fetches delivered 12.49 Mwords/s
to both lanes with no stall cycle, and 82.3 Mwords/s with the lanes drained at
full speed (testbench of the SDRAM controller, seed 1).

The read capture and the DQ enable run through fabric routing, so their
margins hold only for the routed image they were taken from. To keep R small,
the place-and-route flow fixes each capture register to a slice beside its
own pad (``flow/preplace.py``), because the unconstrained placer left one 29
rows away, 3.17 ns from its pad. The router sees no timing on these inputs
and once took 1.79 ns for a register beside its pad, so each capture net is
then routed before any other net on its path of least delay and locked
against rip-up (``flow/capture_route.py``). The run stops when a DQ pad has
no free path within the 1.00 ns bound (CAPTURE_ROUTE). Every routed image is
checked with its own routing delays R, r and E, and the pad report fails
when a DQ route exceeds the bound or a margin is negative.
