.. =====================================================================
.. part-cts-1.rst
.. First clock tree of the partition
.. =====================================================================

=========================================
Partition clock tree 1: late clock gates
=========================================

Placement 6 (commit d76c5c1) was taken through the clock tree by ``make
part-cts`` with ``NUM_CORES`` = 8: the SRAM clock pins held out of the
tree and hung on the nearest ungated leaf after it, clock wires estimated
on M5, and timing repaired against the constraints read again after the
tree. The stage's database was written; the ORFS step then stopped on a
missing temporary log, so the run went no further.

1. Result
=========

.. code-block:: text

   [INFO FLW-0932] 6 SRAM clock pins held out of the tree
   [INFO RSZ-0032] Inserted 10160 hold buffers.
   worst slack max -203.52
   worst slack min -64.58
   tns max -2034.55

+----------------------------------------------+--------------------------+
| Worst setup endpoints at SS                  | Slack                    |
+==============================================+==========================+
| node_valid to node_buf clock gates (2)       | -203.5 ps                |
+----------------------------------------------+--------------------------+
| node_valid to the node fields' clock gate    | -179.8 ps                |
+----------------------------------------------+--------------------------+
| node_valid to part_ctrl visit registers      | -44.4 ps                 |
+----------------------------------------------+--------------------------+
| node fields to box setup's first difference  | -33.9 ps (57 endpoints)  |
+----------------------------------------------+--------------------------+

2. Diagnosis
============

The tree puts each clock gate near the root of its branch: the gates of
``node_buf`` were clocked at 198 ps against about 418 ps at the
registers, and ``ICGx1`` needs 70 ps of setup on its enable at SS. The
enable came from ``node_valid``, which the partition receives 700 ps
after the registers' mean clock arrival, so no placement or repair could
meet the check.

Hold missed by up to 65 ps on scan shift paths from registers on one
branch of the tree into registers behind another clock gate, whose
branches differ by tens of picoseconds at FF. Hold repair stopped after
10,160 buffers (5.6% of the area) with such paths left.

At the SRAM inputs, setup had 548 ps to spare and hold missed by 4 ps.

3. Fix
======

- RTL (commit 3a48c7d): no clock gate takes its enable from
  ``node_valid``. The free ``node_buf`` entry next in turn takes the pins
  in every cycle and holds the node from its arrival until its visit
  completes, and the node fields register takes the pins while its ray
  waits (specification, Node bus timing). The bench passed 15 of 15
  items on it, with 1,728 tests a kcycle as before.
- Scan chains walk the registers of one clock branch before the next.
- SRAM clocks hang two buffers above their nearest leaf.
