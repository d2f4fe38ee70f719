.. =====================================================================
.. part-cts-2.rst
.. Second clock tree of the partition
.. =====================================================================

=============================================
Partition clock tree 2: one branch too wide
=============================================

The RTL of commit 3a48c7d (no clock gate on ``node_valid``) was taken
from synthesis through the clock tree by ``make part-place part-report
part-cts`` with ``NUM_CORES`` = 8, chains walked branch by branch and
SRAM clocks two buffers above their nearest leaf.

1. Result
=========

.. code-block:: text

   [INFO FLW-0927] stitched 8236 scan flops of 53 clock branches into 4 chains
   placement:  worst slack max -59.02, tns max -763.90, worst slack min -11.87
   clock tree repair, final setup row:  -16.905 ps, 53 endpoints
   [INFO RSZ-0032] Inserted 638 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -85.32  (hold at FF, placement parasitics)

Hold buffers fell from 10,160 (clock tree 1) to 638 with the chains kept
to their clock branch, and the clock gates left the worst setup paths.

2. Diagnosis
============

All 100 worst hold endpoints were node pins into ``node_buf``. One gate
clocked a whole entry, whose halves stand beside the node pins at the
north and south edges, so its branch crossed the block: a buffer drove
37.9 fF of wire and its leaf saw 386 ps of slew, and that leaf's
registers were clocked 145 ps after the registers' mean arrival, to which
the pins' hold budget counts. The worst setup path left was the node
fields into the first difference of box setup (-44 ps).

3. Fix
======

Each half of a ``node_buf`` entry has its own gate (commit c5a42f6), and
the tree buffers its wires every 60 um (``CTS_BUF_DISTANCE``).
