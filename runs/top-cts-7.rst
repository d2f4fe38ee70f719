.. =====================================================================
.. top-cts-7.rst
.. Top clock tree 7 and its global route, on top placement 12
.. =====================================================================

=====================================================
Top clock tree 7 and global route on top placement 12
=====================================================

``make top-cts top-grt top-route NUM_CORES=12`` on top placement 12
(runs/top-place-12.rst), with the hooks of commit 17f6990.

1. Clock tree
=============

.. code-block:: text

   [INFO FLW-0411] 18 clock gate copies for registers far from their gate
   [INFO FLW-0410] 55 clock taps
   [INFO FLW-0412] 149 trunk buffers and a line of 39 delay buffers to 63 leaves, longest unbuffered route 70 um
   [INFO FLW-0413] 359 delay buffers in the trunk
   [INFO FLW-0414] registers' mean arrival 877.9 ps, partition pin target 528.7 ps (less 349.3 ps of insertion delay)
   [INFO FLW-0408] u_part1/clk arrival 520.7 ps, target 528.7 ps, error -7.9 ps
   [INFO FLW-0408] u_part3/clk arrival 533.7 ps, target 528.7 ps, error +5.0 ps
   [INFO FLW-0416] 8370 registers: arrival 815.3 to 1002.9 ps, 5th to 95th percentile 867.6 to 890.0 ps
   [INFO RSZ-0046] Found 8122 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0409] repair after the tree stopped: RSZ-0060
   STAGE 4_cts
   SETUP_SS -321.2 ps
   TNS_SS -37090.4 ps
   HOLD_FF -221.0 ps
   HOLD_SS -197.1 ps
   CELLS 42646
   FLAVOUR SL   5452  12.8%

No clone of a clock gate was left open (no FLW 425) and every register
has a clock. The stage report reads clock wires at the platform's
51 ohm/um (see runs/top-cts-5.rst, section 4). Worst hold at FF: scan
shift into ``u_ray_intake/load_data[189]`` (SI), as on tree 6, then the
ray inputs into ``u_ray_intake/stage_data_q[240..250]`` at -133 ps.
Worst setup at SS: ``node_data`` into ``u_part0``, ``u_part1`` and
``u_part2``. The hold repair stopped at its bound of a tenth of the
cells.

2. Global route
===============

The stage ran through for the first time (689 s), with the non-default
rule taken off 322 clock nets, no guide on M8, and congestion allowed:

.. code-block:: text

   M2   1482   M3  1474   M4  1267   M5  1165   M6  12715   M7  6247
   Total         22440066       2616116           11.66%            26 / 25 / 24350
   [INFO GRT-0018] Total wirelength: 1619889 um
   [INFO FLW-0449] no route guide on M8; layer range back to M2-M7

3. Detailed route
=================

``make top-route NUM_CORES=12`` (``DETAILED_ROUTE_END_ITERATION = 3``)
ran again from this global route and ended after four iterations
(0 to 3) in 9,729 s:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 81229.
   [INFO DRT-0199]   Number of violations = 23143.
   [INFO DRT-0199]   Number of violations = 30272.
   [INFO DRT-0199]   Number of violations = 14742.
   [INFO DRT-0267] cpu time = 26:11:07, elapsed time = 02:35:21, memory = 15069.31 (MB), peak = 19852.32 (MB)
   STAGE 5_route
   SETUP_SS -335.8 ps
   TNS_SS -140638.1 ps
   HOLD_FF -104.0 ps
   HOLD_SS -119.4 ps
   CELLS 42646
   FLAVOUR SL   5452  12.8%

The route leaves 14,742 violations. Timing is read on the route's own
extraction (``flow/top/report_stage.tcl``). The final stage
(``make top-final``) then stopped in the flow's own report script, after
it had written ``6_final.odb`` and before the DEF, netlist, SPEF and
GDS:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

Line 16 is the stock ``deleteRoutingObstructions``. Which obstruction is
system-reserved has not been looked into. The top therefore still has
no GDS, merged GDS or whole sign-off run.

The new check in ``flow/part/write_views.tcl`` was seen to fail once: on
the partition's earlier abstract with its M6 obstruction removed,
``open_layer`` stopped with FLW-0944. So was the clock-input check of
``flow/top/cts_repair.tcl``: on this tree's database with the clock pin
of ``u_node_fetch/u_response_gate/u_icg_copy2`` disconnected, it stopped
with FLW-0423.
