.. =====================================================================
.. part-place-4.rst
.. Fourth placement of the partition
.. =====================================================================

==============================================
Partition placement 4: the child plane select
==============================================

The partition RTL of commit 1a7671a was taken through placement by
``make part part-report`` with ``NUM_CORES`` = 8.

1. Result
=========

+-------------------------------+------------------+------------------+
| Figure                        | Placement 3      | Placement 4      |
+===============================+==================+==================+
| WNS at SS                     | -139.3 ps        | -125.9 ps        |
+-------------------------------+------------------+------------------+
| TNS at SS                     | -21,162 ps       | -12,059 ps       |
+-------------------------------+------------------+------------------+
| Worst hold at FF              | -12.0 ps         | -11.6 ps         |
+-------------------------------+------------------+------------------+
| Utilization                   | 51%              | 51%              |
+-------------------------------+------------------+------------------+
| Trial global route overflow   | 0 (18.7%)        | 0 (18.9%)        |
+-------------------------------+------------------+------------------+

.. code-block:: text

   worst slack max -125.94
   tns max -12058.77
   worst slack min -11.57
   Design area 13213 um^2 51% utilization.
   Startpoint: u_box_setup/out_side[2]$_DFF_P_
   Endpoint: g_unit[0].g_side.u_box_test/product1[2][17]$_DFF_P_

2. Diagnosis
============

The node pin paths are gone from the list. The worst endpoints are now
the plane products of the first box-test stage. Their path starts at the
node entry bit that box setup carries in its side data, and spends about
440 ps in the buffer tree and the select of the child's six planes from
the two ``node_buf`` entries before the 8 x 12 bit multiply.

3. Fix
======

The entry and child select is now registered beside box setup's second
stage, from the phase and entry bits of its input, so the plane
multipliers start at flops. The planes still reach the box test three
register stages after the node port, inside the four of the target. The
next run is partition placement 5.
