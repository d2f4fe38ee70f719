.. =====================================================================
.. part-place-3.rst
.. Third placement of the partition
.. =====================================================================

=================================================
Partition placement 3: the node pin to the select
=================================================

The partition RTL of commit 2df1ef5, which holds the waiting ray's node
fields in a register of their own, with the list lane fix of
``list_mgr`` from the working tree, was taken through placement by ``make
part part-report`` with ``NUM_CORES`` = 8.

1. Result
=========

+-------------------------------+------------------+------------------+
| Figure                        | Placement 2      | Placement 3      |
+===============================+==================+==================+
| WNS at SS                     | -146.7 ps        | -139.3 ps        |
+-------------------------------+------------------+------------------+
| TNS at SS                     | -25,679 ps       | -21,162 ps       |
+-------------------------------+------------------+------------------+
| Worst hold at FF              | -11.7 ps         | -12.0 ps         |
+-------------------------------+------------------+------------------+
| Utilization                   | 52%              | 51%              |
+-------------------------------+------------------+------------------+
| Trial global route overflow   | 0 (18.4%)        | 0 (18.7%)        |
+-------------------------------+------------------+------------------+

.. code-block:: text

   worst slack max -139.30
   tns max -21162.34
   Endpoint: u_ray_issue/ray_node_fields[48]$_DFFE_PP_/D
   700.00  700.00 ^ input external delay
   752.72 ^ node_valid (in)
   978.19 v u_ray_issue/place13326/Y (BUFx2_ASAP7_75t_L)
   1086.30 data arrival time

2. Diagnosis
============

The box setup paths left the top of the list. The worst endpoints are
now the new node field register, reached from the ``node_valid`` pin,
which arrives 700 ps into the cycle by the partition's input budget. The
pin decided both the load and the source of all 120 flops, through a
buffer tree of 17 and 4 loads.

3. Fix
======

The source of the register is now decided by flops alone (whether the
visit's node is already stored), and ``node_valid`` reaches the 120 flops
only through the enable of one clock gate. The next run is partition
placement 4.
