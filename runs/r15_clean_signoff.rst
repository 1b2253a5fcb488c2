.. ===========================================================================
.. r15_clean_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================
Run r15: make signoff, Clean Checkout
=====================================

1 Run
=====

A fresh clone of commit 9e35e0e, with the locked limits beside it, was
built and judged with ``make THREADS=8 signoff``: synthesis of both
levels, the partition to its GDS and three views, the top to its GDS, the
whole sign-off of the partition and then of the top (each ``-j 8
--record``), and then the project's own measures (``make measure``).

The following table gives the time of each part.

============================================= ===========
Part                                          Wall time
============================================= ===========
synthesis and layout of both levels           7 min
seq_domain, whole sign-off                    16 min
olesno_seq, whole sign-off                    15 min
own measures                                  14 min
make signoff in all                           52.7 min
============================================= ===========

2 Result
========

The final DEF of each level was byte for byte the one of run r14, built
stage by stage in the working tree, so the flow repeats from its inputs.
Both levels signed off::

    seq_domain: SIGNOFF PASS seq_domain: 28 passed; not applicable: frozen,
                rebuilt, levels, goals, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen,
                rebuilt, faults, record

The figures equal those of run r14.

The own measures all passed, and make ended with status 0::

    flat_timing  PASS  setup and hold met in every session, gate enables one
                       cycle without exception (stage final, propagated clocks)
    clock_latency  PASS  3.934 ns latest of 25384 clock pins, limit 5.9 ns
    clock_skew  PASS  within 0.6 ns in every level and 0.8 ns across boundaries
    trunk_arrivals  PASS  spread 0.020, 0.014, 0.010 ns at slow, typ, fast,
                          limit 0.25 ns
    partition_utilization  PASS  52.2%, target 52% +/- 1.0 points
    measure: stage final, 0 of 10 measures missed or could not run

3 Not checked
=============

The kit's extra DRC rules were left out at the top, as a release over
10,000 cells leaves them out. The partition ran them and passed, and the
top last ran them, and passed, in run r09.
