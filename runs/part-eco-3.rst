.. =====================================================================
.. part-eco-3.rst
.. Partition ECO routed again from the start, and partition sign-off 4
.. =====================================================================

==================================================================
Partition ECO 3: the edits routed from the start, sign-off 4
==================================================================

``make part-eco NUM_CORES=8``, then ``make part-final part-abstract
NUM_CORES=8`` and ``signoff run signoff/rte_part.toml -j 8 --record``,
on partition route 3 (RTL of commit 0d752b5). Sign-off 4 ran on the
flow of commit 4252b5b; the threshold-voltage ECO of section 5 followed,
and sign-offs 5 and 6 ran on the flow of the commits that follow it.

1. Cause
========

Partition ECO 2's incremental detailed route on the edited routed
database failed in three runs (795,180 violations at 30% of its first
iteration, runs/part-eco-2.rst), while the router handled the unchanged
database. Which edit broke it was not found. The edits themselves were
legal (``check_placement`` passed), so they were kept and the route was
changed instead.

2. Fix
======

- The ECO stage (``flow/part/eco.tcl``) makes the same clock edits and
  repairs on the routed database with its extraction, as before, then
  takes every signal wire and guide off and writes the database and its
  SDC as the clock tree stage of the flow variant ``eco``.
- The flow's own global route, detailed route and fill run on that
  variant (``FLOW_VARIANT=eco``), and the final stage takes its route.
  The final database, GDS, netlist, parasitics, SDC and DEF are copied
  to the base results, where the views, the hand-off and sign-off read
  them.
- The SRAM clock buffers are no longer made: the trial of ECO 2 without
  them read the same port skew (44.8 ps) and 11 ps less setup loss.
- Without an incremental global route open, the resizer's first Vt swap
  crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``). The stage opens one, as ECO 2 did, and closes
  it before the wires are taken off.

3. Figures
==========

The stage, on route 3's extraction (changed nets estimated):

.. code-block:: text

   [INFO FLW-0952] route slow: worst setup slack 12.5, worst hold slack -3.2
   [INFO FLW-0952] route fast: worst setup slack 137.1, worst hold slack -11.7
   [INFO FLW-0951] slow: mean clock arrival 300.0, port registers 1760, worst +95.0 from the mean, 125 over 50
   [INFO FLW-0957] 5 clock branch buffers resized
   [INFO FLW-0965] clkbuf_5_24_0_clk_regs moved to (101, 104)
   [INFO FLW-0952] clock slow: worst setup slack -16.7, worst hold slack -5.0
   [INFO FLW-0951] slow: mean clock arrival 291.0, port registers 1760, worst +44.8 from the mean, 0 over 50
   [INFO FLW-0951] fast: mean clock arrival 167.8, port registers 1760, worst +45.2 from the mean, 0 over 50
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 1278 endpoints with hold violations.
       final |  ... |    +0.6% |   6.682 |   0.000 | u_ray_issue/ray_node_fields[76]$_DFF_P_/D
   [INFO FLW-0959] 1144 cells added or resized, clock cells included
   [INFO FLW-0953] 76224 routed nets stripped of their wires

The variant's global route stage repaired on its own parasitics (503
cells resized, 465 of them in Vt, 2 hold buffers; setup -9.1 ps at its
estimate). Its detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23518.    (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:31:58, elapsed time = 01:37:01, memory = 21914.77 (MB), peak = 24467.05 (MB)
   [INFO ANT-0002] Found 0 net violations.

The route's first iteration ran as route 3's had (23,307), so the
failure of ECO 2 lay in routing the edited database incrementally.

4. Partition sign-off 4
=======================

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.016767 ns (at least 0), node_data[290] to u_node_buf/g_entry[0].g_half[1].half_node[66]$_DFF_P_/D; 30 of 16948 endpoints miss, by 0.1416 ns in all
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row rte_part:clocks: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row rte_part:record: remove the row
   SIGNOFF FAIL rte_part (not signed off): 25 passed; failed: clocks, record; open: slack

Port skew passes at every corner: 41.7 ps at SS (mean arrival
293.2 ps), 34.3 ps at TT and 31.4 ps at FF, against 50 ps (sign-off 3:
95.0 ps). Hold passes at every corner, +10.3 ps at FF (sign-off 3:
-9.7 ps). The run wrote the partition's figures to ``runs/signoff.csv``,
and the rows for clocks and the record were taken out of
``signoff/pending``.

Setup at SS now misses by 16.8 ps on 30 paths from ``node_data`` into
the node buffer's registers: the input passes a hold buffer
(``hold26089``, BUFx2 in RVT, 92 ps) and an input buffer, and its
capture register is clocked 38 ps before the tree's mean. The ECO stage
had read setup +6.3 ps on estimated nets; on the new route its own
timing read -7.0 ps where sign-off reads -16.8 ps.

5. Threshold-voltage ECO
========================

``flow/part/vt_eco.tcl`` runs on the variant's routed and filled
database, after the route: it extracts, times with both corners loaded,
and on each path below a setup target at SS swaps the data-path cells,
from the endpoint back, to the next faster flavour (RVT to LVT, LVT to
SLVT). A swap stays only if the endpoint's setup rises, the worst setup
does not fall and hold at FF stays at or above 5 ps (or its value before
the stage, if lower). The target is 15 ps, since this stage read setup
9.8 ps better than sign-off. The flavours share outline and pins, so no
wire changes; the final stage then writes the GDS again.

.. code-block:: text

   [INFO FLW-0970] before: setup at SS -7.0 ps (4 endpoints below 0, 40 below 15), hold at FF 7.5 ps
   [INFO FLW-0976] 0 endpoints below the target that no swap helped
   [INFO FLW-0972] 59 cells swapped to a faster flavour
   [INFO FLW-0973] hold26089 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   [INFO FLW-0970] after: setup at SS 15.1 ps (0 endpoints below 0, 0 below 15), hold at FF 7.5 ps

Of the 59 swaps, 33 went to SLVT; the partition's SLVT share stays at
2.9% (``scripts/targets``, against 32%). A first version of the stage
compared the hold margin in seconds against slack in picoseconds, so
its margin was 0 ps; it was corrected before the run above.

``signoff run --only slack,clocks`` on the result (stopped after slack,
to start the whole run sooner):

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 265 s
           fail pending/*: nothing fails under the pending row rte_part:slack: remove the row

Setup at SS +5.3 ps, TT +86.4 ps, FF +122.9 ps; hold at SS +19.4 ps,
TT +17.4 ps, FF +10.3 ps; shift setup +5,706.9 ps at SS. The slack row
was taken out of ``signoff/pending``.

6. Partition sign-off 5
=======================

The first whole run on the swapped layout (sign-off 5) passed slack but
failed LVS, and was stopped there:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 439 s
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 6.831 um, ...

None of the 11 places lay at a swapped cell. The stage had written its
database after extraction, and a DEF written from that database showed
every routed wire re-encoded, with the router's patch shapes (``RECT``)
gone, against the DEF of the route's own database. The stage now runs
in two sessions: the first extracts, chooses the swaps and writes them
to ``5_5_vt_swaps.txt``; the second reads the routed database afresh
and applies them (``FLW-0978 59 swaps applied``). The DEF of its
database has the same nets section as the route's, line for line.
Its check that each swapped cell still has the master it was chosen
from was seen to stop on a list with a wrong master (``FLW-0977``);
the checks that setup did not fall and hold stays at or above 0
(``FLW-0974``, ``FLW-0975``) have not been seen to fail.

Partition sign-off 6, ``signoff run signoff/rte_part.toml -j 8
--record`` on the result, whole, 2,092 s at eight jobs:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 415 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  routing      6 of 6 items passed, 1573 s
   PASS  drc          3 of 3 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  mutants      2 of 2 items passed, 2092 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9824 wire_length_um=3.8758e+05 power_mw=45.723 period_ns=1
            setup_slack_ns=0.005302 hold_slack_ns=0.010302 timed_endpoints=33986
   SIGNOFF PASS rte_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off 3 (route 3)
     - Sign-off 6 (ECO 3 and Vt ECO)
   * - Setup at SS
     - +12.5 ps
     - +5.3 ps (node_data[62] into ray_issue)
   * - Hold at FF
     - -9.7 ps (33 endpoints)
     - +10.3 ps
   * - Port skew at SS
     - 95.0 ps (125 over 50)
     - 41.7 ps (0 over)
   * - Static drop VDD, VSS
     - 0.50%, 0.45%
     - 0.57%, 0.55% (at the moved ``clkbuf_5_24_0``)
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Power
     - 45.7 mW
     - 45.7 mW
   * - Utilization (``scripts/targets``)
     - 54.6%
     - 55.0%

7. Left open
============

- The partition's timing views changed (new tree and ports); the top has
  not been rebuilt on them, and flat timing was not run again.
- ``runs/part_final.png`` is still the picture of route 3.
- The ECO stage's clock edits name tree buffers, so a rebuild that names
  the tree differently stops at FLW-0956.
- After sign-off 6, the loading of libraries and database that
  ``eco.tcl`` and ``vt_eco.tcl`` share moved into
  ``flow/part/eco_load.tcl``. The second session of ``vt_eco.tcl`` was run
  again with it (59 swaps applied); ``eco.tcl`` has not been run since,
  so the next ``make`` redoes the ECO, its route and the final stage.
