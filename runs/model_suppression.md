<!-- ======================================================================== -->
<!-- model_suppression.md    Exact-run suppression measured in the model  -->
<!-- ======================================================================== -->
# Exact-run suppression in the model

## 1 Cause and change

The clustered densest load stalls the lanes (1.9002 bases per core cycle in
the release run of e6e7738), because nearly every base of a homology gives a
seed on the same diagonal. Each such seed reaches the dispatcher and waits in
its ring through the first extension's fetch, although the filter drops all
but the first of an exact run.

The model now drops an expanded seed ahead of the filter when (p - 1, q - 1)
is also an expanded seed of its slot and lane (specification, section 5.6).
The rule is on by default, `--no-suppress` turns it off, and
`alz_model run --check-suppression` runs both and fails on any difference in
pairs, extensions or drop counts, or on a suppressed seed that the filter's
coverage did not hold. The model also refuses a case whose loaded slots meet
in their query ranges under different query limits, as SLOT_LOAD will
(section 5.6.1). The stop report's drop count, `Stats::dropped`, includes the
suppressed seeds, so it is the same with and without the rule and the
top-level testbench still compares it with the present RTL.

Every figure below comes from the tree of ab3f1ef, one core of the
development machine, g++ 12 at -O2. A seed counts at its release position,
which is its core cycle when the lanes do not freeze. The arbiter's four
seeds per cycle and the dispatcher's expansion cycles are not timed.

## 2 Runs

The commands were:

    make model-full BUILD=build
    cd build/full/clustered && alz_model run clustered.case [--no-suppress] --stats --peaks 6710886 -o /dev/null
    cd tests/cases && alz_model run polya_t1.case [--no-suppress] --stats --peaks 47,147,247,1000 -o /dev/null
    cd tests/cases && alz_model run polya_t8.case [--no-suppress] --stats --peaks 47,147,247,1000 -o /dev/null

`make model-full` took 36.8 s and 199 MB. It generated the two 128-Mbase
chunks of `runs/model_full_size.md` and the clustered case of
`tests/cases/long_runs.sh` at 2^27 bases (back-to-back 100-base homologies at
3 % divergence over 6,710,886 bases of each lane, 12 queries of 400 bases in
24 slots). Its three suppression checks ended with these lines:

    suppression check: 7096 pairs with, 7096 without, 0 only with, 0 only without, extended 38996 and 38996, 0 suppressed seeds outside their coverage
    suppression check: 7125 pairs with, 7125 without, 0 only with, 0 only without, extended 37526 and 37526, 0 suppressed seeds outside their coverage
    suppression check: 161032 pairs with, 161032 without, 0 only with, 0 only without, extended 190140 and 190140, 0 suppressed seeds outside their coverage

The pairs and their counts are those of the earlier records (7,096 and
7,125 pairs at 4 % and 12 % divergence, 161,032 on the clustered case). A
second `make model-full` on bd5451e (42 s) gave the same three lines and the
same peaks.

The seeds that reach the filter per lane and core cycle are given below,
without and with the rule. The cluster figures cover the lane's whole cluster
(6,710,886 cycles) and its densest 1,000,000 cycles, and the poly-A figures
the 1,000 cycles of the database's poly-A run.

| Load | Cycles | Lane 0 without | Lane 0 with | Lane 1 without | Lane 1 with |
|---|---|---|---|---|---|
| Clustered, 2^27 bases, whole cluster | 6,710,886 | 0.8502 | 0.0399 | 0.8494 | 0.0400 |
| Clustered, densest window | 1,000,000 | 0.8536 | 0.0402 | 0.8535 | 0.0402 |
| 2 % coverage, 4 % divergence | whole lane | 0.0197 | 0.0012 | 0.0192 | 0.0012 |
| 2 % coverage, 12 % divergence | whole lane | 0.0078 | 0.0012 | 0.0079 | 0.0013 |
| `polya_t1`, poly-A run | 1,000 | 843.3 | 28.6 | 809.1 | 27.5 |
| `polya_t8`, poly-A run | 1,000 | 843.3 | 28.6 | 809.1 | 27.5 |

On the poly-A cases each of the 32 slots holds up to 30 copies of the poly-A
word, so without the rule about 26 seeds per slot reach the filter at every
base of the run. With it at most one per slot remains, on its own diagonal,
and every one of them is extended either way (28,593 and 29,379 extensions on `polya_t1`). These cases
lie outside the no-stall promise, which covers distinct queries.

## 3 Peaks for the wait ring

The most seeds that reach the filter in any window of 47, 147 and 247 core
cycles are given below for each lane, with the rule and without it.

| Load | Window | Lane 0 with | Lane 1 with | Lane 0 without | Lane 1 without |
|---|---|---|---|---|---|
| Clustered, 2^27 bases | 47 | 10 | 10 | 98 | 98 |
| Clustered, 2^27 bases | 147 | 18 | 18 | 272 | 272 |
| Clustered, 2^27 bases | 247 | 24 | 25 | 379 | 404 |
| `polya_t1` | 47 | 2,438 | 2,448 | 45,872 | 45,872 |
| `polya_t1` | 147 | 5,638 | 5,648 | 143,472 | 143,472 |
| `polya_t1` | 247 | 8,838 | 8,848 | 241,072 | 241,072 |
| `polya_t8` | 47 | 2,608 | 2,672 | 51,545 | 52,704 |
| `polya_t8` | 147 | 5,808 | 5,872 | 149,145 | 150,304 |
| `polya_t8` | 247 | 9,008 | 9,072 | 246,745 | 247,904 |

At the densest load at most 25 seeds reach one lane's filter in any 247
cycles with the rule, against 404 without. The model finishes every
extension at once, so it cannot give the number of seeds waiting at one time.
A window's peak bounds the seeds that can join a lane's ring during one
extension of that many cycles.

## 4 Checks seen to fail

- `alz_model run basic.case --check-suppression --upset 16` plants an upset
  at store coordinate 16 in the extension copy, inside the first seed word of
  the pair at (3809, 11). It exits with 1 and reports the loss of the
  specification's section 5.6.2:

      only without 0 3809 11 44 40
      suppression check: 6 pairs with, 7 without, 0 only with, 1 only without, extended 13 and 20, 45 suppressed seeds outside their coverage
      suppression check FAILED

- The model's own check that every suppressed seed lies inside its
  diagonal's coverage is left out in upset runs. A copy of the model built
  without that exception aborted on the same run with `45 suppressed seeds
  lie outside the coverage of their diagonal` (exit 134).
- Both cases in `tests/cases/refused`, run with `--mixed-limits
  --check-suppression`, fail with one pair only without the rule (100, 0,
  40 and 1000, 0, 100), which is the loss that the SLOT_LOAD refusal avoids.
- `model/tests/flip_checks.sh build/model test_suppress test_filter` perturbed
  each of the 71 check sites of the two programs once, and each failed. On
  8e578c0, with the false end mark test, the 55 sites of `test_suppress` did
  the same.

`ctest --test-dir build/model` passed 11 programs with 2,339 checks (2,351
on 8e578c0). `make -f tb/top/Makefile tb-top-short BUILD=build TBTOP_PAR=3`
on the tree of 916f923, whose model is that of 8e578c0, passed against the
present RTL: 33 runs, 47 of 47 tests, none listed, and 23 of 23 planted
harness faults caught (`counter` among them, on the seeds released).

## 5 Not run

The RTL does not suppress yet, so no top-level run shows the rule on the
card. The top-level full set and the long runs were not run on this tree.
Word masks exist in the model alone, where the masked predecessor case of
section 5.6 is a unit test. The dispatcher's ring occupancy was not modelled.
A false end mark in a NEXT list (`--next-end`, added after these runs) is
shown by a unit test only.
