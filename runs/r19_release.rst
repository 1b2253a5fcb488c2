.. ===========================================================================
.. r19_release.rst : SRAM gap, marker counts and release 1.1
.. ===========================================================================

================================================
Run r19: SRAM Gap, Marker Counts and Release 1.1
================================================

1 Run
=====

A fresh clone of commit 0d0935b, with the locked limits beside it, was
built and judged with ``make THREADS=8 signoff``: synthesis of both levels,
the partition to its GDS and views, the top to its GDS, the whole sign-off
of each level, the project's own measures and the reset tree report. On
the same build followed ``signoff run signoff/LEVEL.toml --release -j 4``
for each level in a folder of its own, the top's DRC with the kit's extra
rules (``signoff run signoff/olesno_seq_drc.toml --only drc -j 4 --out
build/signoff/olesno_seq_drc``), the strict antenna check of the top's
GDS, ``make handoff`` and ``make timing-reports``. The final DEFs of both
levels were byte for byte those of the working tree at the same commit,
on which the kit-deck runs of section 4 read, and those of a rebuild at
commit 8d7df4a, whose scan stitch change leaves this layout as it was.

The following table gives the time of each part.

============================================= ===========
Part                                          Wall time
============================================= ===========
make signoff in all                           72 min
seq_domain, release run                       19.1 min
olesno_seq, release run                       30.9 min
olesno_seq, extra DRC rules                   67.1 min
strict antenna check                          28.5 min
make handoff and timing-reports               2.9 min
============================================= ===========

The extra rules and the partition's release run started once both
sign-offs had ended, while make signoff's own measures still ran. The
other parts followed, side by side.

2 Result
========

Both levels signed off::

    seq_domain: SIGNOFF PASS seq_domain: 29 passed; not applicable: frozen,
                rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen,
                rebuilt, faults, record

The release runs gave::

    seq_domain: SIGNOFF PASS seq_domain: 30 passed; not applicable: frozen,
                rebuilt, levels, faults
    olesno_seq: SIGNOFF PASS olesno_seq: 31 passed; not applicable: frozen,
                rebuilt, faults

Both noted that the kit's extra DRC rules were not run, as a release of
over 10,000 cells leaves them out. The top's ran in a configuration of
its own (section 4). The strict antenna check of the top's GDS (sha256
b0987f40...1f878) ran 28.5 minutes on 4 threads::

    strict_antenna PASS olesno_seq: 0 gates over the limits (0 markers),
        0 markers covered by the allowance of ratio 220 against 200

``make handoff`` read back the views of both levels::

    check_views seq_domain: 0 failed, 0 unreadable
    check_views olesno_seq: 0 failed, 0 unreadable

The own measures all passed, and make ended with status 0::

    flat_timing  PASS  setup and hold met in every session, gate enables one
                       cycle without exception (stage final, propagated clocks)
    clock_latency  PASS  3.388 ns latest of 25384 clock pins, limit 5.9 ns
    clock_skew  PASS  within 0.6 ns in every level and 0.8 ns across
                      boundaries at slow, fast
    trunk_arrivals  PASS  spread 0.093, 0.080, 0.067 ns at slow, typ, fast,
                          limit 0.25 ns
    partition_utilization  PASS  52.6%, target 52% +/- 1.0 points
    partition_channels  PASS  3 channels of at most 30 um, none holds a cell
    ir_drop  PASS  every rail within 3.0% over both levels
    current_density  PASS  every grid segment and via within its DC limit
    reset_x  PASS  2548 samples of 7 control outputs, all known after each reset
    scan_shift_seq_domain  PASS  4 chains shift 128 bits through unchanged
    scan_shift_olesno_seq  PASS  20 chains shift 128 bits through unchanged
    halt_latency  PASS  4 cycles from the registered match to the last edge,
                        limit 5
    formatter clock cap: CAP MET, latest 2.968 ns at u_domain1 (3.116 ns
                         with the derates), cap 3.0 ns

3 SRAM gap
==========

Bank 1 of the vector queue stood in MX directly on bank 0 in R0, with no
gap. The kit's SRAMs are not drawn to abut: their Metal2 line ends lie
0.025 um inside the edge away from the pins, so the two banks' line ends
stood 0.05 um apart against 0.21 um. Sign-off's back-end report of the
partition held 1,288 M2.b markers along the seam, and the top's six more
at the same place in three copies (run r17). The kit's metal rules on
r17's partition GDS itself (run_drc.py, table metaln) found the same
markers, 14 in the SRAM's own cell context, so the fault was real.

``make sram-gap`` (scripts/sram_gap) derives the least gap of every pair of
the two SRAM masters in each orientation from the kit's GDS and rule
values. The edge wells bind every pair, at 1.80 to 2.25 um; no metal or via
layer needs more than 0.60 um. The stack now keeps 2.25 um between the
banks (Olesno-SEQ Specification, section 6), the rollback SRAM moved up one
row, and the outline, pin positions, keep-out halo and Metal5 stripes over
every SRAM stayed as they were. The floorplan check holds every pair of
macros at both levels to 2.25 um and rejects the release 1.0 stack
(tests/cases/check_floorplan/seq_domain_abutted.def, in CI).

The new placement read worse before the tree: setup -0.072 ns at
placement and -0.218 ns after repair on the partition's rst_n recovery to
the rollback capture registers (+0.269 and +0.195 ns in run r17), and the
global routes left 164 tracks of overflow near the right end of bank 0's
pin channel against 28. Detailed routing was clean, and after the ECO the
partition signed off at +0.141 ns, its worst path again rst_n to the
capture registers of bank 0. It carries 411 more cells than in run r17.

At the top, the placement against the new views left the registered
clk_seq reset as a chain of 40 buffers from u_reset_stage across the row
to a formatter qualifier, which sign-off timed at +0.098 ns. The tree
builder now draws that net in the placed stage as it draws the
partition's (5,007 loads, the four rst_n pins included); its recovery
slack is +3.31 ns, and the top's worst path is a time-base compare of
the sync controller at +0.128 ns.

4 DRC markers
=============

Sign-off passes a DRC when no marker lies outside the outlines of the
kit's SRAMs and of partitions that passed their own DRC, and says so in a
note. ``make drc-markers-LEVEL`` (scripts/drc_markers) counts the markers
of every KLayout report of a level's sign-off runs inside, across and
outside those outlines. The counts of runs r17 and r19 are given in the
following table. The r17 partition counts are from a partition DRC run
(``--only drc``) on r17's layout, and the r17 top counts from r17's own
runs.

=========== =================== ========= ============== ============== =======
Level       Configuration       Report    Rule           r17 inside     r19
=========== =================== ========= ============== ============== =======
seq_domain  main and extra      back      M2.b           1,288          0
seq_domain  main and extra      wells     NW.b1          258            516
seq_domain  main and extra      others    none           0              0
olesno_seq  main                back      M2.b           6              0
olesno_seq  main                front,    none           0              0
                                wells
olesno_seq  extra rules         back      M2.b           6              0
olesno_seq  extra rules         extra5    M3.d, M4.d     3, 1           3, 3
olesno_seq  extra rules         others    none           0              0
=========== =================== ========= ============== ============== =======

No marker of either run lay outside or across an outline. The top's
extra-rules run ended with::

    PASS  drc          3 of 3 items passed, 4021 s
        note: black boxes, not checked inside: seq_domain (passed in
              build/signoff/seq_domain/report.json)

The target is none, and it is met in every report but the partition's
wells report and the top's extra5 report, whose markers the following
paragraphs trace to sign-off's copy of the layout.

Sign-off checks a copy of the layout (drc/checked.gds) in which each
SRAM, and at the top each partition, keeps only some of its layers and
shapes. In that copy the SRAMs have no Activ or contacts, so every NWell
of an SRAM array is a net of its own and rule NW.b1 (1.80 um between wells
of different nets) marks the narrow gaps between them. The kit's deck run
on checked.gds alone gave the same 516 markers. With the banks abutted,
the wells of the two arrays met across the seam and merged into 258
polygons; apart, each bank shows its own 258. On the GDS itself, where the
wells are tied through their taps, the kit's nwell and metaln tables found
no marker, on r17's partition (NW.b1) as on r19's partition and top
(``make drc-kit-LEVEL``, run_drc.py in its default deep mode)::

    seq_domain_seq_domain_full.lyrdb: 0 markers
    olesno_seq_olesno_seq_full.lyrdb: 0 markers

The three M3.d and one M4.d markers of r17's extra rules came from the
same copy at the top. There, each copy of the partition kept part of its
metal near the top's wiring, without its cut layers and differently from
copy to copy, and four Metal3 and Metal4 stubs between two vias of the
partition's own lost one or more via pads, falling to 0.058 to 0.133 um2.
In the GDS every copy holds the same stubs of 0.1449 um2 (0.922 um2 at
fmt_cmp_data[22]), at or above the 0.144 um2 minimum; the top adds no
Metal3 or Metal4 there. The kit's M3.d and M4.d rules, run flat in a
scratch session on r17's top GDS, found no marker (51 s), and on r17's
checked.gds exactly the four. The layout was not changed for them.
Three of the stubs pass by 0.0009 um2 only. On this run's layout the
extra rules report three M3.d markers just under the top edge of
u_domain0, u_domain2 and u_domain3 (partition-relative y = 1,535.8 to
1,537.7 um) and three M4.d markers 0.7 um above the bottom edge of
u_domain1 and u_domain2, other places than in run r17 because the copy
cuts each partition by the top's wiring around it. The same scratch
session found no M3.d or M4.d marker on this run's top GDS and exactly the
six on its checked.gds (one minute each).

5 Hand-off parasitics and timing reports
========================================

``make handoff`` now copies each corner's SPEF unchanged from the level's
sign-off run, which must have read the final DEF, and the timing reports
read it. The worst slacks of each level, mode and corner against
sign-off's are given in the following table (ns).

=========== ===== ====== ================= =============== ==========
Level       Mode  Corner Setup, report /   Hold, report /  Largest
                         sign-off          sign-off        difference
=========== ===== ====== ================= =============== ==========
seq_domain  func  slow   +0.140 / +0.141   +0.368 / +0.368 1.1 ps
seq_domain  func  typ    +1.121 / +1.122   +0.215 / +0.215 0.8 ps
seq_domain  func  fast   +1.676 / +1.676   +0.121 / +0.121 0.1 ps
seq_domain  shift slow   +31.648 / +31.649 +0.368 / +0.368 1.1 ps
seq_domain  shift typ    +32.629 / +32.630 +0.215 / +0.215 0.8 ps
seq_domain  shift fast   +33.184 / +33.184 +0.121 / +0.121 0.1 ps
olesno_seq  func  slow   +0.128 / +0.128   +0.222 / +0.222 0.4 ps
olesno_seq  func  typ    +2.286 / +2.286   +0.141 / +0.141 0.3 ps
olesno_seq  func  fast   +3.136 / +3.136   +0.086 / +0.086 0.5 ps
olesno_seq  shift slow   +4.770 / +4.771   +0.222 / +0.222 1.1 ps
olesno_seq  shift typ    +5.844 / +5.845   +0.141 / +0.141 0.5 ps
olesno_seq  shift fast   +6.442 / +6.442   +0.086 / +0.086 0.2 ps
=========== ===== ====== ================= =============== ==========

The reports state at their head that the SRAM read-data pins are held at
0.064 pF, the kit's own Liberty value, in place of the 6.4e-14 pF of the
platform's copy, and list every such load against it. Sign-off's timer
and the router's read the -reference_pin of an output delay differently
(Olesno-SEQ Integration Notes, section 9); the reports keep the router's
reading in a section of their own.

6 Figures against run r17
=========================

The following table gives the sign-off and measured figures of run r17 and
of this run.

=================================== ============ ============ ============ ============
Figure                              seq_domain   seq_domain   olesno_seq   olesno_seq
                                    r17          r19          r17          r19
=================================== ============ ============ ============ ============
verdict                             PASS         PASS         PASS         PASS
setup slack, slow corner (ns)       +0.191       +0.141       +0.188       +0.128
hold slack, fast corner (ns)        +0.108       +0.121       +0.079       +0.086
clock latency, sign-off (ns)        1.201        1.286        2.708        2.872
clock skew, sign-off (ns)           0.309        0.370        0.371        0.254
port-register skew, sign-off (ns)   0.223        0.265        0.286        0.152
placed cells                        20,655       21,066       34,802       34,246
utilization                         51.7%        52.6%        ..           ..
power, workload (mW)                44.6         51.2         244.5        268.0
IR drop, worst rail                 0.14%        0.12%        0.18%        0.17%
mutants, all / control              93 / 95%     93 / 95%     93 / 85%     93 / 90%
=================================== ============ ============ ============ ============

The flat measures moved as follows: latest clk_seq arrival 3.160 to
3.388 ns, trunk spread at the slow corner 0.034 to 0.093 ns, formatter
registers 2.849 to 2.968 ns against the cap of 3.0 ns, gate enables
+1.724 to +1.427 ns, summed IR drop VDD 0.307 to 0.287% and VSS 0.303 to
0.255%, skew across a boundary 0.347 to 0.358 ns. The partition's reset
tree reaches its loads with a spread of 0.465 ns (0.359 ns in run r17).

The trunk's left pair now reaches its gates 0.09 ns after the right pair
(1.476 and 1.481 against 1.390 and 1.388 ns at the slow corner). The net
of pair split 0 carries 167 um of Metal4 against 14 um on pair split 1
(Olesno-SEQ Trunk Plan, section 2); the detour was not looked into. The
partition's workload power rose by 6.6 mW and the cause was not looked
into either.

7 Not checked
=============

The following were not run on this build: a chip-level run of two copies;
scan capture and test patterns; the kit's full deck flat on the merged
top GDS (only the nwell and metaln tables ran on the GDS itself, and the
minimum-area rules in a scratch session on r17's GDS). Coverage, gate-level
runs and mutants ran within sign-off, and the bench's new check is that
of run r18.
