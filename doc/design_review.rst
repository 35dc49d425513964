..  ===========================================================================
..  design_review.rst    Design review findings, fixes and covering tests
..  ===========================================================================

==========================================
alzette-blastn search card: design review
==========================================

1 Method
========

The plan was reviewed before design work began and again after each change of
architecture. Each review read only the requirements and the plan, worked
concrete cases through it (rates, buffer depths, clock crossings, resources,
pins, filter and protocol sequences) and reported faults with a failing case.
Building the model found three more, which are listed with them. Every finding
names the test or run that covers it, including those not yet built, and the
status column says which is which.

Severity is high for wrong results, lost data, a hang or a missed requirement,
medium for a wrong figure or rule or a stall where none is allowed, and low for
documentation.

2 Review of the first plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Poly-A pieces in all 32 slots and a poly-A database at T = 1 release 32
       hits per cycle per lane, T = 8 releases 8 at once per unit, and hits
       were dropped with an order that depended on the arbiter.
     - high
     - Pending buffer per window unit, release log with queue order as a rule
       (r, slot, p), four seeds per cycle into four banks, freeze marks.
     - tb/front dense poly-A at T = 1 and T = 8; tests/cases poly-A cases at
       top level; three-variant batch stall count; front built with TAKE = 2
     - tb/front passes; top-level dr8 (poly-A, T = 1) passes
   * - DR-2
     - A 2,048-base homology keeps about 1,170 seeds waiting behind its
       extension, beyond the queue.
     - high
     - Published best right end with early drop, two bases per cycle to the
       right.
     - formal/murphi/dispatcher.m (early drop equals finish-at-once);
       tb/dispatch; ``tb-top-homology-2k`` and ``tb-top-homology-8k`` at
       2^27 bases in the release run of e6e7738: 1.9999 and 1.9997 bases per
       core cycle, no stall
     - fixed
   * - DR-3
     - A host stop or bridge loss mid-command left the rest of a payload
       parsed as headers.
     - high
     - Framed commands with sync, length, sequence and check; resync after a
       bridge reset and after the gap timeout; committed chunk counts.
     - tb/host host death, random words, bad check, host timeout;
       formal/murphi/host_link.m
     - tb/host passes
   * - DR-4
     - A reset of one domain cleared only one end of its FIFOs.
     - high
     - Both ends of every crossing FIFO reset together (alz_async_fifo),
       ready low in reset, epochs on requests.
     - tb/sdram reset in mid-traffic; top-level reset of each domain with an
       access in the first cycle after it
     - tb/sdram passes; top-level resets.ext, resets.sdram and pll_b_loss
       pass, and the first cycle after each reset is judged at the ports of
       its domain (``runs/reset_port_tests.md`` section 5)
   * - DR-5
     - Two variants at store offsets 768 and 1,792 share every entry of a
       1,024-entry diagonal table.
     - high
     - 9,216 entries with tags; no entry is shared by two live diagonals.
     - model's table assertion on every run; tests/cases two-variant case;
       tb/dispatch aliasing diagonals
     - model passes
   * - DR-6
     - With a 320-base guard lane 1 ran dry first and froze lane 0 before its
       end.
     - high
     - A lane past its end feeds invalid bases, and only a lane before its end
       freezes the front end.
     - top-level runs to the pass report, one with the largest guard (8,457)
     - top-level dr6 (guard 8,457) passes, and every passing run ends with its pass report
   * - DR-7
     - A homology across the midpoint was reported by both lanes.
     - medium
     - Lane 1 starts a full guard before the midpoint; only the owning lane
       reports.
     - tests/cases midpoint case; alz_model compare against one lane
     - model passes
   * - DR-8
     - 1,024 seeds of 40 bits did not fit two block RAMs.
     - medium
     - 21-bit seeds in four 512 x 36 banks per lane.
     - synthesis report; tb/front queue filled to the freeze mark
     - tb/front passes; top-level dr8 fills the queues to the freeze mark and passes
   * - DR-9
     - Retention had no stated acknowledgement time.
     - medium
     - Superseded by R2-6.
     - see R2-6
     - see R2-6
   * - DR-10
     - The per-pass overhead was misquoted.
     - low
     - 8,457 cycles in 2^26, 0.013 %.
     - 2^27-base rate run of the full set in the release run of e6e7738:
       overhead 698 cycles (0.0010 %) with G = 510
     - fixed

3 Second review of the first plan
=================================

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - R2-1
     - T = 2, W = 100, slots 0 and 1 overlap in query 192 to 255. A late seed
       of slot 0 at q = 190 lies below slot 1's newer coverage end of 300 and
       was dropped although its homology is 170 to 215.
     - high
     - Coverage is an interval, cut to its live part and joined by hull
       (specification 5.2).
     - model test_filter; tb/dispatch late seed below a newer HSP
     - model passes
   * - R2-2
     - A host that dies after 1,000 words of a 4,096-word chunk write leaves
       the parser taking later commands as payload.
     - high
     - Gap timeout abandons the frame, then header search; offsets must equal
       the committed count.
     - tb/host host death; top-level host death
     - tb/host passes; top-level host_death passes
   * - R2-3
     - Recovery pulses RESET_N, the bridge device stops its clock in reset, the
       watchdog sees a new loss and repeats forever.
     - high
     - One RESET_N pulse per loss before waiting; then only wait for a stable
       clock (specification 9.2). The bridge model stops its clock in reset.
     - top-level bridge loss and resume
     - top-level resets.bridge passes with one RESET_N pulse
   * - R2-4
     - A 2,000-base left extension completes after a newer diagonal has taken
       its entry and overwrites it.
     - high
     - Tagged entries; a completion writes only its own, an older or an empty
       entry; coverage stays in the in-flight entry for its waiting seeds.
     - tb/dispatch late completion; formal/murphi/dispatcher.m
     - see report of each
   * - R2-5
     - An SDRAM-domain reset drops 300 accepted chunk words, and the host goes
       on writing after them.
     - high
     - The write is aborted and flagged, counts keep the last confirmed value,
       later frames must start at the committed count.
     - tb/sdram reset in mid-frame; top-level SDRAM reset
     - tb/sdram passes
   * - R2-6
     - A cluster at 20 % coverage in a tenth of the chunk gives 200,000 pairs/s
       per lane and fills 1,024 held results in 5 ms.
     - medium
     - 4,096 held results; acknowledgement every 1.5 ms, arriving within
       0.5 ms (specification 7.2).
     - tb/dispatch clustered burst; ``tb-top-clustered`` (acknowledged
       every 1.5 ms) and ``tb-top-clustered-slow`` (every 4.5 ms) at 2^27
       bases in the release run of e6e7738: at most 2,579 results
       unacknowledged on time, retention full and stalls counted when slow
     - met for retention; the lanes stall behind the dispatcher (README
       known issues)

4 Review of the changed plan
============================

The changed plan adds the hull filter with tags, the freeze by source stall,
the 4,096-result retention, the gap timeout, PLL C and the single RESET_N
pulse.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - R3-1
     - T = 2, W = 100, slot 0 hits every 200 positions. No group qualifies, the
       pending ring keeps every hit, reaches its mark and freezes the feed,
       which can then never lift. Random data reach this about 3.6 ms into a
       pass.
     - high
     - The drain pointer already follows the release point whenever no
       released group waits, so such a hit leaves at once (design 2.3); the
       plan's text had not said so.
     - tb/front sparse T = 2 and sparse T = 8 runs of 110,000 bases; a copy
       without that rule hangs
     - already handled
   * - R3-2
     - SOFT_RESET while a RESULTS frame is being sent leaves the transmit
       arbiter waiting for a frame end that never comes.
     - high
     - Result output stops at a frame boundary before a core or ext reset;
       an open frame is dropped when the core enters reset.
     - tb/host reset during a RESULTS frame
     - fixed; tb/host passes
   * - R3-3
     - An SDRAM-domain reset clears the lane FIFOs, and no restart address
       tells the mover where the lanes stand.
     - high
     - The pass freezes; RESUME restarts each lane at the word of its next
       base (specification 7.3).
     - top-level SDRAM reset mid-pass compared with the model
     - fixed; tb/front lane restart runs and top-level resets.sdram pass
   * - R3-4
     - ABORT then PASS_START on the other buffer scans old lane words, and old
       extensions report into the new pass.
     - high
     - ABORT stops the mover, empties the lane FIFOs and resets the units;
       PASS_START is BUSY until idle (specification 7.5).
     - top-level abort then pass start
     - fixed; top-level abort_restart passes (two aborts with seeds,
       extensions and results in flight, BUSY retried, new passes equal to
       the model)
   * - R3-5
     - Results still in the bridge device when a pass ends are lost if the
       host restarts, and no command replays them.
     - high
     - RESUME in DONE replays; a frozen pass never ends.
     - tb/host resume in DONE
     - fixed; tb/host passes
   * - R3-6
     - An offset-0 restart of a full buffer that fails after 2,000 words
       leaves the old full count standing over a mixed chunk.
     - high
     - The count is set to 0 when an offset-0 frame is admitted; PASS_START
       checks N against the committed count.
     - tb/host offset-0 restart that fails; pass start beyond the count
     - fixed; tb/host passes
   * - R3-7
     - 4,096 held results allow only 48 us of loop latency beyond a 2 ms
       acknowledgement interval.
     - medium
     - Acknowledge every 1.5 ms, within 0.5 ms (specification 7.2).
     - tb/dispatch clustered burst
     - fixed in the plan
   * - R3-8
     - The rates of section 10 were given at 2 % average coverage, not at the
       densest load that must not stall.
     - medium
     - Section 10 gives both loads; the SDRAM total at the densest load is
       164 to 228 MB/s against 265 MB/s all-miss.
     - ``tb-top-clustered`` in the release run of e6e7738: 1.9002 bases per
       core cycle, 3,523,932 queue freeze cycles; with exact-run suppression
       in the release run of 677be20: 1.9751, 846,364
     - open, the densest load stalls (README known issues)
   * - R3-9
     - The command payload buffer's block RAM was missing from the totals.
     - medium
     - Added; 201 of 208.
     - synthesis report
     - fixed in the plan
   * - R3-10
     - The ACK of BRIDGE_RESET can still be queued behind 524 words when a
       fixed 511-cycle wait ends.
     - medium
     - The reset starts when the bridge has taken the ACK's last word, or
       after 1 ms.
     - tb/host reset command behind a full RESULTS frame
     - fixed; tb/host passes
   * - R3-11
     - A STORE_WRITE acknowledged before the copies are written, then an ext
       reset, leaves stale copies; a store write over a loaded slot leaves its
       table stale.
     - medium
     - Acknowledge after the copies; rewrite copies after an ext reset; an
       overlapping write marks the slot not loaded.
     - tb/loader and top-level store write, ext reset, search
     - fixed; tb/loader passes
   * - R3-12
     - A payload word with a byte enable low is discarded, so the check is
       taken from the next header and the next command is lost.
     - medium
     - The word ends the frame with ERROR (FRAMING).
     - tb/host byte enable low inside a frame
     - fixed; tb/host passes
   * - R3-13
     - A lane position of 2^27 reads as 0 in 27 bits, and a 32-bit freeze
       counter wraps after 42.9 s.
     - medium
     - 28-bit positions; the freeze counter holds at 2^32 - 1.
     - tb/host stop report after a long freeze
     - fixed; tb/host passes

5 Found while building the model
================================

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - M-1
     - Hash selects of the form t[(j + 3s) mod 12] repeat every four selects,
       so 39 of 20,000 random pieces failed all of them.
     - medium
     - t[(j + s) mod 12], 2 failures in 400,000 pieces.
     - model test_table select search
     - fixed
   * - M-2
     - A tag of floor(d / M) + 1 is 0, the empty mark, for every negative
       diagonal.
     - high
     - floor(d / M) + 2.
     - model's table assertion
     - fixed
   * - M-3
     - A hull per diagonal joined HSPs of two queries thousands of bases apart
       and dropped a late seed between them, which the guard rule did not
       prevent (G = 558, reported by two lanes and not by one).
     - high
     - Coverage is cut to its live part before the hull (specification 5.2).
     - tests/cases cross-query case; alz_model compare
     - fixed in the plan

6 Found by the top-level testbench
==================================

The runs added for PLL lock loss and the chunk-abort flag, and the first
full-length chunk, found the faults below in the RTL. None needed a change of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - T-1
     - After a PLL A loss or SOFT_RESET the committed counts read 0/0 (2,048
       each before), because the core took the commit status again only when
       the SDRAM side's toggle stood at 1.
     - high
     - The core samples the status once as its reset ends.
     - top-level pll_a_loss and abort_flag_kept
     - fixed
   * - T-2
     - An SDRAM-domain reset returned the mover's scanned buffer to A, so a
       frozen pass on buffer B fetched extension blocks from A (58 seed-word
       faults, 103 extensions against 45).
     - high
     - The scanned buffer is cleared only at power-on.
     - top-level pll_b_loss
     - fixed
   * - T-3
     - A 2^27-base chunk ended lane 1 at position 0, because the 27-bit lane
       position wrapped, and an SDRAM-reset restart of such a pass would have
       scanned lane 1 again.
     - medium
     - The lane position is 28 bits.
     - full-length rate run
     - fixed; the full-length run passes on the fix

7 Review of the changed window unit
===================================

The window unit was changed to save logic. It now tells that a hit leaves the
window by comparing the low byte of the oldest followed hit with the previous
reach, which relies on the reach stepping by one per word within a pass. Its
ring lost the end-of-group bit, released groups are kept as a first entry and
the low bits of the last, and the ring pointers are five bits wide. A review
given only the requirements, the specification's window sections and the
changed section 2.3 to 2.4 of the design description found the faults below.
All three are in the text, and the RTL gave the right result in each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - W-1
     - T = 1, W = 5, hits at 10 and 15. Read as written, the rule "T - 1
       hits followed and the oldest not leaving" rejects hit 15, because the
       followed hit 10 leaves in that cycle, but with T = 1 every hit must be
       released.
     - high if built from the text
     - The text says that with T = 1 every hit qualifies. The RTL already had
       the T = 1 term.
     - tb/front window_tb corner passes (1, 1) and (1, 255); a copy without
       the T = 1 term fails 17,573 checks
     - fixed in the text
   * - W-2
     - T = 8, W = 8, a hit every second word: the level is 8 with no group
       waiting, and with T = 2 it reached 25 for one cycle after the last
       group's last entry was fetched, so the bound "at most T - 1 = 7" and
       the mark limit "above 7" were wrong.
     - low
     - The text gives the level one cycle after the last group leaves, at
       most T = 8, and a mark above 8. The mark of 21 is unchanged.
     - directed review testbench, level monitor
     - fixed in the text
   * - W-3
     - T = 1, a hit at every word, no pops: a unit holds 32 ring entries and
       two head registers, 34 seeds, so a lane can hold 1,104 seeds after a
       queue freeze against 1,040 places. The statement that the rings always
       empty into the queue without the dispatcher is false by up to 64
       seeds per lane. This was already so before the change.
     - low
     - No seed is lost, because the arbiter takes nothing with fewer than 16
       places free; the text now says that up to 64 seeds can wait for the
       dispatcher. The mark is now 848, which counts the sent entries of
       every unit (section 9, F-2).
     - queue room check in tb/front with the queue held from a set cycle
       (section 9, F-2)
     - fixed

The review also confirmed by simulation that the ring can reach exactly 32
entries after the mark (one more cycle of freeze delay trips the overflow
assertion), that 30 passes each of 31 random seeds with T from 1 to 8 pass,
that a freeze of 300 cycles in mid-window passes for every T, and that groups of
eight whose end bits wrap past entry 31 drain correctly. A lane restart and a
pass start during a pass were checked by reading the RTL, not simulated.

8 Review of the dispatcher, X-drop and reset changes
====================================================

The dispatcher's seed format and diagonal tag, the X-drop unit's drop loop
and per-pass thresholds, the slot configuration latch and the core reset tree
were changed to save logic and to shorten the core_clk paths. A review given
only the requirements, the specification and the changed sections 3 and 5.1
of the design description found the faults below, both in the text. The RTL
gave the specified result in each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - C-1
     - R = 5, P = 2, X = 10, drop 0, right-side pairs match then mismatch,
       then two matches. With one adder and a clamp at zero, as the text
       stated, the best right score is 15 against 13 by the specification's
       step rule. The clamp falls between the two steps, and 444,580 of the
       (R, P, X, drop) cases that do not stop are affected.
     - high if built from the text
     - The text names the exception: after a match and a mismatch from a drop
       below R the drop becomes P. The RTL has it.
     - exhaustive check of the RTL's loop against the step rule over every R,
       P, X and drop: 0 mismatches; tb/ext random and corner runs. A directed
       case in tb/ext was not added.
     - fixed in the text
   * - C-2
     - A reset copy driving an alz_async_fifo write end: the unit leaves reset
       after edge 4, the FIFO shows wr_ready only at edge 7, so the text's
       "every FIFO end in the same cycle" is false.
     - low
     - The text gives the FIFO ends two cycles later, ready and valid low
       until then. Every core writer honours wr_ready.
     - the review's release testbench; top-level resets tests
     - fixed in the text

The review also checked, with 0 mismatches, the RTL's stop, improve and
next-drop logic for every R, P and X and both match flags, and the diagonal
tag, index and rebuilt position for every diagonal from -8,191 to 2^27 - 1. It
found by reading, outside the changes, that the dispatcher pops and drops
extension reports while ABORT holds it in reset (README known issues).


9 Review of the dispatcher and arbiter reworks
==============================================

Two changes of structure were reviewed before they were built. The dispatcher
moves every stage each cycle, replays a lane from its commit pointer on a
miss, keeps one idle X-drop unit reserved per lane and holds waiting seeds in
a 32-entry ring per lane. The window units send their head entries to the
arbiter as a credit stream with 5 credits, and the arbiter takes from its own
registered copies. A review given only the requirements, the specification,
the interface description and the two plans found the faults below. Each
row now names the check that covers it, which was seen to fail on a copy of
the RTL with the fault planted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - D-1
     - Ring count 29, waits fire in three cycles in a row while the room
       flag lags by one: the count reaches 32, which five-bit pointers read
       as 0, and the next wait overwrites a valid entry.
     - high if built from the text
     - The RTL has six-bit pointers and count. The text now says that the
       ring can reach 32 entries.
     - assertion in alz_dispatch_wait, every cycle; 250-cycle extension run
       (5,043 cycles with a full ring); five-bit copy stops with "wait
       insert into valid slot 0"
     - not in the RTL, text fixed
   * - D-2
     - Seeds left of the extending word wait until the extension completes,
       so the ring, freed only at its head, fills behind them and later
       waits miss.
     - medium
     - Free-slot allocation with an insertion stamp was not built.
     - tb/dispatch ``--left-seed``: 0.859 to 0.766 seeds per cycle at
       150-cycle extensions, 0.788 to 0.502 at 250
     - open
   * - D-3
     - The ring was sized on a 60-cycle extension with no fetch. With the
       specification's fetch latency about 60 or more seeds wait per
       homology.
     - medium
     - Depth 256 would be needed; not built. Exact-run suppression
       (section 10) leaves about one seed per exact run, so the ring stays
       at 32.
     - ``dispatch-rate-fetch``: 0.658, 0.387 and 0.267 seeds per cycle after
       47, 147 and 247-cycle fetches at depth 32 (0.930 at depth 256);
       ``dispatch-rate-suppressed``: 0.0749 seeds per cycle per lane at the
       densest load, none waiting more than 3 cycles at each fetch latency
       (``runs/area_dispatch.md`` section 8)
     - answered in the unit; the full-length clustered run still
       freezes the queue (1.9751 bases per core cycle, release run of
       677be20)
   * - D-4
     - A miss replay whose rewound pop is cleared by the lane flush loses the
       missed seed and fires the next one.
     - high if built from the text
     - The rewind moves the read pointer at the end of its cycle, so the seed
       cleared is a younger one.
     - simulation check of every fire against the commit pointer; a
       same-cycle rewind stops with "fired queue entry 2 with the commit
       pointer at 1"
     - not in the RTL
   * - D-5
     - An ext reset with an issue offered and not taken: the stale issue goes
       out after the reset and the unit runs twice.
     - high
     - The pick, read-out and issue stages are cleared by the ext reset.
     - ``--reset-on-issue``; the copy without the clear fails it and the
       three ext-reset runs ("unit 3 issued while busy")
     - not in the RTL
   * - D-6
     - Both lanes extend in one cycle, the refill goes to one lane, and the
       other lane's next extension misses for 8 cycles.
     - medium
     - A spare unit per lane would lengthen the refill path that limits the
       unit's timing; not built.
     - misses by cause in every pass: 2 to 3 % of unit misses (271 of 8,155
       in a random run)
     - open
   * - F-1
     - A take at t shifts the arbiter's flags at t + 1, so a rule that still
       compensates for the pop reads the entry after the one gathered and
       files the group end under the wrong record.
     - high if built from the text
     - The take reads bit 0 of the flag vectors with no pop term; the text
       now says so.
     - simulation check that the gathered entry's last flag equals the one
       the take used; a copy reading bit 1 during a pop fails it in the first
       case
     - not in the RTL, text fixed
   * - F-2
     - The old mark of 1,008 left out the two head entries of each unit, so
       a freeze could bring 64 seeds more than the queue had room for.
     - medium
     - The mark is 848 = 2,048 - 32 x (32 + 5) - 16 and counts the sent
       entries.
     - queue room check in tb/front with the queue held from a set cycle; a
       copy with a mark of 944 fails the fixed-chunk case
     - fixed
   * - F-3
     - Units cleared at start + 10 and the arbiter at start + 12: an entry
       sent in between would be dropped while its unit keeps it
       outstanding, and the pass would never end.
     - high if a hit could arrive by then
     - The first hit of a new pass reaches the arbiter at start + 23, after
       both clears.
     - simulation checks that no hit reaches the units between the clears
       and that no unit holds a credit at the arbiter clear; a copy clearing
       the arbiter at start + 25 fails the first case
     - not in the RTL
   * - F-4
     - The test that four credits are too few needs a run of at least 160
       hits from one slot to reach the ring's mark.
     - low
     - The single-slot cases run 3,000 and 2,000 bases.
     - ``CREDITS = 4``: both single-slot cases freeze (728 cycles)
     - fixed in the test

The review also recomputed the credit loop (5 cycles: 0.999 entries per
cycle with 5 credits, 0.799 with 4) and the dispatcher's densest-load figure
of 0.93 seeds per cycle with 60-cycle extensions, and found both sound. W-3
of section 7 is closed by the mark of F-2.

10 Review of the structure for grade 7
======================================

The structure for grade 7 drops exact-run seeds ahead of the diagonal filter,
registers every unit boundary, sends pass start, abort, core reset and freeze
through register trees of fixed latency, places each slot's table block RAMs
together behind a registered tag compare, and keeps the SDRAM read capture in
fabric registers with a bounded route. Two reviews read the requirements and
this plan only. The first reported G7-1 to G7-5, the second S-1 to S-9. Rows
S-1, S-2, S-3b, S-4 and S-7 were then worked against the present
specification and RTL, and none of these faults is in the present design.
Where no test covered such a case closely, a top-level run was added and seen
to fail on a copy of the RTL with the fault planted
(``runs/structure_review_checks.md``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Test or run
     - Status
   * - G7-1
     - T = 1, W = 1. Slot 0 at BASE 0, LENGTH 20 under limits 0 and 19,
       slot 1 at BASE 0, LENGTH 40 under limits 0 and 39, store bases 0 to
       39 copied to database position 100. Slot 0's HSP ends the coverage at
       19, the filter extends slot 1's seed (110, 10) to [0, 39], and
       suppression drops it because (109, 9) is a seed of slot 1.
     - high
     - SLOT_LOAD refuses a slot whose query range meets a loaded slot's
       under other QUERY_LO or QUERY_HI, and the model refuses the same
       (specification 5.6.1).
     - ``tests/cases/refused/shared_limits``, refused by the model;
       top-level ``slot_limits``, which fails with "answered with ACK" on
       a copy without the refusal; the model's with-and-without comparison
       on every case (``runs/model_suppression.md``)
     - fixed
   * - G7-2
     - T = 1, store bases 0 to 10 A and 11 G, piece position 0 masked. The
       filter extends (101, 1). A test on the bases alone drops it and every
       later seed of the run, so nothing is reported.
     - high (release 2.0)
     - The mask bit of piece position q - 1 - BASE is part of the test
       (specification 5.6).
     - model test with masks (``test_suppress``); the RTL has no masks yet
     - open until masks are built
   * - G7-3
     - 32 A-rich slots, T = 1, a 60-base poly-A run. With k freeze stages and
       n front-end stages added, a ring frozen at mark 21 takes 11 + k + n
       entries, so k + n = 3 overflows a 32-entry ring and a 13-place log.
     - high
     - Every mark sized from the freeze latency is lowered by the added
       stages, with k + n at most 12, and each buffer has an overflow
       assertion.
     - freeze tree of 5 cycles and tag compare at a + 9, so k + n = 3 and
       the ring and log marks are 18 and 16 (design section 2.3); overflow
       checks on every ring, log, queue and side FIFO, each seen to fail
       with its mark one step higher (``tb/front`` ``front-mark-check``);
       top-level ``freeze_marks`` on ``polya_short`` (``runs/register_trees.md``)
     - fixed
   * - G7-4
     - On grade 7 the first beat is valid at the pad from 30.50 + D to
       33.67 + D ns, and an sdram_clk edge at 37.5 ns would need an input
       delay of about 4.0 ns against the element's 3.2 ns.
     - medium
     - Capture stays in pre-placed fabric registers on the capture clock,
       with a route bound enforced by the flow and a phase derived from the
       routes of both grades.
     - the pad report with its route bound on every sign-off seed of both
       grades (``flow/io_report.py``, ``runs/io_timing.md``)
     - see the README
   * - G7-5
     - An upset query copy fails the predecessor's seed word check, so no
       coverage is recorded and the filter extends (p, q), which suppression
       has dropped.
     - low
     - Stated in the specification (5.6.2); the model reports it.
     - model ``--upset`` and ``--next-end`` in ``test_suppress``: a pair
       found only without the rule
     - fixed (stated)
   * - S-1
     - A left walk of up to 8,192 bases (about 10,900 core cycles) ends
       after its diagonal d has left the live window and d + 9,216 has taken
       the table entry. The completion writes its coverage there and a later
       homology on d + 9,216 is dropped, or a seed of d + 9,216 is dropped
       early against the extension of d.
     - high
     - Already handled. An entry carries the tag floor(d / 9,216) + 2, a
       lookup with another tag reads empty, and a completion skips its write
       when a newer diagonal has written the entry (specification 5.3 and
       5.4). The in-flight table holds the index and the tag, so it compares
       whole diagonals.
     - tb/dispatch ``late_completion_newer_owner`` and the back-to-back
       completions of ``write_forward_stalled_seed``; top-level
       ``newer_diagonal``, which loses the pair on diagonal 10,216 on a copy
       that compares d mod 9,216 only
     - not in the RTL
   * - S-2
     - An SDRAM-domain reset clears both ends of each lane FIFO. Lanes that
       run on until the freeze lands count bases they never had, the lane
       FIFO's dry mark must cover that latency, and a lane below the mark at
       its end with nothing left to move never unfreezes.
     - high
     - Already handled. A lane takes a base only from the word it holds, and
       both feeds stall in the cycle in which either lane has none, so no
       dry mark and no latency exist. RESUME drops the held word and the
       mover restarts at the word of each lane's next base (specification
       7.3, design 2.1 and 2.2). The mover sends a lane's last short burst at
       any level, and a lane past its end stops stalling.
     - top-level ``resets.sdram`` and ``pll_b_loss`` (pairs, counters and
       lane positions after RESUME), which both hang on a copy that restarts
       each lane one word late; the chunk_end cases and ``dr6`` end every
       lane at its last base
     - not in the RTL
   * - S-3b
     - Two slots share a store coordinate, and the store is written there
       between their loads, so a table and the store disagree.
     - high
     - Already handled. A store write over a loaded slot's piece marks that
       slot not loaded (specification 2.3), so only the slot built after the
       write is loaded.
     - top-level ``store_rewrite``; a copy without the overlap rule shows
       slot 0 loaded, 28 extensions against the model's 1 with the fault
       flag set, and a stale pair
     - not in the RTL
   * - S-4
     - ABORT with extensions in flight, then PASS_START on the other buffer:
       a completion of the aborted pass writes the new pass's table or is
       reported in it.
     - high
     - Already handled. ABORT resets the extension units and both ends of
       their FIFOs, and holds the dispatcher and formatter until that reset
       has ended (specification 7.5). Two further guards stand behind it.
       The hold restarts the dispatcher's epoch, and a unit drops a report
       whose epoch differs from that of the last issue taken. The
       dispatcher takes a report only for a busy unit whose issue has left.
     - top-level ``abort_restart``; ``abort_extension``, ABORT during a
       7,936-base left walk with both lanes' extensions issued and none
       reported, which reports a stale pair on a copy without all three
       guards (copies without the reset alone, or without the reset and the
       epoch, still pass)
     - not in the RTL
   * - S-7
     - Read data could be captured in the pad input register on the capture
       clock.
     - medium
     - Not possible. An I/O cell has one clock input, which its input and
       output registers take either true or inverted, and nextpnr-ecp5
       refuses two clocks in one cell. The capture stays in fabric
       (interface specification, section 7.2). A capture on the falling
       edge of sdram_clk can share the cell with the DQ output register.
     - ``runs/io_timing.md`` section 1; the Trellis I/O tile database and
       the packing run of ``runs/structure_review_checks.md``
     - confirmed
   * - S-3
     - Slot 0 holds piece 0 to 255 of a query with limits 0 and 299, slot 1
       piece 256 to 355 of another query with limits 256 and 355. The pieces
       share no coordinate, so a test on the pieces accepts slot 1, yet slot
       0's HSP ends the coverage at 299 inside slot 1's range and suppression
       loses slot 1's HSP.
     - medium
     - The refusal compares query ranges, not pieces (specification
       5.6.1). The first RTL compared pieces and was changed before any
       whole-design run.
     - ``tests/cases/refused/query_overlap`` refused by the model;
       top-level ``slot_limits`` refuses a piece beside slot 0 inside a
       query range over it, which the piece compare accepted; tb/loader
       predicts the flag from the ranges
     - fixed
   * - S-5
     - T = 8, W = 255, a homology in the overlap of two slots. Both units
       release 8 hits on one base, and the second unit's ring reaches 10 or
       11 entries while the arbiter takes the first unit's. A ring mark
       lowered to 9 freezes the front end inside the no-stall load, and the
       queue's mark must drop by four times the added stages.
     - medium
     - Each buffer gets two bounds, its mark above the in-promise peak and
       its mark plus the travel at its own write rate within its depth.
     - with the trees built the ring mark is 18, above the in-promise peak
       of 11, and 18 plus the 14 entries that can follow a crossing fills
       the 32-entry ring exactly (design section 2.3); no run of this case
       was made
     - argued, not run
   * - S-6
     - The predecessor test needs database base p - 1 and query base q - 1,
       and the 21-bit seed carries neither.
     - medium
     - Each seed carries the database base at p - 1 and its lane-range flag,
       and the loader writes the query base before each piece position into
       an 8K x 2 block RAM beside the NEXT lists (design section 3).
     - tb/dispatch random passes with prior bases; tb/front and tb/loader
       check the new fields; top-level pairs equal to the model's
     - fixed
   * - S-8
     - A core reset released at its source at t reaches its loads at t + 3,
       and a port whose ready comes from the source takes a transfer at
       t + 1 while its logic is still in reset.
     - low
     - Each port's ready comes from a leaf of the same tree at the depth of
       the logic behind it.
     - the first-cycle checks after every reset
       (``runs/reset_port_tests.md`` section 5); the start and freeze trees
       are built, and the core reset keeps its one level of copies per
       region (design section 5.3). The SDRAM domain's resets reach the
       unit, the FIFO ends and the abort clear through kept copies one cycle
       deep, and sdram_in_reset follows the copy of the chunk FIFO's end
       (design section 5.1)
     - open
   * - S-9
     - The 70 % fill aim has no budget. At 80 % the grade-8 image holds
       about 66,900 LUT4, and 70 % is 58,550.
     - low
     - Per-unit counts before and after each structural change are recorded
       against the aim.
     - ``make synth`` cell counts by unit in ``runs/area_dispatch.md`` and
       the whole-design records; the dispatcher sized to the suppressed load
       brought the packed design from 83 % to 80 %, and the registered paths
       of attempt Z2 to 81 % (``runs/whole_design_pnr.md`` sections 21
       and 22)
     - open (81 %)
