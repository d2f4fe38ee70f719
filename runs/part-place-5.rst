.. =====================================================================
.. part-place-5.rst
.. Fifth placement of the partition
.. =====================================================================

==============================================
Partition placement 5: the chunk allocator
==============================================

The partition RTL of commit 7c68668, with the child plane select
registered, was taken through placement by ``make part part-report``
with ``NUM_CORES`` = 8.

1. Result
=========

+-------------------------------+------------------+------------------+
| Figure                        | Placement 4      | Placement 5      |
+===============================+==================+==================+
| WNS at SS                     | -125.9 ps        | -55.8 ps         |
+-------------------------------+------------------+------------------+
| TNS at SS                     | -12,059 ps       | -4,740 ps        |
+-------------------------------+------------------+------------------+
| Worst hold at FF              | -11.6 ps         | -11.5 ps         |
+-------------------------------+------------------+------------------+
| Utilization                   | 51%              | 51%              |
+-------------------------------+------------------+------------------+
| Trial global route overflow   | 0 (18.9%)        | 0 (18.2%)        |
+-------------------------------+------------------+------------------+

.. code-block:: text

   worst slack max -55.77
   tns max -4739.77
   worst slack min -11.50
   Design area 13035 um^2 51% utilization.
   Startpoint: u_list_mgr/free_map[48]$_SDFF_PN1_
   Endpoint: u_list_mgr/free_map[57]$_SDFF_PN1_

2. Diagnosis
============

The box datapath and node paths have left the top of the list. The worst
endpoints are the chunk free map of ``list_mgr``, a loop from the map
through the four-chunk allocation back into the map in one cycle, which
the specification requires. WNS is 5.8 ps beyond the -50 ps that the
trial netlist allows, so the target of this stage is not met yet.

3. Next
=======

The allocation itself must stay in one cycle. The free map's update can
take the released chunks one cycle later, and the allocator can search a
registered copy of the map with the cycle's own grants masked, which
removes the release merge from the loop. Not done in this run.
