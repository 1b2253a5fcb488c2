.. ===========================================================================
.. specification.rst : structure, clocking, floorplan and sign-off
.. ===========================================================================

==========================
Olesno-SEQ Specification
==========================

1 Design
========

Olesno-SEQ is a four-domain test-vector sequencer for one test site of a
tester channel-card ASIC, built in IHP SG13G2 with the kit's standard cells
and SRAMs and clocked at 133 MHz. A domain is a group of 16 device pins with
its own vector period. Each domain is one copy of the hardened partition
``seq_domain``, and the four copies are placed in a row above a band that
holds the top level ``olesno_seq``. The top contains the host link, the
backplane sync port, the sync controller with its branch and subroutine
tables, vector distribution, the clk_seq trunk and the four regional halt
gates.

What is seen at the ports and registers is given in the Olesno-SEQ Interface
Datasheet. Timing figures in this document are for the slow corner (1.08 V,
125 C) with 5% OCV unless a corner is named, and hold is also checked at the
fast corner (1.32 V, -40 C). The figures in this document are plan
estimates or values taken from the kit, and are marked so where a measured
figure differs. Measured figures, each with the run that made it, are
recorded in runs/ and summarized in the README.

The two levels are listed in the following table.

=========== ======= ========================================================
Module      Copies  Content
=========== ======= ========================================================
seq_domain  4       playback, compare, fail capture and rollback of a domain
olesno_seq  1       host and sync interfaces, sequencing, distribution,
                    clk_seq trunk and regional gates, and the four
                    seq_domain copies
=========== ======= ========================================================

The partition contains the units in the following table.

==================== ==================================================
Module               Content
==================== ==================================================
seq_domain_ctrl      port registers, command decode, loop counters,
                     playback addressing
seq_period_gen       16-entry table of 24.16 periods, accumulator,
                     vector-rate enable, timing-set select
seq_vector_queue     two 1P 256x64 bank wrappers with fill and play
                     roles, read capture registers
seq_pin_decode       16 four-bit codes to formatter codes and compare
                     expectations
seq_response_compare expectation delay line, mask, compare, match and
                     fail detection
seq_fail_fifo        FAIL_DEPTH records of 64 bits in flip-flops
seq_rollback         2P 256x32 wrapper holding the vector history
==================== ==================================================

The top level contains the units in the following table.

==================== ==================================================
Module               Content
==================== ==================================================
seq_host_ingress     input registers, asynchronous FIFO from clk_host to
                     clk_seq, packet framer and decoder
seq_host_egress      asynchronous FIFO from clk_seq to clk_host, output
                     registers
seq_sync_port        time base on clk_sync, token FIFOs in both
                     directions, time crossing into clk_seq
seq_sync_ctrl        sequencing of each domain from the tables, aligned
                     branch, match and halt points, halt decision
                     register
seq_table (2)        branch table and subroutine table, 1P 256x64 each
seq_vector_dist      pipelined broadcast of fill, command and
                     configuration words, collection of fail records
seq_clock_trunk      the four regional gates
seq_reset_sync (3)   reset synchronizers, one for each clock
==================== ==================================================

SRAMs, clock gates and synchronizers are used only through their wrappers
(seq_sram_1p_256x64, seq_sram_2p_256x32, seq_clock_gate, seq_sync_2ff and
seq_reset_sync).

Playback in a partition is a six-stage pipeline: enable and address (P0),
SRAM read (P1), capture register beside the macro's pins (P2), bank select
(P3), pin decode (P4) and formatter output register (P5). At a period of 1.0
it delivers one vector per clk_seq cycle through a full bank and across the
change to a preloaded second bank. Two preloaded banks therefore play 512
vectors at full rate, and loops inside a bank need no refill.

Sustained play with refill is limited by the shared host link, which moves
one 64-bit word per clk_host cycle. A bank of 256 words takes 2,560 ns to
refill and 1,925 ns to play at a period of 1.0. One refill costs 2,560 /
7.518 / 256 = 1.33 clk_seq cycles per vector, so with n domains refilling at
once the period must be at least about 1.33 n cycles plus the round trip
divided by 256. A bank is released only after all its responses have
returned, which adds the round trip. A domain that runs short holds
fmt_valid low and counts an underrun (Interface Datasheet, section 13).

2 Sizes
=======

The planned sizes are given in the following table. A cell count is the
number of standard cells in the placed database, buffers included, without
fill, decap and tie cells. The run records count tie cells as well, and
the placed columns give that count. The synthesized count is that of the
level's own synthesis, without macros and tie cells.

=========== ====== ========= =========== ========= ============ ============
Level       Copies Hand-off  Synthesized Corrected Placed (r19) Placed (r20)
                   estimate  (1.1 / 1.2) plan      with tie     with tie
                                         (1.2)     cells        cells
=========== ====== ========= =========== ========= ============ ============
seq_domain  4      15,000    15,339 /    16,300    21,066       17,005
                             11,007
olesno_seq  1      11,000    25,828 /    30,700    34,246       31,120
                             19,193
Total              71,000    87,184 /    95,900    118,510      99,140
                             63,221
=========== ====== ========= =========== ========= ============ ============

The corrected plan of release 1.2 is the placed count of run r20 without
tie cells (16,335 a partition and 30,703 at the top), rounded to the
nearest hundred. It replaces the hand-off sheet's estimate of about 71,000
cells, which the design exceeds by 35% (40% with tie cells). Release 1.1
placed 115,416 cells (118,510 with tie cells, run r19); release 1.2 has no
hold multiplexers behind its gated registers, and its partition tree is
built without delay buffers for skew. The top's synthesis reads the
partition's timing views, so its count moves with the partition's layout.

The SRAMs of each level are given in the following table.

=========== ====== ===================================================
Level       Copies SRAMs each
=========== ====== ===================================================
seq_domain  4      2 x RM_IHPSG13_1P_256x64_c2_bm_bist (vector banks),
                   1 x RM_IHPSG13_2P_256x32_c2_bm_bist (rollback
                   buffer)
olesno_seq  1      2 x RM_IHPSG13_1P_256x64_c2_bm_bist (branch and
                   subroutine tables)
Total              14
=========== ====== ===================================================

In release 1.1 the partition synthesized at its estimate, 2% over 15,000,
and the top to 2.3 times its own. Release 1.2 synthesizes the partition to
11,007 cells and the top to 19,193, 1.7 times its estimate, and both
exceed their estimates as placed through the layout's additions. The rest
of this paragraph and section 2.2 count the units of release 1.1. The hand-off sheet's 11,000 cells cover the ingress FIFO
and decoder, the sync controller, the two tables and vector distribution,
which take 12,112 cells with the units kept apart (10% over). The egress link, the status
counters, the egress word queues and the sync port, which the Olesno-SEQ
Interface Datasheet adds, take another 13,372 cells, and the regional gates,
reset synchronizers and port buffers 417 (section 2.2).

2.1 Units
---------

Each level is synthesized a second time with every module kept as a unit of
its own, with the libraries, constraints, cells barred and register rules of
the level's own synthesis. Logic is still optimised across unit borders, and
its cells are then assigned to the units. Both runs keep every register,
so the registers equal those of the level's own synthesis, and the cells
are within 0.7% of them.
Macros and tie cells are not counted. A row a.b is a unit inside a and is
not counted again in the row of a. A unit of fewer than 100 cells is
counted in the unit that holds it, and a row with [k] adds up the copies of
a generate loop.

The tables of sections 2.1 and 2.3 are made by ``make unit-sizes``
(generator scripts/unit_sizes), here at commit 6c842ba, the RTL of release
1.2, and on the final databases of run r20, whose layout is that of the
same commit. Release 1.2 clocks most loaded register groups through local
gates, so the hold multiplexers are gone: the fail FIFO fell from 4,709 to
2,297 cells and the period generator from 3,145 to 1,722 (release 1.1,
run r19). The response compare grew from 4,589 to 4,962 cells, since its
addressed buffer reads one of 31 entries where the shift register read
one of 31 stages by the same selection and shifted without one.

The units of the partition are given in the following table.

========================= ==================== ====== ====== =========
Unit                      Module               Copies Cells  Registers
========================= ==================== ====== ====== =========
u_compare                 seq_response_compare      1  4,962     2,319
u_fail_fifo               seq_fail_fifo             1  2,297     1,074
u_period_gen              seq_period_gen            1  1,722       680
u_pin_decode              seq_pin_decode            1    796       419
u_ctrl                    seq_domain_ctrl           1    767       291
u_vector_queue            seq_vector_queue          1    542       286
(seq_domain own)          seq_domain                1    357         0
u_rollback                seq_rollback              1     67        26
seq_domain, units kept                                11,510     5,095
seq_domain, own synthesis                             11,007     5,095
========================= ==================== ====== ====== =========

The units of the top are given in the following table.

====================================== ================== ====== ====== =========
Unit                                   Module             Copies Cells  Registers
====================================== ================== ====== ====== =========
u_status                               seq_status              1  3,660       712
u_host_egress.u_fifo                   seq_async_fifo          1  3,048     1,360
u_host_ingress.u_fifo                  seq_async_fifo          1  2,527     1,370
u_vector_dist.g_port[k].u_port         seq_partition_port      4  2,067       828
u_sync_ctrl.g_sequencer[k].u_sequencer seq_sequencer           4  1,748       324
u_sync_ctrl                            seq_sync_ctrl           1  1,238       405
u_vector_dist                          seq_vector_dist         1  1,147       280
u_egress_mux                           seq_egress_mux          1  1,123       166
u_sync_port                            seq_sync_port           1    801       289
u_host_ingress                         seq_host_ingress        1    535       178
(olesno_seq own)                       olesno_seq              1    378         0
u_sync_port.u_tx_fifo                  seq_async_fifo          1    303       156
u_sync_port.u_rx_fifo                  seq_async_fifo          1    302       156
u_egress_mux.u_match_queue             seq_event_queue         1    202       171
u_egress_mux.u_halted_queue            seq_event_queue         1    184       155
u_host_egress                          seq_host_egress         1    154        14
u_sub_table                            seq_table               1     84        52
u_branch_table                         seq_table               1     84        52
u_request_stage                        seq_request_stage       1     80        80
g_fmt[k].u_fmt_qualify                 seq_fmt_qualify         4      4         4
u_trunk                                seq_clock_trunk         1      4         0
u_reset_stage                          seq_reset_stage         1      2         1
u_reset_sync                           seq_reset_sync          1      2         2
u_reset_host                           seq_reset_sync          1      2         2
u_reset_seq                            seq_reset_sync          1      2         2
olesno_seq, units kept                                           19,681     6,759
olesno_seq, own synthesis                                        19,193     6,759
====================================== ================== ====== ====== =========

2.2 Groups against the estimates
--------------------------------

The hand-off sheet gives an estimate for each level only, with a list of the
functions that each level holds. The following table groups the units of
section 2.1 by those functions, and gives beside each group the estimate or
the register count that the documents imply, and the reason where a group is
much larger. Cells and registers are those of the units kept apart.

============================ ====== ========= ======================= ====================================
Group (units)                Cells  Registers Estimate                Reason
============================ ====== ========= ======================= ====================================
Partition, all units         15,440 5,090     15,000 (hand-off        at the estimate
                                              sheet)
Response compare             4,589  2,314     part of 15,000          expectation delay line of
(u_compare)                                                           31 stages of expected levels and
                                                                      care bits of the 32 comparator bits
                                                                      (2,046 registers), for ROUND_TRIP up
                                                                      to 31 (Interface Datasheet, section
                                                                      9)
Fail FIFO (u_fail_fifo)      4,709  1,074     FAIL_DEPTH x 64, 1,024  as planned for the depth of 16
                                              registers (section 1)
Period generator             3,145  680       16 x 40 + 40, 680       as planned
(u_period_gen)                                registers (section 1)
Domain control, pin decode,  2,997  1,022     part of 15,000          at the estimate
vector queue, rollback,
partition's own
Top, all units               25,963 6,759     11,000 (hand-off        see the rows below
                                              sheet)
Host ingress (u_host_ingress 5,716  1,628     part of 11,000 (ingress 16 words of 65 bits in flip-flops
with its FIFO,                                FIFO and decoder)       (1,040 registers), a read pipeline of
u_request_stage)                                                      three stages and an output register
                                                                      (260 registers), and a 16-way
                                                                      selection of 65 bits
Host egress (u_host_egress   5,704  1,374     none, not in the        16 words of 64 bits in flip-flops
with its FIFO)                                hand-off sheet          (1,024 registers) with the same read
                                                                      pipeline, and the read port that
                                                                      counts flushed fail records
Status counters (u_status)   3,639  712       none, not in the        20 saturating counters of 32 bits
                                              hand-off sheet; 640     (Interface Datasheet, section 6),
                                              registers by the        each with its increment and split
                                              Interface Datasheet     carry, and a 32-bit selection of 20
                                                                      for the STATUS word
Vector distribution with the 3,142  1,108     part of 11,000 (vector  a tap on each partition input and a
taps and captures                             distribution); 672      capture on each output (Interface
(u_vector_dist, its four                      registers by the        Datasheet, section 11), four times
u_port)                                       partition ports         127 input and 41 output bits, and the
                                                                      fail collection with its 32-bit
                                                                      vector number
Sync controller and          3,113  729       part of 11,000          a sequencer of about 430 cells for
sequencers (u_sync_ctrl)                                              each domain (Interface Datasheet,
                                                                      section 12)
Egress words (u_egress_mux   2,288  492       none, not in the        three 4-entry word queues (Interface
with its three queues)                        hand-off sheet          Datasheet, section 16)
Sync port (u_sync_port with  1,788  601       none, not in the        two 8-entry token FIFOs, the 32-bit
its token FIFOs)                              hand-off sheet          time base and its Gray crossing
                                                                      (section 3)
Tables (u_branch_table,      168    104       part of 11,000          SRAM wrappers only
u_sub_table)
Trunk gates, formatter       405    11        none                    four gates, and the top's port
qualify, resets, top's own                                            buffers
============================ ====== ========= ======================= ====================================

The three largest groups of the top hold registers for the following
functions:

- The host ingress FIFO carries host words from clk_host to clk_seq
  (Interface Datasheet, section 2). Its free count drives host_rx_ready,
  which is 1 while three entries are free (section 16), and its reset
  handshake drops a cut packet whole (section 4). Packets are framed and
  decoded behind it (section 5).
- The host egress FIFO carries the egress words from clk_seq to clk_host
  (section 6), takes a fail record's two words together (section 11), and
  frees an entry only when the host has taken its word, so that every fail
  record flushed by rst_host_n is counted as lost (section 4).
- The status counters are the five counters of each domain that the STATUS
  words report (section 6).

No section gives the depth of either host FIFO. The ingress depth of 16
meets the refill goal of section 8 (0 stall cycles in the workload run),
and a smaller depth has not been tried. The HALTED word queue has eight
entries, the most halt decisions that can wait behind a stalled egress
(section 11.1).

2.3 Layout additions
--------------------

The cells that the layout adds to the synthesized netlist are given in the
following table. Scan replacement swaps each flip-flop for a scan flip-flop
and adds no cell. A cell counts as added when its name is not in the
synthesized netlist. Clock tree cells drive a clock net, hold delay cells
are those of sg13g2_dlygate*, and the other buffers and inverters come from
timing and electrical repair, the port and scan buffers and the reset tree.
The table counts the final databases of run r20. At the top the local
clock gates and their copies (2,259) count as clock tree cells.

===================================== ========== ==========
Cells of the layout                   seq_domain olesno_seq
===================================== ========== ==========
cells of the synthesized netlist          10,506     18,658
clock tree buffers and inverters             943      3,215
hold delay cells                             538        430
other buffers and inverters                4,216      7,198
other logic cells                             60         68
antenna diodes                                72      1,134
tie cells                                    670        417
placed cells, fill and decap excluded     17,005     31,120
registers placed                           5,095      6,759
synthesized cells not in the layout          507        541
===================================== ========== ==========

The following table sets the additions over the design against the cells
still to come after placement that section 2.4 planned.

============================================== ======== ========
Cells after placement                          Plan     Run r20
============================================== ======== ========
clk_seq trees of the four partitions           2,600    3,772
hold cells of the four partitions              810      2,152
trees of the top, trunk and local gates        480      3,215
included
hold cells of the top                          790      430
other buffers and inverters, partitions        none     16,864
other buffers and inverters, top               none     7,198
other logic cells                              none     308
antenna diodes and tie cells                   none     4,519
Added in all                                   4,680    38,458
Synthesized cells removed by repair            none     2,569
============================================== ======== ========

Repair buffers, not the trees, make most of the difference. The top's hold
cells fall short of the plan because its hold repair also uses buffers.

2.4 Size parameter
------------------

The size parameter is FAIL_DEPTH, the number of records in each domain's
fail FIFO. It was planned at 32, may be set from 16 to 40, and is 16. It was
set once, at the first placed run, to the value that brings the design
nearest 71,000 cells in all. At that point neither the clock trees nor the
hold repair existed, so the count used was the placed cells plus the
estimate in the following table. The run record in runs/ that sets
FAIL_DEPTH gives both parts.

============================================== ======== ======================================
Cells still to come after placement            Cells    Basis (plan estimate)
============================================== ======== ======================================
clk_seq trees of the four partitions           2,600    about 650 buffers in each, at a
                                                        fanout of 8
hold cells on the partitions' SRAM inputs      810      at least one delay cell on each of
                                                        the 202 SRAM inputs of a partition
                                                        that logic drives
trees of the top                               480      the partitions' ratio of tree
                                                        buffers to cells
hold cells on the table SRAMs' inputs          150      at least one on each of 150 driven
                                                        inputs
hold delay on fmtk_cmp_data (section 5.8)      640      about 5 delay cells on each of 128
                                                        inputs
Total                                          4,680
============================================== ======== ======================================

The SRAM wrappers tie the bit masks, the delay select and the BIST pins, so
only the enables, addresses and write data are counted.

One step of FAIL_DEPTH adds or removes a record of 64 flip-flops with its
write and read selection in each of the four partitions. The plan estimated
500 to 750 cells over the design, and run r07 measured 393 cells a
partition, 1,573 over the design. The nearest value to 71,000 cells lay far
below 16, so the bound was taken and the difference recorded. No logic is
added or removed to reach the count.

3 Clocks, modes and resets
==========================

The three clocks are asynchronous to each other. Their functional-mode
constraints are given in the following table. Setup uncertainty is 3% of the
period.

======== ================== ========== ================ ====================================
Clock    Port position      Period     Uncertainty      Logic
                            (ns)       setup/hold (ns)
======== ================== ========== ================ ====================================
clk_seq  lower-left corner   7.518     0.226 / 0.050    all sequencing logic, at both levels
clk_host left edge          10.000     0.300 / 0.050    host side of the ingress and egress
                                                        FIFOs
clk_sync left edge          20.000     0.600 / 0.050    sync bus and time base
======== ================== ========== ================ ====================================

The two modes are named ``func`` and ``shift`` in every SDC and sign-off
configuration, and are given in the following table.

====== ======================== ========= =================== ====================
Mode   Clocks                   scan_en   Regional gates      Synchronized resets
====== ======================== ========= =================== ====================
func   as in the table above    0         driven by en_k      released by their
                                                              synchronizers
shift  40 ns (25 MHz) on every  1         held open by SCE    held inactive by
       clock port, uncertainty                                scan_en
       1.2 / 0.05 ns
====== ======================== ========= =================== ====================

Each clock has an active-low reset port (rst_seq_n, rst_host_n and
rst_sync_n). A reset is asserted asynchronously and released through a
two-flop synchronizer (seq_reset_sync) in the domain of that clock. The
synchronized clk_seq reset reaches each partition as a registered signal on
rst_n, so the top and the four domains leave reset on the same edge, and
rst_n is timed as a partition input with recovery and removal checks
(section 5.6). Each asynchronous FIFO and the time-load handshake is reset
on both sides by the reset of either of its clocks. What a reset of one
clock alone does, and how the running side sees it, is given in the
Interface Datasheet, section 4.

The clock-domain crossings and their schemes are listed in the following
table. No multi-bit binary value crosses a clock boundary bit by bit.

============================ ==================== ==================================
Crossing                     Direction            Scheme
============================ ==================== ==================================
host ingress                 clk_host to clk_seq  asynchronous FIFO
host egress                  clk_seq to clk_host  asynchronous FIFO
sync tokens, received        clk_sync to clk_seq  asynchronous FIFO of 8 entries
sync tokens, sent            clk_seq to clk_sync  asynchronous FIFO of 8 entries
time base                    clk_sync to clk_seq  Gray-coded count through a
                                                  two-flop synchronizer
time load                    clk_sync to clk_seq  request and acknowledge handshake
reset state of a FIFO side   both ways            two-flop synchronizer
reset release                port to each clock   reset synchronizer
============================ ==================== ==================================

4 Clock trunk and regional halt gates
=====================================

The clk_seq trunk is a balanced binary tree in the top band, centred on the
four gate points rather than on the row. A gate point lies directly below
the clk_seq pin of its partition, which is placed on the bottom edge at the
foot of the cell column beside the SRAM stack, 872 um from the left edge of
the partition. With the first floorplan (section 5.2) the trunk points are
those of the following table.

================= ============================ ==================================
Point             x (um)                       Feeds
================= ============================ ==================================
root buffer       at the clk_seq port          middle split
middle split      2,377                        both pair splits, leaf tap, local
                                               tap
pair split 0      1,387                        gate points 0 and 1
pair split 1      3,367                        gate points 2 and 3
gate point k      892, 1,882, 2,872, 3,862     regional gate k, leaf tap, local
                                               tap, the strip branch of domain k
================= ============================ ==================================

Each pair split is 990 um from the middle split and feeds two arms of
495 um, so each path from the middle split to a gate is 1,485 um long. The
paths have the same number of repeaters and the same load, which balances
the four trunk arrivals by construction. Every trunk cell is an
sg13g2_buf_16. A buffer takes about 0.13 ns at the slow corner whatever the
wire it drives, while a run of 1,000 um at double width adds under
0.05 ns, so repeaters stand about every 1,000 um and each path from the
port to a gate holds six buffers (root, two on the spine, middle split,
pair split and gate point). The trunk runs on the clock layers of the top
at double width and double spacing. The Olesno-SEQ Trunk Plan gives the
trunk as built, with the layers, repeaters and measured arrivals.

The clk_seq registers of the top are fed ungated from the middle split and
from the four gate points, so the sync controller keeps its clock while
domains are halted. Each point has a leaf tap for the top's ungated
registers and a local tap for the top's local clock gates (section 4.1),
both sg13g2_buf_8, so every gate point carries the same load. From each gate point an ungated branch also runs up the channel to
the right of its partition (for partition 3, the die margin) to the
formatter strip, where it clocks the copy of q_k described in section 5.7.
The channels hold no cells, so this branch runs unbuffered on TopMetal1 for
about 1,400 um.

Each regional gate is a seq_clock_gate wrapper around sg13g2_slgcp_1, with
GATE driven by the run enable en_k and SCE by scan_en, followed by a clock
buffer that drives the clk_seq pin of the partition. The latch in the gate
is open while the clock is low, so the enable is taken before each rising
edge.

The halt scheme is the one described in "Debugging of Systems-on-a-Chip",
section III-C, in which halt requests are latched into the clock gates so
that communicating domains stop on a common edge. Here all four gate enables
come from one decision register in one cycle, so a halt decision reaches
every gate before the same rising edge. A halt passes through the registers
in the following table. Each step is a one-cycle path with no timing
exception, and the behaviour of each register is given in the Interface
Datasheet, section 10.

==== ================================ ================================= =============================
Edge Register                         Place                             Path into it
==== ================================ ================================= =============================
E0   match register                   partition k, response compare     inside the partition
E1   evt_match output register        partition k, beside its bottom    inside the partition
                                      pin
E2   match capture register           top, sync controller              partition output, section 5.6
E3   halt condition register H        top, sync controller              inside the sync controller
E4   halt decision register D, one    top, beside the middle split      inside the band
     bit per regional gate
E4   cmd_halt port register           partition k, beside its bottom    partition input, section 5.6
                                      pin
==== ================================ ================================= =============================

E4 is four cycles after E0, within the limit of five. It is the last edge
that a halted domain receives, and the same edge in all four domains. The
enable path from D to the gates is budgeted in section 5.3. The taps of the
top into a partition and its captures from it are qualified by en_k and q_k
as the Interface Datasheet, section 11, states, so no transfer is lost or
repeated across a halted boundary.

4.1 Local clock gates
---------------------

Since release 1.2, register groups of eight or more registers that load on
a condition are clocked through a local clock gate instead of holding their
value through a multiplexer. The gates are written in the RTL through the
same seq_clock_gate wrapper around sg13g2_slgcp_1 as the regional gates,
with the level's scan_en on the test enable, so shift mode opens every
gate. The wrapper also opens its gate while the reset of its registers is
asserted. A register model with an asynchronous reset that is already low
when simulation starts takes the reset only at a clock edge, and a closed
gate would leave it at its start state.

The gated groups are given in the following table. Port registers of the
partition, the formatter registers, synchronizers, the halt decision
register, the regional gate enables, the boundary taps and captures of the
top and pipeline registers that load in every cycle stay ungated.

============ ============================================== ===== ==========
Level        Groups                                         Gates Registers
============ ============================================== ===== ==========
seq_domain   expectation buffer entries (31 x 64), fail     75    4,044 of
             FIFO records (16 x 64), timing-set table (16 x       5,095
             40), accumulator, match mask and value, pin
             enables and compare mask, play slots, play
             position, vector and compare numbers
olesno_seq   host ingress FIFO entries (clk_host) and first 136   4,028 of
             read stage, host egress FIFO entries, token          6,759
             FIFO entries and read stages, time-load shift
             register (clk_sync), start and halt-time
             registers, sequencer instruction and return
             registers, token registers, fill pointers,
             configuration words, status counters and word,
             egress queues, egress word and record
             registers
============ ============================================== ===== ==========

The expectation delay line of the response compare is an addressed buffer
of 31 entries. A write pointer advances in every cycle and one entry is
written, and the tap reads the entry written max(ROUND_TRIP, 1) cycles
earlier, modulo 31, so its content is that of the release 1.1 shift
register in every cycle, also when ROUND_TRIP is written during a run. At
a distance of 31 the entry being written is read, and it still holds its
old value at that edge. Only the 64 level and care bits of an entry are
gated, by its write select. The valid and last bits stay plain flops,
cleared together by a flush and a last-clear, because a gated entry
cannot be cleared without loading it.

A gate's enable comes from a register or a few levels of logic after
one, because the gate's clock arrives before its registers' clock by the
gate and its subtree. Since release 1.3 a gate, or a copy of it, drives a
buffered subtree of its own registers, and no limit is set on the delay
of a gate with its subtree. The kit's only gate cells, sg13g2_slgcp_1 and
sg13g2_lgcp_1, have drive strength 1 and take about 0.26 ns alone into
eight flops at the slow corner, so such a limit could only be met by
copying gates down to a few registers each, whose clock pins switch in
every cycle. The enable is held by sign-off's gating checks in both
modes, the balance by the skew limits and the formatter registers by
their cap (section 5.7).

In the partition the tree builder draws the subtrees behind the gates
and balances them from the clock pin, with sg13g2_buf_2, _4, _8 and _16
to choose from. The formatter output registers leave that tree and hang
on a branch of their own from a buffer beside the clock pin, built of
sg13g2_buf_2 and _4 and padded in steps of about 0.14 ns to within half
a step of 0.10 ns before the mean of the other registers, so that the
balance of the gated registers does not make them later.

At the top each of the five trunk points has a local tap beside its leaf
tap, drawn alike at every point, and every clk_seq local gate hangs on
the local tap of the point nearest to its registers. Each gate is moved
to the centre of its registers before the trunk is drawn. A gate is
copied only where its registers lie nearer to different points, and each
copy serves at least 8 registers. The subtrees are built first, then the
trees of the local taps and of the leaf taps. The leaf taps are padded to
the partition leaf target less 0.15 ns, counting ungated registers only,
and each gate is padded in front of its clock pin until the mean arrival
of its registers reaches the same target. clk_host and clk_sync split at
their port into a branch for their gates and a branch for their other
registers, and both are padded to the later of the two.

In run r28 the top's 136 gates of the RTL became 146, with 10 copies of
9 of them, for its 4,028 gated registers, and its own clock group drew
11.98 mW (23.27 mW with 2,259 gates in release 1.2, 16.28 mW before any
gating).

5 Derivations
=============

5.1 Partition outline
---------------------

The partition outline follows from the utilization target of 52%, counted as
standard cells and macros over the core. The areas are given in the
following table.

=========================================== ====== ================ ===========
Content                                     Count  Size (um)        Area (um2)
=========================================== ====== ================ ===========
RM_IHPSG13_1P_256x64_c2_bm_bist             2      784.48 x 118.78  186,361
RM_IHPSG13_2P_256x32_c2_bm_bist             1      702.83 x 136.97   96,267
standard cells after scan, tree and repair                          410,000
Total                                                               692,628
=========================================== ====== ================ ===========

At 52% this needs 1,331,976 um2 of core. The outline is 960 by 1,390 um
(1,334,400 um2), which gives 51.9%. The width is the widest SRAM (784.48 um)
plus the cell column of about 170 um that carries vertical buses past the
stack, because the SRAMs block Metal1 to Metal4. The three SRAMs with their
channels of about 60 um take about 555 um of the height. The standard-cell
area is a plan estimate and is replaced by the area of the first synthesis,
from which the outline is recomputed.

The floorplan stage recomputes the outline from every synthesis: the
synthesized cell area, the growth of the scan flops, 14% for the tree,
repair and ECO (run r10), the spare clusters (section 6.1), and the SRAMs,
over 52%, at the width of the stack and the column. The spares take no
share of repair. Their count follows the height, so the stage counts the
grid points over the core and finds the height in four rounds. It plans
54 clusters for the 48 that it places, and the 6 more, 1,785 um2, lower
the utilization by about 0.1 point. The gated RTL of release 1.2 has no hold
multiplexers, so its outline is lower. The figures of the floorplan
reports are given in the following table.

================================= =================== ===================
Item                              Release 1.1 (r19)   Release 1.2 (r20)
================================= =================== ===================
synthesized cells                 344,489 um2         308,789 um2
scan flop growth                  73,882 um2          73,955 um2
placed cells, with 14%            476,944 um2         436,328 um2
core                              954.72 x 1,530.90   954.72 x 1,451.52
                                  um                  um
die                               956.16 x 1,538.46   956.16 x 1,459.08
                                  um                  um
================================= =================== ===================

5.2 Die
-------

Four partitions of 960 um with three channels of 30 um take 3,930 um, and a
margin of 20 um at each end gives a die width of 3,970 um. Partition k then
starts at x = 20 + 990 k um, and its clk_seq pin places gate point k at x =
892 + 990 k um. The pair splits lie midway between gate points 0 and 1 and
between 2 and 3, and the middle split midway between the pair splits. The
farthest gate is 1,485 um, about 1.5 mm, from the middle split, where the
sync controller, the decision register and the two table SRAMs are placed.

The height is the band of about 250 um, the partitions' 1,390 um and the
formatter strip of about 25 um, so the die is about 3,970 by 1,670 um (plan
estimate). The floorplan stage sets the band from the top's synthesized
area and its spare clusters (section 6.1) in the same way and the height
from the partition outline, so the die is 3,955.20 by 1,988.28 um in
release 1.1 (run r19) and 3,955.20 by 1,878.66 um in release 1.2 (run
r20), with a band of 385.56 um and the strip of 26.46 um. The spare cells
of release 1.3 raise the partition to 956.16 by 1,489.32 um (1.424 mm2)
and the band to 396.90 um, so the die is 3,955.20 by 1,920.24 um
(7.595 mm2). The HALTED and DCFG entries of release 1.5 (section 11) raise
the band to 419.58 um, so the die is 3,955.20 by 1,942.92 um (7.685 mm2),
within the goals of 1.5 and 8.0 mm2 (floorplan reports of runs r28 and
r31). At the partition average of about 27 um2 a cell, the 11,000 cells
of the top take about 300,000 um2, and with the table SRAMs' 186,361 um2 the
band is about 49% full. About 400 wires run along the band, against about
900 horizontal tracks (plan estimate).

5.3 Gate-enable budget
----------------------

The path from the decision register D to each gate enable is one cycle
across the full row, with no timing exception. D is a top leaf, while the
gate is clocked at trunk level, earlier by dL, the leaf arrival less the
gate arrival. dL therefore comes straight out of the period. The budget for
the farthest gate is given in the following table.

=============================================================== ========
Item                                                            ns
=============================================================== ========
period                                                             7.518
setup uncertainty                                                 -0.226
dL, leaf arrival less gate arrival (at most)                      -2.400
OCV on the clock paths that launch and capture do not share       -0.180
clock-to-output of D and setup of the gate                        -0.600
left for the wire from the middle split to the gate                4.112
=============================================================== ========

dL is the latest top leaf, about 3.6 ns (section 5.4), less the trunk
arrival at the gate, about 1.3 ns, and is planned at no more than 2.4 ns.
The OCV line is 5% of about 3.5 ns of clock path below the middle split. Up
to 1.5 mm of buffered wire needs about 1.0 ns, which leaves about 3.1 ns of
slack at the slow corner (plan estimate). Hold is not at risk on this path,
because D is clocked later than the gate.

5.4 Insertion delay and skew
----------------------------

The planned clk_seq arrivals, measured from the clk_seq port, are given in
the following table.

================================================= =============
Segment                                           Plan (ns)
================================================= =============
trunk, port to gate point                         about 1.3
regional gate and its buffer                      0.4
partition tree, pin to formatter output registers at most 1.3
partition tree, pin to its latest leaf            at most 1.9
total to the latest partition leaf                about 3.6
================================================= =============

In run r20 the trunk reached the gates at 1.35 to 1.36 ns and the
partitions' clock pins at 1.65 to 1.68 ns, with the 5% derate (Olesno-SEQ
Trunk Plan). The formatter output registers saw their clock at 3.13 ns at
the latest without the derate (2.97 ns in run r19), over the cap of
section 5.7, and the latest register of the design at 3.427 ns. The
partition's tree now balances its registers to those behind its local
gates, whose own delay and subtrees take 0.48 to 0.72 ns, so the pin to
the formatter output registers takes about 1.47 ns against the 1.3 ns of
the plan.

This is well inside the limit of 5.9 ns. An allowance of 2.0 ns for the
partition tree, about 3.7 ns in all, would break the skew limit. The arrival
cap on the formatter output registers (section 5.7) and the skew limit of
0.6 ns inside a partition hold the latest leaf to 3.0 + 0.6 = 3.6 ns,
because pin decode (P4) feeds the formatter output registers (P5). The
formatter output registers lie at the top edge, about 1.3 mm from the
clk_seq pin, so their branch sets the latency of the partition tree, and the
rest of the tree is balanced to within 0.6 ns of it.

Top leaves are balanced to the partition leaf arrival given by the timing
views of the partition, which keeps the skew on paths across a partition
boundary within 0.8 ns. The copy of q_k in the strip is a top register and
is held within 0.6 ns of the decision register that feeds it.

5.5 SRAM read path
------------------

The SRAMs' clock-to-output at the slow corner is 5.15 to 5.40 ns, from the
kit's slow-corner Liberty. The read data of each SRAM therefore goes
straight into a capture register beside the macro's pins, with no logic in
between. Of 7.518 - 0.226 - 5.40 = 1.892 ns, about 1.2 ns is left after the
register's setup, the short wire and the clock difference between the macro
and its register (plan estimate).

5.6 Partition port budgets
--------------------------

The partition is built against the port budgets in the following table. Each
is an external delay measured from the mean clock arrival at the partition
registers, and the inside share is the period less setup uncertainty
(7.292 ns) less the outside budget.

=============================================== ==== ======== ======== ========
Ports                                           Dir  Outside  Minimum  Inside
                                                     (ns)     (ns)     (ns)
=============================================== ==== ======== ======== ========
fmt_pin_code, fmt_tset, fmt_valid               out  3.4      0        3.892
fmt_cmp_data                                    in   4.2      0.3      3.092
vq_*, cmd_*, fail_pop                           in   4.5      0.3      2.792
rst_n                                           in   3.5      0.3      3.792
evt_*, fail_valid, fail_data, fail_last         out  4.5      0        2.792
=============================================== ==== ======== ======== ========

The scan ports scan_in and scan_out carry the budgets of the bottom-edge
inputs and outputs. The outside budgets are derived in the following table.
The formatter ports carry the delays of the chip, and the bottom-edge ports
allow for the longest wire in the band.

========================================= ============================================== ==========
Ports                                     Outside the partition (ns)                     Needs (ns)
========================================= ============================================== ==========
fmt_pin_code, fmt_tset, fmt_valid         chip output delay 2.6, strip buffers and the   3.4
                                          fmtk_valid AND 0.8
fmt_cmp_data                              chip input delay 3.4, strip buffers 0.8        4.2
vq_*, cmd_*, fail_pop                     top tap clock-to-output 0.5, up to 1.5 mm of   2.3
                                          buffered wire in the band 1.0, top leaf later
                                          than the partition mean 0.8
rst_n                                     release register clock-to-output 0.5, the      3.5
                                          top's reset tree across the band 2.2, top
                                          leaf later than the partition mean 0.8
evt_*, fail_valid, fail_data, fail_last   up to 1.5 mm of buffered wire 1.0, capture     2.2
                                          enable and setup 0.4, top leaf earlier than
                                          the partition mean 0.8
========================================= ============================================== ==========

Inside, each partition port has a register beside its pin (Interface
Datasheet, section 3). An output then needs the register's clock-to-output
and a short wire, about 0.6 ns, and an input needs a short wire and the
register's setup, about 0.3 ns. A port register may also see its clock up to
0.3 ns off the mean. The smallest inside share, 2.792 ns, therefore leaves
about 1.9 ns over what a port needs. rst_n is the exception, because it is
timed as recovery at every register that it resets, and as setup at every
local clock gate, which it opens while it is asserted (section 4.1). A
gate's clock comes about 0.6 ns before its registers', so with the 4.5 ns
of the other bottom-edge inputs rst_n missed the gate enables by 0.300 ns
at sign-off. Its outside budget is therefore the 3.5 ns that the top's
reset tree needs. Its inside share carries the reset buffer tree of the
partition, which reaches 5,095 reset pins and the 75 gate enables.
The tree is built by the clock tree builder right after placement, with
clusters of 8 and the port buffer at the pin, and repair does not change
it. Sign-off's setup slack of the partition is 0.410 ns at the slow
corner in run r20 (0.141 ns on rst_n recovery in run r19; 0.272 ns in run
r17, with the SRAMs abutted). A chain of buffers built by repair had left
it at 0.001 ns (run r15). The top's registered clk_seq reset is built as a
tree in the same way.

The minimum of 0.3 ns on inputs covers a port register that is clocked up to
0.3 ns after the mean. A top tap clocked at a leaf balanced to the partition
mean arrival meets it through its clock-to-output and wire, and the top adds
hold delay where a tap falls short at the fast corner. The minimum of 0 on
outputs only asks that an output change after the partition clock edge. A
top capture register clocked later than the partition leaves gets hold delay
at the top.

5.7 Formatter outputs at the chip edge
--------------------------------------

The partition budgets are measured from the partition clock, but the chip
output delay is measured from the edge at the clk_seq port. An output is due
at its port 7.518 - 0.226 - 2.6 = 4.692 ns after that edge. From a formatter
output register the path needs about 0.5 ns of clock-to-output and 0.8 ns
through the strip (plan estimate, where run r28 measured about 2.7 ns for
the whole path, below), and OCV on about 3.0 ns of clock path adds
0.15 ns. The clk_seq arrival at the formatter output registers
(fmt_pin_code, fmt_tset and fmt_valid) is therefore capped at about 3.0 ns
from the clk_seq port, which leaves about 0.25 ns. At the 3.6 ns of the
latest partition leaf the outputs would miss by about 0.4 ns.

fmtk_valid is fmt_valid AND q_k (Interface Datasheet, section 11). A q_k
register in the band would be about 1,390 um below the formatter port, too
far for this budget. A copy of q_k is therefore placed in the strip above
its partition, beside the AND gate, and is clocked from the ungated strip
branch (section 4) under the same cap. Both copies load en_k at each clk_seq
edge, so they agree. en_k reaches the strip from D along the band and up the
channel, up to about 4 mm with about 1.4 mm in a channel that holds no
repeaters. That path has about 5.9 ns after uncertainty, skew, OCV and
register overheads, against about 2.5 ns of wire (plan estimate).

The following are layout requirements, checked by flat timing of the
formatter ports:

- The clk_seq arrival at the formatter output registers of each partition
  is at most about 3.0 ns from the clk_seq port, at the slow corner.
- The q_k copy for fmtk_valid is placed in the strip above its partition,
  on the ungated strip branch, with the same arrival cap.

Release 1.1 and release 1.3 meet both, and release 1.2 misses the first
(below). The flat timing measure of run r19 gave the latest clk_seq
arrival at the formatter output registers as 2.968 ns at the slow corner
(3.116 ns with the derates, in u_domain1) against the cap of 3.0 ns, and
the formatter outputs keep 1.545 ns of setup slack flat. With the trunk
of run r15, whose 12 repeaters reached the gates at 1.86 ns, the latest
arrival was 3.519 ns and the cap was missed by 0.52 ns, yet the
formatter outputs met timing. The reason is that the constraints, as
sign-off reads them, count the chip's 2.6 ns output delay from the mean
clk_seq arrival at the top's port registers (2.872 ns at the slow corner
in run r19), not from the edge at the clk_seq port as this section
assumes. The chip must therefore clock the registers that capture the
formatter outputs at about that mean arrival, as the Olesno-SEQ
Integration Notes, section 4, state.

In release 1.2 (run r20) the latest arrival is 3.129 ns (3.286 ns with the
derates, in u_domain1), and the cap is missed by 0.129 ns. The partition's
tree balances its ungated registers, the formatter output registers among
them, to the registers behind its local gates, and its mean arrival rose
from 1.286 ns (run r19) to 1.557 ns at the slow corner. The formatter
outputs keep 2.084 ns of setup slack flat and meet sign-off at the top, so
a chip that clocks its capture registers as section 4 of the Olesno-SEQ
Integration Notes states is not affected.

Since release 1.3 the formatter output registers hang on a branch of their
own, 0.10 ns before the partition's other leaves (section 4.1), and the
flat timing measure fails when the cap is missed. In run r27 the tree
builder had sg13g2_buf_4, _8 and _16 only, drove the upper levels of the
partition's tree through single sg13g2_buf_4 stages at slow edges, and
set the main leaves at 1.905 ns at the tree stage. Even a lead of 0.25 ns
then missed the cap, at 3.027 ns. Given sg13g2_buf_2 among its cells, the
tree builder sets the main leaves 0.37 ns earlier at the tree stage
(1.537 ns), so a lead of 0.10 ns holds the cap. Run r28 measured 2.705 to
2.767 ns over the four copies (2.905 ns with the derates). The small lead
also keeps the partition's own skew at 0.395 ns against its limit of
0.6 ns, because these registers are its earliest leaves. The formatter
outputs keep 1.959 ns of setup slack flat against a reference at the mean
clk_seq arrival of 2.778 ns. They therefore reach the port about
7.518 + 2.778 - 0.226 - 2.6 - 1.959 = 5.51 ns after the edge at the
clk_seq port, and the path from the formatter output register to the port
takes about 2.7 ns. A capture register clocked from the pad needs the
outputs by 4.692 ns and misses by about 0.8 ns at the slow corner although
the cap is met, so the chip must clock those registers as section 4 of the
Olesno-SEQ Integration Notes states. In release 1.5 (run r31) the latest
formatter register is clocked at 2.824 ns, and the worst formatter output
(fmt2) keeps 2.778 ns of setup slack flat against a mean clk_seq arrival
of 2.830 ns. The outputs then reach the port about
7.518 + 2.830 - 0.226 - 2.6 - 2.778 = 4.744 ns after the edge at the
clk_seq port, a path of about 1.9 ns from the register, and a capture
register clocked from the pad misses by about 0.05 ns, so the same rule
holds.

5.8 Compare data at the fast corner
-----------------------------------

fmtk_cmp_data has a minimum input delay of 0 at the chip edge, while the
partition needs the data no earlier than 0.3 ns after its mean clock
arrival. At the fast corner that arrival is about 1.5 ns after the edge at
the clk_seq port, about half the slow figure, so without repair the hold
check at the partition input registers fails by about 1.5 ns on all 128
compare inputs. The strip therefore carries about five delay cells
(sg13g2_dlygate4sd3_1) on each fmtk_cmp_data bit in place of its buffers.

A delay cell takes about 0.3 ns at the fast corner and 0.7 ns at the slow
corner. A chain long enough for hold therefore brings the data to the
partition pin about 4.3 to 4.7 ns after the mean partition clock arrival at
the slow corner, past the 4.2 ns budget (plan estimate). The input register
beside the pin needs only about 0.6 ns of the 3.092 ns inside share, so flat
timing still keeps about 2 ns of setup slack. The top is closed against the
timing views of the partition and by flat timing, which see the input
register's real setup. The budget of 4.2 ns is kept until flat timing of the
first routed top gives the real figure. Whether both corners close is open
until the clock tree and the top's hold repair are built.

6 Floorplan and power
=====================

The die is a rectangle with the four partitions in a row, a band of top
logic and SRAMs along the bottom edge, and a strip of formatter port cells
along the top edge. The 30 um channels between partitions hold no cells.
They carry the strip branches of the clock, en_k for the strip copies of
q_k, and supply wiring.

Inside a partition the three SRAMs are stacked at the bottom, flush with the
left edge, in R0 or MX only. Their pins face cell channels of about 60 um
that hold each SRAM's capture and address registers. Vertical buses pass the
stack in the cell column on its right, at whose foot the clk_seq pin is
placed. Fill ports on the bottom edge lead straight into the banks, and the
playback, decode and compare logic lies between the SRAMs and the formatter
pins on the top edge.

The kit's SRAMs are not drawn to abut, so each pair of macros keeps a gap.
Along every edge the SRAMs' NWell reaches the outline, and below the pins
it stands 0.225 um outside it. Metal2 line ends lie 0.025 um inside the
edge away from the pins, and the Metal4 supply pins run to the outline at
both ends. Two banks placed back to back (R0 below MX) have Metal2 line
ends 0.05 um apart against the 0.21 um of rule M2.b, and edge wells that
meet across the seam against the 1.80 um of rule NW.b1. The
least gap of a pair is the largest, over the layers, of the kit's space
rule less the distances of the two facing shapes from their outlines.
Wells take NW.b1, the space between wells of different nets, and metals
take 0.60 um, the space of lines over 10 um wide. The following table
gives the result, which is the same for every pair of the two SRAM
masters (make sram-gap prints it from the kit's GDS and rule values).

============== ========================================== ============= ========
Placement      Facing edges                               Binding layer Gap (um)
============== ========================================== ============= ========
R0 below MX    edges away from the pins                   NWell         1.80
R0 below R0    edge away from the pins, pin edge          NWell         2.02
MX below MX    pin edge, edge away from the pins          NWell         2.02
MX below R0    pin edges                                  NWell         2.25
side by side   left and right edges                       NWell         1.80
============== ========================================== ============= ========

Every metal and via layer needs 0.60 um or less. The stack keeps 2.25 um
between the two banks, the largest gap of the table, so that one figure
holds for every orientation, and the floorplan check holds every pair of
macros at both levels to it. The gap is narrower than the 2 um halo on
either side, so it holds no rows. The table SRAMs at the top stand 10 um
apart, and the partitions 30 um.

In the band, the host and sync interfaces sit at the left end next to their
pins. The two table SRAMs sit side by side under the trunk's middle split,
pins facing up, with the sync controller and the decision register above
them. The distribution buses run the length of the band, and the trunk runs
above the SRAMs. The strip holds the formatter port buffers, the fmtk_valid
AND gates, the q_k copies and the compare-data delay cells, about 240 cells
above each partition (plan estimate).

The pin edges are given in the following table.

============= ==================================================== ==========================
Level         Ports                                                Edge
============= ==================================================== ==========================
seq_domain    fmt_*                                                top
seq_domain    clk_seq, rst_n, vq_*, cmd_*, evt_*, fail_*, scan_*   bottom
olesno_seq    clk_seq                                              lower-left corner
olesno_seq    clk_host, clk_sync, rst_*, host_*, sync_*            left
olesno_seq    fmtk_* (k = 0 to 3)                                  top, above partition k
olesno_seq    scan_en, scan_in, scan_out                           bottom
============= ==================================================== ==========================

The routing layers and the power grid are given in the following table.

============= ============================ ===================================================
Level         Signal routing               Power grid
============= ============================ ===================================================
seq_domain    Metal1 to Metal5             Metal1 rails, Metal5 stripes across the SRAMs'
                                           Metal4 supply pins, TopMetal1 stripes carrying the
                                           partition's supply pins
olesno_seq    Metal1 to TopMetal1, with    Metal1 rails in the band and the strip, and
              the trunk on Metal5 and      TopMetal2 stripes, power only, joining the
              TopMetal1                    partitions' TopMetal1 pins and carrying the supply
                                           pins of the top
============= ============================ ===================================================

The static IR-drop limit of 3% per rail is shared out as 2.0% inside a
partition and 1.0% at the top, because the two drops add. Current density in
the grid, the trunk and the strip branches is held to the DC limits of the
technology LEF, measured by a project script.

6.1 Spare cells
---------------

Both levels carry spare cells for metal-only changes. They stand in
clusters, each in one row and 78.72 um long, of the cells in the
following table.

================ ===== ==========================================
Cell             Count Inputs held by
================ ===== ==========================================
sg13g2_inv_2     2     sg13g2_tielo
sg13g2_nand2_2   2     sg13g2_tielo
sg13g2_nor2_2    2     sg13g2_tielo
sg13g2_a21oi_1   1     sg13g2_tielo
sg13g2_o21ai_1   1     sg13g2_tielo
sg13g2_mux2_1    1     sg13g2_tielo
sg13g2_xor2_1    1     sg13g2_tielo
sg13g2_buf_4     1     sg13g2_tielo
sg13g2_sdfrbp_1  2     sg13g2_tiehi on RESET_B, sg13g2_tielo on
                       CLK, D, SCD and SCE
sg13g2_tielo     4     ..
sg13g2_tiehi     1     ..
================ ===== ==========================================

Every input of a spare cell is held by a tie cell of its own cluster, so
the flops stay out of reset and unclocked, and every output is open. A tie
cell holds at most 8 inputs, the kit's fanout limit. The 22 logic inputs
take three sg13g2_tielo, and the flops' 8 low inputs and 2 resets one
sg13g2_tielo and one sg13g2_tiehi of their own. No spare cell is on a scan
chain, a clock, a reset or any other net of the design. The cells are
named spare_cNN_KIND_K, where NN numbers the cluster.

The centre of every standard cell lies within 150 um, in a straight line,
of the centre of a cluster. The clusters stand on a square grid over the
core, and each takes the free spot in a row that lies nearest its grid
point. On a grid of pitch p no point is further than p / sqrt(2) from a
grid point, and a cluster may stand up to 23 um from its own, so the pitch
is sqrt(2) x (150 - 23) = 180 um. A grid point with no free spot within
23 um, over a macro, the top's partition row or the trunk corridor, gets no
cluster. Rows that are then still out of reach, beside the SRAMs and along
the top's strip, get clusters of their own. At the top the clusters stand
in the band and the strip only, since the channels between partitions hold
no rows.

The clusters are placed and fixed at the floorplan, before the design's
cells, so placement, repair and the ECO leave them in place. Every spare
cell and tie net also carries dont_touch, against resizing, removal and
buffering. The floorplan check holds each level's placed database, and
make signoff each final layout, to the rules of this section, with the
cluster counts of the following table. The areas are those of the
floorplan and final reports of run r31, and the leakage that of its power
tables at the typical corner. The partition's figures equal run r28's.

============ ======== =========== ====== =========== ==================== =======
Level        Clusters On the grid Cells  Area (um2)  Share of the final   Leakage
                                                     cell area            (uW)
============ ======== =========== ====== =========== ==================== =======
seq_domain   48       45          864    14,283      3.1% of 458,755 um2  0.17
olesno_seq   73       40          1,314  21,722      3.0% of 727,845 um2  0.25
============ ======== =========== ====== =========== ==================== =======

7 Scan
======

Every flip-flop is replaced by a scan flip-flop after the floorplan, and the
chains are stitched by location after a first global placement. Shift runs
at 25 MHz with the regional gates held open. The chains are given in the
following table, and their port numbers in the Interface Datasheet, section
2.

============= ======= =========================================
Level         Chains  Clock
============= ======= =========================================
seq_domain    4       clk_seq at the partition pin
olesno_seq    2       clk_seq, ungated
olesno_seq    1       clk_host
olesno_seq    1       clk_sync
============= ======= =========================================

No chain crosses a partition boundary, and each chain holds registers of one
clock only. All scan ports lie on the bottom edge of their level. No chain
ends on the first stage of a synchronizer, because the wire to the scan-out
port would load that stage and shorten the time it has to settle.

8 Sign-off
==========

Each level is signed off by the installed sign-off command, with the
configurations signoff/seq_domain.toml and signoff/olesno_seq.toml. These
include the locked limits signoff/seq_domain.limits.toml and
signoff/olesno_seq.limits.toml. The partition is run whole first, then the
top. The partition is tested where it stands by the top's testbench, and the
top is timed with the timing views of the partition.

The command checks the groups in the following table.

=========== ======================================================================
Group       Checks
=========== ======================================================================
function    testbench on the RTL and the netlists, coverage, mutants
logic       size, equivalence, netlist structure, clock-domain crossings
timing      setup, hold, recovery and removal in both modes at the slow and fast
            corners with extracted parasitics and 5% OCV, port budgets and skew
            at port registers, slew, capacitance and fanout, exceptions
layout      placement, macros, routing, antennas, power grid, power, static IR
            drop
decks       DRC and LVS with the kit's decks
project     locked limits, hardened levels, goals, the run record
=========== ======================================================================

The command does not time the hierarchy flat, and at the top its clock
figures count only registers of the top. The project scripts measure the
targets in the following table on the routed levels, at both corners, and
each fails when it cannot run. They are the targets of ``make measure``,
and each is seen to fail on a bad input in tests/cases/.

============================================= ================================== ==============
Measure                                       Limit                              Section
============================================= ================================== ==============
clk_seq insertion delay from the port         at most 5.9 ns                     5.4
skew within a partition, within the top       at most 0.6 ns                     5.4
skew on paths across a partition boundary     at most 0.8 ns                     5.4
trunk arrival spread at the four gates        at most 0.25 ns                    4
flat timing of the whole row                  setup and hold met in both modes   5.3, 5.7, 5.8
                                              at both corners, with no
                                              exception on a gate enable
partition utilization                         52%                                5.1
channel width between partitions              at most 30 um                      6
current density                               technology LEF DC limits           6
scan shift simulation                         each chain shifts a pattern        7
                                              through unchanged
four-state reset simulation                   no control output unknown after    3
                                              reset
============================================= ================================== ==============

The testbench's workload run prints the figure lines in the following table,
which the top's limits hold as goals.

============================================= ==================================================== =========
Figure line                                   Meaning                                              Goal
============================================= ==================================================== =========
FIGURE play_cycles_per_bank N                 clk_seq cycles from the first to the last vector     at most
                                              of a full bank at a formatter port, worst of four    256
                                              domains playing at once at a period of 1.0 from
                                              preloaded banks
FIGURE refill_stall_cycles N                  clk_host cycles with host_rx_valid 1 and             0
                                              host_rx_ready 0 during a sustained load into free
                                              banks
FIGURE halt_latency_cycles N                  cycles from the registered match to the last edge    at most 5
                                              delivered, worst domain, with all four stopping
                                              on the same edge
============================================= ==================================================== =========

The testbench runs are selected by plusargs and listed in the following
table.

================== ================================================================
Plusarg            Run
================== ================================================================
test=workload      throughput, refill stalls, halt latency and power activity
test=halt_traffic  halts during a fill, a configuration write, a fail read and
                   consecutive matches
test=reset_host    rst_host_n alone in mid-traffic, then an access in the first
                   cycle after it
test=reset_sync    rst_sync_n alone in mid-traffic, then an access in the first
                   cycle after it
test=reset_seq     rst_seq_n alone in mid-traffic, then an access in the first
                   cycle after it
test=link_block    one domain halted while the host loads another, then resumed
                   over the link
test=resume        halt on a match at a non-trivial round trip, rollback and restart
                   against the model
test=underrun      an underrun provoked and counted
test=sequencer     sequencer instructions and configuration registers
test=random        random programs, periods, round trips, masks, halts and link
                   back-pressure, with seeds 1 to 3
================== ================================================================

Until one run of the full build gives SIGNOFF PASS at both levels and these
scripts pass, each miss stands in signoff/pending with its figure.

The RTL is frozen at commit bd5f55c, the last change to rtl/. From the
freeze on, coverage of 90% of lines and branches runs in CI with the
other function checks, and an RTL change needs a reason from a sign-off
report, a review finding or a failing test, named in its commit message.

9 Power
=======

Power is sign-off's power_mw figure: the workload run of the testbench
(test=workload) at the signed-off period, with its activity on the final
netlist and the extracted parasitics, at the typical corner. At the top the
four partitions count, each with its own run's power. The targets are
given in the following table, and the project's sign-off configurations
hold those of release 1.3 as goals. Release 1.3 adds no more to either level than the
leakage of its spare cells, 0.17 uW a partition and 0.24 uW at the top
(run r28), and holds the top's own clock group, sign-off's clock_power_mw,
to its release 1.1 figure from before the local gates.

=========================================== ========== =========== ===========
Level                                       Release    Release 1.2 Release 1.3
                                            1.1 (r19)
=========================================== ========== =========== ===========
seq_domain, each copy                       51.2 mW    at most     at most
                                                       38.0 mW     14.760 mW
olesno_seq, with its four partitions        268.0 mW   at most     at most
                                                       205.0 mW    111.837 mW
olesno_seq, own clock group                 16.28 mW   ..          at most
                                                                   16.28 mW
=========================================== ========== =========== ===========

In release 1.1 about 88% of a partition's power was registers and their
clock. The expectation delay line (about 2,050 registers) shifted in every
cycle while a domain played, and every register with a load condition held
its value through a multiplexer while its clock ran. Release 1.2 replaces
the delay line by an addressed buffer and clocks those groups through local
gates (section 4.1). Release 1.1 also drew 6.6 mW more a partition than
release 1.0 (run r17) with the same RTL and workload, all of it in the
partition's clock tree: the tree builder spent skew on the late endpoints
of that placement and added 383 single-sink delay buffers (1,448 buffers,
against 936 in run r17). The tree is now built without looking at the data
paths, and repair closes those paths.

Release 1.2 draws 14.76 mW a partition and 111.84 mW at the top with its
partitions (run r20), against the targets of 38.0 and 205.0 mW. In the
partition the registers fell from 28.87 to 7.34 mW and the clock tree from
17.35 to 3.91 mW, and the vector banks draw half as much since their read
enable rises only on a read. At the top the registers fell from 38.57 to
21.99 mW, while the clock group rose from 16.28 to 23.27 mW: its 2,259 local
gates, each driving at most four registers, are clocked in every cycle.

Release 1.3 (run r28) draws 14.534 mW a partition against its goal of
14.760 mW, and 99.973 mW at the top with its partitions against
111.837 mW. The top's own clock group draws 11.976 mW against 16.28 mW,
with 146 local gates that drive subtrees (section 4.1). An earlier build
of release 1.3 (run r27), whose tree builder had no sg13g2_buf_2
(section 5.7), drew 15.121 mW a partition, 0.36 mW over the goal and all
of it in the clock tree.

make power-units-LEVEL writes a level's power by group and by unit from a
sign-off run's layout, typical parasitics and workload activity, and fails
unless its totals agree with that run's figures within 1%. The following
tables set release 1.2 (run r20) beside release 1.3 (run r28), and are
generated by make power-doc. Registers and memories carry their unit in
their instance name, and other cells join the unit that holds most of the
pins that they drive.

Against release 1.2 the partition's clock group draws 0.094 mW less with
the formatter branch in it, its combinational cells 0.152 mW less and its
registers 0.021 mW more. Of its units the vector queue falls most, by
0.171 mW. At the top the clock group falls by 11.298 mW and the clock
tree row by 6.864 mW, and the registers by 0.516 mW, while the
combinational cells rise by 0.852 mW. Of the top's units, host ingress
and host egress fall by 2.019 and 1.405 mW, and vector distribution rises
by 0.610 mW.

.. include:: power/seq_domain.rst

.. include:: power/olesno_seq.rst

10 ECO 1 and release 1.4
========================

Release 1.4 (commit cec5f1c, run r29) is release 1.3's layout (commit
b2d1e11, run r28) with ECO 1, a change of the top's function made in metal
and vias alone, as a change to a block whose base masks are already made
would be made. The partition, its views and its sign-off stayed release
1.3's. With SYNC_TX_ON_HALT set, a HALT command whose mask is not 0 sends a
halt token of 0x10 plus its mask, and the token FIFO keeps its last free
entry for a token of 0x10 to 0x1F (Olesno-SEQ Interface Datasheet,
sections 7 and 16).

From release 1.5 the change is part of rtl/ and model/, and the testbench
in tb/ carries its expectations and run. The files of the metal change
(eco/, flow/eco.mk, flow/eco_spares.tcl, scripts/check_start,
scripts/gds_compare, scripts/masks.mk and signoff/olesno_seq_eco*.toml)
stay in the tree outside the build and CI, and run at commit cec5f1c. The
rest of this section describes release 1.4 as built there.

10.1 Change in the RTL
----------------------

The change is one patch, eco/eco1.patch, to release 1.3's RTL, reference
model and testbench, which make applies to copies in build/eco/src. rtl/
and tb/ stay release 1.3's. It touches two modules and adds no register,
as the following table shows.

================ =============================================================
Module           Change
================ =============================================================
seq_sync_ctrl    command_token, a HALT command with a mask not 0 while
                 SYNC_TX_ON_HALT is set, joins the halt token's valid, ORs
                 its mask into the halt token's value and opens the token
                 register's clock gate u_token_gate
seq_sync_port    the token FIFO's write enable takes tx_room: a token of
                 0x10 to 0x1F needs one free entry, any other token two
================ =============================================================

A spare flop could not be clocked without a new sink on a clock tree that
the change keeps as it is, so the change is combinational only. The
command's request data already reads 0x10 plus the mask, which the
host-token path of tx_token loads.

10.2 Mapping onto spare cells
-----------------------------

The difference was mapped by hand onto the top's spare logic cells
(section 6.1) and is listed in eco/eco1.tcl, which names every existing
net by the instance pin that drives or reads it in release 1.3's final
layout. Registers keep their names, so the patched RTL's new terms are
built from release 1.3's register outputs and from a few decode nets
already in the netlist. The points at which the change joins the
design are given in the following table.

=========================== ========================== ====================================
Point                       Release 1.3 net            Spare cells
=========================== ========================== ====================================
command halt and token      new, from the request      2 nor2, 2 nand2, a21oi, inv, 2 buf
                            stage's decode
halt token valid            _13852_/Y at five loads    2 mux2, one at each end of its wire
waiting register select     _24638_/A1                 nor2
tx_valid and hold select    _13854_/Y                  mux2
host-token load select      _13858_/Y                  mux2
token gate enable           _12850_/X                  mux2
reserved last entry         _12827_/Y (FIFO full)      6 nor2, 3 nand2, 2 inv, 3 xor2, mux2
=========================== ========================== ====================================

A mux2 with the new term on its select and a net that is 1 whenever the
term is 1 on its upper input serves as an OR gate in one cell. One entry
left in the FIFO is wr_ptr - freed_bin = 7, which is built from the bits
of the full-detect compare and freed_bin, exact over all 256 pointer
pairs. The halt token's valid feeds tx_token's hold select through
_13853_, a path that crosses the band twice, so the new term joins the
select at the valid's other end, the D input of tx_valid, where the
register's hold select also starts.

The 29 cells come from 9 clusters. The plan expected the clusters near
c25 to c27, c52, c53 and c55 for the sync controller and c00 to c02 for
the token FIFO. In release 1.3's layout the token logic spans x = 1,590 to
2,090 um and the FIFO's write side lies near x = 1,330 um, so the stage
takes each spare by measured distance instead. The Integration Notes,
section 8.1, list the spares in use and those left in each cluster.

10.3 Build
----------

make signoff builds both levels at 12 threads, the count of release 1.3's
run, since the router's results follow the thread count. make eco-start
then checks both levels' final DEF against the digests of run r28 in
eco/release_1.3.sha256, and the change's stage starts only when both
agree. make eco1-start-gds compares the start's top GDS with release 1.3's
layer by layer.

The stage, flow/eco_spares.tcl, reads the top's final database. It takes
the nearest free spare of each kind to the pins that the cell joins (or to
an instance named in the list, for the cells on the longest path),
disconnects its inputs from the tie cells, moves the loads it takes over
and routes again only the nets whose pins changed. Global routing guides
those nets on Metal2 to Metal5, and detailed routing keeps the level's
full range, since with a lower top layer it routes anew every net with
wire above it. The stage fails if any cell is added, removed, moved or
resized, if a touched net is a clock net and if a rerouted net has wire
above Metal5. It writes the database, DEF, netlist and extraction like
every other stage, with the list of spares used, the nets rerouted and the
paths through every used spare at both corners.

10.4 Sign-off
-------------

The change is judged by signoff/olesno_seq_eco.toml (name olesno_seq-eco)
as a third run of make signoff, after the partition and release 1.3's top.
It shares the top's locked limits, modes, macros, crossings and power
goals (signoff/olesno_seq.common.toml), and its [frozen] table holds the
change to release 1.3's final top: ports, clock tree, placement, base
layers, pins, pin order and outline, with TopMetal1, TopMetal2 and their
vias unchanged and goals of 0 on cells added, removed, moved and resized.
Equivalence is proved against the synthesis of the patched RTL and rtl
against the patched RTL. The bench is the patched testbench, whose twelve
runs are the most that one bench may hold, with the change's own run
(+test=halt_token) and the extra bench as extra benches.

The project's own checks of the change are given in the following table.
make signoff runs them with every measure of the changed top and its
partitions (flat timing, gate enables, skew, insertion delay, trunk
arrivals, IR drop).

===================== ========================================================
Target                Check
===================== ========================================================
eco1-check-spares     the spare check with the stage's list of used spares:
                      every other spare tied, and no used spare left out
eco1-check-gates      the four regional gates still drive the partitions
eco1-masks            no base layer differs from release 1.3's GDS, with the
                      metal and via layers to remake
test-eco1-run         the new run fails on release 1.3's RTL
eco1-gate-sim         the new run passes on the changed top's netlist
eco1-locked-runs      the locked testbench fails on the patched RTL in
                      halt_traffic and resume only
===================== ========================================================

11 Release 1.5: HALTED queue and DCFG entries
=============================================

Release 1.4 loses data in two cases with legal input, both in the top's
RTL. A fifth halt decision that waits behind a stalled egress is dropped,
and a DCFG decoded while a sequencer command holds its domain's command
tap can find the domain's one DCFG register full and be dropped. Release
1.5 mends both in the RTL and is a new layout of the top, with ECO 1 in
rtl/ and the locked testbench of release 1.4 in tb/. The partition's RTL
and layout are release 1.3's, and no target changes.

11.1 HALTED queue
-----------------

The HALTED queue holds eight entries. Each HALTED word reports a cycle in
which D is set on at least one domain whose D was clear, and D is cleared
only when a resume starts. A resume starts only while no RESUMED word
waits, and HALTED words leave ahead of the RESUMED word, so while HALTED
words wait at most one resume can start. At most four decisions can come
before that resume, one for each domain whose D was clear, and at most four
after it, one for each domain that it resumed, pending halts released after
its RESTART included. An assertion in seq_egress_mux checks that a HALTED
event never finds the queue full.

11.2 DCFG entries
-----------------

Each domain has two DCFG entries in front of its command tap, and the
decoder sends a DCFG only with one of them kept for it. The decoder counts,
for each domain, the DCFGs between itself and the tap. seq_vector_dist
returns an entry in the cycle after its DCFG has gone to the tap or been
dropped, on two bits a domain since a drain and a drop can fall in one
cycle, and the decoder counts it free in the cycle after that. A DCFG for a domain whose two
entries are counted waits at the head of the ingress FIFO, with the FIFO's
read side held, and the words behind it wait with it. A DCFG for a domain
that is halted or resuming never waits, because its entries can stay full
until the resume. The decoder reads that state one cycle late from a
register beside it and passes such a DCFG on as a drop, which
seq_vector_dist counts. A DCFG that the decoder sends is still dropped if
the halt condition is set or the domain is resuming when it reaches the
entries, two cycles later, as in release 1.4.

The wait is bounded as follows. The oldest DCFG of a waiting domain
reaches its entry three cycles after the decoder took it, and a host RUN or
STOP reaches the tap four cycles after the decoder took it, so only a host
command decoded just before that DCFG can hold the tap in the entry's first
cycle. A host RUN or STOP leaves the sequencer nothing to issue in the next
cycle, and the sequencer issues START or STOP at most once in three cycles
(fetch, wait and execute). The entry therefore drains within one command
cycle, its return is counted two cycles later, and a DCFG waits at most
four clk_seq cycles. An assertion in seq_host_ingress checks the bound. At
a resume's end, both entries have drained between ROLLBACK and RESTART.

A wait lets words gather in the ingress FIFO, and they are then decoded
one per clk_seq cycle, faster than the link's 0.75 words a cycle. That
shortens the gaps that a host left on the link, which matters to the
armed halt and to the spacing of halt tokens (Interface Datasheet,
sections 12 and 16). Two entries come back within six cycles of their
DCFGs, so a host that sends at most one DCFG of a domain in any four
clk_host cycles (5.3 clk_seq cycles) never makes the decoder wait. The
decoder still never waits on a halted or resuming domain, as design
review R4 requires.

11.3 Tests
----------

The extra bench has a run for each case. halted_queue stalls the egress
and makes six, then eight halt decisions around one resume, and expects
one HALTED word for each. dcfg_burst sends a STOP or a RUN of a
one-instruction program followed by two to four DCFGs at the link's full
rate, in 120 bursts at six phases of clk_host against clk_seq and in all
four domains, and checks by playback that every write acted and by STATUS
that no DCFG was dropped. make extra-runs-release-1.4 rebuilds release
1.4's RTL from the repository's history and requires both runs to fail
there, and make extra-runs-gate requires them to pass on the final
netlists of both levels. Sign-off runs them on the RTL with the rest of the
extra bench.

11.4 Layout
-----------

The top is laid out again from its synthesis with the flow of release 1.3.
The partition's final DEF equals release 1.3's (the digest of run r28), so
its views and GDS are unchanged. Both levels are signed off again, with
every own measure, and the release run is a make signoff on a clean clone
of the release commit.
