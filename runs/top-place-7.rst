.. =====================================================================
.. top-place-7.rst
.. Top placement with the ray pin stage, and placement 6's congestion
.. =====================================================================

==================================================
Top placement 7: pin stage in the RTL, not placed
==================================================

``make top-place check-floorplan-top NUM_CORES=6`` with the top RTL of
commit 3085453 (the ray port's pin stage), on the views of partition
route 2 (RTL of commit 0d752b5). This is the first top built on route 2's
views. Report and picture from ``flow/top/report_stage.tcl`` and
``flow/top/picture.tcl``.

.. image:: top_place7.png

1. Result
=========

.. code-block:: text

   STAGE 3_place
   SETUP_SS -267.8 ps
   TNS_SS -4734.2 ps
   HOLD_FF -0.2 ps
   u_ray_intake/ready_q$_SDFF_PN0_/D      946.45 1214.23 -267.78 (VIOLATED)
   u_part6/load_data[168] (rte_part)     910.36 1120.48 -210.12 (VIOLATED)
   u_ray_intake/stage_data_q[9]$_DFF_P_/D 925.55 1124.33 -198.78 (VIOLATED)
   u_part0/node_data[229] (rte_part)     906.43 1051.72 -145.29 (VIOLATED)
   ray_in_ready (output)                 470.00  586.57 -116.57 (VIOLATED)
   CELLS 32538
   CELL_AREA 5348 um2
   FLAVOUR SL   4117  12.7%

The floorplan check first failed on its routing-layer item, since
``MAX_ROUTING_LAYER`` had moved from the configuration to
``flow/top/route.mk``; the check now reads both files and passes 21 of
21 on this placement.

2. Diagnosis
============

- The pin stage does not stand at the pins. Each of its registers has one
  load, the port register, so global placement finds the same wire
  length anywhere on the line from the pin to that load, and left the
  stage as far from the pins as placement 6 left the port registers.
  TNS fell from -7.9 to -4.7 ns, but WNS grew by 54 ps.
- The ray load register drives all eight partitions. The north-west
  partition's east pins are about 500 um from it, so ``load_data`` to
  ``u_part6`` misses by 210 ps.
- The picture shows the east strip (105 um) and the north strip (98 um)
  empty: every unit sits in the channels and the band along the notch,
  pulled there by the partition pins.

3. Fix (top placement 8)
========================

- ``ray_column``: a ray load and batch start register for each column of
  partitions, in the RTL (commit 708c711).
- ``flow/top/pin_stage.tcl``: the pin stage set under its pins and held
  FIRM through global placement, then freed for legalization.
- ``flow/top/place_repair.tcl``: setup repair after detailed placement.

4. Trial global route of placement 6
====================================

A scratch session read placement 6's ``3_place.odb`` and ran
``global_route -congestion_iterations 5 -allow_congestion`` on M2 to M7
at a layer adjustment of 0.3 (6.5 minutes at two threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3102213        500783           16.14%             6 /  1 / 80022
   M3             3916005        706628           18.04%             1 /  7 / 211878
   M4             2870413        475096           16.55%             6 /  1 / 25958
   M5             2813944        292607           10.40%             1 /  5 / 29061
   M6             2107921        260138           12.34%             7 /  2 / 6017
   M7             2170045        118986            5.48%             1 /  7 / 4194
   Total         16980541       2354238           13.86%            22 / 23 / 357130

The congestion report, binned by region with the partitions' outlines,
puts 24,814 of its 27,375 overflowed gcell edges over the partitions
(1,858 nets, nearly all with no capacity), 1,492 in channel H1 and 648
in channel V2. The nets over the partitions are single buffered nets of
the node and ray load buses that join pins of five or six partitions,
such as ``load_data[248]`` from one buffer to ``u_part0``, ``u_part1``,
``u_part2``, ``u_part3`` and ``u_part5``.

The partition grid's M6 to M8 via stacks (120,048 vias) were suspected of
closing M7 over the partitions. A second session removed them before
the same route: M7's resource stayed at 2,170,133 and the overflow at
357,493, so they are not the cause. What remains is the buses' topology
and the units in the channels; the per-column ray load registers and a
channel-by-channel node bus are the fix, and the units must move out to
the strips. The last is not done.
