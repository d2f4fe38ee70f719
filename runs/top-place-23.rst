.. =====================================================================
.. top-place-23.rst
.. Top placement with the leaf port and bus inverters held
.. =====================================================================

=====================================================================
Top placement 23: leaf port and bus inverters held, scan reordered
=====================================================================

Top placement 22 left three faults of the flow rather than of the RTL.
Its database showed where the cells had gone:

- The leaf port's registers and clock gates stood where
  flow/top/leaf_stage.tcl held them (y = 266 to 302 um, beside the leaf
  pins at 278 to 291 um), but its 1,254 next-value gates were free, and
  global placement spread them up the west strip to the north-west
  corner (y = 330 to 680 um, median 574 um). ``leaf_out_ready`` ran from
  its pin at y = 291 um to its gates at y = 680 um and back down to the
  entries (262 ps and 303 ps of wire, -495.1 ps).
- Each node register copy's flops stood in its channel, but the
  inverters after their QN outputs, which drive the bus, were kept out
  of the channel by its soft blockage and settled in the north strip.
  Copy 1's ``node_data[296]`` ran from its flop at (364, 300) up to its
  inverter at (337, 582) and down to ``u_part2``'s pin at (461, 20),
  1,100 ps from the flop (-438.8 ps).
- The scan chains were stitched on the placement without pins, before
  the leaf stage and the copies were set and before global placement
  moved every cell. The leaf port's entries stood at x = 363 um then and
  at the west edge at the end. The top's links ran 339,567 um in all,
  1,259 of them over 60 um, and 1,600 buffers served scan links only.

The flow of this run holds the whole leaf port, one level of three rows
for each bit (flow/top/leaf_stage.tcl), places each copy's inverter on
the free row above its flop (flow/top/node_copies.tcl), and relinks the
top's scan flops once global placement is done (flow/top/scan_order.tcl,
from flow/top/resize_setup.tcl). ``make top-place NUM_CORES=4
TOP_PART_VIEWS=/var/cache/bigeye-rte/views_so8`` ran on commit 4aa59f3
with these changes (the RTL of commit 8849010, as placement 22). The
first attempt stopped in the placement hook:

.. code-block:: text

   Error: global_place.tcl, 5 can't read "even_orient": no such variable

ORFS sources a hook inside a procedure, so a procedure of the hook sees
no variable of the hook's file. The scripts keep such tables in a
namespace, and the second attempt ran to the end:

.. code-block:: text

   [INFO FLW-0479] leaf stage: 266 registers and 1254 gates in 201 rows from (1.19, 257.58) um
   [INFO FLW-0463] node copy 0: 449 flops and 449 inverters in 4 columns from (182.63, 264.06) um, 226 rows
   [INFO FLW-0463] node copy 1: 449 flops and 449 inverters in 4 columns from (363.10, 254.07) um, 226 rows
   [INFO FLW-0314] scan reorder: 8974 top flops on 33687 um of links

1. Stages
=========

The table below compares the stages with top placement 22.

================================  ======================  ======================
Stage                             Placement 22            Placement 23
================================  ======================  ======================
Global placement (3_3)            23.7 min                24.4 min
Timing buffers removed            12,632 of 12,635        14,281 of 14,307
Repair after placement (3_4)      21.5 min, 12,886        9.5 min, 9,404
                                  buffers                 buffers
Legalization and hook's repairs   17.1 min                14.5 min
(3_5)
First repair                      -981.3 to -539.6 ps,    -743.2 to -399.6 ps,
                                  2,244 endpoints         1,811 endpoints
Second repair                     -618.7 to -518.4 ps,    -406.9 to -353.6 ps,
                                  2,629 endpoints,        1,700 endpoints,
                                  TNS -564.3 ns           TNS -294.9 ns
Cells after placement             50,000                  45,620
Detailed placement, moves         2.4 um average,         1.8 um average,
                                  115.5 um largest        102.4 um largest
================================  ======================  ======================

2. Paths
========

The failing endpoints of the final placement were counted in an own
session on 3_place.odb with the flow's constraints, placement
parasitics and the ideal-clock latency of the partition pins, as for
placement 22. The table below gives them by unit with the worst path.

============================  ======  ======  ==============================================
Endpoints                     22      23      Worst in placement 23
============================  ======  ======  ==============================================
``u_level_sched``             875     678     -353.9 ps, ``finish_busy`` to
                                              ``next_table[45][0]``
``u_node_fetch``              101     138     -319.3 ps, ``node_rsp_data[92]`` to copy 0,
                                              whose buffers run from the pin at
                                              (406, 461) north to y = 610 um, down to
                                              channel V2 at y = 249 um and across to V1
Partition pins                814     287     -315.6 ps at ``u_part6/load_data[155]``
                                              from ``u_ray_column0``; 198 of the 287 are
                                              ``load_data``, 6 ``node_data`` (worst
                                              -89.1 ps at ``u_part1/node_data[247]``)
``u_ray_intake``              59      18      -300.7 ps, ``ray_in_valid`` to ``last_now``
``u_leaf_arb``                478     296     -290.5 ps, ``read_slot[2]`` to
                                              ``out_head[37]``
``u_leaf_port``               267     264     -220.3 ps, the arbiter's ``port_push`` at
                                              (398, 393) to ``leaf_out_data[24]`` at
                                              the west edge
``u_ray_column0`` to ``2``    26      9       -198.3 ps, ``reset_column2_n`` to
                                              ``u_ray_column2/column_valid[0]``
Ports                         3       11      -191.2 ps at ``ray_in_ready``
``u_sensor_if``               3       0
============================  ======  ======  ==============================================

The three paths of the faults above now read as follows.

==========================================  ===========  ===========
Path                                        22           23
==========================================  ===========  ===========
``leaf_out_ready`` to the leaf port, worst  -495.1 ps    +24.7 ps
Copy 1 to ``u_part2/node_data[296]``        -438.8 ps    +254.2 ps
Worst ``node_data`` partition pin           -438.8 ps    -89.1 ps
Failing scan inputs (``SI``)                10           1, -63.1 ps
Top scan links, in all                      339,567 um   33,789 um
Top scan links over 60 um                   1,259        29
Buffers on scan links only                  1,600        50
==========================================  ===========  ===========

The links over 60 um that are left join a chain's port to its first flop
(up to 515 um, since the ports were placed for the first stitch), a run
to its partition entry, or the ``u_ray_column`` registers, which stand
apart along their columns. ``make check-floorplan-top`` passes on this
placement, the chains among its checks:

.. code-block:: text

   PASS  scan_chains: 8 chains of 1122, 1122, 1121, 1122, 1122, 1121, 1122, 1122 top flops, each through its partition's 4 chains with 4 lockups;

Of the leaf port's 1,898 cells after repair, all but 356 buffers and
inverters, which carry the arbiter's push across the die, stand in the
stage's rows (y = 258 to 311 um). Copy 0's inverters stand a median
3.5 um from their flops. Copy 1's stand a median 24.6 um and at most 51.5 um away,
where legalization moved them once repair had sized them up. The picture
(runs/top_place23.png) shows the port beside the west pins.

3. Not done
===========

- No clock tree, trial global route or hold analysis of this placement.
- The scan ports stay where the pin placer put them for the first stitch.
- The leaf arbiter's spread, the scheduler's ``next_table``, the ray
  record to ``u_part6`` and the feeder of copy 0 were not changed.
- The scan shift simulation has not run on a netlist of this flow.
- 153 buffers of the placer's timing rounds named ``wire*`` stayed
  through repair and drew ``scan_out[3]`` and copy 0's feeder to the
  north strip; top placement 24 (runs/top-place-24.rst) removes them.
