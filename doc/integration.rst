.. ===========================================================================
.. integration.rst : placing olesno_seq on the chip
.. ===========================================================================

=============================
Olesno-SEQ Integration Notes
=============================

1 Design
========

``olesno_seq`` is a hardened block in IHP SG13G2 that serves one test site.
The die carries two sites, so the chip places the block twice, and the two
copies share nothing but the supplies. Each copy needs its own clk_seq pad
at its lower-left corner, its own host link, backplane sync bus, formatter
ports and scan ports. What the ports carry is given in the Olesno-SEQ
Interface Datasheet, and how the block is built in the Olesno-SEQ
Specification.

The block was built and signed off in orientation R0 only. The rules below
are those of the constraints, the sign-off configurations and the layout
settings. Every figure measured on a layout stands once, with the run that
made it, in section 10, or for the pin positions in the pin table of
section 2. Section 10 gives the figures of run r28, the release run of
release 1.3.

2 Outline and pins
==================

The block is a rectangle, whose size is given in section 10, with the
origin at its lower-left corner. The four partitions stand in a row above a
band of top logic along the bottom edge, with a strip of formatter port
cells above them. The pins lie on the die edge, on Metal3 on the left edge
and on Metal2 on the top and bottom edges, and each pin shape is 0.72 um
long and 0.20 um wide. Each signal port drives, or is driven by, exactly one
buffer or delay cell inside the block.

The pins are given in the following table, with the span of their
positions along the edge in run r20's layout. The pin placer sets the
positions from the floorplan, so a rebuild can move them within their
edge, and the LEF of the hand-off is the reference.

================ ===== ===== ======== ====== ========= ========================
Port             Dir   Width Clock    Edge   Layer     Position (um)
================ ===== ===== ======== ====== ========= ========================
clk_seq          in    1     ..       left   Metal3    y = 11.34
clk_host         in    1     ..       left   Metal3    y = 196.14
clk_sync         in    1     ..       left   Metal3    y = 210.42
rst_seq_n        in    1     async    left   Metal3    y = 207.90
rst_host_n       in    1     async    left   Metal3    y = 124.74
rst_sync_n       in    1     async    left   Metal3    y = 186.90
host_rx_data     in    64    clk_host left   Metal3    y = 34.86 to 313.74
host_rx_valid    in    1     clk_host left   Metal3    y = 144.90
host_rx_ready    out   1     clk_host left   Metal3    y = 144.06
host_tx_data     out   64    clk_host left   Metal3    y = 151.62 to 286.86
host_tx_valid    out   1     clk_host left   Metal3    y = 235.62
host_tx_ready    in    1     clk_host left   Metal3    y = 237.30
sync_rx_token    in    8     clk_sync left   Metal3    y = 177.66 to 201.18
sync_rx_valid    in    1     clk_sync left   Metal3    y = 202.86
sync_tx_token    out   8     clk_sync left   Metal3    y = 236.46 to 283.50
sync_tx_valid    out   1     clk_sync left   Metal3    y = 216.30
fmt0_*           both  101   clk_seq  top    Metal2    x = 348.00 to 718.56
fmt1_*           both  101   clk_seq  top    Metal2    x = 1,333.92 to 1,961.76
fmt2_*           both  101   clk_seq  top    Metal2    x = 2,236.32 to 2,690.40
fmt3_*           both  101   clk_seq  top    Metal2    x = 3,306.72 to 3,677.28
scan_en          in    1     ..       bottom Metal2    x = 2,107.68
scan_in          in    20    ..       bottom Metal2    x = 2.40 to 3,932.64
scan_out         out   20    ..       bottom Metal2    x = 329.76 to 3,505.44
VDD, VSS         inout ..    ..       inside TopMetal2 stripes, section 7
================ ===== ===== ======== ====== ========= ========================

Each formatter port k has 64 pin codes, 4 timing-set bits and valid as
outputs and 32 compare inputs, all above partition k. The left-edge pins
lie beside the band, below the partition row. The right edge carries no
pins.

3 Clocks
========

The three clocks are asynchronous to each other, and every crossing inside
the block goes through a synchronizer, a Gray-coded pointer or a handshake
(Olesno-SEQ Specification, section 3). The chip therefore needs no phase
relation between them, and the two copies need none between their clocks.
The clocks of the functional mode are given in the following table.

======== ======== ============ ================ ===============================
Clock    Period   Uncertainty  Duty cycle       Clocks
         (ns)     setup / hold
                  (ns)
======== ======== ============ ================ ===============================
clk_seq  7.518    0.226 / 0.05 50%              all sequencing logic, the four
                                                partitions through their
                                                regional gates
clk_host 10.000   0.300 / 0.05 50%              host side of the host FIFOs
clk_sync 20.000   0.600 / 0.05 50%              sync bus side and time base
======== ======== ============ ================ ===============================

The setup uncertainty is 3% of the period and must cover the jitter of the
chip's source. No register of either level uses the falling edge, so the
duty cycle enters only the minimum pulse widths, which sign-off checked at
50% and at no other value. Every input, the clocks included, is timed as
driven by an sg13g2_buf_4, and every output as loaded by 20 fF, so the
chip's drivers and loads must be no weaker and no heavier.

clk_seq enters at the lower-left corner, 11.34 um above the bottom edge,
where the root buffer of the trunk stands beside the pin. The chip places
the clk_seq pad of each copy at that corner and brings the clock to the pin
with a wire as short as the pad ring allows. The hand-off sheet allows 5.9
ns of insertion delay from the pin to the latest register, of which the
block uses the share given in section 10. The limit counts from the pin, so
the pad and its wire come on top of it.

In the shift mode every clock port runs at 40 ns (25 MHz) with 1.2 ns of
setup uncertainty, and scan_en is 1 (section 6).

Since release 1.2 most register groups that load on a condition are
clocked through local clock gates of the kit (sg13g2_slgcp_1) inside the
block: 75 in each partition and 136 in the top's RTL, each driving a
buffered subtree of its own registers (Olesno-SEQ Specification, section
4.1).
scan_en opens every gate through its test enable, and each local gate is held
open while its registers are in reset. Only the four regional gates,
u_trunk.g_gate[k].u_gate.u_gate, stop whole partitions. A chip-level
tool that finds clock gates by cell name finds all of them, so the
regional gates are best found by that path.

4 Port budgets
==============

The port budgets of the block are given in the following table. Each is an
external delay outside the block, and counts from the mean arrival of its
clock at the block's own registers of that clock, not from the edge at the
clock pin. The sign-off command sets that reference after the clock tree,
at every corner, and holds the port registers within 0.5 ns of the mean.

==================================== ======== =========== =========== ===========
Ports                                Clock    Dir         Max (ns)    Min (ns)
==================================== ======== =========== =========== ===========
host_rx_data, host_rx_valid,         clk_host in          5.0         0.0
host_tx_ready
host_rx_ready, host_tx_data,         clk_host out         5.0         0.0
host_tx_valid
sync_rx_token, sync_rx_valid         clk_sync in          9.0         0.0
sync_tx_token, sync_tx_valid         clk_sync out         9.0         0.0
fmtk_cmp_data                        clk_seq  in          3.4         0.0
fmtk_pin_code, fmtk_tset, fmtk_valid clk_seq  out         2.6         0.0
scan_in, scan_out (chains 0 to 17)   clk_seq  in, out     2.0         0.0
scan_in, scan_out (chain 18)         clk_host in, out     2.0         0.0
scan_in, scan_out (chain 19)         clk_sync in, out     2.0         0.0
rst_seq_n, rst_host_n, rst_sync_n    async    in          7.518 path  no hold
                                                          bound       check
==================================== ======== =========== =========== ===========

In the shift mode every port has 2.0 ns at most and 0 ns at least. The mean
arrivals are given in section 10. The chip meets these budgets as they
stand when it clocks its own registers on each interface, from the same
source, at the block's mean arrival of that clock. Where a chip register is
clocked a time d earlier than that mean, an input of the block gains d of
setup time and needs d more of minimum delay, and an output of the block
leaves d less for the chip's path to its capture register. A register
clocked later than the mean does the opposite.

At the slow corner the mean clk_seq arrival (section 10) comes later after
the edge at the pin than the 2.6 ns that the formatter outputs leave
outside. A formatter register of the chip that is clocked straight from the
pad would therefore leave the chip's path from those outputs no time at
all, so the chip's formatter registers need an insertion delay near the
block's mean arrival at both corners.

5 Resets
========

Each clock has an active-low reset port. A reset is asserted
asynchronously and released through a two-flop synchronizer in its own
clock. The synchronized clk_seq reset passes one more register, so the top
and the four partitions leave reset on the same clk_seq edge. The clocks
must therefore run while a reset is released. A reset port is timed only as
a path of at most 7.518 ns to every register it reaches, with no hold check.

At power-up the three resets are asserted together while the clocks run.
The testbench releases them in the order rst_host_n, rst_sync_n and
rst_seq_n, 7 to 31 ns apart, and the four-state reset simulation releases
all three at about the same time after eight clk_sync cycles. The
Olesno-SEQ Interface Datasheet requires no order, and these are the orders
that were simulated. The behaviour of each reset
alone, with the other two clocks running, is given in the following table,
after the Olesno-SEQ Interface Datasheet, section 4.

============ ===================================================================
Reset alone  Effect
============ ===================================================================
rst_seq_n    All sequencing logic is reset, every regional gate opens, and every
             domain is idle with both banks free and its counters at 0. All four
             asynchronous FIFOs are flushed. host_rx_ready, host_tx_valid and
             sync_tx_valid are 0 until the clk_seq side is out of reset and its
             release has been seen through a synchronizer. BANK_STATE words
             follow for every bank.
rst_host_n   host_rx_ready and host_tx_valid are 0, and both host FIFOs are
             flushed. A packet that was partly received is dropped and counted,
             and every fail record flushed from the egress FIFO is counted as
             lost. Playback and sequencing go on. BANK_STATE words follow.
rst_sync_n   Both token FIFOs are flushed and sync_tx_valid is 0. The time is
             invalid until a new time has been loaded from the sync bus.
             Playback goes on, and instructions that wait on time wait.
============ ===================================================================

During a shift the reset ports are held at 1, as in the scan shift
simulation, and scan_en holds the synchronized resets inactive. A reset
port that falls during a shift clears its synchronizer, whose flip-flops
lie on the chains.

6 Scan
======

The block has 20 chains, each of registers of one clock only, and no chain
crosses a partition boundary. The chains are stitched by location after a
first global placement, and no chain ends on the first stage of a
synchronizer. The chains are given in the following table, with their
lengths in section 10.

========== ================ ======================================================
Chains     Clock            Registers
========== ================ ======================================================
4k to 4k+3 clk_seq          partition k, clocked through its regional gate, which
                            scan_en holds open
16, 17     clk_seq          the top's clk_seq registers, ungated
18         clk_host         the top's clk_host registers
19         clk_sync         the top's clk_sync registers
========== ================ ======================================================

To shift, the chip sets scan_en to 1 and runs every clock port at 25 MHz
(40 ns). scan_en opens every regional gate through its test enable, holds
the synchronized resets inactive and makes every flip-flop take its scan
input. The local clock gates open on scan_en as the regional gates do. Each
chain of both levels was simulated shifting a pattern through
unchanged (the scan shift measure of run r20). A capture mode is not
constrained, and no test patterns have been generated. scan_en must be 0
in functional use.

7 Power
=======

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal
(1.08 V at the slow corner and 1.32 V at the fast corner). Both are pins on
TopMetal2, which carries power alone. Each is a set of horizontal stripes
4.0 um wide, one of each net every 60 um, running across the core from
x = 20.16 um to x = 3,935.04 um (31 VDD and 32 VSS stripes in run r20's
layout). The chip's grid lands on these stripes from above, along their
length.

The hand-off sheet allows a static drop of 3% of the supply on each rail.
It is shared out as 2.0% inside a partition and 1.0% in the top, because
the two drops add, and both shares are taken inside the block. The drop was
analysed with the supply held ideal on every TopMetal2 pin shape, so the
drop of the chip's grid up to those stripes is not in the block's 3% and
must be budgeted by the chip. The power of the workload run and the
measured drops are given in section 10, for one copy.

8 Keep-outs and antennas
========================

The LEF of the block is written as the partition's abstract is, which
closes every layer that the level uses over its whole outline. The top uses
Metal1 to TopMetal2, so the chip places no cell and routes no wire over the
block, and reaches the pins from outside the outline only, horizontally on
Metal3 at the left edge and vertically on Metal2 at the top and bottom
edges. The block has no
halo of its own. Its core is inset from the die edge by 20.16 um on the
left and right and 3.78 um at the bottom and top, and that margin holds
only the pins and the wires to them.

Inside the block, antennas are repaired with a ratio margin of 10%, and
sign-off's antenna check passed on both levels in run r20. The LEF carries
no antenna areas, so the chip's antenna check sees neither the gate behind
an input pin nor the wire inside the block behind an output pin, and can
pass a net that breaks the rule in the GDS. The chip therefore puts an
antenna diode (sg13g2_antennanp) beside each input pin of the block and
beside each of its own gates that an output of the block drives, as the
top does at the edges of its partitions, or adds antenna areas to its copy
of the LEF.

8.1 Spare cells
---------------

Both levels hold clusters of spare cells for metal-only changes, whose mix
and rules the Olesno-SEQ Specification gives in section 6.1. Each partition
copy holds 48 clusters and the top 73, in its band and strip. A cluster
stands fixed in one row, 78.72 um long, its inputs held by its own tie
cells and its outputs open. A change takes a spare by lifting its inputs
off the tie net and wiring them and its output on metal, which leaves the
tie cell in place with fewer loads. The spares are cells of the hand-off
netlists and the GDS, with open outputs, and no scan chain, clock or reset
reaches them.

The positions come from the placed databases and are given in the
following tables, which make spare-table writes (scripts/spare_table). The
rows alternate in orientation (N and FS), and a partition's positions are
relative to its own origin.

.. include:: spares/seq_domain.rst

.. include:: spares/olesno_seq.rst

8.2 Release 1.5 and ECO 1
-------------------------

Release 1.4 was release 1.3's layout with ECO 1, a change of the top's
function in metal and vias alone that used 29 spare logic cells of the top
(Olesno-SEQ Specification, section 10). Release 1.5 carries that change in
its RTL and is a new layout of the top, so its top differs from release
1.4's on every layer and every spare cell is unused again. The partition
is release 1.3's in every view. The mask table and the spare tables of
ECO 1 are made by make eco1-masks and make eco1-spare-table at commit
cec5f1c (run r29).

9 Views and make targets
========================

The views for chip integration are built from the final databases of both
levels. The targets that build them are given in the following table.

======================== ============================================================
Target                   Result
======================== ============================================================
``make signoff``         both levels from a clean checkout to GDS, the sign-off
                         command on each, and the project's own measures
``make handoff``         build/handoff/LEVEL/ for each level: GDS, LEF, Liberty at
                         the slow, typical and fast corners, netlist and power
                         netlist, the sign-off run's SPEF of each corner, and a
                         stand-alone SDC of each mode (func and shift)
``make timing-reports``  build/timing/: timing reports of each mode at each corner,
                         and their worst slacks set against sign-off's
======================== ============================================================

The SPEF of each corner is the extraction that the level's sign-off run
timed, copied unchanged from that run's folder (build/signoff/LEVEL/), so
the chip times the block with the parasitics that signed it off. Sign-off
extracts with the kit's rules and via resistances, and scales the
capacitance unit by 1.12 at the slow corner and 0.88 at the fast corner.
``make handoff`` stops when the run folder or a corner's SPEF is missing,
or when the run did not read the level's final DEF. LEVEL.parasitics.txt
names the run, its verdict and the checksum of each SPEF.

The timing reports time each level, mode and corner in a router session of
its own, on the final database with the hand-off SDC and SPEF. Each report
names its parasitics at its head and counts the nets of the SPEF and any
driver left without parasitics. A driver with loads and no parasitics
fails the report. The unread outputs of the SRAMs have no load and are
counted apart.

The platform's copy of the single-port SRAM's Liberty gives the A_DOUT pins
a max_capacitance of 6.4e-14 in a library whose capacitance unit is 1 pF,
a limit that every load breaks. Sign-off holds those pins at 0.064 pF, the
value in the kit's own SRAM Liberty, which equals the platform's copy in
every other line. The timing reports read the kit's files, state the held
limit at their head and list the load of every SRAM read-data pin against
it, so the limit is checked and not dropped. A chip run that times the
block flat from its netlist and SPEF must read the kit's SRAM Liberty too,
or it will report every A_DOUT pin over its limit.

Timers read the ``-reference_pin`` of an output delay in two ways. Sign-off
takes the reference register's late arrival for a setup check and its early
arrival for a hold check, with no common-path credit. The router takes the
opposite sides and credits the common clock path, which on the release
layout of run r17 reads the outputs up to 0.187 ns worse in setup and
0.086 ns worse in hold than sign-off. The timing reports keep the
router's reading in their output budget section, then set each output
delay again from the clock edge, moved by the reference register's
arrival on the side of the check, and time the rest of the report with
sign-off's reading. Which of the two readings the chip's timer makes must
be found before the port budgets of section 4 are judged with it.

The worst setup and hold slack of each level, mode and corner is set
against the figure of the sign-off run whose SPEF the report read, and
``make timing-reports`` fails when one differs by more than 10 ps.

The corners of the views are given in the following table.

======== ============================ ==========================================
Corner   Cells                        SRAMs
======== ============================ ==========================================
slow     1.08 V, 125 C                1.08 V, 125 C
typical  1.20 V, 25 C                 1.20 V, 25 C
fast     1.32 V, -40 C                1.32 V, -55 C
======== ============================ ==========================================

Sign-off times setup and hold at the slow, typical and fast corners, with
5% on-chip variation. The targets name setup at the slow corner and hold
at the slow and fast corners.

10 Measured figures
===================

The figures measured on the layout are given in the following table. They
come from run r31, the clean build and sign-off of commit e7d6e1f, the
release run of release 1.5. The partition's final DEF equals that of run
r28 (release 1.3). The mean arrivals are those of the sign-off command,
and the chain lengths those of the scan stitching step.

================================================== ====================== ================
Figure                                             Value                  Run
================================================== ====================== ================
outline                                            3,955.20 x 1,942.92 um r31
placed cells, top's own, fill and decap excluded   31,662                 r31
placed cells, each partition                       17,911                 r31
spare cells, top / each partition                  1,314 / 864            r31
setup slack, both modes, slow corner               +0.155 ns              r31
hold slack, fast corner                            +0.076 ns              r31
clk_seq insertion, pin to latest register, slow    3.312 ns (limit 5.9)   r31 measures
mean clk_seq arrival at the top's registers        2.830 / 1.283 ns       r31
(slow / fast)
mean clk_host arrival at the top's registers       1.371 / 0.594 ns       r31
(slow / fast)
mean clk_sync arrival at the top's registers       1.343 / 0.570 ns       r31
(slow / fast)
latest clk_seq arrival at the formatter output     2.824 ns (cap 3.0,     r31 measures
registers, slow, without the derate                met, Specification
                                                   section 5.7)
clock skew within the top                          0.343 ns (limit 0.6)   r31
port register skew                                 0.193 ns (limit 0.5)   r31
trunk arrival spread at the four gates,            0.013 / 0.008 / 0.004  r31 measures
slow / typical / fast                              ns (limit 0.25)
power of the workload run, typical corner,         100.85 mW              r31
partitions included
static IR drop, top / partition, worst rail        0.16% / 0.11%          r31
                                                   (limits 1.0% / 2.0%)
scan chain lengths, chains 16 / 17 / 18 / 19       2,691 / 2,690 / 1,449  r31
                                                   / 304
scan chain lengths, partition chains 0 / 1 / 2 / 3 1,274 / 1,274 / 1,274  r31
                                                   / 1,273
================================================== ====================== ================

11 Not checked
==============

The following were not checked for chip integration:

- No chip-level layout, timing or power run exists, so two copies on one
  die, their supplies and the coupling between them are unchecked.
- The clock source is modelled only by the sg13g2_buf_4 driver and the
  setup uncertainty. Duty cycles other than 50% and the pad's own delay
  were not analysed.
- The specification's arrival cap of 3.0 ns at the partitions' formatter
  output registers counts the chip's 2.6 ns output delay from the edge at
  the clk_seq pin, while the constraints count it from the mean arrival
  (section 4 above). Release 1.2 meets the second with 2.084 ns of setup
  slack flat at the formatter ports, and misses the cap by 0.129 ns
  (3.129 ns), since the partition's tree balances its ungated registers
  to those behind its local gates. Release 1.3 (run r28) meets both. The
  latest arrival is 2.767 ns, and the setup slack at the formatter
  outputs is 1.959 ns flat, the worst of the four copies fmt0 to fmt3.
  A chip that clocks the capture registers from the pad, not as section
  4 states, has 2.778 ns less (the mean clk_seq arrival of run r28) and
  misses by about 0.8 ns at the slow corner. The outputs reach the port
  about 5.51 ns after the edge at the clk_seq pin, and such a register
  needs them by 4.692 ns (Olesno-SEQ Specification, section 5.7). In
  release 1.5 (run r31) the latest arrival is 2.824 ns and the worst
  formatter output keeps 2.778 ns flat against a mean arrival of
  2.830 ns, so the outputs reach the port about 4.744 ns after the edge
  and such a register still misses, by about 0.05 ns.
- The kit's extra DRC rules are left out of the top's main sign-off
  configuration and run in a configuration of their own. On release 1.1
  they passed (run r19); on release 1.2 the run did not finish in the
  session of run r20, after seven of its nine reports, none with a marker.
  On release 1.3 (run r28) they passed in 57 minutes, with 4 M4.d
  markers inside partition outlines that only sign-off's cut-down copy
  holds (the shapes on the GDS meet the rule).
  Sign-off counts no DRC marker inside the outline of an SRAM or of a
  partition that passed its own DRC, and checks a copy of the layout in
  which those are black boxes cut down to part of their layers. In run r20
  and in run r28 the partition's wells report holds 516 NW.b1 markers
  inside the SRAM arrays, whose wells have no taps in that copy, and no
  other report of either level's main run holds a marker (``make
  drc-markers-LEVEL``).
  The kit's own nwell and metal tables on release 1.1's GDS found no
  marker (``make drc-kit-LEVEL``, run r19), and none on release 1.3's
  (run r28); they were not run on release 1.2's. The kit's full deck has
  not been run flat on the merged GDS. The strict antenna check of the
  top's GDS (``make antenna-strict``) passed on the release 1.3 GDS with
  no gate over the limits and no marker (run r28), as on release 1.2's
  (run r20), though on an earlier layout some gates of the top's own
  wiring came within 1% of the limit.
  Antennas across the block's edge rest on the chip's own diodes.
- On run r28's build ``make handoff`` passed, and ``make timing-reports``
  found every worst slack of each level, mode and corner within 10 ps of
  sign-off's (2.3 ps at most).
- Scan capture, at speed or slow, is not constrained, and no test patterns
  were generated.
- Orientations other than R0 were not built.
- The typical corner is timed at sign-off, but the flow repairs at the
  slow and fast corners only.
