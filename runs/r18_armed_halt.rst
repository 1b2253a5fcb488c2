.. ===========================================================================
.. r18_armed_halt.rst : TCFG packets and the armed halt, bench and mutants
.. ===========================================================================

==============================================
Run r18: TCFG Packets and the Armed Halt
==============================================

1 Cause
=======

Control mutant 106 of the top survived run r17. It inverts the address
test of arm_settled in the sync controller, so the armed halt is held back
after a TCFG write to any register but HALT_TIME and HALT_ARM, and is
decided on a stale comparison after a write to those two. Run r17 took it
to move a timed halt by about one clk_seq cycle. Reading the frozen RTL
again shows two larger effects. Under a stream of TCFG packets to other
registers every free cycle follows a write, so the mutant holds the halt
back until the stream ends. When HALT_ARM is written before HALT_TIME, it
can fire on the old HALT_TIME. The Interface Datasheet gave no outcome
for TCFG packets that meet on the armed halt, so no run could tell.

The RTL was found neither wrong nor unusable. Its rules are now in the
Interface Datasheet, section 12: when a TCFG packet holds the armed halt
back, and a table of outcomes for packets that meet on it. Writing
HALT_ARM before HALT_TIME is marked as not free. Section 10 adds that
sources setting halt conditions in one cycle make one decision.

2 Bench
=======

The bench already has twelve runs, the most that sign-off takes (a
thirteenth failed the design check with ``bench/runs: 13 runs (at most
12)``). The check is therefore a phase of the run test=reset_sync, which
already arms a timed halt. After the first timed halt and its resume, the
bench sends HALT_TIME and HALT_ARM back to back for domain 0, 150 clk_sync
cycles after the first target, then 200 TCFG packets to START_PC[3] and
HALT_GROUP[3] at the full link rate, from 20 clk_sync cycles before that
time to 80 after it. The HALTED word must carry a time from the target to
three cycles after it, although the old HALT_TIME had long been reached.
On the RTL it carried target + 1 (0xab).

3 Runs
======

Every run used its own ``--out`` folder under build/signoff and 4 threads.
The runs and their wall times are given in the following table.

======================== ====================== ====== =========
Configuration            Checks                 Bench  Wall time
======================== ====================== ====== =========
signoff/olesno_seq.toml  design, bench          before 65 s
signoff/olesno_seq.toml  design, bench, mutants after  692 s
signoff/seq_domain.toml  design, bench, mutants after  270 s
======================== ====================== ====== =========

Each was run as ``signoff run CONFIGURATION --only CHECKS -j 4 --out DIR``.
All twelve runs passed at both levels. The top's mutant check reported
the following (its log line, then the items of its report)::

    PASS  mutants      2 of 2 items passed, 690 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 106 was caught by test=reset_sync, whose log reads::

    ERROR 18978.371 ns: HALTED word has time 000000fe, expected 000000aa to 000000ad
    BENCH FAIL: 1 errors in test reset_sync

The mutant fired after the stream had ended, 83 clk_sync cycles after the
RTL did. This is the run in which the new check is seen to fail on a bad
input.

4 Result
========

The mutant figures before and after are given in the following table.
The r17 column is that run's figure, not run again here, since the draw
depends only on the RTL, which did not change.

======================= ================= =================
Figure                  r17               r18
======================= ================= =================
top, all                93% (28 of 30)    93% (28 of 30)
top, control            85% (17 of 20)    90% (18 of 20)
top survivors           13, 22, 93, 99,   13, 22, 93, 99
                        106
partition, all          93%               93% (28 of 30)
partition, control      95%               95% (19 of 20)
partition survivors     30, 32, 100       30, 32, 100
======================= ================= =================

The top's survivors stay for these reasons, of which 22, 93 and 99 are
those of run r17.

- 13, '!halt_condition' stuck at 1 at a partition tap: the mutant issues
  a waiting word in the one cycle between H and D, and the word reaches
  the partition at R+1 rather than R+2. Both fall in the partition's
  rollback, with fmt_valid 0 and no compare, and the ROLLBACK is loaded at
  R+1 either way, so the RESTART edge, the vectors and the counters are the
  same. R itself follows a RESUME across the host crossing and is seen at
  no port. The Interface Datasheet, section 11, now states that such a
  word reaches the partition before its RESTART, which holds for the
  mutant too.
- 22, an SRAM read enabled during a write: playback never reads a bank
  that is being filled.
- 93, a bit of the table fetch's round-robin pointer stuck: it changes only
  the order of table fetches, which the Interface Datasheet leaves free.
- 99, a FIFO side's primed flag not reset: rst_seq_n resets both sides, so
  the early trust changes nothing visible.

5 Not checked
=============

The bench checks two rows of the new table: HALT_TIME and HALT_ARM back
to back, and other TCFG packets while the halt falls due. Arming before
HALT_TIME, rewriting HALT_TIME or disarming while armed, a stream of
HALT_TIME or HALT_ARM writes, a firing that stops no domain, and several
halt sources in one cycle are stated from the RTL and not run. Coverage
and the gate-level runs were not repeated.
