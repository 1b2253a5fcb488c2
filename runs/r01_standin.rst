.. ===========================================================================
.. r01_standin.rst : first partition flow on a stand-in netlist
.. ===========================================================================

=====================================
Run r01: Partition Flow on a Stand-in
=====================================

1 Run
=====

The partition flow ran from synthesis to detailed placement on a stand-in
netlist with the partition's ports, the three SRAMs and about 2,500
registers, kept in the build folder and never committed. It placed at the
slow corner with a worst setup slack of +0.241 ns. Its purpose was the
flow itself, and its figures say nothing of the design.

2 Faults and fixes
==================

The router's end-of-stage checks stopped global placement with 2,516
unconstrained endpoints, all on the SCD pins of the new scan flops, which
stay open between scan replacement and stitching::

    check_setup: 2516 unconstrained endpoint(s), first acc[0]$_DFFE_PN0P_/SCD.

Scan replacement now ties each SCD to its own flop's Q until the chains are
stitched, so the pin is neither open nor an unconstrained endpoint.

The power-grid check failed after global placement with 4,860 parts cut
off from VDD, because unlegalized cells do not sit on the rails. That check
now ends only the detailed placement stage, and the earlier stages check
that every supply pin is on a net.

The flop swap by odb failed for every flop (the twins have two more pins),
so each flop is now made anew under its own name with the same
connections.

The following table gives the figures before and after these fixes.

=============================== ================= =================
Item                            Before            After
=============================== ================= =================
Global placement stage          stopped           passes
Detailed placement stage        stopped (grid)    passes
Worst setup slack, placed       not reached       +0.241 ns
Flops swapped to scan twins     0 of 2,516        2,516 of 2,516
=============================== ================= =================

3 Not checked
=============

Hold was not judged, since it is repaired after the clock tree. The
stand-in's area and cell counts were not recorded.
