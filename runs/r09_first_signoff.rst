.. ===========================================================================
.. r09_first_signoff.rst : first whole sign-off of both levels
.. ===========================================================================

======================================
Run r09: First Sign-off of Both Levels
======================================

1 Run
=====

The routed databases of run r08 were judged whole by the sign-off command,
the partition first (``signoff run signoff/seq_domain.toml -j 4``, 21 min)
and then the top (``signoff run signoff/olesno_seq.toml -j 4``, 48 min, of
which 47 min were the decks). Neither run recorded its figures, so the
check ``record`` failed on both.

The following table gives the verdicts.

=========== ======= ========================================================
Level       Verdict Checks that failed
=========== ======= ========================================================
seq_domain  FAIL    electrical, gatesim, mutants, record
olesno_seq  FAIL    crossings, slack, clocks, electrical, levels, record
=========== ======= ========================================================

DRC, LVS, routing, antennas, the grid, IR drop and equivalence passed on
both levels. The figures are given in the following table.

=================================== ============== ==============
Figure                              seq_domain     olesno_seq
=================================== ============== ==============
setup slack, slow corner            +0.062 ns      -0.205 ns
hold slack, fast corner             +0.035 ns      -0.032 ns
clock latency, slow corner          1.217 ns       3.298 ns
clock skew                          0.359 ns       0.919 ns
port register skew                  0.269 ns       0.852 ns
IR drop                             0.14 %         0.19 %
die area                            1.504 mm2      7.999 mm2
cells placed                        20,416         34,373
power                               45.2 mW        243.8 mW
=================================== ============== ==============

2 Partition
===========

Two electrical items failed::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew31348/X
         304.3 fF (at most 300)
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_in[0], scan_in[1], scan_in[2], scan_in[3]

Sign-off times the slow corner with 12% more capacitance than the router's
extraction, which put two repair buffers just over their limit. Repair
after the tree now keeps 15% of every load and slew limit in hand. The
buffers that scan stitching puts at the scan ports were taken out by
repair in detailed placement, because they gained it no time. They are
now kept, as are the port buffers of global placement.

The gate-level runs fail at 6 ns, before the bench's first reset, on an
assertion of the top's sync controller::

    %Error: seq_sync_ctrl.sv:244: Assertion failed in
            olesno_seq_tb.dut.u_sync_ctrl.g_decision_check[3]: 'assert' failed.

The assertion is disabled only by its reset, which is not yet asserted
when the netlist starts from random or all-one register values. This is a
matter of the RTL's assertion, not of the layout. The mutant score (70%
against 85%) is the bench's.

3 Top
=====

The one setup miss is a long wire in the sync controller that a two-drive
inverter pulls across the band::

    u_sync_ctrl.tx_token[4]/Q           4.205
    rebuffer50697/Y (sg13g2_inv_2)      6.082   292.7 fF
    _19740_/Y (sg13g2_a221oi_1)        10.287   slew 1.948 ns
                                       -0.205   slack (VIOLATED)

The router's own extraction gave +0.414 ns on the same path, and the
difference is the 12% of capacitance that sign-off adds at the slow
corner. The hold miss is scan_in[16] straight into its first register
(-0.032 ns at the fast corner, +0.102 ns on global routes). An ECO stage on
the routed database now repairs setup and hold on the router's extraction
scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
reads it, and reroutes the nets it changes.

The copies of q_k in the strip were clocked 0.85 ns before the mean of the
top's port registers::

    fail port_skew/func/slow_1p08V_125C/clk_seq: 0.85224 ns (at most 0.5),
         g_fmt[3].u_fmt_qualify.partition_cycle$_DFF_PP1_/CLK at 2.446, mean 3.298

The tree stage had balanced them to 2.93 to 3.05 ns on estimated wires,
which took the 1.4 mm branch up the channel as far slower than its routed
TopMetal1. The ECO stage now balances the strip branches again on the
scaled extraction, to 0.45 ns before the band's leaves and no later than
the arrival cap of 3.0 ns.

Ten input ports (scan_in[16] and the sync bus) had lost their buffers to
repair, as in the partition. The crossings of the top had no entries in
its configuration, and the configuration now lists the schemes of the
specification's crossing table. The check ``levels`` failed because the
partition's run failed.

4 Not checked
=============

Flat timing of the row, the trunk spread and the insertion delay are the
project's own scripts and were not run here.
