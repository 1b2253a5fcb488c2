.. ===========================================================================
.. r28_release.rst : partition clock tree and release 1.3
.. ===========================================================================

==========================================
Run r28: Partition Clock Tree, Release 1.3
==========================================

Run r28 is the release run of release 1.3: ``make THREADS=12
SIGNOFF_FLAGS=--record signoff`` on a clean clone of commit b2d1e11, the
commit tagged v1.3. It follows run r27 (commit 122f125), which signed off
both levels but missed two release 1.3 targets in the partition, the
formatter registers' clock cap and the partition's power goal. Both
misses came from the partition's clock tree, and both are met in r28.
The documents of the release follow in commits a6d3088 (documents),
29aeb83 (the pending list) and a6b9a2b (README), and in the commit of this
record. None of them changes a design input. The second takes the row of
the hand-off timing reports out of signoff/pending, a file that sign-off
reads, though the row names none of its items (section 3).

1 The partition's clock tree
============================

In run r27 the formatter registers' clock reached 3.027 ns against the
cap of 3.0 ns (Olesno-SEQ Specification, section 5.7), and the partition
drew 15.121 mW against its goal of 14.760 mW, 0.44 mW of it more in the
clock group than in run r20. The clock path to a formatter register, traced
flat on r27's final layout at the slow corner, shows the cause in the main
tree below the partition's clock pin::

    0.167    1.844 ^ u_domain1/clkbuf_0_clk_seq/X (sg13g2_buf_8)
    0.327    2.171 ^ u_domain1/clkbuf_1_0_0_clk_seq/X (sg13g2_buf_4)
    0.204    2.375 ^ u_domain1/clkbuf_2_0_0_clk_seq/X (sg13g2_buf_16)
    0.186    2.561 ^ u_domain1/clkbuf_3_0__f_clk_seq/X (sg13g2_buf_16)
    0.183    2.744 ^ u_domain1/clkbuf_4_0__f_clk_seq/X (sg13g2_buf_16)
    0.131    2.875 ^ u_domain1/clkbuf_5_4_0_clk_seq/X (sg13g2_buf_8)
    0.133    3.008 ^ u_domain1/clkbuf_6_3_0_clk_seq/X (sg13g2_buf_4)
    0.131    3.139 ^ u_domain1/clkbuf_7_6_0_clk_seq/X (sg13g2_buf_4)

The tree builder had sg13g2_buf_4, _8 and _16 to choose from. It drove the
second level through a single sg13g2_buf_4 at a slew of 0.158 ns, and
padded the ungated registers with chains of single-fanout buffers up to
the registers behind the local gates. Given sg13g2_buf_2 as well, it built
the upper levels differently on the same placement. The local gates'
clock pins came at a mean of 0.925 ns at the tree stage against 1.279 ns,
and the registers at a mean of 1.537 ns against 1.905 ns, with 938 buffers
against 968. With the balance point 0.37 ns lower, the formatter branch
can lead the main leaves by 0.10 ns instead of 0.25 ns and still clock its
registers earlier than before, and it is built of sg13g2_buf_2 and _4
alone, where the main tree's cells gave it four sg13g2_buf_16 and ten
sg13g2_buf_8 leaves for 69 registers.

The tries were built on run r27's placement from the floorplan to the ECO
stage, at 4 threads each, and their clock power was estimated at the ECO
stage with r27's workload activity on that stage's extraction. On r27's
own layout the estimate gives 15.185 mW against sign-off's 15.121 mW. The
following table gives each try's tree and estimate.

============================================ ============= ========= ========== ========= ===================
Try                                          Main /        Clock     Always-    Total     ECO setup / hold,
                                             formatter     buffers,  switching  estimate  outcome
                                             mean at tree  main +    clock      (mW)
                                             stage (ns)    branch    (mW)
============================================ ============= ========= ========== ========= ===================
run r27 as built                             1.905 / 1.632 968 + 15  4.147      15.185    +0.375 / +0.109 ns
sg13g2_buf_2 added, leaf slew aim 150 ps     1.902 / 1.608 960 + 15  3.033      14.061    +0.173 / +0.104 ns,
                                                                                          formatter no earlier
sg13g2_buf_2 at the sink clusters only,      1.727 / 1.514 1,451 +   --         --        stopped in detailed
leaf slew aim 150 ps                                       33                             routing
sg13g2_buf_2 added                           1.537 / 1.244 938 + 15  3.736      14.740    +0.272 / -0.000 ns,
                                                                                          one SRAM input
as above, SRAM hold checked again in the     1.537 / 1.244 938 + 15  3.736      14.745    +0.272 / +0.111 ns
ECO's second round
as above, formatter branch of sg13g2_buf_2   1.537 / 1.246 938 + 16  3.589      14.612    +0.196 / +0.109 ns
and _4
as above, lead 0.10 ns (kept)                1.537 / 1.375 938 + 16  3.616      14.591    +0.244 / +0.096 ns
============================================ ============= ========= ========== ========= ===================

The leaf slew aim of 150 ps gave the lowest power, with sg13g2_buf_2 at
151 of the 179 ungated leaves, but no earlier tree, so it would have left
the formatter cap missed. It is not in the flow.

With sg13g2_buf_2 in the tree, one SRAM input left the ECO at 0.000 ns of
hold at the fast corner (u_vector_queue.u_bank0.u_macro/A_DIN[8]), whose
delay cell the first round had timed on estimated wires. The ECO now runs
its SRAM hold check again in the second round, on the extracted layout
that the first round left, and adds delay cells there as well (9 to 12 in
the tries).

2 Run r28
=========

Run r28 is a clean clone of commit b2d1e11 with the same commands as run
r27: the partition's views (4 min), the partition's kit DRC (1 min),
``make THREADS=12 SIGNOFF_FLAGS=--record signoff`` (57 min, both levels'
builds, both sign-offs and every own measure), the top's kit DRC (6 min)
and the power tables of both levels (2 min). Both levels signed off::

    seq_domain: SIGNOFF PASS seq_domain: 29 passed; not applicable: frozen,
                rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen,
                rebuilt, faults, record

Every own measure passed, the formatter clock cap among them::

    flat_timing  PASS  setup and hold met in every session, gate enables one
                 cycle without exception, formatter clock within 3.0 ns
    clock_latency  PASS  3.252 ns latest of 25404 clock pins, limit 5.9 ns
    clock_skew  PASS  within 0.6 ns in every level and 0.8 ns across
                boundaries at slow, fast
    trunk_arrivals  PASS  spread 0.004, 0.003, 0.003 ns at slow, typ, fast
    measure: stage final, 0 of 10 measures missed or could not run
    check_floorplan seq_domain: 214 passed, 0 failed
    check_floorplan olesno_seq: 310 passed, 0 failed
    seq_domain_seq_domain_full.lyrdb: 0 markers
    olesno_seq_olesno_seq_full.lyrdb: 0 markers

The formatter registers' clock, without the derates, is the following in
each copy::

    Partition      registers      min     mean      max
    u_domain0             69    2.709    2.738    2.754
    u_domain1             69    2.721    2.751    2.767
    u_domain2             69    2.705    2.735    2.750
    u_domain3             69    2.720    2.750    2.765

The following table sets run r28 beside run r20, release 1.2, and run r27.
The partition's own skew is the spread of all its register clock pins,
the formatter registers included.

===================================== ================ ================ ================
Figure                                r20 (6c842ba)    r27 (122f125)    r28 (b2d1e11)
===================================== ================ ================ ================
seq_domain power_mw                   14.760 mW        15.121 mW        14.534 mW
seq_domain clock group                3.906 mW         4.347 mW         3.813 mW
olesno_seq power_mw, with partitions  111.836 mW       102.585 mW       99.973 mW
olesno_seq clock_power_mw             23.274 mW        12.158 mW        11.976 mW
top local gates, copies included      2,259            145              146
registers behind the top's gates      4,028            4,028            4,028
spare cells, partition / top          none             864 / 1,224      864 / 1,224
spare cell area, partition / top      none             14,283 /         14,283 /
                                                       20,234 um2       20,234 um2
spare cells' leakage, partition / top none             0.17 / 0.24 uW   0.17 / 0.24 uW
partition placed cells / cell area    17,005 /         18,063 /         17,911 /
                                      444,513 um2      463,093 um2      458,755 um2
top placed cells / cell area          31,120 /         30,576 /         29,745 /
                                      712,023 um2      694,630 um2      687,888 um2
partition die                         956.16 x         956.16 x         956.16 x
                                      1,459.08 um      1,489.32 um      1,489.32 um
top die area                          7.430 mm2        7.595 mm2        7.595 mm2
partition utilization                 52.5%            52.7%            52.4%
setup, partition / top                +0.410 / +0.122  +0.467 / +0.252  +0.319 / +0.126
hold (fast), partition / top          +0.113 / +0.086  +0.108 / +0.101  +0.094 / +0.070
skew, partition (own, slow)           0.218 ns         0.578 ns         0.395 ns
skew, top clk_seq (own, slow)         0.364 ns         0.441 ns         0.461 ns
skew across boundaries                0.417 ns         0.471 ns         0.400 ns
port-register skew, partition / top   0.145 / 0.204    0.314 / 0.283    0.248 / 0.198
clk_seq insertion delay               3.427 ns         3.742 ns         3.252 ns
formatter registers' clock            3.129 ns         3.027 ns         2.767 ns
trunk spread (slow)                   0.012 ns         0.008 ns         0.004 ns
IR drop, VDD / VSS, both levels       0.253 / 0.270%   0.285 / 0.288%   0.255 / 0.288%
===================================== ================ ================ ================

The partition's power is 0.225 mW below release 1.2's and 0.587 mW below
run r27's, and its clock group is 0.094 mW below release 1.2's with the
formatter branch in it. The top's power fell by a further 2.61 mW from run
r27, 0.18 mW of it in its own clock group. The partitions' mean clock
arrival in their slow view fell from 1.738 to 1.357 ns, so the top's leaf
taps take 4 to 10 padding buffers where they took 7 to 13. The top's
worst setup slack, 0.126 ns, is now the enable of the local gate of host
egress entry 9 (u_host_egress.u_fifo.g_entry[9]), from the write side's
state register. Its gate takes the clock earlier than the registers, by
its subtree, and that much less time is left to the enable. The mutant scores equal run r27's: with the extra bench 100%
(control 95%) in the partition and 100% (control 100%) at the top, and
with the locked testbench alone 93.3% (95%) and 90% (85%).

3 Release steps on run r28's build
==================================

Once the partition's sign-off had passed, the top's extra-rules DRC
(``make drc-extra-olesno_seq``) was started at 16:59, 58 minutes into the
session, on run r28's top GDS, while the top's sign-off and the measures
ran. It ran to the end in 57 minutes on 4 cores::

    PASS  drc          3 of 3 items passed, 3446 s
        note: black boxes, not checked inside: seq_domain (passed in
              build/signoff/seq_domain/report.json)
        note: density was not checked

The following table gives each report's time beside those of runs r20
and r27, from the deck's own log of each report. Run r20's run checked the
partitions whole and was stopped unfinished, and run r27's record
(section 4) gives its time for six of the reports only.

======== ============ ========== ========== ==============================================
Report   r20 (min)    r27 (min)  r28 (min)  Markers in r28
======== ============ ========== ========== ==============================================
extra0   182 or more  71.1       51.9       none
extra1   64           7.9        7.4        none
extra2   112          17.1       14.8       none
extra3   106          16.5       11.5       none
extra4   --           40.1       28.1       none
extra5   53           11.4       6.7        4 M4.d, inside partition outlines, not counted
front    --           9.0        4.8        none
back     --           7.8        4.9        none
wells    12           4.5        2.5        none
======== ============ ========== ========== ==============================================

Run r27's run shared the machine with other runs at a load of about 12,
run r28's with the top's sign-off of the release run, so the times are
not those of a quiet machine.

Three of the M4.d markers lie at the same place in u_domain0, u_domain2
and u_domain3, about 185 um above the partition's bottom edge, and one in
u_domain0 1 um above that edge. On the top's GDS the Metal4 shapes there
measure 0.1609 and 0.1449 um2 against the rule's 0.144 um2, and in
sign-off's checked copy, which cuts each partition down by the top's
wiring around it, 0.1429 and 0.1359 um2 (a scratch KLayout session on
both files). They are artifacts of that copy, as in runs r19 and r27. The
shape of 0.1449 um2 passes by 0.0009 um2.

The release runs followed the build, one level at a time, each with its
own output folder (``signoff run signoff/LEVEL.toml --release``)::

    SIGNOFF PASS seq_domain: 30 passed; not applicable: frozen, rebuilt,
                 levels, faults                              (16 min, -j 4)
    SIGNOFF PASS olesno_seq: 31 passed; not applicable: frozen, rebuilt,
                 faults                                      (20 min, -j 8)

Both note that the kit's extra rules are left out of a release of over
10,000 cells. The top's ran in their own configuration above.

The other steps on the same build passed:

- ``make antenna-strict`` (23 min): 0 gates over the limits, 0 markers.
- ``make drc-markers-seq_domain`` and ``make drc-markers-olesno_seq``:
  516 NW.b1 markers inside the SRAM outlines in the partition's wells
  report, the artifact of sign-off's copy explained in run r19's record,
  none in the top's main run, and the 4 M4.d above in its extra-rules
  run. None lies across or outside an outline.
- ``make handoff`` (1 min): ``check_views olesno_seq: 0 failed, 0
  unreadable``; the hand-off netlists carry the spare cells.
- ``make timing-reports`` (2 min): 24 of 24 worst slacks within 10 ps of
  sign-off's, the largest difference 2.3 ps. The disagreement of run
  r27's build on the top's rst recovery path (49 ps) is gone: that path
  is no longer the top's worst of its kind. The timing_reports row left
  signoff/pending after the release commit, in a commit that changes no
  design input. Sign-off gave r28's verdicts with the row present, and
  the row names none of sign-off's own items.

4 Power by group and by unit
============================

The tables below set release 1.2 beside release 1.3, generated by ``make
power-doc`` into this record's folder. Release 1.2's tables are those of
run r27's record (a clean build and sign-off of commit 6c842ba whose
figures equal run r20's). The partition is given first, each copy.

.. include:: r28_power/seq_domain.rst

The top follows, with its four partitions.

.. include:: r28_power/olesno_seq.rst

In the partition the clock group is 0.094 mW below release 1.2 and the
combinational cells 0.152 mW below. At the top the clock group fell by
11.30 mW against release 1.2.

5 Not run and open
==================

- The extra-rules DRC of the release GDS was started 58 minutes into the
  session, during the top's sign-off, not at the session's start. It ran
  to the end with no counted marker.
- The kit's full deck has not been run flat on the merged GDS. Sign-off's
  DRC and LVS of the top check the partitions as black boxes, cut down,
  after each partition's own run passed.
- The formatter branch's delay buffers come in steps of about 0.14 ns, so
  the branch leads the main leaves by 0.162 ns at the tree stage against
  a target of 0.10 ns.
- The leaf slew aim of 150 ps, the try with the lowest clock power, is not
  in the flow, since it left the tree as late as run r27's.
- On run r27's layout a clock net of the partition's main tree ran 1,347
  um for three leaf buffers, round the SRAM stack, and its leaves were
  the partition's latest. The tree builder clusters sinks on either side
  of the stack, and routing then takes them round it. In r28 the latest
  registers are again vector queue registers beside the stack
  (u_vector_queue.fill_data_q[62]); this was not traced further.
- The partition's global route still overflows by 12 tracks after the
  repair at global route (245 in run r27), near (748.8, 43.2) um, where
  the vq_data bus passes the vector banks. Detailed routing closed with
  no violation.
- The hand-off timing reports' treatment of a driver with no net (spare
  outputs) has no bad-input case of its own.
- Partition mutant 93 (u_pin_decode.pin_write never reset) survives; no
  run at the top can reach it, as run r27's record explains.
- The design is over the hand-off sheet's estimate of about 71,000 cells
  (101,389 placed with tie and spare cells).
