.. ===========================================================================
.. r31_release.rst : HALTED and DCFG repairs, release 1.5
.. ===========================================================================

================================================
Run r31: HALTED and DCFG Repairs, Release 1.5
================================================

Run r31 is the release run of release 1.5: ``make THREADS=12 signoff`` on
a clean clone of commit e7d6e1f, from 17:15 to 17:55 (40 minutes). It
builds both levels at 12 threads, signs off the partition and the top, and
runs every own measure and check with the two new steps of
scripts/extra_runs.mk. Run r30 (runs/r30_release.rst) built the commit
before it, and missed only the spare check's planned cluster count. The
documents of the release follow in later commits, none of which changes a
design input.

1 The faults and the repairs
============================

Release 1.4 (commit cec5f1c, run r29) lost data in two cases with legal
input, both in the top's RTL.

HALTED words. seq_egress_mux held HALTED words in a queue of four entries
that stored a push only while not full. With host_tx_ready low behind two
STATUS commands, four halts, a RESUME and two more halts made six
decisions, and only four HALTED words were sent. While HALTED words wait,
the RESUMED word lets one resume through, so at most four decisions come
before it and four after it. The queue now holds eight, with an assertion
that a HALTED event never finds it full (Olesno-SEQ Specification,
section 11.1).

DCFG writes. seq_vector_dist kept one DCFG register a domain, and
seq_partition_port drains it only in a cycle in which the sequencer has no
command for the domain. A second DCFG decoded in the cycle in which a STOP
or START held the tap found the register full and was dropped and
counted, in about one clock phase in three. Each domain now has two DCFG
entries, and the decoder sends a DCFG only with an entry kept for it: it
counts each domain's DCFGs between itself and the tap, an entry comes back
once its DCFG has gone to the tap or been dropped, and a DCFG that finds
both in use waits at the head of the ingress FIFO, at most four clk_seq
cycles. A DCFG for a halted or resuming domain never waits and is passed
on as a drop (Specification, section 11.2).

The plan and the RTL change were reviewed once, by reading, and gave
findings F1 to F5 (design review, section 4), all mended before this run:
two returns in one cycle counted as one (F1, the return is now two bits a
domain), the faster decode of words held behind a wait (F2, datasheet),
rules of the datasheet and of R4 that the wait changes (F3), the ingress
FIFO's read clock gate on the wait logic (F4, a hold multiplexer now) and
a false reason for the wait bound (F5, restated, four cycles).

ECO 1 is folded into rtl/ and model/, and tb/ is the locked testbench of
release 1.4, whose halt_token run stands in the top's configuration as an
extra bench. The partition's RTL is release 1.3's.

2 The new runs, before and after
================================

Both runs are in the extra bench (tests/olesno_seq_extra_tb.sv), which
the top's sign-off runs on the RTL. make extra-runs-release-1.4 rebuilds
release 1.4's RTL from commit cec5f1c with eco/eco1.patch, and make
extra-runs-gate runs the final netlists of both levels::

    halted_queue: failed on release 1.4's RTL, as planned; first: 12534.206 ns:
      error: round 1: 4 HALTED words for 6 halt decisions, expected one each
      (masks 0001 0010 0100 1000 0001 0010)
    dcfg_burst: failed on release 1.4's RTL, as planned; first: 20473.214 ns:
      error: burst 3 (domain 3, STOP then 2 DCFG, first word 6.72 ns after
      clk_seq): timing set 2 vectors 1 edges apart, expected 3
    halted_queue: passed on the final netlists
    dcfg_burst: passed on the final netlists

The before-and-after figures are given in the following table.

=============================== ============================ =========================
Run                             Release 1.4's RTL            Release 1.5, RTL and
                                                             final netlists
=============================== ============================ =========================
halted_queue, round 1           4 HALTED words for 6         6 for 6, then 8 for 8 in
                                decisions                    round 3
dcfg_burst, 120 bursts          40 lose their second DCFG,   none lost, dropped
                                dropped counter +1 each      counter 0
longest DCFG wait (simulator)   none (no wait)               3 clk_seq cycles
=============================== ============================ =========================

The wait figure comes from a probe of the RTL of commit 5244ff5 in the
simulator, outside the repository: dcfg_burst waited 216 cycles in all,
the random run of seed 1 44 and the sequencer run 19, none longer than 3.

3 Sign-off
==========

Both levels signed off, and every own step passed::

    seq_domain: SIGNOFF PASS seq_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen, rebuilt, faults, record
    measure: stage final, 0 of 10 measures missed or could not run
    check_floorplan olesno_seq: 15 passed, 0 failed    (regional gates)
    check_floorplan seq_domain: 214 passed, 0 failed   (spares)
    check_floorplan olesno_seq: 330 passed, 0 failed   (spares)

The final DEFs have sha256 dc1fefb0... (seq_domain, equal to run r28's)
and 8918e53a... (olesno_seq, equal to run r30's). The top's mutants score
96.7% (29 of 30) with the extra benches and 86.7% with the testbench
alone, control 100% and 85.0%; the survivor is described in section 6.

4 Figures against release 1.4
=============================

The top's figures are set against release 1.4's changed top (run r29) in
the following table. The partition's are release 1.3's in both.

============================================ ================== ==================
Figure                                       Run r29 (1.4)      Run r31 (1.5)
============================================ ================== ==================
setup slack, top, sign-off                   +0.096 ns          +0.155 ns
hold slack, top, fast corner                 +0.070 ns          +0.076 ns
flat setup / hold, both levels               +0.161 / +0.094 ns +0.155 / +0.094 ns
power, top with partitions (goal 111.837)    99.992 mW          100.848 mW
top's own clock group (goal 16.28)           11.977 mW          11.937 mW
placed cells, top                            29,745             31,662
cell area, top                               687,888 um2        727,845 um2
die                                          3,955.20 x         3,955.20 x
                                             1,920.24 um        1,942.92 um
spare clusters, top                          68, 29 spares used 73, none used
clk_seq insertion delay                      3.252 ns           3.312 ns
skew within the top / across boundaries      0.461 / 0.400 ns   0.439 / 0.443 ns
trunk spread, slow                           0.004 ns           0.013 ns
formatter registers' clock, latest           2.767 ns           2.824 ns
IR drop, VDD / VSS, both levels              0.255 / 0.288 %    0.259 / 0.274 %
============================================ ================== ==================

The top's 340 new registers (four HALTED entries of 37 bits and four DCFG
entries of 48 bits, with counts and returns) and their logic raise the
band from 396.90 to 419.58 um, as the floorplan derives it, and the spare
grid follows with 73 clusters.

5 Release steps
===============

The following steps ran after make signoff, each with an output folder of
its own.

=================================== ============ ================================================
Step                                Time         Result
=================================== ============ ================================================
make drc-extra-olesno_seq (4        32 min,      PASS drc, 3 of 3 items, 1889 s
cores), on run r30's build          16:54-17:26
make drc-markers-olesno_seq, run    seconds      12 reports, 1 marker: 1 inside, 0 across and
r30's build                                      0 outside the outlines
make antenna-strict                 16 min       PASS, 0 gates over the limits, 0 markers
make drc-kit-olesno_seq (nwell,     4 min        0 markers
metaln)
signoff run --release, top          13 min,      SIGNOFF PASS olesno_seq: 31 passed; not
                                    17:55-18:09  applicable: frozen, rebuilt, faults
signoff run --release, partition    6 min,       SIGNOFF PASS seq_domain: 30 passed; not
                                    18:16-18:22  applicable: frozen, rebuilt, levels, faults
make handoff, make timing-reports   1 min        check_views 0 failed at both levels; 24 of 24
                                                 reports within 10 ps of sign-off (3.7 ps at
                                                 most)
=================================== ============ ================================================

Run r30's build has the same final DEFs as run r31's, so its extra-rules
run judges release 1.5's top. It started 48 minutes into the session,
while run r30's top sign-off ran. extra5's one M3.d marker lies inside u_domain3's
outline (partition coordinates 416.015 to 416.305 um by 0.740 to
0.940 um), in sign-off's cut-down copy, which sign-off does not count. In
the final GDS the Metal3 shape there is 3.045 by 0.21 um, 0.612 um2
against the rule's 0.144 um2, by a KLayout clip of the merged shapes made
outside the repository.

6 Not run, and weaknesses
=========================

- Mutant survivor 28 of the top leaves resuming[1] out of the decoder's
  blocked state. A DCFG for domain 1 decoded in the cycle after a resume
  ends is dropped by the design and accepted by the mutant, which the
  ports show only to a bench that knows the cycle in which the resume
  ended, and no run does.
- No run makes the case of finding F1; the count assertions held in every
  run of the simulator. The faster decode after a wait (F2) is stated in
  the datasheet and was not simulated.
- halted_queue and dcfg_burst do not cover halts by a match, a sync token
  or the armed halt, SYNC_TX_ON_HALT, registers other than TSET_PERIOD,
  DCFGs behind ROLLBACK, RESTART or START, DCFGs of several domains
  interleaved, VLOAD words among them, or other clk_seq periods.
- The partition's reset tree report gives -inf as its earliest load
  arrival, so at least one of its 5,145 loads has no timed rising
  arrival. The report judges nothing, and the cause was not traced.
- The dev builds of commits 5235574 and 5244ff5 in the working tree, which
  showed setup +0.624 and +0.467 ns at the router's final report and
  +0.339 ns at a partial sign-off (slack, clocks, electrical, equivalence,
  rtl, structure, crossings, size, placement, routing: 10 passed), are not
  rows of the run table.
- In run r31, make extra-runs-release-1.4 took any failure on release
  1.4's RTL as the planned one. It now requires each run's own fault
  (commit 68493ae, after the release), and run r31's two logs hold both
  faults ("4 HALTED words for 6 halt decisions", "40 of 120 bursts lost a
  DCFG write").
- seq_vector_dist writes its own two-entry FIFO for each domain's DCFG
  entries where the project's seq_event_queue would serve, and
  seq_host_ingress decodes a DCFG's type and domain again for its count
  and wait, beside the decoder's own case. Both stand as released, since
  a change would alter the signed-off netlist.
