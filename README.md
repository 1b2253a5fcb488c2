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

**Status: not signed off.** Both levels are routed to GDS, and most
sign-off checks pass at both levels; the open items are listed below and in
`signoff/pending`. Each figure names its run: r09 was made on
commit 0894b8a, r10 and the own measures on the layout of ec95ed7, and the
bench figures on 37cc043.

## Targets and results

The targets are those of the hand-off sheet and the locked sign-off limits.
Each figure names the run that made it (runs/).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, both modes, slow corner with 5% OCV, partition | 0 ns or more | +0.139 ns | r10 sign-off | met |
| Hold, both modes, slow and fast corners, partition | 0 ns or more | +0.096 ns (fast) | r10 sign-off | met |
| Setup and hold, top | 0 ns or more | setup -0.205 ns, hold -0.032 ns | r09 sign-off | open |
| Flat timing of the row (own measure) | 0 ns or more | setup +0.233 ns, hold -0.005 ns (scan_in[16]) | final before the last ECO | open |
| Regional gate enables: one cycle, no exception | met flat | setup +1.283 ns, hold +1.113 ns | final, own measure | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.763 ns | final, own measure | met |
| Skew within a partition | at most 0.6 ns | 0.437 ns | final, own measure | met |
| Skew within the top | at most 0.6 ns | 0.960 ns | final, own measure | open |
| Skew across a partition boundary | at most 0.8 ns | 0.412 ns | final, own measure | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.032 ns spread (slow), 0.020 (fast) | final, own measure | met |
| Partition utilization | 52% | 50.0% (own), 50.8% (sign-off) | r10, own measure | open |
| Channels between partitions | at most 30 um | 30.0 um, no cells | final, own measure | met |
| Static IR drop per rail, partition + top | at most 3% (2% + 1%) | VDD 0.368%, VSS 0.377% | final, own measure | met |
| DC current density | LEF limits | worst 0.42 of 1.0 mA/um (top Metal1) | final, own measure | met |
| Throughput, cycles per full bank | at most 256 | 256 | bench workload | met |
| Refill stall cycles | 0 | 0 | bench workload | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | bench workload | met |
| Size, as placed | about 71,000 cells | 119,001 routed (4 x 21,157 + 34,373) | r09, r10 | open |
| Sign-off verdict, seq_domain | SIGNOFF PASS | OPEN (r10), items since passed alone | r10 | open |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | FAIL (r09) | r09 | open |


## What is closed and what is open

Closed: the specification, interface datasheet and review table; the full
RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07); the self-checking bench,
whose twelve runs pass on the RTL and, from random starts, on the
partition's netlists; mutants above their bars at both levels; both levels
routed to GDS with DRC, LVS, antennas, the grid and IR drop clean at sign-off
(r09, r10); the trunk (0.032 ns spread) and the gate enables met with no
exception; CI (`make ci`) passing in about 12 minutes.

Open, each with its figure and cause in `signoff/pending`: the top's setup
and hold misses, its port-register skew and the skew within the top (the
strip copies of q_k for fmtk_valid are clocked early), the flat hold miss
of 5 ps on scan_in[16], partition utilization at 50% against 52%, the
top's crossing entries, which no whole run has judged yet, and the record
of the top's figures. The ECO stage that answers the top's timing and skew
items exists but has not yet been confirmed by a whole sign-off run. The
design is 68% over the hand-off sheet's size of about 71,000 cells, with
FAIL_DEPTH already at its lower bound (run r07). The RTL is frozen at
commit bd5f55c; coverage reaches 98.5% of lines and 97.3% of branches at
the top.

Figures name their run in runs/ (runs.csv and one record per deciding
run); "own measure" figures come from `make measure` on the final stage of
both levels as routed in run r09 and its ECO.

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,572.48 | 21,157 (r10) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 2,022.30 | 34,373 (r09) | [routed](doc/images/olesno_seq_routed.png) |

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
