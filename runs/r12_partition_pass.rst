.. ===========================================================================
.. r12_partition_pass.rst : whole sign-off of the partition after the bench fixes
.. ===========================================================================

=====================================
Run r12: Partition Signed Off (PASS)
=====================================

1 Run
=====

The partition's layout of run r10 (ec95ed7) was judged whole again after
the bench changes of run r10's section 2, with
``signoff run signoff/seq_domain.toml -j 8 --record`` (about 20 min). The
verdict was::

    SIGNOFF PASS seq_domain: 28 passed; not applicable: frozen, rebuilt,
          levels, goals, faults, record

The figures equal those of run r10 (setup +0.139 ns at the slow corner,
hold +0.096 ns at the fast corner, 21,157 placed cells, 43.7 mW), since
the layout did not change. The mutant check caught 93% of all mutants and
95% of the control mutants, and every gate-level run passed from three
random starts and from all ones.

2 The project's own measures
============================

The measures were run again on the final stage of both levels, with the
top after its ECO stage (run r11).

======================== ================== ===================
Measure                  Before the ECO     After
======================== ================== ===================
flat timing, worst hold  -0.005 ns          +0.066 ns
skew within the top      0.960 ns           0.327 ns
clk_seq insertion delay  3.763 ns           3.539 ns
trunk spread, slow       0.032 ns           0.019 ns
partition utilization    50.0 %             50.8 %
======================== ================== ===================

Partition utilization is still outside 52% +/- 1 point and stays in
signoff/pending.

3 Not checked
=============

The top was not judged whole again after this run, so its check
``levels``, which reads the partition's verdict, still stands open from
run r11.
