.. =====================================================================
.. integration.rst
.. Notes for chip integration
.. =====================================================================

==============================
Bigeye-RTE integration notes
==============================

1. Deliverables
===============

The engine is delivered as the top level ``rte_top`` with eight copies of
the hardened partition ``rte_part`` and the sensor macro ``rte_sensor``.
The views below are built by the Makefile from the committed sources.
The design has reached placement at both levels, so the routed views
(GDS, SPEF, final netlist) do not exist yet.

+--------------------------+------------------------------------------+-----------------------------+
| View                     | Built by                                 | State                       |
+==========================+==========================================+=============================+
| Partition LEF            | ``make part-abstract``                   | From the placed partition   |
+--------------------------+------------------------------------------+-----------------------------+
| Partition Liberty        | ``make part-abstract``, one corner a     | From the placed partition,  |
| (slow, fast, typical)    | session                                  | placement parasitics        |
+--------------------------+------------------------------------------+-----------------------------+
| Sensor LEF and Liberty   | ``views/sensor/`` (written by hand)      | Complete                    |
+--------------------------+------------------------------------------+-----------------------------+
| Constraints by mode      | ``flow/part/rte_part.sdc``,              | Complete                    |
|                          | ``flow/top/rte_top.sdc``                 |                             |
+--------------------------+------------------------------------------+-----------------------------+
| Netlists                 | ``make part-synth``, ``make top-synth``  | Synthesized and placed      |
+--------------------------+------------------------------------------+-----------------------------+
| GDS, SPEF                | --                                       | Not built yet               |
+--------------------------+------------------------------------------+-----------------------------+

2. Placement in the chip
========================

The engine's outline is an L whose notch at the north-east corner holds
the node cache. The node request and response ports lie on the notch's
west and south faces near the inside corner, the ray input on the south
edge and the leaf output on the west edge. The outline follows from the
partition's side, so it is read from the partition's LEF at the top's
floorplan (``flow/top/outline.tcl``).

3. Interfaces
=============

Every port is registered inside the engine. The budgets outside the engine
are those of the interface document, section 13, counted from the mean
clock arrival at the engine's port registers. The node cache must share
``rst_n`` and drop the requests it holds when reset is sampled low.

4. Clock, scan and power
========================

One clock ``clk`` enters the top and is balanced to the partitions'
insertion delay, which their timing views publish. Scan has eight chains
from ``scan_in`` to ``scan_out``, stitched in the layout, with
``scan_en`` and ``scan_mode`` held low in functional operation. The
supply is taken from bump sites over an M8 and M9 mesh, one of which sits
over the sensor.

5. Known limits of this revision
================================

The design is not signed off. The partition passes its whole sign-off
(partition sign-off 6); the top does not. It has been rebuilt and
routed on the partition views of that run, with 18,315 router
violations left, most of them at the notch's inside corner, and has
not had a sign-off run since. The open items stand in
``signoff/pending`` and in the README's targets table. Setup at SS is
not yet closed at the top, the partition holds about 65,000 cells
against the plan's 28,000. The sustained workload reaches 1,820
ray-node tests a kcycle for one box unit against the goal of 1,800 on
the RTL with 44-record leaf FIFO lanes. The routed databases still
carry 20-record lanes (1,720), and the deeper lanes add about 1,440
flip-flops to each partition. A standalone Yosys mapping of ``leaf_fifo``
to the kit's RVT cells at the typical corner gives 1,268 um2 at 44
records against 607 um2 at 20. The 661 um2 added is more than the
500 um2 of cells that the partition's die-area goal leaves for closure,
so the partition is likely to outgrow its 168.5 um side at 53%
utilization. The flow has not been run on it.
