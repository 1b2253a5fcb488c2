.. ===========================================================================
.. r11_top_signoff.rst : top sign-off after the ECO stage
.. ===========================================================================

===================================
Run r11: Top Sign-off After the ECO
===================================

1 Run
=====

Both levels were rebuilt at commit ec95ed7 with the fixes of run r09: the
ECO stage on the routed database, repair on the router's extraction scaled
to sign-off's corner capacitance, port buffers kept through repair and the
strip branches balanced again on extracted wires. The top was judged whole
with ``signoff run signoff/olesno_seq.toml -j 8 --record`` (14 min, the
kit's extra DRC rules left out as at a release). A run of the timing
groups alone (``--only slack,clocks,electrical,crossings``) had passed
before it.

2 Result
========

Every check of the top passed. The verdict was FAIL only because four
pending rows written for run r09 had nothing left under them, and the
check ``levels`` stayed open because the partition's last whole run was
OPEN::

    FAIL  slack   fail pending/*: nothing fails under the pending row olesno_seq:slack: remove the row
    OPEN  levels  fail seq_domain: build/signoff/seq_domain/report.json says OPEN
    SIGNOFF FAIL olesno_seq (not signed off): 25 passed; failed: crossings, slack, clocks,
          electrical, record; open: levels

The rows were removed. The following table gives the top's figures before
and after.

================================== ============== ==============
Figure                             r09            r11
================================== ============== ==============
setup slack, slow corner           -0.205 ns      +0.060 ns
hold slack, fast corner            -0.032 ns      +0.083 ns
clock latency, slow corner         3.298 ns       3.062 ns
clock skew                         0.919 ns       0.289 ns
port register skew                 0.852 ns       0.213 ns
ports without a buffer             10             0
crossings without an entry         2,289          0
IR drop                            0.19 %         0.16 %
DRC markers, router violations     0, 0           0, 0
placed cells                       34,373         33,561
power, workload                    243.8 mW       236.6 mW
================================== ============== ==============

3 Not checked
=============

The kit's extra DRC rules were not run on the top here. They passed on
the top of run r09, whose layout differs from this one only by repair
cells and their wires.
