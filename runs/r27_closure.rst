.. ===========================================================================
.. r27_closure.rst : local gate subtrees, formatter branch, spare cells
.. ===========================================================================

=================================================================================
Runs r21 to r27: Gate Subtrees, Formatter Branch, Spare Cells, Extra-Rules DRC
=================================================================================

These runs carry the work of release 1.3 up to its release run: the
top's local gates drive subtrees from local taps, the partition's
formatter registers hang on an early branch, both levels carry spare
cells, the cause of the top's slow extra-rules DRC is found, and an
extra bench answers the mutant survivors of run r20. Each run is a
``make THREADS=12 signoff``; r21 ran on a working tree at commit 6899c63,
the others on clean clones. The following table gives what each decided.

====== ======== ==================================================================
Run    Commit   Outcome
====== ======== ==================================================================
r21    6899c63  sign-off failed on three electrical items (section 6), every own
                measure passed
r22    4914f77  stopped in the partition's sign-off once r21's top was read
r23    5e19844  stopped in the partition's ECO: scan_en lost its case analysis
r24    edadecf  stopped after the partition's kit DRC found 537 NW.b markers at
                the fill row breaks (section 4)
r25    d8913fa  partition's kit DRC still found 37 NW.b markers; the top failed
                global route at one hot spot (section 6)
r26    122f125  cut off by the machine's replacement after the partition's
                sign-off had passed; nothing of the top was kept
r27    122f125  r26 again from a clean clone, to the end: SIGNOFF PASS at both
                levels, the formatter clock cap missed by 0.027 ns, the
                partition's power 0.36 mW above release 1.2 (section 7)
====== ======== ==================================================================

1 Local gates of the top drive subtrees
=======================================

The plan's limit of 0.25 ns from a local gate to its last register is
withdrawn (Olesno-SEQ Specification, section 4.1). Meeting it had copied
the top's 136 gates into 2,259, 1.8 registers a gate, and the top's own
clock group rose from 16.28 mW (r19) to 23.27 mW (r20).

Each of the five trunk points now has a local tap beside its leaf tap,
both sg13g2_buf_8, so the points keep equal load. Each local gate moves to
the centre of its registers before the trunk is drawn and hangs on the
local tap of the nearest point. A gate is copied only where its registers
lie nearer to different points, with at least 8 registers a copy. The
tree stage builds every gate's subtree first, then the trees of the local
taps with ``-no_insertion_delay``, then the leaf taps, pads the leaf taps
on their ungated registers to the partition leaf target less 0.15 ns, and
pads each gate in front of its clock pin to the same target less its own
delay. clk_host and clk_sync split at the port into a gate branch and a
register branch, padded to the later of the two.

The tries were judged at global route against the partition views of run
r20, by the project's skew measure (slow corner) and a clock power
estimate with the workload activity of run r20 (23.46 mW on r20's own
layout, where sign-off gave 23.27 mW).

=============================================== ============ ======== ======== ===============
Try                                             Skew, top /  Clock    Clock    Setup / hold
                                                across (ns)  power    buffers  (ns)
                                                             (mW)
=============================================== ============ ======== ======== ===============
r20: copies of at most 4 registers within 30 um 0.419 /      23.54    1,078 +  +0.476 / +0.102
                                                0.623                 2,263
                                                                      gates
gates left where placed, subtrees first         --           --       --       -- (below)
gates moved to their registers, clk_host and    0.389 /      12.07    1,551    +0.226 / +0.101
clk_sync split at the port                      0.616
as above, local-tap trees without insertion     0.388 /      12.14    1,600    +0.590 / +0.101
delay (kept)                                    0.596
=============================================== ============ ======== ======== ===============

With the gates left where the placer put them, the host egress subtrees
took 1.08 to 1.24 ns and the gated registers of clk_host and clk_sync came
1.8 ns late, so that try was not judged further. The third try hung ten
gates directly on one local tap, over the fanout limit of 8, which the
fourth avoided. Nine tries to place each gated group
compactly by its gate, with boxes of 0.40 to 0.55 density around spread
groups and the level placed again, lowered the clock power to 11.35 mW but
left setup at -0.323 to -1.139 ns or congested global route up to 145%,
and were dropped: the gates move to their registers instead. Copies where
a gate's slew calls for them were not needed and are not made.

In run r21 the middle point's local tap had ten gates again, for which the
tree builder built no tree, and the padding buffer behind it drove all ten
at sign-off. Clock nets over the fanout limit are now split by position
behind buffers of their own after the trees (commit 9c6fc5a).

2 Formatter registers on an early branch
========================================

In run r20 the partition's tree balanced the 69 formatter output registers
to the registers behind its gates, which put their clock at 3.129 ns from
the top's clk_seq port against the cap of 3.0 ns. They now leave clk_seq
before the tree is built and hang on a branch of their own from an
sg13g2_buf_8 beside the clock pin, with a tree of its own, padded by
sg13g2_buf_4 to 0.25 ns before the mean of the other leaves. The flat
timing measure fails on a miss of the cap from this release on (make
test-flat-timing-report, in CI: run r20's session fails it, the same
session with the registers 0.45 ns earlier passes).

On run r20's placement, routed, the branch put the formatter registers at
1.152 ns inside the partition against 1.569 ns, and without them the main
tree lost a level (mean 1.563 to 1.427 ns); the flat measure on a top
rebuilt on those views gave 2.535 ns. With the spare cells placed, the
partition's tree came out later again (section 3), and the cap holds with
less margin.

The top's tree took the partition's leaf target from the mean of the
earliest and latest clock arrival in the partition's timing view. The
earliest is now the formatter branch, which pulled that target down by
0.293 ns. The views now carry the mean clock arrival of the partition's
registers in a file beside the slow view, which the top reads.

3 Spare cells
=============

Each level carries clusters of two sg13g2_inv_2, two sg13g2_nand2_2, two
sg13g2_nor2_2, one sg13g2_a21oi_1, one sg13g2_o21ai_1, one sg13g2_mux2_1,
one sg13g2_xor2_1, one sg13g2_buf_4 and two sg13g2_sdfrbp_1, with four
sg13g2_tielo and one sg13g2_tiehi, 18 cells and 78.72 um in one row. They
are placed FIXED at the floorplan on a grid of 180 um, so that every cell
lies within 150 um of a cluster's centre, with clusters of their own for
rows still out of reach (Olesno-SEQ Specification, section 6.1). Every
input is tied, every output open, and no spare is on a chain, clock or
reset net. The partition's outline counts them for 52%: 956.16 x 1,489.32
um with 48 clusters (1,459.08 um high before); the top has 68 clusters and
a band 11.34 um taller.

The scan replacement and stitcher, the floorplan check's chain count, the
clock arrival table, flat timing and the power tables leave ``spare_``
out. The floorplan check's spare mode passes two good clusters and fails
on 13 bad DEFs (tests/cases/check_floorplan, written by its generator),
among them a spare flop on a chain and a design flop off every chain.

The spares made the partition's clock tree slower. On run r21's placement
the tree took 1.684 to 1.786 ns at the tree stage, 9 to 11 levels; built
again with the spares taken out of the same placement, 1.590 to 1.721 ns;
on run r20's placement without spares, with the formatter branch, 1.437 to
1.542 ns, 8 levels. Most of the rise follows from the placement that the
spares give, and about 0.08 ns from the spares standing in the rows while
the tree is built. Every gate's subtree takes about the same in all three
(mean 0.66 ns); the gates' clock pins arrive later.

4 The top's DRC with the kit's extra rules
==========================================

Each report of the extra-rules run was timed on sign-off's checked copy of
run r19's top and on two copies of run r20's top, each from a scratch deck
with per-operation logging and the command line of sign-off's own run, one
core each. The machine was not quiet: other runs held it at a load of 1.4
to 20 while these ran, so r19's and r20's copies ran side by side.

======== ========== =============== =============== ====================
Report   r19 (min)  r20, partitions r20, partitions r20's own run (min)
                    black-boxed     whole (min)
======== ========== =============== =============== ====================
extra0   65.9       70.6            stopped at 47,  182 or more
                                    8.1 times r19's
                                    pace
extra1   8.7        6.4             67.0            64
extra2   15.2       16.2            not run         112
extra3   14.4       14.6            not run         106
extra5   10.4       10.2            not run         53
wells    4.5        3.9             not run         12
======== ========== =============== =============== ====================

The layout was not the cause. Run r20's extra-rules run was started as
soon as the top's GDS was written, while the partition's sign-off still
ran, and its checked copy held the four partitions and their SRAMs whole
(347 cells against 58, 4.57 million Activ shapes against 0.40 million),
so every operation ran about eight times as long. Black-boxed, r20's
layout takes as long as r19's. ``make drc-extra-olesno_seq`` now starts
the run only on a partition report that says PASS and is newer than the
partition's GDS.

One rule dominates extra0 in both releases: Act.c took 2,679 of 3,805 s on
r19 and 2,967 of 4,113 s on r20. Every cell carries tie diffusion along
both row edges, so the final stage's fill closes each row into one Activ
shape as long as the row (141 shapes over 100 um on r20, up to 3,915 um,
37% of all Activ vertices). With one fill cell of at least 0.96 um taken
out about every 100 um of each row of a scratch copy, Act.c alone took
468 s against 2,849 s on r20's top, with no Act.c marker.

That change was tried in the flow and taken out again. Every cell's NWell
stands 0.24 um beyond both of its edges, and two rows share one NWell, so
a break leaves the wells 0.48 um nearer than its width, and breaks at
different places in the two rows of a pair leave notches. The kit's nwell
table found 537 NW.b markers (0.62 um) in run r24's partition with gaps of
0.96 um, and 37 notches in run r25's with gaps of 1.92 um. Breaks that
keep NW.b need the same window in both rows of a pair; they are not
written, and the fill is that of release 1.2. The extra-rules run on the
release GDS therefore keeps the Act.c time of r19 and r20, about an hour
for extra0.

``make drc-extra-olesno_seq`` was seen to refuse a start on run r21's
partition report, which says FAIL. On run r27's build, after the
partition's sign-off had passed, it ran from 13:55 to 15:14 on four cores
while other runs held the machine at a load of about 12, and every report
ended::

    FAIL  drc          3 of 4 items passed, 4746 s
        fail pending/*: nothing fails under the pending row
                        olesno_seq-drc:drc: remove the row
        note: black boxes, not checked inside: seq_domain (passed in
              build/signoff/seq_domain/report.json)

The one failed item is the pending row of the unfinished run, which has
left signoff/pending. The following table gives each report's time.

======== ========== ========================================================
Report   r27 (min)  Markers
======== ========== ========================================================
extra0   71.1       none
extra1   7.9        none
extra2   17.1       none
extra3   16.5       none
extra4   40.1       none
extra5   11.4       1 M3.d and 4 M4.d, inside partition outlines, not counted
front    9.0        none
back     7.8        none
wells    4.5        none
======== ========== ========================================================

The five extra5 markers lie 0.7 to 2.9 um above the bottom edge of the
partitions, at other places in each copy. Run r19's markers of the same
rules were traced to Metal3 and Metal4 stubs of the partition that lose
their via pads in sign-off's copy, which cuts each partition by the top's
wiring around it; these five were not traced again. The run on the
release GDS is left to the release run.

5 Mutant survivors
==================

The extra bench tests/olesno_seq_extra_tb.sv (five runs: timing_sets,
halt_start, link_reset, lost_carry, fetch_order; about 7 s together) is
listed as an extra bench at both levels, so it counts in sign-off's
coverage and mutants but not at a release. The Interface Datasheet now
states two rules that the design already kept: unnamed bits of an egress
word are 0 (section 6), and fetches that meet on one table are served in
round-robin order from domain 0 after rst_seq_n. The scores of runs r21
and r27, which agree:

=========== ======================= =====================
Level       Locked testbench alone  With the extra bench
=========== ======================= =====================
olesno_seq  90% / control 85%       100% / control 100%
seq_domain  93.3% / control 95%     100% / control 95%
=========== ======================= =====================

Survivors of r20 caught: top 0 and partition 4 (timing-set entries 5 and
9 written and played back), partition 17 (pass counts with bits 0 to 6),
top 14 (a START and an armed halt due in the same cycle), top 98 (short
rst_seq_n pulses between token bursts), top 90 (65,792 fail records,
beyond the 16-bit half of the lost-record counter), top 4 (FAIL_V bit 32)
and top 94 (fetch order). Partition 93, the pin-enable write pipeline's
register never reset, survives: the top holds the partition's rst_n low
for at least three clk_seq edges with the regional gates open and the
command register in reset, so that pipeline holds only zeros when rst_n
rises, and no run at the top can show it.

6 Runs r21 to r25
=================

Run r21 signed off neither level::

    seq_domain: SIGNOFF FAIL seq_domain (not signed off): 28 passed;
                failed: electrical
    olesno_seq: SIGNOFF FAIL olesno_seq (not signed off): 28 passed;
                failed: electrical, levels

- The partition's output buffer of evt_slot_free, an sg13g2_buf_1 570 um
  from its pin, drove 316.7 fF against 300 at the slow corner. Port
  buffers are kept as placed and never sized, so the partition's outputs
  now get sg13g2_buf_4, as the top's already did (commit 4914f77).
- At the top, the ECO's setup repair hung a pair of sg13g2_inv_1 on a
  scan hop, and the second drove 554 fF once routed; a repair buffer on
  another scan hop drove 391.6 fF. The ECO now repairs slew, capacitance
  and fanout in a second round on the extracted layout and routes what
  that changes (commits 9cf197d and edadecf; in r24 it rerouted 2 nets of
  the partition).
- The middle local tap's padding buffer drove ten gates (section 1).

Everything else passed, with these figures from sign-off and the own
measures: top clock_power_mw 11.99 mW, power 101.42 mW; partition power
14.88 mW; formatter clock 2.914 ns (cap met); skew within the partition
0.505 ns and within the top 0.577 ns (limit 0.6); insertion 3.561 ns;
trunk spread 0.004 ns.

Run r23 stopped in the partition's ECO: the first form of that change
held scan_en at 0 for the setup repair and lifted it after, which also
lifted the functional constraints' own case analysis, so scan_en had no
input delay. Runs r24 and r25 tried the fill row breaks of section 4.

In run r25 the top failed global route (GRT-0116) at one hot spot, up to
178% near (2,577.6, 86.4) um, below the branch table between the second
and third partitions. The partition's views differed from run r24's only
in the cell area that Liberty gives, which counts the fill, and the top's
floorplan and placement follow from that area: r24's top had routed with
12,346 gcell edges over their adjusted capacity, all with free tracks
(r20: 16,698). The band's routing is therefore close to its limit at that
spot; this was not looked into further.

7 Run r27
=========

Run r26 was a clean clone of commit 122f125, built and judged with
``make THREADS=12 SIGNOFF_FLAGS=--record signoff``. Its machine was
replaced after the partition's sign-off had passed and before the top's
had ended, and its build was lost. Run r27 made it again from a clean
clone of the same commit, with the same thread count, and ran to the end:
the partition's views (2 min), the partition's kit DRC (2 min), ``make
signoff`` with the top's build, both sign-offs and every own measure (66
min), the top's kit DRC (9 min) and the power tables of both levels (1
min). The partition's figures are those of r26, to the last digit.

Both levels signed off::

    seq_domain: SIGNOFF PASS seq_domain: 29 passed; not applicable: frozen,
                rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen,
                rebuilt, faults, record

Every own measure passed but flat timing, which now fails on the
formatter registers' cap::

    formatter clock cap: CAP MISSED, latest 3.027 ns at u_domain1 (mean
                         3.020 ns, 3.178 ns with the derates), cap 3.0 ns
    flat_timing  FAIL  4 misses, first formatter clock cap func slow:
                       3.010 ns at u_domain0/u_pin_decode.fmt_pin_code[38]
    clock_latency  PASS  3.742 ns latest of 25404 clock pins, limit 5.9 ns
    clock_skew  PASS  within 0.6 ns in every level and 0.8 ns across
                      boundaries at slow, fast
    trunk_arrivals  PASS  spread 0.008, 0.007, 0.006 ns at slow, typ, fast
    check_floorplan seq_domain: 214 passed, 0 failed (spares)
    check_floorplan olesno_seq: 310 passed, 0 failed (spares)
    seq_domain_seq_domain_full.lyrdb: 0 markers (kit nwell and metaln)
    olesno_seq_olesno_seq_full.lyrdb: 0 markers (kit nwell and metaln)

The scan shift of both levels, the four-state reset run, the halt
latency (4 cycles), IR drop, current density, utilization, channels and
the regional gate check passed as well. The following table sets run
r27 beside run r20, release 1.2. The partition's own skew is the spread
of all its register clock pins, the formatter registers included.

===================================== ================ ================
Figure                                r20 (6c842ba)    r27 (122f125)
===================================== ================ ================
seq_domain power_mw                   14.760 mW        15.121 mW
seq_domain clock group                3.91 mW          4.347 mW
olesno_seq power_mw, with partitions  111.836 mW       102.585 mW
olesno_seq clock_power_mw             23.27 mW         12.158 mW
top local gates, copies included      2,259            145
registers behind local gates          4,044 / 4,028    4,044 / 4,028
spare cells, partition / top          none             864 / 1,224
spare cells' leakage, partition / top none             0.17 / 0.24 uW
partition cells / cell area           17,005 / --      18,063 / 463,093 um2
partition die                         956.16 x         956.16 x
                                      1,459.08 um      1,489.32 um
top die area                          7.430 mm2        7.595 mm2
partition utilization                 52.5%            52.7%
setup, partition / top                +0.410 / +0.122  +0.467 / +0.252
hold (fast), partition / top          +0.113 / +0.086  +0.108 / +0.101
skew, partition (own, slow)           0.218 ns         0.578 ns
skew, top clk_seq (own, slow)         0.364 ns         0.441 ns
skew across boundaries                0.417 ns         0.471 ns
port-register skew, partition / top   0.145 / 0.204    0.314 / 0.283
clk_seq insertion delay               3.427 ns         3.742 ns
formatter registers' clock            3.129 ns         3.027 ns
trunk spread (slow)                   0.012 ns         0.008 ns
IR drop, VDD / VSS, both levels       0.253 / 0.270%   0.285 / 0.288%
===================================== ================ ================

The top meets its new goal on the clock group, 12.16 mW against 16.28,
and the top's power fell by 9.25 mW. Two release 1.3 targets are missed
in the partition:

- The formatter registers' clock, 3.027 ns against 3.0 ns. The spares
  made the partition's tree later (section 3), and its main leaves
  average 1.905 ns at the tree stage (1.557 ns in r20), so the branch,
  0.25 ns before them, arrives at 1.632 ns. A larger lead would put the
  partition's own skew, 0.578 ns, over its limit of 0.6 ns, because the
  formatter registers are its earliest leaves.
- The partition's power, 15.121 mW against 14.760 mW, all of it in the
  clock tree (+0.44 mW against r20). Estimated on r27's own layout at the
  ECO stage with its workload activity, the clock cells that switch in
  every cycle, the gates included, draw 4.15 mW against 3.68 mW for the
  release 1.2 partition built again on this machine. The formatter branch
  takes 0.37 mW of that (21 buffers, four of them sg13g2_buf_16, where
  its 69 registers would take about 0.14 mW on the main tree), and the
  upper levels of the main tree 0.12 mW more, for the taller outline and
  the spares in the rows.

Eight tries on run r27's placement followed, each built from the tree
stage to the ECO stage and estimated the same way. The following table
gives each at the tree stage and the always-switching clock power.

================================================ ============== ========= ============================
Try                                              Main mean /    Always    Outcome
                                                 formatter      switching
                                                 mean / spread  (mW)
                                                 (ns)
================================================ ============== ========= ============================
run r27 as built                                 1.905 / 1.632  4.15      reference
                                                 / 0.501
tree cells sg13g2_buf_4 and _8 only              2.189 / 1.889  3.98      formatter 0.26 ns later,
                                                 / 0.544                  cap missed further
as above, sg13g2_buf_4 at the leaves             2.058 / 1.809  4.03      no gain, 1,216 buffers
                                                 / 0.485
clk_seq split into gate and register branches,   target 2.031   --        101 single-gate delay
each gate padded in front of its clock pin                                buffers; stopped
split, gate branch balanced by the tree builder  1.883 / 1.610  4.13      no gain
                                                 / 0.496
formatter branch hung on the nearest ungated net 1.905 / 1.698  4.10      formatter later
of the main tree                                 / 0.517
formatter registers on the main tree, their      1.810 / 1.535  --        detailed routing left 6
negative latency of 0.25 ns built as skew        / 0.480                  Metal5 shorts (below)
as above, leaf slew aim 150 ps                   1.959 / 1.712  --        1,058 buffers, later;
                                                 / 0.461                  stopped
formatter branch tree of sg13g2_buf_4 only       1.905 / 1.588  4.02      0.13 mW less, but the
                                                 / 0.555                  spread 0.054 ns larger
================================================ ============== ========= ============================

The negative-latency try is the better tree: the formatter registers 0.1
ns earlier with the same lead, the main leaves 0.095 ns earlier and the
spread 0.021 ns smaller, without the branch's 21 buffers. Its detailed
routing did not close in three builds (3, 10 and 12 threads), nor in a
further call of the router on the routed layout: 6 to 70 Metal5 shorts
between vq_data nets stayed at the die's left edge, 1.6 to 5 um from it,
over the vector bank u_vector_queue.u_bank1, where the router names the
SRAM's Metal5 supply stripes among the causes. The same spot carries
global route overflow in every try and in runs r20 and r27, whose routes
closed. Built again with Metal5 kept out of an 8 um strip along the left
edge over the SRAM stack, so that the bus takes the cell column on the
stack's right, that layout routed clean at the first call, but its clock
cells that switch in every cycle drew 4.61 mW against 4.15 mW, mostly in
sg13g2_buf_8 at the upper levels. The keep-out alone on r27's own tree
also routed clean and gave setup +0.363 ns against +0.375 ns, with 31
more cells and about 0.07 mW more, so it is not in the flow either. Both
misses stay in signoff/pending with these figures.

On r27's build ``make handoff`` passed (1 min; the hand-off netlists hold
the spare cells), and ``make antenna-strict`` passed with no gate over
the limits (31 min). ``make timing-reports`` first stopped on the first
spare cell's output, which has no net; such a driver now counts as one
with no load (commit 2d485c1). It then compared 24 worst slacks with
sign-off's and passed 23::

    olesno_seq  func   slow    setup       0.301       0.252     49.4  OVER

The path is the top's rst recovery path from u_reset_stage.release_q to
u_vector_dist.g_port[3].u_port.cmd_arg[29], about 6.5 ns of buffers
across the band. Both timers read the same SPEF, but at the far end of
net _12782_, behind an sg13g2_nor2_2, sign-off reads a slew of 0.143 ns
and the router's timer 0.047 ns, and the next sg13g2_buf_8 takes 0.182
against 0.132 ns. The row timing_reports in signoff/pending holds it.

8 Power by group and by unit
============================

The tables below set release 1.2 beside run r27, generated by ``make
power-doc`` into this record's folder. The release 1.2 tables come from a
clean build and sign-off of commit 6c842ba on this machine with the same
thread count, whose figures equal those of run r20 (14.759 and 111.836
mW, top clock group 23.274 mW); run r20's own power tables were lost with
its machine. The partition is given first, each copy.

.. include:: r27_power/seq_domain.rst

The top follows, with its four partitions.

.. include:: r27_power/olesno_seq.rst

In the partition the whole rise is the clock tree (+0.442 mW), and the
vector queue draws 0.112 mW less. At the top the clock tree fell by 6.68
mW and the clock group by 11.12 mW, the host FIFOs and egress by 3.78 mW,
and the four partitions rose by 1.45 mW together.
