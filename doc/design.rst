..  ===========================================================================
..  design.rst    Implementation: units, streams and clock domains
..  ===========================================================================

=====================================
alzette-blastn search card: design
=====================================

1 Structure
===========

The RTL is split into units that meet only through the streams and memory
ports listed here. Every stream is a valid/ready handshake, and a transfer
takes place in a cycle where both are high. Record types and sizes are in
``rtl/alz_pkg.sv``. The crossing cells are ``alz_sync``, ``alz_reset_sync`` and
``alz_async_fifo`` in ``rtl/common``.

=========================  ==========  =========================================
Unit (top module)          Clock       Contents
=========================  ==========  =========================================
``alz_front``              core_clk    2 lanes, hash, broadcast, 32 word tables,
                                       64 window units, 2 arbiters and queues
``alz_dispatch``           core_clk    expansion, NEXT lists, diagonal tables,
                                       in-flight table
``alz_formatter``          core_clk    reporting rules, retention, replay,
                                       RESULTS frames
``alz_ext_array``          ext_clk     16 X-drop units, query copies, block
                                       buffers
``alz_loader``             core_clk    query store, slot build
``alz_sdram``              sdram_clk   SDRAM controller, chunk mover, refresh
``alz_bridge``             bridge_clk  bridge bus, receive and transmit FIFOs
``alz_host``               core_clk    parser, register bus, pass control,
                                       transmit arbitration
``alz_clocks``             osc_clk     PLLs, reset sequencing, watchdog
``alz_core``               all         the units above and their crossings
``alzette_top``            all         pads, output DDR, input registers
=========================  ==========  =========================================

2 Front end
===========

2.1 Freeze by source stall
--------------------------

The front end is a pipeline that carries a valid bit and the word position with
every word. A freeze stops only the two lane feeds. Words already in the
pipeline move on and reach the window units with their own positions, so the
window rule sees exactly the same hits whether or not a freeze happened, and the
release log and queues see the same order. The marks of the pending buffers,
the release logs and the queues leave room for every release that the words in
flight can cause. The freeze is therefore a single registered enable at each
lane feed rather than a clock enable on every front-end register, and the
stall of all 64 window counters at once, which the requirements name as a
closure risk, needs no wide net.

A lane stalls its feed when the freeze is asserted or when its FIFO from the
chunk mover is empty before the lane's end. Both lane feeds stall together so
that the lanes stay in step, because the two lanes share the table ports in the
same cycle and their words must reach every table together.

2.2 Streams
-----------

=====================  =========  =========  =====================================
Stream                 From       To         Payload
=====================  =========  =========  =====================================
lane words (x2)        alz_sdram  alz_front  32-bit chunk word, 16 bases, through
                                             an async FIFO
seeds (x2)             alz_front  dispatch   ``seed_t`` in queue order
=====================  =========  =========  =====================================

The table write port carries a slot, a row address and a 54-bit row, and the
slot's hash select and THIRD registers are written beside it. It is used only
between passes.

The ports of ``alz_front`` are listed below. All are on core_clk. Pass setup
inputs must be held from ``start`` until ``done``, and the table port must be
idle while ``busy`` is high.

====================  ==========  ======  ======================================
Port                  Width       Dir     Function
====================  ==========  ======  ======================================
clk, rst              1, 1        in      core clock, synchronous reset
threshold             4           in      T, 1 to 8
window                8           in      W, T to 255
lane0_end             28          in      end of lane 0, exclusive
lane1_start           27          in      first base of lane 1
chunk_len             28          in      N, the end of lane 1
start                 1           in      pulse, loads the lanes and clears
                                          the window units and queues, acting
                                          one cycle later (section 5.3)
lanes_restart         1           in      pulse, each lane drops its held words
                                          and keeps its position
frozen                1           in      the pass is FROZEN, holds both lanes
                                          one cycle later, as the front end's
                                          own freeze does
busy                  1           out     a pass is running
done                  1           out     both lanes are past their end and
                                          every buffer and queue is empty
word_valid/ready      2 x 1       in/out  lane word streams, chunk words from
word_data             2 x 32      in      start div 16 to (end - 1) div 16
seed_valid/ready      2 x 1       out/in  seed streams in queue order
seed                  2 x 43      out     ``seed_t`` (prior base and its flag,
                                          position, slot, qpos)
table_write           1           in      write one row
table_slot            5           in      slot of the row or of the registers
table_row             10          in      row address (set index)
table_data            54          in      row in the format of the
                                          specification, section 3.3
table_config          1           in      write the slot registers
table_select          3           in      hash select
table_third           24          in      THIRD[0] in bits 7:0 to THIRD[2]
lane_position         2 x 27      out     next base each lane would take
freeze_cycles         32          out     cycles with the feed stalled
pending_cycles        32          out     cycles frozen by a pending buffer
log_cycles            32          out     cycles frozen by a release log
queue_cycles          32          out     cycles frozen by a queue
starve_cycles         32          out     cycles with a lane FIFO empty before
                                          that lane's end
seeds_released        2 x 32      out     seeds written to each queue
regions               2 x 32      out     qualified regions of each lane
queue_level           2 x 12      out     seeds held in each queue
====================  ==========  ======  ======================================

A ``lanes_restart`` pulse makes each lane drop the chunk words that it holds,
and the lanes take no base and no word in the pulse cycle, which is also the
cycle in which the host ends the freeze. The positions, the
word shift registers and every later stage are kept. The next word that a lane
takes must be the one that holds its next base (``lane_position`` div 16), and
the lane skips the leading bases of that word exactly as at a pass start.
alz_core pulses it with the host's ``lanes_restart`` after an SDRAM-domain
reset and sends the mover a pass command that starts each lane at that word,
with a count that runs to the lane's last word. A lane that is past its end
gets a count of 0, because a surplus word would be left in its FIFO for the
next pass.

No word from before the reset can reach a lane after the restart. The reset
asserts the holds of both ends of the lane FIFOs and of the pass command FIFO
asynchronously, so they are empty from that moment, and the mover's reset
clears its lane state, which writes nothing until it takes a new command. The
host freezes the pass within three core cycles, and until then a lane can only
use up the word it holds. The restart is sent only when the host
sees the SDRAM domain out of reset, and alz_core holds it until the pass
command FIFO shows room. Until it is sent the lane positions stay still,
because no lane holds a word and the FIFOs are empty. A further SDRAM reset
cancels a restart that has not been sent, since the pass freezes again and
the next RESUME restarts the lanes once more.

A ``start`` during a pass abandons it. The seed streams stay invalid for 13
cycles, the window units are cleared once the old pass's last word has passed
them and the arbiters once its last release record is written, both before the
first hit of the new pass. The lane FIFOs must be emptied by their writer, and
no word may be offered in the cycle after ``start``, because the lanes still
belong to the old pass then.

The counters are cleared by ``start``, and ``seeds_released`` and ``regions``
when the arbiters are cleared. The four source counters count every
cycle in which that source holds the feed, so a cycle can count under several
sources, and ``freeze_cycles`` counts each stalled cycle once.

2.3 Front-end pipeline and buffer sizes
---------------------------------------

A base taken by the feed in cycle a reaches the window units as a hit in cycle
a + 9. The stages are listed below.

======  ===================================================================
Cycle   Register
======  ===================================================================
a + 1   lane shift register, 22-bit word
a + 2   hash and word position
a + 3   broadcast branch, 8 copies per lane of valid and hash
a + 4   table leaf, one per table
a + 5   set index, tag
a + 6   block RAM address register
a + 7   block RAM output register
a + 8   both 54-bit rows in fabric registers, tag
a + 9   hit and first piece position, evaluated by the window unit
a + 10  release and new-run flags of the unit
a + 11  release vector at the log write
======  ===================================================================

The block RAM output reaches only the row registers of a + 8, so the tag
compare starts from fabric registers. The compare still reads the rows of
all three block RAMs of the table, and it stays short only where the three
are placed together.

Every hit is written to its unit's pending ring in the cycle it arrives, so a
ring takes at most one entry per cycle. The ring level counts entries from the
drain pointer to the tail. Section 2.4 shows that, one cycle after the last
released group has left the ring, the level falls to the unsent candidates and
the hit being written, at most T = 8.

The freeze reaches the feed through the freeze tree of section 5.3. Every
flag that a unit sends to the central logic (mark, busy, new run, release)
is registered on arrival, so no logic follows the route from a unit. When a
write at the end of cycle c brings a ring to its mark, the unit's mark flag
is set in c + 1, the arrival copy in c + 2, the group register in c + 3, the
root in c + 4 and the lane copies in c + 5. The feed takes its last base in
cycle c + 5, and that base reaches the unit in cycle c + 14. At most 14
further entries can therefore arrive, and the mark of a ring of depth D is
D - 14.

The mark must also lie above 8, because unsent candidates leave only with
later hits, and a mark at or below 8 could freeze the front end for good.
Depth 16 would give a mark of 2, so each ring holds 32 entries of 19 bits
(prior base and flag, position low byte, qpos) with a mark of 18.

The release log takes at most one record per cycle, two cycles after the unit
evaluates the hit. Its mark flag takes the same path as a ring's, so 16
records can follow a crossing. The log holds 32 records of 59 bits (release
position and slot vector) with a mark of 16.

The table below gives the marks before and after the freeze tree and the
registered tag compare, which added two freeze stages and one front-end
stage.

=================  =====  =================  ==================  ===========
Buffer             Depth  Entries after a    Mark                Mark before
                          crossing
=================  =====  =================  ==================  ===========
pending ring       32     9 + 5 = 14         32 - 14 = 18        21
release log        32     9 + 5 + 2 = 16     32 - 16 = 16        19
hit queue          2,048  see below          848                 848
side FIFO          16     see below          freeze 8, stop 12   8, 12
=================  =====  =================  ==================  ===========

A front-end testbench build with any of the first three marks one step
higher (19, 17 and 944) stops on that buffer's overflow check, and so does a
build whose side FIFO has neither its freeze mark nor its stop.

The arbiter takes nothing while fewer than 16 queue places are free, so the
queue never overflows. Its reserved count follows the seeds from the queue
write to the read issue and is judged from its registered value, so the takes
of the four cycles before are not yet in it. The queue's freeze mark is
2,048 - 32 x (32 + 5) - 16 = 848 seeds. It leaves room for 32 rings of 32
entries, the five entries that each unit can have sent ahead to the arbiter
(section 2.5) and 16 seeds in the arbiter pipeline, so after a queue freeze
every released seed of a lane fits in the queue without the dispatcher.
This mark does not move with the freeze latency. The queue's mark flag takes
the same path to the feed as a ring's, so a unit whose ring holds L entries
at the crossing receives at most 14 more. A ring below its mark holds at most
17, and one at or above it is already being frozen and receives at most
32 - L, so no ring passes on more than 32 entries after a queue crossing.
Should the queue's flag ever take a longer path than the rings' flags, this
mark would have to drop by four seeds for every added cycle. The
sent entries must be counted beside the rings because the drain pointer
moves when an entry is sent, so they are no longer in the ring level. A mark
that left them out would not lose seeds, since the room limit above stops
the arbiter, but the front end would then also wait on its rings. The
testbench flags any cycle in which the reserved count passes the room limit.

Each queue word is 36 bits. It holds the 21-bit seed (offset r - p, slot,
qpos), the seed's prior base and its flag (3 bits), the low 11 bits of the
release position r and a flag set on the first seed after r[26:11] changes.
The high bits are kept for flagged seeds in a 16-entry side FIFO, which
freezes the feed at 8 entries and stops the arbiter above 12, leaving room
for the four take cycles that can still be on their way. Because seeds leave
in ascending r, the side FIFO holds more than one or two entries only when
the dispatcher has stopped with queued seeds spread over more than 16K
positions. Neither mark depends on the freeze latency. The stop alone keeps
the FIFO from overflowing, because each take cycle adds at most one entry,
and the freeze at 8 only keeps the lanes from running on while the arbiter
waits.

The prior base is the database base at p - 1, and its flag is set when p - 1
lies in the lane's range. The lane keeps it as the top two bits of a 24-bit
shift register, and the flag is set from the twelfth base of the lane on. It
travels with the position on the broadcast tree and with each entry through
the pending ring (19 bits), the arbiter's entry buffers and the queue, and
the dispatcher uses it for exact-run suppression (section 3).

2.4 Window unit
---------------

With every word position y, each unit receives the low bits of y and of
y - W + 1 (the reach). Both are formed once per lane and carried on the
broadcast tree beside the hashes, and the unit reads bits 7:0 of each. The
unit keeps the state listed below.

==============  ============  =================================================
State           Size          Content
==============  ============  =================================================
pending ring    32 x 19       prior base and flag, position bits 7:0, qpos
group list      32 x 8        first ring entry, low three bits of the last
history         8 x 8         position bits 7:0 of the last eight hits
pointers        3 x 5, 2 x 6  tail, rel, drain; group write and read
oldest          3             oldest followed hit, as a history index
last reach      8             reach bits 7:0 of the word before
counts          3             unsent candidates
last release    4             history index, still inside
drain state     4             in a group, low bits of the group's last entry
send register   18            entry, last-of-group flag, valid
credits         3, 1          entries sent and not yet popped, pop register
==============  ============  =================================================

The ring, the group list and the history are distributed RAM. Within a pass
the reach steps up by exactly one with every word, also across a freeze and a
lane restart, which both resume at the next word. A hit at p therefore leaves
every later window in the first word after the reach has stood at p. The unit
follows the last T - 1 hits that are still inside and compares only the
oldest of them with the previous reach. With T = 1 every hit qualifies, and the
last hit is followed only for the region test. The positions
of the followed hits differ and lie within 255 of the reach, because W is at
most 255, so their low bytes identify them. With T of 2 or more, a hit
qualifies when T - 1 hits are followed and the oldest does not leave in the
same cycle. A release is
always the newest followed hit, so the region test only watches the release's
history index until that hit leaves, and a release starts a new qualified
region when the last one has left.

A release only moves pointers. It covers the ring from rel, the oldest unsent
candidate, to the arriving hit, and the group is kept in the group list as its
first entry and the low three bits of its last, which is enough because a
group holds at most T entries. The group is written on every hit and kept only
by a release, so the window test does not reach a RAM write enable. A hit that
drops out of the last T - 1 hits unsent is passed over by rel. While no
released group waits, the drain pointer follows rel, so such a hit leaves the
ring level at once. Between released groups the drain jumps from the end of
one group to the next start and passes over the hits left between them. A run
of hits that never qualifies therefore keeps the level at most T - 1 and
cannot hold a ring at its mark.

The ring pointers are five bits wide, so a full ring shows level 0. It is told
from an empty ring by a group that waits or is being drained, because such a
group has an entry at or after the drain pointer.

The region tag of the specification, section 4.3, has no reader in this
design. The unit keeps only the last release position, which decides whether
a release starts a new qualified region for the region count.

2.5 Arbiter
-----------

The arbiter reads one log record at a time into a split register. The split
register emits the next two non-empty groups of four slots of the record in
each cycle into a 16-entry pair FIFO. The take stage holds one pair as two
32-bit slot masks, the lower group A and the upper group B. A pair whose
groups share a lane (slot number mod 4) is loaded one group at a time, so the
stage holds at most one slot per lane, at most four in all, and never mixes
two release positions.

The split register takes the next record when it is empty, or when the pair
it emits is its last, and this decision enables about 60 registers across the
arbiter. It is made from registered flags only: the log's level above zero and
equal to one, and whether more than two non-empty groups are left in the
record, which is computed as each record or remainder is loaded. Simulation
assertions check each flag against the log pointers and the record.

The pair that the split register emits is split off in the cycle in which the
record or its remainder is loaded, so the pair FIFO is written from
registers. The log keeps the occupied groups of each record beside its slots
for this purpose. The FIFO has a registered head, which holds the pair's two
groups already expanded to slot masks. The head is loaded from the FIFO RAM,
or directly from the split register when the RAM is empty, so a pair reaches
the take stage in the cycle after it is emitted.

In each cycle the stage takes every slot of the window whose oldest buffered
entry is ready and whose lower slots in the window all end their groups in
that cycle, at most one seed from each unit. A slot is left only when its
taken entry ends that slot's group, and B takes nothing until all of A ends.
The next pair is loaded in the cycle in which the window empties, so a record
takes one cycle per pair, or one per group for pairs whose groups share a
lane, while the entries are at hand.

The units do not show their entries to the take stage. Each unit sends its
released entries, in drain order, to an entry buffer of its own in the
arbiter, and the take stage reads only the buffers' flags, which are arbiter
registers. Every signal between a unit and its arbiter leaves a register and
ends in a register, so the loop of the take stage stays inside the arbiter
wherever the units are placed. The signals of each unit are listed below.

=============  =====  ==========  =============================================
Signal         Width  Direction   Function
=============  =====  ==========  =============================================
send           1      to arbiter  an entry leaves the ring
send_last      1      to arbiter  the entry ends its group
send_data      19     to arbiter  prior base and flag, position bits 7:0, qpos
pop            1      to unit     the entry taken in the cycle before leaves
                                  its buffer, which returns one credit
=============  =====  ==========  =============================================

A unit sends at most five entries ahead of the pops that it has received. A
take in cycle t is the arbiter's pop in t + 1 and the unit's registered pop in
t + 2, in which the unit may send again. The entry is in the unit's send
register in t + 3 and in the arbiter's arrival register in t + 4, and can be
taken in t + 5. Five credits therefore keep one seed per cycle moving from a
single unit, which a planted homology needs because its words hit the same
slot one after another. With four credits the unit gives 0.8 seeds per
cycle, and its ring gains one entry every five words, so a homology longer
than about 90 words brings the ring to its mark of 18.

Each buffer holds the entries' data in an 8 x 19 distributed RAM and their
valid and last flags in two five-bit shift registers, oldest first, with
zeros above the last entry held. The next value of each vector is formed
with and without a take, and the take selects one, so the loop runs from
these flags and the slot masks through the take logic and one multiplexer
back to them. Because the vectors have already shifted in the cycle after a
take, the take stage always judges the oldest entry still held, and neither
flag needs a term for the pop in flight. The RAM is read at a pointer that
moves with the pop, so the taken entry is read in the cycle after the take
and is counted by the queue's write pointer two cycles after it, which is
the latency that the room margin of section 2.3 assumes.

The output rank of a taken seed follows from the masks alone. It is the
seed's place among the slots of A, or the number of slots in A plus its place
in B, and the take stage registers it for each lane. One cycle later each lane
gathers its taken entry from the buffers of its eight units, and its queue
bank is the rank plus the write pointer that the next cycle will use. The next
cycle counts the seeds in the write pointer and forms the bank words, which
are written to the banks one cycle later from registers.

A queue word can be read from the cycle after it is written, so a read is
issued only below the write pointer of the cycle before. The block RAM
output is registered in the fabric before the bank multiplexer, because the
block RAM's clock-to-out without its output register is about 5 ns on grade 7.
The reads in flight and the seeds in the 8-entry output FIFO are counted
together, and a read is issued while that count is below 8, which keeps one
seed per cycle moving. The timing of a seed that meets no wait is listed
below, with its take in cycle t.

=======  ===============================================================
Cycle    Event
=======  ===============================================================
t + 1    pop to its unit, entry read from the buffer
t + 2    counted in the write pointer, queue level and ``queued``
t + 3    written to its bank
t + 4    read issued
t + 5    bank word at the block RAM output
t + 6    bank word in the fabric register, selected into the decode register
t + 7    decoded and written to the output FIFO
t + 8    offered on the seed stream
=======  ===============================================================

A frozen pass stops the lanes but not the arbiters, so the seeds found
before the freeze still reach the queue and are counted in
``seeds_released``. The bound of the specification, section 7.3, follows
from the buffer sizes and the take rate, for a pass that enters FROZEN in
core cycle f:

1. The host's state is registered once in alz_core (``pass_hold``) and once
   more in the lane copies (``freeze_lane``), so the lanes take their last
   base in f + 1. That base reaches the window units in f + 10, and its
   release record is written to the log in f + 12 (section 2.3).
2. With the pipeline empty, that record is loaded into the split register in
   f + 14 and emitted as a pair in the same cycle, the pair is in the head
   register in f + 15 and in the take stage in f + 16. The unit sent the
   first entry of the same release in f + 12, so it is at hand in the
   arbiter's buffer from f + 14.
3. A unit holds at most 32 entries in its ring and 5 sent ahead of the pops,
   and a ring passes on at most 32 entries after f: a ring below its mark of
   18 at f receives at most the hits of the ten bases taken from f - 8 to
   f + 1, 27 entries in all, and a ring at or above it has crossed the mark
   last at a level of 18 and receives at most 14 entries after that
   crossing (section 2.3).
   Each lane therefore has at most 32 x (32 + 5) = 1,184 seeds still to
   write, the count for which the queue's mark keeps room, so the queue's
   room limit never stops the take. Nor does the side FIFO's stop above 12
   entries. Seeds are taken in release order, so while at least one is
   taken per cycle the seeds still to write were released within the last
   1,200 or so cycles, their release positions span fewer than 2,048 bases
   and they add at most two side entries. The side level therefore stays
   at or below ten: seven plus two below the side FIFO's freeze mark of
   eight, and eight plus two once that mark has frozen the feed.
4. From f + 16 on, the take stage writes at least one seed in every cycle
   until these seeds are gone. The split register emits one pair per cycle
   and a pair reaches the take stage in the cycle after it is emitted, so
   the next pair is there whenever the window empties. The lowest slot of
   the window still to take has no lower slot left in its group, and its
   entry is at hand, because the five credits keep one entry per cycle
   moving from a single unit.
5. A take in cycle t is counted in the write pointer and in ``queued`` in
   t + 2, and in ``seeds_released`` in t + 3.

The last take is therefore in f + 15 + 1,184 at the latest, and
``seeds_released`` stops changing by f + 1,202, within the 1,210 cycles of
the specification. No lane position moves in the drain, and ``regions``,
which counts the new-run flags of the window units, takes the flag of the
last hit in f + 15 and then stays. The derivation rests on reading the RTL,
and no committed testbench checks the bound. The top-level frozen-pass runs require equal seeds released in two reports
35 us apart, the first sent within about 6 us of the freeze in the
SDRAM_RESET and HOST_TIMEOUT runs, which is stricter than the bound.

A start during a pass clears the window units two cycles before the arbiters
(section 2.2). A pop that reached a cleared unit would return a credit that
the unit never gave, so the arbiters take nothing from the third cycle after
the start until they are cleared. The hold is registered again in each
arbiter and acts through its room flag, so it adds no input to the take
loop. The old pass's seeds are discarded then in any case.

The clear timing is listed below for a start whose copies reach the lanes
and the pass control in cycle s, one cycle after the ``start`` port and two
after the host's pulse (section 5.3).

=======  ===============================================================
Cycle    Event
=======  ===============================================================
s + 8    last hit of the old pass at the window units
s + 10   last release record of the old pass written
s + 11   window units cleared
s + 13   arbiters cleared
s + 22   earliest hit of the new pass at a window unit
s + 25   earliest entry of the new pass at the arbiter
=======  ===============================================================

A lane reads its first word from the FIFO in s + 1 at the earliest and
moves it from its next-word register to the word in use in s + 2. It reads
each following word as soon as the next-word register is free, so the FIFO
read depends only on lane registers. It then takes 11 bases before it forms
a word, which sets the earliest new hit. No entry of either
pass is therefore in flight at the arbiter clear, and no unit holds a
credit then. The testbench checks both in every pass, together with the
absence of any hit at the units from s + 9 to s + 11.

3 Dispatcher, extension and results
===================================

=====================  ============  ============  ===============================
Stream                 From          To            Payload
=====================  ============  ============  ===============================
issue                  dispatch      ext_array     ``ext_issue_t``, async FIFO
report                 ext_array     dispatch      ``ext_report_t``, async FIFO
HSP                    dispatch      formatter     ``hsp_t``
fetch request          ext_array     alz_sdram     ``fetch_req_t``, async FIFO
fetch data             alz_sdram     ext_array     ``fetch_data_t``, async FIFO
query copy write       alz_loader    ext_array     store word address (9 bits) and
                                                   32-bit word, async FIFO
slot config write      alz_loader    dispatch      slot (5 bits) and
                                                   ``slot_cfg_t``, one write each
                                                   time a slot's registers change
=====================  ============  ============  ===============================

The NEXT lists are written by the loader through a port of ``alz_dispatch``
(slot, position, entry). alz_core latches the slot number and its
configuration (``slot_cfg_t``) at the SLOT_LOAD handshake, in the same cycle as
the loader, and writes them into the dispatcher's distributed-RAM copy in the
cycle after the loader finishes the slot. The host reads the build outcome
from the loader's ``load_failed`` and ``config_select`` in the cycle of
``load_done``, so neither the host nor the dispatcher reads a multiplexer over
32 slots. The search registers reach the ext domain as values that are held still
for the whole pass (section 5.2).

The dispatcher keeps each expanded seed as its query, slot, table index and
tag (46 bits). The diagonal tag floor(d / 9,216) + 2 is formed from
a = (d + 18,432) >> 10 as floor(a x 233,017 / 2^21) in one MULT18X18D per
lane, which equals floor(a / 9) for every a below 2^21 because
9 x 233,017 = 2^21 + 1. The index is (a mod 9) x 1,024 plus the low ten bits.
The position is rebuilt from the diagonal and the index where it is needed,
and the HSP start is d + qs. The look stage keeps a one-bit tag match in
place of the tag, the table clear writes only the tag (tag 0 reads as empty),
and each wait-buffer entry has two compares, with the published end, the new
coverage and the successor query taking turns on one set of registers. The
staging buffer reads the slot base after it, which is safe because SLOT_LOAD is
refused during a pass.

Each lane's filter is a pipeline of six stages behind the feed queue, and no
stage waits for the decision. The queue keeps every expanded seed until its
decision fires (the commit), and a rewind reads the queue again from the oldest
seed that has not been committed. It holds 16 seeds a lane in one bank of
distributed RAM, and its credits cover the seeds between the expansion and
the commit. A suppressed occurrence holds a credit for one cycle only, so the
expansion keeps its rate of one occurrence a cycle. The stages are listed below, with the cycle
in which a seed read from the queue in cycle c occupies each.

==========  =======  ========================================================
Stage       Cycle    Content
==========  =======  ========================================================
read        c + 1    table read issued at the seed's index
data        c + 2    table entry, from the registered bank outputs
look        c + 3    tag match and coverage, compared with the 16 units
match       c + 4    matching unit, one-hot
found       c + 5    captured coverage and published end of that unit
decide      c + 6    drop, early drop, wait or extend, registered
==========  =======  ========================================================

A seed in the decide stage fires when it can act, which is always for a drop,
when the lane's wait buffer has room for a wait, and when the lane holds a
reserved unit for an extension. A seed that cannot act is a miss. The miss is
registered, and in the next cycle nothing in the lane fires, every stage is
cleared and the queue is rewound, so the missed seed reaches the decision
again seven cycles after the miss. The rewind moves the read pointer at the
end of that cycle, so the seed read in it is a younger one and is discarded
by the clear, and the missed seed is the first one read after it. A completion rewinds its lane in its select
cycle in the same way, and the first seed read again is compared with the
units in the store cycle, after the unit has been released or reissued. A unit
allocated by the deciding seed is joined into the look, match and found stages
when their seeds lie on the same diagonal. The join is made whenever the
deciding seed chose to extend, because a seed that chose to extend and does
not fire is a miss or is held, and its lane is cleared before any joined seed
can fire.

The decision reads only the registered flags below, so the fire is two LUT
levels from registers.

================  ===========================================================
Flag              Meaning
================  ===========================================================
wait room         the ring held fewer than 15 seeds in the previous cycle,
                  and the inserts of that cycle and the current one can
                  both land, so the ring can reach all 16 slots
reserved          the lane holds an idle unit for its next extension
replay request    a miss in the previous cycle, which blocks the fire and
                  rewinds the lane
hold              the lane's completion is between select and store
================  ===========================================================

Each lane's wait buffer holds 16 seeds in a ring in decision order. The fields
of the tail slot are written in every cycle with room, and the fire only sets
its valid bit and moves the tail. The head passes one empty slot a cycle. The
head and tail pointers and the count have five bits, one more than the slot
number, because the ring can be full, and a full ring must not read as empty.
The depth must be a power of two, because the pointers wrap. The oldest
survivor of a completion is the first survivor at or after the head, or else
the first one below it. A published end drops its waiting seeds one cycle
after the check, and a completion spends one cycle on the compares of the
live cut before its merge, so the drop always lands before the select.

The depth is set by the load that exact-run suppression leaves, in which a
homology gives one seed per run of eleven or more matching bases.
Back-to-back 100-base homologies at 95 % identity give 7.5 seeds each, 0.075
seeds a cycle a lane. Every seed of a homology that arrives between the
first fire and the first published end waits. That time is the fetch before
the first right step, which the specification puts at 35 to 185 ext cycles
(47 to 247 core cycles), and about 23 cycles for the issue, the first steps
and the report. At the 247-cycle fetch about three homologies arrive in that
time and some 20 seeds wait at once. A 16-slot ring then fills, the seeds
that find no room miss and are replayed from the feed queue, and every seed
is still taken within 3 cycles of its arrival. Offered back to back, the
same seeds are taken at 0.096 a cycle, 1.3 times the load. An 8-slot ring
falls 4,610 cycles behind at that fetch, so 16 is the smallest depth that
keeps up (``runs/area_dispatch.md``, sections 8.4 and 9).

The unfiltered stream, one seed per base of a homology (0.9 seeds a cycle),
no longer reaches the filter. A 16-slot ring takes it at 0.93 seeds a cycle
without a fetch and with 10-cycle extensions, and at 0.86 with 60-cycle
extensions, because about 23 seeds wait before the first published end.
The ring also frees its slots in order only, so a seed that waits for the
completion (a word left of the extending one, or one that missed a
broadcast) keeps the slots behind it occupied until the completion, even
after their own seeds have been dropped.

The first occurrence of each seed waits in the staging buffer, whose head is
held in flip-flops with its chain test, so the list address select of the
NEXT walk is one LUT from registers. The buffer and its head take five
seeds, which keeps one seed a cycle through the two-cycle list read. The
NEXT lists keep each entry's end flag (entry 255) as a ninth bit, in five
8K x 2 block RAMs instead of four 2K x 9, so the walk registers the block RAM
output with no logic behind its slow clock-to-output.

Exact-run suppression is made at the expansion, because it needs only the
seed and its occurrence and no filter state. A sixth 8K x 2 block RAM beside
the lists holds, at each piece position i, the query base at i - 1, which the
loader writes when its walk reaches i (``prior_write``). The walk reads it at
the list entry's address in the same cycle, so each occurrence arrives with
its own base. An occurrence i is dropped when i is not 0, the seed's prior
flag is set and its prior base equals the query base. The dropped occurrence
enters neither the index stages nor the feed queue, and its credit returns
one cycle after the drop. It counts as expanded and as dropped, and a
counter of its own (``suppressed``, one per lane) counts it as well. The
specification's section 5 gives the rule and the condition on the query
limits that SLOT_LOAD enforces. When the host has the fields of a SLOT_LOAD
it pulses ``share_check``, and the loader compares the offered slot with
one slot a cycle, reading a distributed copy of the slots' query limits. It
raises ``share_done`` after the 32nd, with ``load_shared`` set when the query
range of a loaded slot other than the offered one meets the offered range
under other limits. The
host answers such a SLOT_LOAD with BAD_ARG before anything is written, and
the check adds about 34 cycles to every SLOT_LOAD.

Each lane holds one idle unit ahead of need. The free list refills one lane a
cycle from a registered head, alternating when both lanes need a unit, and
takes back a unit that completes without a survivor. Each lane has its own
write bus into the in-flight copies, and in every cycle it writes its reserved
unit with the seed in its decide stage. The copies therefore hold the seed
after the cycle in which it fires, and the fire drives no write enable. A
reissue uses the bus of the completing lane, which is held at the time. The
capture copy of each lane is written by that lane only, and the completion and
issue copies have one bank per lane, read through the unit's lane, which is
registered when the report is taken or the unit is picked. The send
selection, the unit read and the range read are one stage each, and a stage
loads only when the next one is empty, so an issue leaves at most every second
cycle.

No port of the dispatcher offers or takes a transfer while ``rst`` is
asserted. ``seed_ready``, ``report_ready``, ``issue_valid`` and ``hsp_valid``
are each gated with ``rst``, which is a register in ``alz_core``, and
``issue_valid`` is also low while ``ext_reset`` is asserted. An ext reset
also empties the pick, read-out and issue stages while it sets the send flag
of every busy unit. An issue left in a stage would otherwise leave after the
reset and be sent again by the next pick, and the unit would run twice.

The HSP handshake is registered on both sides, so no decode of one unit
reaches the other in the same cycle. ``hsp_valid`` is the dispatcher's HSP
register gated with ``rst``, and ``hsp_ready`` is a register of the
formatter that is low exactly while the retention buffer is full or the
frame guard is set, formed a cycle ahead from the same inputs. It is not
lowered by the formatter's clear. alz_core withdraws ``hsp_valid`` in the
pass_abort cycle, which comes a cycle before the dispatcher's hold, so no HSP
is taken during an ABORT or a reset. The dispatcher sees ``hsp_ready`` and
drops the HSP, as its hold would a cycle later. An HSP handed over at a pass
start is dropped by the formatter's take, because the dispatcher is started
in the same cycle. No cycle is added to the hand-off.

The dispatcher's completion keeps one lane flag per state group (live,
merge, merge waiting for the HSP register, select to resolve), each set from
the flag before it, so the HSP handshake enters the table write, the hold
and the replay through one gate.

Each X-drop unit keeps only the drop (8 bits), the best ends and the score of
its side. The running score is not kept: the score starts at S0 = 11R and adds
each cycle's rise of the best score one cycle later. A cycle's one or two
steps need one adder, whose gain (-R, P, -2R, P - R or 2P) is picked by the
match flags. A match and then a mismatch from a drop below R is the one case
that the adder does not give: the clamp at zero falls between the two steps,
so the drop becomes P. Whether the side stops and whether the best moves are compares of
the drop with thresholds formed once per pass, each clamped to 0 to 256, where
256 means never:

===================  ====================================================
Threshold            Value
===================  ====================================================
first step           X - P + 1
after a match        X - P + R + 1, or 0 when P > X
after a mismatch     X - 2P + 1
===================  ====================================================

One 13-bit adder forms the coordinates of both sides, and the task carries a
flag that tells whether the left side starts in the right side's block.

Each unit reads its query copy and its half of the shared block buffer through
two base streams. A stream holds a window of two 16-base words and offers the
next one or two bases. Every word read from block RAM is copied unchanged into
a landing register, whose enable is a separate copy of the in-flight flag, so
the block RAM output drives no logic and no enable returns from the unit to
the block RAM side. The landing register then serves as the following word,
because no read is issued while two words are held, and the current word
always loads from it. A word can be used two cycles after its read. The flags
of the next base index are registered for each possible take in advance, to
keep the index compares out of the take and the window moves. A data read is
decided in the cycle before the unit's buffer turn and issued from a register
that drives the buffer read port directly. A read made in the cycle after the
side ends is dropped when the stream restarts. The buffer address is
registered with the decision. Neither the side nor the word count can change
between the decision and the issue, so the address is that of the issue
cycle, and a simulation check in the unit stops the testbench otherwise.

The look-ahead limits of the two block rings are held in registers. A side
requests only the block that it reads in its first two blocks, and its
look-ahead then grows by one block with every block read, up to 4 blocks on
the right and 2 on the left. The left limit is 0 while the right side runs,
so that one left block is fetched early. Both limits restart with the
stream and step when the word count leaves a block, by two while the
look-ahead grows, so each request compare takes two registers and the side
flag only enables the left limit. A simulation check stops the testbench if
a limit differs from these values.

The look-ahead ramps because most extensions end within two blocks. With
the full look-ahead from the first block, an extension at the densest load
fetched 4.8 blocks, the fetch port took more than the SDRAM gives on row
misses, and a block took 190 ext cycles to arrive. The units then stayed
busy for about 620 ext cycles per extension and the lanes froze
(``runs/clustered_stall.md``). With the ramp an extension fetches 3.4 blocks
in about 41 ext cycles each. A long extension waits for a block twice, on
entering its second and third blocks, and then streams.

The best end and the best start are loaded one cycle after the step that
moves them, from a registered move flag, the coordinate (which then holds
the step sum) and a copy of the coordinate before the step. A progress
report is still sent in the cycle after the move and carries the value that
the best end loads in that cycle, so reports leave the unit in the same
cycles and with the same ends as before. A completion comes at least two
cycles after the last step of either side and always finds both registers
loaded.

The seed preparation stage of the array loads its first step on every idle
cycle, and only its step count waits for an accepted issue. The units
receive the same tasks in the same cycles. None of these changes alters a
latency seen at the ports of ``alz_ext_array``.

4 Host side
===========

=====================  =============  =============  ===============================
Stream                 From           To             Payload
=====================  =============  =============  ===============================
receive words          alz_bridge     alz_host       32-bit word, async FIFO
transmit words         alz_host       alz_bridge     32-bit word and end-of-frame
chunk write            alz_host       alz_sdram      data word, or a commit or
                                                     discard mark, async FIFO
commit status          alz_sdram      alz_host       committed counts, abort flag
store write            alz_host       alz_loader     store word address and word
slot load              alz_host       alz_loader     slot and ``slot_cfg_t``
result frames          alz_formatter  alz_host       32-bit words of RESULTS frames
acknowledgement        alz_host       alz_formatter  index, resume, abort
=====================  =============  =============  ===============================

4.1 Host and bridge ports
-------------------------

``alz_bridge`` is the bus master of the bridge FIFO bus on bridge_clk. Its pad
signals pass through one register in each direction in the pad cells of
``alzette_top``, so a strobe that it drives reaches the bridge one edge later,
and a flag or data word that the bridge drives reaches it one edge after the
bridge drove it. A word that it writes is known to be taken or refused two
cycles after it was driven (parameter ``LOOP``), and a read strobe returns its
word two cycles later. The output registers must be reset asynchronously with
the bridge domain, because the bridge clock may be stopped while it is in
reset.

=================  =====  ====  =================================================
Port               Width  Dir   Function
=================  =====  ====  =================================================
clk, rst           1      in    bridge_clk, bridge domain reset (asynchronous)
data_out           32     out   word to write, to the pad output register
data_oe            1      out   card drives DATA and BE, to the tristate register
be_out             4      out   byte enables, all ones
wr_n, rd_n, oe_n   1      out   bus strobes, to the pad output registers
data_in, be_in     36     in    bus from the pad input registers
txe_n, rxf_n       1      in    flags from the pad input registers
rx_valid/ready     1      out   received word stream
rx_data            33     out   word, bit 32 set when a byte enable was low
tx_valid/ready     1      in    word stream to send, ready low in reset
tx_data            32     in    word to send
=================  =====  ====  =================================================

The controller reads while RXF_N is low and its 8-word receive buffer has room
for every read in flight. It writes from a 4-word ring and keeps each word
until TXE_N shows that the bridge took it. A refused word is written again
from the ring. The bus turns after at most 256 words when the other direction
waits, and at least two idle cycles separate the card's drive from the
bridge's. A host that stops reading shows as TXE_N high and then as tx_ready
low.

``alz_host`` runs on core_clk. Its ports are listed below by the unit at the
other end. Pulses last one cycle. Widths follow ``alz_pkg``.

====================  =====  ====  ================================================
Port                  Width  Dir   Function
====================  =====  ====  ================================================
clk, rst              1      in    core_clk, reset of the host unit itself
rx_valid/ready/data   33     in    received words from the bridge FIFO
tx_valid/ready/data   32     out   words to the bridge FIFO
tx_last               1      out   last word of a frame
result_valid/ready    1      in    RESULTS frame words from alz_formatter
result_data/last      33     in    word and last word of the frame
results_sent          32     in    last result index sent plus one
results_held          32     in    results not yet acknowledged
ack_point             32     in    acknowledgement point
results_drained       1      in    every result taken so far has been sent
ack_valid, ack_index  33     out   acknowledgement of indices below ack_index
replay                1      out   pulse, send unacknowledged results again
stop_output           1      out   start no new RESULTS frame
lanes_restart         1      out   pulse with replay, restart the chunk mover
chunk_valid/ready     1      out   chunk write stream to alz_sdram
chunk_kind            2      out   0 data, 1 commit mark, 2 discard mark,
                                   3 clear mark
chunk_buffer          1      out   buffer A (0) or B (1)
chunk_address         24     out   data: word address, commit: new count,
                                   clear: 0
chunk_data            32     out   data: word, commit and discard: the
                                   frame's LEN, clear: 0
commit_valid, ok      2      in    answer to a mark
committed_a, _b       48     in    committed word counts of A and B
chunk_abort           1      in    alz_sdram's abort flag, synchronized
chunk_abort_clear     1      out   pulse, clear the abort flag
store_valid/ready     1      out   query store word to alz_loader
store_address/data    41     out   store word address (9 bits) and word
slot_valid/ready      1      out   slot build request to alz_loader
slot_index, slot_cfg  53     out   slot and ``slot_cfg_t``
slot_done             1      in    pulse, build finished
slot_done_index       5      in    slot built
slot_loaded, failed   2      in    build outcome
slot_select           3      in    hash select used
slots_loaded          32     in    loader's slot_loaded flags, SLOT_STATUS
                                   bit 0
search_regs           --     out   ``search_regs_t``, held for the pass
pass_start            1      out   pulse, lane ranges valid
pass_buffer           1      out   buffer of the pass
lane0_end             28     out   min(N, MIDPOINT + G)
lane1_start           27     out   max(0, MIDPOINT - G)
lane0_word_end        24     out   lane 0 chunk words 0 to this, exclusive
lane1_word_first/end  47     out   lane 1 chunk words, end exclusive
pass_freeze           1      out   pass frozen
pass_abort            1      out   pulse, pass ended by ABORT
abort_busy            1      in    units of an aborted pass still being
                                   cleared (section 5.1)
front_done            1      in    both lanes past their last base
dispatch_idle         1      in    queues empty, no extension in flight
lane0/1_position      56     in    next base of each lane, 28 bits each
freeze_cycles ...     --     in    counters of the stop report and STALLS,
                                   FAULTS
bridge_down           1      in    bridge domain in reset, synchronized
core_in_reset         1      in    other core units in reset
ext_in_reset          1      in    ext domain in reset
sdram_in_reset        1      in    sdram domain in reset
soft/ext/sdram/       1      out   pulse, reset request to alz_clocks
bridge_reset_request
link_reset            1      out   reset of the bridge FIFOs' core ends and of
                                   the transmit arbitration, rst except in a
                                   SOFT_RESET
====================  =====  ====  ================================================

The other units must keep these rules.

1. alz_sdram writes every data word, and answers each commit, discard or
   clear mark with one commit_valid pulse. A clear sets the buffer's count to
   0 and answers ok. A commit answers ok only when the number of data words
   since the previous mark or since its own reset equals chunk_data, and then
   adds chunk_data to the count, which makes it chunk_address. Anything else
   leaves the count and answers not ok. The counts are kept through its reset.
2. alz_formatter completes every RESULTS frame that it has started, whatever
   stop_output, replay or pass_abort do. It starts no frame while stop_output
   is high. replay is pulsed while stop_output is still high and no frame is
   open, and moves the next index to send back to ack_point.
3. front_done, dispatch_idle and results_drained must fall within eight cycles
   of pass_start and of replay, because the pass end is not tested for sixteen
   cycles after either. alz_core registers the three once on their way to the
   host and the abort release, which the sixteen cycles cover. During the
   abort release no result can arrive and RESUME is refused, so the drained
   flag only rises there and the registered copy is never late in the unsafe
   direction.
4. sdram_in_reset must be high for as long as either end of the chunk FIFO is
   held in reset, so that no data word of a frame is lost unseen.
5. lanes_restart is pulsed with the replay of a RESUME when the SDRAM domain
   was reset while the pass ran or was frozen, and only once that domain is
   out of reset. alz_core then restarts the chunk mover at the word that holds
   each lane's next base.
6. chunk_abort_clear is pulsed when a STATUS that returns the current abort
   ticket is executed, and alz_core carries it to alz_sdram's abort_clear
   with a four-phase handshake (section 5.2). The ticket advances on every
   abort the parser sees and on every rise of chunk_abort, so the host can
   only return the ticket of a report that showed the flag. A second abort in
   alz_sdram while its flag is still set merges with the first.
7. abort_busy rises in the cycle after pass_abort and falls only when the
   units of the aborted pass are clear (section 5.1). PASS_START is answered
   with BUSY while it is high, also while ext_in_reset is high with it.

The parser checks each frame before it acts on it. REG_WRITE, STORE_WRITE and
SLOT_LOAD payloads are held in one 512-word block RAM until the check word has
arrived, so a frame with a bad check has no effect. Only chunk-write payload
streams on before the check, and a discard mark then cancels it. An admitted
frame at offset 0 first sends a clear mark and waits for its answer, so that
no data word of the frame reaches the SDRAM before the old count is gone. An
SDRAM-domain or core reset can drop the mark on its way, so the host also
sets a flag for the buffer at the admission, which no reset clears, and reads
the buffer's count as 0 until a clear of that buffer is answered. A
command is refused in this order: IN_RESET, BUSY, BAD_ARG, OFFSET. BAD_CHECK
comes before all of them, and FRAMING before BAD_CHECK. A word with a byte
enable low ends the frame that it falls in, and between frames it is dropped
and counted. A chunk write is admitted when its header is complete, and any
other command when its check word has arrived. An abandoned frame, after
GAP_TIMEOUT or a bridge reset, gets no response.

Responses are generated one at a time, and the next command is not executed
until the previous response has left, so a register read always shows settled
values. The transmit side takes a whole frame from either the responder or the
formatter before it turns to the other, and while the bridge domain is down it
takes and drops every word, so the formatter's frame ends and its results are
sent again after RESUME.

The actions that follow a response wait as listed below. Each wait starts when
the transmit FIFO has taken the last word of the ACK. From then on the action
is taken even if the bridge domain enters reset during the wait, because the
host may already hold the ACK, and a bridge reset during the wait of
BRIDGE_RESET ends it as the reset asked for. A bridge reset before the
transmit FIFO has taken the last word drops the action. stop_output is raised
when the response is loaded, and a frame that the formatter started just
before shows at the transmit side within five cycles, long before the ACK has
left.

============  =====================================  =======================
Command       Action taken                           stop_output held until
============  =====================================  =======================
RESUME        when no RESULTS frame is open          the cycle after replay
SOFT_RESET,   when no RESULTS frame is open, or      ext_in_reset is seen, at
EXT_RESET     at most HOST_TIMEOUT after the ACK     most 1,024 cycles
SDRAM_RESET   at once                                not raised
BRIDGE_RESET  after 1,000 x CYCLES_PER_US cycles     bridge_down is seen, at
              (1 ms)                                 most 1,024 cycles
============  =====================================  =======================

A 17-bit counter times the 1 ms, which lets the bridge pass on the ACK and up
to 511 words queued ahead of it while the host reads. A second counter, in
microseconds, times HOST_TIMEOUT from the ACK, so a host that takes a word now
and then cannot stretch the wait.

From the SOFT_RESET frame until its core reset has ended the parser takes no
word and the responder starts no frame. The request also sets link_keep, a
register that the core reset does not clear. Only lock_rst clears it, a reset
of power-on and PLL A unlock alone that alz_clocks gives the host unit beside
core_rst.
While it is set, link_reset stays low through the core reset, so the receive
and transmit FIFOs keep their words and the transmit arbitration goes on. It
completes a RESULTS frame cut by the reset with zero words and a failing
check. link_keep falls two cycles after the core reset ends, or after 1,024
cycles if no reset has come. A PLL A unlock finds it clear, or clears it if
it falls inside the core reset of a SOFT_RESET, and the FIFOs and the
arbitration are then reset with the core.

An acknowledgement may pass the cursor of a replay frame that is still being
sent, because RESULT_ACK is checked against the highest index ever sent. The
formatter then stops taking new results two records before one of them would
overwrite a record that the frame has still to send, so a full retention
buffer can never change a replayed record. If the core units enter
reset inside a RESULTS frame, the transmit side completes the frame itself
with zero words up to its LEN and a check word that fails.

The formatter's indices are 32 bits wide, but it forms their differences from
the low bits alone. A frame starts only with the send point at or past the
acknowledgement point, and at most 4,096 results are held, so the count of
waiting results lies in 0 to 4,096 and takes 13 bits. Because RESULT_ACK
is checked against the highest index sent, the acknowledgement point can pass
the send point by no more than 4,096 either, and the compare of the two is
the sign of a 14-bit difference. Between frames the cursor equals the send
point, so both differences are taken from the cursor. They are registered
before the frame decisions use them. A cycle after a clear or an
acknowledgement starts no frame, because its registered values may be stale,
and a jump of the send point to the acknowledgement point loads the values
that follow it. The count is clipped to 64 records in the header cycle, one
cycle before the LEN word uses it. The check sum adds each word a cycle after
it is loaded, so the check word follows the last record word one cycle later
when the host takes every word at once.

5 Clocks, resets and crossings
==============================

5.1 Reset plan
--------------

Every domain has its own reset, asserted asynchronously and released by a
three-stage synchronizer in its own clock (``alz_reset_sync``). The sequencer
in ``alz_clocks`` runs on osc_clk from a power-on counter that the
configuration clears.

=============  ===============================================  ================
Reset          Asserted by                                      Released in
=============  ===============================================  ================
core_rst       power-on, PLL A unlocked, SOFT_RESET             core_clk
core_lock_rst  power-on, PLL A unlocked (link_keep only)        core_clk
ext_rst        core_rst, EXT_RESET, ABORT                       ext_clk
sdram_rst      power-on, PLL B unlocked, SDRAM_RESET            sdram_clk
sdram_por      power-on only (committed chunk counts)           sdram_clk
bridge_rst     power-on, watchdog loss or BRIDGE_RESET,         bridge_clk
               PLL C unlocked
=============  ===============================================  ================

core_rst drives only a tree of eight registers in alz_core, one for each
region of the core. Each copy is set asynchronously and released on the first
core_clk edge after core_rst falls, so every core unit leaves reset one cycle
after core_rst, all in the same cycle. Each core-side FIFO end leaves reset two
cycles after the units, through its own synchronizer, and shows ready and valid
low until then. The copies
for the front end, the dispatcher, the lane and pass FIFOs and the formatter's
abort input also carry the ABORT hold, registered from its next value, so the
hold keeps its timing. Each copy is a process of its own with ``keep``,
because synthesis merges registers with equal inputs.

ext_rst reaches the extension units through a second tree of this kind, in
alz_ext_array. It drives seventeen registers there, one for the issue
sequencer, the arbiters and the input registers and one for each X-drop unit.
Each copy is set with ext_rst and released on the first ext_clk edge after it
falls, so the whole array leaves reset one ext_clk cycle after ext_rst, all in
the same cycle. The array shows issue, copy and fetch-data ready low from the
rise of ext_rst until that release. The ext ends of the five FIFOs that serve
the array take ext_rst itself and leave reset one cycle after the array. The
core still watches ext_rst through its own synchronizer, so the ABORT and
EXT_RESET sequences keep their timing.

sdram_rst and sdram_por reach their loads through kept copies of the same
kind, because the sequencer sits across the die from the SDRAM unit. The unit
takes one copy of each reset for the controller and one of each for the chunk
mover. alz_core takes one copy of sdram_rst for the SDRAM ends of the lane,
pass command and chunk FIFOs, one for the SDRAM ends of the two fetch FIFOs
and one copy of sdram_por for the abort clear handshake. Each copy is set with
its reset and released on the first sdram_clk edge after it falls, so the
SDRAM unit and the abort clear leave reset one sdram_clk cycle after
sdram_rst or sdram_por, and the SDRAM ends of those FIFOs three cycles after
it, through their own synchronizers. The core's sdram_in_reset and the ext
domain's fetch hold are synchronized from the copy of the FIFO ends that each
side writes, so neither sees the SDRAM domain up before those FIFO ends are.
The power-up wait of the controller counts from its own copy, so the
initialization keeps its length.

A host reset request leaves alz_host as a one-cycle pulse. alz_core holds it
as a level until the reset it asks for is seen, because the sequencer samples
it at 25 MHz, and the sequencer holds the domain for 64 osc_clk cycles.

ABORT clears the units of the pass without a core reset. On pass_abort,
alz_core asks for the ext reset that EXT_RESET uses and holds the units below
until that reset has been seen to start and to end, and until the chunk mover
has acknowledged its stop.

=======================  ==================================================
Unit                     Held by ABORT
=======================  ==================================================
alz_front, alz_dispatch  in reset, through their copies of the core reset
alz_formatter            abort_pass held high, so it takes no HSP, and the
                         RESULTS frame in progress is completed
chunk mover              lanes stopped as in a core reset, through a level
                         synchronized into sdram_clk
lane FIFOs, pass FIFO    both ends in reset, so stale lane words and stale
                         start and restart commands are dropped
=======================  ==================================================

The mover acknowledges the stop on the same sdram_clk edge at which its lane
hold takes effect. Beats that it requested before are dropped on arrival,
because the hold clears the lanes' live flags, and a new pass command waits
until every such beat has landed. Once everything is released, abort_busy
stays high until the acknowledgement has fallen, the pass FIFO's write side
shows ready and the formatter has drained. Result output is not stopped for
this ext reset, as it is for EXT_RESET, because the formatter is not in the
ext domain and completes its frame in any case.

The clearing takes about 2.8 us (278 to 282 core cycles from the ABORT pulse
in the top-level testbench, interface section 2.8): up to 160 ns until the
sequencer has sampled the request and started the reset, 65 osc_clk cycles
(2.6 us) of ext reset,
about 70 ns for the release to reach the core and about 60 ns for the
acknowledgement to fall. An ext reset already under way when ABORT arrives is
used as it is, so it only shortens the wait, while a second ABORT starts the
clearing again. A RESULTS frame open at ABORT keeps abort_busy high until the
transmit side has taken its last word. If PLL B loses lock meanwhile,
sdram_clk stops and the acknowledgement waits for it, but sdram_in_reset then
answers PASS_START with IN_RESET anyway.

5.2 Crossings
-------------

Every signal that crosses between clocks is listed below. A FIFO resets both
of its ends when either domain resets, and its write side shows ready low
while it is held. The two bridge FIFOs take link_reset on their core ends, so
a SOFT_RESET leaves them running. ABORT also holds the lane FIFOs and the pass
command FIFO in reset from a core_clk register, which reaches the sdram_clk end
through the FIFO's own two-flop reset synchronizer.

The block RAM FIFOs (receive, transmit, lane and chunk-write) register their
empty and full flags. Each side keeps its pointer and the next pointer in Gray
code, compares both with the synchronized pointer of the other side, and
registers the result that its own read or write selects. The block RAM's read
and write enables then see only the flag register and the handshake of their
own side, never the pointer compare. A word becomes readable one read-clock
cycle after its pointer leaves the synchronizer, and freed room shows one
write-clock cycle after. Neither flag ever shows a word or room that is not
there, and a side that reads or writes every cycle still moves one word per
cycle. The LUT RAM FIFOs compare the pointers directly, because the
extension's fetch and report round trips through them set its rate.

The receive, chunk-write and lane FIFOs are built with ``OUTPUT_REG`` set.
Their block RAM read data passes through a second register in the fabric
before the parser, the chunk mover or a lane sees it, because the block RAM
output alone takes 4.1 to 4.3 ns from the clock. The read side stays
show-ahead and keeps the order of the words, a word reaches it one read-clock
cycle later than without the register, and the FIFO holds one word more. Both
read registers are cleared with the read end, so no stale word survives a
reset.

The lane FIFOs also set ``SKID``. Their block RAM is read whenever fewer than
three words are held in the block RAM output, a skid register and the output
register, so its read enable follows FIFO registers alone. A word read while
the output is held waits in the skid register, and the lane's ready reaches
only the two fabric registers. Without it the lane's loaded flag ran across
the die into the block RAM's clock enable (8.26 ns of routing on one routed
seed). The FIFO holds one word more again. The transmit FIFO's words go straight into the bridge's own buffer,
and the other FIFOs are built in LUT RAM, so they read as before.

The lane FIFOs also register their write level (``LEVEL_REG``). The read
pointer is converted from Gray code in one register and the level is formed in
the next, so the conversion no longer reaches the chunk mover. The mover asks
for a burst of 8 words while the level plus its words in flight is at most the
depth less 20 (interface specification, section 7.2). The level passes the
FIFO's register and the mover's input register, and the mover registers each
beat before the write, so the sum misses the beats of the last three cycles. A
room flag can also miss the burst taken two cycles before it. The worst case
is therefore 492 + 8 + 8 + 3 = 511 words in a 512-word FIFO, which leaves one
word. The read pointer's own lag only overstates the level, and the full flag
compares with a read pointer no older than the level's, so a mover inside its
margin never meets it. The controller testbench stops on a beat that meets a
full lane FIFO outside a reset. A build with a margin of 12 words fails there,
but margins of 16 and 18 words pass, so the count above, not the run, shows
the margin.

=======================  ==============  ==============  =======================
Crossing                 From            To              Cell
=======================  ==============  ==============  =======================
receive words            bridge_clk      core_clk        async FIFO 512 x 33
transmit words           core_clk        bridge_clk      async FIFO 512 x 32
lane words (x2)          sdram_clk       core_clk        async FIFO 512 x 32
chunk writes and marks   core_clk        sdram_clk       async FIFO 512 x 58
pass command             core_clk        sdram_clk       async FIFO 4 x 96
commit status            sdram_clk       core_clk        toggle and held data
chunk abort clear        core_clk        sdram_clk       level, two-flop,
                                                         four-phase request
clear acknowledge        sdram_clk       core_clk        level, two-flop
mover stop (ABORT)       core_clk        sdram_clk       level, two-flop
stop acknowledge         sdram_clk       core_clk        level, two-flop
issue                    core_clk        ext_clk         async FIFO 16 x 73
report                   ext_clk         core_clk        async FIFO 16 x 51
query copy writes        core_clk        ext_clk         async FIFO 16 x 41
fetch requests           ext_clk         sdram_clk       async FIFO 16 x 26
fetch data               sdram_clk       ext_clk         async FIFO 32 x 41
domain resets            each            core, sdram,    two-flop synchronizer
                                         ext
reset requests           core_clk        osc_clk         level, two-flop
bridge pin clock         usb_clk_i       osc_clk         divided by 32, two-flop
PLL C lock               bridge PLL      osc_clk         two-flop
search registers         core_clk        ext_clk         held for the pass
read data capture        sdram_rclk      sdram_clk       101.25 degrees, bounded
=======================  ==============  ==============  =======================

The chunk abort clear is a four-phase handshake. The SDRAM side clears the
flag once for each rising request and answers with a level, and the core
raises the next request only after that answer has fallen. Both SDRAM-side
registers are reset only at power-on, and a core reset can only lower the
request, so a reset of either domain never clears a flag that the host has
not seen. A clear cut off by a core reset is lost, and the flag then shows
again in the next stop report.

The commit status (two counts, the ok flag and the abort flag) is held still
for 16 sdram_clk cycles after its toggle moves. The core samples it one cycle
after the synchronized toggle changes, so the data has been stable for at
least two core cycles, provided its routed skew is below 10 ns. A core reset
clears the host's copy of the counts, so the core also samples the status once
as its reset ends. Should that sample meet a change in flight, the change's
toggle arrives two or three cycles later and the status is sampled again
before any command can use it.

REWARD, PENALTY, XDROP and CHUNK_LEN reach the extension units without
synchronizers. They can be written only while no pass runs, and the first
issue of a pass crosses the issue FIFO after them, which takes at least two
ext_clk cycles, so they have settled long before any unit reads them.

The read data capture is not a synchronizer. The capture clock and sdram_clk
come from one PLL with a fixed phase, so the path from the capture registers
to their first sdram_clk register must be bounded in the routed design at
4.6 ns (interface specification, section 7.2).

5.3 Control trees
-----------------

Pass start, ABORT, the core reset and the lane freeze each reach their loads
through a tree of registers, and every load of a tree sees its signal after
the same number of core_clk cycles. Each copy is a process of its own with
``keep``, because synthesis merges registers with equal inputs. The trees
are listed below.

============  ===========================  ==================================  =======
Tree          Root                         Copies                              Cycles
============  ===========================  ==================================  =======
pass start    ``start_root`` in alz_core,  dispatcher, formatter, pass         2
              from the host's              command FIFO and restart logic in
              ``pass_start``               alz_core; both lanes and the pass
                                           control in alz_front
core reset    core_rst (asynchronous)      4 reset copies and 4 hold copies,   0 / 1
                                           one per region (section 5.1)
ABORT         ``pass_abort`` through       the 4 hold copies (alz_front,       1
              ``abort_hold_next``          alz_dispatch, lane and pass FIFOs,
                                           formatter)
lane freeze   source flags, registered on  16 group registers (4 window        5
              arrival                      units each), then ``freeze``, then
                                           one copy per lane feed
============  ===========================  ==================================  =======

The start count runs from the host's pulse to the cycle in which the loads
act. The core reset is asserted at once, asynchronously, and released one
cycle after core_rst falls. The ABORT count runs from the host's pulse to the
hold copies. The freeze count runs from a buffer write that reaches its mark
to the last base taken by the feed, and section 2.3 sizes the marks from it.

The reset and hold copies drive every register of their region directly. A
second level of copies within the front end, which the 64 window units would
use, is not built.

6 Placement
===========

nextpnr places every cell except two groups, which ``flow/preplace.py`` fixes
to single sites before placement: the word table block RAMs and the SDRAM read
capture registers. Both are fixed by site rather than by region, because region
constraints stalled the static placer's legalisation of the whole design.

6.1 Word table block RAMs
-------------------------

The LFE5U-85F has its 208 EBR sites in four rows of 52, with the centre clock
spine between columns 64 and 69. Each word table takes three neighbouring
sites of one row, ebr 0 (row bits 0 to 17) on the left, so the tag compare
gathers its 54-bit row from one place. The four tables of one broadcast branch
(slots 4b to 4b + 3) take twelve sites on one side of the spine, as close to
it as the free sites allow, and each EBR row holds two branches. Every branch
register therefore feeds tables of a single row, and both lanes' words reach
all 32 tables from the middle of the device.

With every site free the slots are placed as follows.

=======  ===========================  ===========================
EBR row  Slots left of spine (X)      Slots right of spine (X)
=======  ===========================  ===========================
Y22      0 to 3 (40 to 64)            4 to 7 (69 to 93)
Y46      8 to 11 (40 to 64)           12 to 15 (69 to 93)
Y70      16 to 19 (40 to 64)          20 to 23 (69 to 93)
Y82      24 to 27 (40 to 64)          28 to 31 (69 to 93)
=======  ===========================  ===========================

The other 105 block RAMs (dispatcher, extension, formatter, loader, host and
FIFOs) are left to the placer on the outer 112 sites. The script stops the run
when the netlist does not hold exactly the 96 table block RAMs
``core.front.g_table[s].word_table.ram.g_ebr[e].ebr``, or when one side of a
row lacks four runs of three free neighbouring sites. Test designs without
word tables set PREPLACE_TABLES=0. ``make table-place-test`` checks the layout
and both stops on a test design of 32 tables.

In the placements of the run record "Word table block RAMs fixed by
pre-place" (section 4) no word table path remains over 10 ns on grade 8. On
that netlist the placer's core_clk estimate still fell, from 77.92 to
72.13 MHz on grade 8 and from 65.24 to 56.38 MHz on grade 7, because the
lane freeze and the formatter's retention writes then limit it.

6.2 Read capture registers
--------------------------

Each of the 32 DQ capture registers is fixed to a free slice beside its own
pad, two bits of one pad tile to a slice, and its route is bounded as given in
the interface specification, section 7.2.
