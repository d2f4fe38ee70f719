.. =====================================================================
.. top-place-15.rst
.. Top placement 15: the top's units moved out of the channels
.. =====================================================================

=============================================================
Top placement 15: units out of the channels, worse everywhere
=============================================================

An experiment on the placement of top placement 14's netlist (the same
synthesis, the views of partition route 3), run by ``make top-place
TOP_WORK=build/top_r NUM_CORES=6`` in a work folder of its own, with
``flow/top/unit_areas.tcl`` as of commit 4615ab6. Its result is
rejected, and the commit after it took the change out of the flow
again.

1. Cause looked at
==================

Global route overflow over the partitions and in the horizontal
channels keeps top clock tree 9 from detailed routing
(runs/top-place-14.rst). The global route guides of tree 9
(``5_1_grt.odb``) were counted at vertical cuts through the channels,
every net with a horizontal guide (M2, M4, M6) across the cut, sorted by
the first non-buffer cells at both ends (a scratch OpenROAD script, not
committed):

.. code-block:: text

   cut H1 x=265: 508 nets; by layer: M4 207 M6 142 M2 218
       198  u_leaf_arb -> u_leaf_arb
       112  u_node_fetch -> part/node_data
        81  u_ray_intake -> u_ray_column0,u_ray_column1,u_ray_column2
        41  u_ray_intake -> u_ray_column0
   cut H1 x=440: 421 nets; by layer: M4 163 M2 154 M6 113
       168  u_ray_intake -> u_ray_column2
       127  u_node_fetch -> part/node_data
   cut H2 x=265: 437 nets; by layer: M4 171 M6 109 M2 168
       179  u_node_fetch -> part/node_data
        64  u_node_fetch -> part/node_data,u_node_fetch
        53  u_leaf_arb -> u_leaf_arb

On the placed top, 3,395 of the leaf arbiter's 6,249 cells and 674 of
the ray intake's 2,486 lay in channel H1, and 4,008 of the level
scheduler's 11,630 in channel H2. The floorplan gives the top's logic
the strips and the band along the notch faces, and those stood nearly
empty.

2. Change tried
===============

The global placer's own regions were tried first (``dbRegion`` and
``dbGroup``, inclusive). It diverged at once:

.. code-block:: text

   [INFO GPL-0015] Region area:                  9349.826 um^2
   [INFO GPL-0017] Fixed instances area:        63628.111 um^2
   [INFO GPL-0019] Utilization:                    -0.717 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Every region counted the same 63,628 um2 of fixed cells, about the sum
of all the regions' areas, so each had a negative free area.

``unit_areas.tcl`` then moved the cells after global placement instead:
each cell of a unit outside its area went to the nearest point of it,
and legalization spread them. The areas were the south strip (ray
intake), the west half of channels V1 and V2 (ray columns 0 and 1), the
east strip beside partitions 2 and 5 (ray column 2), the band along the
notch faces (level scheduler, node fetch, sensor interface,
configuration) and the north strip west of the band (leaf arbiter and
leaf port, with the leaf output pins moved to the north strip's part of
the west edge).

.. code-block:: text

   [INFO FLW-0131] unit area intake: u_ray_intake 1254 of 2364 moved, at most 396.6 um
   [INFO FLW-0131] unit area column2: u_ray_column2 471 of 540 moved, at most 262.5 um
   [INFO FLW-0131] unit area band: u_level_sched 145 of 11520, u_node_fetch 246 of 3328, ...
   [INFO FLW-0131] unit area leaf: u_leaf_arb 6447 of 6447, u_leaf_port 1606 of 1639 moved, at most 670.1 um

3. Figures
==========

Slack from ``flow/top/report_stage.tcl`` on the placed database
(placement parasitics, ideal clock), overflow from ``make
top-trial-grt`` (five iterations, no clock tree):

=============================  ==============  ==============
Figure                         placement 14    placement 15
=============================  ==============  ==============
Setup at SS                    -135.9 ps       -780.9 ps
TNS at SS                      -9.5 ns         -502.0 ns
Hold at FF                     -143.4 ps       -143.4 ps
Cells                          38,842          45,459
Cell area                      6,505 um2       8,348 um2
Trial global route overflow    27,852          171,261
=============================  ==============  ==============

The overflow by region (overflowed gcell edges):

.. code-block:: text

   region                    edges    nets
   channel H1                  165    1719
   channel H2                   72     479
   channel V2                 1149    6166
   north strip and band       6037    5983
   over u_part4               3713    1204
   over u_part5               3183    1414
   over u_part7               4060    1748

Channel H1 fell from 842 overflowed edges to 165, but the north strip
and band, and M6 and M7 over partitions 4, 5 and 7, took far more. The
worst paths are the leaf arbiter's: legalization laid its cells in a
thin band along the foot of the north strip, 150 um long, so its own
paths (-689.3 ps) and those into the leaf port (-780.9 ps) run through
chains of wire buffers. The node bus into the partitions read -367.3 ps
and the intake's paths to the ray columns -474.7 ps.

.. image:: top_place15.png

4. What follows
===============

- The channels hold the leaf arbiter and the intake because their
  wires are shortest there; moving the units out by the nearest point
  lengthens every link, and the wires cross the partitions on M6 and M7
  instead of the channels. The change is taken out of the flow.
- A compact placement of the leaf arbiter (a block rather than the
  nearest-point band), a planned node bus, and a narrower leaf link were
  not tried.
- The global placer's region support cannot be used in this OpenROAD
  version (GPL-0304 above).
- The run found that ``report_stage.tcl`` and ``picture.tcl`` read the
  default work folder whatever ``TOP_WORK`` was; ``top.mk`` now passes
  them the folder.
