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

**Status: release 1.3 is the current release.** Release 1.3 is the
commit tagged v1.3 (b2d1e11), built and judged in run r28, a `make
THREADS=12 signoff` from a clean checkout of that commit: SIGNOFF PASS at
both levels, every own measure passing and every power goal met. The
figures below come from that run and from the release steps on its build.
The documents that give them follow in later commits, which change no
design input. One of them takes out of `signoff/pending` a row that names
none of sign-off's own items. Release 1.3 builds from its tag: `git
checkout v1.3`, then `make THREADS=12 signoff`. It changes nothing that
the ports, the Interface Datasheet or the locked testbench can see. The top's local
gates drive subtrees from local taps at the trunk points, the partition's
clock tree is built with sg13g2_buf_2 among its cells and clocks the
formatter registers from an early branch, and both levels carry spare
cells for metal-only changes. Release 1.2 builds from its own tag: `git
checkout v1.2`, then `make THREADS=12 signoff` (run r20); releases 1.1
(v1.1, e99a7a5, run r19) and 1.0 (v1.0, 81e1868, run r17) likewise.

## Targets and results

The targets are those of the hand-off sheet, the locked sign-off limits
and the power targets of release 1.3 (Olesno-SEQ Specification, section
9). Each figure names the run that made it (runs/): r28 is commit b2d1e11,
tag v1.3.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS (29 checks); release run SIGNOFF PASS (30 checks) | r28 | met |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | SIGNOFF PASS (30 checks); release run SIGNOFF PASS (31 checks) | r28 | met |
| Power, each partition (release 1.3 goal) | at most 14.760 mW (r20's 14.7595 mW and the spares' 0.17 uW) | 14.534 mW, of which the clock group 3.813 mW (3.906 in r20) | r28 | met |
| Power, top with its four partitions (release 1.3 goal) | at most 111.837 mW | 99.973 mW (111.836 in r20) | r28 | met |
| Top's own clock group (release 1.3 goal) | at most 16.28 mW | 11.976 mW (23.274 in r20) | r28 | met |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.319 ns, top +0.126 ns | r28 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.094 ns, top +0.070 ns (fast) | r28 | met |
| Flat timing of the top with its partitions | met, formatter clock cap included | setup +0.219 ns, hold +0.094 ns, across boundaries +0.696 / +0.134 ns | r28 measures | met |
| Formatter registers' clock (Specification, section 5.7) | at most 3.0 ns in every copy | 2.750 to 2.767 ns, latest register of each copy (3.129 in r20) | r28 measures | met |
| Gate enables: one cycle, no exception | met | +2.712 ns setup flat, one cycle, no exception | r28 measures | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.252 ns | r28 measures | met |
| Skew within a partition / within the top | at most 0.6 ns | 0.395 / 0.461 ns (own measure, clk_seq; clk_host 0.145, clk_sync 0.065); 0.376 / 0.372 ns (sign-off) | r28 | met |
| Skew across a partition boundary | at most 0.8 ns | 0.400 ns | r28 measures | met |
| Port-register skew (sign-off) | at most 0.5 ns | partition 0.248 ns, top 0.198 ns | r28 | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.004 ns (slow), 0.003 ns (typ), 0.003 ns (fast) | r28 measures | met |
| Partition utilization, spares counted | 52% | 52.4% | r28 measures | met |
| Channels between partitions | at most 30 um | 30 um, no cells | r28 measures | met |
| Static IR drop per rail, both levels summed | at most 3% | VDD 0.255%, VSS 0.288% | r28 measures | met |
| Die area (locked goals) | 1.5 / 8.0 mm2 | 1.424 / 7.595 mm2 | r28 | met |
| Spare cells (Specification, section 6.1) | clusters within about 150 um of every cell | 48 clusters (864 cells) a partition, 68 (1,224) at the top; floorplan check passes on both final layouts | r28 | met |
| Throughput, cycles per full bank | at most 256 | 256 | r28 bench | met |
| Refill stall cycles | 0 | 0 | r28 bench | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | r28 bench, measure | met |
| Mutants, locked testbench with the extra bench | sign-off's bars | partition 100% (control 95%), top 100% (control 100%); the locked testbench alone 93.3% (95%) and 90% (85%) | r28 | met |
| DRC, kit's nwell and metaln tables | no marker | 0 markers at both levels | r28 | met |
| DRC of the top with the kit's extra rules | no marker, run to the end | PASS in 57 min on 4 cores (extra0 52 min); extra5's 4 M4.d markers lie inside partition outlines in sign-off's cut-down copy only, and are not counted | r28 build | met |
| Strict antenna check of the top's GDS | no gate over the limits | 0 gates over, 0 markers | r28 build | met |
| Size, as placed | about 71,000 cells (hand-off sheet) | 101,389 with tie and spare cells (4 x 17,911 + 29,745) | r28 | open |

## What is closed and what is open

Closed: the specification, interface datasheet, trunk plan, integration
notes and review table (with the release 1.3 findings C1 to C3); the full RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07); the
self-checking bench with twelve runs, locked and unchanged, and an extra
bench of five runs (tests/olesno_seq_extra_tb.sv) that sign-off counts in
coverage and mutants; both levels signed off from a clean checkout of the
release commit (r28), with every own measure passing.

Release 1.3 (runs r21 to r28, whose records are in runs/): the top's
local gates drive buffered subtrees from a local tap at each trunk point,
146 gates for 4,028 registers where release 1.2 had 2,259, and the top's
own clock group fell from 23.27 to 11.98 mW. Both levels carry spare-cell
clusters, placed and fixed at the floorplan, tied and kept by every stage,
which the floorplan check holds on the final layouts and on 13 bad inputs
in CI. The partition's clock tree, built with sg13g2_buf_2 among its
cells, brought its registers 0.37 ns earlier at the tree stage, so the
formatter registers meet their cap with 0.233 ns to spare and the
partition draws 0.225 mW less than in release 1.2. The flat timing
measure fails on a missed formatter clock cap (bad inputs in CI). The
top's extra-rules DRC time was traced to run r20's run checking the
partitions whole; `make drc-extra-olesno_seq` now starts only after a
passed partition sign-off.

Open:

- Nothing is left in `signoff/pending`. The hand-off timing reports agree
  with sign-off within 2.3 ps on the release build, and the row that run
  r27's build left there went after the release commit.
- The top's extra-rules DRC of the release GDS was started during the
  release run's top sign-off, 58 minutes into the session, not at its
  start. It passed in 57 minutes. Its extra0 report takes most of that
  time, Act.c above all, because the fill closes each row into one Activ
  shape; row breaks in the fill were tried and taken out, since they break
  the NWell rules.
- The partition's detailed routing is close to its limit where the
  vq_data bus passes the vector banks at the die's left edge (12 tracks of
  global-route overflow after repair in run r28). A clock net of run r27's
  tree ran round the SRAM stack there, and the partition's latest clock
  pins are still vector queue registers beside the stack.
- The formatter branch leads the partition's other registers in steps of
  about 0.14 ns, so it leads by 0.162 ns at the tree stage where 0.10 ns
  is set.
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
