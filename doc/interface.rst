.. ===========================================================================
.. interface.rst : ports, packets, registers and behaviour at the ports
.. ===========================================================================

================================
Olesno-SEQ Interface Datasheet
================================

1 Design
========

Olesno-SEQ plays test vectors for one test site in four domains. Each domain
is a copy of the partition ``seq_domain`` and drives 16 device pins through
its own formatter port. The top level ``olesno_seq`` takes vector loads,
configuration and commands from the host link, runs one sequencer program
per domain from its branch and subroutine tables, and stops communicating
domains on a common clock edge through four regional halt gates.

This document states what is seen at the ports and at the registers, fully
enough to verify the design from it. Where two requests can meet on one
address or resource, it gives the outcome, or says that the order is free.
Time is counted in cycles of the clock named with each rule.

This datasheet describes release 1.4, which is the layout of release 1.3
changed by ECO 1 in metal and vias alone. ECO 1 changes the halt tokens sent
on the sync bus and the write rule of the token FIFO toward it (section 7).
In every other respect release 1.3 behaves as this datasheet states.

2 Top-level ports
=================

The ports of ``olesno_seq`` are listed in the following table. k is the
domain number, 0 to 3. All data ports are sampled or launched on the rising
edge of their clock.

==================== ===== ====== ========== ==================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== ==================================
clk_seq              in    1      ..         sequencing clock, 133 MHz
clk_host             in    1      ..         host link clock, 100 MHz
clk_sync             in    1      ..         backplane time base clock, 50 MHz
rst_seq_n            in    1      async      reset of the clk_seq logic
rst_host_n           in    1      async      reset of the clk_host logic
rst_sync_n           in    1      async      reset of the clk_sync logic
host_rx_data         in    64     clk_host   host to block word
host_rx_valid        in    1      clk_host   word on host_rx_data is valid
host_rx_ready        out   1      clk_host   block takes the word this cycle
host_tx_data         out   64     clk_host   block to host word
host_tx_valid        out   1      clk_host   word on host_tx_data is valid
host_tx_ready        in    1      clk_host   host takes the word this cycle
sync_rx_token        in    8      clk_sync   token from the backplane
sync_rx_valid        in    1      clk_sync   token is valid this cycle
sync_tx_token        out   8      clk_sync   token to the backplane
sync_tx_valid        out   1      clk_sync   token is valid this cycle
fmtk_pin_code        out   64     clk_seq    16 pins of 4-bit formatter codes
fmtk_tset            out   4      clk_seq    timing set of the vector
fmtk_valid           out   1      clk_seq    a vector is presented this cycle
fmtk_cmp_data        in    32     clk_seq    comparator outputs, 2 per pin
scan_en              in    1      ..         scan shift enable, 0 in use
scan_in              in    20     ..         scan chain inputs
scan_out             out   20     ..         scan chain outputs
==================== ===== ====== ========== ==================================

A transfer on the host link takes place in a cycle in which valid and
ready are both 1. The block never makes host_tx_valid fall, nor changes
host_tx_data, while a word waits for host_tx_ready. The sync bus has no
ready: a token is taken in every clk_sync cycle in which its valid is 1.

Scan chains 0 to 15 belong to the partitions (chain 4k + i is chain i of
domain k), chain 16 and 17 to the top's clk_seq registers, chain 18 to its
clk_host registers and chain 19 to its clk_sync registers. scan_en must be 0
in functional use.

3 Partition ports
=================

The ports of ``seq_domain`` are listed in the following table. Every input
except the clock and scan_en is registered inside the partition next to its
pin, and every output comes from a register next to its pin. rst_n is
released synchronously to clk_seq by the top and acts as an asynchronous
reset inside the partition.

================ ===== ====== ==========================================
Port             Dir   Width  Function
================ ===== ====== ==========================================
clk_seq          in    1      gated clk_seq from the domain's regional gate
rst_n            in    1      reset, active low
scan_en          in    1      scan shift enable
scan_in          in    4      scan chain inputs
scan_out         out   4      scan chain outputs
fmt_pin_code     out   64     formatter pin codes
fmt_tset         out   4      timing set
fmt_valid        out   1      vector valid
fmt_cmp_data     in    32     comparator outputs
vq_valid         in    1      fill word valid
vq_bank          in    1      bank of the fill word
vq_addr          in    8      address of the fill word
vq_data          in    64     fill word
cmd_valid        in    1      command valid
cmd_op           in    4      command code (section 9)
cmd_arg          in    48     command argument
cmd_halt         in    1      the domain's halt condition, from the top
evt_match        out   1      one-cycle pulse: a response matched
evt_slot_free    out   1      one-cycle pulse: a segment slot was retired
evt_bank_free    out   1      one-cycle pulse: a bank was released
evt_bank_id      out   1      bank released with evt_bank_free
evt_ready        out   1      one-cycle pulse: rollback is done
evt_underrun     out   1      one-cycle pulse: a vector was due and none was ready
evt_fail_lost    out   1      one-cycle pulse: a fail record was lost, FIFO full
fail_pop         in    1      remove the beat on fail_data
fail_valid       out   1      fail_data holds a beat
fail_data        out   32     beat of the oldest fail record
fail_last        out   1      the beat is the second of its record
================ ===== ====== ==========================================

The partition sees a cycle only when its regional gate passes a clock
edge. Every pulse and every transfer on these ports is counted in partition
edges. The edge of each event is given with its cause (sections 9 and 13 to
15). The top takes each event and fail beat exactly once (section 11).

4 Clocks and resets
===================

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released synchronously in its own clock domain through a
two-flop synchronizer. The clk_seq reset reaches the four partitions as a
registered signal, so the top and all four domains leave reset on the same
clk_seq edge.

The following table gives the state after each reset alone, and what the
other domains see. "Flushed" means that every word held in the FIFO is
discarded and its pointers on both sides return to zero.

============ ==============================================================
Reset        Effect
============ ==============================================================
rst_seq_n    All sequencing logic is reset. Every regional gate is open.
             Every domain is idle with both banks free, fill pointers at 0
             and all counters at 0. The time in clk_seq is invalid until
             a time load has landed (section 8). All four asynchronous
             FIFOs are flushed. host_rx_ready,
             host_tx_valid and sync_tx_valid are 0 from the first clk_host
             or clk_sync edge at which the synchronized reset state is seen,
             and stay 0 until the clk_seq side is out of reset and its
             release has been seen through a synchronizer.
rst_host_n   host_rx_ready and host_tx_valid are 0. Both host FIFOs are
             flushed. A packet that was partly received is dropped and
             adds one to the dropped counter of its domain (of domain 0 for
             a top-level packet). Fail collection
             stops while the egress FIFO is in reset, and every fail record
             flushed from it is added to its domain's lost record counter.
             Playback and sequencing go on.
rst_sync_n   Both token FIFOs are flushed, sync_tx_valid is 0, and the time
             in clk_seq is invalid until a new time value has been loaded
             from the sync bus and has landed (section 8). Playback goes on,
             and sequencer instructions that wait on time wait.
============ ==============================================================

A side that keeps running sees the other side's reset only through its own
two-flop synchronizer. It first stops transfers (ready or valid 0) and then
clears its own pointer synchronously, so no running register samples a
signal that an asynchronous reset changes. Each side raises ready or valid
only when a synchronizer shows that the other side is out of reset.

After rst_seq_n, and after rst_host_n, the block sends a BANK_STATE word
(section 6) for each bank of each domain.

Packet framing on the clk_host side is reset only by rst_host_n. When the
clk_seq side returns from a reset, the clk_host side discards the rest of
the packet that was being received, and the first word it passes on is the header of the next packet. A word whose
transfer was seen on the link is therefore either decoded in its packet or
dropped with its whole packet.

5 Host ingress packets
======================

The host sends packets of 64-bit words. The first word is the header, and
bits 63:60 give its type. Fields that are not named are ignored and should
be 0.

========== ====== =========================================== ============
Type       Words  Header fields                               Scope
========== ====== =========================================== ============
0x1 VLOAD  1 + n  57:56 domain, 48 bank, 47:40 start address,  domain
                  39:32 n - 1 (1 to 256 data words follow)
0x2 DCFG   1      57:56 domain, 47:40 register, 39:0 value     domain
0x3 TWRITE 2      48 table (0 branch, 1 subroutine),           top
                  47:40 index; one data word follows
0x4 TCFG   1      47:40 register, 39:0 value                  top
0x5 CMD    1      51:48 domain mask, 43:40 command            top
0x6 TOKEN  1      7:0 token to send on the sync bus            top
others     1      none; the word is ignored                   top
========== ====== =========================================== ============

The CMD codes are given in the following table. A command applies to every
domain whose mask bit is 1.

==== ========= ===========================================================
Code Name      Action
==== ========= ===========================================================
0    RUN       Starts the domain's program at its START_PC. The partition
               is cleared of segments, its vector number returns to 0, and
               the sequencer fetches the first instruction.
1    HALT      Sets the domain's halt condition (section 10). With
               SYNC_TX_ON_HALT set and a mask other than 0, the command
               also sends a halt token on the sync bus (section 7).
2    RESUME    Resumes halted domains (section 10).
3    STATUS    Sends the domain's five STATUS words and two BANK_STATE
               words.
4    STOP      Stops the domain's program. Queued segments are discarded,
               playback stops, and no DONE word is sent.
==== ========= ===========================================================

Other codes are ignored. Top-level packets (TWRITE, TCFG, CMD, TOKEN) are
always decoded, whatever state the domains are in.

Domain packets (VLOAD, DCFG) are decoded without waiting on a domain that
is halted or resuming, and a VLOAD word never waits. A DCFG waits at the
head of the ingress FIFO while two earlier DCFGs of its domain have not
yet gone to the partition, at most four clk_seq cycles (section 16), and
the words behind it wait with it. Once it goes on, the words held behind
it are decoded one per clk_seq cycle, faster than the link delivers them.
A host that sends at most one DCFG of a domain in any four clk_host cycles
never makes the decoder wait. A data word of a VLOAD, or a DCFG, is
dropped, and counted in the domain's dropped counter, when any of these
holds at the time the decoder takes it: the domain's halt condition is
set, the domain is halted or resuming (section 10), or, for a VLOAD, the
word does not continue the bank's fill (its address differs from the
bank's fill pointer, or the bank is FULL). For a DCFG that time runs from
the cycle before the decoder takes it to two cycles after, when it reaches
the domain's entries. A dropped VLOAD header is not counted, its data
words are.

Each bank of each domain has a state and a fill pointer, kept by the top.

======== ==================================================================
State    Meaning
======== ==================================================================
FREE     Fill pointer 0. Entered at reset and when the partition releases
         the bank. A BANK_STATE word reports the change. RUN and STOP
         release no bank (section 9), so a bank whose segments they
         discard stays FULL until a segment that plays it with release
         set retires.
FILLING  Words 0 to fill pointer - 1 are loaded.
FULL     All 256 words are loaded. Only a FULL bank is played.
======== ==================================================================

A VLOAD data word that is accepted is written at the bank's fill pointer,
which then advances by one. After word 255 the bank is FULL. The host may
send a bank in several packets, each starting at the current fill pointer.
A fill and a playback never meet on one bank, because a bank is played only
when FULL and filled only when not FULL.

A TWRITE in the cycle in which a sequencer fetches from the same table is
written first, and the fetch follows in a later cycle; the fetch reads the
new word if its index is the one written. A TWRITE to an entry that a
running program uses is allowed, and the program sees the new word from
its next fetch of that entry.

When several sequencers request a fetch from one table in the same cycle,
one fetch is served in each cycle, in round-robin order. The first choice
after rst_seq_n starts at domain 0, and each later choice starts at the
domain after the one served last.

6 Host egress words
===================

The block sends single 64-bit words. Bits 63:60 give the type and bits 59:58
the domain, where the type has one.

=========== ========================================================= =======
Type        Fields                                                    Domain
=========== ========================================================= =======
0x1 FAIL_V  31:0 vector number of a fail record                       yes
0x2 FAIL_B  31:0 compare-fail bits of the same record                 yes
0x3 BANK    48 bank, 47:46 state (0 FREE, 1 FILLING, 2 FULL),         yes
            8:0 fill pointer (0 to 256)
0x4 MATCH   33 recorded only (a halt was pending or in force),        yes
            32 time valid, 31:0 time
0x5 HALTED  51:48 domains halted by this decision, 32 time valid,     no
            31:0 time
0x6 RESUMED 51:48 domains that took the start command                 no
0x7 STATUS  55:52 counter number, 31:0 value                          yes
0x8 TOKEN   7:0 token received from the sync bus                      no
0x9 DONE    none: the domain's program reached STOP, while up to      yes
            four segments may still play and be compared (section
            12)
=========== ========================================================= =======

Bits that no field of the word's type names are sent as 0.

A fail record is sent as FAIL_V followed at once by FAIL_B, with no other
word between them. Records of one domain leave in the order of their
vector numbers. The order of words of different sources is free, except as
stated in sections 10 and 11.

The five counters of each domain, in STATUS order, are given in the
following table. Each is 32 bits, counts up, saturates at its maximum, and
is cleared by rst_seq_n alone.

=== ================ =====================================================
No  Counter          Counts
=== ================ =====================================================
0   dropped          VLOAD data words and DCFG packets dropped (section 5),
                     and packets cut by a reset (section 4)
1   underruns        partition cycles in which a vector was due and none
                     was ready (evt_underrun)
2   fail records     fail records sent on the egress link
3   lost records     fail records lost to a full partition FIFO, or
                     flushed from the egress FIFO by rst_host_n
4   matches          responses that matched
=== ================ =====================================================

7 Sync bus tokens
=================

Received tokens cross into clk_seq through an 8-entry FIFO and are taken in
arrival order. A token is taken from it in every clk_seq cycle, so the FIFO
does not overflow.

============ ===============================================================
Token        Action
============ ===============================================================
0x10 to 0x1F External halt. Bits 3:0 are a domain mask, whose halt
             conditions are set (section 10).
0xF0         Time load. The next four tokens are the new time, least
             significant byte first (section 8).
others       Sent to the host as a TOKEN word.
============ ===============================================================

Tokens sent come from TOKEN packets (section 5) and from halt decisions
(section 10). A halt token is 0x10 plus a domain mask. The other test site
of the die takes it as an external halt and stops the domains of its mask
as well. Halt tokens are sent only while SYNC_TX_ON_HALT is set (section
12). The sources of a halt and the halt token that each sends are given in
the following table.

=========================== ================================================
Halt source (section 10)    Halt token sent
=========================== ================================================
HALT command, mask not 0    0x10 plus the command's mask, in the clk_seq
                            cycle in which the command is decoded, whatever
                            the state of the domains that it names (running,
                            idle, halted or resuming)
HALT command, mask 0        none
match that halts            0x10 plus the union of the halting groups, at
                            E3 with the halt condition. A match of a
                            domain whose HALT_ON_MATCH bit is 1 sends it
                            also when its HALT_GROUP is 0, and the token is
                            then 0x10.
external halt token         none, because the token came from the other
                            site and an echo would bounce between the sites
armed halt time             none, because the halt fires in both sites from
                            the same time base
release of a pending halt   none, because a HALT command or a match sends
                            its token when it arrives, not when its halt is
                            released
=========================== ================================================

A HALT command and matches that halt in the same clk_seq cycle make one halt
decision, which sends one token, 0x10 plus the union of the command's mask
and the halting groups. An external halt or the armed halt in that cycle
adds nothing to the token.

Tokens leave through an 8-entry FIFO, which is written with at most one
token a clk_seq cycle and sends one token a clk_sync cycle (20 ns). The
last free entry is kept for a token of 0x10 to 0x1F, whether a halt token
or one from a TOKEN packet. Any other token is written only while at least
two entries are free, and is dropped otherwise. A token of 0x10 to 0x1F is
dropped only when it finds the FIFO full. The order of the tokens sent, and
the one case in which a halt token can be lost, are given in section 16.

Halt tokens for HALT commands and the kept entry of the FIFO apply from
release 1.4. Release 1.3 sends a halt token for matches that halt only, and
writes any token into the FIFO while an entry is free.

8 Time base
===========

The time is a 32-bit count of clk_sync cycles, kept in clk_sync and carried
into clk_seq as a Gray code through a two-flop synchronizer. It counts up by
one in each clk_sync cycle and wraps.

The time in clk_seq is invalid after rst_sync_n and after rst_seq_n, and
stays invalid until a time load has landed. A time load (token 0xF0 and
four bytes) sets the count in the clk_sync cycle after the last byte is
taken, and a handshake then tells clk_seq that the count has jumped. The
clk_seq side marks the time invalid when the load request arrives, takes
the new count, marks it valid, and acknowledges. A second load that arrives
before the acknowledgement is applied after it. A load taken on the sync
bus while rst_seq_n alone is asserted is not dropped. It sets the count in
clk_sync and lands after the reset, as does a load that was not yet
acknowledged when the reset began. While the time is invalid, no
time-aligned action fires, and MATCH and HALTED words carry time valid 0.

Time comparisons take the difference (time - T) as a signed 32-bit number.
"Time has reached T" means that the time is valid and that difference is 0
or more.

9 Domain commands and registers
===============================

The top sends commands to a partition on cmd_op and cmd_arg. A command
that the partition's port register takes at edge s acts at edge s + 1. The
host reaches a partition's configuration registers through DCFG packets,
which arrive as CFG commands.

=== ========= ===============================================================
op  Name      Action in the partition
=== ========= ===============================================================
0   none      no action
1   CFG       Writes cmd_arg[39:0] to the register at cmd_arg[47:40].
2   PLAY      Appends a segment (layout below) to the partition's ring of
              four slots.
3   RUN       Empties the ring and drops the vectors already issued, which
              are neither presented nor compared. Clears the fail FIFO
              without counting its records, clears the hold flag and the
              gate wait, and sets the vector number to 0.
4   START     Ends the wait of a gated segment.
5   ROLLBACK  Restores the halt point (section 10) and pulses evt_ready
              from edge s + 3.
6   STOP      With cmd_arg[0] = 0, empties the ring and stops issue at the
              edge at which it acts. Vectors already issued are still
              presented and compared, and their fail records are kept.
              With cmd_arg[0] = 1, lets the ring play out and then stops.
7   RESTART   Clears the hold flag and restarts the period generator.
=== ========= ===============================================================

Neither RUN nor STOP retires the segments that it discards, so their banks
are not released (section 5).

The PLAY argument has the layout below, which is also bits 47:0 of a PLAY
instruction (section 12).

======= ========= ========================================================
Bits    Field     Meaning
======= ========= ========================================================
47      gated     wait for START before the segment's first vector
46      release   release the bank when the segment is retired
45      bank      bank to play
44:37   start     first address
36:29   last      last address; addresses run up from start, modulo 256
28:13   passes    number of passes through start to last; 0 counts as 1
12:9    tset      timing set of every vector of the segment
======= ========= ========================================================

The partition's configuration registers are given in the following table.
A value wider than the register is cut to its low bits, and a write to an
address that the table does not list is ignored.

========= =============== ====== ================ ========================
Address   Register        Bits   Reset            Function
========= =============== ====== ================ ========================
0x00-0x0F TSET_PERIOD[i]  40     0x00_0001_0000   vector period of timing
                                                  set i, 24.16 clk_seq
                                                  cycles; below 1.0 counts
                                                  as 1.0
0x10      ROUND_TRIP      5      1                cycles from a vector's
                                                  presentation to its
                                                  response, 1 to 31; 0
                                                  counts as 1
0x11      PIN_ENABLE      16     0xFFFF           pin p is driven and
                                                  compared when bit p is 1
0x12      CMP_MASK        32     0                comparator bit b is not
                                                  compared when bit b is 1
0x13      MATCH_MASK      32     0                bits that take part in a
                                                  match
0x14      MATCH_VALUE     32     0                value to match
0x15      MATCH_ENABLE    1      0                matches are detected
========= =============== ====== ================ ========================

A CFG write that the port register takes at edge s is written at s + 1.
TSET_PERIOD, PIN_ENABLE and CMP_MASK apply to the vectors issued from edge
s + 2 on, which are presented from edge s + 6 on (section 13), and earlier
vectors keep the old value. MATCH_MASK, MATCH_VALUE and MATCH_ENABLE apply
to the compares registered from edge s + 2 on (section 14), whichever
vector they belong to. ROUND_TRIP must only be changed while the domain is
idle.

START ends the wait of the oldest gated segment in the ring that has not
started. A START that arrives before that segment reaches the head of the
ring is kept for it, and a START with no such segment in the ring is
dropped. A segment that has started keeps that mark, so a replay after
rollback does not wait again. ROLLBACK always comes before RESTART; the
sequencer never sends RESTART alone.

10 Halt and resume
==================

Each domain k has a halt condition H[k] and a halt decision D[k] at the top.
The regional gate of domain k passes clock edges while D[k] is 0. H[k] is
set by any of these, and stays set until a RESUME of domain k:

- a match of a domain j whose HALT_ON_MATCH bit is 1, where bit k of
  HALT_GROUP[j] is 1, unless the match is recorded only (below);
- a HALT command whose mask has bit k;
- an external halt token whose mask has bit k;
- the armed halt time (TCFG 0x09 and 0x0A) reached, with bit k in its mask.

Sources that set halt conditions in the same clk_seq cycle make one halt
decision, which one HALTED word reports.

A match is registered in the response compare of its domain at edge E0. The
halt then runs as follows, and E4 is the last edge that every domain in the
group receives, the same edge in all of them.

==== ================================================ ================
Edge Register                                         Level
==== ================================================ ================
E0   match register                                   partition
E1   evt_match output register                        partition
E2   match capture register                           top
E3   halt condition H                                 top
E4   halt decision D, and the cmd_halt port register  top, partition
==== ================================================ ================

The partition registers cmd_halt at E4, the last edge it receives, and sets
its hold flag. While the hold flag is set the partition issues no vector,
fmt_valid is 0, and the compare, match, fail and history logic is stopped.
The hold flag is cleared only by RESTART or RUN.

A match of domain j is recorded only when, at the top cycle in which it is
captured, H or D is already set for domain j or for any domain of
HALT_GROUP[j], or domain j is between a RESUME and its RESTART. It is
counted and reported as a MATCH word with "recorded only" set, and sets no
halt condition. A match of a domain whose HALT_ON_MATCH bit is 0 is always
counted and reported, with "recorded only" 0.

The halt point of a domain is the vector number of its oldest vector whose
compare result had not been stored or counted by E4. Every vector before
the halt point was fully compared before the halt, and every vector from the
halt point on is played again after resume. Responses that return while the
clock is stopped are lost. A fail record is stored for a vector before the
halt point only.

A HALTED word reports each new halt decision, with the domains that it
stops and the time. With SYNC_TX_ON_HALT set, a HALT command with a mask
other than 0 and a match that halts also send a halt token on the sync bus
(section 7). A HALT command sends it even when it stops no domain and no
HALTED word is sent.

A RESUME whose mask names no halted domain does nothing and sends no word.
Any other RESUME takes the domains of its mask that are halted (others are
left alone) and runs these steps:

1. H and D of those domains are cleared at edge R. Their gates open while
   the clock is low, and R+1 is their first edge.
2. Each such domain gets ROLLBACK. Its partition empties its playback
   pipeline and compare delay line with fmt_valid 0, reads its halt point
   from the rollback buffer, sets its playback position and vector number to
   the halt point, and pulses evt_ready.
3. When every domain of the resume has pulsed evt_ready, all of them get
   RESTART at the same edge. The next vector of each is its halt point. A
   RESUMED word names them, and each gets two BANK_STATE words.

A HALT, match, external halt or armed halt aimed at a domain that is
resuming, between R and its RESTART, is kept pending and sets H in the
cycle after the RESTART has been sent. The HALTED word of a pending halt
carries the time of the cycle in which it sets H. A RESUME that arrives
while another resume is in its steps waits for it, and RESUMEs that wait
for the same resume are taken together as one resume, with one RESUMED
word.

The partition's port register for cmd_halt is loaded at every edge. At E4
it takes the 1 of H, so from the domain's next edge (R+1) the partition is
frozen: its logic sees freeze = cmd_halt register OR hold flag, and the hold
flag is set from the cmd_halt register at that edge.

11 Transfers across a partition boundary
=========================================

Let en[k] be 1 - D[k], and q[k] a top register that holds en[k] one clk_seq
cycle later. q[k] is 1 exactly in the top cycles that follow an edge that
partition k received.

========================== ==============================================
Direction                  Rule
========================== ==============================================
fill, command and halt     A tap loads a new word only while en[k] is 1,
taps into partition k      and otherwise holds it. No new word is issued
                           to a domain once H[k] is set.
``evt_`` and ``fail_``     A capture register loads only while q[k] is 1,
captures from partition k  so each pulse and each beat is taken once.
fmtk_valid                 fmt_valid AND q[k], so the formatter sees each
                           vector valid exactly once, and valid 0 while
                           the domain is halted.
========================== ==============================================

A word that waits at a tap when H[k] is set stays in the top until the halt
ends. It is issued from the cycle after R, in the tap's order with the
ROLLBACK (section 16), and reaches the partition before its RESTART, so it
acts before the domain's next vector.

The top pulls fail beats with fail_pop, a one-cycle pulse. cmd_halt comes
straight from the H register with no tap, so that the partition registers
it at E4.

The partition registers fail_pop at its next edge. If fail_valid was 1, its
``fail_`` output registers show the following beat (or fail_valid 0) from the
edge after that. The top therefore issues a pop only after it has captured
a beat, and does not look at ``fail_`` again until it has counted three q[k]
cycles after the pop left its tap. A record's two beats go to the egress
FIFO together, as FAIL_V and FAIL_B, when it has room for both. Collection
serves the domains in turn, and stops while the host side of the egress
FIFO is in reset.

12 Sequencer
============

Each domain runs a program of 64-bit instructions from the branch table,
with one level of subroutine call into the subroutine table. Bits 63:60
give the opcode.

==== =========== ============================================================
Op   Name        Action
==== =========== ============================================================
0x0  STOP        Ends the program. A DONE word is sent when it is reached,
                 while up to four segments may still play and be compared.
0x1  PLAY        Sends bits 47:0 to the partition as a PLAY command once the
                 partition has a free slot and the named bank is FULL, then
                 goes on.
0x2  JUMP        Goes to bits 7:0 in the same table.
0x3  CALL        Saves the return point and goes to bits 7:0 of the
                 subroutine table. A CALL inside a subroutine replaces the
                 saved return point.
0x4  RET         Goes to the instruction after the saved return point, in
                 the branch table.
0x5  WAIT_TIME   Waits until time has reached bits 31:0, then sends START
                 to the domain and goes on.
0x6  BR_MATCH    If the domain has matched since its last BR_MATCH or RUN,
                 clears that flag and goes to bits 7:0 in the same table;
                 otherwise goes on.
==== =========== ============================================================

DONE does not mark the end of playback, which the host sees from the
banks. When the program's last segment releases its bank, the BANK_STATE
word that reports that bank FREE follows the last compare, and fail records
of the program can still follow that word. A RUN before the last compare
cuts the segments still playing, and the fail records still in the
partition's fail FIFO are cleared without being counted anywhere (section
9).

A PLAY checks only that its bank is FULL when it is sent. A program must
therefore release a bank on the last segment that plays its content: a
PLAY queued behind a segment that releases the same bank plays the old
content, and may meet the refill that the release invites.

Other opcodes go on to the next instruction. A program counter that passes
255 wraps to 0. Domains whose WAIT_TIME instructions wait for the same time
get their START on the same clk_seq edge. A domain that is halted does not
advance its program.

The top's configuration registers are given in the following table. A
TCFG write to an address that the table does not list is ignored, and a
value wider than its register is cut to its low bits, as in the partition
(section 9).

======== =============== ===== ===== =========================================
Address  Register        Bits  Reset Function
======== =============== ===== ===== =========================================
0x00-03  START_PC[k]     8     0     first instruction of domain k
0x04-07  HALT_GROUP[k]   4     1<<k  domains halted by a match of domain k
0x08     HALT_ON_MATCH   4     0     domains whose matches halt
0x09     HALT_TIME       32    0     time of the armed halt
0x0A     HALT_ARM        5     0     bit 4 arms; bits 3:0 are the mask; the
                                     arm clears when the halt fires
0x0B     SYNC_TX_ON_HALT 1     0     send halt tokens for HALT commands
                                     and for matches that halt (section 7)
======== =============== ===== ===== =========================================

A TCFG packet writes its register at the clk_seq edge that ends the cycle
in which it is decoded. Packets are decoded in link order, at most one in a
clk_seq cycle, so of two writes to one register the later value stays.
Writes to different registers do not interact, except through the armed
halt.

The armed halt falls due when bit 4 of HALT_ARM is 1 and the time has
reached HALT_TIME (section 8). It fires in the first cycle from then on
that is not held back. A cycle is held back when a TCFG packet to any
address is decoded in it, or when a write to HALT_TIME or HALT_ARM was
decoded in the cycle before. The time is compared in a register, and these
held cycles make every decision use the values of the latest writes. When
the halt fires, the domains of its mask get their halt condition (section
10) and bit 4 is cleared. Domains of the mask that are already halted are
left as they are, and a firing that stops no domain sends no HALTED word.
A TCFG packet and the firing never fall in one cycle, so the clearing never
overwrites a write to HALT_ARM.

The outcomes of TCFG packets that meet on the armed halt are given in the
following table. A gap is the number of clk_seq cycles from the decoding of
one packet to that of the next. The link does not fix it, because every
word crosses from clk_host through a synchronizer.

=============================== ===========================================
Packets, in link order          Outcome
=============================== ===========================================
HALT_TIME while bit 4 is 0,     The halt fires when the time reaches the new
then HALT_ARM with bit 4 set    HALT_TIME, whatever the gap. If that time
                                has already been reached, the halt fires as
                                soon as the HALT_ARM write no longer holds
                                it back.
HALT_ARM with bit 4 set, then   The order is not free. If the old HALT_TIME
HALT_TIME                       has been reached, the halt fires on it
                                unless the gap is one or two cycles.
                                HALT_TIME must therefore be written first.
HALT_TIME while bit 4 is 1      The new value replaces the old for every
                                decision from the packet's cycle on. The
                                halt fires on the old value only if it
                                fired in an earlier cycle.
HALT_ARM with bit 4 clear,      The armed halt is cancelled, unless it
while bit 4 is 1                fired in an earlier cycle.
other TCFG packets while the    The halt fires in the first cycle in which
halt falls due                  no TCFG packet is decoded. At the full rate
                                of the link such a cycle comes within a few
                                clk_seq cycles, because clk_host is slower
                                than clk_seq. TCFG packets held behind a
                                DCFG wait (section 5) are decoded one per
                                cycle and hold the halt back for as many
                                cycles as they number.
HALT_TIME or HALT_ARM packets   The halt is held back for as long as they
with gaps of one or two cycles  last.
=============================== ===========================================

13 Playback
===========

A domain plays the segments of its ring in order. Playback runs from the
first PLAY after RUN until a STOP has taken effect, and is stopped while the
hold flag is set. The sequencer sends STOP with cmd_arg[0] = 1 when its
program reaches a STOP instruction, and with cmd_arg[0] = 0 for a STOP
command from the host. A segment presents the
words of its bank from start to last, passes times. A vector is presented
on fmt_pin_code with fmt_tset and fmt_valid = 1 for one partition cycle, and
its vector number is the count of vectors presented since RUN, starting at
0. When fmt_valid is 0, fmt_pin_code and fmt_tset keep their last values.

The period generator holds an accumulator A, 24.16 bits, set to 0 by RUN,
START and RESTART. In each partition cycle in which playback is running:

- if A is below 1.0 and a vector is ready, a vector is issued, and A
  becomes A + P - 1.0, where P is TSET_PERIOD of the vector's timing set;
- if A is below 1.0 and no vector is ready, A keeps its value, and
  evt_underrun pulses from the edge that ends the cycle, unless the domain
  is waiting on a gated segment;
- otherwise A becomes A - 1.0.

With every period 1.0 a vector is issued every cycle, across segment and
bank changes, as long as the next segment is in the ring. A vector issued
in the cycle that ends at edge i is presented on fmt_pin_code from edge
i + 4. A PLAY that the port register takes at edge s into an empty ring
therefore shows its first vector from edge s + 6 at the earliest, since it
acts at s + 1 and its first issue cycle ends at s + 2.

Pin decode turns each 4-bit code c of pin p (bits 4p+3:4p) into a
formatter code and a compare expectation. A disabled pin (PIN_ENABLE bit p
is 0) gets formatter code 0x2 and no compare.

========= ============== ============= ===========================
Code      Formatter code Expect h, l   Meaning
========= ============== ============= ===========================
0x0-0x7   c              not compared  drive codes
0x8       0x8            0, 1          compare low
0x9       0x9            1, 0          compare high
0xA       0xA            0, 0          compare mid level
0xB-0xF   c              not compared  strobe, no compare
========= ============== ============= ===========================

h is fmt_cmp_data bit 2p (above the high threshold) and l is bit 2p+1
(below the low threshold).

14 Compare, fail records and matches
====================================

The response to a vector presented in partition cycle n is the value on
fmt_cmp_data in cycle n + ROUND_TRIP. Its compare-fail bits are

    fail = (response XOR expected) AND care AND NOT CMP_MASK

over the 32 comparator bits. The compare of a vector presented from edge P
is registered at edge C = P + ROUND_TRIP + 2, which is E0 (section 10) for
a response that matches.

A vector whose fail bits are not all 0 makes a fail record of its vector
number and fail bits, which enters the fail FIFO of FAIL_DEPTH records (16,
set in the specification) at C + 1. In an empty FIFO the record is shown
on the ``fail_`` outputs, with fail_valid 1, from C + 2. A record counts
toward FAIL_DEPTH until its second beat has been removed (section 11), and
a record that arrives at the edge at which the head record's second beat is
removed is stored. A record that finds the FIFO full is lost, and
evt_fail_lost pulses from C + 1.

A response matches when MATCH_ENABLE is 1 and
((response XOR MATCH_VALUE) AND MATCH_MASK) is 0. Every matching response
pulses evt_match once. A domain's match is counted, reported in a MATCH
word, and sets its BR_MATCH flag.

15 Rollback buffer
==================

Each issued vector writes its ring slot, bank address and pass number into
the rollback buffer on port A, at its vector number modulo 256. A segment's
slot is retired once every vector of the segment has been compared, and
evt_slot_free pulses from C + 1, where C is the edge at which the compare
of the segment's last vector is registered (section 14). With release set,
its bank is released at the same edge, and evt_bank_free pulses with
evt_bank_id. The halt point is therefore always in a slot that is
still in the ring, in a bank that is not released. Port B is read only by
ROLLBACK, while playback is stopped, so the two ports never meet on one
address.

16 Queues, order and limits
===========================

The top's queues and the order in which it serves them are given in the
following table. A word that finds its queue full is handled as the table
states, and the counters stay exact in every case.

================ ======= ==================================================
Queue            Entries When full
================ ======= ==================================================
MATCH words      4       each entry holds the MATCH words of one clk_seq
                         cycle, which are sent or dropped together. The
                         words of a cycle that finds the queue full are
                         not sent, and its matches are still counted.
HALTED words     8       not reached. While HALTED words wait, at most
                         one resume can start, because its RESUMED word
                         waits behind them, so at most four decisions
                         come before it and four after it
TOKEN words      4       the received token is dropped
RESUMED word     1       the next resume waits
DONE, STATUS     1 each  requests of one domain are merged
BANK words       1 each  one pending flag per bank. The word carries the
                         bank's state when it is written into the egress
                         FIFO. While the host stalls, a release after that
                         is reported by a further BANK word.
DCFG entries     2 each  not reached. The decoder takes a DCFG only with
                         an entry kept for it and otherwise waits, at most
                         four clk_seq cycles, because a sequencer command
                         holds a tap for one cycle and the oldest entry
                         drains within one command cycle
================ ======= ==================================================

Egress words other than fail records that are ready in the same cycle are
served in the order of priority HALTED, RESUMED, TOKEN, DONE, BANK, STATUS,
MATCH. A STATUS set becomes ready one word at a time, so words of other
sources, MATCH words among them, can fall between the words of a STATUS
set, as the free order of different sources allows (section 6). Fail
records alternate with that group when both wait, and are collected from
the domains in turn. The fail-records counter counts records written to the
egress FIFO, so a record later flushed by rst_host_n is counted both as
sent and as lost.

At each partition's command tap, sequencer commands come first, then DCFG,
then PLAY. A RUN or STOP from the host for a domain that is halted or
resuming waits and is applied after its RESTART, the latest one winning. A
halted domain's sequencer executes nothing; a table fetch already in flight
completes, and a START that falls due during the halt is sent after the
RESTART. A CALL inside a subroutine saves its own address, and RET returns
to that address plus one, in the branch table.

A halt token (section 7) goes ahead of TOKEN packets. A TOKEN packet
decoded in the cycle of a halt token, or one that is already waiting then,
is held in a one-entry waiting register and follows the halt token. A
TOKEN packet that arrives while another is waiting, in a cycle that sends a
halt token, is dropped.

A halt token is lost only when it finds the token FIFO full (section 7).
That can happen only when two tokens of 0x10 to 0x1F, such as two halt
decisions, fall within one drain time of a full FIFO (8 clk_sync cycles,
160 ns). To avoid it, the host must send no TOKEN packets while a HALT
command with SYNC_TX_ON_HALT set may follow, or must leave at least 8
clk_sync cycles between the tokens of 0x10 to 0x1F that the block sends
(HALT commands, matches that halt and TOKEN packets in that range).
Words held behind a DCFG wait (section 5) are decoded one per clk_seq
cycle, which shortens the gaps that the host left between them on the
link, so a host that relies on those gaps must keep to the DCFG rate that
section 5 gives.

A command that reaches a partition at its last edge before a halt (E4)
takes effect at R+1, the edge at which the hold flag is set. Both happen:
the command acts and the partition is frozen from R+1 on.

Across a reset the crossing units behave as follows.

- A record's FAIL_V may reach the host without its FAIL_B when a reset
  falls between them: rst_host_n just after the host took FAIL_V (the record
  is counted lost), or rst_seq_n with FAIL_B still in the egress FIFO.
- The lost-records count after rst_host_n may include up to two records
  that the host took within the synchronizer delay before the reset.
- A packet whose header was still in the ingress FIFO when rst_host_n
  arrived is dropped without being counted. rst_seq_n counts no cut packet,
  since it clears the counters.
- host_rx_ready is a register, 1 while at least three ingress entries are
  free and both sides are linked.
- A time load sets the time to the loaded value in the clk_sync cycle after
  the last byte is taken; clk_seq sees it valid some 75 ns later. Of several
  loads waiting for one acknowledgement the newest wins. A byte 0xF0 inside
  the four value bytes is data.
- Tokens that arrive on the sync bus while either side is in reset are
  dropped, except a time load taken while rst_seq_n alone is asserted,
  which lands after the reset (section 8).
