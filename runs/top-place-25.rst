.. =====================================================================
.. top-place-25.rst
.. Top placement with the split leaf path and late link rows
.. =====================================================================

=====================================================================
Top placement 25: split leaf path and link rows written from registers
=====================================================================

Top placement 24 (runs/top-place-24.rst) ended its setup repair at
-359.4 ps with 1,497 failing endpoints, most of them in
``u_level_sched``'s ``next_table`` and in the leaf arbiter, whose one
select crossed the spread of its receivers. Commit 29bafc8 splits the
leaf path into three column arbiters, a queue of the top's own records
and a final arbiter beside the leaf port, with a push register and a
two-entry FIFO on every hop, and writes the scheduler's link rows a cycle
after the enqueue from registers (specification, sections 5 and 6.4).

``make top-place NUM_CORES=4`` ran in a clean worktree of commit 480870d
with the RTL files of commit 29bafc8 (the same contents, checked by
SHA-256) and ``TOP_PART_VIEWS`` at the views of partition sign-off 8's
layout. Global placement ran again; no clock tree or global route
followed.

1. Stages
=========

The table below compares the stages with placement 24.

================================  ======================  ======================
Stage                             Placement 24            Placement 25
================================  ======================  ======================
Global placement                  24.4 min (placement     23.4 min
                                  23's)
Placer's buffers removed          14,434 of 14,460        10,391 of 10,391
Scan reorder                      8,974 flops, 33,687 um  9,527 flops, 30,816 um
Repair after placement (3_4)      13.9 min                7.0 min
Hook's repairs (3_5)              20.2 min                18.0 min
First repair                      -737.9 to -417.8 ps,    -1,145.9 to -558.6 ps,
                                  1,560 endpoints         624 to 133 endpoints
Second repair                     -417.4 to -359.4 ps,    -653.3 to -609.7 ps,
                                  1,497 endpoints,        382 to 48 endpoints,
                                  TNS -260.0 ns           TNS -6.6 ns
Cells after placement             46,355                  45,005
================================  ======================  ======================

The stage report on 3_place.odb reads setup -632.1 ps and TNS -6.9 ns
at SS, and hold -79.4 ps at FF with the ideal clock.

2. Paths
========

An own session on 3_place.odb (the flow's constraints, placement
parasitics and the ideal-clock latency of the partition pins) gives a
worst setup slack of -632.1 ps over 51 failing endpoints, against
-359.8 ps over 1,502 on placement 24. The table below gives them by unit.

============================  ======  ======  ===============================================
Endpoints                     24      25      Worst in placement 25
============================  ======  ======  ===============================================
``u_cfg_regs``                0       9       -632.1 ps, ``u_ray_intake/write_address[0]``
                                              to ``batch_size[10]``
``u_ray_intake``              19      3       -548.0 ps, ``reset_stage1`` to ``last_now``
Ports                         1       5       -346.9 ps at ``ray_in_ready``, from
                                              ``reset_stage1``
``u_ray_column0`` to ``2``    9       1       -52.5 ps at ``u_ray_column0/column_slot[2]``
Partition pins                275     2       -16.0 ps at ``u_part6/load_data[116]``
``u_level_sched``             613     29      -15.9 ps at ``queue_head[11][2]``, from
                                              ``link_write_entry_q[2]``
``u_node_fetch``              7       1       -5.6 ps at ``awaiting[0]``
``u_leaf_arb``                314     1       -1.9 ps at ``u_column0/push_record[57]``
``u_leaf_port``               264     0
============================  ======  ======  ===============================================

The three worst groups are long wires, not logic. The configuration
registers sit at (446, 330) um beside the scheduler, and a register
write from ``u_ray_intake`` in the south strip reaches them through
eight wire buffers of 130 to 360 ps. ``reset_stage1`` reaches
``u_ray_intake``'s ready and last-ray logic through six wire buffers
before its gates, and ``ray_in_ready`` leaves 500 ps before the edge.
The leaf path's hops, the longest from ``u_column2`` in the east strip,
all meet.

.. code-block:: text

   u_ray_intake/wire42825/Y (BUFx16f_ASAP7_75t_SL)   360.2   449.7
   u_cfg_regs/rebuffer53326/Y (BUFx12f_ASAP7_75t_SL) 131.8   789.1
   u_cfg_regs/wire46041/Y (BUFx12f_ASAP7_75t_SL)     134.1   923.2
   u_cfg_regs/_474_/Y (OR5x1_ASAP7_75t_SL)           142.7  1065.9
   ...
   -632.1   slack (VIOLATED)

The picture (runs/top_place25.png, drawn by flow/top/picture.tcl)
shows the leaf arbiter's cells along the channel below the notch and
down the east side, where its column units and record queue follow the
partitions' leaf pins and the scheduler.

3. Not done
===========

- No clock tree, trial global route or hold analysis of this placement.
- The configuration registers' place, the reset's reach into
  ``u_ray_intake`` and ``ray_in_ready`` were not mended.
- The partition views are those of partition sign-off 8's layout, not
  of the present partition layout (partition fix 1); their clock
  arrivals differ by less than 0.4 ps.
