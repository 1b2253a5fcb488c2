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

**Status: release 1.5 is the current release.** Release 1.5 mends two
faults of release 1.4 in the top's RTL, which lost data with legal input:
the HALTED queue has eight entries, the most halt decisions that can wait
behind a stalled egress, and each domain has two DCFG entries, for which
the decoder waits at most four clk_seq cycles, so that no DCFG is lost
behind a sequencer command (Olesno-SEQ Interface Datasheet, sections 5
and 16; Specification, section 11). ECO 1 of release 1.4 is part of the
RTL, and the top is a new layout; the partition is release 1.3's in every
view. Release 1.5 is commit e7d6e1f, built and judged in run r31, a `make
THREADS=12 signoff` from a clean checkout of that commit: SIGNOFF PASS at
both levels and every own measure and check passing. The documents that
give the figures follow in later commits, which change no design input.

A clone holds no tags, so each release is named by its commit, and builds
with `git checkout <commit>`, then `make THREADS=12 signoff`:

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.5 | e7d6e1f | r31 | eight HALTED entries, two DCFG entries a domain with a bounded decoder wait, ECO 1 in the RTL, new top layout |
| 1.4 | cec5f1c | r29 | release 1.3's layout with ECO 1 in metal and vias (eco/, flow/eco_spares.tcl), the change signed off as a third run |
| 1.3 | b2d1e11 | r28 | local gates driving subtrees, partition tree with sg13g2_buf_2, spare cells |
| 1.2 | 1a89089 | r20 (built 6c842ba) | power recovery: gated delay line and register groups |
| 1.1 | e99a7a5 | r19 | SRAM gap and DRC marker counts (runs/r19_release.rst) |
| 1.0 | 81e1868 | r17 | first release (runs/r17_release.rst) |

The files of ECO 1's metal change (eco/, flow/eco.mk, flow/eco_spares.tcl,
scripts/check_start, scripts/gds_compare, scripts/masks.mk,
signoff/olesno_seq_eco*.toml and doc/spares/olesno_seq_eco1.rst) stay in
the tree, outside the build and CI, and run at commit cec5f1c.

## Targets and results

The targets are those of the hand-off sheet, the locked sign-off limits
and the power goals of release 1.3 (Olesno-SEQ Specification, section 9),
which release 1.5 keeps. Each figure names the run that made it (runs/):
r31 is commit e7d6e1f (release 1.5). The partition's final DEF equals
release 1.3's, so its figures are run r28's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS (29 checks) | r31 | met |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | SIGNOFF PASS (30 checks) | r31 | met |
| Release runs (`signoff run --release`, own folders) | SIGNOFF PASS | seq_domain 30 checks, olesno_seq 31 checks | r31 build | met |
| HALTED words while the host stalls (halted_queue) | one per halt decision | fails on release 1.4's RTL (4 words for 6 decisions); passes on the RTL and the final netlists with 6 and 8 decisions | r31 | met |
| DCFG writes behind a sequencer command (dcfg_burst) | none lost, dropped counter unchanged | fails on release 1.4's RTL (40 of 120 bursts lose a write); passes on the RTL and the final netlists | r31 | met |
| Power, top with its four partitions | at most 111.837 mW | 100.848 mW (99.973 in r28) | r31 | met |
| Top's own clock group | at most 16.28 mW | 11.937 mW | r31 | met |
| Power, each partition | at most 14.760 mW | 14.534 mW | r31 | met |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.319 ns, top +0.155 ns | r31 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.094 ns, top +0.076 ns (fast) | r31 | met |
| Flat timing of the top with its partitions | met, formatter clock cap included | setup +0.155 ns, hold +0.094 ns, across boundaries +0.338 / +0.113 ns | r31 measures | met |
| Formatter registers' clock (Specification, section 5.7) | at most 3.0 ns in every copy | 2.795 to 2.824 ns, latest register of each copy | r31 measures | met |
| Gate enables: one cycle, no exception | met | +2.705 ns setup flat, one cycle, no exception | r31 measures | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.312 ns | r31 measures | met |
| Skew within a partition / within the top | at most 0.6 ns | 0.395 / 0.439 ns (own measure, clk_seq; clk_host 0.149, clk_sync 0.036); 0.376 / 0.343 ns (sign-off) | r31 | met |
| Skew across a partition boundary | at most 0.8 ns | 0.443 ns | r31 measures | met |
| Port-register skew (sign-off) | at most 0.5 ns | partition 0.248 ns, top 0.193 ns | r31 | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.013 ns (slow), 0.008 ns (typ), 0.004 ns (fast) | r31 measures | met |
| Partition utilization, spares counted | 52% | 52.4% | r31 measures | met |
| Channels between partitions | at most 30 um | 30 um, no cells | r31 measures | met |
| Static IR drop per rail, both levels summed | at most 3% | VDD 0.259%, VSS 0.274% | r31 measures | met |
| Die area (locked goals) | 1.5 / 8.0 mm2 | 1.424 / 7.685 mm2 | r31 | met |
| Spare cells (Specification, section 6.1) | clusters within about 150 um of every cell, all tied | 48 clusters (864 cells) a partition, 73 (1,314) at the top, none in use; the spare check passes both final levels | r31 | met |
| Throughput, cycles per full bank | at most 256 | 256 | r31 bench | met |
| Refill stall cycles | 0 | 0 | r31 bench | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | r31 bench, measure | met |
| Hand-off views and timing reports | check_views clean, reports within 10 ps of sign-off | check_views 0 failed at both levels; 24 of 24 reports within 3.7 ps | r31 build | met |
| Mutants, testbench with the extra benches | sign-off's bars | top 96.7% (control 100%), partition 100% (95%); the testbench alone 86.7% (85.0%) and 93.3% (95.0%) | r31 | met |
| DRC of the top with the kit's extra rules | no marker, run to the end | PASS in 32 min on 4 cores; extra5's one M3.d marker lies inside u_domain3's outline in sign-off's cut-down copy only, and the final GDS meets the rule there | r30 build (final DEFs equal r31's) | met |
| DRC, kit's nwell and metaln tables, top | no marker | 0 markers | r31 build | met |
| Strict antenna check of the top's GDS | no gate over the limits | 0 gates over, 0 markers | r31 build | met |
| Size, as placed | about 71,000 cells (hand-off sheet) | 103,306 with tie and spare cells (4 x 17,911 + 31,662) | r31 | open |

## What is closed and what is open

Closed: the specification, interface datasheet, trunk plan, integration
notes and review table (with the release 1.5 findings F1 to F5); the full
RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07); the self-checking bench
with twelve runs, locked in tb/ (release 1.4's, with its halt_token run
as an extra bench), and an extra bench of seven runs
(tests/olesno_seq_extra_tb.sv); release 1.5 built and signed off at both
levels from a clean checkout of the release commit (r31), with every own
measure and check passing. The record of the release is
runs/r31_release.rst, and run r30 (runs/r30_release.rst) is the build of
the commit before, whose only miss was the spare check's planned cluster
count.

Open:

- Mutant survivor 28 of the top: `resuming[1]` left out of the decoder's
  blocked state for domain 1. A DCFG decoded in the cycle after a resume
  ends is dropped by the design and accepted by the mutant, which the
  ports show only to a bench that knows the cycle in which the resume
  ended; no run catches it. The top's score is 96.7% with the extra bench
  and 86.7% with the testbench alone (bars 85%).
- The case of review finding F1 (a domain's DCFG drains to the tap in the
  cycle in which a second one is dropped, so two entries return at once)
  is mended by reading; no run makes it. The faster decode after a DCFG
  wait (F2) is stated in the datasheet and was not simulated.
- halted_queue and dcfg_burst do not cover halts by a match, a sync token
  or the armed halt, SYNC_TX_ON_HALT, registers other than TSET_PERIOD,
  DCFGs behind ROLLBACK, RESTART or START, DCFGs of several domains
  interleaved, VLOAD words among them, or clk_seq periods other than
  7.518 ns.
- The top's extra-rules DRC ran on run r30's build, whose final DEFs equal
  run r31's (digest), not on run r31's own GDS. Its one M3.d marker lies
  inside u_domain3's outline in sign-off's cut-down copy, where sign-off
  does not count it; in the final GDS the Metal3 shape there is 3.045 by
  0.21 um (0.612 um2, rule 0.144 um2), by an own KLayout clip.
- The reset tree report of the partition gives -inf as its earliest load
  arrival: at least one of its 5,145 loads has no timed rising arrival.
  The report judges nothing, and the cause was not traced.
- The partition's detailed routing is close to its limit where the
  vq_data bus passes the vector banks (12 tracks of global-route overflow
  after repair in run r28), and the formatter branch leads in steps of
  about 0.14 ns, so it leads by 0.162 ns where 0.10 ns is set. Both are
  release 1.3's and unchanged.
- The design is 45% over the hand-off sheet's estimate of about 71,000
  cells with FAIL_DEPTH at its lower bound; the specification's section 2
  gives the corrected plan by unit. The kit's full deck has not been run
  flat on the merged GDS, and no chip-level run or scan capture patterns
  exist.

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,489.32 | 17,911 (r31, e7d6e1f; equal to r28's) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 1,942.92 | 31,662 (r31, e7d6e1f) | [routed](doc/images/olesno_seq_routed.png) |
| olesno_seq of release 1.4, with ECO 1 | 3,955.20 x 1,920.24 | 29,745, 29 spares in use (r29, cec5f1c) | [routed](doc/images/olesno_seq_eco1_routed.png) |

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
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, the extra bench's HALTED and DCFG runs on release 1.4's RTL (must fail), the partition flow through global placement with equivalence and early sign-off, the floorplan check and the bad inputs of the view, antenna and sign-off comparison checks, of the DRC marker reader and of the power tables (also `.ci/run`) |
| `make seq_domain-gds olesno_seq-gds` | each level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS at 12 threads, the sign-off command on the partition and the top, then `make measure`, the reset tree report, the regional-gate and spare cell checks of each final level and the two steps below |
| `make extra-runs-release-1.4`, `make extra-runs-gate` | the extra bench's halted_queue and dcfg_burst runs on release 1.4's RTL, rebuilt from commit cec5f1c with eco/eco1.patch (each must fail with its planned fault, in CI and make signoff), and on the final netlists of both levels (must pass, in make signoff) |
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
