.. =====================================================================
.. top-place-1.rst
.. First placement of the top
.. =====================================================================

=========================================
Top placement 1: stand-in partition views
=========================================

The top's RTL of the working tree between commits 8938495 and 0365ec4 was
taken through synthesis, the L-shaped floorplan, the power grid and
detailed placement. No partition abstract existed yet, so the partitions
were stand-in views of 124.2 um with the partition's pins and no timing
arcs inside. Every figure that involves the partitions is therefore an
estimate.

1. Result
=========

The figures of the run are listed below.

+-------------------------------------+------------------------------------+
| Figure                              | Value                              |
+=====================================+====================================+
| Top's own cells                     | 29,708                             |
+-------------------------------------+------------------------------------+
| Threshold flavours                  | LVT 44.2%, RVT 45.9%, SLVT 9.9%    |
+-------------------------------------+------------------------------------+
| WNS at SS                           | -161.4 ps                          |
+-------------------------------------+------------------------------------+
| TNS at SS                           | -173.4 ns                          |
+-------------------------------------+------------------------------------+
| Worst hold at FF                    | +11.4 ps                           |
+-------------------------------------+------------------------------------+
| Channels between partitions         | 11.976 um                          |
+-------------------------------------+------------------------------------+
| Nearest partition to the sensor     | 10.296 um                          |
+-------------------------------------+------------------------------------+
| Sensor supply stacks M5 to M8       | 32 a rail                          |
+-------------------------------------+------------------------------------+

The floorplan check (``scripts/check_floorplan_top.tcl``) passed 20 of 20
items. On a copy with one partition moved by 1 um, one turned to R0 and a
clock gate 6 um from the sensor, it failed four items (array, channels,
orientation, sensor clock keep-out), as it should.

2. Diagnosis
============

The worst paths ran from ``u_node_fetch/complete_index`` through the
completion collection of ``u_level_sched`` into its pointer table, about
20 logic levels and a buffer tree. ``level_sched`` ran admission and
completion in one sequencer with long single-cycle searches. The input
``leaf_out_ready`` to the leaf counter missed by 12.1 ps.

``leaf_arb`` landed in the channel west of ``u_part4`` rather than in the
west strip, and the east and north strips stayed empty, because only
the pins guide the placer.

3. Fix
======

``level_sched`` was rewritten with completion beside admission, a
pipelined admission test and tree searches (commit a599a7b), which took
its longest path from 31 to 16 generic gate levels. The next top run uses
the partition's own views.
