# Bigeye-RTE

Bigeye-RTE is the breadth-first ray-stream traversal engine of a
ray-tracing accelerator. It holds a batch of up to 2,048 rays in eight
hardened partitions of 256 rays each, fetches four-wide tree nodes from the
neighbouring node cache, tests every listed ray against a node's four child
boxes in reduced precision rounded outward, and returns one 64-bit record
for each leaf hit. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
with OpenROAD-flow-scripts and the project's own Tcl hooks, under a top
level that also holds the analog team's droop and thermal sensor.

![Placed partition](runs/part_place.png)

The design is **not signed off**. It has reached placement at both levels
(the top on stand-in partition views) and is not yet routed, and the
misses stand in `signoff/pending`. No check beyond the bench, the mutants,
the early constraint checks and the floorplan checks has run.

## Targets

Each figure names the run that gave it; the runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement, partition | WNS >= -50 ps (trial netlist) | -35.9 ps (TNS -2.6 ns) | partition placement 6 |
| Setup at SS after placement, top | WNS >= -50 ps (trial netlist) | -161.4 ps on stand-in partition views; not placed on the partition's own views (MPL-0005) | top placement 1 |
| Hold at FF after placement, partition | >= 0 before the clock tree | -12.5 ps | partition placement 6 |
| Partition cells | 56,000 planned ceiling | 64,809 after synthesis (`BOX_UNITS` = 1) | partition placement 6 |
| Top's own cells | 32,000 planned ceiling | 29,708 | top placement 1 |
| Partition utilization | 53% | 51% | partition placement 6 |
| Channels between partitions | at most 12 um | 11.976 um | top placement 1 |
| SLVT share | at most 32% a level | partition 0% (placement 6), top 9.9% (top placement 1) | placement runs |
| Node response port to box test | at most 4 cycles | 4 register stages by design (specification 6.1); no counting script yet | -- |
| Droop alarm to stalled issue | at most 4 cycles | 4 stages by design (specification 6.3); no counting script yet | -- |
| List chunk allocation | one cycle | RTL assertion, held in every bench run | bench |
| Static IR drop | 1.0% partition, 1.5% top, 1% at the sensor pins | not run (no routed grid yet) | -- |
| Sensor interface, both modes, SS and FF | met | not run | -- |
| Throughput | 1,800 ray-node tests a kcycle a box unit | 1,728 (`BOX_UNITS` = 1) | bench `test=workload`, commit 7c68668 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench`, commit 7c68668 |
| Mutants | 85% over all modules, 70% in control | top 63% and 95%, partition 77% and at the bar | `signoff run --only mutants` |

The throughput figure counts from a batch's first node request to its
batch-done record, so it leaves out the 2,048-cycle load of the batch.

## Use

The test command, which CI runs, is

    make -j3 test NUM_CORES=8

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the partition's flow through global placement with its constraint,
supply and floorplan checks and its early sign-off, the partition's views,
and the top's synthesis with its early sign-off.

The top does not yet place on the partition's own views: its floorplan
stops at `place_macro` with MPL-0005, because the partition's M6 pins miss
the top's track grid. Top placement 1 used stand-in partition views.

Other targets: `make part` (partition through placement), `make
part-abstract`, `make top` (top through placement), `make
check-floorplan-part`, `make check-floorplan-top`. Stages redo themselves
when the content of their inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, KLayout and the ASAP7 platform that
ships with the flow. Nothing of the kit is copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the partition (`rtl/part`) and the clock-gate wrapper |
| `tb/`, `model/` | Self-checking top-level bench and the reference model |
| `tests/unit/` | Unit benches of the box datapath, the partition and the top |
| `flow/` | ORFS configurations, constraints and hooks of both levels |
| `views/sensor/` | LEF and Liberty of the sensor macro |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and design descriptions |
| `doc/` | Specification, interface and plan review |
| `runs/` | Run table, run records and pictures |
