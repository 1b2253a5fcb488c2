.. ===========================================================================
.. r05_committed_rtl.rst : both levels placed from the committed RTL
.. ===========================================================================

=============================================
Run r05: Both Levels Placed, Committed RTL
=============================================

1 Run
=====

Both levels were built from a clean build folder at commit 6be499c, from
synthesis to detailed placement, with ``make seq_domain-check
olesno_seq-check``, and timed at the slow corner (1.08 V, 125 C) with ideal
clocks, estimated wires, the 5% derates and the setup uncertainty of the
constraints. Every register is a scan flop and the regional gates stand at
their gate points. WNS in the table of runs is the worst setup slack,
positive where it is met.

2 Size
======

The following table gives the counts. Placed counts are standard cells
without macros, fill and taps.

=================== ============= ============ ============= ==============
Level               Synthesized   Registers    Placed        Plan
=================== ============= ============ ============= ==============
seq_domain (each)   20,108        6,117        25,074        15,000
olesno_seq (own)    26,025        6,719        30,352        11,000
Whole design                                   130,648       71,000
=================== ============= ============ ============= ==============

At 52% utilization this gives a partition of 956.16 um by 1,806.84 um
(plan 960 by 1,390) and a die of 3,955.20 um by 2,256.66 um with a band of
415.80 um (plan 3,970 by 1,670 and 250). The gate points lie at x = 890.4,
1,876.6, 2,862.7 and 3,848.9 um and the middle split at 2,369.6 um, within
16 um of the plan. The RTL is about 1.8 times the planned size, which is a
matter of the RTL and FAIL_DEPTH, not of the layout.

3 Worst paths
=============

The partition's worst path is the read of SRAM bank 0 into its capture
register, which timing-driven placement pulled towards the bank-select
logic above the stack::

    u_vector_queue.u_bank0.u_macro/A_DOUT[24]   5.412   (clock to output, derated)
    rebuffer1617/X (sg13g2_buf_2)               0.474   (223 fF of wire)
    u_vector_queue.capture0[24]/D               6.302   required 6.741, slack 0.439

The top's worst path is the Gray-to-binary conversion of the 32-bit time
count, a chain of 21 XOR gates from u_sync_port.u_count_sync to
u_sync_port.time_bin[1], with 1.080 ns to spare. At global placement the
halt event register of the sync controller missed by 0.329 ns, which repair
cured. The four regional gate enables meet with 6.09 ns or more, before the
clock tree takes dL out of the period.

The following table gives the slack before and after repair.

=================== ====================== ======================
Level               Global placement       Detailed placement
=================== ====================== ======================
seq_domain          +0.023 ns              +0.439 ns, TNS 0
olesno_seq          -0.329 ns, TNS -0.427  +1.080 ns, TNS 0
=================== ====================== ======================

4 Checks
========

The floorplan and scan check passed on both levels (325 and 692 items).
The partition's netlist after scan stitching was proved equal to its RTL
with scan_en held at 0. The early sign-off failed its sdc check on both
levels, because the committed configurations give no port budgets for the
partition, the top's scan ports or the shift mode (run r04).

5 Not checked
=============

Hold (-0.718 ns and -0.685 ns at the SRAM inputs on ideal clocks) is left
to the clock tree stage. The shift mode was not timed in the flow, only in
the early sign-off of run r04. No clock tree, routing, extraction or IR
drop has been run, and the partition's views come from its placement, so
the top's figures rest on them as estimates.
