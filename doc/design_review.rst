.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

==========================
Olesno-SEQ Design Review
==========================

1 Findings
==========

The plan of Olesno-SEQ was reviewed by reading, with concrete cases worked
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. A first review gave findings R1 to R9, and a second reading
of the plan and the interface datasheet gave S1 to S6. D1 and D2 came up
while the budgets of the Olesno-SEQ Specification were derived, and D3 while
its halt sequence was written. D4 came from the DRC reports of release
1.0, inside the SRAM outlines, where sign-off counts no marker. P1 to P4
came from a review of the power plan of release 1.2 against the released
RTL, scripts and run r19, and C1 to C3 from a review of the release 1.3
plan against the release 1.2 layout (run r20). The findings E1 to E4 of
the release 1.4 plan are given in section 3, and F1 to F5 of the release
1.5 plan in section 4. Sections
cited below are those of the
Olesno-SEQ Specification and the Olesno-SEQ Interface Datasheet.

Each finding is listed in the following table with its failing case, its
severity, the fix in the design and the test or run that covers it. The
results of those tests and runs are given in section 2.

==== ====================================== ====== ============================================ ============================
ID   Failing case                           Sev.   Fix                                          Covered by
==== ====================================== ====== ============================================ ============================
R1   With splits at the pair middles (995   high   The trunk is centred on the gate points,     trunk-arrival script on the
     and 2,975 um) the trunk arms are 103          with pair splits at 1,387 and 3,367 um, a    routed top at every corner,
     and 887 um, two repeater stages apart,        middle split at 2,377 um and four arms of    flat timing of the enable
     so the gate arrivals spread by 0.25 to        495 um. The sync controller, decision        paths
     0.30 ns against 0.25 ns.                      register and tables move to the middle
                                                   split, and the enable budget uses dL of
                                                   2.4 ns and OCV of 0.18 ns. Specification,
                                                   sections 4, 5.2 and 5.3.

R2   A fill word launched by an ungated tap high   Taps into partition k load only while en_k   test=halt_traffic
     at E4 needs partition edge E5, which          is 1, captures and fmtk_valid are qualified
     the gate removes, and frozen outputs          by q_k, no word is issued to a domain once H
     are taken again on each halted edge,          is set, and a match during a halt is
     giving a second halt after resume, a          recorded only. Interface Datasheet, sections
     repeated fail beat and fmtk_valid held        10 and 11.
     high.

R3   rst_seq_n alone returns the ingress    high   Each asynchronous FIFO and the time-load     test=reset_host,
     read pointer to 0 while the write             handshake is reset on both sides by either   test=reset_sync,
     pointer is at 5, so the host side             clock's reset and released through each      test=reset_seq, crossings
     accepts words during the reset and            side's synchronizer, and a side raises ready check
     five old words are decoded again after        or valid only once the other is out of
     it.                                           reset. Specification, section 3, and
                                                   Interface Datasheet, section 4.

R4   A word for a halted domain, or for one high   The decoder does not wait on a domain. The   test=link_block,
     with no free bank, at the head of the         host sends a bank only after a bank-free     refill_stall_cycles of
     ingress stops the decoder, so                 report, words for a domain that is halted,   test=workload
     host_rx_ready falls, the other domains        in reset or without a free bank are dropped
     run dry and a resume queued behind it         and counted, and top-level packets are
     deadlocks the block.                          always decoded. Interface Datasheet, section
                                                   5.

R5   After rst_sync_n alone the restarted   medium After rst_sync_n the time stays invalid      test=reset_sync
     time counter is marked valid at once,         until a new time has been loaded and has
     so an action aligned to T+200 waits           landed. Interface Datasheet, sections 4 and
     about a million cycles and the two            8.
     sites disagree.

R6   rst_host_n with host_tx_ready low      medium Fail collection stops while the egress write test=reset_host
     flushes fail records from the egress          side is in reset, and flushed records are
     FIFO without counting them, so a              added to the lost-record counter of their
     failing device can look clean.                domain. Interface Datasheet, sections 4 and
                                                   6.

R7   At R+1 the frozen pipeline plays on    medium The halt point is the oldest vector not      test=resume
     before a rollback arrives, a domain           compared by E4. Resume is a rollback with
     that rolls back restarts later than           fmt_valid low, then one RESTART that all
     one that does not, and responses that         resumed domains take on the same edge.
     return while the clock is stopped are         Interface Datasheet, section 10.
     lost.

R8   A bank plays in 1,925 ns and refills   medium Full rate is stated through preloaded banks  play_cycles_per_bank of
     in 2,560 ns, or 10,240 ns with four           (512 vectors) and loops, with a sustained    test=workload, test=underrun
     domains refilling, so the second bank         bound of about 1.33 n plus the round trip
     change underruns at a period of 1.0.          over 256 cycles per vector, and an underrun
                                                   shows as fmt_valid low and a count.
                                                   Specification, section 1, and Interface
                                                   Datasheet, section 13.

R9   A cell count taken at the first        medium FAIL_DEPTH is set at the first placed run    record in runs/ that sets
     synthesis has no clock tree (about 650        from the placed count plus a stated estimate FAIL_DEPTH, placed count at
     buffers a partition) and no SRAM hold         of the cells still to come, and both parts   the first full pass
     cells, so FAIL_DEPTH would be set 6 to        are recorded. Specification, section 2.
     9 steps too deep.

S1   A resumed partition plays stale        high   H drives the cmd_halt port register of the   test=resume
     vectors and makes false compares              partition directly. The register takes the
     before it can be told to flush,               halt at E4 and sets a hold flag that stops
     because its command tap loads only            playback, compare, match and history until
     while en_k is 1 and a flush command           RESTART. Fixed in the Interface Datasheet,
     takes effect at R+3.                          section 10.

S2   A halt in the middle of a bank refill  high   The fill pointer stays at the first missing  test=halt_traffic,
     loses vectors with no defined way to          word and later fills must continue there, a  test=reset_host
     recover them, and rst_host_n can flush        bank plays only when FULL, and BANK words
     a report that a bank is free.                 give the state and fill pointer of each bank
                                                   after each resume and after rst_host_n.
                                                   Fixed in the Interface Datasheet, sections
                                                   5, 6 and 10.

S3   An asynchronous reset of one clock     high   The running side learns of the other side's  test=reset_host,
     changes FIFO signals that running             reset only through its own synchronizer,     test=reset_sync,
     logic of the other clock samples, and         stops transfers first and then clears its    test=reset_seq
     rst_seq_n can drop host_rx_ready at           pointer synchronously. Fixed in the
     any point of the clk_host cycle.              Interface Datasheet, section 4.

S4   The response captured at the halt edge high   The halt point is the oldest vector whose    test=resume
     is neither compared before the halt           compare result was not stored or counted by
     nor played again after it.                    E4, and a slot and its bank are retired only
                                                   when all its vectors have been compared.
                                                   Fixed in the Interface Datasheet, sections
                                                   10 and 15.

S5   At the planned clock arrival the       high   clk_seq arrival at the formatter output      flat timing of the formatter
     formatter outputs miss the 2.6 ns             registers is capped at about 3.0 ns, and a   ports at both corners
     output delay, and the q_k register            copy of q_k in the strip above the partition
     that qualifies fmtk_valid sits in the         runs on an ungated branch under the same
     band 1,390 um below the formatter             cap. Fixed in the Specification, sections 4
     port.                                         and 5.7, as a layout requirement. Open until
                                                   the clock tree is built.

S6   After rst_seq_n alone the rest of a    medium A framer on the clk_host side, reset only by test=reset_seq
     host packet that was being received is        rst_host_n, discards the rest of the
     decoded as new packets.                       interrupted packet. Fixed in the Interface
                                                   Datasheet, section 4.

D1   With the arrival cap of S5 and the     low    The partition tree is planned at most 1.3 ns insertion-delay and skew
     skew limit of 0.6 ns, partition leaves        to the formatter output registers and at     scripts on the routed
     may be no later than 3.6 ns, while            most 1.9 ns to any leaf, which also keeps dL partition
     2.0 ns of partition tree gives 3.7 ns         under 2.4 ns. Fixed in the Specification,
     and 0.7 ns of skew from pin decode to         section 5.4.
     the formatter output registers.

D2   fmtk_cmp_data may change 0 ns after    medium The strip carries about five delay cells on  flat timing of the compare
     the clk_seq port edge, while the clock        each compare bit, counted in the FAIL_DEPTH  inputs at both corners
     reaches the partition input registers         estimate. At the slow corner they push the
     about 1.5 ns later at the fast corner,        data 0.1 to 0.5 ns past the 4.2 ns partition
     so hold fails by about 1.5 ns on all          budget, with about 2 ns of setup slack left
     128 compare inputs.                           flat. Specification, sections 2 and 5.8.
                                                   Open until the clock tree and the hold
                                                   repair of the top are built.

D3   The halt table of the Interface        low    The register that takes the halt at E4 is    test=resume
     Datasheet, section 10, sets the hold          the cmd_halt port register (Specification,
     flag at E4, while its text sets it at         section 4), and the hold flag follows at
     R+1 from the cmd_halt register, so an         R+1. Open until the table of the Interface
     assertion written from the table fails        Datasheet is corrected.
     on RTL written from the text.

D4   The two vector banks stood back to     high   The kit's SRAMs are not drawn to abut. The   floorplan check at both
     back (bank 1 in MX on bank 0 in R0,           stack keeps 2.25 um between the banks, the   levels (every pair of macros
     no gap). Their Metal2 line ends stood         least gap of any pair and orientation,       at least 2.25 um apart; the
     0.05 um apart against 0.21 um (M2.b),         derived from the kit's GDS and rules (make   release 1.0 stack in
     1,288 markers along the seam, and six         sram-gap). Outline and pins are unchanged.   tests/cases fails it), the
     more at the top. Sign-off leaves              Specification, section 6.                    partition's DRC reports
     markers inside an SRAM's outline
     uncounted, so both levels passed; a
     flat DRC of the chip reports them.

P1   The top's local gates use the regional high   The floorplan, trunk, flat-timing and trunk- make test-check-gates in CI
     gates' cell, and the flow found               measure scripts find the regional gates by   (four bad DEFs fail it), the
     regional gates by cell name: FIFO             instance path (u_trunk.g_gate[k]), and a     gate check on the placed and
     entry gates sort first, take the gate         check fails unless exactly four gates drive  final top, trunk report and
     points, and the floorplan stops on a          the partitions' clk_seq pins, one each and   flat timing of release 1.2
     fifth; the trunk would drive a                in order. Every local gate is written in the
     partition from a FIFO gate.                   RTL through the wrapper with scan_en on its
                                                   test enable.

P2   RUN at full rate with ROUND_TRIP 31    high   Valid and last bits of the expectation       make test-response-compare
     clears only the entry written at that         buffer stay plain flops with their clears;   in CI (RUN and STOP with
     edge if every entry is gated by its           only the 64 data bits of an entry are gated. fails in flight), the locked
     write select: up to 30 old vectors are        Specification, section 4.1.                  testbench
     compared after RUN. Opening every gate
     on a clear instead reloads the data,
     so a STOP with fails in flight
     compares against wrong expectations.

P3   ROUND_TRIP 0 counts as 1, and a read   medium The read index is the write pointer less     make test-response-compare
     at the write pointer less 0 returns           max(ROUND_TRIP, 1), modulo 31.               (ROUND_TRIP 0, 1 and 31
     the entry written 31 cycles before, so                                                     across pointer wraps; the
     every compare is against vector n -                                                        unit without the max fails)
     30. The locked testbench writes 2 to
     31 only.

P4   The top's tree pads each tap until the medium Trees balance on register clock pins through skew and port-register skew
     mean arrival of its leaves, which             the gates. At the top every local gate is    of release 1.2 at both
     stopped at the first non-buffer, meets        copied to drive at most 4 registers within   levels, the formatter clock
     the partition leaf target. A gate's           30 um, the tree builder counts the gate when cap
     clock pin counted as a leaf, so its           it balances, and the taps are balanced on
     registers came later by the gate and          registers through the gates, 0.15 ns ahead
     its subtree, about 0.70 ns of skew            of the partition leaves. Specification,
     against 0.6 ns.                               sections 4.1 and 5.4.

C1   The plan's limit of 0.25 ns from a     high   The limit is withdrawn. A gate, or a copy    clock_power_mw goal of the
     local gate to its last register               of it, drives a buffered subtree of at least top, sign-off's gating
     cannot be met, since the kit's gate           8 registers of its own group, and the        checks in both modes, skew
     cells have drive strength 1 and take          enable, balance and formatter registers are  measures and the formatter
     about 0.26 ns alone into eight flops.         held by their own checks. Specification,     clock cap in flat timing
     The top met it only by copying its 136        section 4.1.                                 (run r28)
     gates into 2,259, whose clock pins
     switch in every cycle, and its clock
     group rose from 16.28 to 23.27 mW.

C2   At the top a gate's tap cannot get     high   A local tap at each of the five trunk        skew within the top,
     less delay than the registers beside          points, drawn alike. Subtrees are built      port-register skew and skew
     it: each point had one leaf tap,              first, each gate is padded to the leaf       across the boundary at
     padded as a whole, so registers               target less its own delay, clk_host and      global route and in the
     behind subtrees of 0.48 to 0.72 ns            clk_sync get a gate branch at their port,    release 1.3 run
     land about 0.42 ns late and the top's         and tap padding counts ungated registers
     spread reaches about 0.78 ns against          only. Specification, section 4.1.
     0.6 ns. clk_host and clk_sync had no
     taps at all.

C3   Spare flops, the design's scan flop    medium Every script that picks flops by cell name   CI's flow through global
     with its clock tied low, stop the scan        or takes all registers leaves out the        placement with spares
     stitcher, fail the floorplan check's          ``spare_`` prefix, and the floorplan check's placed, the floorplan
     count of chained flops, and fail the          bad inputs include a spare flop on a chain   check's bad inputs, the
     clock arrival table, which finds a            and a design flop off every chain.           clock measures of the
     register pin with no clock.                   Specification, section 6.1.                  release 1.3 run
==== ====================================== ====== ============================================ ============================

2 Results
=========

The covering tests and runs gave the results in the following table. The
bench runs are those of the self-checking top-level testbench, all of which
pass; the sign-off runs and the project's own measures are recorded in
runs/.

==== ================================================================== ======
ID   Result                                                             State
==== ================================================================== ======
R1   Trunk arrivals at the four gates spread by 0.093 ns at the slow    closed
     corner (limit 0.25 ns), and the gate enable paths have 1.427 ns of
     setup slack flat, one cycle and no exception (own measures, run
     r19).
R2   test=halt_traffic passes: halts during a fill, a configuration     closed
     write, fail reads and consecutive matches.
R3   test=reset_host, test=reset_sync and test=reset_seq pass; the      closed
     crossings check of the top is in run r09.
R4   test=link_block passes, and refill_stall_cycles is 0.              closed
R5   test=reset_sync passes.                                            closed
R6   test=reset_host passes, with flushed records counted lost.         closed
R7   test=resume passes.                                                closed
R8   play_cycles_per_bank is 256 and test=underrun passes.              closed
R9   FAIL_DEPTH set to 16 from the first placed count (run r07).        closed
S1   test=resume passes, with comparator inputs driven to fail and      closed
     match patterns while halted.
S2   test=halt_traffic and test=reset_host pass.                        closed
S3   test=reset_host, test=reset_sync and test=reset_seq pass.          closed
S4   test=resume passes with round trips of 3, 7 and 12 cycles.         closed
S5   clk_seq reaches the formatter output registers at 2.968 ns at      closed
     most, under the 3.0 ns cap, and the strip copies of q_k lead the
     partition leaves: port-register skew 0.152 ns and skew within the
     top 0.254 ns at sign-off, formatter outputs met flat (run r19).
S6   test=reset_seq passes.                                             closed
D1   clk_seq insertion delay is 3.388 ns and partition skew 0.389 ns    closed
     at the slow corner (own measures, run r19).
D2   Hold at the compare inputs is met flat at the fast corner (own     closed
     measures, run r09).
D3   The table of the Interface Datasheet was corrected.                closed
D4   The vector banks stand 2.25 um apart; the floorplan check          closed
     passes at both levels and rejects the abutted stack. Sign-off's
     DRC reports hold no Metal2 marker, and the kit's own deck on the
     GDS finds no marker in the nwell and metal tables (run r19).
P1   make test-check-gates rejects its four bad DEFs (CI), and the      closed
     final top of run r20 passes the gate check: the four regional
     gates, one for each partition in order.
P2   make test-response-compare passes four seeds with RUN and STOP     closed
     while fails are in flight (CI), and the locked testbench passes
     on RTL and netlists (run r20).
P3   make test-response-compare covers ROUND_TRIP 0, 1 and 31 across    closed
     pointer wraps, and rejects the unit without the max at cycle 180.
P4   Skew within the top 0.364 ns (clk_seq, slow corner, own measure),  closed
     port-register skew 0.204 ns at sign-off, every top gate within
     0.25 ns of its registers (run r20). The formatter registers see
     their clock at 3.129 ns against the cap of 3.0 ns (run r20), a
     miss that release 1.3 closes (C1, Specification, section 5.7).
C1   The top's own clock group draws 11.976 mW against its goal of      closed
     16.28 mW with 146 local gates (136 and 10 copies of 9 of
     them), and the gate enables meet setup and hold in both modes
     at both levels at sign-off, the top's worst setup path ending
     at a gate (run r28). The formatter registers' clock is 2.767 ns
     at most against the cap of 3.0 ns, and flat timing passes on it
     (run r28, Specification, section 5.7). Both levels meet their
     release 1.3 power goals, the partition with 14.534 mW against
     14.760 mW and the top with 99.973 mW against 111.837 mW (run
     r28).
C2   Skew within the top 0.461 ns (clk_seq, slow corner, own measure;   closed
     clk_host 0.145, clk_sync 0.065 ns), across the boundary 0.400 ns,
     port-register skew 0.198 ns at sign-off (run r28); at global
     route on run r20's views 0.388 ns within and 0.596 ns across.
C3   CI's flow through global placement runs with the spares placed,    closed
     make test-check-spares rejects its 13 bad DEFs (a spare flop on a
     chain and a design flop off every chain among them), and the
     clock measures and the floorplan check of run r28 pass with 864
     and 1,224 spare cells.
E1   The frozen check of the change's sign-off passes 11 of 11 items:   closed
     TopMetal1, TopMetal2 and their vias 0 changes, base layers and
     placement 0 changes, 96 nets rerouted on Metal2 to Metal5
     (run r29).
E2   make signoff builds the start at 12 threads, and both final DEF    closed
     digests equal run r28's in run r29 and in a clean build of
     commit dfb6537; the start's top GDS equals release 1.3's layer
     by layer (run r29's build). make test-check-start rejects a DEF
     with one cell moved by one database unit (CI of release 1.4).
E3   Release 1.4's make signoff runs olesno_seq-eco as its third        closed
     sign-off, SIGNOFF PASS (run r29). The spare check with the
     stage's list passes the changed top, and make test-check-spares
     rejects a used spare left out of the list (CI).
E4   +test=halt_token sends bursts of 14, 16 and 18 TOKEN packets       closed
     ahead of a HALT, and its halt token reaches the sync bus on the
     patched RTL and the changed netlist; the run fails on release
     1.3's RTL (make test-eco1-run, in CI at release 1.4).
F1   The return is two bits a domain. The count assertions of           closed
     seq_host_ingress hold in the twelve runs of the testbench, its
     halt_token run and the seven runs of the extra bench in the
     simulator (RTL of commit 5244ff5), but no run makes the case.
F2   The Interface Datasheet, sections 5, 12 and 16, states the faster  closed
     decode and the host's DCFG rate. Nothing was simulated for it.
F3   dcfg_burst passes on the RTL and on the final netlists, and fails  closed
     in 40 of its 120 bursts on release 1.4's RTL (run r31). The
     longest wait seen in the simulator is 3 cycles.
F4   The ingress FIFO keeps its hold multiplexer, and sign-off's slack  closed
     check passes 45 of 45 items, the gating checks among them
     (run r31).
F5   The wait assertion (at most four cycles) holds in the same runs    closed
     as F1's, in which the longest wait is 3 cycles.
==== ================================================================== ======

3 Release 1.4 plan review
=========================

Release 1.4 is the layout of release 1.3 with ECO 1, a functional change
made in metal and vias alone. With SYNC_TX_ON_HALT set, a HALT command also
sends a halt token on the sync bus, and the token FIFO keeps its last entry
for tokens of 0x10 to 0x1F (Interface Datasheet, section 7).
Section 13 of the plan, which describes the change, was reviewed once, by
reading only, against the requirements, the whole plan, the released RTL,
testbench and scripts, the record of run r28 and the documentation of the
sign-off command. Four faults could be shown, and the plan now carries the
fix of each.

The findings are listed in the following table in the form of section 1,
and their results are given in section 2.

==== ====================================== ====== ============================================ ============================
ID   Failing case                           Sev.   Fix                                          Covered by
==== ====================================== ====== ============================================ ============================
E1   The ``[frozen]`` table of the plan     high   ``layers`` names TopMetal1, TopMetal2 and    the frozen check of the
     held unchanged the layers that the            their vias, which the change leaves alone.   change's sign-off run
     change must route on. The sign-off            ``base_layers`` and ``placement`` hold the
     command's ``layers`` names the layers         front end, and the ECO stage routes on
     whose wires, vias and fill must stay          Metal1 to Metal5.
     as they were, and the plan listed the
     signal metals and vias there. Wiring
     the input of a spare nand2 on Metal2
     and Via1 then fails the layer item for
     that net, as does every rerouted net,
     so the change could never pass.

E2   The start of the change, a rebuild of  high   The start is checked by the digests of the   the start check on a clean
     release 1.3, could not be matched by a        final DEF of both levels and by a            build, and its bad input
     GDS digest, and its thread count was          layer-by-layer comparison of the GDS that
     not pinned. The GDS is written with           must find no difference. The rule that
     the writer's default options, which           builds the start passes 12 threads itself.
     store the write time. An otherwise
     exact rebuild therefore gives a
     different digest, and the start check
     would stop every make. The tools run 4
     threads by default, while run r28 was
     built with 12.

E3   make signoff left the change out, and  high   make signoff builds the change and runs its  the release run of make
     the spare check rejected it. make             configuration as a third sign-off run. The   signoff, and a bad input of
     signoff must rebuild every level with         spare check reads the ECO stage's list of    the spare check with a used
     its ECOs, and no sign-off run would           used spares, holds every other spare to the  spare missing from the list
     have reported release 1.4. Folded in          tie rules, and fails on a used spare that
     as it stood, the change fails the             the list leaves out.
     spare check on the changed top at the
     cluster whose spare now drives a
     design net, against the rule of inputs
     tied, outputs open and no net shared
     with the design.

E4   A burst of TOKEN packets drops the new medium The last free entry is kept for a token of   the burst case of
     halt token. The 8 entries of the token        0x10 to 0x1F, and any other token is written +test=halt_token in the
     FIFO are written whenever one is free         only while at least two entries are free.    release 1.4 run
     and drained one a clk_sync cycle (20          The Interface Datasheet, sections 7 and 16,
     ns), while the host link can deliver a        states that two halt decisions within one
     TOKEN packet every 10 ns. The host            drain time of a full FIFO can still lose
     sends 12 TOKEN packets and then HALT          one, and gives the host's rule that avoids
     with mask 0x1 and SYNC_TX_ON_HALT set.        it.
     About 4 tokens have left, the FIFO is
     full, and token 0x11 is dropped while
     the earlier packets go out.
==== ====================================== ====== ============================================ ============================

The rest of section 13 was found sound. The change is local to the token
logic of the sync controller and the write enable of the token FIFO, and
needs no new register, because the request data of a HALT command already
reads 0x10 plus its mask. A HALT command and a TOKEN packet are never
decoded in one cycle, so the one-entry waiting register is enough, as it
is for match halts. External halts, the armed halt and
pending halts released after RESTART send no token, and nothing echoes
between the sites. The new enable term of the token register's clock gate
comes from the registers of the request stage through a few gates. The
``clock_tree`` item of sign-off follows only the clock input of a clock
gate, and a changed enable passes it. The LEF is written with its occupied
layers filled, and it stays equal to that of release 1.3. The configuration
of the change meets the lock by including the locked limits of the top.


4 Release 1.5 plan review
=========================

Release 1.5 gives the HALTED queue eight entries and each domain two DCFG
entries, which the decoder waits for (Olesno-SEQ Specification, section
11). Section 11 of the plan and the RTL change were reviewed once, by
reading only, against the requirements, the plan, the Interface Datasheet
and the RTL. Five faults could be shown. None loses a HALTED word or a
DCFG, and the plan and RTL now carry the fix of each.

The findings are listed in the following table in the form of section 1,
and their results are given in section 2.

==== ====================================== ====== ============================================ ============================
ID   Failing case                           Sev.   Fix                                          Covered by
==== ====================================== ====== ============================================ ============================
F1   A domain's entry drains to the tap in  medium config_release is two bits a domain, the     the count assertions of
     the cycle in which a credited DCFG of         sum of the drain and the drop, and the       seq_host_ingress in every
     the same domain is dropped at the             decoder subtracts both.                      run; no run makes the case
     entries (STOP, DCFG, HALT, RESUME, a
     word, DCFG, decoded back to back). The
     one-bit return counts the two as one,
     and the domain keeps one usable entry
     until reset.

F2   After a DCFG wait the words held       medium The Interface Datasheet, sections 5, 12      not tested
     behind it are decoded one per clk_seq         and 16, states the faster decode and its
     cycle. 80 TCFG packets behind 40              effect on the armed halt and on halt-token
     DCFGs of one domain hold the armed            spacing, and gives the host's DCFG rate (one
     halt back for about 70 cycles, and two        a domain in any four clk_host cycles) that
     HALT commands sent 200 ns apart on the        never makes the decoder wait.
     link reach the token FIFO one cycle
     apart, so the second halt token is
     dropped.

F3   Section 5 of the Interface Datasheet   low    Section 5 states the wait, at most four      test=dcfg_burst,
     and design review R4 say that the             cycles and never on a halted or resuming     test=link_block, the wait
     decoder never waits on a domain, and          domain, and the drop window of a DCFG from   assertion
     that a DCFG is judged at the cycle in         the cycle before the decoder takes it to two
     which the decoder takes it. A DCFG            cycles after.
     now waits on a running domain, and one
     decoded in the cycle after resuming
     ends is still dropped.

F4   The ingress FIFO kept its read clock   low    The ingress FIFO keeps its hold multiplexer  sign-off's slack and gating
     gate although rd_ready now comes from         (GATE_READ 0), as the egress FIFO does.      checks of the release run
     the decoder's wait, so the gate's
     enable ran through the wait logic and
     the FIFO's output pipeline.

F5   The plan's reason for the wait bound   low    The bound is restated from the entry's       the wait assertion in every
     was false: host RUN, STOP and RUN             timing: the oldest DCFG reaches its entry    run
     decoded back to back and a sequencer          before any later host command reaches the
     START hold a tap for four cycles in a         tap, so it drains within one command cycle,
     row, not two.                                 and a DCFG waits at most four cycles.
==== ====================================== ====== ============================================ ============================

The rest of the change was found sound. Each HALTED word sets D on a
domain whose D was clear, and while HALTED words wait only one resume can
start, so eight entries hold with a resume in progress, pending halts,
merged decisions, external halts, the armed halt, match halts and a stall
by rst_host_n. The drop kind 0 is ignored by the sync controller and the
tables and counted once. The counts, the entries and the returns share
rst_seq_n, and a DCFG held at the FIFO head is flushed by rst_host_n like
any other word. The decoder never waits on a halted or resuming domain for
more than the one cycle by which it reads that state late, and nothing
that drains an entry needs a word behind the waiting DCFG. DCFGs of one
domain reach the partition in link order, and in the same order against
its host RUN and STOP as before. Both entries drain between ROLLBACK and
RESTART.
