.. =====================================================================
.. top-place-6.rst
.. Top placement with the leaf port FIFO and the factored ray ready
.. =====================================================================

===========================================================
Top placement 6: leaf port FIFO, factored ready, no fences
===========================================================

``make top-place check-floorplan-top TOP_PART_VIEWS=build/part_r1
NUM_CORES=4`` on the views of partition route 1, with the top RTL of
commit 8c51cde (``leaf_port`` and the factored ``ray_intake`` ready), the
scan chains ending on the partitions' last flops (commit 2ae7344), and
detailed placement's reach raised to 2000 sites and 400 rows (commit
aaaf487). Report and picture from ``flow/top/report_stage.tcl`` and
``flow/top/picture.tcl``.

.. image:: top_place.png

1. Result
=========

.. code-block:: text

   STAGE 3_place
   SETUP_SS -213.7 ps
   TNS_SS -7946.0 ps
   HOLD_FF -0.3 ps
   u_ray_intake/port_data_q[14]$_DFF_P_/D   933.30 1147.02 -213.73 (VIOLATED)
   u_ray_intake/last_ray_q$_SDFF_PN0_/D     930.50 1143.91 -213.41 (VIOLATED)
   u_part6/load_data[247] (rte_part)        825.35 1030.68 -205.33 (VIOLATED)
   CELLS 31893
   FLAVOUR SL   4093  12.8%
   FLOORPLAN PASS   (21 of 21, chains of 911 and 912 top flops, 4 lockups each)

- ``leaf_out_data[33]``, the worst leaf output, now meets with +25.7 ps
  (top placement 4: ``leaf_out_valid`` at -152.7 ps).
- TNS improved from -10.7 to -7.9 ns; WNS worsened from -152.7 to
  -213.7 ps.

2. Diagnosis
============

``ray_intake``'s registers sit with their centroid at (321.6, 205.3),
in channels H1 and V2, while the ray pins are on the south edge around
x = 268: the path from ``ray_in_data[14]`` to ``port_data_q`` is 600 ps of
buffered wire and no logic. The placer pulls the unit toward the eight
partitions' east-edge load pins that ``load_data`` drives. The port
registers must stand at the pins and the ray load leave them a cycle
later: the incoming record registered beside the pins every cycle, with
only the ready decision taken from the pins directly. That RTL change is
not done; the top goes through the clock tree, routing and sign-off on
this placement as a first pass.
