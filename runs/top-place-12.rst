.. =====================================================================
.. top-place-12.rst
.. Top placement 12: M6 open over the partitions
.. =====================================================================

=============================================
Top placement 12: M6 open over the partitions
=============================================

1. Cause
========

The flow's global route on top clock tree 6 overflowed by 175,386, and
M6 gave 132,091 of it (runs/top-cts-5.rst). The partition's abstract
closed every layer that the partition uses with one obstruction
(``write_abstract_lef -bloat_occupied_layers``), M6 included, and M8 and
M9 carry power: over a partition the top had no horizontal layer at
all, and every horizontal wire crowded into the channels.

The routed partition (partition route 3) uses little of its M6: its
signal wires there add up to 19,655 um (886 segments in its DEF),
against some 413,000 um of horizontal M6 track over the block (2,540
tracks of 162.5 um). The abstract written without bloat covers 37% of
the block on M6 (428 rectangles, 9,770 um2), wires, via pads and the
margins that the writer adds around them.

2. Fix (commit 3481048)
=======================

``flow/part/write_views.tcl`` writes the bloated abstract as before and
a second one without bloat, and replaces the single M6 obstruction of
the first with the M6 shapes of the second (FLW 945); every other layer
stays closed. The timing views are unchanged (the slow and fast Liberty
files are byte for byte those of partition route 3).

.. code-block:: text

   [INFO FLW-0945] M6 of the abstract carries 428 lines of the partition's own shapes

3. Run
======

A scratch checkout of commit e9f5056 with this change ran ``make
part-abstract top-place top-trial-grt NUM_CORES=6`` in a build folder of
its own, from the routed partition of partition route 3. Its partition
views and top results were then copied into the project's build folder:
the top's synthesis, floorplan and placement stamps equal those of
commit 3481048, so ``make top-place`` there found nothing to redo.

.. code-block:: text

   STAGE 3_place
   SETUP_SS 1.3 ps
   TNS_SS 0.0 ps
   HOLD_FF -1.0 ps
   HOLD_SS 11.4 ps
   CELLS 34750
   UTILIZATION 5.5% of 104592 um2 of rows
   FLAVOUR SL   4175  12.0%

Trial global route (``make top-trial-grt``, five congestion iterations,
8 min 20 s):

.. code-block:: text

   M2   1262   M3  1116   M4  951   M5  1227   M6  10990   M7  5818
   Total overflow 21364 (top placement 9: 161351), wirelength 1554907 um

   region                    edges    nets
   channel H1                  711    2257
   channel H2                  194     622
   channel V2                  449     692
   north strip and band       1860     407
   over u_part1               3855     527
   over u_part3               1198      19
   over u_part4               4150     585
   over u_part5               1475     524
   over u_part7                948     218

M6's capacity rose from 2.15 to 3.19 million after derating, and M7's
from 4.10 to 5.29 million; why M7 rose as well was not looked into. The
overflow fell by 87%; what is left is still horizontal, over partitions
1 and 4 beside channels H1 and V2 where the placement put ``leaf_arb``
and ``ray_intake`` (the picture, ``runs/top_place.png``).
