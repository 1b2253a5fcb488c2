# Olesno-SEQ

Olesno-SEQ is a four-domain test-vector sequencer for one test site of a
tester channel-card ASIC, in IHP SG13G2 at 133 MHz. Each domain drives 16
device pins with its own vector period and is one copy of the hardened
partition `seq_domain`, placed four times in a row. The top level
`olesno_seq` below them holds the host link, the backplane sync port, the
sync controller with its branch and subroutine tables, vector distribution,
a balanced clk_seq trunk and four regional halt gates that stop
communicating domains on a common clock edge.

![olesno_seq, routed](doc/images/olesno_seq_routed.png)

**Status: release 1.0, both levels signed off.** Release 1.0 is commit
81e1868 (tag v1.0), the commit of run r17: a `make signoff` from a clean checkout that
rebuilt both levels to GDS, said SIGNOFF PASS at both levels and passed all
ten of the project's own measures, followed by `signoff run --release` on
each level, which said SIGNOFF PASS at both levels (30 and 31 checks). Every figure below comes from run
r17 (commit 81e1868) unless its row names another run. The commits after
81e1868 change documents, run records, the CI target list and checks that
read the layout; a rebuild after them gave the same final DEFs.
`signoff/pending` is empty.

## Targets and results

The targets are those of the hand-off sheet and the locked sign-off limits.
Each figure names the run that made it (runs/).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS, release run PASS | r17, 81e1868 | met |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | SIGNOFF PASS, release run PASS | r17, 81e1868 | met |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.191 ns, top +0.188 ns | r17, 81e1868 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.108 ns, top +0.079 ns (fast) | r17, 81e1868 | met |
| Flat timing of the top with its partitions | met | setup +0.188 ns, hold +0.090 ns, across boundaries +0.216 / +0.116 ns | r17 measures, 81e1868 | met |
| Gate enables: one cycle, no exception | met | +1.724 ns setup flat, one cycle, no exception | r17 measures, 81e1868 | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.160 ns | r17 measures, 81e1868 | met |
| Skew within a partition / within the top | at most 0.6 ns | 0.367 / 0.389 ns (own measure); 0.309 / 0.371 ns (sign-off) | r17, 81e1868 | met |
| Skew across a partition boundary | at most 0.8 ns | 0.347 ns | r17 measures, 81e1868 | met |
| Port-register skew (sign-off) | at most 0.5 ns | partition 0.223 ns, top 0.286 ns | r17, 81e1868 | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.034 ns (slow), 0.029 ns (typ), 0.023 ns (fast) | r17 measures, 81e1868 | met |
| Partition utilization | 52% | 51.7% | r17 measures, 81e1868 | met |
| Channels between partitions | at most 30 um | 30 um, no cells | r17 measures, 81e1868 | met |
| Static IR drop per rail, both levels summed | at most 3% | VDD 0.307%, VSS 0.303% | r17 measures, 81e1868 | met |
| Die area (locked goals) | 1.5 / 8.0 mm2 | 1.471 / 7.864 mm2 | r17, 81e1868 | met |
| Throughput, cycles per full bank | at most 256 | 256 | r17 bench, 81e1868 | met |
| Refill stall cycles | 0 | 0 | r17 bench, 81e1868 | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | r17 bench, measure, 81e1868 | met |
| Size, as placed | about 71,000 cells (hand-off sheet); corrected plan 114,400 without tie cells | 117,422 with tie cells (4 x 20,655 + 34,802), 114,328 without | r17, 81e1868 | open |

## What is closed and what is open

Closed: the specification, interface datasheet, trunk plan, integration
notes and review table; the full RTL with all 14 SRAMs (FAIL_DEPTH 16, run
r07), frozen at commit bd5f55c; the self-checking bench with twelve runs,
coverage (98.5% of lines, 97.5% of branches at the top, 100% in the
partition) and mutants (93% at both levels, control mutants 85% at the top
and 95% in the partition); both levels signed off from a clean rebuild, and
the release bars (r17); every own measure passing. Run r16 took the thin
figures of run r15 to their causes: a reset tree built by the tree builder
(partition setup +0.001 to +0.191 ns, now a data path), a trunk with
repeaters every 1,000 um (gates at 1.35 to 1.39 ns in place of 1.92 to
1.94 ns, with the 5% derate; top skew
0.571 to 0.371 ns, port-register skew 0.493 to 0.286 ns) and the kit's via
resistance in the flow's extraction. The formatter registers see their
clock at 2.849 ns at most, under the 3.0 ns cap of the specification. The
strict antenna check of the top's GDS passed with no marker (r17).

Open: the design is 65% over the hand-off sheet's estimate of about 71,000
cells with FAIL_DEPTH at its lower bound; the specification's section 2
gives the corrected plan by unit and the reason for each large group. The
kit's extra DRC rules are left out of the top's main configuration, as at
a release; their own run on the release layout passed
(`signoff/olesno_seq_drc.toml`, r17). Sign-off does not count ten DRC
markers that lie inside the partitions' outlines, where the top's wiring
meets them (six Metal2 spacing, three Metal3 and one Metal4 minimum area;
runs/r17_release.rst, section 5): each partition passed on its own, but a
flat DRC of the chip will report them, and their cause is not yet found.
The top
keeps 0.079 ns of hold at the fast corner and the strict antenna reading
had 65 gates between 190 and 200 of a limit of 200 (on an intermediate
layout of run r16), so
any later change to the layout needs both read again.

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,538.46 | 20,655 (r17, 81e1868) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 1,988.28 | 34,802 (r17, 81e1868) | [routed](doc/images/olesno_seq_routed.png) |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, trunk plan, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, reset and clock trees, routing, ECO and hand-off scripts |
| `tools/` | the tool layer: synthesis script, tool commands, versions ([tools/README.rst](tools/README.rst)) |
| `scripts/` | the project's own measures and checks, CI runner |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Tools

The project needs the installed `signoff` command (version 1.6d), the
synthesis tool, the router and the simulator named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the IHP
SG13G2 kit under `$PDK_ROOT`. Make `build/` a link to a folder under
/var/cache before building.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, the partition flow through global placement with equivalence and early sign-off, the floorplan check and the bad inputs of the view, antenna and sign-off comparison checks and of the DRC marker reader (also `.ci/run`) |
| `make seq_domain-gds olesno_seq-gds` | each level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `make measure` and the reset tree report |
| `make handoff` | the hand-off views of both levels in build/handoff/: GDS, LEF, Liberty at three corners, netlists, the SPEF of each corner from the level's sign-off run (after `make signoff`) and a stand-alone SDC for each mode, read back by scripts/check_views |
| `make timing-reports` | timing reports of each level, mode and corner, and flat, in build/timing/, with each level's worst slacks set against its sign-off run's (at most 10 ps apart) |
| `make antenna-strict` | the strict antenna check of the top's GDS |
| `make unit-sizes` | cells and registers of each unit, for the specification's size tables |
| `make measure`, `make measure-negative` | the project's own measures, and their bad inputs |
| `signoff run signoff/olesno_seq_drc.toml --only drc --out build/signoff/olesno_seq_drc` | the top's DRC with the kit's extra rules |
| `make drc-markers-seq_domain`, `make drc-markers-olesno_seq` | the DRC markers of a level's sign-off runs, counted inside, across and outside the outlines of its macros and partitions (runs other than build/signoff/LEVEL and build/signoff/olesno_seq_drc by `DRC_RUNS=...`) |
