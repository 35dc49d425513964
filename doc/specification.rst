..  ===========================================================================
..  specification.rst    alzette-blastn datasheet and search rules
..  ===========================================================================

=========================================
alzette-blastn search card: specification
=========================================

1 Design
========

alzette-blastn scans a 2-bit packed nucleotide database chunk held in SDRAM
against up to 32 query pieces of at most 256 bases and returns ungapped
high-scoring pairs (HSPs) to the host over a USB 3 FIFO bridge. The image runs
on a Lattice LFE5U-85F in the CABGA554 package. Release 1.0 is closed on speed
grade 8. Release 2.0 keeps the board, pinout, rates and results on grade 7 and
adds per-slot masks for low-complexity query words.

Two lanes each take one base per 100 MHz core cycle, so the card scans 200
Mbases/s and a 128-Mbase chunk in about 0.67 s. Each lane forms the 11-base word
that ends at its current base and looks it up in all 32 slot word tables in the
same cycle. Exact word hits are counted per lane and slot in a sliding window.
Hits in windows that reach the threshold become seeds. Seeds pass through a hit
queue per lane and a diagonal filter to 16 X-drop extension units on a 75 MHz
clock. The result formatter reports each pair once and holds it until the host
acknowledges it.

The data path contains the units below. The counts, LUT estimates and block
RAM (EBR) figures of the first three columns are the requirements' own. The last
column gives the planned EBR count of this design, which is derived in
section 8.

========================================  =====  ======  =========  =========
Unit                                      Count  LUTs    EBR est.   EBR plan
========================================  =====  ======  =========  =========
Word tables and tag compare               32     9,600   96         96
Window counters and region tags           64     7,700   0          0
Hit queues and arbiters                   2      5,000   4          12
X-drop extension units                    16     16,000  24         24
Diagonal filter and result formatter      1      3,000   4          58
SDRAM controller and chunk mover          1      2,500   4          4
Bridge interface and register bus         1      2,500   4          5
Query loader                              1      1,500   1          2
Clocks, resets and counters               1      1,500   1          1
Total                                            49,300  138        202
========================================  =====  ======  =========  =========

The device has 83,640 LUT4 and 208 EBR of 18 kbit. The LUT figures are
estimates, and the design is neither padded nor cut to meet them.

2 Data formats
==============

2.1 Bases and packing
---------------------

Bases are coded A = 0, C = 1, G = 2 and T = 3. Sixteen bases are packed into one
32-bit word, and base k of a word (k = 0 to 15) occupies bits 2k+1 to 2k. Base i
of a chunk is base i mod 16 of chunk word i div 16. The query store uses the
same packing.

2.2 Positions, words and diagonals
----------------------------------

A database position p is the index of a base in the current chunk, from 0 to
N - 1, where N is the chunk length (CHUNK_LEN, 11 to 2^27). A query coordinate q
is an address in the 8,192-base query store. The word at database position p is
the 11 bases p to p + 10 (a word never crosses the chunk end), packed as the
22-bit value

    w = base[p] << 20 | base[p+1] << 18 | ... | base[p+10]

so a shift register that takes each new base into its two low bits holds the
word that ends at that base. Query words are formed the same way.

A seed pairs a database word at position p with an equal query word at
coordinate q. Its diagonal is d = p - q, a signed value from -8,191 to
2^27 - 1.

2.3 Query store and slots
-------------------------

The host writes whole queries into the query store at coordinates it chooses,
so overlapping pieces of one query share coordinates. Each of the 32 slots then
views one piece of the store through four values.

==========  ======  ==================================================
Field       Bits    Meaning
==========  ======  ==================================================
BASE        13      store coordinate of the piece's first base
LENGTH      9       piece length in bases, 11 to 256
QUERY_LO    13      first store coordinate of the query the piece is from
QUERY_HI    13      last store coordinate of that query
==========  ======  ==================================================

A slot must satisfy QUERY_LO <= BASE and BASE + LENGTH - 1 <= QUERY_HI <= 8,191.
A store write that overlaps the piece of a loaded slot marks that slot not
loaded, so a table is never left built from bases that the store no longer
holds. Overlap is counted in whole store words of 16 bases, and SLOT_STATUS
shows the loader's flag (interface specification, section 3, rule 11). The
extension units' copies of the store are written before the store write is
acknowledged, and they are written again from the master store after every
ext-domain reset.
Piece positions run from 0 to LENGTH - 1, and piece word positions from 0 to
LENGTH - 11. Extensions stop at QUERY_LO and QUERY_HI, so they cross piece
boundaries inside one query but never enter another query.

3 Word tables
=============

3.1 Hash
--------

Each lane hashes its word once with a fixed invertible map over GF(2). With x
a 22-bit value, the steps are

    x = w
    x = x ^ (x >> 11)
    x = x ^ ((x << 6) & 0x3FFFFF)
    x = x ^ (x >> 9)
    h = x

Each step is invertible, so h determines w. The tag is h[21:10] (12 bits) and
the base set index is h[9:0].

3.2 Hash selects and sets
-------------------------

Each slot has a 3-bit hash select s. Its set index is

    set = h[9:0] ^ P_s(h[21:10]),   P_s(t)[j] = t[(j + s) mod 12] for j = 0 to 9

Because the set and the tag together still determine h, and so w, the tag
compare is exact.

3.3 Row format
--------------

A slot table has 1,024 rows of 54 bits, held in three EBR configured as
1,024 x 18 that are read together. Row fields are listed below, from bit 0.

=========  =======  ===================================================
Bits       Field    Meaning
=========  =======  ===================================================
11:0       TAG0     tag of way 0
19:12      POS0     first piece position of way 0, 255 when empty
31:20      TAG1     tag of way 1
39:32      POS1     first piece position of way 1, 255 when empty
51:40      TAG2     tag of way 2
53:52      PTR2     third-way register holding way 2's position, 3 when empty
=========  =======  ===================================================

Each slot has three third-way registers THIRD[0] to THIRD[2] of 8 bits. A
lookup hits when a non-empty way holds the word's tag, and then gives that
way's first piece position (for way 2, THIRD[PTR2]). At most one way can hold a
given tag. Each distinct word of a piece is stored once, at its first position.

3.4 Next-occurrence list
------------------------

Each slot has a next-occurrence list NEXT[0..255] of 8-bit entries. For a word
that occurs at piece positions i1 < i2 < ... < ik, NEXT[i1] = i2, ..., NEXT[ik] =
255. Entries at positions that start no word hold 255.

3.5 Table build
---------------

The query loader builds a slot from the query store. It walks the piece word
positions i = 0 to LENGTH - 11 in order, keeps the first position of each
distinct word and chains later positions through NEXT. It then tries hash
selects s = 0 to 7 in turn and keeps the first one for which no set holds more
than three distinct words and at most three sets hold three. Within a set, ways
are filled in order of the words' first positions (way 0 first). The sets that
hold a third word are given THIRD registers 0, 1 and 2 in order of that word's
first position.

If no select fits, the slot is marked failed and its table is left empty, so it
never hits. SLOT_STATUS reports the outcome and the select used (section 11).
With about 246 distinct words all eight selects fail for about 5 pieces in a
million (2 in 400,000 random 256-base pieces with the model), and the host then
moves the piece boundary. Selects whose rotations repeat are avoided because
they add no independent tries.

In release 2.0 each slot also has a 256-bit mask of piece word positions. A
masked word is left out of the table and the list as if it were absent.

4 Lanes and windows
===================

4.1 Lane ranges
---------------

The host sets the chunk length N, the midpoint MIDPOINT and the guard G. The
lanes cover the ranges below, and each lane forms words only from bases inside
its own range.

=======  ================================  ===========================
Lane     Bases scanned                     HSP starts owned
=======  ================================  ===========================
0        0 to min(N, MIDPOINT + G) - 1     below MIDPOINT
1        max(0, MIDPOINT - G) to N - 1     at MIDPOINT and above
=======  ================================  ===========================

G must be at least the longest query span plus W plus 10, so that every HSP
that reaches the midpoint has its seed inside lane 1's range. Lane 1's windows
start empty at its first base and its filter holds no coverage from before it,
so the two lanes can still differ near the midpoint. The model measures that
difference against a one-lane search (section 12). MIDPOINT must lie in 1 to
N - 1. A lane that has passed its last base feeds invalid
bases, which form no word and no hit, so the other lane can finish.

4.2 Hits
--------

A hit of lane L and slot s at database position p is a word of lane L's range
that is found in slot s's table. It carries the first piece position (qpos) of
that word. A word with several query positions gives one hit, so hits are
counted per database position.

4.3 Window qualification
------------------------

With threshold T (1 to 8) and window W (T to 255 bases), the hits of one lane
and slot, taken in order of position, are qualified as follows. A hit is
qualified when it is one of T consecutive hits of that lane and slot whose first
and last positions differ by less than W. Each qualified hit is released exactly
once, at the release position r, which is the position of the last hit of the
first such group that contains it. Hence r - p lies in 0 to W - 1. With T = 1
every hit is released at its own position, which is the unfiltered reference.

The window unit keeps the last T - 1 hits of its lane and slot with a sent flag
each. When a hit arrives at position y, the group of the last T hits is
qualified if y minus the oldest of them is less than W, and every unsent hit of
the group is then released, oldest first.

Each window unit also counts qualified regions for its lane. A release that
follows no release of the same unit within W positions starts a new region.
The count is a statistic only; the region's start is not kept.

4.4 Seed order
--------------

Seeds of one lane are taken in the queue order, which is a rule of the design
rather than a property of the arbiter: ascending release position r, then
ascending slot, then ascending position p. The two lanes have separate queues
and filters, and no order holds between them.

The lockstep front end keeps this order through its release log. Each front-end
cycle that releases any hit appends its release vector (one bit per slot) and
its release position to the lane's log, and the arbiter drains the pending
buffers in log order, up to four seeds per cycle into four queue banks. The
grade-7 image may restructure the arbiter as long as the order holds.

5 Dispatcher and diagonal filter
================================

5.1 Expansion
-------------

The dispatcher expands each seed (lane, p, slot, qpos) into one seed per
occurrence of its word in the slot's piece, following NEXT from qpos in list
order. Occurrence i gives the query coordinate q = BASE + i. The expanded seeds
keep the order of their seeds.

A valid list visits at most the positions 0 to 254, so it reaches the end mark
within 254 steps. A walk that has taken 255 steps without reaching it follows a
corrupt list. The dispatcher expands the occurrence that step 255 reaches, then
stops the walk and discards the rest of that seed's expansion. The stop is a
fault and is counted with the seed word mismatches of section 6.1.

5.2 Filter rule
---------------

Each lane's filter keeps, for each diagonal d, a coverage interval C(d) of
query coordinates, which is empty at pass start. Expanded seeds of the lane are
processed in order, and the result must equal the following, with every
extension taken to finish at once.

1. The seed word covers q to q + 10. If C(d) is not empty and contains both
   ends, the seed is dropped.
2. Otherwise the seed is extended (section 6). Its HSP covers query coordinates
   qs to qe.
3. C(d) is first cut to its live part, the coordinates at or above
   L = max(0, q - W + 1). If C(d) ends below L it becomes empty, and if it
   starts below L its start becomes L. C(d) then becomes the hull of what is
   left and [qs, qe], or [qs, qe] when nothing is left.
4. The HSP is then offered to the result formatter (section 7).

Coverage is recorded for every extended seed, including those whose HSP is not
reported. A later seed of the lane lies at or above L on this diagonal,
because it is released at or after this seed's release and r - p is below W,
so the cut never changes a later decision about a word inside an earlier HSP.
Every HSP contains its seed word, and a seed is extended only when its word is
outside every earlier HSP's live part, so no pair is ever reported twice by
one lane.

The hull is needed because seeds of different slots are released out of
position order. A seed can be released up to W - 1 positions after a later seed
of another slot on the same diagonal, so a coverage end alone would drop a late
seed whose word lies below a newer HSP. The hull loses a seed only when its
word falls into a gap between two HSPs of the hull, and the cut keeps every
such gap within W positions of the seed that formed the hull. Without the cut,
a hull could join HSPs of different queries thousands of bases apart on one
diagonal. The model counts the seeds the hull loses against an exact interval
set (section 12).

5.3 Diagonal table
------------------

Each lane's diagonal table has M = 9,216 entries indexed by d mod M (taken as
a non-negative residue). An entry holds a 14-bit tag, floor(d / M) plus 2, and
the interval [cs, ce] of 13 bits each, 40 bits in all. The tag runs from 1 for
the lowest diagonal (-8,191) to 14,565, and 0 marks an empty entry. The
table is cleared before each pass starts. A lookup whose tag differs from the
seed's own reads as empty.

A seed released at r has r - W < p <= r and 0 <= q <= 8,191, so its diagonal
lies in r - W - 8,190 to r. Seeds are processed in ascending r, so once a seed
on d + M has been processed no later seed can lie on d, since M exceeds
W + 8,191. Two live diagonals therefore never share an entry, and an entry that
holds an older tag is free.

5.4 Extensions in flight
------------------------

Up to 16 extensions are in flight, one per unit. Each has an entry in the
in-flight table holding its lane, diagonal, the seed's query coordinate, the
coverage C(d) read when it was issued and the unit's published best right end.
While an extension is in flight on a diagonal, a later seed of that lane and
diagonal is dropped at once if its word starts at or after the extending seed's
word and ends at or before the published end, or lies inside the captured C(d).
Both sets are contained in the coverage that the seed would meet after the
extension finished, so the early drop is exact. Any other seed of that lane and
diagonal waits in the dispatcher, in order, until the extension completes.
Seeds on other diagonals may pass it.

When the extension completes, its entry forms the new coverage from the
captured C(d) and the HSP by rule 3 of section 5.2, and resolves the waiting
seeds of that diagonal against it first. The table update is a read, modify
and write over two cycles, so its written entry must be forwarded to the next
update's read, to a lookup of the same entry in the same cycle and to a
decision held by a stall, and the in-flight entry stays visible to decisions
until its write has landed. The dispatcher's protocol model shows a wrong
decision without each of these paths. The table entry is written only when it still holds the
diagonal's own tag, an older tag or nothing. When a newer diagonal already owns
it, no later seed can lie on d (section 5.3), so the write is skipped, and the
coverage lives in the in-flight entry until its waiting seeds are resolved.

5.5 Extension reset
-------------------

An ext-domain reset returns every unit to idle. The dispatcher keeps the seed
of each in-flight entry and issues it again when the units are back, with a new
epoch, and completions of an older epoch are dropped. The results do not
change.

5.6 Exact-run suppression
-------------------------

Inside an exact run of a homology each base can give a seed on the same
diagonal, and the filter drops every one of them after the first. The
dispatcher therefore drops such seeds ahead of the filter. An expanded seed of
lane L and slot s at database position p and query coordinate q is suppressed
when all of the conditions below hold. Together they mean that (p - 1, q - 1)
is also an expanded seed of slot s in lane L.

1. q - 1 lies in slot s's piece, that is q - 1 >= BASE.
2. p - 1 lies in lane L's range (section 4.1).
3. Database base p - 1 equals store base q - 1.
4. The word at piece position q - 1 - BASE is not masked in slot s.

Condition 4 holds in release 1.0, which has no masks. With masks it is part of
the test, because a masked word gives no seed. For example, with T = 1, store
bases 0 to 10 A and base 11 G, and piece position 0 masked, the filter extends
(101, 1). A test on the bases alone would drop it and then every later seed of
the run, so nothing would be reported.

The rule changes no result, provided that slots which share store coordinates
carry the same query limits (section 5.6.1). The argument takes the seeds of
one lane in queue order, with d = p - q.

1. The hit at p - 1 is released no later than the hit at p. The conditions
   make the word at p - 1 a hit of slot s, so the two are consecutive hits of
   the lane and slot. If the first qualifying group of p
   starts at p, the group shifted back by one hit starts at p - 1, ends before
   p's release and spans less, so it qualifies first. Queue order (section
   4.4) therefore takes the predecessor first, and its expansion reaches q - 1
   through NEXT.
2. After the predecessor, C(d) contains at least [q, q + 9]. Either the
   predecessor was dropped because C(d) held its word [q - 1, q + 9], or it
   was extended and its HSP was added. A seed taken in between is released no
   later than the seed at p, so its position is below p + W, and its cut (rule
   3 of section 5.2) starts C(d) at q at the highest and leaves its end.
3. The end of C(d) is the end of some HSP on d. If it lies beyond q + 9, C(d)
   already contains the seed word. If it is q + 9, the HSP's right side has
   its best score at q + 9, from a step or from the seed word.
   The next pair (p + 10, q + 10) belongs to the seed word of p, so it lies in
   the chunk and matches. It also lies in the query, because the HSP's slot and
   slot s share coordinate q + 9 and so carry the same QUERY_HI, which is at
   least q + 10. The right side therefore takes the pair and its best end
   moves to q + 10 or beyond, so C(d) contains [q, q + 10] and the filter
   would drop the seed.

A dropped seed leaves C(d) as it was, so by induction over the queue order the
filter holds the same coverage with and without the rule, and the two give
the same extensions and pairs. The argument holds equally for T = 1, for one
lane over the whole chunk and for an exact interval set in place of the hull.
The stop report counts suppressed seeds with the seeds that the filter drops,
so its count is also the same with and without the rule.

5.6.1 Query limits of slots that share coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots s and t share store coordinates when their query ranges meet:

    QUERY_LO(s) <= QUERY_HI(t)   and   QUERY_LO(t) <= QUERY_HI(s)

Slots whose pieces share a coordinate, BASE(s) <= BASE(t) + LENGTH(t) - 1 and
BASE(t) <= BASE(s) + LENGTH(s) - 1, always meet in this sense, because each
piece lies inside its own query range. A test on the pieces alone is not
enough. With slot 0 holding piece 0 to 15 of a query 0 to 89, slot 1 holding
piece 50 to 90 of a query 0 to 200, and an exact copy of store bases 0 to 99
in the database, slot 0's HSP ends C(d) at 89 inside slot 1's piece, and
suppression would drop the seed at q = 80 that the filter extends to
[0, 99].

SLOT_LOAD of slot s is refused with BAD_ARG when s shares store coordinates
with a loaded slot t (SLOT_STATUS bit 0 set, t not s) whose QUERY_LO or
QUERY_HI differs from the command's. A refused SLOT_LOAD changes nothing, so
the slot keeps its previous table and status. Without the refusal, step 3
fails. With T = 1 and W = 1, slot 0 at BASE 0, LENGTH 20 under limits 0 and
19, slot 1 at BASE 0, LENGTH 40 under limits 0 and 39, and store bases 0 to 39
copied to database position 100, slot 0's HSP ends C(d) at 19. The filter then
extends slot 1's seed (110, 10) to [0, 39], but suppression drops it because
(109, 9) is a seed of slot 1, and one HSP is lost. A host that writes each
query once at its own coordinates and loads every piece under that query's
limits never meets the refusal.

The card has no unload command. A slot leaves the loaded set when a STORE_WRITE
overlaps its piece (section 2.3), when its own next SLOT_LOAD starts, when that
build fails, and at every core reset. Only loaded slots are tested against.
After a STORE_WRITE has unloaded slot t, a slot under other limits over t's
query range can therefore be loaded, and a later SLOT_LOAD of t is refused in
its turn. The rule never refuses a STORE_WRITE, and a store write changes no
slot's limits.

5.6.2 Faults
~~~~~~~~~~~~

The argument needs the predecessor to reach the filter and either be dropped
or leave its coverage. Two faults break this. An upset in an extension unit's
copy of the query store can make the predecessor's seed word check fail
(section 6.1), so no coverage is recorded. A corrupt NEXT list can end before
q - 1 - BASE, so the predecessor is never expanded. In both cases the filter
without the rule would extend (p, q) or a later seed of the run, while the rule
drops every later seed of the run, and the run's HSP is lost. The pairs of a
pass with such a fault can therefore differ from those of the same pass
without the rule. A word check failure is counted in FAULTS, but a list that
ends early is not detected.

6 Extension
===========

6.1 Scoring
-----------

The score registers are REWARD (R, 1 to 15), PENALTY (P, 1 to 15) and XDROP
(X, 1 to 255). A matching base pair scores +R and a mismatching pair -P. Each
extension first checks that the seed word matches exactly. A mismatch is a
fault. It is counted, the seed is discarded, and no coverage is recorded.

The seed word scores S0 = 11R. The right side then walks i = 1, 2, ... over the
pairs (p + 10 + i, q + 10 + i) and the left side walks j = 1, 2, ... over
(p - j, q - j), each from a running score of 0. On each side the unit keeps the
best running score and the step at which it was first reached, which is 0
before the first step. A step that raises the running score strictly above the
best moves the best. The side stops, without taking the next pair, when the next
pair would lie outside the chunk (below 0 or above N - 1) or outside the query
(below QUERY_LO or above QUERY_HI). It also stops after a step that leaves the
running score more than X below the best.

The loop state is the drop, the best score minus the running score, which is
0 to X + P. On a match the drop becomes max(drop - R, 0), and the best end
moves when drop - R is negative. On a mismatch the drop grows by P.

6.2 HSP
-------

With best steps bi (right) and bj (left) and best scores sr and sl, the HSP is

=========  ===============================
Field      Value
=========  ===============================
qs         q - bj
qe         q + 10 + bi
ds         p - bj
length     qe - qs + 1 (11 to 8,192)
score      S0 + sr + sl
=========  ===============================

The right side takes two pairs per 75 MHz cycle and the left side one. The best
right end is published to the in-flight table as it moves.

7 Results
=========

7.1 Reporting
-------------

An HSP from lane L is reported when all of these hold:

1. lane L owns its start ds (section 4.1);
2. REPORT_LO <= ds < REPORT_HI (the report window);
3. score >= REPORT_MIN.

The host uses the report window for chunk overlaps, with the same margin as
the guard. The reported set of a pass is exact and is what the model gives.
The order of results and the indices they carry depend on extension timing and
are not part of the comparison.

7.2 Retention and acknowledgement
---------------------------------

Each result carries a running index, from 0 at pass start. The formatter keeps
every result in a retention buffer of 4,096 records until the host
acknowledges it. ACK n acknowledges every result with an index below n. When
4,096 results are held, the formatter stops taking completions, which backs up
the extension units and the queues and finally freezes the front end. Such
stalls are counted.

The host must acknowledge at least every 1.5 ms, and an acknowledgement must
reach the card within 0.5 ms of the last result it covers leaving the card.
Every result is then acknowledged within 2 ms of being sent, which covers the
densest case allowed without stalls, back-to-back 100-base homologies in both
lanes. They give 2 x 10^6 HSPs/s, so at most 4,000 results are held.

7.3 Stop and resume
-------------------

A pass stops (freezes) in three cases. If the bridge clock stops, the
watchdog freezes the pass and resets the bridge domain (section 9.2). If the
transmit side has had a word waiting that the bridge did not take for
HOST_TIMEOUT, only result output stops and the pass freezes, with no bridge
reset. A host that pauses while the card has nothing to send is not seen. An SDRAM-domain reset also freezes the
pass (section 9.3). In every case the tables, the query store, the chunks, the
retention buffer and every counter stay, and SDRAM refresh goes on unless the
reset stops PLL B. The lanes take no base while the pass is frozen, so the
lane positions in the stop report stay as they are from the first report of
the freeze until RESUME. Seeds released can still rise for up to 1,210 core
cycles (12.1 us) after the pass enters FROZEN, while the seeds found before
the freeze reach the queue: each lane can hold up to 1,184 of them in its
window units and its arbiter's entry buffers, and the arbiter writes at
least one per cycle (design document, section 2.5). A frozen pass never ends by itself, even when its last
extension completes while it is frozen.

The host then reads the stop report (interface specification, section 5), which
gives the stop reason, where each lane stopped, the results held, the highest
index sent in the pass and the committed words of each chunk buffer. It acknowledges what it
has received and sends RESUME. The card sends every unacknowledged result
again, oldest first, and continues the pass. After an SDRAM-domain reset the
chunk mover restarts each lane at the word that holds the lane's next base,
and the lane skips the bases before it, so no base is lost or taken twice. No
FPGA reconfiguration is needed.

7.4 Pass end
------------

A pass ends when both lanes have passed their last base, every queue is empty,
every extension has completed and every result has been sent. The card then
sends a pass report. RESUME in the DONE state sends every unacknowledged
result again, so results that a restarted host lost after the pass ended can
still be had. A new pass can start once every result of the previous one is
acknowledged.

7.5 Abort
---------

ABORT stops the lane feeds and the chunk mover, empties the lane FIFOs,
resets the extension units and clears the dispatcher and the formatter. Words
and reports of the aborted pass therefore never reach the next one. PASS_START
is answered with BUSY until the front end, the dispatcher and the extension
units are idle and the lane FIFOs are empty.

The extension units go through the same ext-domain reset as after EXT_RESET,
and the other units are held until that reset has ended and the mover has
stopped. A RESULTS frame that was open when ABORT arrived is completed. The
time for which PASS_START stays BUSY and the stop report after ABORT are given
in the interface specification, section 3.

8 Memories
==========

The planned block RAM is listed below. Each EBR holds 18 kbit and can be
configured as 16K x 1, 8K x 2, 4K x 4, 2K x 9, 1K x 18 or 512 x 36 (a pseudo
dual-port memory at 36 bits).

===================================  ============  =====  =====================
Memory                               Geometry      EBR    Note
===================================  ============  =====  =====================
Word tables, 32 slots                1K x 54       96     3 per slot
Next-occurrence lists, 32 slots      8K x 8        4      slot and position
Query bases before list positions    8K x 2        1      exact-run test
Hit queue banks, 2 lanes x 4         512 x 36      8      21-bit seeds
Extension query copies, 16           8K x 2        16     one per unit
Extension database blocks, 8 pairs   512 x 36      8      2 blocks per unit
Diagonal tables, 2 lanes             9,216 x 40    42     9 + 9 + 3 per lane
Retention buffer                     4,096 x 72    16
SDRAM lane, host and fetch FIFOs                   4
Bridge receive and transmit FIFOs                  4
Command payload buffer               512 x 32      1      parser
Master query store                   8K x 2        1
Loader select counts                 1K x 18       1      build scratch
Total                                              202    of 208
===================================  ============  =====  =====================

The counters of the stop report are read into its frame word by word as
the frame is sent, so no snapshot memory is used (interface description,
section 5).

The diagonal table and the retention buffer exceed the requirements' estimate
for the filter and formatter, because the hull, the tag and the 2 ms
acknowledgement window need them (design review, DR-5 and the second review's
cases 1, 4 and 6).

9 Clocks and resets
===================

9.1 Clocks
----------

Three PLLs are used. One VCO in 400 to 800 MHz cannot give 100, 75 and
133.33 MHz together, so PLL A runs its VCO at 600 MHz for the core and
extension clocks and PLL B at 533.33 MHz for the SDRAM. PLL C takes the bridge
clock from its dedicated input pin and returns it through the global network
with its feedback, so the bridge pad registers see it in phase with the pin.
Without it the clock network delay costs the bridge bus its output setup and
input hold margins (interface specification, section 7.1).

===========  ===========  ============================  =========================
Clock        Frequency    Source                        Logic
===========  ===========  ============================  =========================
osc_clk      25 MHz       oscillator pin W25            watchdog, reset sequencer
core_clk     100 MHz      PLL A, 600 / 6                front end, queues,
                                                        dispatcher, filter,
                                                        formatter, loader,
                                                        parser, registers
ext_clk      75 MHz       PLL A, 600 / 8                extension units
sdram_clk    133.33 MHz   PLL B, 25 x 16 / 3            SDRAM controller, mover
sdram_rclk   133.33 MHz   PLL B, 101.25 degrees later   read data capture
bridge_clk   100 MHz      bridge device through PLL C,  bridge FIFO interface
                          may stop
===========  ===========  ============================  =========================

Every crossing between these clocks is an asynchronous FIFO with Gray-coded
pointers, a two-flop synchronizer for a level, or a toggle handshake. core_clk
and ext_clk are crossed as asynchronous although they share a PLL.

9.2 Bridge clock loss
---------------------

The watchdog counts edges of the bridge clock pin on osc_clk, because PLL C
can run on for a while without its reference. When none is seen for
LOSS_TIME, or PLL C loses lock, it freezes the pass, holds the bridge domain in reset with both ends
of every bridge FIFO, and drives the bridge device's RESET_N low once for
RESET_TIME. A bridge device commonly stops its clock during reset, so the
watchdog then only waits. When bridge_clk has run for STABLE_TIME after the
end of the pulse, with PLL C locked, it releases the bridge domain without
another pulse. A clock stop or PLL C unlock in that wait only restarts the
count. A later loss starts the sequence again.
The three times are fixed: LOSS_TIME 10 us, RESET_TIME 1 ms, STABLE_TIME 1 ms.

9.3 Resets of one domain
------------------------

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain is a handshake. The surviving side holds its ready low, both ends of
every FIFO between the two domains are reset together, and requests carry an
epoch so that data returned from before the reset is dropped.

===========  ==========================  ========================================
Domain       Reset by                    Effect
===========  ==========================  ========================================
bridge       bridge clock lost,          bridge FIFOs and the parser's partial
             BRIDGE_RESET command        frame cleared, pass frozen, results sent
                                         again after RESUME
core, ext    PLL A unlock, SOFT_RESET    pass aborted, registers to reset values,
             command                     slots marked not loaded, query store
                                         and SDRAM contents kept, bridge FIFOs
                                         kept by SOFT_RESET
ext alone    EXT_RESET command           seeds in flight issued again, results
                                         unchanged
sdram        PLL B unlock, SDRAM_RESET   controller initialised again within the
             command                     refresh interval, lanes and fetches
                                         request again, a chunk write in
                                         progress is aborted and flagged
osc          power-on                    everything
===========  ==========================  ========================================

SOFT_RESET keeps the receive and transmit FIFOs of the bridge and the
transmit side of the host unit, so it loses no word in either direction. Every
card frame queued before the core reset reaches the host, and every command
queued behind SOFT_RESET is answered after it. The wait before the reset is
bounded by HOST_TIMEOUT from the ACK (interface specification, section 3,
rules 7, 8 and 10). A core reset after power-on or a PLL A unlock clears both
FIFOs, because the core clock cannot be trusted then. A chunk-write frame cut
by a PLL A unlock is dropped without a response or the abort flag, and the
next frame at the committed count is committed.

After an SDRAM-domain reset the committed word count of each buffer stays at
the last write the controller confirmed. The aborted frame is answered with an
error, and every later chunk-write frame whose offset is not the committed count
is rejected, so the host restarts from the count in the stop report. A frame at
offset 0 first sets the buffer's count to 0, so a restart of a buffer that
held an older chunk never leaves the old count standing. The count is 0 from
the admission of that frame, also when an SDRAM-domain or core reset
overtakes the clear on its way to the controller, and both resets keep it at 0
until a later frame at offset 0. A pass running at the
reset is frozen with reason SDRAM_RESET and continues after RESUME (section
7.3). Refresh stops while PLL B is unlocked, so an unlock that lasts longer than
the device's refresh interval (64 ms, less the 2.6 ms of slack the controller
keeps) can lose chunk data. The card cannot detect that loss, and the host
must write the chunks again after such an unlock.

10 Rates and budgets
====================

The budgets below are taken at two loads. The average load is 2 % planted
coverage spread over the chunk. The densest load that must not stall is
back-to-back 100-base homologies in both lanes at once, which gives
2 x 10^6 HSPs/s for as long as the cluster lasts.

1. Lanes: 2 x 100 MHz x 1 base = 200 Mbases/s while no freeze occurs. A pass
   of N bases takes N/2 + G cycles plus the pipeline fill. With the largest
   guard (8,192 + 255 + 10 = 8,457) and N = 2^27 the overhead is 8,457 in
   2^26 cycles, 0.013 %.
2. Extension: at the densest load at least 2 x 10^6 extensions/s run, one per
   homology. Each takes the fetch latency, about 55 cycles for 110 bases to the
   right at two per cycle and about 10 cycles to the left, so about 100 to
   250 cycles at 75 MHz, which keeps 2.7 to 6.7 of the 16 units busy. At the
   average load (2 % coverage of 256-base homologies) about 23,000
   extensions/s run, under 0.1 of one unit.
3. SDRAM: 133.33 MHz x 4 bytes = 533 MB/s peak, and 70 % of it is 373 MB/s.
   Lane reads need 50 MB/s and the next chunk 50 MB/s. Extension fetches are
   one or two 32-byte blocks per extension, so 64 to 128 MB/s at the densest
   load and under 2 MB/s at the average load. Refresh takes about 1.5 % of the
   time. The total of 164 to 228 MB/s stays under 70 % of the peak, and even
   with every burst on a new row (about 16 cycles each) the capacity is about
   265 MB/s. The fetch port has the lowest priority, so a cluster slows
   extensions before it slows the lanes or the host.
4. Bridge: 400 MB/s peak against 50 MB/s of chunk data and 32 MB/s of results
   at the densest load (16 bytes a result), under 1 MB/s at the average load.
5. Hit queue: each lane's four banks hold 2,048 seeds of 21 bits (release
   offset 8, slot 5, qpos 8), against about 150 core cycles of waiting at up to
   2 seeds per cycle.
6. Retention: at 2 x 10^6 results/s and at most 2 ms from sending to
   acknowledgement (section 7.2), 4,000 results are held against 4,096.
7. Filter load: at the densest load 0.85 expanded seeds per lane and core
   cycle reach the filter without exact-run suppression (section 5.6) and
   0.040 with it. With the rule at most 10 reach one lane's filter in any 47
   core cycles, 18 in 147 and 25 in 247. These figures come from the model on
   the full-length clustered case (make model-full on commit ab3f1ef).

11 Registers
============

The register map, command set, result record and stop report are given in the
interface specification. The values that the search rules use are repeated
here with their ranges.

============  =====  ==============  =====================================
Register      Bits   Range           Use
============  =====  ==============  =====================================
WINDOW        8      T to 255        window W
THRESHOLD     4      1 to 8          threshold T
REWARD        4      1 to 15         match score R
PENALTY       4      1 to 15         mismatch score P (subtracted)
XDROP         8      1 to 255        X-drop X
REPORT_MIN    17     0 to 2^17 - 1   report threshold
GUARD         14     0 to 16,383     guard G
CHUNK_LEN     28     11 to 2^27      chunk length N
MIDPOINT      27     1 to N - 1      lane ownership split
REPORT_LO     27     0 to 2^27 - 1   report window start
REPORT_HI     28     0 to 2^27       report window end (exclusive)
============  =====  ==============  =====================================

12 Model
========

The bit-exact C++ model in model/ implements sections 2 to 7 and gives the
expected pairs for a chunk, a query store, the slots and the registers. It can
also run with T = 1, with one lane over the whole chunk, and with an exact
interval set in place of the hull, and it reports the pairs that each of these
finds and the filtered search does not.

The model applies exact-run suppression (section 5.6) by default and refuses a
case whose loaded slots break the query-limit rule. It can run without the
rule, compare the pairs and extensions of the two runs, and plant an upset in
the extension units' copy of the store or a false end mark in a NEXT list to
show the loss of section 5.6.2.
