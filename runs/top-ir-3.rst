.. =====================================================================
.. top-ir-3.rst
.. Top grid joining every partition strap, estimated drop
.. =====================================================================

=====================================================
Top drop analysis 3: every partition strap joined
=====================================================

Top drop analysis 2 found the partitions at 2.9% of 0.7 V against the
top's share of 1.5%. Half of that drop lay in the single-cut stacks
that join only 15 of each partition's M6 straps per net to M8, and the
other half in the M8 and M9 mesh. This record measures the present grid
on the floorplan of the 168.48 um partition, joins every strap and
measures it again, on the floorplan database and on a placed one. Every
figure here is an estimate of the project's own analysis, not
sign-off's.

1. Model
========

The project's drop analysis, matched to sign-off in top drop analysis
2, was run on scratch copies of two databases of rte_top base, with the
grid stripped and built again by the top's grid scripts:

- The floorplan database. Its 88 placed tie cells, which the floorplan
  leaves over the partitions, were unplaced. The top's 16.3 mW
  (sign-off's workload figure) was spread evenly over its 24,989 tap
  and end cells.
- A placed database. The flow's placement of this floorplan had not
  finished, so its global placement was legalized with
  ``detailed_placement`` in a scratch session, without the flow's
  resizing. The top's 16.3 mW was spread over its 40,031 placed
  standard cells in proportion to cell area, which loads each cell by
  its size but not by its activity.

The other loads were each rte_part at 45.72 mW, the power of its last
sign-off run, drawn from the midpoints of its M6 straps as sign-off's
solver does, and the sensor at 2 mA. The sources were the bump sites
printed again from this floorplan by the top's bump script (section 6).
The partitions' pins are 31 M6 straps of each net, 0.288 um wide, VSS
and VDD 0.096 um apart every 5.4 um.

2. First layout and the deck
============================

A first layout drew a 0.48 um M8 strap of its own net over every M6
strap, with stacks of four V6 and four V7 cuts, and estimated 1.21% on
both nets on the floorplan database. The two M8 straps over a pair stood
0.096 um apart, which the technology LEF allows below 0.5 um of width.
The kit's KLayout deck marked that gap along its whole length on three
windows (M8.S.6 and M8.S.8, 4 to 6 markers each). The deck reads its M8
spacing by edge length, so any two M8 shapes with an edge of 1 um or
more need 1.0 um between them, whatever their width. That layout was
dropped.

3. Change
=========

- Over a partition each 5.4 um holds one M8 strap of each net, 1.7 um
  wide, with a 1.0 um gap centred on each pair of M6 straps and another
  midway between the pairs. Each M6 strap lies under a gap, 0.164 um
  from the edge of its own net's M8 strap on its side. Each net has
  1.7 um of M8 in every 5.4 um, against 1.6 um in every 10.8 um before.
- Each M6 strap is joined to that M8 strap by M7 jumpers one track
  wide: four V6 cuts in one column on the M6 strap, four V7 cuts in one
  column just inside the M8 strap, both at a 78 nm pitch, and the
  0.74 um M7 bar between them, about 8.3 Ohm a jumper against 16.4 Ohm
  for the single-cut stack before. The VDD and VSS jumpers of a pair
  share a track, 0.096 um apart end to end. They stand on every 24th M7
  track (1.536 um), one column on the track nearest the straps' middle.
- In R0 the first pair lies too near the partition's south edge for a
  whole VSS strap, and the grid builder leaves out a strap cut by the
  instance's edge. A 1.285 um VSS strap is drawn along that edge, 1.0 um
  from the next strap, with its own V8 arrays to the M9 straps. At the
  north edge the grid builder lets the last strap run up to 0.415 um
  past the partition's edge.
- The mesh's M8 and M9 straps outside the partitions grew from 1.6 to
  2.0 um, the kit's largest width.

The grid builder would fill the whole length of each strap with cuts,
so the jumpers and the edge straps are drawn by a script of the top
flow after the grid and before the stacked vias' M7 pads are drawn
again. The script stops the flow if a strap has no jumper. It joins
all 496 straps with 52,580 jumpers.

Over each partition the supply's M7 shapes take 107 of the 2,632 M7
tracks (4.07%), the tallest 0.74 um. The present grid's pads take 320
tracks (12.2%), 0.054 um tall.

4. Result
=========

The results are given below, worst pin of each kind and where it is.

=================  ======  ===================================  =================================  ===============
Database, grid     Net     Worst partition pin                  Worst top cell pin                 Sensor pins
=================  ======  ===================================  =================================  ===============
Floorplan, before  VDD     19.83 mV, 2.833% u_part0             11.06 mV, 1.580% west strip        3.62 mV, 0.517%
                           (96.240, 105.495)                    (9.936, 112.050)
Floorplan, before  VSS     20.79 mV, 2.970% u_part3             9.92 mV, 1.418% west strip         0.42 mV, 0.059%
                           (96.240, 283.041)                    (9.936, 104.760)
Floorplan, after   VDD     8.91 mV, 1.273% u_part0              8.43 mV, 1.204% west strip         2.84 mV, 0.406%
                           (96.240, 105.495)                    (9.936, 285.390)
Floorplan, after   VSS     8.86 mV, 1.265% u_part0              7.48 mV, 1.069% west strip         0.58 mV, 0.083%
                           (96.240, 105.879)                    (9.936, 285.120)
Placed, before     VDD     19.74 mV, 2.820% u_part0             7.11 mV, 1.016% tap cell           3.63 mV, 0.519%
                           (96.240, 105.495)                    (450.198, 17.550)
Placed, before     VSS     20.77 mV, 2.967% u_part3             5.99 mV, 0.855% u_ray_intake       0.42 mV, 0.059%
                           (96.240, 283.041)                    (459.945, 16.740)
Placed, after      VDD     8.89 mV, 1.270% u_part2              3.60 mV, 0.515% tap cell           2.87 mV, 0.410%
                           (457.200, 105.495)                   (450.198, 17.550)
Placed, after      VSS     8.84 mV, 1.263% u_part0              2.97 mV, 0.424% south strip        0.59 mV, 0.084%
                           (96.240, 105.879)                    (463.536, 12.960)
=================  ======  ===================================  =================================  ===============

The worst pins are the supply nodes of the partitions of the outer
columns, farthest from a bump column. The middle column reads 7.1 to
7.5 mV. Spread evenly over the rows, the top's power loads the west
strip's end cells most. Spread over the placed cells by area, it leaves
them far below the partitions.

5. DRC
======

The kit's KLayout deck was run on six windows of the grid alone, built
on the floorplan database, with the partitions' M6 pin straps drawn in.
Markers that touch a window's edge mark shapes cut by the window (V8.W.1,
V1.W.1, M7.W.1, M7.W.5, V6.W.1, V7.W.1, V7.M7.EN.1, M8.L.1 and M8.W.1)
and are left out. The markers inside each window are given below,
present grid against new grid.

========================================  ===========================================================
Window (um)                               Rules inside the window, present / new
========================================  ===========================================================
Middle of u_part4, R0                     V7.M8.AUX.2 50 / 640
(266 to 292, 270 to 296)
Middle of u_part7, MX                     V7.M8.AUX.2 50 / 592
(266 to 292, 452 to 478)
Channel H1, north edge of u_part1 and     V2.M3.AUX.2 145 / 145, V4.M5.AUX.2 290 / 290,
south edge of u_part4                     V5.M6.AUX.2 80 / 90, V7.M8.AUX.2 90 / 422
(266 to 292, 186 to 212)
Crossing of channels V1 and H1            V2.M3.AUX.2 212 / 212, V4.M5.AUX.2 424 / 424,
(174 to 200, 182 to 208)                  V5.M6.AUX.2 128 / 142, V7.M8.AUX.2 96 / 202
South-east corner of u_part5              V2.M3.AUX.2 279 / 279, V4.M5.AUX.2 558 / 558,
(528 to 554, 190 to 216)                  V5.M6.AUX.2 152 / 174, V7.M8.AUX.2 144 / 306
Sensor                                    M6.W.2 64 / 64, V2.M3.AUX.2 233 / 233, V4.M5.AUX.2
(380 to 412, 388 to 416)                  466 / 466, V5.M6.AUX.2 3920 / 3931, V6.M7.AUX.2 1260 /
                                          1260, V7.M8.AUX.2 4077 / 4088
========================================  ===========================================================

No M7 or M8 width or spacing rule, no V6, V7 or V8 spacing or enclosure
rule fired inside any window. The new grid adds only markers of rules
that the present grid already raises. V7.M8.AUX.2 marks every V7 cut
under an M8 shape wider than the cut, so it counts the jumpers' cuts.
The rise in V5.M6.AUX.2 near the partitions' edges was not traced.

6. Bump sites
=============

The sign-off configuration's bump sites were printed from the floorplan
of top clock tree 7. On this floorplan the lattice has moved with the
sensor, and those points stand off both nets' M9 straps. They were
printed again by the top's bump script from the placed database with
the new grid, 107 sites and 642 points of each net, and the
configuration now holds them. The M9 straps are the same on the present
and new grids, so the points are too.

7. Not checked
==============

- Sign-off's drop run, and the flow's own placed database, which had
  not finished. The placed figures rest on a legalized global placement
  without resizing, and the top's cells are loaded by area, not by
  activity. A routed top with its clock tree may read more at its own
  cells.
- DRC of the whole grid beyond the six windows, and of the routed top.
- The M7 tracks that the jumpers leave, by a trial global route.
- Current density in the jumpers.
