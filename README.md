# Bigeye-RTE

Bigeye-RTE is the breadth-first ray-stream traversal engine of a
ray-tracing accelerator. It holds a batch of up to 2,048 rays in eight
hardened partitions of 256 rays each, fetches four-wide tree nodes from the
neighbouring node cache, tests every listed ray against a node's four child
boxes in reduced precision rounded outward, and returns one 64-bit record
for each leaf hit. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C)
with OpenROAD-flow-scripts and the project's own Tcl hooks, under a top
level that also holds the analog team's droop and thermal sensor.

![Routed partition, sign-off 9](runs/part_fix1.png) ![Routed top, route 10](runs/top_route10.png)

The design is **not signed off**. The partition passes its whole
sign-off on its present layout: partition sign-off 9
(runs/part-fix-1.rst) gave SIGNOFF PASS, with setup +5.5 ps at SS and
hold +4.9 ps at FF, and a static drop of 0.648% on VDD, and partition
sign-off 11, on the same layout with the benches and top RTL of commit
d2da622, gives SIGNOFF PASS with 29 checks. The top has not
been laid out on the present RTL beyond placement. Its last routed
layout, top sign-off 10 (SIGNOFF FAIL), was lost with its machine.

The closure build of record runs from a clean clone with `make part` and
then `make signoff`, resuming from the last finished stage. On a new
machine, partition route 5 (runs/part-route-5.rst) rebuilt the partition
from commit 3e16144 to detailed route (0 violations). Partition ECO 4
(runs/part-eco-4.rst) then repaired its hold at FF inside an incremental
global route and routed the partition again from a global route.
Partition fix 1 moved 486 data pins at the end of hold buffer chains to
earlier nets of their chains and one SRAM clock buffer beside its rail's
via stack, and routed the changed nets (0 violations), and the
threshold-voltage stage swapped 519 cells to faster flavours. The
partition's views and their mean clock arrivals (295.7, 222.4 and
181.5 ps at SS, TT and FF) come from that final layout.

The top's revised floorplan (inside corner by the plan's rule, node pins
on both notch faces, the node register copies in channels V1 and V2) was
placed by top placement 27 (runs/top-place-27.rst) on the RTL of commit
1c47fc0: the configuration write passes a relay register, the ports'
ready and valid read copies of reset stage 1 beside them, `BATCH_SIZE`
sits in the intake and each partition's alarm branch register beside its
alarm pin. The placement hook's setup repair ends at -21.8 ps, and the
stage report reads -22.0 ps (TNS -69.7 ps, seven endpoints, six of them
in the leaf arbiter's column 0); placement 25 ended at -609.7 ps with 48
endpoints. Clock tree 13 and its global route (runs/top-cts-13.rst)
followed: setup -127.7 ps and hold -89.8 ps at FF after the tree, and
the global route overflows by 18,767 (M6 10,617, M7 6,580) with setup at
-300.1 ps, so the top was not routed in detail. Two causes stand out.
With some 900 ps of clock latency at SS, the derates alone cost every
input register about 90 ps of hold, since the port budgets count from
the registers' mean arrival. And the node response wires to copy 0 cross
`u_part4` at the copy's height, where the partition's own M6 wires and
straps leave no horizontal track (capacity 0 over 4,531 gcell edges).
Moving copy 0 55 um up on placement 27's cells took 27% off a trial
route's overflow; a placement with the move (top placement 28, a trial,
runs/top-place-28.rst) halved it but placed the scheduler elsewhere and
lost 141 ps of setup, so the move is not yet in the flow.

Since top route 10 the RTL carries deeper leaf FIFO lanes (44 records,
for the throughput goal), the release of reserved entries at node
arrival (review row S3), the node register in two copies (review row
R3), admission by a depth-first bound (review row S3, the branching
case from four root groups) and the split leaf path (review rows P1 to
P7), each with the report or review row that called for it.

**RTL freeze** was declared at commit 708c711. The changes since, each
for a recorded reason, are the arming of the partitions' checks (commit
06408b4, top sign-off 10's gate-level simulation), the leaf FIFO depth
(commit 99f8390, the throughput goal's report), the release at node
arrival (commit 4a92460, review row S3), the node register copies
(commit 19c035b, review row R3), the depth-first admission bound
(commit a9547c5, review row S3), the top's registers for placement
timing (commit 8849010, top placement 21's misses) and the split leaf
path with the scheduler's late link rows (commit 29bafc8, top placement
24's misses), the configuration write relay and the ports' reset copies
(commit d3b910c, top placement 25's misses), and the batch size register
in the intake, the intake's ready stop register and one alarm branch
register for each partition (commit 1c47fc0, top placement 26's
misses). Misses stand in
`signoff/pending`.

## Targets

Each figure names the run that gave it; the runs are recorded in `runs/`.
The table stands as of the commit that records partition sign-off 11 and
top clock tree 13. The partition's rows from sign-off 9 are its present
layout, built from the partition RTL of commit 3e16144 by the flow up to
commit 4264cbd and signed off at commit a5dcc37. The top's rows of the whole sign-offs stand as of the
commit that records top sign-off 10 (runs/top-signoff-10.rst): top clock
tree 7 is the RTL of commit 708c711 on the views of partition route 3;
top clock tree 10, built by the flow of commit 28291ea on the views of
partition sign-off 6 and routed from its global route on with commit
f6e28ed, was the routed top. Neither exists any longer, and neither do
the layouts of partition sign-offs 6 to 8; rows from them and from top
placements 18 to 24 are marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS after placement, partition | WNS >= -50 ps (trial netlist) | -35.9 ps (TNS -2.6 ns) | partition placement 6 |
| Setup at SS after placement, top | WNS >= -50 ps (trial netlist) | -22.0 ps (TNS -69.7 ps, 7 endpoints) on the revised floorplan, met; placement 25 read -632.1 ps (TNS -6.9 ns, 51 endpoints) and placement 26 -123.4 ps (4 endpoints); on the former floorplan -69.3 ps (TNS -1.0 ns) | top placement 27 (runs/top-place-27.rst); top placements 25 and 26; top placement 16 (runs/top-place-16.rst) |
| Setup at SS after global route, partition | >= 0 | -59.8 ps after the stage's repair (`u_node_buf` node inputs, behind up to five hold buffers), not met; partition route 2 read -4.4 ps | partition route 4 (runs/part-route-4.rst), the same in partition route 5 |
| Hold after global route, partition | >= 0 | -33.7 ps in the repair's report with its 20 ps margin (`u_node_buf` node inputs); partition route 2 read +7.2 ps | partition route 4 (runs/part-route-4.rst), the same in partition route 5 |
| Setup and hold after routing, partition (sign-off) | >= 0 | setup +5.5 ps at SS in functional mode (`rst_n` to `u_list_mgr/u_queue/entry_valid[24]`), hold +4.9 ps at FF (`node_data[432]`) | partition sign-off 9 (runs/part-fix-1.rst) |
| Setup and hold after detailed routing, partition (flow) | >= 0 | after the fix and threshold-voltage stages, on the flow's extraction in functional mode: setup -0.4 ps at SS (three `entry_valid` registers behind `rst_n`), not met, and hold +5.3 ps at FF; in the flow's mode with the chains' first scan inputs -70.0 ps | partition fix 1 (runs/part-fix-1.rst) |
| Routing and DRC, partition | clean | 0 router and 0 antenna violations after the fix stage's route (450,829 um of wire); DRC, LVS and routing checks pass | partition fix 1, partition sign-off 9 |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, at commit d2da622; sign-off 9 passed 28 at commit a5dcc37 | partition sign-off 11 (runs/part-signoff-11.rst); partition sign-off 9 (runs/part-fix-1.rst) |
| Partition power | -- | 46.3 mW on the workload | partition sign-off 9 |
| Global route overflow, partition | 0 | 0, with the partition's signals on M6 only over the list SRAMs (577,895 um of wire) | partition route 4 (runs/part-route-4.rst) |
| Global route overflow, top | 0 | 18,767 in the flow's global route of clock tree 13 on the revised floorplan (M6 10,617, M7 6,580), not met; trial routes of placement 27: 17,462 with 5 congestion iterations, 10,216 with 15. On the former floorplan 12,905 (top route 10, M6 and M7 at full capacity), 10,804 on clock tree 11 and 10,970 on clock tree 12 | top clock tree 13 (runs/top-cts-13.rst); top route 10 (runs/top-route-10.rst); top sign-off 10, section 5 |
| Clock tree, top | registers balanced, each partition's mean register arrival at the top registers' mean (from commit 5b3316e; trees 7 and 10 aimed at the mean less the view's `max_clock_tree_path`) | registers 867.6 to 890.0 ps (5th to 95th percentile) at the tree, partition pins within -7.9 to +5.0 ps of the 528.7 ps target; setup -321.2 ps and hold -221.0 ps after the tree (stage report), not met | top clock tree 7 |
| Clock tree, top, latest | the same | registers' mean arrival 908.1 ps at SS; partition pins -0.0 to +11.2 ps from the 612.4 ps target at SS and +1.7 to +36.1 ps from 385.6 ps at FF (the partition's mean register arrival written beside its views); setup -127.7 ps and hold -89.8 ps at FF after the tree (7,499 hold buffers), -300.1 ps setup after global route, not met. Tree 10: registers 863.8 to 882.7 ps (5th to 95th percentile), setup -142.0 ps and hold -98.9 ps after the tree | top clock tree 13 (runs/top-cts-13.rst); top clock tree 10 (runs/top-place-16.rst) |
| Detailed route, top | clean | 18,315 router violations after three iterations, about 9,000 at the notch's inside corner (tree 10); 14,742 on tree 7 and 13,840 on tree 8 | top route 10 (runs/top-route-10.rst) |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL at commit b94c2f4: 19 checks pass; gatesim failed (fixed by commit 06408b4, then 24 of 24), rtl failed only on a pending row left without a failure, routing failed without a pending row. At commit 538174b: 20 pass, levels failed on the partition's stale report and passes once the partition's sign-off is run again into its own folder; ir, drc, lvs, routing, slack, clocks, electrical, goals and record open, not met | top sign-off 10 (runs/top-signoff-10.rst) |
| Routing, DRC and LVS, top (sign-off) | clean | 18,688 router violations and 4,426 traced shorts; 16,004 DRC markers in 19 rules on 794 of 3,969 windows (V7.M7.EN.1 7,321 and M7.W.5 4,978 at the mesh's stacked vias); LVS 202 shorts, 0 opens; not met | top sign-off 10 |
| Partition cells | 128,000 planned ceiling | 69,196 after synthesis with the 44-record leaf lanes (`BOX_UNITS` = 1) | partition route 4, synthesis report |
| Top's own cells | 62,000 planned ceiling | 46,053 movable cells before the placement hook's setup repair (top placement 21); 64,878 after the placement repair of a stopped run (top placement 18), over the ceiling; 30,950 after synthesis and 34,573 after placement on the earlier floorplan (top placement 8) | top placements 18 and 21 (runs/top-place-18.rst, runs/top-place-21.rst) |
| Partition utilization | 53% | 54.8% on the final database, not met | `scripts/targets`, partition fix 1 |
| Channels between partitions | at most 12 um | 12.000 um | `scripts/targets`, top route 10 (runs/top-route-10.rst) |
| SLVT share | at most 32% a level | partition 2.9%, top 14.5% | `scripts/targets`, partition ECO 3 and top route 10 |
| Node response port to box test | at most 4 cycles | 4 | `scripts/targets` on the final netlists of partition ECO 3 and top route 10 |
| Droop alarm to stalled issue | at most 4 cycles | 4 | the same |
| List chunk allocation | one cycle | 1, and an RTL assertion in every bench run | the same; bench |
| Static IR drop | 1.0% partition, 1.5% top, 1% at the sensor pins | partition 0.648% VDD and 0.475% VSS (sign-off 9); top 2.91% VDD and 2.95% VSS inside the middle column's partitions, not met; with every partition strap joined (commit ec070d1) the own analysis estimates 1.27% and 1.26% on a placed top of the revised floorplan (top drop analysis 3, runs/top-ir-3.rst), not yet judged by sign-off (tree 7: 3.60% and 2.99% in channel V2); sensor pins 0.65% (tree 7: 0.63%) | partition sign-off 9; top sign-off 10, and `scripts/targets/sensor_ir_drop.tcl` on its drop files |
| Sensor interface, both modes, SS and FF | met | func 61.8 ps (SS) and 21.1 ps (FF), shift 132.2 and 146.3 ps, on the flow's own SPEF of the top, with sensor views that gave the outputs 6 ps early at the smallest load (213.95 ps, corrected to 220 ps at no load by commit 180f08a) | `scripts/targets/sensor_slack.tcl`, top route 10 |
| Flat timing across both levels | met, within the partition port budgets | setup -245.9 ps at SS (node buffer registers in `u_part0`; the node bus misses its 700 ps budget at seven partitions, `u_part0` by 302.8 ps), hold -149.0 ps at FF, not met; on the flow's own SPEF of the top (tree 7 with sign-off's: -576.6 and -127.3 ps). Scan budgets from the falling edge and case-held groups are read correctly from commit 5b3316e, which has not run on a routed top | `scripts/flat_timing.tcl`, top route 10 (runs/top-route-10.rst) |
| Throughput | 1,800 ray-node tests a kcycle a box unit | 1,829 (`BOX_UNITS` = 1) with 44-record leaf FIFO lanes on the workload of specification section 4.5 (a seven-level quadtree, 24 to 29 rays a list in each partition, 0.162 leaf records a test, node cache latency 4 to 8 cycles), met on the RTL. Branching spines of four internal children: 1,989 from two root groups and 1,995 from four | bench `test=workload` and `test=branching` (bench of commit d2da622) |
| Bench | every run passes, under 40 s together | 15 of 15 items at both levels (bench of commit d2da622), with `test=links`, `test=records` and `test=leafrate` (leaf record rates of 0.2508, 0.5005 and 1.0000 a cycle for one partition, one column and all eight; commit a874619) in the top's extra bench, which the coverage and mutant checks run; the runs simulated in 19.0 s at commit 2286daf, not measured since | `signoff run --only bench` |
| Coverage | 90% of lines and branches | passes at both levels; top 99.09% of lines and 99.09% of branches (bench of commit d2da622) | `signoff run --only coverage` |
| Mutants | 85% over all modules, 70% in control | top 28 of 30 and 19 of 20, 90.0% of all by the design's own bench alone (bench of commit d2da622); partition sign-off 11's draw 28 of 30 and 18 of 20 with its extra bench, 27 of 30 and 17 of 20 by the design's own bench alone (bench of commit d2da622); partition sign-off 9's draw 27 of 30 and 18 of 20, 26 of 30 and 17 of 20 | `signoff run --only mutants` |

The throughput figure counts from a batch's first node request to its
batch-done record, so it leaves out the 2,048-cycle load of the batch.
The partition's timing after global route is from an own session on the
routed guides with the sign-off constraints of each mode, not from
`signoff`.

### Surviving mutants

The top's draw leaves three survivors (bench of commit d2da622), so each
stays listed as a weakness of the bench:

- `level_sched.sv:380`, `offered_last_q` stuck at 1. The register is read
  only when an offer is cancelled, and a cancel needs a partition to refuse
  an offer, which admission control prevents. No cancel occurred in the
  twelve bench runs or in 21 further stress configurations.
- `chunk_allocator.sv:104`, bit 1 of child 3's rank stuck at 1 in
  `u_part3`. Child 3 then takes another free spare chunk, which differs
  from the RTL only when exactly four chunks are free and bank 3 alone is
  full. The heaviest trees tried left nine chunks free at a reservation.

The draw sets aside `ray_column.sv:24` (the reset of `u_ray_column0` stuck
off). `rp_offset.sv:56` and `rp_offset.sv:31`, survivors before, are
caught by `test=planes`. The second (bit 9 of `carry1` inverted in the low
carry of `u_part1`'s third offset stage) shifts the low product's
carry-save sum by 2^10 units of its 36 bits. The truncated offset changes
only when that crosses an RP step, which needs a product of the two
significands within 2^10 units of one, and random operands seldom give
that. The run's two batches of entry probes with products 1 to 255 units
below an RP step catch it.

The third, `list_queue.sv:98` in `u_part6` (the bank-3 grant of append
position 2 stuck off), is the control draw's one survivor and appeared
with the depth-first admission bound. It acts only when child 2 takes a
chunk from bank 3 because banks 1 and 2 have filled while bank 3 has
room. Under the former reserve the branching batch did that in seven
partitions, since each descent ran one visit at a time; under the bound
no stimulus that was tried reached it (at two visits in flight only banks
0 and 1 lent chunks, and at one a bank peaked at exactly its 16 chunks).
A run that fills banks 1 and 2 first is still to be written.

The top's extra bench (`signoff/rte_top.toml`) holds `test=links`, which
reaches the scheduler's forwarding of a late link row, `test=records`,
which catches the record queue's credit check (`leaf_records.sv:41`),
and `test=leafrate`, which holds the leaf path's rates (review row P7).
None counts at a release, where the design file's twelve runs give
90.0%.

The partition's draw left four survivors in `chunk_allocator`,
`list_mgr` and `list_queue` and three in `part_ctrl` after partition
sign-off 6. The partition's extra bench (`signoff/rte_part.toml`, runs
`test=banks` and `test=completion` of the same testbench) now catches
three of them: a chunk given twice or freed early (`list_mgr.sv:247`,
`chunk_allocator.sv:55`) mixes two side lists that hold different rays,
and a visit that completes before its last list write (`part_ctrl.sv:180`)
shortens the child request latency. The design file holds twelve runs
already, so at a release, where the extra bench does not count, the
figure is 27 of 30 (bench of commit a9547c5). Four survive:

- `list_queue` (`entry_valid` of a popped word stuck at 1). It acts only
  when position 3's queue pops with two words queued, and position 3
  pushes at most once a ray in the fourth cycle of its issue, so no queue
  held two words in any of the bench runs probed.
- `list_mgr.sv:247` (bit 46 of the free map's release value inverted,
  another bit of the line whose earlier mutant the extra bench catches),
  new with the depth-first admission bound and the bank batches at two
  visits in flight. It has not been analysed yet.
- `part_ctrl.sv:271` (`writes_left` of slot 0, position 1). It can end a
  visit one cycle early when children 0 and 1 share a full bank, and no
  record or request changes; only an exact-cycle check of such a visit
  would catch it, and none is written.
- `part_ctrl.sv:125` (`!needs_chunks` inverted). It differs only when a
  partition has fewer than four free chunks at an offer, which the top's
  admission prevents. The partition's own smoke bench drives refusals,
  but from inside the partition, which a sign-off bench may not do.

Partition sign-off 11's draw (runs/part-signoff-11.rst) left the four
above. Partition sign-off 9 drew from its own netlist and left a fifth,
`chunk_allocator.sv:63` (bit 63 of `~spare_low` stuck at 1 in
`spare & ~spare_low`), which has not been analysed yet.

The admission analysis (specification, section 5) gives 59 entries in
use for a pure descent from four root groups and lets the depth-first
bound use all 64. A probe run outside the bench over the 15 bench runs
recomputed the bound in every cycle and found its largest value exactly
64 with no cycle over it, and at most 40 entries in use; it reported
violations once the test was forced to pass.

## Use

The test command, which CI runs, is

    make -j3 test NUM_CORES=8

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the partition's flow through global placement with its constraint,
supply and floorplan checks and its early sign-off, the partition's views,
and the top's synthesis with its early sign-off.

`make signoff` builds both levels to GDS, runs the whole sign-off of each
and then the project's own checks: `make scan-shift-part`,
`make scan-shift-top` (every chain flushed through at gate level),
`make four-state` (Icarus from an unknown start through reset; Icarus
does not read the RTL as written, so it simulates the RTL as Yosys
elaborates it) and `make targets` (the targets that `signoff` does not
measure, and flat timing across both levels). The top's whole
sign-off took 92 minutes at 14 jobs on top route 10, its DRC the
last to finish.

`make signoff` has not yet run to its end from a clean checkout. An
earlier clean clone rebuilt partition sign-off 6's layout identically at
commit 52fa3ef (5 hours 24 minutes at 8 threads) and passed its whole
sign-off again. The present run of record is partition route 5,
partition ECO 4 and partition fix 1 (above): on this machine, at 8
threads, synthesis to global route took 47 minutes from a clean clone
(most of it the global route's repair), the detailed route 81 minutes,
the ECO stage's repair and new route 88 minutes, and the fix stage, the
threshold-voltage stage, final stage and views 70 minutes; the
partition's whole sign-off took 18 minutes at 12 jobs. The ECO stage's
three sessions ran by hand in that clone with the committed script, its
stage signature written from the committed files; the stages after it
ran by `make part part-abstract`.

`make handoff` writes each level's hand-off views into `build/handoff`
from the final databases of one build: the partition's and the top's
GDS (and the merged GDS), abstract, timing views at SS, TT and FF (one
session a corner), netlist, SPEF and one SDC for each sign-off mode, and
the sensor's own views and port stub. It then runs `make handoff-check`,
which reads every LEF, Liberty and SDC back and compares the top's timing
on the partition's views with flat timing (integration notes, section
2). The partition's half and the read-back checks have run on the
placed partition only, and the top's half has not run. An earlier form
of the top's half ran by hand on the final database of top clock tree 8
only.

Other targets: `make part` (partition to GDS), `make part-place`,
`make part-cts`, `make part-grt`, `make part-route`, `make part-eco` (hold
repair of the routed partition inside an incremental global route, and
a new route of every signal net), `make part-fix` (data pins moved
along hold buffer chains and SRAM clock buffers moved to their rails'
via stacks, with only the changed nets routed again; the
threshold-voltage swaps follow without new wiring), `make
part-abstract` (timing views, one corner a session), `make
part-handoff`, `make handoff-check`, `make top-place`, `make
top-trial-grt` (a trial global route of the placed top, its overflow
counted by region), `make
top-cts`, `make top-grt` (the flow's global route, saved as its own
stage), `make top-route`, `make check-floorplan-part`, `make
check-floorplan-top`. Stages redo themselves when the content of their
inputs changes.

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
