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

**Status: both levels say SIGNOFF PASS** in run r15, a `make signoff`
from a clean checkout of commit 9e35e0e that rebuilt both levels to GDS,
ran the sign-off command on each and passed all ten of the project's own
measures. Run r15 figures come from commit 9e35e0e, r12 figures from the
layout of ec95ed7, and bench figures from 37cc043. `signoff/pending` is empty. The design is 69% over the hand-off
sheet's size estimate (see below). Each figure names its run in runs/.

## Targets and results

The targets are those of the hand-off sheet and the locked sign-off limits.
Each figure names the run that made it (runs/).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS | r15 | met |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | SIGNOFF PASS | r15 | met |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.001 ns, top +0.542 ns | r15 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.108 ns, top +0.087 ns (fast) | r15 | met |
| Flat timing and gate enables (one cycle, no exception) | met | hold +0.066 ns, enables +1.899 ns (r12); passed again in r15 | r12, r15 measures | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.934 ns | r15 measures | met |
| Skew within a partition / the top | at most 0.6 ns | 0.248 / 0.571 ns | r15 sign-off | met |
| Skew across a partition boundary | at most 0.8 ns | 0.341 ns (r12); passed again in r15 | r12, r15 measures | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.020 ns spread (slow), 0.010 ns (fast) | r15 measures | met |
| Partition utilization | 52% | 52.2% | r15 | met |
| Channels between partitions | at most 30 um | 30.0 um, no cells | r15 measures | met |
| Static IR drop per rail | at most 3% (2% + 1%) | partition 0.12%, top 0.19% | r15 | met |
| Throughput, cycles per full bank | at most 256 | 256 | bench workload | met |
| Refill stall cycles | 0 | 0 | bench workload | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | bench workload | met |
| Size, as placed | about 71,000 cells | 119,765 (4 x 21,360 + 34,325) | r15 | open |

## What is closed and what is open

Closed: the specification, interface datasheet and review table; the full
RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07), frozen at commit bd5f55c;
the twelve-run self-checking bench, coverage (98.5% of lines, 97.3% of
branches at the top) and mutants above their bars; both levels signed off
from a clean rebuild (r15); every own measure passing.

Open and thin: the design is 69% over the hand-off sheet's size of about
71,000 cells with FAIL_DEPTH at its lower bound (run r07); the partition's
setup margin is +0.001 ns on its rst_n recovery path (the reset tree is a
long buffer chain); the top's skews sit just under their limits (0.571 of
0.6 ns, port registers 0.493 of 0.5 ns); the trunk reaches the gates at
1.81 ns against a plan of 1.3 ns, so the planned 3.0 ns clock cap at the
partition's formatter registers is likely missed (not measured directly,
though flat timing of the formatter ports passes); the kit's extra DRC
rules are off for the top, as at a release, and last passed on run r09's
top.

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,538.46 | 21,360 (r15) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 1,988.28 | 34,325 (r15) | [routed](doc/images/olesno_seq_routed.png) |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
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
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, the partition flow through global placement with equivalence and early sign-off, and the floorplan check (also `.ci/run`) |
| `make seq_domain-final olesno_seq-final` | each level from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then `make measure` |
| `make measure`, `make measure-negative` | the project's own measures, and their bad inputs |
