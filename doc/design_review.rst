.. =====================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. =====================================================================

=======================
Bigeye-RTE plan review
=======================

1. Findings
===========

The plan was reviewed before design work by engineers who had only the
requirements and the plan, each hunting one kind of failure: ordinary
operation (O), limits, errors and mode changes (L), and budgets (B). A
second reading of the plan added the cases S1 to S3. The table below
gives each failing case, its severity, the fix in the specification and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Every ray passes children 0 and 1 at every level. With one bank per child position and four chunks reserved per bank, bank 1 fills at level 2 and every later offer is refused with nothing in flight.
     - A list holds at most 64 rays of one partition, one chunk. Root rays form up to four root groups. Chunks come from any bank, the own bank preferred. Deepest-first order and the admission test (specification, section 5).
     - Bench runs ``test=fanout`` with ``children=2`` and ``test=branching`` (every ray through two and four children to depth 16), ``test=levels`` (a full four-wide tree, whose traffic stops when the admission test is removed), and ``test=banks`` in the partition's extra bench (chunks from other banks, a different ray set on every list)
   * - O2
     - serious
     - Breadth-first order puts every leaf record of a depth-6 batch into its last level, and the 64-bit port caps the rate at 67% of peak.
     - Deepest-first order, so leaf records drain beside other tests. The workload keeps at most one leaf record per 3.6 tests and prints its ratio.
     - Bench run ``test=workload``: ``node_tests_per_kcycle``, ``box_units`` and ``leaf_records_per_test``
   * - O3
     - serious
     - One partition refuses an offer, the others' reservations are never released, and a repeated offer reserves again until every offer is refused.
     - Two-phase offer with commit or cancel to every partition, reservations tagged by entry. The reserve makes a refusal unreachable (specification, section 5), so no port input can force one.
     - Bench runs with batches back to back (``test=fanout``, ``test=workload``), where a leak would hang a later batch. The refusal path is not reached from the ports.
   * - O4
     - serious
     - A stride-8 ray order puts each stratum in one partition and idles the other seven.
     - Ray k goes to partition (k + (k >> 3) + (k >> 6)) mod 8.
     - Bench run ``test=stride8``, with its throughput printed
   * - O5
     - minor
     - The throughput window leaves out the load.
     - Stated beside the figure.
     - README targets table
   * - L1
     - serious
     - Breadth-first visits of 15 level-2 nodes hold 61 of 64 entries and none can complete.
     - Deepest-first order with the reserve.
     - Bench run ``test=levels`` (64 nodes at level 3)
   * - L2
     - serious
     - 256 rays pass all four children at levels 0 and 1, bank 3 fills and level 2 is refused.
     - As O1.
     - As O1
   * - L3
     - serious
     - Reset with requests outstanding, and a stale response is taken as the root.
     - The cache shares ``rst_n`` and drops its requests. Reset acts at the first edge that samples it low.
     - Bench run ``test=reset``
   * - L4
     - serious
     - A refused offer leaks reservations.
     - As O3.
     - As O3
   * - L5
     - serious
     - Batch-done overtakes hits still in a partition's leaf FIFO.
     - Leaf-link empty flags leave with the data. Batch-done waits for every link and the arbiter.
     - Bench run ``test=backpressure`` (``leaf_out_ready`` low at batch end)
   * - L6
     - minor
     - Eight requests outstanding during a long alarm, beyond what the response path holds.
     - At most three nodes requested and not completed everywhere.
     - Bench run ``test=alarm`` (alarm held, slow cache, bound checked)
   * - L7
     - minor
     - An internal child of a level-15 node has no level queue.
     - Not visited. A depth error record carries its pointer.
     - Bench run ``test=levels`` (17-level tree)
   * - L8
     - minor
     - A batch end right after the 2,048th ray starts an empty batch.
     - A batch end with no rays gives a zero-count batch-done and no traversal.
     - Bench run ``test=stride8`` (a full batch at ``BATCH_SIZE`` = 1,024, then a batch end)
   * - B1
     - serious
     - A branch register on the node path makes the box test start in cycle 5 or 6.
     - No branch register. The port register drives the node pins and ``node_buf`` loads straight from them.
     - RTL assertion in ``ray_issue``, every bench run, and placed timing of the node pins
   * - B2
     - serious
     - A 460 x 480 um die puts the sensor's clock-buffer keep-out over a partition.
     - The die follows from the inside-corner formula (specification, section 10.2).
     - Top floorplan check script and the top's placement run
   * - B3
     - minor
     - 120 x 120 um leaves too little area a cell.
     - Partition sized from the first synthesis.
     - Partition floorplan check script
   * - B4
     - minor
     - The top's registers and buffers exceed the 16,000-cell estimate.
     - The estimate stands; the first synthesis is recorded.
     - Synthesis record in runs/
   * - B5
     - minor
     - The top's grid stops at M8 and M9, so the top's flops have no supply path.
     - The top's rows get M1 rails, M2 followpins and M5 and M6 straps tied to M8.
     - Grid check of ``signoff run`` at the top (not yet run)
   * - B6
     - minor
     - Four list banks along one edge need 168 um.
     - Two mirrored pairs facing each other.
     - Partition floorplan check script and picture in runs/
   * - S1
     - serious
     - Four children's chunks in one bank: eight words reach the bank in four cycles, and only the alarm and leaf FIFO stall issue.
     - The write queues take the worst case of the rays in flight and the flush, ray issue stalls on them, and completion waits for the writes (specification, section 4.5).
     - RTL assertion on the queues, bench run ``test=branching``, and ``test=completion`` in the partition's extra bench (a visit completes only after its last list write)
   * - S2
     - serious
     - An axis-parallel ray gives inf - inf or 0 x inf in the slab test, and a true hit can be lost.
     - Infinite inverses are replaced by +1 or -1 and the axis admits when the origin lies in its outward-rounded slab (interface, section 7).
     - Bench run ``test=planes`` and the box datapath's unit test
   * - S3
     - serious
     - With all four children hit, the reserve allows few visits in flight. The 16-level spine of four internal children gives 1,639 ray-node tests a kcycle for one box unit (82% of peak), because each side visit holds the entries and chunks of its leaf and empty children until it completes. From four root groups, 15 pending level-1 visits hold the reserve at 43 entries, so the spine's visits run one at a time and give 1,769.
     - Entries and chunks of children that are not internal are released when the node arrives, and completion releases only internal children that no ray hit. The reserve is replaced by a depth-first bound that counts, level by level, the entries a depth-first traversal still has to carry (specification, section 5). The two-group spine then gives 1,989, the four-group spine 1,995, and the workload 1,829 (bench of commit 29bafc8).
     - Bench run ``test=branching`` (``branching_tests_per_kcycle`` and ``branching_groups_tests_per_kcycle``, each bound at 1,800), and RTL assertions in every run: no entry, list or chunk released twice, chunks matched to lists, pool full at batch end, no list or chunk left at batch start, pending count matched to the queues, deepest visit never refused with nothing in flight

2. Open items
=============

S3 is closed. Both branching figures come from the run with plusargs
``+test=branching +box_units=1``, on spines of 16 levels in which every
visit passes its rays to four internal children and each side child ends
in a leaf at the next level. The first, from the second batch of the
four-wide spine of ``test=fanout``, gives 1,989 ray-node tests a kcycle
for one box unit. The second comes from a spine over the whole scene
from four root groups, with 16 rays of every root group in each
partition on every list. It gives 1,995, and 1,991, 1,994 and 1,998 with
8, 12 and 64 rays a list. The run with plusargs
``+test=workload +box_units=1`` gives 1,829; its visits are held back by
leaf records on ``leaf_out`` rather than by admission.

The partitions take the batch start through the column load registers,
a cycle after ``level_sched``. The scheduler's first offer comes at
least three cycles after its own batch start, so a partition still sees
its root flush before the offer, with one cycle to spare where there
were two. The bench passes, but no assertion or proof holds this order.

The refusal path of O3 and L4 cannot be reached from the ports and is not
tested. Cancels and repeated offers are exercised by the partition's own
smoke bench, which drives the partition's pins directly.

3. Review of the first full pass
================================

The first full pass (top route 10 and its whole sign-off) was read for
faults of the plan: the layout pictures, the worst paths, the run
records and the pending list. The table below gives each finding with its
fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The inside-corner formula put the sensor and its halo over the junction of H2 and V2, so every node wire for H1, H2 and the south strip passed over the sensor or through the 6 um beside its blockage. 11,930 of top route 10's 18,315 router violations lay in the 50 um square at the corner.
     - The sensor, its halo and its keep-out clear the mouths of V2 and H2 by one channel width of open routing, which sets the die at 668.74 x 671.76 um (specification, section 10.2).
     - Trial global route with overflow counted in the corner square, the detailed route's violations by region, and the top's floorplan check (``corner_open``)
   * - R2
     - serious
     - The node pins stood 0.24 um from the notch's obstruction, and the router reached them with wires and vias inside the notch (4,804 violations outside the L).
     - Node pins start beyond the sensor's keep-out, keep to the part of each face nearest it and stand 0.5 um back from the face.
     - The top's floorplan check (pins on the notch faces, 0.5 to 1 um back, 10 to 80 um from the corner) and the router's violations outside the L
   * - R3
     - serious
     - One node register at the corner drove all eight partitions in one cycle. The middle partition met its 700 ps budget with 61.7 ps and the south-west one missed it by 302.8 ps (889 endpoints at SS).
     - Two copies of the node register, one for the first column and one for the second and third, each in the vertical channel beside its partitions; the node path keeps four stages (specification, sections 6.1 and 10.4).
     - Flat timing in both modes at SS and FF, the node-path stage count, and the bench's assertion that both copies agree
   * - R4
     - serious
     - The 10 um clock-buffer keep-out was a hard blockage for every cell, so the channel mouths at the corner held no repeater.
     - A 4 um hard keep-out for every cell; the clock-tree stage moves clock buffers out of the 10 um ring.
     - The top's floorplan check on the routed top (``sensor_halo``, ``sensor_clock``)
   * - R5
     - serious
     - Static drop peaked inside the middle column's partitions (2.91% and 2.95% against 1.5%), while the own drop analysis had ranked the same grid at 1.37%.
     - The own analysis first reproduces sign-off's figure on one database, each partition drawing its own run's power where sign-off draws it, and only then ranks grids.
     - Sign-off's ``ir`` at both levels beside the own figure on the same database
   * - R6
     - serious
     - The top's units stood in the channels beside the node bus while the north and east strips stayed empty, and the partition's own signals took most of M6 over the partitions (a trial route without them fell from 10,454 to 5,928 overflowed edges).
     - Units held in regions from the data flow, the track budget in the specification (section 10.3), and the partition's signals off M6.
     - The budget table beside trial global routes, and overflow 0 before detailed route
   * - R7
     - minor
     - The partition's ECO routed the whole partition again (1 h 46 min), doubling its build.
     - Late clock branches and input hold are fixed in the clock-tree stage, and the ECO repairs what is left incrementally on the routed database.
     - The partition's run record with its stage times
   * - R8
     - minor
     - A build of commit 06408b4 from a clean checkout gives a partition layout that was never signed off.
     - One build of one commit from a clean checkout is the sign-off of record for both levels.
     - ``make signoff`` from a clean checkout

4. Review of the revised floorplan
==================================

The revised floorplan was read by a reviewer with no part in it, with the
requirements and the first pass's figures. The rows R9 to R12 came from
that reading of the plan; the rows from N1 on come from a second reading
of the specification as written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R9
     - serious
     - At about 1 ps lost per um, a response pin far along the west face is over 600 um from any copy that can still reach the south-west partition, some 60 to 160 ps late.
     - The response pins come first on each face, nearest the keep-out, and the copies' places follow from the measured wire delay (specification, section 10.4).
     - Flat timing of every port-to-copy and copy-to-pin path at SS and FF, and a trial route
   * - R10
     - serious
     - A corner copy and a row copy together would put two copies' halves into H1, 448 wires in 437 tracks.
     - Copies drive whole columns, so each stretch of a channel carries one half once, and each copy's feeder is its own bus in the budget.
     - The track budget beside the trial route's overflow by region
   * - R11
     - serious
     - A 16 um south strip carries half of the node bus and the ray record, about 88% of its M4 and M6 tracks.
     - The south strip is 20 um (71% in the budget).
     - The track budget and the trial route
   * - R12
     - minor
     - The partition's size could not be rebuilt from the stated figures, since the core inset was missing.
     - The specification gives the 1.08 um inset and the growth that the 168.5 um ceiling allows.
     - The specification's derivation (section 10.1)
   * - N1
     - serious
     - With the response bits in port order, the bits bound for the first row's south edge were the last 32 pins of the west face, 391 um from copy 0 and 774 um from their far pin, more than the two paths reach together at the first pass's rate (about 764 um).
     - Those bits come first on both faces, 112 on each, which brings the worst sum to about 747 um (specification, section 10.4).
     - Flat timing of the port-to-copy and copy-to-pin paths, and the trial route
   * - N2
     - serious
     - Each copy's fields were clock-gated on the response handshake, which arrives at 380 ps and reaches a gate beside copy 0 at about 804 ps against the 680 ps that a gate's enable needs.
     - The copies' fields load in every cycle without a gate; the registered ``node_valid`` marks the cycle that holds a node.
     - The bench (node path latency and the copies' agreement assertion) and flat timing at SS
   * - N3
     - serious
     - The unit regions used ``dbRegion``, with which global placement diverged twice in this placer version (top placements 5 and 15).
     - No regions; soft blockages close the channels to global placement only, and the copies and the ray pin stage are set in place.
     - The top's placement run and its picture
   * - N4
     - serious
     - ``leaf_arb`` and ``leaf_port`` (about 1,350 um2) squeezed into a 9 x 300 um strip region, where placement 15 had measured -689 ps on the arbiter's own paths.
     - No region; the arbiter is placed by global placement outside the channels.
     - The top's placement and flat timing
   * - N5
     - serious
     - The corner region put ``level_sched`` and ``sensor_if`` over 540 um from ``u_part0``'s control pins, beyond what the 550 ps and 600 ps link budgets reach.
     - No region; the units are placed by their connections outside the channels. A distance table for the links is left to the trial's flat timing.
     - Flat timing of every partition link at SS and FF
   * - N6
     - serious
     - A copy block six columns wide and 40.5 um tall leaves 542 M6 tracks on each side for 898 wires, and the rest crowd V1 to 91%.
     - Four columns, a block about 61 um tall, 816 tracks on each side; the escape is a row of the track budget.
     - The track budget and the trial route's overflow by region
   * - N7
     - serious
     - The grid in section 11 is the one that read 2.91% and 2.95% in top route 10's sign-off, so nothing in the plan closes the drop.
     - The own drop analysis is first matched to sign-off's figure on that database, and the grid change is sized with it (section 11).
     - Sign-off's ``ir`` at both levels
   * - N8
     - serious
     - The lockup latch before each partition chain opens on the falling edge, 5,000 ps into a 10 ns shift cycle, while flat timing judged the partition's scan inputs against 4,000 ps from the rising edge (-1,320.5 ps), because it dropped the budget's falling edge.
     - The partition's scan inputs count 40% of the period from the falling edge, and flat timing reads the falling edge of a budget.
     - Flat timing in shift mode, and sign-off's port budgets in both modes
   * - N9
     - minor
     - With M6 closed to the partition's signals, no horizontal layer crosses the list SRAM block (x 65 to 100 um, 84.5 um of its height), so a net across it detours up to 90 um.
     - Judged by a trial route of the partition to global route with its signals on M2 to M5.
     - Partition trial route (overflow and setup after the tree)
   * - N10
     - minor
     - The 165.51 um outline gives exactly 53.0% at the first pass's area, with no room for the cells that closure adds.
     - The outline is sized from the area that the new RTL is expected to add (specification, section 10.1).
     - The utilization script on the final partition
   * - N11
     - minor
     - The track budget swapped the 224- and 225-wire halves, counted 34 um of apron where 28 um are open beside the sensor, and gave the feeders a single face each.
     - Corrected in the table.
     - The trial route's overflow by region
   * - N12
     - minor
     - The units table and the node path still described one response register, no section named the copies, and the partition's constraints assumed 0.7 ps per um where section 10.4 plans with 1.04.
     - Sections 2, 6.1 and 10.4 name the copies, and the partition's node budget is described by the copy distance.
     - Review of the documents against the RTL
   * - N13
     - minor
     - The sensor's view gives its outputs about 214 ps at both corners, so hold at the capture registers is met only by that assumption, while the requirements state only when the outputs are valid.
     - The top's constraints take the sensor's output delay as zero for hold (an early derate of 0 on the sensor), so the capture registers get the hold delay that an output changing at the clock edge needs.
     - Sign-off's hold at FF and flat timing of the sensor outputs

4. Review of the leaf path change
=================================

The split of the leaf path into column arbiters, a record queue and a
final arbiter, and the link rows written a cycle after the enqueue
(commit 29bafc8), changed the plan. The changed sections were reviewed
with only the requirements, the plan and the changed specification at
hand. The table below gives each finding with its fix and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - A level-14 visit whose four children each end in four internal children makes 16 depth error records within about 10 cycles, while the record queue, its push register and the final FIFO hold seven. The text gave no place for the rest, nor for the batch-done record that follows.
     - The queue's sources hold their records while it is full, and the batch-done record leaves only after every earlier record (specification, section 6.4).
     - Bench run ``test=records`` in the top's extra bench (status, depth error and batch-done records in bursts with ``leaf_out`` held), and the arbiter's assertion that no batch-done record leaves with a leaf link busy
   * - P2
     - serious
     - A level queue holds one entry A. A completion enqueues B behind it, and admission dequeues A in the next cycle, before the late link row is written, so the new head is stale.
     - The dequeue takes the new link from the write registers (specification, section 5).
     - Bench run ``test=links`` in the top's extra bench, which reaches the forwarding twice and fails with it removed, and the scheduler's assertion that a new queue head is never a free entry
   * - P3
     - minor
     - Column 2's push register in the east strip and the record queue beside the scheduler reach the final arbiter over 525 to 635 um in one cycle, at or over the plan's single-cycle reach.
     - The hops are given with their lengths (specification, section 6.4).
     - Top placement 27: the leaf arbiter's failing endpoints are six push register bits inside column 0 (-22.0 to -3.4 ps), and every hop into the final arbiter meets; -126.7 ps inside column 0 after clock tree 13; not yet routed
   * - P4
     - minor
     - The channels' soft blockages keep the column units out of V1 and V2, where the plan put them.
     - The specification gives the units' intended places and states that global placement places them.
     - Top placement 25 (runs/top_place25.png)
   * - P5
     - minor
     - The reset section counted five leaf-path stages where six units have a reset register.
     - A table of the six reset registers (specification, section 7).
     - Specification only
   * - P6
     - minor
     - The track budget left out the record queue's stream to the west strip, about 50 wires.
     - Added to the budget of M6 over rows 1 and 2, 309 of 1,017 tracks.
     - Trial global route of the top (not yet run on this RTL)
   * - P7
     - minor
     - One partition alone cannot use its link's rate, since its credits return late.
     - The rate is given: 0.25 records a cycle for one partition, 0.5 for one column and one a cycle for all eight (specification, section 6.4).
     - Bench run ``test=leafrate`` in the top's extra bench, which holds the rate at ``leaf_out`` of one partition, one column and all eight to these figures within 3%

The place of the ``rst_n`` pin, which gates ``leaf_out_valid``'s
register with 0.5 ns of input delay, is not given by the plan and is
still open.
