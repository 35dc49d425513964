<!-- ======================================================================== -->
<!-- host_link_model.md    Host link model brought to the interface's rules  -->
<!-- ======================================================================== -->
# Host link model brought to the interface's rules

The host link model sent responses and results through one FIFO in the
order in which they were formed (its rule H9), which is stricter than
collision rule 8 of the interface specification, and its BRIDGE_RESET was
left out as the loss sequence without the RESET_N pulse that the RTL gives.
A host written against the old model could rely on an order that the card
does not promise.

Commit 0e82c6a changes `formal/murphi/host_link.m` as below.

- The responder and the formatter each hold one frame for the transmit FIFO,
  which takes either whole. The fixed orders of rule 8 are kept: no frame
  starts while the ACK of PASS_START waits or between the ACK of RESUME or
  BRIDGE_RESET and its action, and PASS_START is BUSY while a RESULTS frame
  is open.
- The host discards results from the ACK of ABORT to the ACK of the next
  PASS_START, as rule 8 says they belong to the aborted pass.
- RESUME is answered ACK in FROZEN, RUNNING and DONE (rule 5) and replays
  once no RESULTS frame is open. A bridge reset before the replay cancels it.
- BRIDGE_RESET is a host command. After its ACK and the 1 ms wait the
  watchdog runs its loss sequence from the RESET_N pulse on, and the pulse
  drops every word that the device holds.
- The host's reply time-out may run out while RESET_N is low, and the bridge
  domain is released only after a frame held at the reset has been executed.
- Bug switch 6 takes the RESET_N pulse out of BRIDGE_RESET.

## 1 Runs

`make -f formal/murphi/Makefile model` on the tree of 0e82c6a, two threads
per run, with other work on the machine. The figures before are those of
0f2b602 in `doc/protocol_models.rst`.

| Run | States before | Time before | States after | Time after |
|---|---|---|---|---|
| link_loss | 5,128,326 | 61 s | 2,458,990 | 55 s |
| link_restart | 1,620,815 | 20 s | 3,746,149 | 93 s |
| link_bridge | (new) | | 4,481,106 | 107 s |
| chunk_sdram | 4,756,212 | 57 s | 4,755,624 | 114 s |
| chunk_link | 6,355,377 | 83 s | 8,928,012 | 210 s |
| chunk_bridge | (new) | | 4,827,192 | 118 s |
| dispatcher | 10,423,102 | 355 s | 10,423,102 | 682 s |
| dispatcher_ring | 6,489,056 | 183 s | 6,489,056 | 413 s |

Every run ended with `No error found`, and the target passed. The dispatcher
model did not change, and its two runs took about twice their former time on
the loaded machine, past five minutes but within their own 1,200 s limit. The first tries at the old sizes
did not fit in five minutes. link_loss with three results and two records
explored 12,844,522 states in 367 s and passed, so the run now holds two
results and one record. chunk_sdram with an open RESULTS frame explored
12,590,436 states in 287 s (15,497,532 in 337 s before a response went
straight into a free FIFO), so the chunk runs send their single result
straight to the FIFO (`OPEN_FRAME=0`), which gives the state counts of
before.

## 2 Bug switches

`make -f formal/murphi/Makefile model-selftest` on the same tree:

    CAUGHT bug1_retention states=165 ...: never overwritten before acknowledgement
    CAUGHT bug2_busy states=9025 ...: lands in the buffer being scanned
    CAUGHT bug3_epoch states=615 ...: confirmation without a word in flight
    CAUGHT bug4_offset states=21640 ...: lands on a committed word
    CAUGHT bug5_watchdog states=1462664 seconds=38.0 ...: a pass can always be completed
    CAUGHT bug6_reset_n states=3311 ...: reply the host does not expect

The eight dispatcher switches were caught in the same run, and the target
passed.

Bug switch 6 is caught at a small depth. The host sends BRIDGE_RESET and
reads its ACK, then writes a chunk word at offset 0. The card commits the
frame after the 1 ms wait and the ACK enters the transmit FIFO. Without the
pulse the device keeps the ACK through the reset, the host times out while
the bridge domain is held and sends the chunk write again with a new SEQ,
and then receives the old ACK:

    Rule "bridge_reset_start" fired.
    Rule "host_retry" fired.
    Rule "host_receive" fired.
    The following is the error trace for the error:
        reply the host does not expect

## 3 Directed test

The scenario `tests/cases/protocol/bridge_reset_pulse.txt` is the top-level
test resets.bridge_cmd (run reset_cmd of the short set), which waits for
RESET_N to fall within 1.2 ms of the ACK of BRIDGE_RESET.

`remove_rule.py bridge_reset_pulse` makes an RTL copy whose watchdog holds
the bridge domain on BRIDGE_RESET without driving RESET_N low. The top-level
testbench was built against it (`TBTOP_RTLDIR=`, `TBTOP_JOBS=1`) and run with
`--test resets.bridge_cmd --case basic`. It failed as required:

    FAIL [resets.bridge_cmd/basic] host.cpp:189 at 3560.773 us: timed out after 1200.0 us waiting for RESET_N low after BRIDGE_RESET
    card 1: 6.906 ms simulated, 690618 core cycles, ..., 0 RESET_N pulses, ...

On the tree of 6468147, whose RTL differs from that of e6e7738 only by the
open probe port of the extension array, the same test passed:

    RESET_N fell 999.8 us after the ACK of BRIDGE_RESET and stayed low for 1000.0 us
    STATUS sent right after the ACK of BRIDGE_RESET: lost in the reset
    1 passed, 0 failed

The ten host-link scenarios of proto_clock, proto_lost_ack, proto_abort,
proto_busy and proto_sdram passed on the same build (10 of 10).

## 4 Not run

The models were not run with faults of different runs together. Of the
top-level short set only the runs named in section 3 were made, on their own
and outside `make`, and the rest of the set was not run.
