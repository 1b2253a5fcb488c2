.. ===========================================================================
.. r30_release.rst : first release build of release 1.5, spare count
.. ===========================================================================

=================================================
Run r30: First Release Build of Release 1.5
=================================================

Run r30 is ``make THREADS=12 signoff`` on a clean clone of commit 57a7495,
the first commit of release 1.5 with the HALTED and DCFG repairs, their
runs and their documents (Olesno-SEQ Specification, section 11). It took
41 minutes, from 16:27 to 17:08. Both sign-off runs passed, and one own
check failed, so the commit was not released.

1 Result
========

The sign-off runs and the project's own steps gave::

    seq_domain: SIGNOFF PASS seq_domain: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    olesno_seq: SIGNOFF PASS olesno_seq: 30 passed; not applicable: frozen, rebuilt, faults, record
    measure: stage final, 0 of 10 measures missed or could not run
    check_floorplan olesno_seq: 15 passed, 0 failed
    check_floorplan seq_domain: 214 passed, 0 failed
    FAIL  73 spare clusters, planned 68
    check_floorplan olesno_seq: 329 passed, 1 failed
    halted_queue: failed on release 1.4's RTL, as planned
    dcfg_burst: failed on release 1.4's RTL, as planned
    halted_queue: passed on the final netlists
    dcfg_burst: passed on the final netlists

The partition's final DEF equals release 1.3's (sha256 dc1fefb0..., the
digest of run r28), so its sign-off repeats run r28's figures. The top's
final DEF has sha256 8918e53a..., the same as a build of commit 5244ff5 in
the working tree at 12 threads.

2 Cause and fix
===============

Release 1.5 adds 340 registers at the top (four more HALTED entries of 37
bits and two DCFG entries of 48 bits for each domain in place of one, with
the count logic), so the floorplan stage derives the band from a larger
synthesized area: 419.58 um in place of release 1.3's 396.90 um. The die
grows from 3,955.20 by 1,920.24 um to 3,955.20 by 1,942.92 um (7.685 mm2,
goal 8.0 mm2). The spare grid over the taller band and strip holds 73
clusters, 40 of them on the grid, where release 1.3 had 68 and 35. The
spare check of scripts/check_floorplan still planned 68 clusters for the
top, and that count was its only failure; every cluster was whole, tied,
open and off every chain, clock and reset net.

Commit e7d6e1f sets the top's planned count to 73, and run r31 is the
release build of that commit. On run r30's final top the changed check
passes 330 items.

3 What r30's build still serves
===============================

The extra-rules DRC of the top (make drc-extra-olesno_seq) was started on
run r30's build once its partition sign-off had passed, at 16:54. Run
r31 rebuilds the same final DEFs (section 2 of its record), so that DRC
run judges release 1.5's top.
