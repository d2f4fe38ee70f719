.. =====================================================================
.. top-place-8.rst
.. Top placement with column load registers and the pin stage held
.. =====================================================================

==========================================================
Top placement 8: column load registers, pin stage at pins
==========================================================

``make top-place check-floorplan-top NUM_CORES=4`` with the top RTL of
commit 708c711 (``ray_column``), the pin-stage hooks and the setup repair
after legalization, on the views of partition route 2. The hooks'
message numbers were changed (commit 2f2c369) while this run was in
global placement, so ``flow/top/pin_stage.tcl`` ran with numbers 421 to
423, and the database was then marked current for the renumbered hooks
rather than placed again.

.. image:: top_place.png

1. Result
=========

.. code-block:: text

   [INFO FLW-0423] pin stage: 259 cells in 33 columns from x 243.65 um, rows 4 to 11
   [INFO FLW-0445] pin stage: 259 cells released
   [INFO RSZ-0094] Found 298 endpoints with setup violations.
          0* |  ... |  -54.943 |   -24646.7 |    -6830.1 |    298 | u_leaf_arb/port_data\[30\]$_DFFE_PP_/D
      final |  ... |    0.092 |   -24320.0 |        0.0 |      0 | u_part0/node_data[286]
   STAGE 3_place
   SETUP_SS 0.1 ps
   TNS_SS 0.0 ps
   HOLD_FF -1.1 ps
   CELLS 34573
   CELL_AREA 5633 um2
   FLAVOUR SL   4144  12.0%
   FLOORPLAN PASS

.. list-table:: Placement 7 against placement 8 at SS
   :header-rows: 1

   * - Figure
     - Placement 7
     - Placement 8
   * - WNS
     - -267.8 ps
     - +0.1 ps
   * - TNS
     - -4,734 ps
     - 0
   * - Worst path
     - ``ray_in_*`` to ``ready_q``
     - none failing
   * - Cells
     - 32,538
     - 34,573
   * - SLVT share
     - 12.7%
     - 12.0%

2. Notes
========

- The pin stage stands in a block of eight rows at the south edge,
  each register within a few microns of its pin, and ``ray_intake``'s
  remaining logic gathered round it (picture).
- Legalized, before the repair, the worst path was -54.9 ps (leaf
  arbiter port data and node bus bits to ``u_part0``); the repair took it
  to +0.1 ps with 6 buffers and 53 resized cells.
- Hold at FF is -1.1 ps with ideal clocks, on pin-stage inputs; hold is
  repaired after the tree.
- The units still sit in the channels and the band along the notch,
  and the east and north strips hold almost nothing.
