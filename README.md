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

**Status: release 1.2, both levels signed off.** Release 1.2 is the
commit tagged v1.2. It recovers power with local clock gates on loaded
register groups and an addressed expectation buffer, and changes nothing
that the ports, the Interface Datasheet or the testbench can see. Its
layout was built and judged in run r20, a `make signoff` from a clean
checkout of commit 6c842ba that rebuilt both levels to GDS and said SIGNOFF
PASS at both levels with the power goals met. Every own measure passed,
the top's scan shift after a fix of its chain tracer (commit d67daab),
rerun on the same build; the formatter registers' clock misses its cap
(below). The commits after 6c842ba change that tracer, comments in two
flow scripts, documents and run records only. `signoff/pending` holds
three rows: the top's extra-rules DRC, which did not finish, the formatter
clock cap and the plan's gate limit in the partition, each with its figure
and cause.
Release 1.1 stays buildable from its tag: `git checkout v1.1` (commit
e99a7a5), then `make THREADS=8 signoff` (run r19); release 1.0 likewise
from v1.0 (commit 81e1868, run r17).

## Targets and results

The targets are those of the hand-off sheet, the locked sign-off limits
and the power targets of release 1.2 (Olesno-SEQ Specification, section
9). Each figure names the run that made it (runs/); r20 is commit 6c842ba.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS, release run PASS (30 checks) | r20 | met |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | SIGNOFF PASS, release run PASS (31 checks) | r20 | met |
| Power, workload run, each partition | at most 38.0 mW | 14.76 mW (51.18 in r19) | r20 | met |
| Power, workload run, top with its four partitions | at most 205.0 mW | 111.84 mW (268.03 in r19) | r20 | met |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.410 ns, top +0.122 ns | r20 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.113 ns, top +0.086 ns (fast) | r20 | met |
| Flat timing of the top with its partitions | met | setup +0.122 ns, hold +0.086 ns, across boundaries +0.640 / +0.135 ns | r20 measures | met |
| Gate enables: one cycle, no exception | met | +2.050 ns setup flat, one cycle, no exception | r20 measures | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.427 ns | r20 measures | met |
| Skew within a partition / within the top | at most 0.6 ns | 0.218 / 0.364 ns (own measure, clk_seq; clk_host 0.154, clk_sync 0.075); 0.207 / 0.339 ns (sign-off) | r20 | met |
| Skew across a partition boundary | at most 0.8 ns | 0.417 ns | r20 measures | met |
| Port-register skew (sign-off) | at most 0.5 ns | partition 0.145 ns, top 0.204 ns | r20 | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.012 ns (slow), 0.006 ns (typ), 0.003 ns (fast); 0.093 ns in r19 | r20 measures | met |
| Formatter registers' clock (Specification, section 5.7) | at most 3.0 ns | 3.129 ns (2.968 in r19); the formatter outputs keep +2.084 ns flat | r20 measures | open |
| Partition utilization | 52% | 52.5% | r20 measures | met |
| Channels between partitions | at most 30 um | 30 um, no cells | r20 measures | met |
| Static IR drop per rail, both levels summed | at most 3% | VDD 0.253%, VSS 0.270% (0.287 / 0.255% in r19) | r20 measures | met |
| Die area (locked goals) | 1.5 / 8.0 mm2 | 1.395 / 7.430 mm2 | r20 | met |
| Throughput, cycles per full bank | at most 256 | 256 | r20 bench | met |
| Refill stall cycles | 0 | 0 | r20 bench | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | r20 bench, measure | met |
| Local gate with its registers (plan, Specification section 4.1) | at most 0.25 ns | top: all 2,259 within; partition: 0.48 to 0.72 ns, all 75 over | r20 | open |
| DRC markers inside macro and partition outlines (not counted by sign-off) | none | partition 516 NW.b1 in sign-off's black-box copy of the SRAM arrays, none elsewhere; top main run none; top extra rules: seven of nine reports none, two not finished | r20 | see below |
| Size, as placed | about 71,000 cells (hand-off sheet) | 99,140 with tie cells (4 x 17,005 + 31,120) | r20 | open |

## What is closed and what is open

Closed: the specification, interface datasheet, trunk plan, integration
notes and review table (with the release 1.2 findings P1 to P4); the full
RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07); the self-checking bench
with twelve runs, locked for this release and unchanged; coverage (98.4%
of lines and 96.8% of branches at the top, 100% in the partition) and
mutants (90% at the top with control 85%, 93% in the partition with
control 95%), run r20; both levels signed off from a clean rebuild (r20),
and the release bars; every own measure passing, while the formatter
clock cap that the flat timing measure reports is missed (below).

Release 1.2 (run r20, runs/r20_power.rst) cut the partition from 51.2 to
14.8 mW and the top with its partitions from 268.0 to 111.8 mW. The rise
from release 1.0 to 1.1 (44.6 to 51.2 mW a partition) was the partition's
clock tree, which the tree builder had filled with single-sink delay
buffers to spend skew on data paths; it is now built without looking at
them. The expectation delay line is an addressed buffer of 31 entries,
and 4,044 of the partition's 5,095 registers and 4,028 of the top's 6,759
sit behind 211 local clock gates written in the RTL (Specification,
section 4.1). A unit testbench runs the response compare beside its
release 1.1 form in every cycle (`make test-response-compare`, in CI).
The regional gates are found by instance path, and a check in CI and in
make signoff fails unless exactly they drive the partitions' clocks. The
trunk no longer detours on Metal4. `make power-units-LEVEL` gives each
level's power by group and unit from its sign-off run (Specification,
section 9).

Open: the formatter output registers see their clock at 3.129 ns from
the clk_seq pin against the cap of 3.0 ns (2.968 ns in r19), because the
partition's tree balances them to the registers behind its local gates;
the formatter outputs meet timing flat with 2.084 ns of setup slack and
meet sign-off at the top (Specification, section 5.7). The plan's limit
of 0.25 ns from a local gate's clock pin to its
last register is met at the top, where every gate is copied to drive at
most four registers within 30 um, but not in the partition, whose 75
gates take 0.48 to 0.72 ns through their subtrees; the cell alone takes
0.26 ns at the slow corner into eight flops, copies of four registers
still left 285 of 2,222 gates over it, and the gate enables pass
sign-off's gating checks in both modes (runs/r20_power.rst, section 3).
The top's mutant score fell from 93% to 90% and its control score from
90% to 85% (bars 26 of 30 and 14 of 20); the survivors are listed in the run
record. The design is 40% over the hand-off sheet's estimate of about
71,000 cells with FAIL_DEPTH at its lower bound; the specification's
section 2 gives the corrected plan by unit. The top's DRC with the
kit's extra rules, in its own configuration (`signoff/olesno_seq_drc.toml`),
did not finish in the session of run r20: started at 02:59, it had
written seven of its nine reports by 06:12 (extra1 to extra5, front and
wells), none with a marker, when it was stopped with extra0 and back
still running (run r19 took 67 minutes for all nine); it has to be run
again on the release GDS. The partition's wells report keeps its 516 NW.b1 markers
inside the SRAM outlines, from sign-off's black-box copy and not from the
layout, as in release 1.1. The kit's full deck
has not been run flat on the merged GDS, and no chip-level run or scan
capture patterns exist.

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,459.08 | 17,005 (r20, 6c842ba) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 1,878.66 | 31,120 (r20, 6c842ba) | [routed](doc/images/olesno_seq_routed.png) |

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
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, the partition flow through global placement with equivalence and early sign-off, the floorplan check and the bad inputs of the view, antenna and sign-off comparison checks, of the DRC marker reader and of the power tables (also `.ci/run`) |
| `make seq_domain-gds olesno_seq-gds` | each level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `make measure`, the reset tree report, the regional-gate check of the final top and the spare cell check of each final level |
| `make sram-gap` | the least gap between two of the kit's SRAMs, by pair and orientation |
| `make drc-kit-seq_domain`, `make drc-kit-olesno_seq` | the kit's own DRC deck (tables nwell and metaln) on a level's GDS as built |
| `make handoff` | the hand-off views of both levels in build/handoff/: GDS, LEF, Liberty at three corners, netlists, the SPEF of each corner from the level's sign-off run (after `make signoff`) and a stand-alone SDC for each mode, read back by scripts/check_views |
| `make timing-reports` | timing reports of each level, mode and corner, and flat, in build/timing/, with each level's worst slacks set against its sign-off run's (at most 10 ps apart) |
| `make antenna-strict` | the strict antenna check of the top's GDS |
| `make unit-sizes` | cells and registers of each unit, for the specification's size tables |
| `make measure`, `make measure-negative` | the project's own measures, and their bad inputs |
| `make power-units-seq_domain`, `make power-units-olesno_seq` | the workload power of a level by group and by unit, in build/power/, from the sign-off run in build/signoff/LEVEL (another by `SIGNOFF_RUN_LEVEL=...`), failing unless it agrees with that run's figures within 1%; `make test-power-units` runs its cases |
| `make power-compare-LEVEL POWER_BEFORE=DIR POWER_AFTER=DIR` | two earlier power tables of a level side by side |
| `make power-doc POWER_BEFORE=DIR POWER_AFTER=DIR` | two runs' power tables side by side as fragments for a document, in doc/power/ (the specification's section 9) or `POWER_DOC=DIR` |
| `make test-check-gates`, `make olesno_seq-check-gates` | the regional-gate check on its bad DEFs (in CI), and on the final top (in make signoff) |
| `make test-check-spares`, `make seq_domain-check-spares olesno_seq-check-spares` | the spare cell check on its bad DEFs (in CI), and on each final level (in make signoff) |
| `make spare-table RUN=rNN` | the spare clusters' positions for the Integration Notes, in doc/spares/, from each level's placed database |
| `make test-response-compare` | the response compare run beside its release 1.1 form on four seeds, compared output by output in every cycle, then a bad unit that takes ROUND_TRIP 0 as a distance of 0, which must fail |
| `make response-compare-reference` | the release 1.1 form in tests/cases/response_compare, generated again from commit e99a7a5 |
| `make drc-extra-olesno_seq` | the top's DRC with the kit's extra rules (`signoff/olesno_seq_drc.toml`, in build/signoff/olesno_seq_drc), once the partition's sign-off run has passed |
| `make drc-markers-seq_domain`, `make drc-markers-olesno_seq` | the DRC markers of a level's sign-off runs, counted inside, across and outside the outlines of its macros and partitions (runs other than build/signoff/LEVEL and build/signoff/olesno_seq_drc by `DRC_RUNS=...`) |
