.. =====================================================================
.. top-place-18.rst
.. Top placement on the revised floorplan, stopped
.. =====================================================================

==================================================
Top placement 18: the revised floorplan, stopped
==================================================

The first placement of the revised top floorplan (inside corner by the
rule, node pins on both notch faces, the two node register copies set in
channels V1 and V2, soft blockages over the channels) ran on the views
of the rebuilt partition's placed database (part-route-4.rst), with the
M6 window closed in the abstract. Neither attempt reached the end of
placement, and no trial global route was run.

1. Routability mode
===================

With the placer's routability mode on (commit 3bdf0a0), 26 rounds took
80 minutes. Each round inflated the cells and reverted, while the
estimate's overflow stayed at a fifth of the tiles:

.. code-block:: text

   [INFO GPL-0040] Routability iteration: 20
   [INFO GPL-0041] Total routing overflow: 5353.8122
   [INFO GPL-0042] Number of overflowed tiles: 288061 (20.24%)
   [INFO GPL-0059] Movable instances area:      80650.019 um^2 (+0.00%)

The top's cells are 4,876 um2 before inflation. The run was stopped, and
the routability mode is off for the top from commit a8794fc, since the
overflow comes from wiring between fixed pins that spreading cells does
not relieve.

2. Without the routability mode
===============================

The table below gives the stages that ran.

============================  ===============================================
Stage                         Result
============================  ===============================================
Global placement              39 minutes; 10,069 buffers from the
                              timing-driven rounds; estimated worst slack
                              -814 ps
Repair after placement        24,799 buffers in 9,219 nets (9,586 slew and
                              422 capacitance violations); 64,878 movable
                              cells, 8,839 of them over a partition or the
                              sensor
Detailed placement            50 minutes, with moves of up to 2,000 um
                              allowed
Repair in the placement hook  10,927 buffers more (7,214 long wires); setup
                              -2,792.6 ps at ``u_part1/node_data[249]``,
                              11,496 endpoints, TNS -2,216 ns
============================  ===============================================

The run was stopped in the hook's setup repair. Two causes were found.

The partition's views came from its placed database, which has no clock
tree. Their clock tree paths then differ by the clock net's own spread,
779.1 ps, which the placement hook takes as the partition pins' early
latency while the clock is ideal; the views of the partition's clock
tree stage give 103.9 ps. The hook now stops on a difference above
400 ps (commit 14fcd0b).

The top's units are spread over the die. Connections of 150 um or more
from a non-buffer driver to a pin, on the globally placed database,
grouped by the driver's unit and the load's unit, are listed below
(the largest groups, distances in um; scan_en summed over the 16 of its
groups among the 50 largest).

=================================================  =========  ==========
Driver unit to load unit                           Distance   Pins
=================================================  =========  ==========
``u_level_sched`` to ``u_level_sched``             150-499    6,883
``u_node_copy1`` to partition ``node_data``        150-399    1,702
``u_node_fetch`` to ``u_node_fetch``               150-299    1,039
``u_node_copy0`` to partition ``node_data``        150-399      994
``u_leaf_arb`` to ``u_leaf_arb``                   150-299    1,114
``u_ray_intake`` to ``u_ray_intake``               400-499      413
``scan_en`` port to the units                      150-799    5,723
=================================================  =========  ==========

Most long wires are inside single units: ``u_level_sched``, which talks
to all eight partitions, is stretched over more than 400 um, and its
slices pull its central logic along. The node copies' buses are the
longest planned wires and come second. The next floorplan has to hold
each unit together (a placement region, or clusters placed before global
placement), and ``scan_en`` needs a buffer tree of its own.

3. Not done
===========

- No placed database, trial global route or floorplan check of this
  floorplan exists.
- The top's own cells after placement repair, 64,878, exceed the
  ceiling of 62,000; the figure comes from a run that did not finish.
