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

**Status: not signed off.** The partition signs off with SIGNOFF PASS
(run r12); the top passes every check but one that waits for a rerun, and
partition utilization is below its target; see below and
`signoff/pending`. Each figure names its run: r11, r12 and the measures
were made on the layout of commit ec95ed7, and the bench figures on
37cc043.

## Targets and results

The targets are those of the hand-off sheet and the locked sign-off limits.
Each figure names the run that made it (runs/).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict, seq_domain | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r12 | met |
| Sign-off verdict, olesno_seq | SIGNOFF PASS | every check passed but `levels`, which read the partition's earlier OPEN run | r11 | open |
| Setup, both modes, slow corner, 5% OCV | 0 ns or more | partition +0.139 ns, top +0.060 ns | r12, r11 | met |
| Hold, both modes, slow and fast corners | 0 ns or more | partition +0.096 ns, top +0.083 ns (fast) | r12, r11 | met |
| Flat timing of the row (own measure) | 0 ns or more | setup +0.060 ns, hold +0.066 ns | r12 measures | met |
| Regional gate enables: one cycle, no exception | met flat | setup +1.899 ns, hold +0.871 ns | r12 measures | met |
| clk_seq insertion delay from the port | at most 5.9 ns | 3.539 ns | r12 measures | met |
| Skew within a partition | at most 0.6 ns | 0.437 ns | r12 measures | met |
| Skew within the top | at most 0.6 ns | 0.327 ns | r12 measures | met |
| Skew across a partition boundary | at most 0.8 ns | 0.341 ns | r12 measures | met |
| Trunk arrivals at the four gates | within 0.25 ns | 0.019 ns spread (slow), 0.011 ns (fast) | r12 measures | met |
| Partition utilization | 52% | 50.8% | r12 | open |
| Channels between partitions | at most 30 um | 30.0 um, no cells | r09 measures | met |
| Static IR drop per rail, partition + top | at most 3% (2% + 1%) | VDD 0.368%, VSS 0.377% | r09 measures | met |
| DC current density | LEF limits | worst 0.42 of 1.0 mA/um (top Metal1) | r09 measures | met |
| Throughput, cycles per full bank | at most 256 | 256 | bench workload | met |
| Refill stall cycles | 0 | 0 | bench workload | met |
| Halt latency, registered match to last edge | at most 5 cycles, same edge | 4, same edge in all domains | bench workload | met |
| Size, as placed | about 71,000 cells | 118,189 routed (4 x 21,157 + 33,561) | r11, r12 | open |

## What is closed and what is open

Closed: the specification, interface datasheet and review table; the full
RTL with all 14 SRAMs (FAIL_DEPTH 16, run r07), frozen at commit bd5f55c;
the self-checking bench, whose twelve runs pass on the RTL and, from random
starts, on the netlists; coverage (98.5% of lines, 97.3% of branches at the
top) and mutants above their bars at both levels; both levels routed to GDS
with DRC, LVS, antennas, the grid and IR drop clean; the partition signed
off with SIGNOFF PASS (r12); every check of the top passing in r11; the
trunk (0.019 ns spread), skew, insertion delay, flat timing and the gate
enables met with no exception; CI (`make ci`) passing in about 12 minutes.

Open, in `signoff/pending`: the top's check `levels`, which needs one more
whole run of the top now that the partition's run says PASS, and partition
utilization at 50.8% against 52%. The design is 66% over the hand-off
sheet's size of about 71,000 cells, with FAIL_DEPTH already at its lower
bound (run r07). The design is therefore not signed off.

Figures name their run in runs/ (runs.csv and one record per deciding
run). "Measures" are the project's own scripts (`make measure`) on the
final stage of both levels: "r12 measures" after the top's ECO stage,
"r09 measures" on the layout before it (channels, IR drop and current
density, which the ECO's repair cells do not move by much; not rerun).

## Layout

| Level | Die (um) | Placed cells | Picture |
|---|---|---|---|
| seq_domain | 956.16 x 1,572.48 | 21,157 (r12) | [routed](doc/images/seq_domain_routed.png) |
| olesno_seq | 3,955.20 x 2,022.30 | 33,561 (r11) | [routed](doc/images/olesno_seq_routed.png) |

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
