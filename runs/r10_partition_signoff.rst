.. ===========================================================================
.. r10_partition_signoff.rst : partition sign-off after the fixes of r09
.. ===========================================================================

=========================================
Run r10: Partition Sign-off and the Bench
=========================================

1 Run
=====

The partition was rebuilt with the fixes of run r09 (repair keeping 15% of
each load and slew limit, port buffers kept) and judged whole with
``signoff run signoff/seq_domain.toml --record``. The verdict was OPEN:
every check passed except mutants and gatesim, which stood as pending rows.
The run recorded its figures in runs/signoff.csv.

================================ ============== ==============
Figure                           r09            r10
================================ ============== ==============
setup slack, slow corner         +0.062 ns      +0.139 ns
hold slack, fast corner          +0.035 ns      +0.096 ns
clock latency, slow corner       1.217 ns       1.184 ns
clock skew                       0.359 ns       0.189 ns
utilization                      50.0 %         50.8 %
placed cells                     20,416         21,157
power, workload                  45.2 mW        43.7 mW
IR drop                          0.14 %         0.11 %
DRC markers, router violations   0, 0           0, 0
coverage, lines and branches     not run        100 %, 100 %
mutants, all and control         70 %, passed   80 %, 85 %
================================ ============== ==============

2 Bench
=======

The two open items were the bench's. The mutant survivors sat in the
domain control and the pin decode, and new stimulus in the workload and
sequencer runs now catches every survivor that the ports can show
(release of slot 3, START for the older of two waiting segments, a halt
beyond vector 4,096, a pass count above 8,191, START clearing the
accumulator, a gated segment at the head of a full ring). The gate-level
runs stopped at 6 ns on an assertion that sampled the random start state
before the reset had acted, and later on a sync token that the bench
recorded at the first clk_sync edge, before the reset of that domain had
acted. The bench now gives the resets a falling edge at 1 ns and records
each port only after an edge of its clock in reset. No RTL changed.

The following table gives the runs of those checks alone that followed.

========================================== ========================================
Run                                        Result
========================================== ========================================
seq_domain, bench and mutants              all 93.3 % (28 of 30), control 95 %
olesno_seq, bench and mutants              all 93.3 % (28 of 30), control 70 %
seq_domain, bench and gatesim              every run passes on the synthesized and
                                           final netlists from three random starts
                                           and all ones
========================================== ========================================

The remaining partition survivors change nothing at the ports: a START
with no gated segment waiting, the expected level of strobe code 0xC,
and a PLAY after a drained STOP, which the sequencer never sends.

3 Not checked
=============

No whole run of the partition has followed the bench changes, so its
verdict of PASS is not yet shown, and the top's check ``levels`` waits for
it.
