.. =====================================================================
.. part-place-1.rst
.. First placement of the partition
.. =====================================================================

=========================================
Partition placement 1: box setup too slow
=========================================

The partition was synthesized at ``BOX_UNITS`` = 2 and taken through
global and detailed placement at 1.0 GHz on a 162.54 um square outline,
with the RTL of the working tree between commits feae7f1 and 8938495
(box setup and test at two and three stages).

1. Result
=========

The figures below come from ``flow/part/report_place.tcl`` after detailed
placement, with placement parasitics and ideal clocks.

+-------------------------------+-------------------+
| Figure                        | Value             |
+===============================+===================+
| Cells after synthesis         | 77,927            |
+-------------------------------+-------------------+
| Flip-flops and clock gates    | 9,304             |
+-------------------------------+-------------------+
| WNS at SS                     | -395.8 ps         |
+-------------------------------+-------------------+
| TNS at SS                     | -50,741 ps        |
+-------------------------------+-------------------+
| Worst hold at FF              | -12.1 ps          |
+-------------------------------+-------------------+
| Utilization                   | 58.2%             |
+-------------------------------+-------------------+
| Trial global route overflow   | 0 (21.9% usage)   |
+-------------------------------+-------------------+
| SLVT share                    | 2.8% of 82,461    |
+-------------------------------+-------------------+

The tool's lines:

.. code-block:: text

   worst slack max -395.84
   tns max -50740.75
   worst slack min -12.08
   Design area 14965 um^2 58% utilization.
   Startpoint: u_ray_issue/ray_visit[0]$_DFFE_PP_
   Endpoint: u_box_setup/difference_total1[0][77]$_DFF_P_

2. Diagnosis
============

The 20 worst endpoints are all in the first stage of box setup, the exact
fp32 difference of node and ray origin. Each path spends about 360 ps in
``ray_issue``, where the visit number selects the node buffer entry
through the visit table and a buffer tree of 28 loads, and about 940 ps in
the subtraction. In the standalone check of the same RTL every box stage
took 1.36 to 2.12 ns at SS in RVT.

The cell count is 2.8 times the plan's 28,000. The box datapath takes
about 40,000 cells, and the write queues and leaf FIFO are built of
flip-flops (``list_mgr`` 11,459, ``list_queue`` 7,082, ``leaf_fifo``
6,912).

3. Fix
======

* Box setup was split so that the node path keeps two stages, with the
  offsets finishing in a third register beside the first test stage, and
  the box test was deepened to six stages (commit dbb89af). Standalone,
  every stage then fits 0.85 ns at SS, box setup with about 630 SLVT
  cells.
* The node entry select now comes from a register of its own in
  ``ray_issue`` instead of the visit table.
* ``BOX_UNITS`` was set to 1, which removes one box test. The first
  synthesis gave 64,490 cells at 1 against 77,927 at 2 (both above the
  plan's 28,000).

The next run is partition placement 2.
