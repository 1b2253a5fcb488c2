.. ===========================================================================
.. r07_fail_depth.rst : FAIL_DEPTH set from the first placed count
.. ===========================================================================

==================================
Run r07: FAIL_DEPTH From the Count
==================================

1 Run
=====

The specification sets FAIL_DEPTH once, at the first placed run, to the
value that brings the design nearest 71,000 cells, counted as placed cells
plus the estimate of cells still to come (specification, section 2). Run
r06 placed both levels at the planned depth of 32 (RTL 6bb4dc3). This run
places them again at 16 with the same flow, so that the cost of one step is
measured rather than estimated.

2 Count
=======

The following table gives the placed cells of each level (buffers included,
without fill, decap and tie cells) and the total over the design.

========================================= ============ ============
Part                                      Depth 32     Depth 16
========================================= ============ ============
seq_domain, placed (r06 / r07)            25,489       19,195
olesno_seq own cells, placed              30,894       30,941
Four partitions and the top               132,850      107,721
Still to come after placement (estimate)  4,680        4,680
Total                                     137,530      112,401
========================================= ============ ============

One step of FAIL_DEPTH is worth (25,489 - 19,195) / 16 = 393 cells a
partition, or 1,573 over the design, about twice the plan's estimate,
because at a fanout limit of 8 every record's write data and read
selection need their own buffers.

3 Decision
==========

71,000 cells would need FAIL_DEPTH = 16 - (112,401 - 71,000) / 1,573, or
about -10. The nearest allowed value is the lower bound, and FAIL_DEPTH is
set to 16, the default of seq_domain. The design stays 41,400 cells (58%)
over the hand-off sheet's size. The cause is the rest of the logic, not
the FIFO: the partition synthesizes to 15,348 cells at depth 16 with 5,090
registers (the 32-stage compare delay line, the 16-entry timing-set table,
the ring and the port registers), and the top's own logic holds 6,700
registers, of which the two 16-entry host FIFOs, the status counters and
the partition taps and captures are the largest. No logic is added or
removed to reach the count. The overrun is listed as open in the README.

The floorplan follows the count: at 52% utilization the partition's core
is now 954.72 x 1,564.92 um (1,799.28 um at depth 32), and the die of the
top 3,955.20 x 2,026.08 um.
