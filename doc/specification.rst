.. =====================================================================
.. specification.rst
.. Bigeye-RTE engine specification
.. =====================================================================

===========================
Bigeye-RTE specification
===========================

1. Design
=========

Bigeye-RTE is one ray traversal engine of the ray-tracing accelerator,
which has 16 of them, one for each shader cluster. It holds a batch of up
to 2,048 rays, 256 in each of eight identical partitions, and walks a
four-wide bounding volume hierarchy level by level with ray streams. Each
node is fetched once for each visit and broadcast to all eight
partitions. Each partition tests its own rays of the visit against the
node's four child boxes and appends the survivors to the lists of the
next level. The process is ASAP7, and the clock is 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), in one clock domain.

The design has two levels. The partition ``rte_part`` is hardened once
and placed eight times, as ``u_part0`` to ``u_part7``. The top level
``rte_top`` holds the ray intake, the node fetch and broadcast, the level
scheduler, the leaf arbiter, the configuration registers and the droop and
thermal sensor ``rte_sensor`` (instance ``u_sensor``), an 18 x 12 um black
box from the analog team. The ports, records and registers are given in
the interface document, together with the box test's arithmetic.

2. Units
========

The top contains the units listed below.

+------------------+-------------------------------------------------------------+
| Unit             | Function                                                    |
+==================+=============================================================+
| ``ray_intake``   | Pin stage beside the ray port, type decode, register        |
|                  | writes, batch size register, ray distribution to the        |
|                  | partitions, batch start                                     |
+------------------+-------------------------------------------------------------+
| ``ray_column``   | Ray load and batch start register of one partition column   |
|                  | (three instances), in that column's channel                 |
+------------------+-------------------------------------------------------------+
| ``cfg_regs``     | Relay register of the write, root pointer, visit throttle,  |
|                  | sensor controls                                             |
+------------------+-------------------------------------------------------------+
| ``node_fetch``   | Request issue, request credit, response port register in    |
|                  | two copies, capture of child types and pointers             |
+------------------+-------------------------------------------------------------+
| ``node_copy``    | Response port register of one partition group (two          |
|                  | instances in ``node_fetch``)                                |
+------------------+-------------------------------------------------------------+
| ``node_bcast``   | Buffer tree from each response register copy to the node    |
|                  | pins of its partitions, with no register of its own         |
+------------------+-------------------------------------------------------------+
| ``level_sched``  | Pool of 64 visit entries with one linked queue per level,   |
|                  | admission, offer and decision, completion collection        |
+------------------+-------------------------------------------------------------+
| ``leaf_arb``     | Leaf record path from the eight leaf links and the top's    |
|                  | own records to the port FIFO (section 6.4), with no logic   |
|                  | of its own                                                  |
+------------------+-------------------------------------------------------------+
| ``leaf_column``  | Leaf link receivers and round-robin arbiter of one          |
|                  | partition column (three instances)                          |
+------------------+-------------------------------------------------------------+
| ``leaf_records`` | Queue of depth error, batch-done and status records         |
+------------------+-------------------------------------------------------------+
| ``leaf_final``   | FIFOs of the column streams and the record queue, final     |
|                  | arbiter and push register                                   |
+------------------+-------------------------------------------------------------+
| ``leaf_port``    | Four-entry port FIFO beside the west-edge port, whose       |
|                  | registers alone see ``leaf_out_ready``                      |
+------------------+-------------------------------------------------------------+
| ``sensor_if``    | Sensor input registers, output capture, alarm               |
|                  | distribution, status record                                 |
+------------------+-------------------------------------------------------------+

The partition contains the units listed below.

+------------------+-------------------------------------------------------------+
| Unit             | Function                                                    |
+==================+=============================================================+
| ``node_buf``     | Two-entry node buffer, the partition's node input register  |
+------------------+-------------------------------------------------------------+
| ``list_mgr``     | List directory (64 entries), chunk allocator over a 64-bit  |
|                  | free map, reservation by entry, list read and append, bank  |
|                  | write queue                                                 |
+------------------+-------------------------------------------------------------+
| ``list_ram`` x 4 | Wrapper of ``fakeram7_256x32``, 16 chunks of 16 words       |
+------------------+-------------------------------------------------------------+
| ``ray_ram`` x 2  | Wrapper of ``fakeram_256x128``: origin and t-max in one,    |
|                  | inverse direction and ray ID in the other                   |
+------------------+-------------------------------------------------------------+
| ``ray_issue``    | Issues one ray every 4 / ``BOX_UNITS`` cycles, stalls on    |
|                  | the alarm, the write queue and the leaf FIFO                |
+------------------+-------------------------------------------------------------+
| ``box_setup``    | Per ray and node: the RP bounds of the interface's box test |
+------------------+-------------------------------------------------------------+
| ``box_test``     | One child box a cycle each, ``BOX_UNITS`` of them           |
+------------------+-------------------------------------------------------------+
| ``hit_route``    | Survivors of internal children to ``list_mgr``, hits of     |
|                  | leaf children to the leaf FIFO                              |
+------------------+-------------------------------------------------------------+
| ``leaf_fifo``    | Leaf records toward the top over a 32-bit link, with an     |
|                  | empty flag and credit flow control                          |
+------------------+-------------------------------------------------------------+
| ``part_ctrl``    | Offer answer, commit and cancel, visit queue, completion    |
|                  | report                                                      |
+------------------+-------------------------------------------------------------+

``BOX_UNITS`` is the sizing parameter, 1 or 2. SRAMs and clock gates are
reached only through the wrappers ``ray_ram``, ``list_ram`` and
``clock_gate``.

3. Partition ports
==================

The partition's ports are listed below. Every signal from the top comes
from a register of the top, and every signal to the top leaves a register
of the partition, so each crossing has one cycle of wire.

+--------------------+-----+------+--------------------------------------------------+
| Port               | Dir | Bits | Function                                         |
+====================+=====+======+==================================================+
| ``clk``            | in  | 1    | Clock                                            |
+--------------------+-----+------+--------------------------------------------------+
| ``rst_n``          | in  | 1    | Partition reset, third stage of the reset        |
|                    |     |      | pipeline, synchronous, active low                |
+--------------------+-----+------+--------------------------------------------------+
| ``scan_en``        | in  | 1    | Scan shift enable, clock gate test enable        |
+--------------------+-----+------+--------------------------------------------------+
| ``scan_in``        | in  | 4    | Scan chain inputs                                |
+--------------------+-----+------+--------------------------------------------------+
| ``scan_out``       | out | 4    | Scan chain outputs (low in the RTL)              |
+--------------------+-----+------+--------------------------------------------------+
| ``alarm``          | in  | 1    | Droop alarm from the top's branch register       |
+--------------------+-----+------+--------------------------------------------------+
| ``load_valid``     | in  | 1    | Ray load into this partition                     |
+--------------------+-----+------+--------------------------------------------------+
| ``load_slot``      | in  | 8    | Slot of the ray                                  |
+--------------------+-----+------+--------------------------------------------------+
| ``load_data``      | in  | 252  | Ray record bits 251:0                            |
+--------------------+-----+------+--------------------------------------------------+
| ``batch_start``    | in  | 1    | Every ray of the batch is loaded                 |
+--------------------+-----+------+--------------------------------------------------+
| ``offer_valid``    | in  | 1    | Offer of a visit                                 |
+--------------------+-----+------+--------------------------------------------------+
| ``offer_entry``    | in  | 6    | Entry of the visit's list                        |
+--------------------+-----+------+--------------------------------------------------+
| ``offer_children`` | in  | 24   | Entry of child c's list at bits 6c+5:6c          |
+--------------------+-----+------+--------------------------------------------------+
| ``offer_last``     | in  | 1    | Level-15 visit: no child lists                   |
+--------------------+-----+------+--------------------------------------------------+
| ``answer_valid``   | out | 1    | Answer to the offer                              |
+--------------------+-----+------+--------------------------------------------------+
| ``answer_accept``  | out | 1    | 1 to accept, 0 to refuse                         |
+--------------------+-----+------+--------------------------------------------------+
| ``decide_valid``   | in  | 1    | Decision on the offer                            |
+--------------------+-----+------+--------------------------------------------------+
| ``decide_commit``  | in  | 1    | 1 to commit, 0 to cancel                         |
+--------------------+-----+------+--------------------------------------------------+
| ``decide_entry``   | in  | 6    | Entry of the offered visit                       |
+--------------------+-----+------+--------------------------------------------------+
| ``node_valid``     | in  | 1    | Node of the oldest committed visit without one   |
+--------------------+-----+------+--------------------------------------------------+
| ``node_data``      | in  | 448  | Node bits 447:0                                  |
+--------------------+-----+------+--------------------------------------------------+
| ``done_valid``     | out | 1    | Oldest committed visit completed                 |
+--------------------+-----+------+--------------------------------------------------+
| ``done_mask``      | out | 4    | Internal children hit by some ray of the visit   |
+--------------------+-----+------+--------------------------------------------------+
| ``leaf_valid``     | out | 1    | Leaf link beat                                   |
+--------------------+-----+------+--------------------------------------------------+
| ``leaf_data``      | out | 32   | Leaf link beat data                              |
+--------------------+-----+------+--------------------------------------------------+
| ``leaf_credit``    | in  | 1    | One leaf link beat freed at the top              |
+--------------------+-----+------+--------------------------------------------------+
| ``leaf_empty``     | out | 1    | Leaf FIFO and link register empty                |
+--------------------+-----+------+--------------------------------------------------+

4. Partition link protocol
==========================

4.1 Loading
-----------

A ray load writes the record into the two ray SRAMs at its slot: the
origin and t-max into one, and the inverse direction and ray ID into the
other. It also appends the slot to the list of root
entry g = slot >> 6. Root group g always uses pool entry g, because the
pool is empty at batch start. ``batch_start`` follows the last load of a
batch over the same pipeline, and makes the partition write the partly
filled words of the root lists.

4.2 Offer and decision
----------------------

The top offers one visit at a time and sends the decision before the next
offer. Each partition answers every offer once.

* A partition with no ray on the offered entry, or with ``offer_last``
  set, accepts without a reservation.
* A partition that already holds a reservation tagged with the offered
  entry accepts without reserving again.
* Otherwise it accepts when four chunks are free, and reserves them in
  the cycle of the decision to accept, one for each child. Chunk c comes
  from bank c when that bank has a free chunk, and from any other bank
  otherwise. It refuses when fewer than four chunks are free.

The top commits when all eight partitions accept and cancels otherwise. A
commit gives each child entry its reserved chunk with a count of zero and
appends the visit to the partition's visit queue, which holds up to four
visits. A cancel returns the reserved chunks to the free map.

4.3 Nodes and visits
--------------------

Nodes arrive in commit order, and node i belongs to committed visit i.
The top sends a node only while the partition has fewer than two nodes of
uncompleted visits, so ``node_buf`` never overflows. The partition tests
each ray of the visit's list against the four children, appends each
survivor of an internal child to that child's list, and sends each hit of
a leaf child to the leaf FIFO. For a level-15 visit, hits of internal
children are only recorded in the mask.

The partition reports the visit done, in commit order, once every ray of
the visit has been tested, every append has been written to the list
SRAMs and every leaf record has entered the leaf FIFO. In the same cycle
it frees the chunk of the visit's own list and the chunks of internal
children that received no ray. ``done_mask`` bit c is set when some ray of
the visit in this partition hit child c and child c is internal. A
partition with no ray on the entry reports done as soon as the node has
arrived.

The chunks reserved for children that are not internal are freed earlier,
in the cycle after the node's ``node_valid``, when its child types can be
read from ``node_buf``. No append ever reaches them, because only
survivors of internal children are appended.

4.4 Leaf link
-------------

A leaf record travels as two 32-bit beats: first the ray ID in bits 27:0,
with bits 31:28 zero, then the leaf pointer. The partition starts with four credits after
reset, spends one for each beat and regains one for each ``leaf_credit``
pulse. ``leaf_empty`` leaves the same output register stage as
``leaf_valid``, so when the top sees it high, every beat sent before has
already reached the top. From the cycle of a visit's ``done_valid``,
``leaf_empty`` is high only once every record of that visit has left.

4.5 Stalls
----------

``ray_issue`` issues a ray only when the write queue and the leaf FIFO
can absorb the worst case of every ray already issued plus this one: four
appends or four leaf records for each ray, and the four partly filled
words that the end of a visit writes. A list read never returns a word
older than an append made before it.

Each leaf FIFO lane holds 4 / ``BOX_UNITS`` records for each ray in
flight, the next ray, one ray of slack and six rays of burst, which is
44 records at ``BOX_UNITS`` = 1. Every partition tests the same node, so
a visit of leaf children makes records up to eight times faster than
``leaf_out`` takes them. The burst lets the partitions run ahead while
the records drain. The workload run (bench ``test=workload``) traces two
batches of 2,048 camera rays through a seven-level quadtree over a 128 x
128 scene. The rays of a batch start near one point 400 units below the
scene and pass through a grid of 64 x 32 pixels 0.125 apart. Its visits
hold 24 to 29 rays a list in each partition on average, it makes 0.162
leaf records for each ray-node test, and the node cache answers each
request after 4 to 8 cycles. It gives 1,829 ray-node tests a kcycle with
44 records.

5. Admission
============

Each visit holds its own pool entry while pending and in flight. An
admitted visit below level 15 also holds four entries for its children,
because their types are not known before its node arrives. In the cycle
in which the node leaves the response port register, the top releases the
entries of the children that are not internal, and each partition frees
their chunks a cycle later (section 4.3). Both take effect at the same
edge. A completed visit releases its own entry and the entries of
internal children that no ray hit.

Among pending visits the deepest level is taken first, in first-in
first-out order within a level. The engine never admits a visit that
could leave this depth-first order without entries.

A pure depth-first traversal that starts from a pending visit at level L
reserves four entries at each level from L to 14 and releases one at each
completion, so its use rises by at most

   D(L) = 3 * (15 - L) + 1, and D(15) = 0,

entries above the use at its start. When its last visit completes, the
use is one entry below that start. The descent is counted with four
internal children at every level, so the release of leaf and empty
children at node arrival only lowers the use.

For a level L, H(L) is the number of pending visits at level L or above
plus the child entries still held by visits in flight whose children lie
at level L or above. The own entries of visits in flight are not counted.
The engine keeps

   H(L) + D(L) <= 64

for every level L that holds a pending visit or a held child entry. This
bounds the depth-first traversal from the present state. Let the visits
in flight complete with no further admission, which only releases entries
and turns held child entries into pending visits at the same level. Then
take the pending visits in the depth-first order, each with its whole
subtree. Every visit taken before the first one at level L lies deeper,
and each has released its own entry by the time its subtree is finished.
The visit at level L therefore starts from a use of at most H(L) and
reaches at most H(L) + D(L), and the visits after it at that level start
lower.

The candidate for admission is the deepest pending visit, at level Lc.
It is admitted when the bound still holds with the candidate counted as
in flight: its own entry leaves H, and its four child entries join H at
level Lc + 1. H then falls by one at Lc, stays at the levels above, and
rises by 3 at every deeper level. Every pending visit lies at Lc or
above, so at a deeper level H is at most P + C, where P counts the
pending visits, the candidate included, and C the child entries held in
flight. D is largest at Lc + 1, so one test covers every deeper level:

   P + C + 3 + D(Lc + 1) <= 64, that is P + C <= 18 + 3 * Lc (61 for Lc = 14).

A level-15 visit takes no entries and only lowers H, so it is admitted
without the test. With nothing in flight, the deepest pending visit is
also admitted without it: every earlier admission kept the depth-first
traversal within the pool, and this visit is its next step.

The top counts the pending visits in one counter. Each flight slot holds
its number of child entries, four from the commit and the number of
internal children from the node's arrival, and keeps it until the visit
leaves flight. While a completing visit queues its hit children, each is
therefore counted both as pending and as held, which only makes the test
stricter. The test runs three cycles ahead of its use on a snapshot of
these counts. In between, completions and arrivals only release entries
or move a child entry from its visit to its queue, so the snapshot never
counts fewer entries than the state at the use. The free count takes no
part in the test. A release that reached the free count between snapshot
and use would otherwise be credited twice, once as a free entry and once
as a deeper entry still counted in the snapshot.

With four root groups, the four roots are pending at level 0 at batch
start. The roots pass the test with P + C at 4, 7, 10 and 13 against 18,
so the four roots are held in flight together. In a tree whose children
are all internal, 16 entries are pending after the root visits, and the
pure descent from level 1 adds 3 * 14 + 1, so 59 entries are in use
while the level-14 visit is in flight. The test lets other visits run
beside the descent as long as the depth-first traversal still fits, so
up to all 64 entries can be in use. Each partition's chunks never exceed
the pool's entries in use, because a partition holds a chunk only for an
entry on which it has rays or a reservation, and it frees chunks no
later than the top frees entries. Refusals therefore do not occur in
operation, and the offer and cancel path stays as protection against a
lost decision.

The partition checks at every change of its free map that each chunk in
use belongs to exactly one valid list or to the held reservation, and
that every release takes a list and a chunk still in use. At batch start
no list or chunk of the previous batch may remain. The top checks that
no entry is released twice, also by two sources in one cycle, that its
pool is full at batch end, that its pending count is zero exactly when
every level queue is empty, and that the deepest pending visit is never
refused with nothing in flight. The bench run ``test=levels`` watches the
first 4,000 cycles of a full four-wide tree from four root groups, in
which every visit passes its rays to four internal children, and fails
on a pause of 1,000 cycles in its traffic.

The link rows of the level queues are written in the cycle after the
enqueue, from registers. A dequeue in that cycle of the entry that gains
the link takes the new head from the write registers instead of the row.
This happens when the only pending visit at a level is offered and a
visit one level up completes during the offer, so that its first hit
child is queued in the last cycle of the offer. The bench run
``test=links`` holds two level-1 visits in flight with three and two rays
in each partition, which gives that case at both of its cache latencies.
The run changes the entry of the queued child from batch to batch, so a
row read ahead of its write returns a wrong head.

The bench run ``test=branching`` measures admission with one box unit on
two spines of 16 levels whose visits pass their rays to four internal
children. The first, from two root groups with about 12 rays a list,
gives 1,989 ray-node tests a kcycle. The second spans the whole scene
from four root groups, with the same number of rays of every root group
in each partition on every list, and its 16 level-1 visits wait together
after the root visits. Its rates under the test above are given below,
from the batch's first node request to its batch-done record.

+----------------+-----------------------+
| Rays a list    | Depth-first bound     |
+================+=======================+
| 8              | 1,991                 |
+----------------+-----------------------+
| 12             | 1,994                 |
+----------------+-----------------------+
| 16 (bench run) | 1,995                 |
+----------------+-----------------------+
| 64             | 1,998                 |
+----------------+-----------------------+

6. Pipelines
============

6.1 Node path
-------------

The node path has four register stages from the port to the box test.

+-------+----------------------------------------------------+-----------+
| Stage | Register                                           | Place     |
+=======+====================================================+===========+
| 1     | Response port register, one copy per group         | Top       |
+-------+----------------------------------------------------+-----------+
| 2     | ``node_buf`` entry, loaded straight from the pins  | Partition |
+-------+----------------------------------------------------+-----------+
| 3     | First ``box_setup`` register                       | Partition |
+-------+----------------------------------------------------+-----------+
| 4     | Second ``box_setup`` register, read by the test    | Partition |
+-------+----------------------------------------------------+-----------+

The response port register of stage 1 is built twice, once for each
group of partitions, so that each copy can stand between the node ports
and its own partitions. The copies are listed below.

+----------------------------------+---------------------------+------------------------------+
| Instance                         | Partitions                | Flops                        |
+==================================+===========================+==============================+
| ``u_node_fetch/u_node_copy0``    | Column 1: ``u_part0``,    | ``node_valid``,              |
|                                  | ``u_part3``, ``u_part6``  | ``node_data[447:0]``         |
+----------------------------------+---------------------------+------------------------------+
| ``u_node_fetch/u_node_copy1``    | Columns 2 and 3:          | ``node_valid``,              |
|                                  | ``u_part1``, ``u_part2``, | ``node_data[447:0]``         |
|                                  | ``u_part4``, ``u_part5``, |                              |
|                                  | ``u_part7``               |                              |
+----------------------------------+---------------------------+------------------------------+

Both copies take the response's bits 447 to 0 in every cycle, without
a clock gate (section 10.4), and ``node_valid`` of both is high in the
cycle after an accepted response, when the fields hold that node. Every
partition therefore receives each node in the same cycle, and the node
path keeps its four stages. The child capture of ``node_fetch`` reads
copy 1, which stands nearer the ports. The module ``node_copy`` is kept
whole in synthesis, because flattened, the two copies' equal flops would
be merged into one. An RTL assertion checks in every cycle after reset
that both copies hold the same valid bit, and the same fields once a
response has been taken.

A node loaded into ``node_buf`` at edge k is used by the first ray of its
visit at box setup from edge k, when that ray has been read, so the first
test of the node starts at edge k + 2. The child planes, types and
pointers are read from ``node_buf`` by the box test and ``hit_route``
for as long as the visit's rays are in the pipeline.

The first box-test stage forms the plane products, which need only the
scaled inverse directions of stage 4. The offset bounds need one more
multiply, so they finish in a third setup register beside that stage and
join the test at its second stage. This keeps the node path at four
stages without a fourth of arithmetic in each setup stage.

6.2 Ray path
------------

The list read (one SRAM cycle) gives four slots. Each ray read spends its
cycle in the ray SRAMs and is registered before ``box_setup``. Box setup
takes two stages (three for the offsets) and the box test as many as its
adders and comparisons need at 1.0 GHz, which the package ``box_pkg``
states. ``ray_issue`` reads the list and
the first rays of the next visit ahead of its node.

6.3 Alarm path
--------------

The alarm passes the sensor interface's capture register, the top's branch
register and the partition's input register, and the issue stall acts in
the fourth cycle. Each partition has a branch register of its own, which
the layout sets beside that partition's alarm pin. A ray is issued when it enters box setup.

6.4 Leaf path
-------------

A leaf record passes two arbiters on its way to the west-edge port. The
column unit of its partition receives it from the leaf link and chooses
among its partitions. The final arbiter chooses among the three columns
and the record queue, and the port FIFO drives ``leaf_out``. The units
are listed below with the place where each is meant to sit. Global
placement places the column units, the record queue and the final
arbiter, since none of their cells is held. The soft blockages over the
channels (section 10.2) keep global placement out of V1 and V2, so
``u_column0`` and ``u_column1`` are placed outside the channels, and only
repair and legalization may move their cells into them. The registers
and clock gates of the port FIFO are held beside the leaf pins.

+---------------------------+----------------------------+--------------------------------------------+
| Instance                  | Intended place             | Function                                   |
+===========================+============================+============================================+
| ``u_leaf_arb/u_column0``  | Channel V1, at the leaf    | Receivers of ``u_part0``, ``u_part3`` and  |
|                           | pins of its partitions     | ``u_part6``, arbiter, push register        |
+---------------------------+----------------------------+--------------------------------------------+
| ``u_leaf_arb/u_column1``  | Channel V2, the same       | The same for ``u_part1``, ``u_part4`` and  |
|                           |                            | ``u_part7``                                |
+---------------------------+----------------------------+--------------------------------------------+
| ``u_leaf_arb/u_column2``  | East strip, the same       | The same for ``u_part2`` and ``u_part5``   |
+---------------------------+----------------------------+--------------------------------------------+
| ``u_leaf_arb/u_records``  | Beside ``level_sched``     | Queue of four depth error, batch-done and  |
|                           |                            | status records, push register              |
+---------------------------+----------------------------+--------------------------------------------+
| ``u_leaf_arb/u_final``    | West strip, beside the     | Two-entry FIFO of each column and of the   |
|                           | leaf pins                  | record queue, arbiter, push register       |
+---------------------------+----------------------------+--------------------------------------------+
| ``u_leaf_port``           | West strip, beside the     | Four-entry port FIFO, ``leaf_out_valid``   |
|                           | leaf pins (held)           | and ``leaf_out_data``                      |
+---------------------------+----------------------------+--------------------------------------------+

Three single-cycle paths carry records between these units, each from a
push register to the entries of a FIFO: from a column's push register to
its FIFO in the final arbiter, from the record queue's push register to
the record FIFO, and from the final arbiter's push register to the port
FIFO. The sending stage holds one credit for each entry of that FIFO and
spends it at its grant, and the FIFO returns it from a register in the
cycle after the record leaves. The first two paths are as long as the
distance between their units. The east strip starts about 541 um east of
the west edge, so the push stream of ``u_column2`` crosses most of the
die's width in one cycle, and the record queue's stream runs from beside
``level_sched`` to the west strip. At top placement 27 the leaf
arbiter's failing setup endpoints were six bits of column 0's push
register (``u_leaf_arb/u_column0/push_record``, -22.0 to -3.4 ps), on
the path from the column's read slot through its record select, and the
paths into the final arbiter met setup. Those figures come from the
flow's stage report on ``3_place.odb`` with placement parasitics and an
ideal clock; after clock tree 13 the worst of them reads -126.7 ps.

Each receiver holds two records of two beats, one for each of the four
credits of its link (section 4.4), and selects its head record by its own
read slot. A column's arbiter takes the heads in round-robin order. The
receiver frees the granted slot a cycle after the grant, from the
registered grant, and its request is masked in that cycle. It sends the
record's two ``leaf_credit`` pulses in the two cycles after the grant's
register, as early as an unregistered grant would have sent them. A link
brings at most one record every two cycles, so the mask costs no rate.

A partition alone on its link sends one record every four cycles (0.25
records a cycle), because each of its four credits returns eight cycles
after it is spent. The table below follows the first beat of a record
from the cycle in which the partition sends it.

+-------+-------------------------------------------------------------+
| Cycle | Event                                                       |
+=======+=============================================================+
| 0     | The partition spends a credit and sends the first beat      |
+-------+-------------------------------------------------------------+
| 1     | First beat in the partition's ``leaf_valid`` register,      |
|       | second beat sent                                            |
+-------+-------------------------------------------------------------+
| 2     | First beat in the column's link input register              |
+-------+-------------------------------------------------------------+
| 3     | Second beat in the link input register                      |
+-------+-------------------------------------------------------------+
| 4     | Slot full, request and grant                                |
+-------+-------------------------------------------------------------+
| 5     | Registered grant, the slot is freed                         |
+-------+-------------------------------------------------------------+
| 6     | First ``leaf_credit`` pulse                                 |
+-------+-------------------------------------------------------------+
| 7     | Second pulse, the first one in the partition's credit       |
|       | input register                                              |
+-------+-------------------------------------------------------------+
| 8     | The credit count holds the first credit again, and the      |
|       | partition can send                                          |
+-------+-------------------------------------------------------------+

The four credits are spent on the four beats of two records in cycles 0
to 3 and come back in cycles 8 to 11, so two records leave the partition
every eight cycles. That is twice a partition's share of ``leaf_out``
while all eight partitions send, and half of what a column can pass.

Each hop's credit loop is four cycles: the grant, the push register, the
receiving stage's grant and its credit register. The port FIFO's four
entries therefore let the final arbiter send a record in every cycle. A
column FIFO's two entries let its column send one every other cycle,
which is more than the column's share of ``leaf_out`` while every column
has records. With four entries instead, the workload run gave 1,831
ray-node tests a kcycle against 1,829 with two. The own records keep
only their type and bits 43 to 0 in the queue and its FIFO, since bits
59 to 44 of every such record are zero.

The final arbiter grants in round-robin order over nine turns, those of
``u_part0`` to ``u_part7`` and then the record queue, and gives each
partition's turn to its column. When every source has records, each
partition and the queue thus get one ninth of ``leaf_out``. A record
needs five cycles from the link register of its second beat to
``leaf_out_valid`` when nothing waits.

The record queue takes at most one record a cycle, and only while one of
its four entries is free. It serves its sources in the following order:

* a depth error record from ``level_sched``,
* the batch-done record,
* the batch-done record of an empty batch,
* a status record from ``sensor_if``.

A source that is not served keeps its record until the queue takes it.
``level_sched`` holds ``error_valid`` until ``error_taken`` and produces
no further depth error before then. ``traversal_done`` stays high until
``batch_closed``, and ``sensor_if`` holds its status record, with
``ray_in_ready`` low, until ``status_taken``. The queue's push register
sends its head to the final arbiter whenever it holds a credit of the
record FIFO.

``level_sched`` raises ``traversal_done`` once every visit has completed
and every depth error record of the batch has been taken. The batch-done
record enters the queue once ``traversal_done`` has been high for four
cycles and the queue has room, without its leaf count, and
``batch_closed`` follows in the next cycle. At the head of the record
FIFO it waits until every column reports idle (all links empty, every
receiver empty) and the three column FIFOs are empty. A column's idle
flag reaches the final arbiter two cycles after the state that it
describes, and by then every record that the column had pushed is in its
FIFO. A partition's ``leaf_empty`` is high only once every record of its
completed visits has left (section 4.4), so no leaf record of the batch
is still on its way when the batch-done record is granted. The own
records ahead of it leave first, because the queue and the record FIFO
keep their order. The batch-done record therefore leaves the final
arbiter after every earlier record, and the arbiter writes the number of
leaf records that it has granted since the previous batch-done record
into bits 31 to 0. Records queued behind it wait until it has left.

The bench run ``test=records`` holds ``leaf_out_ready`` low while the
engine queues eleven status records, then seven status records and a
zero-count batch-done record, and then the eight depth error records of
two level-15 visits and their batch-done record. Each burst fills the
port FIFO and the record FIFO of the final arbiter and leaves the rest in
the record queue. The first burst fills its four entries as well, and its
eleventh status record waits in ``sensor_if``. A record sent without a
credit would overwrite an entry of the record FIFO.

7. Reset
========

``rst_n`` is registered at the top (stage 1) and reaches the partitions
through two more stages. Each unit of the top has its own reset register,
loaded with stage 1 AND stage 2, so the top's logic is in reset while
stage 2 or stage 3 is low, and the partitions while stage 3 is low.
Both levels leave reset at the same edge. The copies start each unit's reset
fan-out beside the unit, and synthesis keeps them apart. Messages from the
partitions that left before their reset reach the top while the top is
still in reset. The top's ready and valid outputs are gated with stage 1,
through two copies of its register (``reset_stage1_intake`` for the ray
port and ``reset_stage1_fetch`` for the node ports) that stand beside
their ports, and the register of ``leaf_out_valid`` with the pin itself, so reset acts
at the ports from the first edge that samples the pin low, and the
units' registers are cleared from the second edge after it. The minimum
length of 8 cycles covers the three stages, the one-cycle crossings both
ways and the partitions' output registers.

Each instance of the leaf path (section 6.4) has a reset register of its
own, as listed below.

+--------------------------+---------------------------+
| Reset register           | Instance                  |
+==========================+===========================+
| ``reset_leaf_column0_n`` | ``u_leaf_arb/u_column0``  |
+--------------------------+---------------------------+
| ``reset_leaf_column1_n`` | ``u_leaf_arb/u_column1``  |
+--------------------------+---------------------------+
| ``reset_leaf_column2_n`` | ``u_leaf_arb/u_column2``  |
+--------------------------+---------------------------+
| ``reset_leaf_records_n`` | ``u_leaf_arb/u_records``  |
+--------------------------+---------------------------+
| ``reset_leaf_final_n``   | ``u_leaf_arb/u_final``    |
+--------------------------+---------------------------+
| ``reset_port_n``         | ``u_leaf_port``           |
+--------------------------+---------------------------+

8. Droop and thermal sensor
===========================

The sensor ``rte_sensor`` has the pins listed below. It is clocked by
``clk``, stays out of scan, and draws 2 mA through ``VDD`` and ``VSS`` on
M5.

+-----------------+-----+------+---------------------------------------------+
| Pin             | Dir | Bits | Function                                    |
+=================+=====+======+=============================================+
| ``clk``         | in  | 1    | Clock                                       |
+-----------------+-----+------+---------------------------------------------+
| ``en``          | in  | 1    | Enable                                      |
+-----------------+-----+------+---------------------------------------------+
| ``trim``        | in  | 8    | Trim                                        |
+-----------------+-----+------+---------------------------------------------+
| ``threshold``   | in  | 6    | Droop code at which the alarm rises         |
+-----------------+-----+------+---------------------------------------------+
| ``temperature`` | out | 10   | Temperature code                            |
+-----------------+-----+------+---------------------------------------------+
| ``droop``       | out | 6    | Droop code                                  |
+-----------------+-----+------+---------------------------------------------+
| ``alarm``       | out | 1    | Droop code at or above the threshold        |
+-----------------+-----+------+---------------------------------------------+

Outputs are valid 220 ps after the rising edge at its clock pin, and are
low while ``en`` is low. The timing views give 220 ps at no load and add
the output driver's load delay (2.8 ps/fF at SS, 2.0 at TT, 1.6 at FF). Inputs need 100 ps of setup and 30 ps of hold.
``scan_mode`` holds the inputs at their reset values (enable 0, trim 0x80,
threshold 0x20).

9. Clocks and modes
===================

One clock ``clk`` drives every register, both SRAM types and the sensor.
There are no asynchronous inputs and no other clock domain. The modes are
listed below.

+-----------+-------------+---------------------------------------------+
| Mode      | Period (ns) | Conditions                                  |
+===========+=============+=============================================+
| ``func``  | 1.0         | ``scan_en`` and ``scan_mode`` low           |
+-----------+-------------+---------------------------------------------+
| ``shift`` | 10.0        | ``scan_en`` and ``scan_mode`` high          |
+-----------+-------------+---------------------------------------------+

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with
5% on-chip variation on cells and nets, early and late, and 10% on the
SRAMs, whose views are typical only. Timing is signed off at SS with
maximum RC and at FF with minimum RC.

Clock gates are ``ICGx1`` cells behind ``clock_gate``, with the test
enable on ``scan_en``. Every flip-flop becomes a scan flip-flop in the
layout. Each partition has four chains. The top has eight chains, each
through one partition's four chains and a share of the top's own
registers, with lockup latches where a chain crosses a level. The sensor
stays out of scan. The top's chains are stitched on the placement
without pins, so that the pin placer sees them, and linked again once
global placement is done. The top's flops are then taken in the order
of a Hilbert curve over the die and cut into eight runs of equal length,
each run going to the chain whose port and partition entry lie nearest
its ends.

Beside each timing view, the partition publishes the mean clock arrival
at its registers from its clock port, counted as its port budgets count
it. The top's tree drives each partition's clock pin at the mean arrival
at the top's own registers less that figure, so that the port budgets of
both levels count from one time.

10. Floorplan
=============

10.1 Partition
--------------

The partition is square and sized from its final cell and SRAM area at
53% utilization. The SRAM area is

   2 x 16.72 x 84 + 4 x 8.36 x 42 = 2,809 + 1,404 = 4,213 um2.

The first full pass measured 14,147 um2 of cells and SRAMs on its final
database, 55.0% of the 160.38 um core of a 162.54 um partition. At 53%
this needs a core of 26,692 um2, a side of 163.38 um, and with the core
inset of 1.08 um on each side for pin access a partition of about
165.5 um. The die-area goal of 28,400 um2 allows a side of up to
168.5 um, whose core holds 14,665 um2 at 53%, so closure may add about
500 um2 (3.7%) of cells.

The leaf FIFO's deeper lanes (section 4.5) add 710 um2 at synthesis.
The first pass grew by a factor of 1.26 from synthesis to its final
database, so the final area is expected at about 15,043 um2, which would
need a core of 168.47 um at 53%. The partition therefore takes the
largest outline within the goal, 168.48 um square (28,385 um2) with a
core of 166.32 um (3,080 sites and 616 rows), at about 54.4%
utilization. The 53% target is missed by that margin, for the
throughput goal.

The two ray SRAMs stand on the west and east edges with their pins
facing the box-test logic between them. The four list banks stand as two
mirrored pairs whose pins face each other across a channel held by
``list_mgr``, because four banks in a row would need 168 um of one edge.

Half of the node pins are on the north edge and half on the south edge,
on M5, within 24 um of each edge's middle (section 10.4). The ray load,
offer, answer, completion and leaf link pins are on the east edge on M4.
The partition's signals route on M2 to M6, but global routing gives
them M6 only in a window over the list SRAMs, which close M1 to M4 in
the middle of the partition. The window is the banks' bounding box
widened by 12 um to the east and west and 4 um to the north and south,
58.7 x 92.6 um from (54.88, 38.00) on the 168.48 um outline. Elsewhere M6
carries only the partition's supply straps and is left to the top's
horizontal wiring. A trial with the signals on M2 to M5 alone routed
without overflow, but its worst setup slack fell from -26 ps after the
clock tree to -178.5 ps at global route, since only the upright M5
crossed the banks.

10.2 Top
--------

The outline is an L. The node cache fills a notch at the north-east
corner of 40% of the width and of the height. The partitions lie in a
3 x 3 array without its north-east cell, with channels of 12 um. Channel
V1 lies between the first and second columns and V2 between the second
and third. Channel H1 lies between the first and second rows and H2
between the second and third.

The sensor, its 4 um halo and its 10 um clock-buffer keep-out stand at
the inside corner, clear of the mouths of V2 and H2 by one channel width
of open routing, so that the node bus can turn there on every layer.
With a west strip a, a south strip b and a partition side P,

   0.6 W >= a + 2P + 2 x 12 + 12 + 4 + 18

   0.6 H >= b + 2P + 2 x 12 + 12 + 4 + 12

With P = 168.48, a = 12 and b = 20 the inside corner is at (407.20,
409.21) after it is rounded to the placement grid, and the die is
678.67 x 682.02 um, a bounding box of 462,868 um2 against the goal of
465,000 um2. The south strip is 20 um rather than 16 um because it
carries half of the node bus beside the ray distribution (section
10.3). Strips of about 137 um along the east edge and about 133 um along
the north edge hold top logic.

Global placement is kept out of the channels by soft blockages, so that
the units settle in the strips and the apron near their pins and
partners, while repair and legalization may still put buffers in the
channels. Placement regions are not used, because global placement
diverged with them in this version of the placer (top placement 5). The
table below gives the cells that are set in place before global
placement and held there through it.

+----------------------------------+------------------------------------------------------+
| Cells                            | Place                                                |
+==================================+======================================================+
| Node register copy 0             | Channel V1, four columns on every other row, each    |
| (``u_node_fetch/u_node_copy0``)  | flop's bus inverter on the row above it, centred     |
|                                  | 10 um above the second row's middle                  |
+----------------------------------+------------------------------------------------------+
| Node register copy 1             | Channel V2, the same, centred at the second row's    |
| (``u_node_fetch/u_node_copy1``)  | middle                                               |
+----------------------------------+------------------------------------------------------+
| Ray pin stage of ``ray_intake``  | South strip, each register under its ray pin         |
+----------------------------------+------------------------------------------------------+
| Alarm branch registers of        | Just outside each partition's edge beside its alarm  |
| ``sensor_if``                    | pin, set after global placement                      |
+----------------------------------+------------------------------------------------------+
| Leaf port (``u_leaf_port``)      | West strip, centred on the leaf pins, three rows for |
|                                  | each bit: its four entry registers, then the gates   |
|                                  | that feed them                                       |
+----------------------------------+------------------------------------------------------+

The channels' soft blockages would keep a copy's bus inverters away
from their flops, and ``leaf_out_ready``, which arrives late in the
cycle, reaches every register of the leaf port through the gates that
feed them. Both are therefore held with their registers rather than
left to gather.

The node ports are on the notch's west and south faces. They start 2 um
beyond the sensor's 10 um keep-out and keep to the part of each face
nearest it, one pin every fourth track, 258 pins over about 50 um of the
west face and 290 over about 56 um of the south face. Nearest the corner
on each face come 112 bits bound for the partitions' north node pins
(``node_rsp_data[447:224]``), which end at the first row's south edge,
the farthest from copy 0. The bits of the south node pins follow, then
the bits that only ``node_fetch`` reads, and the request last. Every node pin stands back 0.5 um from its face,
the pin-access distance, so that no access wire or via enters the notch.
The ray input is on the south edge and the leaf output on the west edge,
each centred on the array.

The partitions of rows 1 and 3, counted from the south, are mirrored about
the x axis. The south strip, H1, H2 and the north strip then each carry
one half of the node bus. Each column of partitions takes the ray record
and the batch start from a ``ray_column`` register of its own. In a copy
mirrored about the x axis, pins on M4 (tracks at 0.012 um on a 0.048 um
pitch) and on M6 (0.016 um on 0.064 um) cannot both meet the top's
tracks, so the partition's east pins are on M4 alone.

The sensor is fixed at the inside corner with a hard placement blockage
over its 4 um halo and a routing blockage below M6 over the sensor and
its halo. Other cells may stand between 4 and 10 um from it, and the
clock-tree stage moves any clock buffer out of that ring. Its signal
pins are on M6 and its supply pins on M5.

The top routes on M2 to M7. M8 and M9 carry power only.

10.3 Track budget
-----------------

Long wires at the top use M4 and M6 horizontally and M5 and M7
vertically, and M2 and M3 are left to the cells' own wiring. The table
below gives each region's tracks after the supply and the wires that are
planned through it. The top's M5 strap pairs take about 7 of every 112
M5 tracks, its M6 pairs about 12 of every 338 M6 tracks, and over a
partition its M6 strap pairs take 12 of every 84 M6 tracks and the
jumpers to M8 4.1% of the M7 tracks (section 11.1). A wire that crosses
a partition on M6 must pass north or south of its M6 window (section
10.1), so 75.9 um of each partition's 168.48 um height is counted. A
node half is 224 wires (225 with ``node_valid``), a node register copy's bus 449, the ray record with its
slot, valid and batch start 266, the control and leaf link pins of
one partition 89, of which about 20 are common to all partitions, a
column's leaf stream 63 (the record's 60 bits, its push, the credit and
the idle flag), and the record queue's stream 50 (48 bits of type and
data, its push and the credit).

+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| Region                      | Layers  | Tracks | Wires | Wires planned through it                    | Use  |
+=============================+=========+========+=======+=============================================+======+
| South strip, 20 um          | M4, M6  | 718    | 510   | Node half (224), ray record (266), clock    | 71%  |
|                             |         |        |       | and reset (20)                              |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| H1, 12 um                   | M4, M6  | 431    | 245   | Node half (225), clock and control (20)     | 57%  |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| H2, 12 um                   | M4, M6  | 431    | 244   | Node half (224), clock and control (20)     | 57%  |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| North strip, 133 um         | M4, M6  | 4,778  | 265   | Node half (225), clock and control (40)     | 6%   |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| V1 or V2, 12 um             | M5, M7  | 417    | 200   | Control and leaf links of one column (170), | 48%  |
|                             |         |        |       | clock and reset (30)                        |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| East strip, 137 um          | M5, M7  | 4,735  | 466   | Ray record (266), control of the third      | 10%  |
|                             |         |        |       | column (120), level scheduler links (80)    |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| M7 over column 1            | M7      | 2,501  | 1,164 | Ray record (266), copy 0's bus up and down  | 47%  |
|                             |         |        |       | (449), copy 0's feeder down to it (449)     |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| M7 over column 2            | M7      | 2,501  | 815   | Ray record (266), copy 1's bus up and down  | 33%  |
|                             |         |        |       | (449), control crossing (100)               |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| M7 over column 3            | M7      | 2,501  | 715   | Ray record (266), copy 1's feeder from both | 29%  |
|                             |         |        |       | faces (449)                                 |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| M6 over row 3               | M6      | 1,017  | 449   | Copy 0's feeder from both faces (449)       | 44%  |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| M6 over rows 1 and 2        | M6      | 1,017  | 309   | The three column leaf streams (189), the    | 30%  |
|                             |         |        |       | record queue's stream from beside           |      |
|                             |         |        |       | ``level_sched`` to the west strip (50), and |      |
|                             |         |        |       | control toward the west strip and the       |      |
|                             |         |        |       | corner (70)                                 |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| Apron at the corner, x 390  | M4, M6  | 590    | 290   | South-face node bits turning west (290)     | 49%  |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+
| Copy escape, each side      | M6      | 816    | 449   | A copy's feeder and bus leaving its 61 um   | 55%  |
| of a copy's block           |         |        |       | block over the partitions beside it         |      |
+-----------------------------+---------+--------+-------+---------------------------------------------+------+

The vertical channels cannot carry the ray record beside a column's
control (436 wires in 417 tracks), so the record and the copies' buses
run on M7 over the partitions beside the channel and drop to the east
pins on M4. At the corner the apron's capacity is counted at x = 390 um,
where the sensor's halo closes M4 over 16 um of its 28 um. A copy's
898 wires leave its block on M6 over the partitions on both sides and
turn onto M7 within the 54.9 um between the channel and the partition's
M6 window, where M7 has about 815 tracks for each side's 449 wires (55%). A trial global route of each floorplan change gives the
overflow by region beside this table, with the 50 um square at the
inside corner reported on its own.

10.4 Node bus
-------------

The node response register is the first of the node path's four stages
(section 6.1), and each of its copies drives the node pins of one group
of partitions directly. Copy 0 (``u_node_fetch/u_node_copy0``) serves
the first column (``u_part0``, ``u_part3``, ``u_part6``) and copy 1
(``u_node_fetch/u_node_copy1``) the second and third columns. Each
stretch of a channel thus carries one copy's half of the bus, and each
copy's 449-wire feeder from the ports is a bus of its own in the track
budget.

The copies' node fields load the response pins in every cycle, with no
clock gate. A gate's enable would be the response handshake, which
arrives at 380 ps and would need about 400 um of wire to a gate beside
copy 0, against the 680 ps by which an enable must reach a gate that
stands 220 ps up the tree. The copy's ``node_valid``, registered from
the handshake, marks the one cycle in which the fields hold a node, and
``node_buf`` takes the pins in that cycle.

Both paths of a copy must close in one cycle at SS. The first full pass
measured the copy-to-pin path with one register at the corner. The
middle partition, 375.5 um of wire away, met its 700 ps input budget with
61.7 ps to spare, and the south-west one, 724.6 um away, missed it by
302.8 ps, so slack fell by about 1.04 ps for each further micron in that
congested layout and ran out at about 435 um. The port-to-copy path has
the period less the 380 ps input delay, 30 ps of uncertainty and the
copy's setup, about 540 ps, against about 650 ps on the copy-to-pin
path, so it allows about 100 um less. The copies are therefore placed so
that both stay near 400 um or below.

The partitions' node pins keep to 48 um at the middle of their edges. A
copy in a vertical channel then reaches the far pins of the column on
its west (114.2 um across) and of the column on its east (6 + 108.2 um)
equally. The table below gives the worst distances at the planned places,
with the rows at y = 20 to 188.5, 200.5 to 369.0 and 381.0 to 549.4 um.

+--------+-------------------+------------------------------------+---------------+------------------------+
| Copy   | Place (x, y) um   | Farthest node pin                  | Copy to pin   | Port to copy           |
+========+===================+====================================+===============+========================+
| 0      | (186.5, 294.7)    | ``u_part0`` south edge, x = 72.2   | 389 um        | 390 um, either face    |
+--------+-------------------+------------------------------------+---------------+------------------------+
| 1      | (367.0, 284.7)    | ``u_part1``, ``u_part7`` far edges | 379 um        | 232 um, south face end |
|        |                   | and ``u_part2`` south edge         |               |                        |
+--------+-------------------+------------------------------------+---------------+------------------------+

Copy 0 stands 10 um above the second row's middle, which trades 10 um
of its partition path for 10 um of its port path. For each bit the two
paths add to about 758 um, against about 764 um that the two budgets
reach together at the first pass's rate, so copy 0 is the tightest: its
port path of 390 um would be about 50 ps short on its own at that rate,
which includes the detours round the sensor that the new corner removes. Response pins further along a face would
lengthen it further, so the response pins come first on each face and
the request pins after them. Flat timing of every port-to-copy and
copy-to-pin path at SS and FF, and a trial route, decide these places.

The late ``node_valid`` pin leaves too little of the cycle for a clock
gate's enable: a gate stands near the root of its branch of the tree,
about 220 ps ahead of the registers, and its enable needs 70 ps of setup
at SS (partition clock tree 1). No clock gate therefore takes its enable
from ``node_valid``. The free ``node_buf`` entry that is next in turn
takes the pins in every cycle, and holds the node from the edge at which
it arrives until its visit completes; this is exact because the top sends
a node only into a free entry (section 4.3), which an RTL assertion
checks. Likewise the register of node fields beside the ray register
takes the pins in every cycle while its ray waits for the node.

11. Power
=========

The top's grid is a mesh on M8 and M9 fed at bump sites, and it joins
each partition's M6 straps to M8 through short M7 jumpers. The top's own rows have
M1 rails, M2 followpins and M5 and M6 straps tied up to M8. The partition
has M1 rails and M5 and M6 straps.

The static drop of 2.5% of the supply is shared out as 1.0% inside the
partition and 1.5% at the top, because the drops of the two levels add.
The sensor's limit of 1% at its M5 supply pins is met with a bump site
over it and at least 20 parallel via stacks from M5 to M8 on each rail.
One stack is about 35 ohm, so a single stack would drop 69 mV at 2 mA and
20 stacks drop about 3.5 mV, 0.5% of 0.7 V.

The power figures for the drop are 4 mW for each 256x128 SRAM and 1.5 mW
for each 256x32 SRAM (estimates), and 2 mA for the sensor. SLVT cells are
at most 32% of the cells at each level.

11.1 Top grid
-------------

Bumps stand on a 40 um lattice with a VDD site over the sensor, and VDD
and VSS sites alternate like a chessboard. The top's straps are listed
below.

+--------+-------------------------------+--------+-----------+----------------------------+
| Layer  | Where                         | Width  | Pitch of  | Joined to                  |
|        |                               | (um)   | a net (um)|                            |
+========+===============================+========+===========+============================+
| M9     | Whole die, one VDD strap 2 um | 2.0    | 8.0       | M8, cuts at 114 nm         |
|        | west and one VSS strap 2 um   |        |           |                            |
|        | east of each bump column      |        |           |                            |
+--------+-------------------------------+--------+-----------+----------------------------+
| M8     | Top's rows and channels       | 2.0    | 8.0       | M9, and M5 by single-cut   |
|        |                               |        |           | stacks                     |
+--------+-------------------------------+--------+-----------+----------------------------+
| M8     | Over a partition, one strap   | 1.7    | 5.4       | M6 by M7 jumpers, and M9   |
|        | of each net beside each pair  |        |           |                            |
|        | of its M6 straps              |        |           |                            |
+--------+-------------------------------+--------+-----------+----------------------------+
| M8     | Along the south edge of a     | 1.285  | One strap | M6 by M7 jumpers, and M9   |
|        | partition in R0, VSS          |        |           |                            |
+--------+-------------------------------+--------+-----------+----------------------------+
| M8     | Over the sensor               | 1.6    | 6.0       | Sensor's M5 pins, and M9   |
+--------+-------------------------------+--------+-----------+----------------------------+
| M6     | Top's rows                    | 0.288  | 21.6      | M5                         |
+--------+-------------------------------+--------+-----------+----------------------------+
| M5     | Top's rows                    | 0.12   | 5.4       | M2, M6 and M8              |
+--------+-------------------------------+--------+-----------+----------------------------+

M8 and M9 are 2.0 um wide in the mesh, the kit's largest width. The
kit's DRC deck asks 1.0 um between M8 shapes that have an edge of
1 um or more, whatever their width. The partition's M6 straps come in
pairs, VSS and VDD 0.096 um apart every 5.4 um, so no M8 strap of
either net can lie over both straps of a pair beside one of the other
net. Over a partition each 5.4 um therefore holds one M8 strap of each
net, 1.7 um wide, with a 1.0 um gap centred on each pair and another
midway between the pairs. Each M6 strap lies under a gap, 0.164 um from
the edge of the M8 strap of its own net on its side. In R0 the first
pair lies too near the partition's south edge for a whole VSS strap
beside it, so a VSS strap of 1.285 um runs along that edge, with its own
cuts to M9.

Every one of a partition's 31 straps of each net is joined to its M8
strap by M7 jumpers one track wide. A jumper has four V6 cuts in one
column on the M6 strap, four V7 cuts in one column just inside the M8
strap, and the 0.74 um M7 bar between them. The cuts stand at a 78 nm
pitch, which keeps the 45 nm between cuts that the kit asks. A jumper is
about 8.3 ohm (8.2 ohm a cut and 0.40 ohm a square of M7). The VDD and
VSS jumpers of a pair share a track, 0.096 um apart end to end. The
jumpers stand on every 24th M7 track (1.536 um), with one column on the
track nearest the straps' middle, because sign-off's solver draws a
partition's current from the middle of its pin shapes. They take 107 of
the 2,632 M7 tracks over a partition (4.1%), none for more than 0.74 um,
and leave every other track free across the partition.

11.2 Drop
---------

Top drop analysis 3 estimated the drop of this grid with the project's
own analysis, with each partition at 45.72 mW and the sensor at 2 mA.
On a placed database, a legalized global placement of the top, the
top's 16.3 mW was spread over its cells by area. The results are given
below against the 1.5% of the top.

+------+------------------------------+------------------------------+--------------------+
| Net  | Worst pin                    | Worst top cell pin           | Sensor pins        |
+======+==============================+==============================+====================+
| VDD  | 8.89 mV (1.27%), ``u_part2`` | 3.60 mV (0.51%), south strip | 2.87 mV (0.41%)    |
|      | at (457.2, 105.5)            | at (450.2, 17.6)             |                    |
+------+------------------------------+------------------------------+--------------------+
| VSS  | 8.84 mV (1.26%), ``u_part0`` | 2.97 mV (0.42%), south strip | 0.59 mV (0.08%)    |
|      | at (96.2, 105.9)             | at (463.5, 13.0)             |                    |
+------+------------------------------+------------------------------+--------------------+

With the top's power spread evenly over its rows of the floorplan
database, the partitions read the same within 0.03 mV and the end cells
of the west strip 8.43 mV (1.20%). The present grid read 2.82% on VDD
and 2.97% on VSS on the placed database. The figure is an estimate.
Sign-off's drop run on the routed top decides it. On six windows of
the grid the kit's deck raised no rule that the present grid does not
raise, and sign-off's DRC of the routed top decides the layout.
