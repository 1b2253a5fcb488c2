.. ===========================================================================
.. r17_release.rst : closing sign-off and release 1.0 from a clean checkout
.. ===========================================================================

==============================================
Run r17: Closing Sign-off and Release 1.0
==============================================

1 Run
=====

A fresh clone of commit 81e1868, with the locked limits beside it, was
built and judged with ``make THREADS=8 signoff``: synthesis of both levels,
the partition to its GDS and three views, the top to its GDS, the whole
sign-off of the partition and then of the top (each ``-j 8 --record``),
the project's own measures (``make measure``) and the reset tree report.
The release bars followed on the same build, ``signoff run
signoff/LEVEL.toml --release -j 8`` for each level with a folder of its
own, and then ``make handoff``, ``make timing-reports`` and ``make
unit-sizes``. The top's DRC with the kit's extra rules and the strict
antenna check ran on the same GDS as separate runs (sections 5 and 6).
Release 1.0 is commit 81e1868.

The following table gives the time of each part.

============================================= ===========
Part                                          Wall time
============================================= ===========
synthesis and layout of both levels           12.1 min
seq_domain, whole sign-off                    30.4 min
olesno_seq, whole sign-off                    20.4 min
own measures and reset tree report            19.0 min
make signoff in all                           81.9 min
seq_domain, release run                       9.5 min
olesno_seq, release run                       19.4 min
make handoff, timing-reports, unit-sizes      3.4 min
============================================= ===========

The partition's sign-off shared the machine with a first run of the
extra DRC rules, which was stopped at 16:12 to leave the memory to the top's
sign-off, and took 14 minutes longer than in run r15. The strict antenna
check and a CI run of a later commit shared it with the release runs.

2 Result
========

The final DEF of each level was byte for byte the one built stage by stage
in the working tree at the same commit, on which run r16 measured. Both
levels signed off::

    seq_domain: SIGNOFF PASS seq_domain: 29 passed; not applicable: frozen,
                rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen,
                rebuilt, faults, record

The release runs gave::

    seq_domain: SIGNOFF PASS seq_domain: 30 passed; not applicable: frozen,
                rebuilt, levels, faults
    olesno_seq: SIGNOFF PASS olesno_seq: 31 passed; not applicable: frozen,
                rebuilt, faults

Both release runs noted that the kit's extra DRC rules were not run, as a
release of over 10,000 cells leaves them out (section 5). The partition's
surviving mutants are 30, 32 and 100, as in run r15. The top's are five
of 30, which the bench does not tell apart from the design, for the
following reasons (found by reading each mutant, not by a test):

- 13, a port issuing a word while the halt condition is set: the word acts
  one cycle later, which the ports do not show.
- 22, an SRAM read enabled during a write: playback never reads a bank
  that is being filled.
- 93, a bit of the table fetch's round-robin pointer stuck: it changes only
  the order of table fetches, which the Interface Datasheet leaves free.
- 99, a FIFO side's primed flag not reset: rst_seq_n resets both sides, so
  the early trust changes nothing visible.
- 106, arm_settled inverted: it moves a timed halt by about one clk_seq
  cycle only for two back-to-back TCFG writes, whose outcome the Interface
  Datasheet does not define.

``make handoff`` built the views of both levels into build/handoff/ and
read them back::

    check_views seq_domain: 0 failed, 0 unreadable   (17 items passed)
    check_views olesno_seq: 0 failed, 0 unreadable   (17 items passed)

The own measures all passed, and make ended with status 0::

    flat_timing  PASS  setup and hold met in every session, gate enables one
                       cycle without exception (stage final, propagated clocks)
    clock_latency  PASS  3.160 ns latest of 25384 clock pins, limit 5.9 ns
    clock_skew  PASS  within 0.6 ns in every level and 0.8 ns across
                      boundaries at slow, fast
    trunk_arrivals  PASS  spread 0.034, 0.029, 0.023 ns at slow, typ, fast,
                          limit 0.25 ns
    partition_utilization  PASS  51.7%, target 52% +/- 1.0 points
    partition_channels  PASS  3 channels of at most 30 um, none holds a cell
    ir_drop  PASS  every rail within 3.0% over both levels
    current_density  PASS  every grid segment and via within its DC limit
    reset_x  PASS  2548 samples of 7 control outputs, all known after each reset
    scan_shift_seq_domain  PASS  4 chains shift 128 bits through unchanged
    scan_shift_olesno_seq  PASS  20 chains shift 128 bits through unchanged
    halt_latency  PASS  4 cycles from the registered match to the last edge, limit 5
    measure: stage final, 0 of 10 measures missed or could not run
    formatter clock cap: CAP MET, latest 2.849 ns at u_domain1 (mean
                         2.797 ns, 2.991 ns with the derates), cap 3.0 ns

The reset tree report of the partition, with sign-off's slow parasitics::

    loads 5090, depth 9 buffers below the port
    arrival at the loads, late, from the clock edge: min 7.649 mean 7.750
        max 8.008 ns, spread 0.359 ns
    worst recovery slack at the loads 0.272 ns

3 Figures against run r15
=========================

The following table gives the sign-off and measured figures of run r15 and
of this run.

=================================== ============ ============ ============ ============
Figure                              seq_domain   seq_domain   olesno_seq   olesno_seq
                                    r15          r17          r15          r17
=================================== ============ ============ ============ ============
verdict                             PASS         PASS         PASS         PASS
setup slack, slow corner (ns)       +0.001       +0.191       +0.542       +0.188
hold slack, fast corner (ns)        +0.108       +0.108       +0.087       +0.079
clock latency, sign-off (ns)        1.437        1.201        3.425        2.708
clock skew, sign-off (ns)           0.248        0.309        0.571        0.371
port-register skew, sign-off (ns)   ..           0.223        0.493        0.286
placed cells                        21,360       20,655       34,325       34,802
die area (mm2)                      1.471        1.471        7.864        7.864
utilization                         52.2%        51.7%        ..           ..
power, workload (mW)                44.2         44.6         239.4        244.5
IR drop, worst rail                 0.12%        0.14%        0.19%        0.18%
coverage, lines / branches          100 / 100%   100 / 100%   98.5 / 97.3% 98.5 / 97.5%
mutants, all / control              93 / 95%     93 / 95%     93 / 70%     93 / 85%
=================================== ============ ============ ============ ============

The flat measures moved as follows: latest clk_seq arrival 3.934 to
3.160 ns, trunk spread at the slow corner 0.020 to 0.034 ns (the trunk now
has six buffers a path, so one buffer's load weighs more), formatter
registers 3.519 to 2.849 ns against the cap of 3.0 ns, gate enables
+1.899 (run r12) to +1.724 ns.

4 Per-mode timing reports
=========================

``make timing-reports`` read the final databases with the flow's
extraction at each corner and 5% OCV. The summary of build/timing/ is
given in the following table (worst slack in ns, violating endpoints).

============ ===== ====== ========= ========= ========= ================================================
Level        Mode  Corner Setup WNS Hold WNS  Violating Worst setup path
============ ===== ====== ========= ========= ========= ================================================
seq_domain   func  slow   +0.119    +0.303    0         accumulator[17] to bank 0 A_MEN
seq_domain   func  typ    +1.247    +0.194    0         rst_n to capture0[44] (recovery)
seq_domain   func  fast   +1.793    +0.107    0         rst_n to records[0][10] (recovery)
seq_domain   shift slow   +31.627   +0.303    0         accumulator[17] to bank 0 A_MEN
seq_domain   shift typ    +32.755   +0.194    0         rst_n to capture0[44] (recovery)
seq_domain   shift fast   +33.301   +0.107    0         rst_n to records[0][10] (recovery)
olesno_seq   func  slow   +0.084    +0.258    0         time_value[2] to sequencer 3 time_reached
olesno_seq   func  typ    +1.893    +0.159    0         u_domain2 to fmt2_pin_code[31]
olesno_seq   func  fast   +2.715    +0.089    0         u_domain2 to fmt2_pin_code[31]
olesno_seq   shift slow   +2.925    +0.258    0         rst_seq_n to release_q (recovery)
olesno_seq   shift typ    +4.689    +0.159    0         rst_seq_n to release_q (recovery)
olesno_seq   shift fast   +5.659    +0.089    0         rst_seq_n to release_q (recovery)
flat         func  slow   +0.084    +0.258    0         time_value[2] to sequencer 3 time_reached
flat         func  typ    +1.894    +0.159    0         fmt_pin_code[31] of u_domain2 to its port
flat         func  fast   +2.763    +0.089    0         fmt_pin_code[31] of u_domain2 to its port
flat         shift slow   +2.925    +0.258    0         rst_seq_n to release_q (recovery)
flat         shift typ    +4.689    +0.159    0         rst_seq_n to release_q (recovery)
flat         shift fast   +5.659    +0.089    0         rst_seq_n to release_q (recovery)
============ ===== ====== ========= ========= ========= ================================================

The worst hold paths are a scan shift between two write_data registers of
pin decode in the partition (+0.107 ns fast), and at the top the table
write data into the subroutine table's SRAM (+0.258 ns slow) and
host_rx_data[58] into its input register (+0.089 ns fast). These reports
take the flow's extraction, with the kit's cut resistances, and read the
slow-corner setup 0.07 to 0.10 ns worse than sign-off (+0.119 against
+0.191 ns in the partition, +0.084 against +0.188 ns at the top). They
count 104 capacitance misses at the top and 128 in the partition, all on
SRAM read data pins (A_DOUT), whose Liberty limit is 6.4e-14 pF; sign-off's
electrical check passed every pin.

5 Extra DRC rules of the top
============================

``signoff run signoff/olesno_seq_drc.toml --only drc -j 4`` ran the
kit's DRC with its extra rules on this run's top GDS, in a folder of its
own, from 17:18 to 18:20 (61.7 min, the longest part 56 min on one
core)::

    PASS  drc          3 of 3 items passed, 3701 s
        note: black boxes, not checked inside: seq_domain (passed in
              build/signoff/release_seq_domain/report.json)
    SIGNOFF PARTIAL olesno_seq-drc (not signed off): 1 passed; ...

The KLayout reports hold ten markers, all inside the outlines of the
partitions, which sign-off does not count because each partition passed
its own DRC, the extra rules included, in this run. The same six M2.b
markers stand in the back-end report of the main configuration's run on
the same GDS, which passed for the same reason. The markers are given in
the following table.

========= ======= =========================================================
Rule      Markers Where
========= ======= =========================================================
M2.b      6       Metal2 line ends 0.05 um apart (minimum 0.21 um), 1.07 um
                  inside the left edge and 183.0 um above the bottom of
                  u_domain0, u_domain2 and u_domain3, not of u_domain1
M3.d      3       Metal3 pieces of 0.058 to 0.133 um2 (minimum 0.144 um2)
                  at y = 1,956.7 to 1,957.3 um, just under the top edge of
                  u_domain1 (x = 1,345.6 um) and u_domain3 (x = 3,452.3
                  and 3,516.6 um), where the formatter pins lie
M4.d      1       a Metal4 piece under the minimum area at (3,301.9,
                  420.3) um, just above the bottom edge of u_domain3
========= ======= =========================================================

Since one partition cell is placed four times and the markers differ
between the copies, they come from shapes of the top that reach into the
partitions' outlines, or from how such shapes meet the partitions' own.
The top's routed wires hold no Metal2 segment at the M2.b places, and the
cause was not found. These markers are not repaired in release 1.0, and a
DRC of the chip that reads the block flat will report them.

6 Strict antenna check
======================

``make antenna-strict``, from the working tree at commit 47c7f04 with
ANTENNA_GDS set to this run's top GDS (sha256 c93d5795...c3d0312c5b),
ran 28 minutes on 4 threads::

    strict_antenna PASS olesno_seq: 0 gates over the limits (0 markers),
        0 markers covered by the allowance of ratio 220 against 200

An earlier run of the same check on the layout of run r16 before the via
resistance change also passed, and a diagnostic run there with the limits
cut to a tenth found the worst gates of the top's own wiring at a ratio of
199.5 against 200, with 65 gates between 190 and 200, and the partitions'
input gates, behind their edge diodes, no higher than 145.5. The margin is
therefore thin, and the check must be run again after any change to the
layout.

7 Not checked
=============

The following were not run on this build: a chip-level run of two copies;
scan capture and test patterns; orientations other than R0; the typical
corner is written in the views but not judged. The trunk's vertical runs
took Metal4 where the specification planned TopMetal1, and the cause was
not looked into (Olesno-SEQ Trunk Plan, section 3).
