.. =====================================================================
.. signoff-part-2.rst
.. Partition route 2 and its whole sign-off run
.. =====================================================================

=========================================================
Partition route 2 and partition sign-off 2
=========================================================

``make part-grt``, then ``make part-final part-abstract`` with
``NUM_CORES`` = 8, on the partition RTL of commit 0d752b5 (the fp32_sub
sticky fix and the checks armed by reset included) and the flow of
commit 55b351c:

- M2 followpins with the M1-M2 vias inside the M2 rail, and the M2 rails
  tied to the M5 straps (was: M1 rails tied straight to M5);
- ``-balance_levels`` in the tree builder's arguments;
- 20% slew and capacitance margin in repair_design, 20 ps setup margin
  in the repair after the tree.

Then ``signoff run signoff/rte_part.toml -j 10 --out build/signoff_part_2``
ran once, whole, from this checkout.

.. image:: part_final.png

1. Flow figures
===============

+-------------------------------------+------------------+------------------+
| Figure                              | Route 1          | Route 2          |
+=====================================+==================+==================+
| Setup after global route (flow)     | -7.2 ps          | -4.4 ps, worst   |
|                                     |                  | on scan-enable   |
|                                     |                  | pins (84 ends)   |
+-------------------------------------+------------------+------------------+
| Hold after global route (flow)      | +6.4 ps          | +7.2 ps          |
+-------------------------------------+------------------+------------------+
| Global route overflow               | 0                | 0                |
+-------------------------------------+------------------+------------------+
| Detailed route violations           | 0                | 0 (5_2_route)    |
+-------------------------------------+------------------+------------------+
| Antenna violations                  | 0                | 0                |
+-------------------------------------+------------------+------------------+
| Hold buffers after the tree         | not recorded     | 7,476            |
+-------------------------------------+------------------+------------------+
| Utilization after routing           | 55.2%            | 55% (14,032 um2) |
+-------------------------------------+------------------+------------------+
| Insertion delay slow / fast / typ   | 343 / 218 / 263  | 349 / 224 / 269  |
+-------------------------------------+------------------+------------------+

2. Sign-off
===========

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row rte_part:electrical: remove the row
   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.006599 ns (at least 0), offer_children[5] to u_part_ctrl/offer_children_q[5]$_DFFE_PP_/D; 4 of 16948 endpoints miss
         fail hold/func/FF: -0.009683 ns (at least 0), node_data[95] to u_ray_issue/ray_node_fields[95]$_DFF_P_/D; 33 of 16948 endpoints miss
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.09498 ns (at most 0.05), u_ray_issue/word_valid[1]$_SDFFE_PN0P_/CLK at 0.395, mean 0.3; 125 of 1759 port registers over
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row rte_part:gatesim: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row rte_part:drc: remove the row
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row rte_part:ir: remove the row
   OPEN  mutants      1 of 2 items passed
   OPEN  record       0 of 1 items passed
   figures: synth_cells=63961 cell_area_um2=9711.9 power_mw=45.678 setup_slack_ns=0.012515 hold_slack_ns=-0.009683
   SIGNOFF FAIL rte_part (not signed off): 20 passed; failed: gatesim, ir, drc, electrical; open: mutants, slack, clocks, record

The four failures are pending rows with nothing left under them; the
rows were removed after this run, so the same results read SIGNOFF OPEN.

+--------------------------+-------------------------+-----------------------------+
| Check                    | Sign-off 1 (route 1)    | Sign-off 2 (route 2)        |
+==========================+=========================+=============================+
| Setup, worst corner      | -6.9 ps at SS           | +12.5 ps                    |
+--------------------------+-------------------------+-----------------------------+
| Hold, worst corner       | +11.4 ps                | -9.7 ps at FF (33 input     |
|                          |                         | pins), -6.6 ps at SS (4)    |
+--------------------------+-------------------------+-----------------------------+
| Port skew at SS          | 81 ps                   | 95 ps                       |
+--------------------------+-------------------------+-----------------------------+
| Slew at SS               | 53 pins over 320 ps     | 0 over; worst 284 ps        |
+--------------------------+-------------------------+-----------------------------+
| DRC (58 windows)         | 71 V1.S.3 markers       | pass                        |
+--------------------------+-------------------------+-----------------------------+
| Static drop VSS / VDD    | 1.20% / 1.17%           | 0.45% / 0.50%               |
+--------------------------+-------------------------+-----------------------------+
| Gate-level runs          | 0 of 24                 | 24 of 24                    |
+--------------------------+-------------------------+-----------------------------+
| Power (workload)         | 45.6 mW                 | 45.7 mW                     |
+--------------------------+-------------------------+-----------------------------+
| Mutants                  | 23 of 30, 16 of 20      | 23 of 30, 16 of 20          |
+--------------------------+-------------------------+-----------------------------+

3. Diagnosis
============

- The M2 followpins cleared V1.S.3 and cut the drop to under half.
- The checks armed by reset let every gate-level run pass from random
  starts and from all ones.
- The slew margin cleared the scan-enable pins.
- ``-balance_levels`` did not narrow the spread of port registers: the
  latest, ``ray_issue``'s ``word_valid``, stands 95 ps after the mean.
- The new hold misses are at input pins: node_data into ``ray_issue``'s
  node fields and offer_children into ``part_ctrl``. The flow's hold
  repair after global route stopped short of its 20 ps margin (RSZ-0064,
  "Unable to repair all hold checks within margin"); the failing paths
  themselves have not yet been read.
