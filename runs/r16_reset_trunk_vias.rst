.. ===========================================================================
.. r16_reset_trunk_vias.rst : reset tree, trunk pitch and via resistance
.. ===========================================================================

=========================================================
Run r16: Reset Tree, Trunk Pitch and Via Resistance
=========================================================

1 Run
=====

Run r15 signed off both levels with three thin figures: the partition's
setup slack of +0.001 ns on the recovery of rst_n, the top's clock skew of
0.571 ns (limit 0.6) and its port-register skew of 0.493 ns (limit 0.5).
Each was worked at its cause in the working tree, one change at a time,
and judged with ``signoff run signoff/LEVEL.toml --only
slack,electrical,clocks`` in a folder of its own (3 to 8 minutes a level)
on the rebuilt layout. The layouts of the last step are those of commit
81e1868, which run r17 builds again from a clean checkout.

2 Partition reset
=================

Repair built rst_n, which reaches 5,090 reset pins, as a chain of
single-fanout buffers 14 deep behind the port buffer. In the final
database of r15's inputs the worst recovery path ran through 16 buffers,
and sign-off gave it +0.001 ns::

    rst_n (in) -> load_slew30563 -> load_slew28804 -> input88 (buf_1)
      -> load_slew30408 -> ... -> rebuffer32728 -> capture0[18]/RESET_B
    data arrival 8.298 ns, required 8.441 ns (flow's final report, +0.143)

A tree drawn by script was tried first (flow/reset_tree.tcl in its first
form: loads grouped by recursive bisection, a buffer at each group's
centre). With the root at the pin its upper nets spanned up to 1 mm
unbuffered, and with the root at the centre the path to the loads beside
the pin doubled back. Neither beat repair's chain at placement (-0.81 to
-0.16 ns with the root at the pin, +0.08 ns with it at the centre, against
+0.36 ns). The tree builder, given the reset net as its
only net, balanced every load at about the same depth and gave +0.22 ns
at placement and +0.67 ns in the flow's final report. That is the form
kept: the port buffer stands at the pin, the tree builder draws the rest
with clusters of 8, the net types stay SIGNAL, and repair may not touch
the tree. The following lines are from ``make report-reset-tree`` on the
rebuilt partition, with sign-off's slow-corner parasitics::

    loads 5090, depth 9 buffers below the port
    level 8   116 nets, fanout 1 to 8;  level 9   896 nets, fanout 3 to 8
    arrival at the loads, late: min 7.615 mean 7.706 max 7.965 ns, spread 0.350 ns
    worst recovery slack at the loads 0.486 ns

The top levels of the tree are single buffers (port buffer, a repair
buffer in front of the root, the root and one more), so the depth counts
nine where five levels fan out.

3 Trunk
=======

The trunk reached the regional gates at 1.86 ns against the plan's 1.3 ns.
The path of run r15 to gate 3 at the slow corner shows where it went::

    trunk_root 0.128, trunk_spine_1..6 0.125 to 0.141 each, trunk_middle 0.157,
    trunk_half1_1..2 0.147 and 0.133, trunk_pair1 0.145, trunk_arm2_1 0.133,
    trunk_point2 0.111                          -> gate CLK at 1.86 ns
    wire between repeaters 0.003 to 0.009 ns

Twelve buffers took 0.11 to 0.16 ns each, and the wires between them under
0.01 ns, so the buffers' own delay, not the wire, set the arrival. The
repeater pitch went from 400 um to 1,000 um, which leaves six buffers on
each path (root, two on the spine, middle split, pair split, gate point).
The longest run, 990 um from the middle split to a pair split, now takes
0.03 ns of wire, and the middle split drives 0.375 pF at a slew of
0.16 ns. The trunk reaches the gates at 1.24 ns (router extraction), and
the partition leaf target of the top's leaf trees falls from 3.51 to
2.98 ns. The strip copies of q_k then follow the partitions with their
lead of 0.2 ns instead of standing at the 3.0 ns cap, which was the cause
of both skew figures.

The new placement moved the sync port's output registers 1.4 mm from their
pins on the left edge, and sign-off failed the load of two buf_1 port
buffers (329 and 316 fF, limit 300). Port buffers are never resized in
the flow, so the top's output ports now get sg13g2_buf_4.

4 Via resistance
================

With the port buffers changed, sign-off gave the top +0.024 ns of setup on
a loop of the egress word register (u_egress_mux.tx_data[33]), where the
flow's final report had +0.72 ns. Sign-off's extraction takes the cut
resistances of the technology LEF (20 ohm a cut from Via1 to Via4), and
the platform's RC settings, which the flow sourced, set 2 ohm. Over the
top's 33,721 nets, the median net's resistance in sign-off's extraction
was 5.6 times the flow's. flow/load.tcl now puts the LEF's cut resistances back after the
platform's settings, so every estimate, the ECO and the views see them.

5 Result
========

The following table gives the sign-off figures of run r15 and of the last
layout of this run (commit 81e1868), from the groups slack, electrical and
clocks.

=================================== ============ ============ ============ ============
Figure                              seq_domain   seq_domain   olesno_seq   olesno_seq
                                    r15          r16          r15          r16
=================================== ============ ============ ============ ============
setup slack, slow corner (ns)       +0.001       +0.191       +0.542       +0.188
worst setup path                    rst_n        accumulator  sync         time base
                                    recovery     to bank 0    sequencer    to sequencer
                                                 A_MEN
recovery slack (ns)                 +0.001       +0.272       ..           +0.783
hold slack, fast corner (ns)        +0.108       +0.108       +0.087       +0.079
clock latency (ns)                  1.437        1.201        3.425        2.708
clock skew (ns)                     0.248        0.309        0.571        0.371
port-register skew (ns)             ..           0.223        0.493        0.286
placed cells (flow)                 21,360       20,655       34,325       34,802
=================================== ============ ============ ============ ============

The intermediate steps gave the following. The reset tree alone: partition
setup +0.405 ns (vq_data[6] input), recovery +0.486 ns. The trunk at
1,000 um, with buf_1 output buffers: top skew 0.288 ns, port-register skew
0.230 ns, setup +0.428 ns. The LEF's via resistance cost the partition
0.21 ns and the top 0.24 ns of sign-off setup slack against those steps,
which the flow's extraction had not shown, and the aims of at least
0.10 ns on the partition and of 0.54 and 0.45 ns on the top's skews hold.

6 Not checked
=============

Only the groups slack, electrical and clocks ran on these layouts, and no
own measure. Run r17 judges the same commit whole.
