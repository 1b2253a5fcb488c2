.. ===========================================================================
.. r14_utilization.rst : partition outline at 52% and hold at the SRAM inputs
.. ===========================================================================

=================================================
Run r14: Partition Outline at 52% and SRAM Hold
=================================================

1 Run
=====

After run r13 both levels passed sign-off, but the partition stood at
50.8% utilization against the specification's 52% +/- 1 point. Its
outline is sized for the cell area of the scan netlist plus a share for
the clock tree and repair. That share was 18%, and run r10 measured 14%
(418,371 um2 of scan netlist against 476,772 um2 routed). With 14% the
core is 954.72 x 1,530.90 um in place of 954.72 x 1,564.92 um, and the die
of the top is 3,955.20 x 1,988.28 um. Both levels were rebuilt from the
floorplan (commits 972a093 to 7bf88c3) and judged whole, the partition
with ``signoff run signoff/seq_domain.toml -j 8 --record`` (15.6 min) and
then the top.

2 Hold into the SRAMs
=====================

The first partition of the smaller outline failed hold at the fast corner
into bank 0, with the ECO stage's hold margin of 0.05 ns::

    fail hold/func/fast_1p32V_m40C: -0.1411 ns (at least 0),
         u_vector_queue.fill_data_q[20]$_DFF_PN0_/Q to u_vector_queue.u_bank0.u_macro/A_DIN[20];
         5 of 10376 endpoints miss

The router's extraction put bank 0's clock pin at 0.549 ns, sign-off at
0.729 ns, the difference lying on the wire that the clock leaf
clkbuf_leaf_2 drives to the pin. A hold margin of 0.2 ns on every
register cured it in the flow but added 4,214 cells (20,957 to 25,171) and
would have taken utilization to 54.3%. The ECO stage now puts delay cells
(sg13g2_dlygate4sd1_1) in front of the SRAM inputs alone, one at a time,
until each meets hold by 0.3 ns on the scaled extraction or has four. A
first try at 0.2 ns added 143 cells and left the same pin at -0.050 ns at
sign-off, because a cell added in the loop is timed without its wires.
At 0.3 ns the stage added 379 cells and the timing groups passed.

3 Result
========

The following table gives the partition's sign-off figures before and
after.

================================== ============== ==============
Figure                             r12            r14
================================== ============== ==============
verdict                            PASS           PASS
utilization                        50.8 %         52.2 %
die                                956 x 1,572 um 956 x 1,538 um
placed cells                       21,157         21,360
setup slack, slow corner           +0.139 ns      +0.001 ns
hold slack, fast corner            +0.096 ns      +0.108 ns
clock latency, slow corner         1.184 ns       1.437 ns
clock skew                         0.189 ns       0.248 ns
power, workload                    43.7 mW        44.2 mW
IR drop                            0.11 %         0.12 %
================================== ============== ==============

The worst setup path of the smaller partition is the recovery of rst_n at
bank 0's capture registers (+0.001 ns), through the reset buffer tree
that repair builds as a chain of single-fanout buffers.

The top was rebuilt against the new views and judged whole with
``signoff run signoff/olesno_seq.toml -j 8 --record`` (15 min)::

    SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen, rebuilt, faults, record

The following table gives the top's figures before and after.

================================== ============== ==============
Figure                             r13            r14
================================== ============== ==============
verdict                            PASS           PASS
die                                3,955 x 2,022  3,955 x 1,988
setup slack, slow corner           +0.060 ns      +0.542 ns
hold slack, fast corner            +0.083 ns      +0.087 ns
clock latency, slow corner         3.062 ns       3.425 ns
clock skew                         0.289 ns       0.571 ns
port register skew                 0.213 ns       0.493 ns
placed cells                       33,561         34,325
power, workload                    236.6 mW       239.4 mW
IR drop                            0.16 %         0.19 %
================================== ============== ==============

The top's clock skew (limit 0.6 ns) and port register skew (limit 0.5 ns)
are met with little to spare. Both come from the strip copies of q_k,
which the arrival cap holds at 3.0 ns while the band's leaves follow the
partition to 3.4 ns. The measure of partition utilization passes
(``make measure-utilization``: 52.2%, target 52% +/- 1.0 points), and its
row left signoff/pending, which is now empty.

4 Not checked
=============

The kit's extra DRC rules ran on the partition and were left out on the
top, as at a release. Of the own measures only partition utilization was
run on this layout.
