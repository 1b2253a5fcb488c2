.. ===========================================================================
.. r04_early_signoff.rst : first early sign-off of both levels
.. ===========================================================================

=======================================
Run r04: First Early Sign-off
=======================================

1 Run
=====

The early sign-off ran on the scan-stitched DEF of each level, first with
design descriptions and configurations written in the build folder for the
try, as the project's own were not there yet.

2 Faults and fixes
==================

The first run could not read the partition's DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The grid's vias had been made with the kit's technology LEF, whose via rules
differ from those of the platform LEF that sign-off reads. The flow now
reads the platform's technology, cell and SRAM views, and the kit's only
where the platform has none (the two-port SRAM).

The sdc check then failed on both levels. The partition's configuration
gives no port budgets, and every input, clk_seq included, needs a driver::

    fail input_delay/func: cmd_arg[0], ... no [[timing.port]] gives input_ns
    fail driver/func: clk_seq: no set_driving_cell for both edges, min and max

clk_seq now has the same driver as the other inputs. The partition's views
drive it ideally, so that the driver is not counted into every arc of the
timing model.

At the top, two crossing bounds (clk_host to clk_sync and back) matched no
path, since those clocks meet only through clk_seq. They were removed, and
the hold exceptions were joined into two lines.

With port entries added to the tried configurations, both levels came to
SIGNOFF PARTIAL, the best verdict of an early run. The following table gives
the items before and after.

=============== ========================== ==========================
Level           Before                     After
=============== ========================== ==========================
seq_domain      ERROR (DEF not read)       PARTIAL, sdc 20 of 20
olesno_seq      ERROR (views missing),     PARTIAL, sdc 22 of 22,
                then 2 of 19 exceptions    exceptions 3 of 3
                matching no path
=============== ========================== ==========================

3 Still failing
===============

The committed configurations lack the port entries that the try added,
so the early run of each level still fails its sdc check (run r05). The
partition needs its budgets, and the top needs entries for the scan ports
and for every port in the shift mode, whose locked limits cover the
functional mode alone.
