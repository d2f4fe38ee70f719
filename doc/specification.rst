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
|                  | writes, ray distribution to the partitions, batch start     |
+------------------+-------------------------------------------------------------+
| ``ray_column``   | Ray load and batch start register of one partition column   |
|                  | (three instances), in that column's channel                 |
+------------------+-------------------------------------------------------------+
| ``cfg_regs``     | Root pointer, batch size, visit throttle, sensor controls   |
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
| ``leaf_arb``     | Leaf link receivers, round-robin arbitration of eight       |
|                  | partitions and the top's own records onto ``leaf_out``,     |
|                  | through an output and a skid register beside the arbiter    |
|                  | and a four-entry port FIFO beside the west-edge port, which |
|                  | returns a credit a cycle after each record leaves; only the |
|                  | FIFO's registers see ``leaf_out_ready``                     |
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
then the leaf pointer. The partition starts with four credits after
reset, spends one for each beat and regains one for each ``leaf_credit``
pulse. ``leaf_empty`` leaves the same output register stage as
``leaf_valid``, so when the top sees it high, every beat sent before has
already reached the top.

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
the records drain. The workload run gives 1,720 ray-node tests a kcycle
with 20 records, 1,805 with 40 and 1,820 with 44.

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

The engine never admits a visit that could leave a depth-first traversal
without entries. A pure depth-first traversal that starts from a pending
visit at level L reserves four entries at each level from L to 14 and
releases one at each completion, so its use rises by at most
3 * (15 - L) + 1 entries above the current use, and by none for L = 15.
Every later descent starts from a lower use. The descent is counted with
four internal children at every level, so the release of leaf and empty
children at node arrival only lowers the use between admissions. The
reserve is therefore

   R = 3 * (15 - Lmin) + 1, or 0 when nothing is pending below level 15,

where Lmin is the shallowest level among the pending visits and the child
levels (level + 1) of the visits in flight. With F free entries, a visit
that needs c entries (4 below level 15, 0 at level 15) is admitted when
F - c >= R. With nothing in flight, the deepest pending visit is admitted
without this test: every earlier admission kept the depth-first
traversal within the pool, and this visit is its next step. The test
runs three cycles ahead of its use, which stays safe because a
completion in between only frees entries and raises Lmin, and an arrival
only frees entries.

At batch start with four root groups the use is 4 and R is 46, so the
first root takes entries up to 12 and the engine can hold the four roots
in flight. A full descent reaches at most 50 entries in use. Each
partition's chunks never exceed the pool's entries in use, because a
partition holds a chunk only for an entry on which it has rays or a
reservation, and it frees chunks no later than the top frees entries.
Refusals therefore do not occur in operation, and the offer and cancel
path stays as protection against a lost decision.

The partition checks at every change of its free map that each chunk in
use belongs to exactly one valid list or to the held reservation, and
that every release takes a list and a chunk still in use. At batch start
no list or chunk of the previous batch may remain. The top checks that
no entry is released twice, also by two sources in one cycle, and that
its pool is full at batch end.

On the branching run (``test=fanout`` with ``children=4``, its 16-level
spine of four internal children) the release at node arrival raises the
rate from 1,639 to 1,991 ray-node tests a kcycle for one box unit. Before
it, every side visit held the entries of its leaf and empty children
until it completed, and the reserve kept the next visits waiting.

Among pending visits the deepest level is taken first, in first-in
first-out order within a level.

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

Both copies take the response's bits 447 to 0 at every accepted
response, under the same enable, and ``node_valid`` of both is high in
the cycle after it. Every partition therefore receives each node in the
same cycle, and the node path keeps its four stages. Each copy has a
clock gate of its own (``u_copy_gate``). The child capture of
``node_fetch`` reads copy 0. The module ``node_copy`` is kept whole in
synthesis, because flattened, the two copies' equal flops would be
merged into one. An RTL assertion checks in every cycle after reset that
both copies hold the same valid bit, and the same node once a node has
been loaded.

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
the fourth cycle. A ray is issued when it enters box setup.

7. Reset
========

``rst_n`` is registered at the top (stage 1) and reaches the partitions
through two more stages. The top's logic is in reset while stage 1 or
stage 3 is low, and the partitions while stage 3 is low, so both levels
leave reset at the same edge. Messages from the partitions that left
before their reset reach the top while the top is still in reset. The
top's ready and valid outputs are gated with stage 1, so reset acts at the
first edge that samples the pin low. The minimum length of 8 cycles covers
the three stages, the one-cycle crossings both ways and the partitions'
output registers.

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
low while ``en`` is low. Inputs need 100 ps of setup and 30 ps of hold.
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
stays out of scan.

The partition publishes its clock insertion delay in its timing view, and
the top's tree is balanced to it.

10. Floorplan
=============

10.1 Partition
--------------

The partition holds about 28,000 cells and six SRAMs. The SRAM area is

   2 x 16.72 x 84 + 4 x 8.36 x 42 = 2,809 + 1,404 = 4,213 um2.

At the planned 53% utilization, the outline is sized from the first
synthesis as (cell area + 4,213) / 0.53 and rounded up to the placement
grid. The plan's estimate is 124 x 124 um. The two ray SRAMs stand on the
west and east edges with their pins facing the box-test logic between
them. The four list banks stand as two mirrored pairs whose pins face each
other across a channel held by ``list_mgr``, because four banks in a row
would need 168 um of one edge.

Half of the node pins are on the north edge and half on the south edge.
The ray load, offer, answer, completion and leaf link pins are on the east
edge, reached through the vertical channels.

10.2 Top
--------

The outline is an L. The node cache fills a notch at the north-east
corner of 40% of the width and of the height. The partitions lie in a
3 x 3 array without its north-east cell, with channels of exactly 12 um.
With a west strip a, a south strip b and a partition side P, the sensor
and its 10 um clock-buffer keep-out beside the inside corner need

   0.6 W >= a + 2P + 12 + (18 + 10)

   0.6 H >= b + 2P + 12 + (12 + 10)

With P = 124, a = 12 and b = 16 both are met by a 500 x 500 um die, with
the inside corner at (300, 300). The sensor's west and south neighbours
are then 10 and 12 um away. Strips of about 90 um along the east edge and
about 88 um along the north edge hold top logic.

The node ports are on the notch's west and south faces near the inside
corner, and ``node_fetch``, ``level_sched`` and ``sensor_if`` lie in the
band along those faces. The ray input is on the south edge, with
``ray_intake`` in the south strip, and the leaf output is on the west
edge, with the leaf port FIFO in the west strip. The leaf receivers and
the arbiter stand with ``cfg_regs`` and the units above in the east and
north strips and the band along the notch faces. The placer is not
fenced, since fences and closed channels both failed at the top (top
placement 5), so the units' positions follow from their connections.
The ray port's pin stage registers every accepted record beside the
south-edge pins, and only the accept and the ready decision act on the
pins directly.

The partitions of rows 1 and 3, counted from the south, are mirrored about
the x axis. The south strip, the two horizontal channels and the north
strip then each carry one half of the node bus, 224 wires in about 437
tracks of M4 and M6. The ray distribution uses the vertical channels and
the east strip on M3 and M5, because it does not fit a horizontal channel
beside half of the node bus. Each column of partitions takes the ray
record and the batch start from a ``ray_column`` register of its own,
since one register could not reach the farthest partition in a cycle
(top placement 7). The batch start passes the same register as the
loads, so that a partition sees its last ray before the start exactly
as the intake sent them.

The partition's pins on its north and south edges are on M5, and those on
its east edge on M4 alone. In a copy mirrored about the x axis, pins on M4
(tracks at 0.012 um on a 0.048 um pitch) and on M6 (0.016 um on 0.064 um)
cannot both meet the top's tracks, so ``place_macro`` could not place a
mirrored copy with east pins on both layers.

The sensor is fixed at the inside corner with a 4 um placement halo, a
10 um keep-out for clock buffers, every partition at least 10 um away,
and a routing blockage below M6 over the sensor and its halo. Its signal
pins are on M6 and its supply pins on M5. The node bus turns the corner on
M6 and M7.

Partitions route on M1 to M6 and the top on M2 to M7. M8 and M9 carry
power only.

10.3 Node bus timing
--------------------

Stage 1 to stage 2 of the node path crosses up to about 600 um of
buffered M4, M6 and M7, about 420 ps at SS. With 30 ps of uncertainty and
5% derate, the partition's node pins get an input budget that leaves the
top most of the cycle, and ``node_buf`` is loaded straight from the pins.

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
each partition's M6 straps through stacked vias. The top's own rows have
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
