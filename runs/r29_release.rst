.. ===========================================================================
.. r29_release.rst : ECO 1 on release 1.3, release 1.4
.. ===========================================================================

==========================================
Run r29: ECO 1 on Release 1.3, Release 1.4
==========================================

Run r29 is the release run of release 1.4: ``make THREADS=12
SIGNOFF_FLAGS=--record signoff`` on a clean clone of commit cec5f1c. It
rebuilds release 1.3 (commit b2d1e11, run r28), checks that both levels'
final DEFs equal release 1.3's, makes ECO 1 on the top's final database in
metal and vias alone, and signs off the partition, release 1.3's top and
the changed top (olesno_seq-eco) in turn. The documents of the release
follow in commit 3d21841 (documents) and in the commit of this record and
the README, none of which changes a design input. Commits 2cba656 and
2d9346e, between the release commit and those, change the CI runner only.

1 The change and its mapping
============================

ECO 1 sends a halt token for a HALT command with a mask while
SYNC_TX_ON_HALT is set, and keeps the token FIFO's last free entry for a
token of 0x10 to 0x1F (Olesno-SEQ Specification, section 10). The patch
eco/eco1.patch changes rtl/seq_sync_ctrl.sv and rtl/seq_sync_port.sv, the
reference model and the testbench. Its logic difference was mapped by hand
onto 29 spare logic cells (eco/eco1.tcl), and both sign-off proofs hold the
result: equiv against the synthesis of the patched RTL (6 of 6) and rtl
against the patched RTL (6 of 6). The first mapping already proved equal;
the tries below changed only where the new terms join and which spares
they take.

The tries were made on run r28's build with the stage at 12 threads. The
router's timing at the stage reads about 0.4 ns better than sign-off's,
which adds 5% OCV and 12% more capacitance, so a new path needs that much
to spare at the stage. The following table gives each try.

============================================= ========== ============ =====================================
Try                                           Spares     Stage setup  Outcome
============================================= ========== ============ =====================================
command_token ORed into the halt token's      24         -0.284 ns    the OR (sg13g2_mux2_1) drives six
valid (_13852_/Y) by one mux2                                         loads across 500 um, 1.18 ns, and the
                                                                      valid's path to tx_token's hold
                                                                      select crosses the band twice
the term joined ahead of _13852_ (no_halt)    24         -0.615 ns    same path, one gate earlier
the term joined at tx_valid's D (_13854_/Y),  26         -0.702 ns    the a21oi that decodes the command
two muxes on the valid's wire                                         drives six pins in four clusters
as above, a buffer after the decode and the   28         +0.717 ns    sign-off: setup met, fanout of
decode placed beside _13021_                             (change)     SYNC_TX_ON_HALT 11 (limit 8)
as above, a buffer for SYNC_TX_ON_HALT; the   29         +0.712 ns    sign-off: -0.006 ns from
gate term's upper input request_valid                    (change)     request_valid to bank_report[2],
                                                                      whose load it added
as above, the gate term's upper input the     29         +0.780 ns    sign-off: setup +0.096 ns, hold
buffered decode (kept)                                   (change)     +0.070 ns, electrical 19 of 19
============================================= ========== ============ =====================================

The valid of the halt token feeds tx_token's hold select through _13853_
at x = 1,607 um, and the select's loads reach back to the a22oi of
tx_token[1] at x = 2,086 um, so any term that joins the valid at its root
crosses the band twice more. The kept mapping joins the valid with the
new term at each end of its wire (two mux2) for the loads there, and at
tx_valid's D input for the hold select, where a mux2 with command_token_n
on its select passes SYNC_TX_ON_HALT, which is 1 whenever the command
token is.

2 Base and start
================

Release 1.3's final DEFs were taken from run r28's build: sha256
dc1fefb0... (seq_domain) and 19a73d24... (olesno_seq), committed in
eco/release_1.3.sha256. A clean build of commit dfb6537 (which holds
release 1.3's design inputs) at 12 threads gave both digests in 10.5
minutes, and so did a rebuild after the comment of flow/eco.tcl changed
(4be397e). In run r29 the start check passed::

    PASS  build/seq_domain/final/seq_domain.def  dc1fefb0f0039e64...
    PASS  build/olesno_seq/final/olesno_seq.def  19a73d249add98c6...
    check_start: 2 files, 0 differ from eco/release_1.3.sha256

The start's top GDS, written again by the release run, equals release
1.3's (run r28's build) layer by layer (make eco1-start-gds)::

    gds_compare PASS identical olesno_seq: 38 layers, no difference; in 200 s

The change's own final DEF is also the same as the one its tries on run
r28's build gave (sha256 721b7271...), so the stage repeats exactly at 12
threads.

3 Spares and nets
=================

The stage took 29 spare logic cells of 9 clusters, as the following table
shows. A spare flop is never used. Distance is from the spare's centre to
the mean of the pins that it joins, in a straight Manhattan line.

======= ============================================== ============= ==================
Cluster Spares used (net driven)                       Distance (um) Part of the change
======= ============================================== ============= ==================
c07     nor2_0 (last_entry), nor2_1 (borrow2_n),       242, 94, 93   reserved entry
        xor2_0 (used2_n)
c20     nor2_0, nor2_1, inv_1, xor2_0, nand2_1,        98, 97, 102,  reserved entry
        mux2_0 (used_high, borrow1_n, borrow1, used1,  85, 102, 93
        used_low_n, tx_full)
c21     nand2_0 (reserve_n), nand2_1 (other_token)     176, 142      reserved entry
c22     nor2_0, nor2_1 (mask_low_n, mask_high_n),      304, 155, 63, command token,
        buf_0 (sync_on_halt_b), mux2_0 (token_load)    68            load select
c23     mux2_0 (halt_token_valid_west),                177, 47       halt token valid,
        nor2_0 (waiting_kept_n)                                      waiting register
c24     nand2_1 (halt_command_n), a21oi_0              136, 181,     command token,
        (command_halt), buf_0 (command_halt_b),        248, 44       halt token valid
        mux2_0 (halt_token_valid_east)
c45     xor2_0 (used3)                                 248           reserved entry
c47     nand2_1 (command_token_n), inv_1               205, 199, 78, command token,
        (command_token), mux2_0 (token_valid),         48, 120, 60   tx_valid, reserved
        nor2_0, inv_0, nor2_1 (token_high_n,                         entry
        token_bit4_n, token_low_n)
c49     mux2_0 (token_capture)                         169           token gate enable
======= ============================================== ============= ==================

The stage rerouted 73 nets: the 29 new ones, the nets whose loads moved,
the nets that gained a spare input, and the tie nets that lost one.
Sign-off's frozen check counts 96 nets whose wires differ from release
1.3's. The other 23 were moved by the detailed router's repair of the 51
violations that its first pass left near the new wires. None of the 96 is
a clock net (the DEF's USE CLOCK, checked by a scratch script against
release 1.3's DEF), and none has wire on TopMetal1 or TopMetal2.

4 Masks
=======

make eco1-masks XORs the changed top's GDS against release 1.3's (both
from run r29's build), layer by layer, in 319 s::

    gds_compare PASS masks olesno_seq: no base layer differs, 8 metal and
    via layers changed: Via1.drawing, Metal2.drawing, Via2.drawing,
    Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing,
    Metal5.drawing; 38 layers in 319 s

The XOR piece counts of the changed layers are Via1 150, Metal2 2,321,
Via2 921, Metal3 1,819, Via3 344, Metal4 1,764, Via4 388 and Metal5 544.
Metal1 gains 29 shapes that lie on existing ones and does not change, and
no layer above Metal5 changes, so 8 masks are made again. The
Integration Notes, section 8.2, give the list. The check fails on a GDS
with one cell moved by one site (make test-gds-compare, six base layers),
and on run r28's top against r27's it names seven base layers.

5 Timing through the used spares
================================

The stage reports, for each used spare, the worst setup path through its
output at the slow corner and the worst hold path at the fast corner, on
the router's extraction without sign-off's derates. The following table
gives the worst of each group.

================================ ============================ ========= ============================== ========
Spares                           Worst setup endpoint         Setup     Worst hold endpoint            Hold
                                                              (ns)                                     (ns)
================================ ============================ ========= ============================== ========
command decode and token         tx_token[1] D                +1.255    tx_valid D                     +0.606
halt token valid (two mux2)      host_token_value[3] D        +1.211    host_token_waiting D           +0.972
tx_valid and hold select         tx_token[1] D                +0.780    tx_valid D                     +0.606
(token_valid)
load select (token_load)         tx_token[3] D                +2.168    tx_token[4] D                  +0.753
waiting register (nor2)          host_token_waiting D         +3.006    host_token_waiting D           +0.854
token gate enable                u_token_gate GATE            +2.936    u_token_gate GATE              +0.969
(token_capture)
reserved entry (15 cells)        wr_gray[2] D                 +1.272    wr_ptr[0] D                    +0.748
================================ ============================ ========= ============================== ========

Sign-off times the changed top at setup +0.096 ns and hold +0.070 ns.
Its worst setup path is the one of release 1.3's top, the enable of host
egress entry 9's local gate (+0.126 ns in run r28); why it lost 0.030 ns
was not traced. Flat timing's worst top path moves to request_kind[2] to
bank_report[2] (+0.161 ns, +0.219 ns on another path in run r28), through
the command decode nets that the change also loads. Gate enables are
endpoints of sign-off's setup and hold in both modes, and all pass. In
shift mode the token gate stays forced open by scan_en on its SCE pin,
which the change does not touch.

6 Simulation
============

The new run, +test=halt_token, checks a HALT command alone and between two
TOKEN packets, with mask 0, with SYNC_TX_ON_HALT clear, aimed at halted
domains and at a resuming domain, an external halt token and the armed
halt time (no token), a match halt alone, ten tries at a HALT command in
the cycle of a match halt (one token with the union, or two decisions),
and bursts of 14, 16 and 18 TOKEN packets ahead of a HALT. Its results are
given in the following table.

======================================= =========================================================
Run                                     Result
======================================= =========================================================
release 1.3's RTL (make test-eco1-run)  fails, first at ``ERROR 23775.711 ns: HALT 0011: token 13
                                        was not sent on the sync bus; expected 13, seen``
release 1.3's final netlist             fails at the same line (scratch run of the gate-level
                                        list with release 1.3's top netlist)
patched RTL (sign-off bench)            passes, with the twelve patched runs and the five of the
                                        extra bench
changed top's netlist (make             BENCH PASS
eco1-gate-sim)
======================================= =========================================================

The locked testbench, unpatched, on the patched RTL (make
eco1-locked-runs) fails in two runs, both on the halt token that it does
not expect, and passes the other ten::

    halt_traffic: failed, first: ERROR 51703.200 ns: sync transmit token 12
                  (1 of 18 seen) was not sent, or is out of order or repeated
    resume: failed, first: ERROR 33472.050 ns: sync transmit token 11
            (1 of 1 seen) was not sent, or is out of order or repeated

The testbench part of the patch changes the following. No check is taken
out.

- The model adds the token FIFO's depth and drop rule and a transmit model
  that checks the tokens on the bus in link order, each one marked as one
  that must arrive or one that may be dropped.
- In every run, a HALT command with SYNC_TX_ON_HALT set and a mask not 0
  expects token 0x10 plus its mask; halt_traffic now expects 0x12 and
  0x14, and resume 0x11.
- Two halts that may fall in one cycle may come as one HALTED word with
  both masks, timed by the match halt's edge, and then expect one token
  with the union. Only the new run allows this.
- The new run +test=halt_token, as above.

Sign-off runs the new run as an extra bench, since the bench holds twelve
runs, the most that one bench may hold, so its gate-level runs leave it
out; make eco1-gate-sim runs it on the changed netlist.

7 Sign-off
==========

The three sign-off runs of make signoff gave::

    seq_domain: SIGNOFF PASS seq_domain: 28 passed; not applicable: lock,
                frozen, rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 29 passed; not applicable: lock,
                frozen, rebuilt, faults, record
    olesno_seq_eco: SIGNOFF PASS olesno_seq-eco: 31 passed; not
                applicable: rebuilt, faults, record

The clone lacked the folder beside it that holds the lock while the first
two runs ran, so their lock check had nothing to compare; it was made
once the folder was linked, with --only lock and output folders of its
own, and passed at both levels (3 of 3 items each). Both levels' other
verdicts and figures equal run r28's.

The following table sets the changed top beside release 1.3's top, both
from run r29.

============================================ ================== ==================
Figure                                       olesno_seq         olesno_seq-eco
============================================ ================== ==================
cells added / removed / moved / resized      ..                 0 / 0 / 0 / 0
nets rerouted (sign-off's count)             ..                 96
spare logic cells in use                     none               29 of 748, in 9 of
                                                                68 clusters
setup, both modes, slow corner               +0.126 ns          +0.096 ns
hold, fast corner                            +0.070 ns          +0.070 ns
clock skew / port-register skew (sign-off)   0.372 / 0.198 ns   0.372 / 0.198 ns
mean clk_seq arrival (sign-off)              2.778 ns           2.778 ns
power_mw, with the partitions                99.973 mW          99.992 mW
clock_power_mw                               11.976 mW          11.977 mW
static IR drop (sign-off, top alone)         0.174%             0.174%
wire length                                  4,668,664 um       4,676,634 um
vias                                         311,713            312,364
DRC and LVS (sign-off)                       pass, 0 markers    pass, 0 markers
coverage, lines / branches                   98.4% / 96.8%      98.4% / 96.9%
mutants with the extra benches (control)     100% (100%)        100% (100%)
============================================ ================== ==================

The change costs 0.019 mW on the workload run, in the used spares and
their wires. The measures of the changed
top with its partitions give the same clock figures as release 1.3's top
(insertion delay 3.252 ns, skew 0.461 ns within the top, 0.400 ns across
boundaries, trunk spread 0.004 ns) and flat setup +0.161 ns, hold +0.094
ns.

8 Release steps on run r29's build
==================================

make signoff took 121 minutes, from 20:32 to 22:33, with CI, the
release run and the extra rules beside it for part of the time. The
clock figures, IR drop, scan shift, reset and halt measures of the changed
top equal release 1.3's::

    measure: stage final, 0 of 10 measures missed or could not run   (both tops)
    check_floorplan olesno_seq: 370 passed, 0 failed   (spares, with the list)
    check_floorplan olesno_seq: 15 passed, 0 failed    (regional gates)
    gds_compare PASS masks olesno_seq: no base layer differs, 8 metal and
    via layers changed
    first failure on release 1.3: ERROR 23775.711 ns: HALT 0011: token 13
    was not sent on the sync bus; expected 13, seen
    BENCH PASS   (make eco1-gate-sim)

The following steps ran on run r29's build, each with an output folder of
its own.

=================================== ============ ================================================
Step                                Time         Result
=================================== ============ ================================================
make eco1-drc-extra (4 cores)       73 min,      PASS drc, 3 of 3 items, 4370 s
                                    21:09-22:22
signoff run --release of            21 min,      SIGNOFF PASS olesno_seq-eco: 32 passed; not
olesno_seq_eco.toml                 21:51-22:12  applicable: rebuilt, faults
signoff run --only lock, both       seconds      PASS lock, 3 of 3 items at each level
levels
make eco1-drc-kit (nwell, metaln)   8 min        0 markers
make antenna-strict on the change's 21 min       PASS, 0 gates over the limits, 0 markers
GDS
make B=build/eco drc-markers-       seconds      12 reports, 4 markers: 4 inside, 0 across and
olesno_seq                                       0 outside the outlines
make eco1-start-gds                 3 min        PASS identical, 38 layers
make handoff, make eco1-handoff     2 min        check_views 0 failed at both levels and on the
                                                 changed top; its abstract equals release
                                                 1.3's (cmp, and against run r28's LEF)
make timing-reports                 2 min        24 of 24 within 10 ps of sign-off (2.0 ps at
                                                 most)
=================================== ============ ================================================

The extra rules ran while the release run's top sign-off, the change's
sign-off and the measures ran, so their times are not those of a quiet
machine; run r28's took 57 minutes alone. Each report's time, from the
deck's own log, is extra0 66.3, extra1 8.0, extra2 19.5, extra3 16.4,
extra4 35.9, extra5 8.0, back 7.0, front 5.5 and wells 3.1 minutes.
extra5's four M4.d markers are run r28's four, at the same places inside
the partition outlines of sign-off's cut-down copy, which sign-off does
not count.

9 Not run, and weaknesses
=========================

The following were not run or not checked, or are weak:

- The new run stands as an extra bench, so sign-off's gate-level runs
  leave it out. make eco1-gate-sim runs it on the changed netlist without
  cell delays, and a scratch run on release 1.3's netlist failed it.
- The new run does not try an external halt token or the armed halt time
  in the same cycle as a HALT command, nor a HALT command aimed at an idle
  domain. Its join case meets in one cycle in some of its ten tries only,
  and accepts two decisions in the others.
- The datasheet's loss window of 160 ns for a halt token is an upper
  bound from the FIFO's depth and drain rate; no run measures it.
- The timing through the used spares is the router's, without sign-off's
  derates; sign-off's worst paths are those of section 5.
- The stage checks that no touched net is a clock net and that no
  rerouted net has wire above Metal5, but not the wires of nets that the
  detailed router's repair moved (23 here); those were checked once by a
  scratch script (no clock net, nothing above Metal5) and by sign-off's
  frozen layers.
- The spare check accepts a used spare's listed place anywhere inside its
  cluster, so two spares of one cluster swapped in the list would pass.
- The GDS compare counts XOR pieces, not shapes, and ran on about one core
  whatever its thread count.
- The kit's full deck has not been run flat on the merged GDS, as in
  release 1.3.
- The plan named clusters c25 to c27, c52, c53 and c55 near the sync
  controller and c00 to c02 near the token FIFO. The stage took the
  nearest clusters of release 1.3's layout instead, c07, c20 to c24, c45,
  c47 and c49.
- The mapping onto spares was made by hand and proved by sign-off's
  equivalence and rtl checks, not derived by a tool; a later change must
  name its nets by pins again, since synthesized net names are not
  stable.
