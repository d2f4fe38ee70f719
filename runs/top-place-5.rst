.. =====================================================================
.. top-place-5.rst
.. Top placement 4's congestion, and two trials to clear the channels
.. =====================================================================

=====================================================================
Top placement 5: congestion of placement 4, fences and closed channels
=====================================================================

Three runs on the top, all on the views of partition route 1 (RTL of
commit c5a42f6), each at ``NUM_CORES`` = 4.

1. Trial global route of top placement 4
=========================================

A scratch session read placement 4's ``3_place.odb`` and ran
``global_route -congestion_iterations 5 -allow_congestion`` on M2 to M7
with a layer adjustment of 0.3 (8 minutes).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3103816        480327           15.48%             8 /  2 / 68734
   M3             3916005        702758           17.95%             2 /  9 / 225623
   M4             2870413        470597           16.39%             7 /  1 / 23270
   M5             2813944        287205           10.21%             1 /  6 / 28537
   M6             2107921        258434           12.26%            10 /  1 / 5932
   M7             2170045        111543            5.14%             1 / 11 / 4827
   Total         16982144       2310864           13.61%            29 / 30 / 356923

The congestion report was read by a script (gcells binned by 50 um):

- 18,724 of the 20,000 reported gcells have no capacity: they lie over
  the partitions, which only M7 crosses, and only vertically.
- The 1,276 reported gcells with capacity lie in channel H1 (y near
  180 um, 21 to 23 tracks a gcell edge) and channel V2 (x near 350 um).
- The nets in the most gcells are node bus bits that join six partition
  pins along H1 (``node_data[35]`` in 72 gcells) and ray load bits.
- In the placement picture of placement 4, ``leaf_arb`` fills channel V2
  and both horizontal channels, while the east strip (105 um wide) and
  the north strip (98 um tall) hold almost no cells.

2. Fences (not kept)
====================

``flow/top/floorplan.tcl`` made three placement fences (``dbRegion``,
``dbGroup``): ``ray_intake`` in the south strip, the leaf port FIFO in the
west strip, and the other units in four boxes over the east and north
strips and the band along the notch. For the fence to hold the port FIFO
alone, the FIFO became a unit of its own, ``leaf_port`` (commit 6015b02).
Global placement stopped at its first step:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: fence_leaf_port
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0000.
   [INFO GPL-0033] ---- Initialize Nesterov Region: fence_top_logic
   [INFO GPL-0030] Number of bins:                1048576
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The four-box fence got as many bins as the whole die, and both one-box
fences a negative free area. A scratch run with one box for each fence
gave the same messages. The fences were removed (commit a9f3609).

3. Channels closed to global placement (not kept)
=================================================

Thirteen hard placement blockages covered every channel and crossing
during global placement, and a hook removed them before repair. The
units then sat compactly in the strips (picture below: ``level_sched``,
``node_fetch`` and ``leaf_arb`` in the band along the notch,
``leaf_port`` at the west edge, ``ray_intake`` in the south strip).
Repair placed bus buffers on straight lines across partitions and into
the notch, and the legalizer moved them up to 166 um (one,
``wire35179`` at (402.0, 416.5) inside the notch, failed detailed
placement at the default reach, DPL-0036). The result:

.. code-block:: text

   STAGE 3_place
   SETUP_SS -1221.2 ps
   TNS_SS -398779.0 ps
   u_part0/node_data[238] (rte_part)     893.22 2114.38 -1221.16 (VIOLATED)
   u_part0/offer_valid (rte_part)        797.98 1933.41 -1135.43 (VIOLATED)
   u_part0/load_data[64] (rte_part)      835.62 1703.55 -867.93 (VIOLATED)

The worst path has segments of 404 and 309 ps between buffers and ends
with 1,193 ps of slew at the partition pin. The blockages were not kept;
the larger reach of the legalizer was (commit aaaf487).

.. image:: top_place5.png

4. Diagnosis
============

The channels hold the buses by design, and the top's units belong in
the strips, but neither fences nor blockages reach that with this
placer: the buses' buffers must then be placed along the channels by
the flow rather than by repair. That buffer plan (``node_bcast`` and the
ray load bus buffered channel by channel) is not done.
