.. =====================================================================
.. top-place-22.rst
.. Top placement with the RTL's reset, leaf and scheduler registers
.. =====================================================================

=======================================================================
Top placement 22: unit reset registers, leaf push and scheduler rows
=======================================================================

The top was placed again on the RTL of commit 8849010, which gives each
unit a reset register of its own, sends the leaf push from registers and
writes the scheduler's pointer rows a cycle after the enqueue, with the
flow of commit 1b492f3 and the views of partition route 5's clock tree
stage, as placements 19 to 21. ``make top-place NUM_CORES=4`` ran in a
clean worktree with ``TOP_PART_VIEWS`` at those views. The placement
finished; no clock tree or trial global route followed.

1. Stages
=========

The table below gives the stages' times and the two setup repairs.

==============================  ===================================
Stage                           Placement 22
==============================  ===================================
Global placement                23.7 min
Repair after placement          21.5 min: -981.3 ps to -539.6 ps,
                                2,244 endpoints left
Placer's timing buffers         12,632 of 12,635 removed
Placement hook's setup repair   17.1 min: -618.7 ps to -518.4 ps,
                                2,629 endpoints left, TNS of the
                                endpoints -564.3 ns
==============================  ===================================

The hook's repair ended on its own this time; placement 21's stood at
-322.5 ps and was stopped before it ended, so the two worst slacks are
not of the same stage.

2. Paths
========

The failing endpoints of the final placement (3_place.odb, own session
with the flow's constraints, placement parasitics and the ideal-clock
latency of the partition pins) lie in the units below.

=========================  ======  =========================================
Endpoints                  Count   Worst, cause
=========================  ======  =========================================
``u_leaf_arb``             478     -518.5 ps at ``out_head[50]``: a read
                                   slot's select crosses the arbiter's
                                   spread twice, through wire buffers of
                                   208, 111, 110 and 260 ps
Partition pins             814     -438.8 ps at ``u_part2/node_data[296]``,
                                   the node bus
``u_level_sched``          875     -416.5 ps at ``next_table[49][2]``
``u_leaf_port``            267     -495.1 ps at entry 2's record, from
                                   ``leaf_out_ready`` through wire buffers
                                   of 262 ps and 303 ps (a 119 ps setup
                                   time at the register's slew)
``u_node_fetch``           101     -282.3 ps
``u_ray_intake``           59      -257.1 ps
``u_ray_column0`` to ``2`` 26      -395.4 ps at ``u_ray_column0``'s
                                   ``column_data[35]``
=========================  ======  =========================================

The arbiter's cells stand along the channel between ``u_part7`` and the
sensor's notch and down the east side (runs/top_place22.png), since its
receivers follow the eight partitions' leaf pins, while its select and
output registers sit in one place. Scan stitches also cross the die:
``u_ray_column1/column_data[54]`` reaches the scan input of a
``u_leaf_port`` entry through ten wire buffers (955 ps).

3. Not done
===========

- No clock tree, global route or detailed route of this placement.
- The leaf arbiter's spread (receivers beside the partitions, one select
  and output stage) and the scan order across units were not changed.
