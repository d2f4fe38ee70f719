.. =====================================================================
.. part-route-1.rst
.. First routed partition
.. =====================================================================

===================================================
Partition clock tree 3 and route 1: to GDS
===================================================

The RTL of commit c5a42f6 (each ``node_buf`` half on its own gate, clock
wires buffered every 60 um) was taken from synthesis to GDS by ``make
part-place part-report part-cts part-grt`` and ``make part-route
part-final part-abstract``, both with ``NUM_CORES`` = 8. It is the first
pass of the partition through every stage. The fp32_sub fix of commit
ea966c9 came after it and is not in this layout.

1. Result
=========

+----------------------------------------------+-----------------------------+
| Figure                                       | Value                       |
+==============================================+=============================+
| Placement: WNS, TNS at SS; hold at FF        | -73.7 ps, -1.79 ns; -10.0 ps|
+----------------------------------------------+-----------------------------+
| Clock tree repair, last setup row            | +0.13 ps, no endpoint left  |
+----------------------------------------------+-----------------------------+
| Clock tree hold repair, last row             | -29.4 ps with the 20 ps     |
|                                              | margin, 115 buffers         |
+----------------------------------------------+-----------------------------+
| Global route overflow                        | 0 (22.1% of the resources)  |
+----------------------------------------------+-----------------------------+
| After global route, func, own session        | setup -7.2 ps (TNS -47.7    |
|                                              | ps), hold +6.4 ps           |
+----------------------------------------------+-----------------------------+
| After global route, shift, own session       | hold +16.2 ps               |
+----------------------------------------------+-----------------------------+
| Detailed route                               | 0 violations after 9        |
|                                              | iterations, 2 h 0 min       |
+----------------------------------------------+-----------------------------+
| Antenna check after routing                  | 0 pin and 0 net violations  |
+----------------------------------------------+-----------------------------+
| Wire length, vias                            | 392,888 um, 784,008         |
+----------------------------------------------+-----------------------------+
| Instances, of them fill                      | 176,833, 94,582             |
+----------------------------------------------+-----------------------------+
| Timing repair buffers, clock buffers         | 17,258, 895                 |
+----------------------------------------------+-----------------------------+
| Utilization after global route               | 55.2% (scripts/targets)     |
+----------------------------------------------+-----------------------------+

.. image:: part_final.png

.. code-block:: text

   [INFO FLW-0927] stitched 8236 scan flops of 53 clock branches into 4 chains
   [INFO DRT-0199]   Number of violations = 24861.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   TARGET partition_utilization_pct 55.2 53.0 FAIL

2. Diagnosis
============

With each half of an entry on its own gate and long clock wires buffered,
the node pins no longer miss hold by 85 ps, and the worst setup paths
after global route are the node pins into ``node_buf`` and the node
fields and box setup's offset bounds, all within 8 ps. The placed
partition was 73.7 ps short on ``node_valid`` into ``part_ctrl``; the
repair after the tree recovered it. Timing after detailed routing is
judged by the sign-off run of this layout (runs/signoff-part-1.rst).

The scan_en input into the clock gates' test pins is timed at 1 ns in
the flow, where scan_en is free; neither sign-off mode has that path, but
repair spends effort on it.
