# Olesno-SEQ

Olesno-SEQ is a four-domain test-vector sequencer for one test site of a
tester channel-card ASIC, in IHP SG13G2 at 133 MHz. Each domain drives 16
device pins with its own vector period and is one copy of the hardened
partition `seq_domain`, placed four times in a row. The top level
`olesno_seq` below them holds the host link, the backplane sync port, the
sync controller with its branch and subroutine tables, vector distribution,
a balanced clk_seq trunk and four regional halt gates that stop
communicating domains on a common clock edge.

![olesno_seq with ECO 1, routed](doc/images/olesno_seq_eco1_routed.png)

**Status: release 1.4 is the current release.** Release 1.4 is release
1.3's layout with ECO 1, a change of the top's function made in metal and
vias alone: with SYNC_TX_ON_HALT set, a HALT command whose mask is not 0
sends a halt token of 0x10 plus its mask on the sync bus, and the token
FIFO keeps its last free entry for such a token (Olesno-SEQ Interface
Datasheet, sections 7 and 16; Specification, section 10). The partition,
its views and its sign-off, and every base layer of the top, are release
1.3's. Release 1.4 is commit cec5f1c, built and judged in run r29, a `make
THREADS=12 signoff` from a clean checkout of that commit: SIGNOFF PASS of
the partition and of release 1.3's top (their lock check N/A in that run,
and passed alone on its build), SIGNOFF PASS of the change
(`olesno_seq-eco`) and every own measure passing on both tops. The documents that give the
figures follow in later commits, which change no design input.

A clone holds no tags, so each release is named by its commit, and builds
with `git checkout <commit>`, then `make THREADS=12 signoff`:

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.4 | cec5f1c | r29 | release 1.3's layout with ECO 1 (eco/, flow/eco_spares.tcl), the change signed off as a third run |
| 1.3 | b2d1e11 | r28 | local gates driving subtrees, partition tree with sg13g2_buf_2, spare cells |
| 1.2 | 1a89089 | r20 (built 6c842ba) | power recovery: gated delay line and register groups |
| 1.1 | e99a7a5 | r19 | SRAM gap and DRC marker counts (runs/r19_release.rst) |
| 1.0 | 81e1868 | r17 | first release (runs/r17_release.rst) |

Release 1.4's `make signoff` builds release 1.3 at 12 threads, checks both
levels' final DEF against release 1.3's digests (eco/release_1.3.sha256,
run r28), applies the patch eco/eco1.patch to copies of the RTL, model and
testbench, and runs the change's stage on the top's final database.

## Targets and results

The targets are those of the hand-off sheet, the locked sign-off limits
and the power goals of release 1.3 (Olesno-SEQ Specification, section 9),
which release 1.4 keeps. Each figure names the run that made it (runs/):
r29 is commit cec5f1c (release 1.4), r28 is commit b2d1e11 (release 1.3).
The partition's figures are release 1.3's, reproduced by r29.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS (28 checks, lock N/A; lock passed alone) | r29 | met |
| Sign-off verdict, olesno_seq (release 1.3's top) | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock N/A; lock passed alone) | r29 | met |
| Sign-off verdict, olesno_seq-eco (the change) | SIGNOFF PASS, and its release run | SIGNOFF PASS (31 checks); release run SIGNOFF PASS (32 checks) | r29 | met |
| Start of the change equal to release 1.3 | no difference | both final DEF digests equal run r28's; top GDS equal layer by layer | r29 | met |
| Metal-only change (frozen, sign-off) | 0 cells added, removed, moved or resized; TopMetal1, TopMetal2 and their vias unchanged | 0 / 0 / 0 / 0; top layers 0 changes; 96 nets rerouted | r29 | met |
| Base layers of the top (own XOR) | no difference | none; 8 masks to remake, Via1 to Metal5 | r29 | met |
| Power, top with its four partitions | at most 111.837 mW | 99.992 mW (99.973 in r28) | r29 | met |
| Top's own clock group | at most 16.28 mW | 11.977 mW (11.976 in r28) | r29 | met |
| Power, each partition | at most 14.760 mW | 14.534 mW | r28, r29 | met |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.319 ns, top +0.126 ns, changed top +0.096 ns | r29 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.094 ns, top and changed top +0.070 ns (fast) | r29 | met |
| Flat timing of the changed top with its partitions | met, formatter clock cap included | setup +0.161 ns, hold +0.094 ns, across boundaries +0.696 / +0.134 ns | r29 measures | met |
| Formatter registers' clock (Specification, section 5.7) | at most 3.0 ns in every copy | 2.750 to 2.767 ns, latest register of each copy | r29 measures | met |
| Gate enables: one cycle, no exception | met | +2.712 ns setup flat, one cycle, no exception; the token gate's enable passes sign-off's gating checks in both modes | r29 | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.252 ns | r29 measures | met |
| Skew within a partition / within the top | at most 0.6 ns | 0.395 / 0.461 ns (own measure, clk_seq; clk_host 0.145, clk_sync 0.066); 0.376 / 0.372 ns (sign-off) | r29 | met |
| Skew across a partition boundary | at most 0.8 ns | 0.400 ns | r29 measures | met |
| Port-register skew (sign-off) | at most 0.5 ns | partition 0.248 ns, top 0.198 ns | r29 | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.004 ns (slow), 0.003 ns (typ), 0.003 ns (fast) | r29 measures | met |
| Partition utilization, spares counted | 52% | 52.4% | r29 measures | met |
| Channels between partitions | at most 30 um | 30 um, no cells | r29 measures | met |
| Static IR drop per rail, both levels summed | at most 3% | VDD 0.255%, VSS 0.288% | r29 measures | met |
| Die area (locked goals) | 1.5 / 8.0 mm2 | 1.424 / 7.595 mm2 | r29 | met |
| Spare cells (Specification, section 6.1) | clusters within about 150 um of every cell; used spares listed | 48 clusters (864 cells) a partition, 68 (1,224) at the top; the change uses 29 logic spares of 9 top clusters, and the spare check passes on both final tops | r29 | met |
| Throughput, cycles per full bank | at most 256 | 256 | r29 bench | met |
| Refill stall cycles | 0 | 0 | r29 bench | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | r29 bench, measure | met |
| The change's run (+test=halt_token) | fails on release 1.3, passes on the change | fails on release 1.3's RTL and netlist; passes on the patched RTL and on the changed top's netlist | r29 | met |
| Mutants, patched testbench with the extra benches | sign-off's bars | top 100% (control 100%); the patched testbench alone 90% (85%) | r29 | met |
| DRC, kit's nwell and metaln tables, changed top | no marker | 0 markers | r29 build | met |
| DRC of the changed top with the kit's extra rules | no marker, run to the end | PASS in 73 min on 4 cores (extra0 66 min); extra5's 4 M4.d markers lie inside partition outlines in sign-off's cut-down copy only, as in run r28, and are not counted | r29 build | met |
| Strict antenna check of the changed top's GDS | no gate over the limits | 0 gates over, 0 markers | r29 build | met |
| Size, as placed | about 71,000 cells (hand-off sheet) | 101,389 with tie and spare cells (4 x 17,911 + 29,745) | r29 | open |

## What is closed and what is open

Closed: the specification, interface datasheet, trunk plan, integration
notes and review table (with the release 1.4 findings E1 to E4); the full
RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07); the self-checking bench
with twelve runs, locked and unchanged in tb/, patched for release 1.4 in
eco/eco1.patch, and an extra bench of five runs
(tests/olesno_seq_extra_tb.sv); release 1.3 rebuilt exactly and ECO 1
signed off from a clean checkout of the release commit (r29), with every
own measure passing on both tops.

Release 1.4 (run r29, record runs/r29_release.rst): the logic difference
of the patched RTL was mapped by hand onto 29 spare logic cells of the
top (eco/eco1.tcl), which the stage flow/eco_spares.tcl takes from the
nearest clusters and wires on Metal2 to Metal5. Equivalence and rtl prove
the changed netlist equal to the patched RTL. The spare check holds every
other spare to the tie rules and fails on a used spare that the stage's
list leaves out; the mask check XORs the top GDS against release 1.3's,
layer by layer.

Open:

- The changed top's extra-rules DRC was started during the release run's
  top sign-off, 124 minutes into the session, not at its start. It ran to
  the end and passed in 73 minutes.
- The partition's and release 1.3's top's sign-off runs in r29 had no
  lock to compare (the clone lacked the folder beside it while they ran),
  so their lock check was N/A; it passed when run alone with --only lock
  on the same build.
- The change's new run exists only as an extra bench, since one bench
  holds at most twelve runs; sign-off's gate-level runs therefore leave it
  out, and `make eco1-gate-sim` runs it on the changed netlist instead.
- The plan named spare clusters c25 to c27, c52, c53 and c55 near the sync
  controller and c00 to c02 near the token FIFO. In release 1.3's layout
  the nearest clusters are c07, c20 to c24, c45, c47 and c49, which the
  stage took.
- The partition's detailed routing is close to its limit where the
  vq_data bus passes the vector banks (12 tracks of global-route overflow
  after repair in run r28), and the formatter branch leads in steps of
  about 0.14 ns, so it leads by 0.162 ns where 0.10 ns is set. Both are
  release 1.3's and unchanged.
- The design is 43% over the hand-off sheet's estimate of about 71,000
  cells with FAIL_DEPTH at its lower bound; the specification's section 2
  gives the corrected plan by unit. The kit's full deck has not been run
  flat on the merged GDS, and no chip-level run or scan capture patterns
  exist.

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,489.32 | 17,911 (r28, b2d1e11) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 1,920.24 | 29,745 (r28, b2d1e11) | [routed](doc/images/olesno_seq_routed.png) |
| olesno_seq with ECO 1 | 3,955.20 x 1,920.24 | 29,745, 29 spares in use (r29, cec5f1c) | [routed](doc/images/olesno_seq_eco1_routed.png) |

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
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, lock, design and bench of the change, the partition flow through global placement with equivalence and early sign-off, the floorplan check and the bad inputs of the view, antenna and sign-off comparison checks, of the DRC marker reader and of the power tables (also `.ci/run`) |
| `make seq_domain-gds olesno_seq-gds` | each level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS at 12 threads, ECO 1 on the top, the sign-off command on the partition, release 1.3's top and the changed top, then `make measure` on both tops, the reset tree report, the regional-gate and spare cell checks of each final level and the change's own checks |
| `make eco-start`, `make test-check-start` | both levels' final DEF against release 1.3's digests, and the check's bad inputs (in CI) |
| `make eco1` | the change: patched copies in build/eco/src, their synthesis, the stage on the top's final database, GDS |
| `make eco1-check-spares`, `make eco1-check-gates`, `make eco1-masks` | the spare check with the stage's list of used spares, the regional-gate check and the layer XOR against release 1.3's GDS, on the changed top |
| `make test-eco1-run`, `make eco1-gate-sim`, `make eco1-locked-runs` | the change's run on release 1.3's RTL (must fail, in CI) and on the changed netlist, and the locked testbench on the patched RTL (must fail in halt_traffic and resume only) |
| `make eco1-start-gds RELEASE_GDS=FILE`, `make test-gds-compare` | the start's top GDS against release 1.3's with no difference allowed, and the compare's bad inputs (in CI) |
| `make eco1-handoff`, `make eco1-drc-extra`, `make eco1-drc-kit`, `make eco1-spare-table RUN=rNN` | the changed top's hand-off views (LEF checked equal to release 1.3's), its DRC with the kit's extra rules and tables, and its spare table |
| `make sram-gap` | the least gap between two of the kit's SRAMs, by pair and orientation |
| `make drc-kit-seq_domain`, `make drc-kit-olesno_seq` | the kit's own DRC deck (tables nwell and metaln) on a level's GDS as built |
| `make handoff` | the hand-off views of both levels in build/handoff/: GDS, LEF, Liberty at three corners, netlists, the SPEF of each corner from the level's sign-off run (after `make signoff`) and a stand-alone SDC for each mode, read back by scripts/check_views |
| `make timing-reports` | timing reports of each level, mode and corner, and flat, in build/timing/, with each level's worst slacks set against its sign-off run's (at most 10 ps apart) |
| `make antenna-strict` | the strict antenna check of the top's GDS |
| `make unit-sizes` | cells and registers of each unit, for the specification's size tables |
| `make measure`, `make measure-negative` | the project's own measures, and their bad inputs |
| `make test-flat-timing-report` | the flat timing report on written sessions: a missed formatter clock cap, a lost port group and a missing cap section must fail, the cap met must pass (in CI) |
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
