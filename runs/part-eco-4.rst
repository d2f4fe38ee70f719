.. =====================================================================
.. part-eco-4.rst
.. Partition ECO on partition route 5: hold at FF, route from the start
.. =====================================================================

=====================================================================
Partition ECO 4: hold repair of partition route 5 and a new route
=====================================================================

The ECO stage of partition route 5 (runs/part-route-5.rst) stopped with
RSZ-0074 in its setup repair in nine attempts. This record covers the
analysis of the routed database's misses, the stage as changed at
commits edb40a8 and 0b07549, and the stages after it, in the clean clone
of the run of record, NUM_CORES=8.

1. Misses of the routed database
================================

Own sessions on 5_route.odb with the ECO's extraction, both corners
loaded, gave the figures below (ps).

=============================================  ==========  ==========
Constraints                                    SS          FF
=============================================  ==========  ==========
Flow mode, input hold -15 ps, setup            -84.2       -15.0
Flow mode, input hold -15 ps, hold             -28.9       -42.7
Functional mode, input hold 0, setup           -84.2       -15.0
Functional mode, input hold 0, hold            -13.9       -27.7
=============================================  ==========  ==========

- Hold at FF: 438 endpoints in flow mode, all ``u_node_buf`` registers
  behind ``node_data``. Their clocks arrive -8 to +37 ps from the mean at
  SS and -2 to +34 ps at FF, and their setup at SS is 12 to 109 ps. The
  worst, 42.7 ps short with its clock 32 ps late, had 78 ps of setup; its
  repair with the stage's 10 ps margin needs about 120 ps of buffers at
  SS. The resizer inserted 308 buffers and left it at -42.7 ps
  (RSZ-0064). With
  sign-off's input hold of 0 in place of the flow's -15 ps, 246
  endpoints miss, the worst by 27.7 ps.
- Setup at SS: the worst paths end at the chains' first scan inputs
  (``scan_in[0]`` to ``u_node_buf``'s first flop, -84.2 ps), which count
  their budget from the falling edge and are timed at 1 GHz in
  functional mode as well, since the library's SI arcs carry no SE
  condition. The functional paths that miss run from ``rst_n`` to
  ``u_leaf_fifo/leaf_empty`` (-47.5 ps) and from ``node_data`` to
  ``u_ray_issue/ray_node_fields`` (-40.6 ps), both through hold buffers.
- Each ``scan_in`` port reaches exactly one SI pin, and the SE pins of
  all 9,698 scan flops trace to ``scan_en`` through buffers only (odb
  walk on 5_route.odb). This is the proof behind the functional mode's
  cut of the chain inputs (flow/part/rte_part_func.sdc, commit 125d303).

2. The stage
============

- The ECO stages read the constraints with sign-off's input hold of 0
  (flow/part/eco_load.tcl); the flow's -15 ps allows for the tree's moves
  before extraction.
- The repair runs hold only, inside an incremental global route: it no
  longer stops with RSZ-0074. Setup is left to the threshold-voltage
  stage.
- Endpoints that the resizer leaves below the margin get a buffer at
  the load pin, the slowest BUFx2 flavour whose delay at SS their setup
  has room for.
- Routing only the changed nets among the kept wires stopped three times
  on pins without access point (DRT-1231, scan enable pins) and ended its
  64 iterations with 1,102 violations (644 metal spacing, 257 shorts,
  mostly on M2 beside the gated clock nets of ``u_list_mgr``'s queue).
  The stage now removes every signal wire and routes the partition again
  from a global route.

The repair on route 5's extraction:

.. code-block:: text

   [INFO RSZ-0046] Found 304 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 160 hold buffers.
   [INFO FLW-0980] round 1: 128 hold endpoints at FF below 5.0 ps, 118 buffers
   [INFO FLW-0980] round 2: 13 hold endpoints at FF below 5.0 ps, 3 buffers
   [INFO FLW-0980] round 3: 10 hold endpoints at FF below 5.0 ps, 0 buffers
   [INFO FLW-0952] repair slow: worst setup slack -84.2, worst hold slack 25.5
   [INFO FLW-0952] repair fast: worst setup slack -15.0, worst hold slack 2.3
   [INFO FLW-0959] 281 cells added or resized

3. Route and check
==================

The repair and the route from the start took 87.9 min, of which the
detailed route 77.5 min. The router's violations by iteration:

.. code-block:: text

   iteration  0: 19,924   1: 4,152   2: 3,149   3: 121   4: 14
   iterations 5 to 30: 1 to 3
   iteration 31: 0
   Total wire length = 453598 um, 845,349 vias, 0 antenna violations

The global route printed no figures in this session. The check session
extracted the result and timed it with the stage's constraints:

.. code-block:: text

   [INFO FLW-0952] check slow: worst setup slack -76.6, worst hold slack 33.5
   [INFO FLW-0952] check fast: worst setup slack -9.1, worst hold slack 3.8
   [INFO FLW-0951] slow: mean clock arrival 354.4, port registers 1766, worst -41.8 from the mean, 0 over 50
   [INFO FLW-0951] fast: mean clock arrival 202.6, port registers 1766, worst +27.6 from the mean, 0 over 50

Hold met at both corners, so the check named the result 5_4_eco.odb.
The timing session of the stage, run again with the committed script,
read the routed database as section 1 does in functional mode.

4. Threshold-voltage stage, final stage and views
=================================================

``make part part-abstract NUM_CORES=8`` then ran the threshold-voltage
stage, the final stage and the three views (16.0 min together). The
threshold-voltage stage swapped 687 cells to a faster flavour:

.. code-block:: text

   [INFO FLW-0970] before: setup at SS -78.5 ps (462 endpoints below 0, 819 below 15), hold at FF 6.1 ps
   [INFO FLW-0976] 14 endpoints below the target that no swap helped
   [INFO FLW-0972] 687 cells swapped to a faster flavour
   [INFO FLW-0970] after: setup at SS -78.5 ps (12 endpoints below 0, 605 below 15), hold at FF 5.2 ps

Of the 12 endpoints below 0, four are the chains' first scan inputs
(-78.5 to -29.2 ps), which the functional mode cuts. The other eight are
functional: six ``u_ray_issue/ray_node_fields`` registers behind
``node_data`` (-9.6 to -0.5 ps when the stage gave them up), whose paths
carry the hold buffers that FF needs, and
``u_part_ctrl/visit_node_index[1:0]`` (-5.8 and -5.3 ps). No faster
flavour helped them without taking hold at FF below its margin. The
stage ended its 1,000 rounds with 605 endpoints below its 15 ps target.
Sign-off's functional setup at SS then missed by 6.65 ps at five
endpoints (section 5).

From commit 986baff the stage also offers the capturing register a
faster flavour, after the path's cells. Run again (``make part
part-abstract NUM_CORES=14``, 14.5 min), it swapped 689 cells, 8 of them
scan flops:

.. code-block:: text

   [INFO FLW-0976] 13 endpoints below the target that no swap helped
   [INFO FLW-0972] 689 cells swapped to a faster flavour
   [INFO FLW-0970] after: setup at SS -70.2 ps (12 endpoints below 0, 607 below 15), hold at FF 5.2 ps

The functional endpoints it gave up stood at -7.2 ps
(``ray_node_fields[54]``) to -0.5 ps, and ``visit_node_index[1:0]`` at
-2.7 and -2.2 ps.

Each view's session gave the mean register clock arrival beside it, with
an ideal edge at the clock port as the views are written:

===========  ==============  ============================
Corner       Mean arrival    Clock tree paths, min to max
===========  ==============  ============================
SS           295.85 ps       247.2 to 335.4 ps
TT           222.31 ps       185.7 to 258.5 ps
FF           181.26 ps       151.8 to 215.0 ps
===========  ==============  ============================

5. Partition sign-off 8
=======================

A first sign-off of the layout of section 4's first run failed setup in
functional mode at SS by 6.65 ps (five endpoints, 17.1 ps in all) and
was stopped after 22 checks, so that the threshold-voltage stage could
run again. ``signoff run signoff/rte_part.toml -j 14 --record`` on the
layout of its second run (20.9 min) gave:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004263 ns (at least 0), node_data[54] to u_ray_issue/ray_node_fields[54]$_DFF_P_/D; 3 of 19892 endpoints miss, by 0.009526 ns in all
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.0581 % (at most 1), 7.41 mV at sram_clock_buffer_0 (77.868, 83.97)
           drop/VSS: 0.84414 % at sram_clock_buffer_0 (77.868, 83.7)
   SIGNOFF FAIL rte_part (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them lvs, drc, routing, clocks,
gatesim, mutants and bench. Setup and hold by mode and corner (ns):

=========  =========  =========
Mode       Setup      Hold
=========  =========  =========
func, SS   -0.0043    0.0288
func, FF   0.0981     0.0047
shift, SS  0.8385     0.0288
shift, FF  0.8926     0.0047
=========  =========  =========

The figures recorded in runs/signoff.csv: 69,190 cells after synthesis,
cell area 10,833.5 um2 in a core of 27,662.3 um2, 450,612 um of wire,
46.26 mW, 39,878 timed endpoints, 4 of them excepted by the functional
mode's cut of the chain inputs.

6. Left open
============

- The three setup misses run from ``node_data`` through the hold buffers
  that FF needs into ``u_ray_issue/ray_node_fields``, whose clock gate's
  branch arrives about 70 ps before the register that sign-off takes as
  its reference. A later clock on that branch, or a tighter aim of the
  port registers at the tree, is the remedy; neither was tried.
- The drop at VDD peaks at the SRAM clock buffer of the list SRAMs'
  tree net (``sram_clock_buffer_0``); partition sign-off 6's layout had
  no SRAM clock buffers (runs/part-eco-3.rst). The grid there was not
  changed.
- The second threshold-voltage run, the final stage and the views ran at
  NUM_CORES=14, not the 8 of the rest of the build, and were not
  repeated at 8.
