.. =====================================================================
.. part-place-2.rst
.. Second placement of the partition
.. =====================================================================

==================================================
Partition placement 2: node select before setup
==================================================

The partition RTL of commit 9514526 (``BOX_UNITS`` = 1, box setup split
as in commit dbb89af, node entry index from a register) was taken
through synthesis, floorplan, global and detailed placement by ``make
part part-report`` with ``NUM_CORES`` = 8, in 25 minutes.

1. Result
=========

The figures below are from ``flow/part/report_place.tcl``, with placement
parasitics and ideal clocks, on the same 162.54 um outline as placement 1.

+-------------------------------+------------------+------------------+
| Figure                        | Placement 1      | Placement 2      |
+===============================+==================+==================+
| Cells after synthesis         | 77,927           | 64,794           |
+-------------------------------+------------------+------------------+
| WNS at SS                     | -395.8 ps        | -146.7 ps        |
+-------------------------------+------------------+------------------+
| TNS at SS                     | -50,741 ps       | -25,679 ps       |
+-------------------------------+------------------+------------------+
| Worst hold at FF              | -12.1 ps         | -11.7 ps         |
+-------------------------------+------------------+------------------+
| Utilization                   | 58%              | 52%              |
+-------------------------------+------------------+------------------+
| Trial global route overflow   | 0 (21.9%)        | 0 (18.4%)        |
+-------------------------------+------------------+------------------+

.. code-block:: text

   worst slack max -146.69
   tns max -25678.85
   worst slack min -11.67
   Design area 13307 um^2 52% utilization.
   Startpoint: u_ray_issue/ray_node$_DFFE_PP_
   Endpoint: u_box_setup/difference_total1[0][43]$_DFF_P_

2. Diagnosis
============

Every one of the 20 worst endpoints is still the first stage of box
setup. Of the worst path's 1,094 ps, the registered entry index takes
290 ps to reach the subtraction: 101 ps in a buffer of fanout 30 and
131 ps in the AND-OR select of the two ``node_buf`` entries, followed by
about 800 ps of exact fp32 subtraction. Without the select the stage
would end near 850 ps, inside the period less uncertainty and setup.

3. Fix
======

The node origin and scales of the waiting ray's visit are now held in a
register of their own beside the ray register. It is loaded from the node
pins in parallel with ``node_buf`` when the node arrives, or from the
``node_buf`` entry when the ray is captured after its node, so box
setup's first stage reads flops directly and the node path keeps its four
stages. The next run is partition placement 3.
