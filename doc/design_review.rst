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
     - A list holds at most 64 rays of one partition, one chunk. Root rays form up to four root groups. Chunks come from any bank, the own bank preferred. Deepest-first order and the admission reserve (specification, section 5).
     - Bench runs ``test=fanout`` with ``children=2`` and ``children=4`` (every ray through two and four children to depth 16), and ``test=banks`` in the partition's extra bench (chunks from other banks, a different ray set on every list)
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
     - RTL assertion on the queues, bench run ``test=fanout`` with ``children=4``, and ``test=completion`` in the partition's extra bench (a visit completes only after its last list write)
   * - S2
     - serious
     - An axis-parallel ray gives inf - inf or 0 x inf in the slab test, and a true hit can be lost.
     - Infinite inverses are replaced by +1 or -1 and the axis admits when the origin lies in its outward-rounded slab (interface, section 7).
     - Bench run ``test=planes`` and the box datapath's unit test
   * - S3
     - serious
     - With all four children hit, the reserve allows few visits in flight. The 16-level spine of four internal children gives 1,639 ray-node tests a kcycle for one box unit (82% of peak), because each side visit holds the entries and chunks of its leaf and empty children until it completes.
     - Entries and chunks of children that are not internal are released when the node arrives, and completion releases only internal children that no ray hit. The reserve argument is unchanged (specification, section 5). The spine then gives 1,991, and the workload stays at 1,820.
     - Bench run ``test=fanout`` with ``children=4`` (``branching_tests_per_kcycle``, bound at 1,800), and RTL assertions in every run: no entry, list or chunk released twice, chunks matched to lists, pool full at batch end, no list or chunk left at batch start

2. Open items
=============

S3 is closed. The branching figure comes from the second batch of the
run with plusargs ``+test=fanout +children=4``, a spine of 16 levels in
which every visit passes its rays to four internal children and each side
child ends in a leaf at the next level. It rose from 1,639 to 1,991
ray-node tests a kcycle for one box unit. The run with plusargs
``+test=workload +box_units=1`` gives 1,820 before and after, because its
visits are held back by leaf records on ``leaf_out`` rather than by the
reserve. The branching figure rests on lists of about 12 rays for each
partition, where the time a visit waits for admission weighs most.

The partitions take the batch start through the column load registers,
a cycle after ``level_sched``. The scheduler's first offer comes at
least three cycles after its own batch start, so a partition still sees
its root flush before the offer, with one cycle to spare where there
were two. The bench passes, but no assertion or proof holds this order.

The refusal path of O3 and L4 cannot be reached from the ports and is not
tested. Cancels and repeated offers are exercised by the partition's own
smoke bench, which drives the partition's pins directly.
