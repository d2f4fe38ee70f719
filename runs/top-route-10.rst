.. =====================================================================
.. top-route-10.rst
.. Top clock tree 10 routed: the global route without the layer
.. adjustment on M6 and M7
.. =====================================================================

=====================================================================
Top route 10: full capacity on M6 and M7, then detailed route
=====================================================================

Top clock tree 10 (runs/top-place-16.rst) overflowed by 42,848 in the
flow's global route, most of it on M6 over the middle column of
partitions. This run finds why the overflowed gcell edges there had a
capacity of 3 or 0 tracks, takes the cause out of the flow (commit
f6e28ed, ``flow/top/grt_layers.tcl``), and routes tree 10 from its
clock tree database through detailed route, final and the merged GDS.

1. Trials
=========

Placement 16's ``3_place.odb`` written out as DEF was routed in scratch
OpenROAD sessions by the steps of ``flow/top/trial_grt.tcl`` (the
flow's ``grt_layers.tcl``, five congestion iterations), with the layer
adjustment of M6 and M7 set again after it. The first row is the
trial route of runs/top-grt-2.rst; the trials ran at one or three
threads.

==========================================  ========  ========  ========
Trial                                       M6        M7        Total
==========================================  ========  ========  ========
M2-M7 at 0.25 (the flow until f6e28ed)      20,228    5,866     34,527
M6 and M7 at 0.10                           14,216    4,893     24,127
M6 and M7 at 0                              4,925     2,671     10,454
M6 and M7 at 0 over the partitions only     8,224     4,286     18,649
M6 and M7 at 0, no partition M6 signal OBS  2,087     1,375     5,928
==========================================  ========  ========  ========

The overflowed gcell edges by region (the trial script's own count):

.. code-block:: text

   region                  0.25    0.10       0   0 over partitions
   channel H1               745     756     362     586
   channel H2               269     182     101     241
   channel V2               986     480     289     565
   north strip and band    1834    1662    1432    2201
   over u_part1            4021    3749    1705    3114
   over u_part4            4696    4421    1704    3304
   over u_part5            1716    1595     725    1277

A gcell edge on M6 over a partition holds only the tracks that the
partition's own M6 (its supply straps every 5.4 um and the shapes of
its abstract) leaves, often a few. Going from 0.25 to 0.10 took back
30% of the overflow, and from 0.10 to 0 a further 57%, which fits
an adjustment that takes at least one whole track off each such edge.
M6 and M7 carry no pin of the top's standard cells, so the flow now
leaves them at their full capacity and keeps 0.25 on M2 to M5.

The fourth trial set 0 on the layers and 0.25 again by region
adjustment on every rectangle of the die outside the partitions (41
rectangles). It overflowed more than the plain 0 even over the
partitions, and its congestion report gave M6 and M7 a resource of
100,016,985 and 92,848,245, far above the layers' real capacity, so the
region adjustment was not understood and is not used. The last trial
used the abstract without the partition's M6 signal obstructions of
runs/top-grt-2.rst: with both changes the overflow would fall to 5,928.

2. Global route of tree 10
==========================

``make top-gds-merged NUM_CORES=10`` in a checkout of commit d3511bf
with f6e28ed applied (the flow that built tree 10, since the grid
bridges changed after it) routed tree 10's ``4_cts.odb`` again:

=============================  ================  ================
Figure                         flow of 28291ea   with f6e28ed
=============================  ================  ================
Overflow, M2                   --                975
Overflow, M3                   --                770
Overflow, M4                   --                947
Overflow, M5                   --                844
Overflow, M6                   24,945            6,283
Overflow, M7                   7,004             3,086
Overflow, total                42,848            12,905
Wire length                    --                1,712,060 um
Setup after global route       -277.1 ps         -191.3 ps
Run time (10 threads)          --                12 min 45 s
=============================  ================  ================

The first column is runs/top-place-16.rst; its per-layer figures for
M2 to M5 were not recorded there.

3. Detailed route
=================

The same run went on to the flow's detailed route (three iterations,
``flow/top/droute.mk``), 2 h 37 min at ten threads, peak 20.4 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 72783.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 26738.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 30792.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 18315.    (iteration 3)
   Total wire length = 1596366 um.
   Total number of vias = 719489.

The count is above the 13,840 of top clock tree 8 (the README's
targets table), although the global route overflowed far less; most of
it lies at one corner (below). The violations by kind and layer
(``5_route_drc.rpt``):

.. code-block:: text

   Short 7,847 (M6 3,440, M7 2,248, M2 696, M3 565, M4 540, M5 358)
   end-of-line keep-out 5,324 (M6 1,535, M5 1,166, M4 1,141, M7 785)
   cut spacing table 1,905 (V6 1,248)
   metal spacing 1,405 (M6 768, M7 243)
   cut short 1,151
   end-of-line spacing 600, recheck 82, corner spacing 1

Counted in 50 um squares, 11,930 of the 18,315 lie in the square from
(350, 350) to (400, 400) um, and about 9,000 in the 10 um square from
(370, 370) to (380, 380): the inside corner of the notch. There the
sensor (359.4 to 377.4 um by 363.5 to 375.5 um) and its routing
blockage on M1 to M5 (355.4 to 381.4 by 359.5 to 379.5 um) stand where
channel V2, channel H2 and the band along the notch's faces meet, and
the node ports begin on both faces of the notch: 314 response data pins
on its west face from y = 385 um up, the request pins on its south face
from x = 387 um. Every response wire to ``u_node_fetch`` in channel H2
passes this corner, on M6 and M7 over the sensor or through the 6 um
between the blockage and ``u_part7``. The global route's overflowed
gcell edges were densest in the same 50 um square too (1,959 of 9,103
in its congestion report), which the counts by region in section 1 did
not show, since they put the corner into channels H2 and V2 and the
north strip and band.

4. The top from a clean checkout: placement 17, clock tree 11
=============================================================

``make top-grt NUM_CORES=4`` in a fresh clone of commit e7acc23 with an
empty build folder (the clone of the README's section Use, whose partition
reproduced partition sign-off 6) built the top with the flow at that
commit, that is with the spacing-safe grid bridges of commit 61438f0
and the full capacity of M6 and M7. From the start of synthesis to the
end of global route it took 1 h 47 min at four threads. Figures from
``flow/top/report_stage.tcl`` and the flow's global route:

=============================  ================  ================
Figure                         tree 10           tree 11
=============================  ================  ================
Threads                        7                 4
Setup at placement             -69.3 ps          -100.5 ps
TNS at placement               -1.0 ns           -7.5 ns
Hold FF at placement           -81.4 ps          -81.4 ps
Setup after the tree           -142.0 ps         -147.0 ps
TNS after the tree             -14.8 ns          -27.0 ns
Hold FF after the tree         -98.9 ps          -59.2 ps
Cells after the tree           50,283            49,979
Partition pins against target  -7.7 to +2.8 ps   -7.1 to +3.1 ps
Global route overflow          12,905 (f6e28ed)  10,804
  of which M6 and M7           9,369             7,936
Setup after global route       -191.3 ps         -174.9 ps
=============================  ================  ================

The grid has 79 VDD and 81 VSS bridges, as the check of the bridge
script on tree 10's floorplan found (runs/top-ir-1.rst). Tree 11 is not
routed in detail.

Of the 10,707 violations between 365 and 385 um in x and y, 4,804 lie
inside the notch itself (x above 377.4 um and y above 375.5 um), that
is outside the L outline, and 925 of those name the notch's
obstruction as one of their sources. The node ports stand on the
notch's faces 0.24 um from its obstruction (west face pins at x =
377.155 um, south face pins at y = 375.276 um), and the router reached
them with wires and vias that cross into the notch: end-of-line
keep-out on M4 to M6, shorts and cut shorts. The picture of the corner
(the top's own GDS, 335 to 415 um in x and y, supply mesh hidden) shows
wires inside the notch, at its upper right:

.. image:: top_route10_corner.png

The sources most often named in the corner square are the notch's
obstruction (26,250 times), ``write_data`` (785), nets of
``u_level_sched`` and ``node_req_addr[30]``.

5. Final stage
==============

The run went on through the final stage and both GDS files (ending at
20:11, 35 minutes after detailed route). Slack from
``flow/top/report_stage.tcl`` on the routed database (its own
extraction):

=============================  ================
Figure                         tree 10 routed
=============================  ================
Setup at SS                    -235.1 ps
TNS at SS                      -35.5 ns
Hold at FF                     -149.0 ps
Hold at SS                     -156.9 ps
Cells                          50,283
=============================  ================

The worst setup endpoints are ``u_part0/node_data[*]`` (from
``u_node_fetch/node_data[271]``), the worst hold endpoints the scan
inputs and stage registers of ``u_ray_intake``
(``load_data[177]``/SI, -149.0 ps).

.. image:: top_route10.png

The picture is the top's own GDS (partitions empty) drawn by
``scripts/picture/layout_png.py``.

The flow's SPEF leaves out the nets of the clock gates that the tree
builder cloned: their names hold a slash (``clonenet_1_u_ray_intake/
load_clock_copy3``), which the SPEF writes unescaped, so a reader takes
it for a hierarchy divider (176 ``STA-1650`` warnings, "net not found",
each time it is read). Timing that reads this SPEF (the flow's final
report, the hand-off views and the flat timing below) has no wire
parasitics on those nets. The flow does not rename the clones yet.

6. The project's checks on tree 10
==================================

``scripts/targets/run_all.sh`` (``TARGETS_OUT`` in a scratch folder)
and ``scripts/scan_shift/run.sh top`` ran on tree 10's final netlist
with the partition of sign-off 6. Sign-off has not run on tree 10, so
flat timing and the sensor's slack read the flow's own SPEF of the top
(``TOP_SPEF`` set to ``6_final.spef``, without the cloned clock gates'
nets, section 5) and the partition's sign-off SPEF, and the sensor's
drop could not run (no sign-off drop files for this top):

.. code-block:: text

   TARGET partition_utilization_pct 55.0 53.0 FAIL
   TARGET partition_channel_um 12.000 12.0 PASS
   TARGET slvt_share_part_pct 2.9 32.0 PASS
   TARGET slvt_share_top_pct 14.5 32.0 PASS
   TARGET sensor_ir_drop none none CANNOT RUN: ERROR cannot read voltage file of VDD: build/signoff/rte_top/ir/VDD.voltage.csv
   TARGET node_path_stages 4 4 PASS
   TARGET alarm_path_stages 4 4 PASS
   TARGET chunk_allocation_cycles 1 1 PASS
   TARGET sensor_slack_func_slow_ps 61.8 0 PASS
   TARGET sensor_slack_func_fast_ps 21.1 0 PASS
   TARGET sensor_slack_shift_slow_ps 132.2 0 PASS
   TARGET sensor_slack_shift_fast_ps 146.3 0 PASS
   TARGET flat_setup_func_slow_ps -245.9 0 FAIL
   TARGET flat_budget_func_slow_ps -420.5 0 FAIL
   TARGET flat_hold_func_fast_ps -149.0 0 FAIL
   TARGET flat_budget_func_fast_ps -67.9 0 FAIL
   TARGET flat_setup_shift_slow_ps 4338.6 0 PASS
   TARGET flat_budget_shift_slow_ps -1320.5 0 FAIL
   TARGET flat_hold_shift_fast_ps -149.0 0 FAIL
   TARGET flat_budget_shift_fast_ps -67.9 0 FAIL
   TARGETS FAIL: 6 of the scripts failed or could not run

Flat setup is bound inside ``u_part0`` by the node bus (node buffer
registers, -245.9 ps); the node bus misses its 700 ps input budget at
seven of the eight partitions (``u_part0`` by 302.8 ps, ``u_part4``
meets it by 61.7 ps). On tree 7 flat timing read -576.6 ps setup and
-127.3 ps hold (runs/flat-timing-1.rst).

The scan shift simulation of the top flushed all eight chains (9,277
or 9,278 flops each, four lockup latches each) and passed:

.. code-block:: text

   chain 0  scan_in[0] -> scan_out[0]  length 9278  stitch 1042 top  inversions 9278  lockups 4  buffers 8613  bits checked 256  PASS
   ...
   chain 7  scan_in[7] -> scan_out[7]  length 9277  stitch 1041 top  inversions 9277  lockups 4  buffers 8831  bits checked 257  PASS
   SCAN SHIFT PASS

The hand-off views of the top (``flow/top/write_views.tcl``, one corner
a session) were written from tree 10's final database by the flow's
``run`` target with the same settings as ``make top-handoff`` (2 min
for both corners). The target itself has not run on tree 10: at the
commit that adds it, the signatures of the top's synthesis (its SDC)
and floorplan (the grid bridges) no longer match tree 10, so it would
rebuild the top.

7. Sign-off of timing on tree 10
================================

``signoff run signoff/rte_top.toml --only parasitics,slack,clocks,electrical
-j 12`` on tree 10 (partition views of sign-off 6), 21 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 354 s
   OPEN  electrical   7 of 13 items passed, 354 s
   OPEN  slack        21 of 30 items passed, 355 s
   OPEN  clocks       5 of 10 items passed, 1277 s
   figures: period_ns=1 setup_slack_ns=-0.23507 hold_slack_ns=-0.15693
   SIGNOFF PARTIAL rte_top (not signed off): 1 passed; open: slack, clocks, electrical; ...

   fail setup/func/SS: -0.23507 ns (at least 0), u_node_fetch/node_data[271]$_DFF_P_/QN to u_part0/node_data[271]; 889 of 22910 endpoints miss
   fail setup/func/TT: -0.040429 ns (at least 0), u_node_fetch/node_data[267]$_DFF_P_/QN to u_part0/node_data[267]; 2 of 22910 endpoints miss
   fail output_setup/func/SS: -0.010646 ns (at least 0), u_leaf_port/leaf_out_data[15]$_DFFE_PP_/QN to leaf_out_data[15]; 1 of 108 endpoints miss
   fail hold/func/SS: -0.15693 ns (at least 0), u_node_fetch/node_data[45]$_DFF_P_/QN to u_ray_intake/load_data[177]$_DFF_P_/SI; 812 of 22910 endpoints miss
   fail hold/func/FF: -0.14897 ns (at least 0), u_node_fetch/node_data[45]$_DFF_P_/QN to u_ray_intake/load_data[177]$_DFF_P_/SI; 1145 of 22910 endpoints miss
   fail slew/func/SS: 196 pins over; worst u_ray_intake/wire36669/A 0.503 ns (at most 0.32)
   fail port_skew/func/FF/clk: 0.063294 ns (at most 0.05), u_ray_intake/load_data[159]$_DFF_P_/CLK at 0.6061, mean 0.5428; 377 of 1031 port registers over
   fail slew/func/TT: 118.65 ps (at most 60), u_ray_intake/load_data[223]$_DFF_P_/CLK; 73 of 8362 pins over

(the same items fail in shift mode; each line is shortened here by the
pending row that the tool appends). Sign-off's setup and hold agree
with the flow's report on the routed database (-235.1 and -149.0 ps).
The worst hold path is a scan stitch, from ``u_node_fetch``'s scan
output to a scan input of ``u_ray_intake``. The other checks, DRC among
them, have not run on tree 10.

8. Not done
===========

- The whole sign-off has not run on tree 10 (section 7 ran four of its
  checks). The top's DRC alone was
  estimated at about 22 hours at three jobs (runs/top-final-7.rst),
  some five to six hours at twelve if it scales.
- The notch corner's violations point at the node ports' place on the
  notch's faces and the sensor's blockage beside them; no change was
  tried.
- Tree 11 (the clean checkout) is not routed in detail.
