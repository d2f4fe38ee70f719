.. =====================================================================
.. part-place-6.rst
.. Sixth placement of the partition
.. =====================================================================

==================================================
Partition placement 6: allocation mask and chains
==================================================

The partition RTL with the chunk allocator's new outputs was taken through
placement by ``make part-place part-report`` with ``NUM_CORES`` = 8, with
three changes against placement 5:

- ``chunk_allocator`` gives the chunks that a grant takes as a 64-bit mask
  beside their indices, and ``list_mgr`` clears the free map from the mask,
  so the index encoding and decoding leave the map's one-cycle loop. The
  grant is a count of free chunks saturated at four.
- The east pins are on M4 alone (``IO_PLACER_H``), so that mirrored copies
  can meet the top's tracks (top placement 2, MPL-0005).
- The four scan chains are stitched by location after the first global
  placement (``flow/part/scan_stitch.tcl``).

1. Result
=========

+-------------------------------+------------------+------------------+
| Figure                        | Placement 5      | Placement 6      |
+===============================+==================+==================+
| Cells after synthesis         | 64,794           | 64,809           |
+-------------------------------+------------------+------------------+
| WNS at SS                     | -55.8 ps         | -35.9 ps         |
+-------------------------------+------------------+------------------+
| TNS at SS                     | -4,740 ps        | -2,596 ps        |
+-------------------------------+------------------+------------------+
| Worst hold at FF              | -11.5 ps         | -12.5 ps         |
+-------------------------------+------------------+------------------+
| Utilization                   | 51%              | 51%              |
+-------------------------------+------------------+------------------+
| Trial global route overflow   | 0 (18.2%)        | 0 (20.4%)        |
+-------------------------------+------------------+------------------+
| SLVT cells after placement    | not counted      | 0 of 65,610      |
+-------------------------------+------------------+------------------+

.. code-block:: text

   [INFO FLW-0925] scan chain 0: 2058 flops
   [INFO FLW-0927] stitched 8232 scan flops into 4 chains
   worst slack max -35.92
   tns max -2596.05
   worst slack min -12.49
   Design area 13029 um^2 51% utilization.
   Startpoint: u_ray_issue/ray_node_fields[58]$_DFF_P_
   Endpoint: u_box_setup/difference_total1[0][49]$_DFF_P_

2. Diagnosis
============

The free map left the list of worst paths; its worst path now ends at
``reservation_chunk``. The worst path runs from the registered node fields
through the first setup stage's exponent difference, 24 cells deep. The
placed partition is within the trial netlist's 50 ps, with 14 ps to spare.
Hold before the clock tree is a placement estimate and is repaired after
the tree.
