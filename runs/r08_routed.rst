.. ===========================================================================
.. r08_routed.rst : both levels routed to GDS
.. ===========================================================================

==================================
Run r08: Both Levels Routed to GDS
==================================

1 Run
=====

Both levels were taken from their placements of run r07 through the clock
tree, repair, global and detailed routing, fill and the GDS merge with
``make seq_domain-gds seq_domain-views olesno_seq-gds`` on 8 threads, at
commit 0894b8a. The top was built against the views of the routed
partition. Figures are from the router's own extraction at the slow corner
(1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold,
with the 5% derates of the constraints. The sign-off figures follow in
run r09.

The following table gives the time of each part.

============================================= ===========
Part                                          Wall time
============================================= ===========
seq_domain, clock tree to final database      6.9 min
seq_domain, detailed routing alone            4 to 5 min
seq_domain, GDS and the three views           16 s
olesno_seq, trunk to GDS                      1.5 min
============================================= ===========

2 Repair behind the tree
========================

The first partition run built the tree and repaired in one session, with
both corners loaded and the constraints read a second time after the tree.
Setup repair then reached +0.383 ns and was taken back whole by the router,
which left the partition at -1.542 ns on the recovery of rst_n::

    [INFO RSZ-9930] The repair is taken back (WNS -0.068, TNS -2.8, area +0.0%):
                    timed in full, it ended worse than it began.
    setup_wns        -1.542 ns

The same repair with only the slow corner loaded held, and so did one in a
fresh session with both corners that read the constraints once with the
tree's flag set. Repair therefore has a stage of its own, ``resized``.

3 Strip branches
================

The first top run put the copies of q_k on the strip branches without
delay. Their clock came 1.9 ns after the port edge, 1.4 ns before the
balanced leaves of the band, so the release of the synchronized reset
missed its recovery check at the strip and at partition 2::

    u_reset_stage.release_q/CLK        3.231   (band leaf)
    u_domain2/rst_n                    8.334   arrival, 46 buffers
    u_domain2/clk_seq                  1.869   capture clock, setup 1.239
                                      -0.306   slack (VIOLATED)

The strip branches are now delayed by buffers in the strip to 0.45 ns
before the partition leaves, under the arrival cap of 3.0 ns. The
following table gives the balance that the clock tree stage reports.

======================== ======== ============== ============= =========
Clock branch             Leaves   Before (ns)    After (ns)    Buffers
======================== ======== ============== ============= =========
trunk_tap0               1,301    2.949          3.427         3
trunk_tap1               951      2.828          3.412         4
trunk_tap2               1,257    2.831          3.409         4
trunk_tap3               724      2.854          3.450         4
trunk_tap_middle         771      1.954          3.356         10
strip branch 0           1        2.374          2.933         3
strip branch 1           1        2.376          2.935         3
strip branch 2           1        2.495          2.991         2
strip branch 3           1        2.641          3.053         1
======================== ======== ============== ============= =========

The target of the taps is the mean arrival at the four partition pins
(2.25 ns) plus the partition's own tree as its slow view gives it (0.95 to
1.32 ns), 3.384 ns in all. The trunk reaches the regional gates 1.81 ns
after the port edge and the partition pins 2.10 ns after it.

4 Result
========

The following table gives the final figures of both runs of the top and
of the partition.

======================================== ============== ==============
Figure                                   Before         After
======================================== ============== ==============
seq_domain, worst setup slack            -1.542 ns      +0.176 ns
seq_domain, worst hold slack (fast)      n/a            +0.064 ns
seq_domain, router violations            n/a            0
olesno_seq, worst setup slack            -0.306 ns      +0.414 ns
olesno_seq, worst hold slack (fast)      0.000 ns       -0.013 ns
olesno_seq, router violations            0              0
======================================== ============== ==============

The partition's worst path is still the recovery of rst_n (+0.176 ns).
The top misses hold by 13 ps at the fast corner from scan_in[16] to the
first register of its chain. The partition's global route left 39 gcell
edges with more wires than free tracks, all near the fill ports below
bank 0, and detailed routing cleared them in 4 minutes. The top's global
route left none.

5 Not checked
=============

Flat timing of the row, the trunk arrival spread and the insertion delay
are measured by the project's own scripts, not here. An attempt to delay
the SRAM clock pins into the partition's skew window was dropped: the
0.42 ns that the clock report gave for them was the fast corner's early
arrival, set beside the slow corner's late one, and at the slow corner the
SRAMs are clocked at 1.16 to 1.17 ns, within the registers' spread.
