.. =====================================================================
.. top-grt-1.rst
.. Why the top's global route overflows, and the fixes
.. =====================================================================

==================================================
Top global route study: M7 over the partitions
==================================================

The partition was rebuilt from a clean checkout (``make part-handoff
NUM_CORES=8``). While it routed, partition views were written from its
global placement (``flow/part/write_views.tcl`` with ``VIEW_SOURCE`` =
``3_3_place_gp``, the views CI uses) and the top was placed on them with
``make top-place top-trial-grt TOP_PART_VIEWS=...`` (top RTL 708c711, the
hooks of commit 2f28209, six threads): setup +0.1 ps at SS, hold -1.1 ps
at FF, 34,989 cells. ``flow/top/trial_grt.tcl`` routes a placed top
globally (five congestion iterations, the platform's layer adjustment of
0.25) and counts the overflowed gcell edges of the congestion report by
region.

1. Result
=========

.. list-table:: Trial global routes of the same placement
   :header-rows: 1

   * - Set-up
     - Total overflow
     - M6
     - M7
     - Vertical edges over partitions with no capacity (of the 20,000 listed)
   * - M2 to M7, as the flow had it (``TRIAL_TOP_LAYER=M7``)
     - 440,613
     - 9,832
     - 6,692
     - 9,649
   * - M2 to M8 with M8 obstructed (``flow/top/grt_layers.tcl``)
     - 175,025
     - 106,433
     - 34,422
     - 8,482
   * - the same, the partition grid's M7 pads removed (scratch session)
     - 142,114
     - 106,286
     - 3,375
     - 0

.. code-block:: text

   M2 to M7:  M7  Vertical  3278559  2213101  32.50%    (original, derated resources)
   M2 to M8:  M7  Vertical  5602502  3956333  29.38%
              M8  Horizontal      0        0   0.00%

2. Diagnosis
============

- With M2 to M7, M7 had about the resources of M6 (3.28 and 3.19
  million), although M7 is free over the partitions and M6 is not: the
  router had closed M7 over all eight partitions. Its obstruction
  handling (``GlobalRouter::extendObstructions`` in OpenROAD's source)
  closes the top layer of the routing range over a macro that obstructs
  the layer below it, and the partitions obstruct M1 to M6. Every
  vertical wire of the top therefore had to run in channel V1 or V2, and
  the rest spilled over the partitions, where no layer had capacity.
- A test session kept one net, from a cell in the south strip to one in
  the north strip about 40 um further west. With M2 to M7 it went round
  through channel V2 (694 um). With M8 in the range and obstructed it
  went over the partitions on M7, but along their east edge (705 um); only
  with the partition grid's M6-M7-M8 stacks removed did it go straight
  (575 um). The stacks' M7 pads, 7,500 over each partition in rows 5.4 um
  apart (one row under each M8 strap), leave too few M7 tracks across a
  row at 0.64 um.
- What is left after both is horizontal: M6 overflow of 106,000 on
  edges over partitions with no capacity, from nets that run along a
  channel. A node bus net of one half joins six partition pins, all in
  channel H1 (for example ``net28590`` from a repair buffer at (353, 209)
  to ``node_data[176]`` of ``u_part0`` to ``u_part5``), and channel H1
  holds some 500 horizontal tracks for the 224 nets of that half. The
  placement put ``leaf_arb`` (6,299 cells), repair buffers and part of
  ``ray_intake`` in channels H1 and V2 as well.

3. Fixes
========

- ``flow/top/grt_layers.tcl`` and ``flow/top/grt_restore.tcl``, the
  global route's hooks (``flow/top/route.mk``): M8 joins the range under an
  obstruction over the die for global routing only, and the flow stops
  if any route guide lands on M8. Detailed routing keeps M2 to M7.
- ``flow/top/pdn.tcl``: the partition grid's M6-M8 stacks split at
  2.56 um instead of 0.64 um, a quarter of the pads.

4. Channel blockages, tried and not kept
========================================

Two scratch checkouts placed the top again from the floorplan, with the
two fixes above and a partial placement blockage over each of the 13
channels and crossings, at 10% and at 25% density. Global placement
honoured them, but left some 5,500 cells over the partitions (984 over
``u_part1``, 1,351 over ``u_part2``), and detailed placement spent over
50 minutes moving them; both runs were stopped there. Their resized
databases were then legalized in a scratch session with the channel
blockages removed, and routed by ``flow/top/trial_grt.tcl``:

.. list-table::
   :header-rows: 1

   * - Channel density
     - Total overflow
     - M2
     - M6
     - M7
     - Region with most overflowed edges
   * - none (placement as top placement 8)
     - 175,025 (M7 pads at 0.64 um)
     - 18,219
     - 106,433
     - 34,422
     - over partitions 1, 4 and 5, beside channels H1 and V2
   * - 10%
     - 89,891
     - 31,092
     - 32,867
     - 4,739
     - north strip and band, 8,897 of 19,970
   * - 25%
     - 85,166
     - 17,421
     - 43,133
     - 5,502
     - north strip and band, 8,327 of 20,000

Emptier channels halve the overflow, and what is left moves to the band
along the notch, where ``level_sched`` (11,709 cells) and ``node_fetch``
stand. The blockages are not in the flow: global placement must first
keep cells off the partitions (or legalization must start from a
placement without that spill), and the band needs room of its own. Both
are the next step.

5. Top placement 9 on the final views
=====================================

With the partition rebuilt (runs/signoff-part-3.rst), ``make top-place
top-trial-grt NUM_CORES=6`` placed the top of commit 974162a on its
final views: the same figures as top placement 8 (setup +0.1 ps at SS,
TNS 0, hold -1.1 ps at FF, 34,573 cells, 12.0% SLVT), with the partition
grid's stacks every 2.56 um. Its trial global route, with M7 open over
the partitions:

.. code-block:: text

   M2             3308039        403535           12.20%             6 /  1 / 17466
   M3             4266979        556012           13.03%             1 / 10 / 2414
   M4             3223755        487786           15.13%             6 /  1 / 7127
   M5             3159474        370202           11.72%             1 /  6 / 2687
   M6             2153254        377027           17.51%             8 /  1 / 122848
   M7             4104743        407710            9.93%             2 /  9 / 8809
   Total         20216244       2602272           12.87%            24 / 28 / 161351
   over u_part1  5127 edges, 598 nets;  over u_part4  5021 edges, 625 nets
   channel V2    1191 edges;            channel H1     531 edges

M7's overflow fell from 34,422 to 8,809 with a quarter of the stacks;
the horizontal overflow on M6 beside channels H1 and V2 is what remains,
and the channel trials of section 4 show the way down from it.
