.. ===========================================================================
.. r03_top_grid.rst : top-level power grid split in two
.. ===========================================================================

=====================================
Run r03: Top-Level Power Grid Split
=====================================

1 Run
=====

The top level was first taken through its floorplan, scan replacement and
power grid on a snapshot of the RTL. The grid stage failed its own
connectivity check on VSS, and the stage stopped there.

2 Cause
=======

The check found three parts of VSS, each fed by its own TopMetal2 pin but
not joined to the others::

    Cut off from the main part of net VSS: 2 part(s) with 0 cell and 4 block pins.
    The largest: (20.160, 495.180) - (3935.040, 2302.020) um, ... (first u_domain0/VSS)

A partition closes TopMetal1 over its outline, so the band's TopMetal1
stripes stop at the row, and the TopMetal2 stripes over the row reached only
the partitions. The strip above the row was a third island. VDD passed the
same check, which was not looked into further once the fix below joined
both nets by design.

The partition's abstract also carried VSS and VDD pins on Metal1 and
Metal5 at its left edge, because its SRAM stack and rails touched the die
boundary.

3 Fix
=====

A pair of TopMetal1 stripes (6 um wide, 4 um apart) now runs in each of the
three 30 um channels, at the partition pitch, and joins the band, the strip
and the TopMetal2 stripes over the row. The partition's core starts 0.96 um
inside its die, so its rails and SRAM stripes end short of the boundary and
its supply pins lie on TopMetal1 alone.

The following table gives the figures before and after.

============================== ===================== =====================
Item                           Before                After
============================== ===================== =====================
VDD check                      all shapes connected  all shapes connected
VSS check                      3 parts               all shapes connected
Partition supply pin layers    Metal1, Metal5,       TopMetal1
                               TopMetal1
============================== ===================== =====================

4 Not checked
=============

Static IR drop and current density were not run; they follow routing.
