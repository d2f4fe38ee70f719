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
``make handoff`` writes the views of section 2 into ``build/handoff``
from the final databases of one build of both levels and then checks
them. Section 6 gives the state of this revision.

2. Hand-off views
=================

2.1 Views
---------

Each level's views come from its final database. The table below lists
them with the folder under ``build/handoff`` and the tool step that
writes them.

+----------------------------+-----------------------------------------+-------------------------------------------+
| View                       | Files                                   | Written by                                |
+============================+=========================================+===========================================+
| Partition GDS              | ``rte_part/rte_part.gds``               | The flow's final stage, copied            |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Partition abstract         | ``rte_part/rte_part.lef``               | ``write_abstract_lef``, with M6 open      |
|                            |                                         | between the partition's own M6 shapes     |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Partition timing           | ``rte_part/rte_part_slow.lib``,         | ``write_timing_model`` on the extracted   |
| (SS, TT, FF)               | ``_typ.lib``, ``_fast.lib``             | parasitics, one session a corner          |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Partition clock arrival    | ``rte_part/rte_part_slow.clock``,       | The session of each corner's timing       |
| (SS, TT, FF)               | ``_typ.clock``, ``_fast.clock``         | view, from the clock port                 |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Partition netlist, SPEF    | ``rte_part/rte_part.v``, ``.spef``      | ``write_verilog`` without physical-only   |
|                            |                                         | cells, and the flow's extraction          |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Partition constraints      | ``rte_part/rte_part_func.sdc``,         | ``write_sdc``, one session a mode         |
|                            | ``_shift.sdc``                          |                                           |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Top GDS, merged GDS        | ``rte_top/rte_top.gds``,                | The flow's final stage, and the top's     |
|                            | ``rte_top_merged.gds``                  | layout with each partition's GDS merged   |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Top abstract               | ``rte_top/rte_top.lef``                 | ``write_abstract_lef``                    |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Top timing (SS, TT, FF)    | ``rte_top/rte_top_slow.lib``,           | ``write_timing_model`` on the partitions' |
|                            | ``_typ.lib``, ``_fast.lib``             | views of the same corner                  |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Top netlist, SPEF,         | ``rte_top/rte_top.v``, ``.spef``,       | As for the partition                      |
| constraints                | ``rte_top_func.sdc``, ``_shift.sdc``    |                                           |
+----------------------------+-----------------------------------------+-------------------------------------------+
| Sensor abstract, timing    | ``rte_sensor/rte_sensor.lef``,          | Copies of the committed views and of the  |
| (SS, TT, FF), port stub    | ``_ss.lib``, ``_tt.lib``, ``_ff.lib``,  | port stub                                 |
|                            | ``rte_sensor.sv``                       |                                           |
+----------------------------+-----------------------------------------+-------------------------------------------+

The SRAMs and the sensor have no layout in the kit, so their cells are
empty in both GDS files. Each timing view is written with one corner
loaded, because with several corners loaded the fast view takes the
slow corner's clock-to-output delays and hides hold misses. The clock
port is left undriven, so the arcs do not include a driving cell. Each
constraint file is the level's SDC read in the mode that sign-off times
and written back with fixed figures. Its port budgets are counted from
the clock pin of the register nearest the mean clock arrival, named by
``-reference_pin``.

Each clock arrival file holds names and values, among them
``mean_arrival_ps``, the mean clock arrival in ps at the partition's
registers at that corner. It is taken midway between early and late
with the SRAMs left out, as the port budgets count it, and measured from
the undriven clock port. A parent must drive the partition's clock pin
at its own registers' mean arrival less this figure. The timing view's
``min_clock_tree_path`` and ``max_clock_tree_path`` are the earliest
and latest sink without derates, and do not serve for this.

2.2 Rebuilding
--------------

``make handoff`` rebuilds every view and then runs ``make
handoff-check``. ``make part-handoff``, ``make sensor-handoff`` and
``make top-handoff`` rebuild one level. A level's views are written
again when the content of any of its inputs changes (its databases,
views, SDC, scripts or the modes of its sign-off configuration), and
not when only file dates change. ``PART_ABSTRACT_SOURCE`` names an
earlier partition stage for a trial (for example ``3_3_place_gp``),
which has no GDS or SPEF, so those two are left out. The top's views are
always taken from its final database.

2.3 Checks
----------

``make handoff-check`` fails when a view is missing or empty, or when a
tool prints any warning or error while it reads a view back. Each LEF is
read by OpenROAD after the kit's technology LEF, each Liberty by
OpenSTA, and each mode's SDC by OpenSTA on the level's netlist at SS.
No clock-to-output entry of a sensor view may lie below 220 ps.
It then times the top with the partition linked as its Liberty view and
flat with the partition's netlist and SPEF, on the same top netlist,
SPEF and mode SDC. The worst setup and the worst hold slack of each mode
at SS and at FF must agree within 2% of the mode's period (20 ps in
``func``, 200 ps in ``shift``), which is sign-off's tolerance for a
recorded slack.

2.4 Estimates
-------------

The SRAM models (``fakeram_256x128``, ``fakeram7_256x32``) have a
typical view only, which every corner uses. The partition's three
timing views, the top's three timing views (through the partitions'
views) and the boundary timing of section 2.3 rest on it, so their
figures on paths through an SRAM are estimates. The sign-off SDC
derates the SRAMs by 10%, but ``write_timing_model`` sets every derate
aside while it builds a model, so the views carry neither that derate
nor the 5% on-chip variation. The GDS, abstracts, netlists, SPEF and
SDC do not depend on the SRAMs' timing.

The top's hand-off targets, and so the timing comparison of section
2.3, have not been run. The partition's half and its read-back checks
have been run on the partition's global placement only.

3. Placement in the chip
========================

The engine's outline is an L whose notch at the north-east corner holds
the node cache. The node request and response ports lie on the notch's
west and south faces near the inside corner, the ray input on the south
edge and the leaf output on the west edge. The outline follows from the
partition's side, so it is read from the partition's LEF at the top's
floorplan (``flow/top/outline.tcl``).

4. Interfaces
=============

Every port is registered inside the engine. The budgets outside the engine
are those of the interface document, section 13, counted from the mean
clock arrival at the engine's port registers. The node cache must share
``rst_n`` and drop the requests it holds when reset is sampled low.

5. Clock, scan and power
========================

One clock ``clk`` enters the top, and each partition's clock pin is
driven so that the partition's mean register arrival (section 2.1) meets
the mean arrival at the top's own registers. Scan has eight chains
from ``scan_in`` to ``scan_out``, stitched in the layout, with
``scan_en`` and ``scan_mode`` held low in functional operation. The
supply is taken from bump sites over an M8 and M9 mesh, one of which sits
over the sensor.

6. Known limits of this revision
================================

The design is not signed off. The partition's present layout passes
its whole sign-off (partition sign-off 11), and the top has been laid out
on the present RTL to its clock tree and a global route that overflows,
not to a detailed route. The open items stand in
``signoff/pending`` and in the README's targets table. The partition
holds 69,196 cells after synthesis against the plan's 28,000. The
workload of specification section 4.5 gives 1,829 ray-node tests a
kcycle for one box unit against the goal of 1,800.
