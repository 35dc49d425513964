<!-- ======================================================================== -->
<!-- ooc_dispatch.md    Out-of-context timing of the dispatcher and formatter -->
<!-- ======================================================================== -->

# Dispatcher and formatter, out-of-context timing on grade 8

## 1 Result

The formatter meets the 133 MHz aim (135.57 MHz). The dispatcher does not meet
it. Runs 1 to 3 below left it at 78.03 MHz. After the restructuring of section 4
it reaches 121.49 MHz on its best placer seed (run 6), which meets the 100 MHz
core clock but stays an open miss against 133 MHz. Both units were synthesized with `synth_ecp5 -nowidelut`
and placed alone with

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133

on the default placer seed. The `dispatch-ooc` target of `tb/dispatch/Makefile`
repeats these runs and fails while either unit misses 133 MHz.

The table below gives the utilization and Fmax of each run, as nextpnr reports
them. Total LUT4 is nextpnr's count of logic, carry and distributed-RAM LUTs.

| Run | Unit       | LUT4 logic | LUT4 total | FF    | EBR | Fmax (MHz) | Place and route |
|-----|------------|-----------:|-----------:|------:|----:|-----------:|----------------:|
| 1   | dispatcher |      6,579 |      9,345 | 3,384 |  46 |      72.13 | 3 min 45 s      |
| 2   | dispatcher |      6,168 |      8,550 | 3,435 |  46 |      61.01 | 3 min 25 s      |
| 3   | dispatcher |      6,155 |      8,557 | 3,479 |  46 |      78.03 | 4 min 05 s      |
| 1   | formatter  |        489 |        907 |   311 |  16 |      88.99 | 11 s            |
| 2   | formatter  |        513 |        943 |   395 |  16 |     135.57 | 14 s            |

The first synthesis of the dispatcher, before run 1, gave 12,917 LUT4, 5,240 FF
and 90 EBR and was not placed. Yosys mapped the 9,216 x 40 diagonal table to 46
block RAMs with about 770 LUTs of output multiplexing per lane, because one port
both read and wrote. Synthesis also built 16:1 multiplexers for every in-flight
field that is read by unit number. The table is now built from nine 1K x 36
banks and three 4K x 4 banks per lane, 21 EBR, with the memories marked
`no_rw_check`. A bank that is not addressed clears its output register, so the
banks are ORed together. The read-modify-write of the entry tag was replaced by
a superseded flag in each in-flight entry, set when a newer diagonal writes the
same index. Fields that are read by unit number are kept in distributed RAM.
The EBR count, 21 per lane plus 4 for the next-occurrence lists, now matches the
plan in the specification.

## 2 Dispatcher runs

Run 1 was limited by completion handling, which did everything in one cycle.
The merged coverage went through the wait-buffer compares, the oldest-survivor
pick, a distributed-RAM read and the allocation multiplexer into the RAM copies
of the in-flight table.

    Info: 2.91 ns logic, 10.95 ns routing
    ERROR: Max frequency for clock 'clk': 72.13 MHz (FAIL at 133.00 MHz)

For run 2 the resolution was split into a select cycle, which registers the
drop and survivor masks, and a resolve cycle. Queue credits were returned one
cycle after the pop, and the four comparators of each wait entry were shared in
pairs. The sharing put the progress path through the report-validity decode, the
bound multiplexer, the compares, a popcount and the 32-bit drop counter, so run
2 was slower.

    Info: 5.25 ns logic, 11.14 ns routing
    ERROR: Max frequency for clock 'clk': 61.01 MHz (FAIL at 133.00 MHz)

For run 3 the report validity is checked when the report is taken. The progress
broadcast to the waiting seeds is registered, which only delays their drop. The
counter increments are registered, so the counters trail by one cycle. Run 3 is
limited by the walk through the next-occurrence list. The block RAM output
(4.26 ns clock-to-output without an output register) decides whether the chain
continues, and that decision pops the input buffer.

    Info:   clk-to-q  4.26  4.26 Source next_list.memory.0.1.DOB1
    Info: 5.34 ns logic, 7.47 ns routing
    ERROR: Max frequency for clock 'clk': 78.03 MHz (FAIL at 133.00 MHz)

## 3 Remaining causes

The paths below were not fixed in these runs. They were found by reading the
three critical paths and the placer's slack histogram, which still shows about
4,000 endpoints below zero at 133 MHz. The list is what was reasoned from the
structure. Only the first path of each run was read from a report.

1. The next-occurrence walk needs the list output to be registered. A chained
   occurrence will then take two cycles, while the first occurrence of every
   seed keeps one cycle.
2. The decision stage computes the drop, wait or extend outcome and the
   resulting fire in one cycle. The fire then drives the allocation write
   enables of five distributed-RAM copies, the wait-buffer insert, the read
   stage, the table read enable and the queue pop. A small lookup buffer
   between the table read and the decision will take the pop and the table read
   off the fire. The in-flight lookup then moves to a separate stage before the
   decision, with the same-diagonal forwarding that the read stage has now.
3. The slot configurations arrive as 32 plain inputs. The BASE multiplexer of
   each lane and the QUERY_LO/QUERY_HI multiplexer of the issue stage are 32:1
   multiplexers, about 1,600 LUTs together. A write port into a distributed-RAM
   copy would remove them, but it changes the interface to the loader.

The dispatcher's 6,155 logic LUTs exceed the requirements' estimate of 3,000 for
the filter and formatter together. Run 3 was the last run. The dispatcher
therefore stays a listed miss at 78.03 MHz against both 133 MHz and 100 MHz.

## 4 Live cut and restructured dispatcher

The dispatcher now cuts the captured coverage to its live part before the hull
is formed, as rule 3 of the specification's filter rule demands. The cut is made
in the completion path, where the live bound L = max(0, q - W + 1) is registered
as the report is taken and the merge stage forms the hull from what is left. A
fault records no coverage and leaves the captured coverage as it was. The new
`window` input carries W. The testbench reference was rewritten from the rule,
and the `live_cut` scenario adds four directed passes (coverage ending at L - 1
with the later seed in the old hull's gap, and coverage starting below L and
ending at L), each once through the table and once through the waiting seeds.
With the cut removed from the RTL the gap passes fail, and with the end check
off by one the start passes fail.

Every run below was read endpoint by endpoint rather than by its first path
only. nextpnr was given `--sdf`, and a longest-path pass over the SDF listed the
failing endpoints by start and end register. The pass reproduces nextpnr's own
Fmax to 0.01 MHz. It is a build-folder script and is not part of the repository.
Run 4 repeats run 3's RTL on two placer seeds to give a baseline for the pass.

    Run 4, seed 2: endpoints 10701, failing 3873, worst slack -5.113 ns
      state -> hold -> in-flight compare, 16 x 28 bits -> encode -> capture RAM -> decide_*   12.63 ns
      decide_first_query -> published -> wait -> fire -> head_pop -> diagonal table RSTB     11.14 ns
      next_list DOB (4.26 ns) -> chain -> emit -> input buffer pop                          11.45 ns
      diagonal table bank DOB -> nine-bank OR -> decide_entry                               11.05 ns

Run 5 changed the structure behind each of these paths. The list output is
registered, and the first entry of every seed is read ahead into a four-entry
staging buffer, so a seed without repeats still takes one cycle and each
further occurrence takes two. Every bank output of the diagonal table is
registered before the OR. Table reads run ahead of the decision on credit into
an eight-entry lookup buffer, so the decision no longer reaches the queue or the
block RAM enables. The in-flight lookup is split into a registered match vector
and a registered matching entry, and the decision outcome (drop, wait or
extend) is formed on the way into the decision stage, so the fire is a few gates
from registers. A unit allocated by the deciding seed is added to each stage
behind it whose seed lies on the same diagonal. A completion no longer forwards
its table write and unit release into the pipeline. Its lane is held from the
wait-buffer select to the table write, and every seed that has not been decided
is then read again from the feed queue, which keeps its entries until the
decision. The slot configurations are held in 32-entry distributed RAM copies
written through the new `slot_cfg_write` port, which removes the 32:1
multiplexers. The diagonal index takes three stages, the query coordinate and
the offset diagonal one stage each, the issue path reads the unit copy and the
query range in separate stages, and the wait buffer has separate bound checks
for its three uses.

    Run 5, seed 1: endpoints 15583, failing 2287, worst slack -1.976 ns
      busy -> any idle unit (16 inputs) -> grant -> fire -> wait insert -> entry CE     9.49 ns
      fire -> decide, found, match takes in series -> match CE                           9.44 ns
      found_right_end -> published compare -> decide_early                               8.81 ns
      write_pointer -> head_pop -> bank RSTB                                             8.34 ns

Run 6 registered the unit count and the lane hold, replay and reissue decodes,
keeps free unit numbers in a list so that the next unit is a register, and
reissues on the unit that has just completed. The stage takes are flat, the
wait buffer finds its free entry without a carry chain, the diagonal table reads
every cycle so that its bank resets follow the index alone, and the wait-buffer
resolution gets a pick cycle between the bound checks and the oldest survivor.

    Run 6, seed 3: endpoints 15803, failing 92, worst slack -0.712 ns
      lookup buffer RAM read -> in-flight compare, 16 x 28 bits -> match     8.23 ns
      found_seed -> published compare -> decide_drop                        8.20 ns
      staging RAM read -> chain test -> list address                         7.87 ns
      match -> hit and published, 16 inputs -> found_published LSR           7.61 ns

Run 7 registered the lookup-buffer head in front of the in-flight compare and
stored the chain test in the staging buffer. The three paths above left the top
of the list, but the extra stage added to the fan-out of the fire, and the
limit moved to the extension grant (token, grant, fire, allocation enables of
the in-flight entries, 8.70 ns on seed 3). All three seeds were slower than in
run 6, so the RTL was returned to run 6, which is the committed state.

The table below gives each run on grade 8 at 133 MHz with seeds 1, 2 and 3.
LUT4, CCU2C, DPR16X4 and FF are the synthesis counts, COMB is nextpnr's count of
logic cells.

| Run | LUT4  | CCU2C | DPR16X4 | FF    | EBR | COMB  | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|------:|------:|--------:|------:|----:|------:|-------------:|-------------:|-------------:|
| 4   | 6,155 |   787 |     138 | 3,479 |  46 | 9,035 |        73.28 |        79.16 | not run      |
| 5   | 5,205 | 1,034 |     288 | 5,389 |  46 | 9,651 |       105.32 |       104.22 |       103.92 |
| 6   | 5,323 | 1,030 |     288 | 5,524 |  46 | 9,767 |       110.61 |       117.59 |       121.49 |
| 7   | 5,369 | 1,030 |     288 | 5,746 |  46 | 9,811 |       106.99 |       115.73 |       113.97 |

On grade 7 the run 6 netlist reaches 90.74 MHz (seed 1) and 96.80 MHz (seed 2),
with the same paths on top. Grade 7 thus misses the 100 MHz core clock as well,
and no seed on either grade meets 133 MHz. These are the three attempts that
the aim allows, so the dispatcher stays a listed miss at 121.49 MHz on grade 8.
Its remaining limits are the in-flight compare behind the lookup buffer, the
published-end compare in front of the decision and the list address in the
feed, each about 0.7 ns over, and on other seeds the fan-out of the fire into
the allocation and wait-buffer enables.

The extra stages cost rate and area. The rate scenario of the testbench fell
from 0.969 to 0.937 seeds a cycle, because a completion now holds its lane for
five cycles and then replays the undecided seeds, and a chained occurrence takes
two cycles instead of one. The FF count grew by about 2,000, mostly the
registered bank outputs of the two diagonal tables. The logic LUTs still exceed
the requirements' estimate of 3,000 for the filter and formatter together.
Not checked here: hold timing, the formatter after these changes (its RTL was
not touched), and grade 7 on seed 3.

## 5 NEXT walk limit and earlier completion replay

### 5.1 Walk limit

The feed followed a NEXT list until it read the end mark, so a list that loops
kept the lane busy for as long as the pass ran. The feed now counts the steps
of each walk. The occurrence reached by step 255 is still expanded, and if its
entry is not the end mark the walk stops there, the rest of the seed's
expansion is dropped and the fault counter is raised, as section 5.1 of the
specification requires. The list read issued at the limit is not gated,
because the gate would sit on the list address path, one of the paths of
section 4. Its data is never used.

The `chain_loop` scenario of the testbench gives both lanes the same seven
seeds, four of them on looping lists (a two-position loop entered at either
end, a self loop and a loop behind a 200-step tail) and one on the longest
valid list (positions 0 to 254, 254 steps). The reference walks at most 255
steps and counts a fault for each seed that would go on. Built from the
dispatcher files of commit bf7a42e with the new testbench, the pass never went
idle:

    Valz_dispatch --scenario=chain_loop --passes=1
    FAIL chain_loop pass 0: not idle after 4000000 cycles
    FAIL lane 0 counters: seeds 7/7 expanded 1999911/1281 dropped 1999902/1019 early 8
    FAIL counters: issued 4/522 faults 0/8

On the new RTL both passes match the reference with 1,281 expanded seeds and
4 faults per lane. With the reference limit moved down by one step
(`--inject=chain_limit`, now part of `dispatch-fail-check`) the expanded and
dropped counts differ by 4 per lane and the run fails.

### 5.2 Rate scenario

The rate scenario feeds both lanes with 41 homologies of 246 seeds each, one
seed per cycle, and the first seed of each homology starts an extension that
lasts 10 cycles and publishes its end once. A copy of the testbench in the
build folder, with the model built with `--public-flat-rw`, sorted every
lane 0 decision-stage cycle from the pass start to the last seed taken. The
copy is not part of the repository. The feed queue stayed full for the run,
so the input could never run above one seed a cycle and each cycle lost at the
decision was lost for good. The 681 cycles in which no seed was taken were 520
with the queue credits exhausted and 161 with the input buffer full while the
credits came back.

The table below gives the decision-stage cycles of lane 0 before and after the
change.

| Decision-stage cycle              | Before |  After | Per homology, before | After |
|-----------------------------------|-------:|-------:|---------------------:|------:|
| Seed decided                      | 10,052 | 10,052 |                  245 |   245 |
| Wait buffer full                  |    246 |    246 |                    6 |     6 |
| Completion hold                   |    205 |     41 |                    5 |     1 |
| Empty after the completion replay |    246 |    246 |                    6 |     6 |
| Other bubbles and grant stalls    |     18 |     18 |                      |       |
| Total                             | 10,767 | 10,603 |                      |       |

Three stalls cost a homology 17 cycles on the previous RTL:

1. The seeds behind the first one lie on its diagonal and wait, because its
   end is not yet published. The eight-entry wait buffer fills 9 cycles after
   the fire and the decision stalls for 6 cycles until the first published end
   drops the waiting seeds.
2. The completion held the lane's decision for 5 cycles, SELECT to STORE.
3. The replay started in STORE, and the first replayed seed needed 6 further
   cycles through the queue read, the table read, the lookup buffer and the
   two in-flight lookup stages.

The table write now takes place in the SELECT cycle, where the new coverage is
already registered, and the replay starts in the same cycle. The first
replayed seed reads the table one cycle after the write and does its
in-flight lookup in STORE, after the unit release and reissue of RESOLVE, so
the ordering that the replay exists for is kept. Its decision follows three
cycles after STORE. A homology now costs 13 cycles, and the rate is 0.951
seeds a cycle against 0.937. Two variants of the new RTL were run against the
filter set to show that the order matters: with the replay one cycle earlier
(MERGE), or with the table write left in STORE, seven of the ten filter runs
fail (every random run, rate and chain_loop).

The wait-buffer stall was left alone. It lasts as long as the first
publication takes beyond eight seeds, and a deeper buffer adds to the wait
insert and the oldest-survivor pick, which are among the slowest paths.

### 5.3 Against the specified loads

At the average load of 2 % planted coverage about one position in 50 lies in
a homology, so a lane brings of the order of 0.02 seeds a cycle, far below the
dispatcher's rate. This is reasoned from the load and was not measured in the
unit test. A 256-base homology costs 13 lost cycles in the unit test and so
leaves a backlog of about 13 seeds when it ends, which the 2,048-seed hit queue
takes with room to spare. The top-level rate run (top-level test record,
section 2: 1.9996 bases per core cycle with 29 freeze cycles) agrees. The
dispatcher rate does not limit the average load.

The densest load of section 10 of the specification, back-to-back 100-base
homologies in both lanes, brings 90 seeds every 100 cycles to each lane when
every query word lies in one slot, or 0.9 seeds a cycle. The testbench sets
the homology length with `--homology-words` and the extension with
`--extension-cycles` and `--extension-steps` (published ends before the
completion). The runs below use `Valz_dispatch --scenario=rate --seeds=10000
--passes=1` with the options given, built by `tb/dispatch/Makefile` from the
new RTL and, for the first column, from the dispatcher files of commit bf7a42e
with the same testbench.

| Options                                                          | Before | After |
|------------------------------------------------------------------|-------:|------:|
| none                                                             |  0.937 | 0.951 |
| `--homology-words=90`                                            |  0.842 | 0.875 |
| `--homology-words=90 --extension-cycles=60 --extension-steps=4`  |  0.791 | 0.820 |
| `--homology-words=90 --extension-cycles=150 --extension-steps=4` |  0.696 | 0.718 |
| `--extension-cycles=150 --extension-steps=4`                     |  0.864 | 0.877 |

The figures are seeds a cycle. Every dense run is below 0.9, so at the densest
load a lane falls behind its seeds. After the change the backlog grows by
about 3 seeds a homology with 10-cycle extensions and by about 23 with
150-cycle extensions, and the hit queue fills after roughly 800 or 90
homologies, after which the front end freezes. The loss comes from the
wait-buffer stall, which grows with the time to the first published end, and
from the completion. This is an open miss against the densest load. It was not
run at top level, and the extension times of a real unit were not measured
here.

### 5.4 Timing

The change was placed as in section 4, from the RTL before (run 8, which
repeats run 6 and gives the same netlist and the same Fmax) and after (run 9).
Runs 9a and 9b place the walk limit alone and the earlier replay alone, to
tell the two apart. The seed 3 figure of run 8 is that of run 6.

| Run | RTL             | LUT4  | CCU2C | FF    | COMB  | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|-----------------|------:|------:|------:|------:|-------------:|-------------:|-------------:|
| 8   | before          | 5,323 | 1,030 | 5,524 | 9,767 |       110.61 |       117.59 |       121.49 |
| 9   | after           | 5,314 | 1,038 | 5,543 | 9,780 |       111.20 |       106.80 |       115.98 |
| 9a  | walk limit only | 5,312 | 1,038 | 5,543 | 9,778 |       105.63 |       108.44 | not run      |
| 9b  | replay only     | 5,336 | 1,030 | 5,524 | 9,780 |       111.45 |       111.14 | not run      |

The longest-path pass over the SDF of section 4 was repeated with a new
build-folder script, which again reproduces nextpnr's Fmax to 0.01 MHz. The
table below gives the failing endpoints at 133 MHz and their total negative
slack (TNS).

| Run | Seed 1 failing | Seed 1 TNS (ns) | Seed 2 failing | Seed 2 TNS (ns) | Seed 3 failing | Seed 3 TNS (ns) |
|-----|---------------:|----------------:|---------------:|----------------:|---------------:|----------------:|
| 8   |            442 |          -109.9 |            114 |           -32.1 | not run        |                 |
| 9   |            219 |           -47.1 |            755 |          -254.5 |            559 |          -168.9 |
| 9a  |          1,056 |          -568.1 |            379 |          -159.7 | not run        |                 |
| 9b  |            670 |          -220.5 |            688 |          -245.9 | not run        |                 |

Every worst path lies in a group that section 4 already lists, and none passes
through the changed logic:

    Run 8, seed 1:  decide valid -> grant -> fire (commit) -> capture RAM -> found_right_end LSR  9.04 ns
    Run 8, seed 2:  lookup buffer read pointer -> RAM -> in-flight compare -> match        8.50 ns
    Run 9, seed 1:  lookup buffer read pointer -> RAM -> in-flight compare -> match        8.99 ns
    Run 9, seed 2:  wait valid -> free entry -> fire (commit) -> wait insert -> valid CE   9.36 ns
    Run 9, seed 3:  lookup buffer read pointer -> RAM -> in-flight compare -> match        8.62 ns
    Run 9a, seed 2: wait valid -> older -> fire (commit) -> decide, found and match takes  9.22 ns
    Run 9b, seed 1: wait valid -> free entry -> fire (commit) -> wait insert -> older      8.97 ns

Logic takes 1.65 to 1.84 ns on each of these paths and routing the rest. The
failing endpoints of every run fall in the same groups (the allocation writes
of the in-flight copies, the free list, the in-flight compare, the list
address and the wait buffer), and the worst path into the superseded flags,
traced on runs 8 and 9b, has the same seven LUT levels through the fire and the
allocation in both. The walk limit adds an 8-bit step counter and a flag
beside the list walk, and the earlier replay only moves two state decodes.

The figures after the change are nevertheless lower on two seeds of three,
and the failing endpoints are more on five of the seven new placements. The
spread of one netlist over seeds (110.6 to 121.5 MHz for run 8, 114 to 442
failing endpoints) is as large as the difference, so these runs cannot tell a
placement effect from a real one. The change is taken not to lengthen the
worst path by logic, and a loss of a few MHz through placement is not ruled
out. Not checked here: grade 7 and hold timing.

## 6 Restructured decision loop

The decision loop of sections 4 and 5 was restructured, and the logic-area
record gives the change, its rates and its cells (section 6 there). Its
timing alone, with the flow settings of that record and `--placer static`,
is given in the table below.

| Run | RTL | COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|-----|-----:|-------------:|-------------:|-------------:|
| 10  | commit 827ff09 | 7,046 | 119.79 | 116.46 | 118.81 |
| 11  | reissue and table write registered | 12,023 | 132.86 | 133.19 | 136.43 |
| 12  | as 11, joins compared a cycle ahead, NEXT end flag in a ninth bit | 12,041 | 133.32 | 134.25 | 130.65 |
| 13  | as 12, NEXT lists in 8K x 2 slices | 11,994 | 137.84 | 131.20 | 132.31 |

Run 10 is the figure of the logic-area record, section 1. Run 11 misses on
seed 1 through the end-mark compare behind the NEXT list output and on seed 2
through the join compare into the found stage. Run 12 removes both, but the
ninth bit made yosys build the list from four 2K x 9 banks, and the
multiplexer that joins them sits behind their 4.26 ns clock-to-output:

    next_list DOB (4.26 ns) -> bank multiplexer, 2 LUTs -> chain_next     7.65 ns

Run 13 keeps the list in 8K x 2 slices, one block RAM each and five in all,
so no logic follows the output. Its seeds 2 and 3 are limited by the refill
of a reserved unit (replay request, allocation, refill grant, free-list pop,
free count adder, 7.62 and 7.56 ns). The free count could be selected from precomputed
neighbours to take the adder off that path, which was not tried. Grade 7 and
hold timing were not checked.

## 7 Exact-run suppression, grades 8 and 7

The dispatcher with exact-run suppression (commit 6d3c84d) was synthesized
and placed alone with the commands of the logic-area record, section 2,
with `--threads 2` and `--speed 8` or `--speed 7`:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json u.json \
      --freq 133.33 --placer static --seed 1 --threads 2 --log pnr.log

Placer seed 1 was run on both grades and seed 2 on grade 7. The earlier figures are run 13
(grade 8) and the grade-7 figures of the README, which came from an earlier
tree of the restructured dispatcher.

| Run | RTL | Grade | COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|-----|------:|-----:|-------------:|-------------:|-------------:|
| 13  | commit 98926ef | 8 | 11,994 | 137.84 | 131.20 | 132.31 |
| 14  | commit 6d3c84d | 8 | 12,179 | 139.33 | not run | not run |
| 15  | commit 6d3c84d | 7 | 12,179 | 118.89 | 126.94 | not run |

    Info: Max frequency for clock 'clk': 139.33 MHz (PASS at 133.33 MHz)     run 14
    ERROR: Max frequency for clock 'clk': 118.89 MHz (FAIL at 133.33 MHz)    run 15, seed 1
    ERROR: Max frequency for clock 'clk': 126.94 MHz (FAIL at 133.33 MHz)    run 15, seed 2

Neither worst path passes through the suppression logic. Run 14 is limited
by the lane's reserved flag through the hold and the fire into the feed
queue's read pointer (7.18 ns, 1.48 ns of logic), and run 15 by the decide
stage's valid flag through the hold, the allocation and the refill grant
into the free count (8.41 ns, 2.35 ns of logic), the refill path that run 13
already named on seeds 2 and 3:

    reserved -> hold -> fire (commit) -> feed read pointer          7.18 ns    run 14
    decide_valid -> hold -> lane_alloc -> give -> free count         8.41 ns    run 15, seed 1
    feed read pointer -> queue RAM -> diagonal table read reset      7.88 ns    run 15, seed 2

Seed 2 on grade 7 is limited by the feed queue's read address through the
queue's distributed RAM into the diagonal table's read port (1.81 ns of
logic, 6.07 ns of routing), which suppression does not touch.

Grade 7 misses the 133 MHz aim by 14.4 and 6.4 MHz on the two seeds and
stays above the 100 MHz core clock. The refill path was not reworked, and hold timing was not checked.

## 8 Wait ring and feed queue at 16, grade 7

The dispatcher with a 16-slot wait ring and a 16-seed feed queue per lane
(logic-area record, section 9) was placed alone on grade 7 with the target of
the dispatcher testbench, on two placer seeds in separate build folders:

    make -f tb/dispatch/Makefile dispatch-ooc OOC_SPEED=7 OOC_SEED=1 BUILD=$PWD/build/ooc7s1
    make -f tb/dispatch/Makefile dispatch-ooc OOC_SPEED=7 OOC_SEED=2 BUILD=$PWD/build/ooc7s2

The target runs nextpnr with `--freq 133` and its default placer, where run
15 used `--freq 133.33`, `--placer static` and `--threads 2`, so the two rows
differ in their commands as well as in their RTL.

| Run | RTL | Grade | COMB | Seed 1 (MHz) | Seed 2 (MHz) |
|-----|-----|------:|-----:|-------------:|-------------:|
| 15  | commit 6d3c84d | 7 | 12,179 | 118.89 | 126.94 |
| 16  | commit 7ad46b6 | 7 | 9,236 | 124.27 | 122.73 |

    ERROR: Max frequency for clock 'clk': 124.27 MHz (FAIL at 133.00 MHz)    run 16, seed 1
    ERROR: Max frequency for clock 'clk': 122.73 MHz (FAIL at 133.00 MHz)    run 16, seed 2

Both seeds are limited by one path, which run 14 named on grade 8. The
lane's reserved flag passes through the hold and the fire into the feed
queue's commit, and the rewind adds the commit to the commit pointer on a
carry chain before the read pointer (8.05 and 8.15 ns, 2.29 ns of logic):

    reserved -> hold -> fire (commit) -> commit_pointer + commit -> read_pointer   8.05 ns    seed 1

A copy of the commit pointer plus one, kept in a register, would take the
carry chain off this path. It was not made here. Grade 7 still misses the
133 MHz aim by 8.7 and 10.3 MHz and stays above the 100 MHz core clock. Hold
timing was not checked, and grade 8 was not run on this RTL.

## 9 Commit pointer, HSP handshake and retention write, grade 7

### 9.1 Cause

The first placement of the whole grade-7 structure, surveyed by
`flow/path_survey.py`, left these dispatcher groups short of the 100 MHz core
clock: `table_write` (-1.57 ns), `hsp` enables (-1.37 ns, 44 ends),
`drop_step` (-1.17 ns), `hold` (-1.04 ns), `issue` enables (-0.96 ns, 29
ends), `replay` (-0.94 ns) and `read_out_valid` (-0.30 ns). Every one of them
is reached by a late input (the formatter's `hsp_ready`, the issue FIFO's
`issue_ready`) or by the fire, through decodes of registers that could have
been made a cycle earlier. Alone, both seeds of run 16 end at the commit
pointer's carry chain of section 8. A placement trace of the whole design
also named the formatter's retention write enable, which followed the HSP
register of the dispatcher through the report-window compare with
`report_hi` and the take.

### 9.2 Changes

Each change leaves every port of both units in its former cycle.

1. The feed queue keeps the commit pointer plus one in a register. A commit
   moves it into the commit pointer, and a rewind selects one of the two, so
   the fire reaches the read pointer through a multiplexer only.
2. The dispatcher registers, a cycle ahead, the lane of a completion in
   MERGE (with the table-write condition) and in SELECT to RESOLVE. The
   hold, the replay and the table write are then at most two LUT levels from
   these registers and the HSP handshake. The HSP and issue fields load whenever their register
   is free. Nothing reads them while the valid flag is low.
3. The drop count takes the fire of a drop without the wait room and the
   reserved unit, because a drop can always act.
4. The formatter registers the take, the index and the record, and writes
   the retention buffer a cycle later. The index count, the full flag and
   the stall count still move with the take, so the port handshake is
   unchanged. A frame reads a record no earlier than two cycles after the
   count has given it out, one cycle after the write.

The stall, replay and order rules of the filter pipeline (design
description, section 3) are untouched. A further change, the free count of
the unit refill kept as a thermometer, removed the refill path that run 15
named, but it placed slower on both seeds (run 18 below) and was not kept.

### 9.3 Results

Runs 17 and 18, and run 16 again as the base, were made on grade 7 with

    make -f tb/dispatch/Makefile dispatch-ooc OOC_SPEED=7 OOC_SEED=1 BUILD=$PWD/build/new_s1
    make -f tb/dispatch/Makefile dispatch-ooc OOC_SPEED=7 OOC_SEED=2 BUILD=$PWD/build/new_s2

in separate build folders. Run 16 was repeated from commit a3472d3, whose
dispatcher files are those of section 8, and gave the same figures. The table gives the last `Max frequency` line of each
log and nextpnr's cell counts.

| Run | RTL | Dispatcher COMB | FF | Seed 1 (MHz) | Seed 2 (MHz) | Formatter seed 1 | Formatter seed 2 |
|-----|-----|-----:|-----:|-------:|-------:|-------:|-------:|
| 16  | commit a3472d3 | 9,236 | 6,036 | 124.27 | 122.73 | 147.49 | 151.40 |
| 17  | commit fe52dba | 9,223 | 6,052 | 132.84 | 129.35 | 150.88 | 147.25 |
| 18  | as 17, thermometer free count | 9,219 | 6,063 | 122.04 | 116.23 | 150.88 | 147.25 |

The formatter takes 977 logic cells and 480 flip-flops after the change,
against 988 and 395.

    ERROR: Max frequency for clock 'clk': 132.84 MHz (FAIL at 133.00 MHz)    run 17, seed 1
    ERROR: Max frequency for clock 'clk': 129.35 MHz (FAIL at 133.00 MHz)    run 17, seed 2

Run 17 misses 133 MHz by 0.16 and 3.65 MHz. Seed 1 ends at the send
selection, whose lowest-unit pick is a 16-bit carry chain into the reset of
`pick_unit` (7.53 ns, 2.75 ns of logic), and seed 2 at the refill grant into
the free count (7.73 ns, 2.35 ns of logic). Neither path touches the changed
logic.

    busy -> send candidate -> lowest (carry chain) -> send_first -> pick_unit LSR    7.53 ns   run 17, seed 1
    decide_valid -> hold -> lane_alloc -> give -> free_pop -> free count            7.73 ns   run 17, seed 2

nextpnr was run again on the seed-1 netlists of runs 16 and 17 with
`--report report.json --detailed-timing-report`, and `flow/path_survey.py`
read both reports. Run 16 has 13 failing endpoints at 133 MHz in 9 groups,
led by the read pointer (-0.53 ns). On run 17 the survey finds no failing
endpoint, but its latest arrival (7.435 ns) differs from nextpnr's 7.528 ns,
so the survey fails there. It misses the reset input of `pick_unit` on which
nextpnr's path ends.

### 9.4 Tests and what was not checked

`make -f tb/dispatch/Makefile dispatch-test` passes on commit fe52dba and on
the run 18 RTL. Every filter, rate, suppression, formatter and scenario run
prints the same line as on a3472d3, cycle counts and stall counts included
(the base was built from the a3472d3 files in the build folder with the same
targets). The planted faults of `dispatch-fail-check` still fail.

The formatter testbench cannot see the late retention write itself, so the
write was moved later still in copies of the formatter in the build folder.
With two further register stages before the write the testbench still
passes, and with three or more its random test fails on every record
(`record 0 differs from the HSP given that index`). The committed write thus
lands two cycles ahead of the first cycle in which a late write is caught.

The top-level short set passed on commit fe52dba (`make tb-top-short`: 45
runs, 60 tests passed, 30 planted harness faults caught). It was not run on
the run 18 RTL.

Not checked here: the whole design (so the survey groups of the dispatcher
and the formatter groups answered by d2d2f32 were not surveyed again), grade
8, seed 3 and hold timing. The HSP handshake still enters the hold, the
replay, the table write and the completion state through one gate. Removing
it would need a second HSP register, which lets a completion pass MERGE while
the formatter is full, and was not made. The HSP still reaches the
formatter's index count, full flag and stall count through the window
compares, which end at flip-flops.

## 10 Send pick, unit refill and the last whole-design groups

### 10.1 Cause

The routed reports of the whole design at commit 9972e48
(`python3 flow/path_survey.py report.json`) left three groups of these two
units short of the 100 MHz core clock:

    grade 8 seed 3  core_clk  14  -0.33  core.formatter.current.CE            core.formatter.settle_LUT4_B_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D_LUT4_A_Z
    grade 7 seed 4  core_clk   1  -0.26  core.dispatch.found_inside_table.DI  core.dispatch.found_inside_table_TRELLIS_FF_Q_1_DI
    grade 7 seed 4  core_clk   2  -0.08  core.dispatch.table_write.DI         core.dispatch.table_write_TRELLIS_FF_Q_1_DI

The enable of the formatter's record register followed the TX handshake,
the frame state and the clear decode that it shares with `settle`. The
found flag of the dispatcher passed two 13-bit compares and an adder behind
the match registers, and the table write passed the HSP handshake, the fault
flag, the full flag and the flush in one expression. Alone on grade 7 the
dispatcher of commit c7a3dd2 repeats the figures of run 17 (132.84 and
129.35 MHz), with the send pick and the refill count on top.

### 10.2 Changes

No port of either unit moves by a cycle.

1. The formatter loads its record register a cycle after the send that
   passes the last word (or the length word), from one registered enable.
   The first word of every record is the cursor, so the record is in place
   before word 1 is formed.
2. The dispatcher registers the two bound compares of the table entry in
   the match stage, from the look-stage registers, and the found flag is
   their AND with the own flag.
3. A table write that does not wait for the HSP register is registered in
   MERGE from the next value of the full flag. The table write is then
   that flag, or the waiting write and `hsp_ready`, with the flush on the
   reset input.
4. The send mask (busy, unsent and not excluded) is a register formed from
   the next values of the three registers, so the lowest-unit pick starts
   from flip-flops.
5. The free count takes its value plus or minus one, both formed from the
   register, so the refill pop selects and enters no carry chain.
6. The lowest set bit of the send mask and its unit number are found by a
   priority tree instead of x & -x, which took a 16-bit carry chain.

### 10.3 Results

Each run was made alone with the `dispatch-ooc` target and nextpnr on one
thread, in separate build folders:

    make -f tb/dispatch/Makefile dispatch-ooc OOC_SPEED=7 OOC_SEED=1 BUILD=$PWD/build/new_s1 \
      NEXTPNR_OOC="nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 --seed 1 --threads 1"

The base run on commit c7a3dd2 gives the same figures as run 17, which was
made without `--threads 1`. The table gives the last `Max frequency` line of
each log and nextpnr's count of logic cells.

| Run | RTL | Grade | Dispatcher COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Formatter seed 1 | Formatter seed 2 |
|-----|-----|------:|-----:|-------:|-------:|-------:|-------:|-------:|
| 17  | commit c7a3dd2 | 7 | 9,223 | 132.84 | 129.35 | not run | 150.88 | 147.25 |
| 19  | commit cc16d51, changes 1 to 3 | 7 | 9,239 | 124.29 | 116.90 | not run | 152.98 | 150.24 |
| 20  | commit 183ddab, changes 1 to 5 | 7 | 9,308 | 135.57 | 123.93 | 126.97 | 152.98 | 150.24 |
| 20  | commit 183ddab, changes 1 to 5 | 8 | 9,308 | 151.42 | not run | not run | 168.83 | not run |
| 21  | commit 9f64665, changes 1 to 6 | 7 | 9,273 | 123.69 | 129.99 | 127.18 | 152.98 | 150.24 |

The formatter takes 991 logic cells and 481 flip-flops after change 1,
against 977 and 480.

Run 19 changes no path that limits the dispatcher alone, and both of its
seeds end on the send pick and the refill count of run 17, so its lower
figures are placement. Run 20 removes the refill count from the top, and
seed 1 ends at a block RAM output of the diagonal table (5.05 ns
clock-to-output on grade 7) into its holding register. Seed 2 still ends at
the pick, now from the send mask through the carry chain:

    diagonal table DOB (5.05 ns) -> low_held                                    7.38 ns   run 20, seed 1
    sendable -> lowest (carry chain) -> pick_unit LSR                            8.07 ns   run 20, seed 2
    sendable -> lowest (carry chain) -> pick_unit LSR                            7.88 ns   run 20, seed 3
    feed read pointer -> queue RAM -> diagonal table bank RSTB                   8.09 ns   run 21, seed 1
    feed read pointer -> queue RAM -> diagonal table bank RSTB                   7.69 ns   run 21, seed 2
    high_bound -> wait-buffer bound compare -> progress_drop                     7.86 ns   run 21, seed 3

Run 21 takes the pick off the top on all three seeds. Seeds 1 and 2 then
end at the path that run 15 named on seed 2, the feed queue's read pointer
through its distributed RAM and the bank decode into the read reset of a
diagonal table bank (1.60 ns of logic, 6.09 to 6.48 ns of routing). Seed 3
ends in the wait buffer, at the bound compare of a published end into the
progress drop (1.92 ns of logic). The changes of this section touch neither
path, since the bank decode belongs to the diagonal table, the pointer to
the feed and the compare to the wait buffer.

The three seeds of run 21 average 126.95 MHz against 128.82 MHz for run
20, and the spread of one netlist over seeds (123.93 to 135.57 MHz for run
20) is several times that difference. Change 6 is kept because it removes
the carry chain from a path that ended run 17 and run 20 on three of five
placements. The dispatcher thus still misses 133 MHz on grade 7, by 3.0 to
9.3 MHz, and stays above the 100 MHz core clock on every seed.

### 10.4 Tests and what was not checked

`make tb-dispatch` passes on commits cc16d51, 183ddab and 9f64665 (the
first with the formatter change of commit bfc66ef), and every line it prints,
cycle counts and rates included, is equal to the output of commit c7a3dd2
built in a separate folder. The formatter testbench catches a record
register loaded two cycles after the send: with a second enable stage in a
copy of the formatter, `Valz_formatter --test=all` fails on every record
(`record 0 differs from the HSP given that index`). The committed load is
therefore the latest that the frame order allows, and the testbench sees
the first one beyond it. `make tb-top-short` passed on commit 183ddab
(60 tests passed, 30 planted harness faults caught) and again on
commit 9f64665 with the same counts. `make lint` passes on commit 9f64665.

Not checked here: the whole design, so the three groups of section 10.1 were
not surveyed again, hold timing, grade 8 on more than one seed and grade 8
on commit 9f64665. The
read-pointer path into the table's bank resets was not reworked.

## 11 Table write wait flag and the table's bank select, grade 7

### 11.1 Cause

Attempt Z3 (c7a3dd2) left one dispatcher group short on grade 7 seed 1
(`python3 flow/path_survey.py report.json`):

    core_clk   2  -0.26  core.dispatch.write_lane.DI   core.dispatch.write_lane_TRELLIS_FF_Q_1_DI

The flag that marks a table write waiting for the HSP register was
registered from the next state, which takes the state decode, the HSP
handshake, the fault, coverage, superseded and lane fields and the flush,
six LUT levels in the netlist of commit 5ce2e77. Change 3 of section 10
took the handshake off the table write itself but left this flag's input as
it was. Alone on grade 7, main's dispatcher
(5ce2e77) repeats run 21 on seeds 1 and 2 and ends on the feed read pointer
through the queue RAM into a table bank's read reset, with the flag's input
at 7.58 and 6.25 ns.

### 11.2 Changes

No port of the dispatcher moves by a cycle, and the table keeps its
two-cycle read.

1. A flag per lane is registered at the completion start from the report
   fields (lane, fault, superseded), so it is set exactly in the live cycle
   of a completion whose merge writes the table and loads the HSP. The wait
   flag is set from it and held while the HSP register stays full and
   hsp_ready is low, which is the only way the merge state is kept. A fault
   is left out of the wait flag, since the free write already covers it.
   The flag's input is then two registers, hsp_full and hsp_ready.
2. The diagonal table registers each bank's select beside the read address
   and clears the bank's fabric hold register through its reset input. The
   block RAMs read without an output reset, so the bank decode of the queue
   head no longer drives a net across the die. Unselected banks still give
   zero to the OR, a cycle later as before.

### 11.3 Results

Each netlist was synthesized with the command of the `dispatch-ooc` target
and routed alone, without the formatter:

    yosys -p "read_slang DISPATCH_RTL --top alz_dispatch; \
      synth_ecp5 -top alz_dispatch -nowidelut -json alz_dispatch.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 --seed S \
      --threads 1 --json alz_dispatch.json --detailed-timing-report --report report.json

The table gives the last `Max frequency` line of each log and the latest
arrival at each named input, read from the detailed report.

| Run | RTL | LUT4 | Seed 1 (MHz) | Seed 2 (MHz) | write_lane DI, s1 / s2 | Bank read reset, s1 / s2 |
|-----|-----|-----:|-------:|-------:|------------:|------------:|
| 22  | commit 5ce2e77 | 5,437 | 123.69 | 129.99 | 7.58 / 6.25 ns | 7.57 / 7.18 ns |
| 23  | change 1 (fab8b33) | 5,480 | 124.05 | not run | 3.78 ns | 7.32 ns |
| 24  | changes 1 and 2 (5675c87) | 5,473 | 124.61 | 128.19 | 2.98 / 2.64 ns | none |

On grade 8, seed 1, run 24 reaches 140.21 MHz and meets 133 MHz, limited
by the table's write index into its address (1.32 ns logic, 5.82 ns
routing), with the wait flag's input at 3.27 ns. Main was not routed on
grade 8 for comparison.

The wait flag now arrives 3.5 to 4.6 ns earlier, and the new live flag's
input (the superseded flag selected by the unit number, four LUT levels)
arrives at 5.56 to 5.77 ns. Change 2 takes the bank read reset out of the
netlist. The bank select registers arrive at 5.74 to 6.07 ns and their nets
to the hold registers' reset at 3.36 ns at most. The dispatcher's figure
stays within the spread of one netlist over seeds, because the next paths
are as long:

    run 23, seed 1 and run 24, seed 2: done_index -> write bank decode, 3 LUTs -> table WEA/ADA
       1.52 ns logic, 6.28 to 6.54 ns routing
    run 24, seed 1: table block RAM DOB (5.05 ns) -> high_held, 2.98 ns routing

The table's write side takes the completion's index and the scrubber's
index through one multiplexer and decode shared by both lanes' tables, so it
spans the die on some placements. The hold register behind a block RAM is
placed up to 34 columns away on seed 1. Neither was changed here, and the
dispatcher still misses 133 MHz on grade 7, by 4.8 to 8.4 MHz, above the
100 MHz core clock on both seeds.

### 11.4 Tests and what was not checked

`make tb-dispatch` passes on 5675c87, and every line it prints, cycle counts
and rates included, is equal to the output of commit 5ce2e77 built in a
separate folder. The short top-level set passed on 7a93960, which holds
both changes (`make tb-top-short TBTOP_PAR=2`: 45 runs, 60 tests, 30 planted
harness faults caught), and `make lint` passes. No fault was planted in a
copy for these changes. The whole design was not routed, so the Z3 group was not surveyed again, and in
the whole design hsp_ready arrives from the formatter, which out of context
is a port. Seed 2 of run 23, grade 8 seed 2 and hold timing were not run.

## 12 Registered HSP handshake, grade 7

### 12.1 Cause

The whole design of commit 83993d8, routed on grade 7 with placer seed 2,
reached only 76.07 MHz on core_clk. Its critical path starts at the core's
abort hold, passes the formatter's clear into `hsp_ready`, crosses the die
into the dispatcher's HSP register logic and then runs through the state
decode and the lane flags of the completion into `write_free`:

    Info:   clk-to-q  0.46  0.46 Source core.abort_hold_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:      logic  0.21  1.87 Source core.formatter.clear_LUT4_Z.F
    Info:    routing  3.10  6.16 Net core.formatter.frame_guard_LUT4_C_Z[1] (40,79) -> (76,57)
    Info:    routing  3.14  9.51 Net core.dispatch.hsp_full_LUT4_C_Z[2] (76,57) -> (92,23)
    Info:      logic  0.21  9.72 Source core.dispatch.state_TRELLIS_FF_Q_1_DI_LUT4_Z_1_D_LUT4_Z.F
    Info:      logic  0.21 13.02 Source core.dispatch.write_free_TRELLIS_FF_Q_DI_LUT4_Z.F
    Info: 2.54 ns logic, 10.61 ns routing

The same handshake ended the grade-7 run of commit c7a3dd2 at 97.44 MHz,
through `retain_full`, with `write_free`, `write_lane`, `merge_lane`,
`completing_lane`, `state` and `hold` among the failing dispatcher groups.
`hsp_ready` was `!full && !clear`, so every clear (reset, pass start, abort)
reached the dispatcher in its own cycle, and the dispatcher formed the
next-state of its completion from `hsp_ready` before the lane flags.

### 12.2 Changes

No port moves by a cycle in normal operation.

1. The formatter's `hsp_ready` is a register, loaded with the inverse of
   the next values of the retention full flag and the frame guard, so it
   equals `!full` in every cycle. The clear no longer lowers it. The take
   is gated with the clear instead, so an HSP handed over in a clear cycle
   is dropped. With change 3 this happens only at a pass start, where the
   dispatcher is started in the same cycle and its own flush dropped such
   an HSP before. No holding register is needed, because the full flags
   were already registers and the clear was the only late term.
2. The dispatcher follows its completion with lane flags that are set from
   the flag before them: `live_lane` (LIVE), `merge_lane` and `merge_wait`
   (MERGE, the second without a fault), `completing_lane` (SELECT to
   RESOLVE, ended by a registered RESOLVE flag). The HSP handshake enters
   them only through `merge_stall`, which is `merge_wait`, `hsp_full` and
   `hsp_ready`. `write_free` is set from two flags formed at the completion
   start (`write_live`, and `write_fault` for a fault with coverage), and
   the HSP load takes `merge_wait` instead of the state decode. The state
   register still decodes the handshake for its MERGE exit.
3. alz_core withdraws `hsp_valid` from the formatter in the pass_abort
   cycle, the one cycle of an ABORT in which the formatter clears and the
   dispatcher is not yet held. The port then takes no HSP in any reset, as
   the per-port reset table of the interface specification demands. The
   dispatcher sees `hsp_ready` in that cycle and drops its HSP, which its
   hold would have done a cycle later. pass_abort already reached the
   formatter's take through the clear.

### 12.3 Results

The dispatcher was synthesized with the command of the `dispatch-ooc`
target and routed alone with the command of section 11.3, on grade 7 with
placer seeds 1 and 2 and on grade 8 with seed 1. Main (commit d8e06b9,
whose dispatcher files equal those of run 24) was routed again on grade 7
with the same commands and gave the figures of run 24 exactly. The
formatter was synthesized and routed the same way with its own sources.
The table gives the last `Max frequency` line of each log.

| Run | RTL | Grade | Dispatcher LUT4 | Seed 1 (MHz) | Seed 2 (MHz) | Formatter seed 1 | Formatter seed 2 |
|-----|-----|------:|-----:|-------:|-------:|-------:|-------:|
| 24  | commit d8e06b9 (main) | 7 | 5,473 | 124.61 | 128.19 | 152.98 | 150.24 |
| 25  | changes 1 and 2 | 7 | 5,453 | 135.54 | 123.67 | 139.96 | 139.88 |
| 25  | changes 1 and 2 | 8 | 5,453 | 149.88 | not run | 152.77 | not run |

On grade 8, seed 1, run 24 reached 140.21 MHz for the dispatcher (section
11.3) and 168.83 MHz for the formatter.

The latest arrival at each named input, read from the detailed reports
with the grouping of `flow/path_survey.py`, is given below for seeds 1 / 2.
Out of context `hsp_ready` is a port, so these figures show the
dispatcher's own depth behind the handshake and not the route from the
formatter.

| Endpoint | Run 24 (ns) | Run 25 (ns) |
|----------|------------:|------------:|
| write_free DI | 5.91 / 5.89 | 2.88 / 4.12 |
| merge_lane DI | 5.62 / 5.74 | 2.72 / 4.18 |
| completing_lane DI | 5.44 / 5.10 | 3.87 / 5.17 |
| write_lane DI | 2.98 / 2.64 | 3.14 / 3.88 |
| state DI | 3.92 / 3.52 | 4.35 / 4.71 |
| hold DI | 3.57 / 2.81 | 3.90 / 5.17 |
| sendable DI | 7.07 / 6.55 | 6.78 / 8.07 |
| exclude DI | 5.38 / 5.72 | 5.62 / 6.23 |
| read_out_valid CE | 5.69 / 4.74 | 4.31 / 5.73 |
| issue_full CE | 5.55 / 5.01 | 4.36 / 5.50 |

The three flags behind the handshake arrive 1.5 to 3.0 ns earlier on
both seeds, except `completing_lane` on seed 2. On seed 2 `hold`, `replay`
and `state` arrive later than in run 24, and the spread between the two
seeds of one netlist is as large as the change of these inputs.

Seed 1 of run 25 meets 133 MHz, limited by a block RAM output of the
diagonal table into its hold register (5.05 ns clock-to-output). Seed 2
ends at the fire path, which the change does not touch:

    decide_valid -> hold -> lane_alloc -> write_onehot -> to_send_next -> to_send    8.09 ns   run 25, seed 2
    1.71 ns logic, 6.38 ns routing

The cones of `sendable`, `exclude`, `read_out_valid` and `issue_full` were
read in the RTL and hold no term of the HSP handshake. They follow the
completion start, the RESOLVE and STORE decodes, the fire and the issue
FIFO's `issue_ready`. The formatter alone loses 13 to 10 MHz on grade 7,
because the next value of the frame guard (a 14-bit difference and a
compare) now reaches the `hsp_ready` register through one more LUT. It
still meets 133 MHz on both seeds.

### 12.4 Tests and what was not checked

`make tb-dispatch` passes on commits d74b3fc and d806f9f, and every line
it prints, cycle counts and rates included, is equal to the output of the
dispatcher of main. The five formatter lines are equal to those of main's formatter
testbench built from commit d8e06b9 in a separate folder. With `write_fault`
set without the coverage flag in a copy of the dispatcher, the random pass
of `dispatch-filter` fails (`HSPs: 2 missing`). `make tb-top-short
TBTOP_PAR=2` passed on commit d74b3fc, before change 3 (45 runs, 30 planted
harness faults caught), and again on commit d806f9f with
`TBTOP_PAR=3` and the same counts. Apart from the simulation speed, every
line the two runs print is equal, cycle counts included. `make lint`
passes on commit d806f9f.

Not checked: the whole design, so the cross-unit route from the `hsp_ready`
register to the dispatcher was not measured, hold timing, grade 8 on more
than one seed, and the short top-level set of main for comparison of its
printed cycle counts. No test offers an HSP in the pass_abort cycle, so the
gate of change 3 is covered only by the port probe of the top-level set.
The formatter's frame-guard cone now ends at `hsp_ready`, one LUT deeper
than before, and the fire path that ends seed 2 was left as it is.
