.. ===========================================================================
.. r13_top_pass.rst : whole sign-off of the top after the partition's PASS
.. ===========================================================================

==============================
Run r13: Top Signed Off (PASS)
==============================

1 Run
=====

The top's layout of run r11 (ec95ed7) was judged whole again once the
partition's run r12 had said PASS, with ``signoff run
signoff/olesno_seq.toml -j 8 --record`` (12.6 min, the kit's extra DRC
rules left out as at a release). The row olesno_seq:levels was taken out
of signoff/pending before the run. The verdict was::

    PASS  levels       1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen, rebuilt, faults, record

Together with run r12 both levels of Olesno-SEQ have said SIGNOFF PASS on
one build. The figures equal those of run r11, since the layout did not
change. The following table gives them beside the partition's.

================================== ============== ==============
Figure                             seq_domain     olesno_seq
================================== ============== ==============
setup slack, slow corner           +0.139 ns      +0.060 ns
hold slack, fast corner            +0.096 ns      +0.083 ns
clock latency, slow corner         1.184 ns       3.062 ns
clock skew                         0.189 ns       0.289 ns
port register skew                 0.128 ns       0.213 ns
IR drop                            0.11 %         0.16 %
die area                           1.504 mm2      7.999 mm2
placed cells                       21,157         33,561
power, workload                    43.7 mW        236.6 mW
================================== ============== ==============

2 Runs stopped
==============

A dry run of the sign-off target (``make -n signoff``) at 08:53 ran its
recipe for real, because the line named MAKE. Its partition run was
refused, since the partition's own run held the folder, and its top run
went on beside that run. Its LVS found no finished run of the partition::

    ERROR lvs   error inside/seq_domain: nothing shows that this macro is clean

That run was stopped before its decks ended and is not counted. The
target now has one recipe line a level and reaches the measures through a
name of its own, so that make -n prints the sign-off commands and runs
none.

3 Not checked
=============

The run does not judge flat timing of the row, the trunk spread or the
insertion delay, which the project's own measures cover, nor the kit's
extra DRC rules. Partition utilization (50.8% against 52% +/- 1 point)
stays a pending row of the project's measures.
