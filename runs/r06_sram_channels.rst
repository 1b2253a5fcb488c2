.. ===========================================================================
.. r06_sram_channels.rst : SRAM registers held to their pin channels
.. ===========================================================================

==========================================
Run r06: SRAM Registers in Their Channels
==========================================

1 Run
=====

Run r05 met timing on both levels, but the partition's worst path was the
read of SRAM bank 0, and the picture showed its capture registers far above
the stack. The SRAM drove 223 fF through two repair buffers to reach them::

    u_vector_queue.u_bank0.u_macro/A_DOUT[24]   5.412
    rebuffer1617/X (sg13g2_buf_2)               0.474   (223 fF)
    u_vector_queue.capture0[24]/D               6.302   slack 0.439

Timing-driven placement drew each capture register towards the bank-select
logic that reads it, so the long wire came out of the SRAM, whose
clock-to-output takes 5.4 ns of the 7.3 ns left after uncertainty. The
specification puts these registers in the channels that the SRAM pins face.

2 Fix
=====

Before global placement, every register whose D is an SRAM output, or whose
Q is an SRAM input, joins a group held to the 60 um channel on the side of
its SRAM's pins. A first try left the repair buffers that timing-driven
placement adds free to join these groups, and one of them landed in the
rollback SRAM's channel, 500 um from its bank::

    u_vector_queue.capture0[0]/D   slack -2.223   (rebuffer1667 at y = 563 um)

Global placement now keeps the netlist, the groups are removed after it,
and repair follows in detailed placement. Both runs below are on the same
RTL (commit 6bb4dc3); the one before used the flow of run r05.

3 Result
========

The following table gives the slack at the slow corner after detailed
placement.

================================== ============== ==============
Path                               Before         After
================================== ============== ==============
seq_domain, worst                  +0.439 ns      +0.368 ns
seq_domain, bank 0 read            +0.439 ns      +0.901 ns
seq_domain, SRAM input (A_MEN)     +1.37 ns       +1.03 ns
olesno_seq, worst                  +0.820 ns      +0.737 ns
olesno_seq, table read             +0.82 ns       +1.42 ns
olesno_seq, regional gate enables  not run        +5.90 ns or more
================================== ============== ==============

The SRAM read paths gained 0.46 to 0.60 ns, which the clock tree and
routing will spend first. The worst path of the partition is now the
recovery of rst_n at the fail FIFO (+0.368 ns, the reset buffer tree
inside a 2.792 ns share) and that of the top the Gray-to-binary conversion
of the time count (+0.737 ns). Both lost about 0.08 ns, since global
placement no longer buffers as it goes.

4 Not checked
=============

Hold, the shift mode, the clock tree and routing were not run. The slack
at global placement is no longer meaningful (-362 ns on the unbuffered
reset net of the partition) and is only kept in the reports.
