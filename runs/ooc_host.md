# ooc_host    Out-of-context timing of alz_host and alz_bridge

## Runs

Both units were synthesized with `yosys read_slang` and `synth_ecp5`, then
placed and routed alone with

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --seed S

on seeds 1 and 2 side by side (`make -f tb/host/Makefile ooc`). The target is
133 MHz, a third above the 100 MHz of bridge_clk and core_clk. The figures
below are from the last run, with the RTL as committed.

| Unit       | Seed | Fmax after routing | Result at 133 MHz |
|------------|------|--------------------|-------------------|
| alz_bridge | 1    | 278.47 MHz         | met               |
| alz_bridge | 2    | 298.51 MHz         | met               |
| alz_host   | 1    | 102.30 MHz         | missed            |
| alz_host   | 2    | 104.80 MHz         | missed            |

Utilization after placement on seed 1 is given below. The unit estimate for the
bridge interface and register bus together is 2,500 LUTs and 4 block RAMs.

| Unit       | LUT4 and carry (TRELLIS_COMB) | Flip-flops | Distributed RAM (RAMW) | DP16KD |
|------------|-------------------------------|------------|------------------------|--------|
| alz_host   | 3,763                         | 1,541      | 14                     | 1      |
| alz_bridge | 221                           | 47         | 17                     | 0      |

## Cause and fix

The first netlist of alz_host had 4,842 LUT4 and 705 carry cells. Most of the
carry chains came from 32-bit compares against constants in the register range
checks and the readable-address decode, and from 32-bit address arithmetic.
The checks were rewritten as bit patterns on the low address byte, slot status
moved to distributed RAM with a valid vector, and the address adders were cut
to eight or thirteen bits.

The first routed alz_host reached 77.18 MHz. The critical path ran from the
payload block RAM, read without an output register (4.10 ns clock-to-out),
through the register write check into the enables of the search registers.

    clk-to-q  4.10  4.10 Source buffer_mem.0.0.DOA6
    ...
    setup     0.00 12.96
    6.20 ns logic, 6.76 ns routing

The RAM output was registered once more, and the write check, the slot field
check and the command range checks became registered flags that settle before
the frame's check word is taken. That gave 104.21 and 110.28 MHz. The next
path started at `len` and ran through the payload length compare into the
parser's next state. The compares were replaced by a down-counter and
registered last-step flags, and chunk admission was split into two cycles,
which gave 113.17 and 106.69 MHz. The command decision was then split into a
registered verdict and an apply cycle. That did not help (102.30 and 104.80
MHz), because the path now runs from `len` through the wide next-state and
response-request multiplexers of the parser.

    clk-to-q  0.40  0.40 Source len_TRELLIS_FF_Q_10.Q
    ...
    2.86 ns logic, 6.91 ns routing

| Step                                          | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 (synthesis) |
|-----------------------------------------------|--------------|--------------|------------------|
| First netlist                                 | not routed   | not routed   | 4,842            |
| Narrow compares, slot status in RAM           | 77.18        | not run      | 2,860            |
| Registered RAM output and checks              | 104.21       | 110.28       | 2,860 (approx.)  |
| Length down-counter, two-cycle admission      | 113.17       | 106.69       | not recorded     |
| Registered command verdict                    | 102.30       | 104.80       | 2,801            |

## Open after the first four steps

alz_host misses the 133 MHz target on both seeds and meets only the 100 MHz of
core_clk, with about 2 % margin at the lowest seed. The parser is one process
that writes the request, counter and register fields from many states, and
the routed delay is 70 % routing. The next steps are to give `len` and the
opcode one-hot decodes registered at the header, to split the request fields
into their own process written from one state, and to encode the parser state
one-hot. The unit is also over its share of the LUT estimate. alz_bridge
meets its target on both seeds.

No grade-7 run was made. The pad registers and the bridge I/O timing belong
to the top level and are not part of these runs. The bridge I/O budget is
derived in the interface specification, section 7.1, from the timing database
and assumed device and board figures.

## Parser and responder restructuring

The routed paths of the committed RTL were read on seeds 1, 2 and 3, and every
register-to-register cone of the synthesized netlist was ranked by logic depth
and fanout with a rough delay model. The `len` path ends at the clock enable of 36 flip-flops, most of
them `req_arg`. It runs through the REG_READ range check of P_REGR_CHECK
(`len == 0` picks the count, a 9-bit add gives the last address, whose block is
compared with that of ARG), and the result decides whether the 32-bit request
argument is loaded. Yosys had already encoded `p_state` one-hot (27 states), so
one-hot states would not change the netlist. The next cones were the payload
sum (a 32-bit add and a compare behind the replay multiplexer), the 23-input
counter multiplexer of the register read, the register write check behind the
`arg + step` adder, and the response sum behind the transmit handshake.

    clk-to-q  0.40  0.40 Source len_TRELLIS_FF_Q_10.Q
    ...
    routing   1.43  9.77 Net commit_ok_LUT4_C_Z_LUT4_D_Z_LUT4_A_Z
    setup     0.00  9.77 Source ..._TRELLIS_FF_Q.CE
    2.86 ns logic, 6.91 ns routing

The following changes were made together, each on a cone of that list.

1. The opcode is decoded into a one-hot `command_t` at the header and LEN into
   `len_zero` and `len_above_one` at the LEN word.
2. The parser no longer builds the response. It keeps an error flag, the error
   code and the REG_READ count, and the responder derives opcode, ARG, LEN,
   source, base and post action from them and `command` when it loads.
3. The REG_READ check is a registered `read_bad`, formed while the parser waits
   for payload word 0. The block compare became a compare of the count with
   the room left in the block of ARG (`read_room`), which gives the same
   verdict for every ARG, LEN and count, as an exhaustive comparison showed.
4. The register write check is a registered one-hot `write_select` of
   `arg + step`, ANDed with range flags of the value.
5. The register read is an AND-OR multiplexer. Seven parts of at most eight
   words are each zero outside their range, and the second stage ORs them.
   The latency from index to word is unchanged.
6. The parser keeps `check_expected`, the negated sum, so that the check word
   is tested with an equality compare. The responder adds a word to its check
   the cycle after loading it, away from the handshake.
7. `chunk_address` and `store_address` come from registers (`chunk_cursor`,
   `chunk_end` and a registered store address) in place of adders on the
   outputs.

The unit tests pass unchanged (771 checks, 0 failures, 265,805 core cycles as
before). A lockstep run of the testbench with the previous RTL beside the new
one compared every output of alz_host on every core cycle, each data output
while its valid was high, and found no difference. The same comparison caught
a fault planted in the chunk address counter. The lockstep harness is not
committed.

Every run below used the netlist of `make -f tb/host/Makefile host-synth` and

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --seed S

with seeds 1, 2 and 3 side by side, and again with `--speed 7`. The figures
are the routed ones, the last `Max frequency` line of each log.

| alz_host        | Grade | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Result at 133 MHz |
|-----------------|-------|--------------|--------------|--------------|-------------------|
| Before          | 8     | 102.30       | 104.80       | 109.82       | missed on all     |
| After           | 8     | 139.86       | 148.06       | 135.63       | met on all        |
| Before          | 7     | 89.13        | 82.46        | 92.50        | missed on all     |
| After           | 7     | 118.91       | 126.77       | 123.50       | missed on all     |

An intermediate netlist, identical in function but with the store address
register placed in another process, gave 155.26, 151.10 and 140.41 MHz on
grade 8 and 124.33, 129.53 and 123.75 MHz on grade 7, which shows a spread of up to
14 % between seeds and netlists.

Utilization after placement on seed 1 is given below.

| alz_host | TRELLIS_COMB | Flip-flops | RAMW | DP16KD | LUT4 (synthesis) | CCU2C (synthesis) |
|----------|--------------|------------|------|--------|------------------|-------------------|
| Before   | 3,763        | 1,541      | 14   | 1      | 2,801            | 363               |
| After    | 3,792        | 1,677      | 14   | 1      | 2,858            | 349               |

The flip-flops grew with the seven read parts. The logic is unchanged within
1 %, and the unit with the bridge (221 cells) remains about 60 % over the
2,500-LUT estimate. Where the rest of the logic goes was not broken down.

`make -f tb/host/Makefile ooc` reported a miss even with timing met, because
its check matched the placer's estimate line (`Max frequency ... 105.34 MHz
(FAIL at 133.00 MHz)` before routing). It now checks the last figure of each
log, and was seen to fail on a log of the previous RTL and on a missing log.

## Open

alz_host meets 133 MHz on grade 8 on seeds 1, 2 and 3, with 2 % margin on the
worst (seed 3, 135.63 MHz). Both limiting paths are about 78 % routing. On seed 3
it runs from the replay count through the `in_word` multiplexer and the header
and LEN checks into the parser registers. On seed 1 it runs from
`read_address` through the range decode of a read part, which gates 32 bits.

    clk-to-q  0.40  0.40 Source slot_ready_LUT4_D_Z_..._TRELLIS_FF.Q
    routing   0.90  3.13 Net in_word[16] (41,14) -> (38,15)
    ...
    setup     0.00  7.37 Source commit_ok_LUT4_C_Z_TRELLIS_FF_DI_Q_..._FF.DI
    1.68 ns logic, 5.69 ns routing

Grade 7 misses 133 MHz on every seed (best 126.77 MHz), limited by the read
parts on seeds 1 and 3 and by the receive path on seed 2. It
still clears the 100 MHz of core_clk by 18 % or more. A registered receive stage
ahead of the parser, with the header match formed from the registered word,
is the next step for both grades. The read-part range decode can be registered
with `read_address`. Neither has been tried. Full-device timing was not run.

## Interface changes of the second review and the host link model

alz_host gained the clear mark of offset-0 chunk writes, the FRAMING end of a
frame, RESUME in RUNNING and DONE, the waits before reset requests with the
1 ms BRIDGE_RESET drain, the completion of a RESULTS frame cut by a core
reset, the held freeze count, the STATUS nonce, the pass count,
`lanes_restart` and the chunk abort flag with its clear. Each netlist below
was made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/host/alz_host.sv; synth_ecp5 -top alz_host -json alz_host.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --json alz_host.json --seed S

on seeds 1 and 2 side by side. The figures are the last `Max frequency` line
of each log. The RTL before the changes was routed again with the same tools
and gave the figures of the previous section exactly.

The first netlist with every change reached only 105.95 and 116.75 MHz. Three
cones had been added to paths that were already close.

1. Clearing `arg` and `len` when a header is taken put the header match into
   the load of 45 flip-flops. The error payload of a frame cut before its LEN
   now masks ARG and LEN with two flags set in P_ARG and P_LEN instead. This
   also removed 150 LUT4.
2. The framing-error counter was incremented from the header match, the LEN
   check and the byte-enable check in the same cycle as the word was taken.
   The event is now registered and counted one cycle later.
3. The frame completion compared the word count with LEN plus 3 through a
   carry chain, and the running sum of the RESULTS frame added the transmit
   multiplexer output. The count became a down-counter with a registered
   last-word flag, and the sum now adds the formatter's word only. The
   third cone limited seed 1 after the second fix.

    clk-to-q  0.40  0.40 Source tx_data_..._CCU2C_S0_CIN_..._TRELLIS_FF.Q
    ...
    routing   1.00  5.90 Net tx_data[9] (51,9) -> (51,6)
    ...
    setup     0.00  7.98 Source tx_data_..._TRELLIS_FF_Q.DI
    3.55 ns logic, 4.43 ns routing

The table gives each step, with the synthesis cell counts.

| alz_host netlist                       | Seed 1 (MHz) | Seed 2 (MHz) | LUT4  | CCU2C | Flip-flops |
|----------------------------------------|--------------|--------------|-------|-------|------------|
| Before the changes                     | 139.86       | 148.06       | 2,858 | 349   | 1,677      |
| Every change, first netlist            | 105.95       | 116.75       | 3,175 | 420   | 1,797      |
| ARG and LEN masked, not cleared        | 115.19       | 120.41       | 3,025 | 420   | 1,799      |
| Framing errors counted a cycle late    | 125.33       | 117.54       | 2,895 | 420   | 1,800      |
| Frame position and sum restructured    | 138.93       | 151.63       | 2,979 | 413   | 1,790      |

The last row is the RTL as handed over, and it meets 133 MHz on both seeds
with 4.5 % margin on seed 1. After placement on seed 1 it uses 4,065
TRELLIS_COMB (3,792 before), 1,790 flip-flops, 14 RAMW and one DP16KD. The
limiting path on seed 1 is again the read-part range decode behind
`read_address` (7.20 ns, 79 % routing). On seed 2 it runs from the result
handshake through the transmit side into the frame sum (6.59 ns).

    clk-to-q  0.40  0.40 Source read_address_TRELLIS_FF_Q_5.Q
    ...
    setup     0.00  7.20 Source read_part[5]_TRELLIS_FF_Q_27.DI
    1.48 ns logic, 5.72 ns routing

The unit tests pass on the final RTL (`make -f tb/host/Makefile host-test`,
tb_host 5,677 checks and 0 failures over 19 tests and 876,025 core cycles,
tb_bridge unchanged, the planted bus fault caught by both). The check count
includes the transmit-port monitor, which checks every frame. Seeds 3 and 5
of tb_host pass as well. Thirteen faults planted one at a time in copies of
alz_host, one for each new rule, were each caught by tb_host. The copies and
their runner are not committed.

Seed 3, grade 7 and full-device timing were not run. With the bridge the
unit now takes 4,286 TRELLIS_COMB, about 70 % above the 2,500-LUT estimate.

## Registered store valid, grades 7 and 8

The loader handshake that limited run U1 of the whole design
(`runs/whole_design_pnr.md` section 15) reached the copy FIFO through the
host's send state. alz_host now drives `store_valid` from a register that
follows P_STORE_SEND exactly, and the loader's ready is a register (40c110b,
`runs/ooc_loader.md` section 5). No override of `p_state` reaches the store
states, because none of them lies inside a frame, and a simulation check
compares the register with the state from the first reset on. The netlist
gains 9 LUT4 and one flip-flop (3,221 LUT4, 449 CCU2C, 1,888 TRELLIS_FF).

Both netlists were made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/host/alz_host.sv --top alz_host; \
      synth_ecp5 -top alz_host -json alz_host.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 133 --threads 1 \
      --json alz_host.json --seed S --report report.json

| alz_host RTL | Grade 8, seed 1 | Grade 8, seed 2 | Grade 7, seed 1 | Grade 7, seed 2 |
|---|---|---|---|---|
| 92dd43a | 158.23 | 154.23 | 136.48 | 137.42 |
| registered store valid (40c110b) | 150.94 | 149.45 | 129.50 | 134.79 |

Grade 8 meets 133 MHz on both seeds, and grade 7 on seed 2 only. Neither
limiting path touches the store port: the read-part decode behind
`read_address`, and the SLOT_LOAD field checks into `slot_good`. The 4 to 5 %
loss comes with a netlist that differs by one register and nine LUTs, so it
is placement, and no change to the host was made for it.

    40c110b, grade 7, seed 1: read_address -> read_part LSR
      2.08 ns logic, 5.64 ns routing, 6 logic steps
    92dd43a, grade 7, seed 2: slot_cfg -> slot_good, 3.20 ns logic, 4.07 ns routing

The host testbench (`make tb-host`) passes with its planted bus faults. Built
from a copy of alz_host with the register's hold term removed, tb_host stops
on the check ("store_valid differs from P_STORE_SEND"). The
first grade-7 runs of the host, before its review fixes, gave 119 to
127 MHz. The store port's paths into the loader and the copy FIFO are timed
only in the whole design, which was not run, and seed 3 was not run.

## Grade-7 paths of the first whole-design run

The first whole-design run of the grade-7 structure (attempt X, RTL of
92dd43a, routed at 80 % fill, core_clk 77.76 MHz on grade 7) listed 202
failing host endpoints. Read back in the routed netlist, nearly all of them
come from four sources: the read multiplexer behind `read_address` and the
slot status RAM, the receive FIFO's output register feeding the header and
LEN checks and `in_take`, the host write FIFO's full flag feeding `in_take`,
and counts of the formatter that crossed the die into 32-bit compares.

    X, grade 7: core.host.read_part[*].DI    -1.84 ns, 80 ends
                core.host.held.DI            -1.29 ns
                parser and chunk FIFO enables from the receive FIFO, -1.50 to -0.02 ns
                sent_high enables (named pass_start_...CCU2C) from results_sent, -0.62 to -0.10 ns
                core.host.slot_info.*.WAD3   -0.44 ns

Timed alone on grade 7 the host of main (44b1027) met 133 MHz on seed 1
only, limited on both seeds by the read decode behind `read_address`.

The changes, and the survey paths that each answers, are listed below. The
first five are in e250e8f, the sixth in ecf44e0, and the fix below in the
commit that adds this section.

| Change | Survey paths answered |
|---|---|
| The read ranges are decoded into a registered one-hot enable and index, and the slot status RAM and `slots_loaded` are read into registers, in the spare cycle the responder leaves between the address and its word. The latency from index to word is unchanged. | read_part DI, 80 ends |
| A two-entry receive stage with a registered ready holds each word with its header match, decoded opcode and LEN checks, formed as it enters. The parser and `in_take` read only these registers. ARG keeps its own checks for a replay. | p_state DI, len_zero CE, arg CE, length_fits CE, slot_bad CE, the parser enables named after chunk_data and chunk_address |
| `ack_point` and `results_sent` are registered on arrival, and `held` is the OR of eight registered parts of `results_held`, which keeps its one-cycle latency. The guard after a start grew from three to four cycles to cover the added register. | held DI, ack_new DI, ack_beyond DI, the sent_high enables |
| The slot status write (index, word and enable) is registered, so the loader's index and the load handshake reach only registers. | slot_info WAD and WRE |
| The SLOT_LOAD field checks take registered steps of one compare each, and P_SLOT_SHARE waits two cycles for the last one. | slot_bad and arg_room field checks into read_part and slot_good |
| Payload words of a chunk write pass a two-entry stage with a registered room, so the host write FIFO's ready reaches the stage and the mark states only. Marks still leave from the parser, once the stage is empty, so the places of a mark at an SDRAM reset are those of the protocol tests. | chunk_data and chunk_address CE, p_state DI through chunk_ready |

The receive stage adds one cycle to every word from the bridge, which the
interface specification does not count. The abort clearing of its section
2.8 is timed from the ABORT pulse, but the commands now meet the bridge bus
in another phase, so the measured figures of that section moved within their
limits. They were updated from the short set below (test host_faults, case
abort_clearing, 10 rounds).

    clearing over 10 rounds: IN_RESET ends 273 to 277 and BUSY 278 to 282 core cycles
    after ABORT; last IN_RESET answer 2.02 to 2.57 us, last BUSY answer 1.81 to 2.69 us
    after the ACK of ABORT on the bus
    ACK on the bus 9 to 85 core cycles after ABORT was executed (15 to 90 before)

The first short top-level run of ecf44e0 failed six tests on one check, a
receive FIFO transfer while the host reset was asserted, because the stage
took words while the parser was held. The stage now takes no word while
`input_hold` is set, as the parser did before it.

Each netlist was made and routed with

    yosys -p "read_slang rtl/alz_pkg.sv rtl/host/alz_host.sv --top alz_host; \
      synth_ecp5 -top alz_host -json alz_host.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed G --out-of-context --freq 133 --threads 1 \
      --json alz_host.json --seed S --report report.json

The figures are the last `Max frequency` line of each log, in MHz.

| alz_host RTL | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 | Grade 8, seed 2 |
|---|---|---|---|---|
| main, 44b1027 | 133.12 | 132.17 | 153.66 | 149.43 |
| read decode, receive stage, registered counts and slot write, not committed | 137.61 | 140.63 | not run | not run |
| and the field checks in steps, without the P_SLOT_SHARE wait | 137.91 | 142.51 | not run | not run |
| and the payload stage (ecf44e0) | 147.62 | 135.21 | 168.07 | 168.27 |
| and the receive stage held with the parser | 134.43 | 146.48 | 162.02 | 169.29 |

The earlier grade-7 figures of 40c110b (129.50 and 134.79 MHz) were made
before the shared-limits check and the abort ticket, so main was routed again
as the reference. The final netlist takes 3,346 LUT4, 453 CCU2C and 2,308
TRELLIS_FF (3,292, 453 and 1,891 before), and 4,532 TRELLIS_COMB after
placement on grade 7, seed 1. On seed 1 the limiting path starts and ends in
registers of the responder process and runs through a carry chain and four
LUTs. The names do not say which compare it is, and the word count compare
of T_WORD (`t_index + 1 == t_len`) is the likely one. On seed 2 it is the
payload block RAM's unregistered output into the register behind it, one
logic level after a 5.05 ns clock-to-output.

    final, grade 7, seed 1: responder register -> responder register, 2.22 ns logic, 5.22 ns routing
    final, grade 7, seed 2: buffer_mem DOB -> buffer register, 5.25 ns logic, 1.57 ns routing

Seed 1 meets 133 MHz with 1.1 % margin. The word count compare could be
registered, since `t_index` and `t_len` hold for at least four cycles before
T_WORD reads it. It was not tried.

The host testbench (`make tb-host`) passes on the final RTL with its planted
bus faults (tb_host 9,135 checks and 0 failures over 1,404,689 core cycles).
The short top-level set (`make tb-top-short`) passes too, 44 tests with 59
cases passed and none failed, and its 30 planted harness faults are caught.
The whole design was not routed again, so the survey's paths are answered by
these changes but not yet measured in place. The added registers (about 420
flip-flops, mostly the two stages and the registered counts) bring the host
to 2,308 flip-flops, which the fill target of the whole design must absorb.
Seed 3 and the planted copies of `make -f tb/host/Makefile host-planted` were
not run.

## Grade-7 seed-4 paths of attempt Z2

Attempt Z2 of the whole design (RTL of 9972e48) failed core_clk on grade 7,
seed 4 in two groups that the survey names after `ack_beyond` (-1.01 ns, two
endpoints, and -0.89 ns, one endpoint). The names come from a net of the
cone, not from the registers. The source attribute of the routed endpoints
points to the host timeout counters (`host_tick`, `host_us`,
`host_expired`), and the source register is the second stage of the
transmit FIFO's read-pointer synchronizer at (7,83). The path converts the
Gray pointer into the FIFO's write ready, which clears the counters at
(74,93) through `tx_ready` (2.12 ns logic, 8.88 ns routing).

    grade 7, seed 4: transmit_fifo.rd_gray_sync (7,83) -> four LUTs -> (39,88)
      -> (74,93) -> (87,93) -> host timeout counter DI (74,93)

The range and novelty compares of RESULT_ACK (`arg > sent_high`,
`arg > ack_point_seen`) and the argument checks beside them were split all
the same, since each was a 32-bit cone into one register. Each compare is
now registered in three parts (the low halves greater, the high halves
equal, the high halves greater), and each argument check in two. One LUT
joins the parts, so every decision keeps its latency of one cycle and its
frame step.

Each netlist was made and routed with the commands of the section before.
The figures are the last `Max frequency` line of each log, in MHz.

| alz_host RTL | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 |
|---|---|---|---|
| main, c7a3dd2 | 134.43 | 146.48 | not run |
| compares in parts (e3684ce) | 141.00 | 138.35 | 163.00 |

The netlist takes 3,438 LUT4, 453 CCU2C and 2,315 TRELLIS_FF (3,346, 453
and 2,308 before). The grade-8 figure of main's host RTL is 162.02 MHz in
the section before. The limiting paths are the receive take (`in_take`)
into a register enable and the read-part registers, both outside the change.

    e3684ce, grade 7, seed 1: register -> rx_valid -> in_take -> CE, 1.50 ns logic, 5.59 ns routing
    e3684ce, grade 7, seed 2: read_index -> read_part, 1.74 ns logic, 5.49 ns routing

The host testbench (`make tb-host`) passes on e3684ce with its planted bus
faults (tb_host 9,135 checks and 0 failures over 1,404,689 core cycles), and
the short top-level set passes as listed in the loader's record of the same
attempt.

The host timeout path itself is not changed. Its clear follows the FIFO's
write ready in the same cycle, and a registered copy would move the start
and the end of each timed wait by one cycle. The cure is either a write
ready that the transmit FIFO computes from registers alone, or that
one-cycle shift, stated in the design description. Neither was tried, so the
grade-7 seed-4 groups remain open until the whole design is routed again.
