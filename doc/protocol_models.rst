..  ===========================================================================
..  protocol_models.rst    Murphi models of the host link and dispatcher
..  ===========================================================================

=============================================
alzette-blastn search card: protocol models
=============================================

1 Models
========

Two protocols of the card are model-checked with Murphi (rumur) before their
RTL is trusted: the host link (frames, chunk commit, freeze, replay and
acknowledgement across bridge loss and domain resets) and the dispatcher
pipeline (exact-run suppression, miss and replay, reserved units, wait ring,
diagonal table, extensions in flight, early drop and extension reset). Each model is written
at the smallest size at which requests collide. A message that a state does
not expect is an error, and idle fields are undefined so that equivalent
states merge.

``make -f formal/murphi/Makefile model`` generates C with rumur (two
threads), compiles it with ``cc -O2 -mcx16 -pthread`` and runs every
configuration below. ``formal/murphi/run_model.sh`` fails a run on any error,
deadlock or liveness failure, on a time-out (300 s), and on a log without a
final state count. ``make -f
formal/murphi/Makefile model-selftest`` builds copies with one bug switch set
each (section 6) and passes only when every copy fails with its own error.
Runs are made outside CI.

The runs are listed below with their state counts and wall times on two
cores, made while other work loaded the machine. The host-link rows come from
one run of ``make -f formal/murphi/Makefile model`` on commit 0e82c6a and the
dispatcher rows from one run after the dispatcher model's last change (commit
0857359). Most of a dispatcher run's time goes to the liveness check after
the states have been explored.

================  ============================================  ==========  =======
Run               Faults or features enabled                    States      Time
================  ============================================  ==========  =======
link_loss         bridge clock loss, host read stall            2,458,990   55 s
link_restart      host death in mid-frame, false header         3,746,149   93 s
link_bridge       BRIDGE_RESET                                  4,481,106   107 s
chunk_sdram       SDRAM reset, false header                     4,755,624   114 s
chunk_link        bridge clock loss, host death in mid-frame    8,928,012   210 s
chunk_bridge      BRIDGE_RESET                                  4,827,192   118 s
dispatcher        exact-run suppression, one unit               2,247,062   138 s
dispatcher_units  two units, three release positions            944,618     58 s
dispatcher_reset  extension reset, two seeds                    325,168     22 s
dispatcher_ring   four seeds behind one unit                    2,541,186   155 s
================  ============================================  ==========  =======

The dispatcher runs before suppression was added had 10,423,102 states
(355 s, one run with two units, three seeds and an extension reset) and
6,489,056 (183 s, the ring run at four release positions). On the loaded
machine the first was stopped unfinished after 416 s and the second timed
out at 300 s, so they were cut to the runs above (section 3.4).

2 Host link model
=================

2.1 Contents
------------

The model ``formal/murphi/host_link.m`` holds the host, the bridge device with
its clock and buffers, the watchdog, the command parser, the responder, the
transmit side, the chunk-write path to SDRAM and the pass with its retention
buffer.

=================  ==========================================================
Part               Behaviour in the model
=================  ==========================================================
Host               one open command at a time, resync by STATUS with a nonce,
                   a chunk write sent again unchanged after a reply
                   time-out, result store and chunk progress kept across a
                   restart, one BRIDGE_RESET in the runs that enable it
Bridge device      host-to-card words and card-to-host frames in flight,
                   both dropped by a RESET_N pulse
Watchdog           LOSS_TIME, one RESET_N pulse per loss or BRIDGE_RESET,
                   STABLE_TIME
Parser             header search, frame, false header, gap timeout, hold
                   until the SDRAM has settled the frame's words
Responder          one response at a time, the next command executed once
                   it has left and its action has been taken
Transmit side      one waiting response and one open RESULTS frame, taken
                   whole in either order
Chunk-write path   write FIFO, controller, confirmation crossing with epoch
Pass               IDLE, RUNNING, FROZEN, DONE, ABORTED, results with
                   indices, retention, acknowledgement and replay
=================  ==========================================================

The transmit side follows collision rule 8 of the interface specification.
The responder and the formatter each hold at most one frame for the transmit
FIFO, and the FIFO takes either of them whole when it has room, so results
and responses leave in either order. A response goes straight into the FIFO
when no RESULTS frame is open, because no later frame can overtake one that
the FIFO already holds. The formatter starts no frame while the ACK of
PASS_START waits, nor between the ACK of RESUME or BRIDGE_RESET and its
action. A RESULTS frame that is open when RESUME or ABORT is executed can
leave on either side of the ACK, and PASS_START is answered BUSY while it is
open.

BRIDGE_RESET is answered with ACK. Once the transmit FIFO has taken the ACK,
result output stops for the 1 ms wait, whose end the model places freely, so
the host may or may not read the ACK before the reset. The next command can
be executed after the wait and before the bridge domain enters reset. The
reset is the watchdog's loss sequence from its RESET_N pulse on. The pass is
frozen, both ends of the bridge FIFOs and the device's words in both
directions are dropped, a host frame still open in the parser is abandoned,
and a RESUME replay still waiting behind its ACK is not taken. A bridge clock loss during the
wait takes the place of the request.

The bridge domain is held for RESET_TIME and STABLE_TIME (2 ms), which the
model takes as longer than the host's reply time-out, so the host may time
out at any point while RESET_N is low. A frame whose check word the parser had taken before the
reset is executed during it and its response is dropped, so the domain is
released only after that.

The sizes were chosen so that every collision of section 3 of the interface
specification can occur.

=====================  ========  ===========================================
Size                   Value     Collision it allows
=====================  ========  ===========================================
Chunk buffers          2         a write during a pass on the other buffer
Words per chunk        2         a frame at a stale offset
Payload per frame      1 word    a word in flight at an SDRAM reset
Results per pass       3         reuse of a retention record
Retention records      2         a full retention buffer
Host-to-card words     2         a frame tail followed by a new header
Card-to-host frames    1         results around a reply, a full transmit
                                 side, with one waiting response and one
                                 open RESULTS frame
SEQ                    1 bit     a restarted host repeating its predecessor's
=====================  ========  ===========================================

A frame is two words in the model: the header, which carries ARG and the
payload, and the check word. The check is taken as ideal: a frame whose words
do not all belong to one host frame always fails it. A non-header word that
the parser reads as a header (a false header) is either a command without
effect or a chunk write at offset 0 to a buffer the host writes, and it ends
at the next word with BAD_CHECK.

Each run limits every fault source to one occurrence. Faults can happen in any
state, so the run covers, for example, a loss in the middle of a frame, with a
frame held for its SDRAM confirmation, during a replay and after DONE.

2.2 Properties
--------------

The properties below are checked in every reachable state or at the step
named.

===========  ================================================================
Class        Property
===========  ================================================================
Ownership    no chunk word lands in the buffer being scanned or on a
             committed word; no retention record is overwritten before its
             index is acknowledged
Data         every committed word holds what the host sent for it; a commit
             happens only after the SDRAM has written the frame's own word;
             a pass starts only on words the host sent and the card
             committed; every result the host accepts belongs to the
             current pass and carries its own record; every acknowledged
             index is held by the host
Order        a commit never skips an offset; every index the host accepts
             has been produced, so the host can order them; every response
             that the host receives outside a resync carries the SEQ of its
             open command
Progress     from every reachable state a state can be reached in which the
             pass is DONE, every index is acknowledged and the host holds
             every result (rumur liveness); no state only stutters
===========  ================================================================

The progress property includes the weaker one that the pass can always reach
DONE or ABORTED.

2.3 Left out
------------

The model leaves out register access, query store and slot commands,
SOFT_RESET, EXT_RESET (the second model covers the extension reset) and the
SDRAM_RESET command, whose domain reset is a fault source of the chunk runs.
The PASS_REPORT frame is left out because the host learns DONE from a stop
report. Frames longer than one payload word, LEN above 4,096 and byte-enable
errors are not modelled, nor are a host that pipelines commands and the lane
reads of a scanned buffer. A card frame cut by a bridge reset is taken as
lost, which requires the host to check card frames as the card checks host
frames.

A command is executed only when the transmit FIFO has room for its response
or the bridge domain is in reset, and the formatter starts a frame only when
the FIFO has room, so a response waits only behind an open RESULTS frame.
RESUME replays as soon as its ACK has left when no frame is open, so a bridge
reset between the ACK and the replay is checked only behind an open frame.
The host's reply time-out runs out during a bridge reset only while RESET_N
is low. A time-out while the device holds words sent after the pulse is not
modelled.

The runs are cut down as below, because the full sizes ran past five minutes.
link_restart and link_bridge keep the sizes of section 2.1 with both buffers
committed at power-on. link_loss holds two results and one retention record,
so a replay of more than one unacknowledged result is checked by the other two
link runs only. At the full sizes it explored 12,844,522 states in 367 s on
the model of commit 0e82c6a. The chunk runs use one host-to-card word, one
result and one retention record, and buffer 0 is
committed at power-on and never written. They send each result straight into
the transmit FIFO (OPEN_FRAME = 0), so the order of results around responses
is checked by the link runs only. chunk_sdram also uses one word per chunk, so
its frames are all at offset 0, and the offset rules are checked by chunk_link
and chunk_bridge only. A combination of faults from different runs (for
example an SDRAM reset together with a bridge loss) is therefore not checked.

3 Dispatcher model
==================

3.1 Contents
------------

The model ``formal/murphi/dispatcher.m`` runs one lane of the dispatcher, one
core cycle per rule. The extension units, the issue path to them and the
report crossing are rules of their own, so they can act between any two core
cycles.

=================  ==========================================================
Stage or table     Behaviour in the model
=================  ==========================================================
Expansion          queue head, one expanded seed per cycle in list order
Suppression        an expanded seed whose predecessor seed of its slot has
                   been expanded is dropped at the expansion and never
                   enters the feed queue
Feed queue         every expanded seed of the pass, with a read pointer and a
                   commit pointer
Read stage         table read of entry d mod M, popped from the queue every
                   cycle
Look stage         tag compare and in-flight lookup (captured coverage,
                   published end), joined with the deciding seed when that
                   seed extends on the same diagonal
Decide stage       drop, wait or extend, registered, which fires when it can
                   act and misses otherwise
Replay             a miss clears the lane in the next cycle, in which nothing
                   fires, and the queue is read again from the commit pointer
Diagonal table     M entries of tag and hull interval
In-flight table    one entry per unit: busy, sent, seed, captured coverage,
                   published right end and superseded flag
Reserved unit      one idle unit held for the lane's next extension, refilled
                   in the cycle of its allocation
Wait ring          slots in decision order, head and tail with one bit more
                   than the slot number, room registered from the count,
                   head passing one empty slot a cycle
Completion         taken only between completions, then merge, select,
                   pick, resolve and store
Units              sent after an allocation, a reissue or an extension reset,
                   publish their best right end, then complete
Report channel     one progress or completion report with unit and epoch
=================  ==========================================================

A seed fires when it can act, which is always for a drop, for a wait when the
ring's room flag is set and for an extension when the lane holds a reserved
unit. The room flag is set when the ring held fewer than depth - 1 seeds in
the previous cycle. A published end that the core takes drops, one cycle
later, every waiting seed of that unit whose word starts at or after the
extending word and ends inside the published end.

The completion steps are listed below. Decisions continue during the merge,
and the lane's decisions are held from the select to the end of the store.

==========  ==================================================================
Step        Action
==========  ==================================================================
merge       new coverage, the hull of the live part of the captured coverage
            and the HSP
select      table write unless the entry is superseded, superseded flags of
            older diagonals on the same entry, lane replay
pick        covered waiting seeds of the unit and the oldest survivor, the
            first at or after the ring head or else the first below it
resolve     covered seeds dropped, the oldest survivor issued on the same
            unit with the new coverage captured, or the unit released
store       word order of the remaining survivors against the new extension
==========  ==================================================================

The RTL has six filter stages and seven completion steps, where the model
has three stages and five steps (the RTL's LIVE and MERGE are one step, and
so are PICK and RECALL). The model keeps the timing that the replay relies
on. The first seed read again after a select reads the table after the
write, looks up the in-flight table after the release or reissue, and
reaches the decision after the hold.

The four runs use the sizes below. Each one is cut to stay under five
minutes on two cores. Suppression runs in the first only, because a
suppressed seed never reaches a unit, the ring or an extension reset. Three
expanded seeds never hold more than two seeds in the ring, so the ring run
fills it with four seeds behind one unit.

=====================  =======================  ==========  ==========  ==========
Size                   dispatcher               units       reset       ring
=====================  =======================  ==========  ==========  ==========
Database positions     4                        3           4           3
Window W               2                        2           2           2
Query coordinates      0 to 2, seed words of 2  as first    as first    as first
                       coordinates starting at
                       0 or 1, one query word
                       repeated at both starts
Diagonals              -1 to 3                  -1 to 2     -1 to 3     -1 to 2
Table entries M        3 (the smallest legal    3           3           3
                       size, W + 2 - 1)
Units                  1                        2           2           1
Wait ring slots        2                        2           2           2
Expanded seeds         3 per pass               3           2           4
Extension resets       0                        0           1           0
Suppression            on                       off         off         off
=====================  =======================  ==========  ==========  ==========

The columns units, reset and ring are the runs dispatcher_units,
dispatcher_reset and dispatcher_ring.

Non-deterministic choices are the release of each seed (window offset, query
start and repeat), whether the first seed on a diagonal lies in an exact run
over coordinates 0 to 2, whether a later seed at coordinate 1 belongs to the
slot of the seed at coordinate 0 on its diagonal, the cycles in which seeds
arrive and the release position advances, the HSP of each extension (the seed word, or the word widened by
one coordinate on one side), the cycle in which each unit is sent, steps,
publishes and completes, and the moment of the extension reset. A step may
leave its end unpublished, which stands for a progress report that a later
one replaces. After the stream ends and the lane drains, a new pass starts
with a cleared table, an empty ring and no reserved unit.

3.2 Reference and properties
----------------------------

The model keeps the reference of the specification's filter rule as ghost
state: the coverage of every diagonal, updated when an extension is issued
with the live cut of rule 3 and the HSP that the extension will return, as
if it had finished at once. With W = 2 and query starts 0 and 1, L is always
0, so the cut never removes coverage at these sizes.

A seed at coordinate 1 is suppressed when its diagonal holds an exact run and
the seed at coordinate 0 on that diagonal, of the same slot, was expanded
before it. Every HSP on an exact run covers coordinates 0 to 2, because each
slot that views them carries the same query limits. The suppressed seed
keeps its place in the reference: once every seed queued ahead of it on its
diagonal is decided, the reference coverage must contain its word, which is
a drop. Because extensions on a diagonal are issued in queue order, that
coverage is exactly what the specification's filter would meet.

===========  ================================================================
Class        Property
===========  ================================================================
Data         every drop or extend decision equals the reference decision
             for that seed; table coverage lies inside the reference
             coverage of its diagonal
Ownership    a table entry is never written with a tag older than the one
             it holds; a completion is accepted only for the extension that
             its unit runs; an extension is issued only on an idle unit and
             sent only to a unit that is not running; no two units extend
             on one diagonal; a wait never lands in a valid slot, and the
             ring never holds more seeds than slots
Order        every fire commits the oldest uncommitted seed; no queued seed
             is lost before its decision (it is in a stage or at the read
             pointer, or a replay is pending); no seed is extended while an
             older seed of its diagonal is undecided; no seed is decided
             twice; every seed of a finished pass is decided; a suppressed
             seed is covered in its queue place
Progress     from every reachable state the pass can finish (rumur
             liveness); no state only stutters
===========  ================================================================

3.3 Bug switches
----------------

``model-selftest`` runs the copies below (section 6). State counts and trace
lengths differ from run to run, because the two threads of the checker
explore in their own order. The figures are from one run of ``make -f
formal/murphi/Makefile model-selftest``, and the trace length counts the
rules fired after the start state.

The switches, the error each copy ends with and the figures of that run are
listed below. BUG = 5 is not used, because bug 5 is the table size. The
copies of switches 1 to 7 keep the model's full size (section 3.4), which
includes suppression.

==========  ===============  =====================================  ==================================  =========  =====
Switch      Run              Change                                 Error found                         States     Trace
==========  ===============  =====================================  ==================================  =========  =====
BUG = 1     full size        tag floor(d / M) + 1                   decision differs from the           5,843,753  16
                                                                    reference
BUG = 2     full size        table write without the superseded     entry overwritten by an older       3,349,781  23
                             flag                                   diagonal
BUG = 3     full size        completion without the lane replay     queued seed lost before its         81,759     16
                                                                    decision
BUG = 4     full size        reports of any epoch accepted          extension sent to a unit that is    2,152,765  39
                                                                    still running
TABLE = 2   full size        table one entry below the legal size   entry overwritten by an older       611,144    25
                                                                    diagonal
BUG = 6     full size        rewind to the seed after the missed    queued seed lost before its         289,373    14
                             one                                    decision
BUG = 7     full size        reservation kept after the             extension issued on a busy unit     59,237     11
                             allocation
BUG = 8     dispatcher_ring  room from count < depth                wait insert into a valid slot       63,383     14
BUG = 9     dispatcher       suppression without the predecessor    suppressed seed not covered in its  43         2
                             seed, as when the lane range test is   queue place
                             left out
BUG = 10    dispatcher       HSPs of an exact run cut short, as     suppressed seed not covered in its  17,610     8
                             when slots on shared coordinates       queue place
                             carry other query limits
==========  ===============  =====================================  ==================================  =========  =====

BUG = 10 stands for the case of design review G7-1 at the model's size. An
HSP on an exact run may stop at coordinate 1, as the shorter query's HSP
stops at its QUERY_HI in that case, and the suppressed successor is then
left outside the coverage that the specification's filter would meet.

3.4 Left out
------------

The model has one lane, because lanes share no dispatcher state other than
the free units, and the refill of two lanes (design review, D-6) is not
modelled. Slot order inside one release position is free, which covers the
queue order rule. The feed queue holds every seed of a pass, so its credits
are not modelled. The issue path is one rule, so an ext reset with an issue
held in a stage (design review, D-5) is outside the model. Seed word faults
are not modelled, so every completion records coverage, and the result
formatter is left out: an extended seed stands for one offered HSP, and the
merge never waits for the formatter. The report channel holds one report.

The model at its full size (two units, three seeds, four release positions,
one extension reset and suppression) ran past five minutes, so no passing
run has all of these at once. An extension reset is checked with two seeds,
two units with three seeds only without a reset, and suppression only with
one unit and no reset, which is enough because a suppressed seed never
reaches a unit, the ring or the report channel. The bug switches of section
3.3 other than 8 to 10 run at the full size and stop at their first error. A
chain of more than two waiting seeds is checked only in the ring run, which
has one unit and no extension reset. No run reaches two survivors of one
unit on both sides of the ring head, which needs three query starts, so the
oldest-survivor rule across the ring's wrap is not checked.

The exact-run test itself is abstracted into two choices, whether a diagonal
holds an exact run and whether a seed at coordinate 1 shares its slot with
the seed at coordinate 0. The bases, the lane range, the piece bounds and
the masks of release 2.0 are not modelled, so the model checks that the
filter decides as the specification for every stream that suppression can
leave, not that the RTL's test finds the predecessor. The unit testbenches
check that test against the loader's query bases and the lanes' prior
bases. Suppression under a seed word fault (design review, G7-5) is outside
the model, because seed word faults are. The slots that
the ring frees only in order (design review, D-2) and its depth under the
fetch latency (D-3) are rate questions and are not modelled. The RTL's ring
of 16 slots and feed queue of 16 seeds a lane change no rule of the model,
which keeps a ring of two slots and an unbounded queue.

4 Decisions
===========

The specification is silent or wrong on the points below, and the models use
the rule given. The last column names the bug switch or counterexample that
shows a rule to be needed. A design choice is checked by the models but was
not shown to be forced, and a reasoned rule was derived without a failing
run.

====  ================================================================  ================
No.   Rule                                                              Shown by
====  ================================================================  ================
H1    The parser takes no new header while a word of the last           reasoned
      chunk-write frame is with the SDRAM, so a PASS_START never finds
      a write in flight to its buffer. The frame's reply follows the
      settlement.
H2    Chunk-write header checks (BUSY, IN_RESET, offset range, OFFSET)  host bug 2
      are made on the header, before any payload is passed on. The
      payload of a rejected frame is discarded and the error is sent
      after the check word. BAD_CHECK takes precedence over every
      other error.
H3    An accepted chunk-write header at offset 0 clears the buffer's    design choice
      committed count before its word is written, so a chunk can be
      restarted. Any other offset must equal the count. A commit sets
      the count to offset plus LEN.
H4    The model's chunk has a fixed length. Its host sends PASS_START   design choice
      only on a buffer that it holds to be fully committed, and its
      card answers BAD_ARG when the buffer's committed count is below
      the chunk length in words. The card's rule for any chunk length
      N is rule 9 of section 3 of the interface specification.
H5    RESUME is answered ACK when the pass is FROZEN, RUNNING or DONE,  reasoned
      and NOT_FROZEN otherwise. Its replay follows the ACK once no
      RESULTS frame is open. Results read by a host that then died, or
      lost in a bridge reset after DONE, have no other way back.
H6    RESULT_ACK is checked against the highest index ever sent (stop   design choice
      report word 4), not against the replay point.
H7    STATUS carries a nonce in ARG that the STOP_REPORT echoes. A      counterexample
      host resynchronizes by sending STATUS and discarding every card   C2
      frame up to its own report, then sends RESUME if results are
      held or the pass is frozen. It resynchronizes after any ERROR
      and after a reply timeout longer than GAP_TIMEOUT plus the
      longest commit.
H8    The STOP_REPORT and the ACK of PASS_START carry the pass count,   design choice
      so a restarted host can tell whether its PASS_START was
      executed.
H9    Responses and results leave in either order, each frame whole.    counterexample
      The formatter starts no frame while the ACK of PASS_START waits   C1
      or between the ACK of RESUME or BRIDGE_RESET and its action, and
      a frame open at RESUME or ABORT may leave on either side of the
      ACK. The host discards results received while its PASS_START or
      ABORT is open and from the ACK of ABORT to the ACK of the next
      PASS_START.
H10   A host that has not had the offset-0 frame of a chunk             design choice
      acknowledged writes the chunk again from offset 0, because the
      committed count does not say which chunk it counts.
H11   SDRAM resets are further apart than the confirmation crossing,    host bug 3
      so one epoch bit suffices. A confirmation of an older epoch is
      dropped.
H12   The watchdog pulses RESET_N once per loss or BRIDGE_RESET. A      host bug 5
      missing clock while it waits for a stable clock after its own
      pulse only restarts the wait.
H13   A host read stall freezes the pass only when the transmit side    design choice
      is full.
H14   BRIDGE_RESET runs the loss sequence from its RESET_N pulse on,    host bug 6
      1 ms after the transmit FIFO has taken its ACK. The pulse drops
      every word that the device holds, so a host whose reply time-out
      runs out during the reset can send its command again without
      meeting the response to the one it gave up.
D1    The diagonal table tag is floor(d / M) + 2, which is the table    dispatcher bug 1
      indexed by d + M. With floor(d / M) + 1 every diagonal from
      -8,191 to -1 has tag 0, reads as empty and is extended again.
D2    A completion writes its table entry in its select cycle and       dispatcher bug 3
      rewinds its lane in the same cycle, so no write is forwarded.
      The first seed read again reads the table after the write.
D3    An in-flight entry stays visible to decisions until the           dispatcher bug 3
      completion releases or reissues its unit. The lane's decisions
      are held from the select to the end of the completion, and the
      seed held in the select cycle is read again by the replay.
D4    The waiting seeds of a completing unit are resolved together.     design choice
      Covered seeds are dropped, and the oldest survivor, the first
      at or after the ring head or else the first below it, is issued
      on the same unit with the new coverage captured. The other
      survivors wait for it with their word order taken again.
D5    A seed decided between a completion's report and its select       design choice
      sees the entry as running, is dropped if the captured coverage
      or the published end covers it, and otherwise waits and is
      resolved with the others.
D6    An early drop may overtake older waiting seeds of its diagonal.   counterexample
      An extension never does.                                          C3
D7    Early drop is tested when a seed is decided, and a waiting seed   design choice
      whose word starts at or after the extending word is tested
      again against every published end.
D8    A seed that needs a unit or a wait slot and has none misses.      dispatcher bug 6
      In the next cycle nothing fires, the lane is cleared and the
      queue is read again from the oldest uncommitted seed. The read
      pointer moves at the end of that cycle, so the seed popped in it
      is a younger one, which the clear discards.
D9    After an extension reset the in-flight entry keeps its published  dispatcher bug 4
      end and the re-issued unit starts again from the seed.
      Completions of an older epoch are dropped. Extension resets are
      further apart than the report crossing, so one epoch bit
      suffices.
D10   A completion writes the table unless a newer diagonal has         dispatcher bugs
      written the entry since the extension was issued, which each      2, 5
      table write marks in the in-flight entries. M must be at least
      W plus the number of query coordinates minus one, so the
      specification's 9,216 entries hold.
D11   The core side takes no report while the extension domain is in    dispatcher bug 4
      reset, and takes one only for a unit that is busy and has been
      sent again since the reset.
D12   Each lane holds one idle unit for its next extension, and the     dispatcher bug 7
      reservation ends in the cycle of the allocation. An extension
      fires only with a reserved unit.
D13   The wait ring's room flag trails its count by a cycle, so it is   dispatcher bug 8
      set only while the ring held fewer than depth - 1 seeds. The
      ring can then reach its depth and no more.
D14   An expanded seed is suppressed at the expansion only when its     dispatcher bugs
      predecessor is a seed of its own slot, which therefore lies       9, 10
      ahead of it in the queue, and only while every slot that views
      a store coordinate carries the same QUERY_LO and QUERY_HI. It
      then enters no stage of the filter and changes no state.
====  ================================================================  ================

5 Counterexamples and directed tests
====================================

The models found the counterexamples below while they were written. Each
became a rule of section 4 and a directed test in ``tests/cases/protocol/``.

====  =================================================================  ===========================
No.   Counterexample                                                     Test
====  =================================================================  ===========================
C1    Results queued before ABORT reached the host after the card had    abort_results_in_flight
      dropped them, and the host took one as a result of the pass.
C2    A restarted host's STATUS had the SEQ of its predecessor's, and    restart_stale_report
      the host took the predecessor's stop report as its own.
C3    A seed inside the published end was dropped while an older seed    early_drop_overtakes
      of its diagonal waited. This is correct, and the order check of
      the model was narrowed to extensions.
====  =================================================================  ===========================

Every bug switch of section 6 and dispatcher bugs 1 to 5 (section 3.3) give
a counterexample as well, and each has its directed test below. Dispatcher
bugs 6 and 8 are the design review's findings D-4 and D-1, which checks of
the dispatcher testbench cover (design review, section 9). Bug 7, a
reservation kept after its allocation, is watched by the testbench's check
that no unit is issued while busy, which was not run against a planted copy
of that fault.

=================================  ===========================================
Test                               Scenario
=================================  ===========================================
host_dies_mid_frame                host death after a header, BAD_CHECK,
                                   gap timeout, resync
retention_full                     host bug 1
chunk_write_scanned_buffer         host bug 2
sdram_reset_confirm_in_flight      host bug 3
chunk_write_stale_offset           host bug 4
bridge_clock_stops_in_reset        host bug 5
bridge_reset_pulse                 host bug 6
resume_after_done                  rule H5
ack_after_resume                   rule H6
chunk_restart_offset0              rules H3 and H4
negative_diagonal_tag              dispatcher bug 1
late_completion_newer_owner        dispatcher bug 2
write_forward_stalled_seed         dispatcher bug 3
ext_reset_stale_completion         dispatcher bug 4
diagonal_alias_boundary            dispatcher bug 5
=================================  ===========================================

6 Bug switches
==============

Each model has a constant BUG, and the dispatcher also takes its table size.
``model-selftest`` sets them on copies in the build folder through
``run_model.sh`` and requires each copy to end with the error named. The
host switches' state counts are those at which one run of ``make -f
formal/murphi/Makefile model-selftest`` on the model of commit 0e82c6a found
the error. The dispatcher's switches are listed with their own figures in
section 3.3.

======================  ============  ====================================  ==========================================  =========
Switch                  Run           Change                                Error found                                 States
======================  ============  ====================================  ==========================================  =========
host BUG = 1            link_restart  a result is produced with the         record overwritten before acknowledgement   165
                                      retention buffer full
host BUG = 2            chunk_link    no BUSY check on chunk writes         chunk word lands in the scanned buffer      9,025
host BUG = 3            chunk_sdram   confirmations of any epoch accepted   confirmation without a word in flight       615
host BUG = 4            chunk_link    no OFFSET check                       chunk word lands on a committed word        21,640
host BUG = 5            link_loss     a loss after the pulse pulses again   progress property violated                  1,462,664
host BUG = 6            chunk_bridge  BRIDGE_RESET without its RESET_N      response with the SEQ of a command that     3,311
                                      pulse                                 the host gave up
======================  ============  ====================================  ==========================================  =========

7 Directed tests
================

Every scenario of section 5 runs as a test that asserts its Expected list at
the ports of the card or of one unit. The host-link scenarios run at top
level through the pins (``tb/top/protocol_tests.cpp``) in five runs of the
short set. The dispatcher scenarios drive ``alz_dispatch`` alone
(``tb/dispatch/tb_scenarios.cpp``), where seeds, issues and reports can be
placed to the cycle. retention_full drives ``alz_formatter`` alone
(``tb/host/tb_scenarios.cpp``), because 4,096 results take seconds there.
bridge_reset_pulse is the top-level test resets.bridge_cmd
(``tb/top/tests.cpp``), run reset_cmd of the short set.

Each test was seen to fail on a copy of the RTL without the rule that it
covers. ``tests/cases/protocol/remove_rule.py`` makes the copy, and the run
record of the protocol tests gives the failure of each (that of the host link
model for bridge_reset_pulse).

The tests, where they run and the rule taken out of each copy are listed
below.

=============================  ==================  ==========================================
Scenario                       Run                 Rule taken out of the copy
=============================  ==================  ==========================================
abort_results_in_flight        proto_abort         ABORT drops held results and clears the
                                                   acknowledgement point
ack_after_resume               proto_abort         RESULT_ACK checked against the highest
                                                   index sent
bridge_clock_stops_in_reset    proto_clock         one RESET_N pulse per loss
bridge_reset_pulse             reset_cmd           RESET_N pulse of BRIDGE_RESET
chunk_restart_offset0          proto_busy          clear of the count by an offset-0 header
chunk_write_scanned_buffer     proto_busy          BUSY for the buffer being scanned
chunk_write_stale_offset       proto_lost_ack      OFFSET check
host_dies_mid_frame            proto_busy          no effect of a frame with a bad check
restart_stale_report           proto_clock         nonce echoed by STOP_REPORT
resume_after_done              proto_lost_ack      RESUME in DONE answered ACK with a replay
retention_full                 tb-scenarios        no result taken with the retention full
sdram_reset_confirm_in_flight  proto_sdram         commit wait ended by an SDRAM-domain reset
negative_diagonal_tag          dispatch-scenarios  empty tag apart from negative diagonals
late_completion_newer_owner    dispatch-scenarios  no table write over a newer diagonal
write_forward_stalled_seed     dispatch-scenarios  replay of undecided seeds after a write
ext_reset_stale_completion     dispatch-scenarios  completions of an older epoch dropped
diagonal_alias_boundary        dispatch-scenarios  at least W + 8,191 table entries
early_drop_overtakes           dispatch-scenarios  early drop inside the published end
=============================  ==================  ==========================================

7.1 Differences from the scenario descriptions
----------------------------------------------

The RTL reaches some rules by other means than the models, and the tests
follow the RTL's own specification where the two differ.

The dispatcher does not forward a completion's table write. It holds the
lane's decisions through the completion and replays every undecided seed of
that lane, which meets rules D2 and D3, so the copy removes the replay.
write_forward_stalled_seed offers its seed from 40 cycles before to 20
cycles after the completion, holds it behind a seed that waits for a unit
with all 16 busy at 40 lead times, and sends completions on d + 9,216 and d
back to back, 105 variants in all.

The dispatcher compares a stored tag with the seed's own and gives tag 0 no
meaning of its own. A failure of rule D1 therefore shows as a cleared entry,
whose coverage the clear leaves in place, read as the seed's own. The test
leaves coverage on the entry of diagonal -61 in a first pass, and the copy
makes the clear write tag 1, which is the tag of diagonals -8,191 to -1.

A seed word starts at query coordinate 8,181 at the most, so
diagonal_alias_boundary places its seeds on d at 8,100 and at 8,170 with a
release 254 positions after the seed. The copy indexes an 8,192-entry table,
which is below the legal W + 8,191, and the test adds a seed on d + 8,192,
which that table shares with d.

A stale completion is also refused while its unit waits to be sent again, so
ext_reset_stale_completion presents it after the unit has been sent with the
new epoch. It carries a score that no completion gives, so that taking it
shows in the HSPs.

Collision rule 5 of the interface specification and rule H5 answer RESUME in
DONE with ACK even when nothing is held, so the scenario's NOT_FROZEN case is
checked after ABORT. RESUME during the ext reset that ABORT starts is answered
IN_RESET, so the test waits 20 us.

The commit confirmation carries no epoch. It is a toggle whose crossing is
shorter than any SDRAM-domain reset, and the parser stops waiting for it
when the reset starts, which is the rule taken out of the copy. The
committed count is the SDRAM unit's own, so an SDRAM_RESET answer can come
with the frame counted when the controller confirmed its word before the
reset. Section 9.3 of the specification counts what the controller
confirmed, and the test accepts that case where the scenario expects a count
of 0. A reset that overtakes the clear of an offset-0 frame leaves the SDRAM
unit's old count, which the host unit masks to 0 (specification, section
9.3).

chunk_restart_offset0 and sdram_reset_confirm_in_flight reset the SDRAM
domain by a loss of PLL B lock, because an SDRAM_RESET command waits behind
the chunk-write frame in the parser. retention_full runs with all 4,096
records and no acknowledgement, since the record count is not a parameter.

7.2 What was not run
--------------------

The models were not run with all faults at once or with more than one fault
of a kind, because such runs pass five minutes. The tests of this section run
each scenario once, with the timing variants named above, and were not run
on other seeds of the bridge clock's drift.
