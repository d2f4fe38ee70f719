.. =====================================================================
.. top-cts-4.rst
.. Top clock tree 4: tree 3 on top placement 9, with the mean fixed
.. =====================================================================

================================================
Top clock tree 4: clock tree 3 again, mean fixed
================================================

``make top-cts NUM_CORES=8`` on top placement 9 (runs/top-grt-1.rst),
with the hooks of commit 974162a: the taps, local trees and trunk of top
clock tree 3, and ``mean_arrival`` in ``flow/top/clock_trunk.tcl`` now
leaving out clock pins with no finite rising arrival.

1. Result
=========

.. code-block:: text

   [INFO FLW-0411] 21 clock gate copies for registers far from their gate
   [INFO FLW-0410] 56 clock taps
   [INFO FLW-0412] 154 trunk buffers and a line of 36 delay buffers to 62 leaves, longest unbuffered route 70 um
   [INFO FLW-0413] 351 delay buffers in the trunk
   [WARNING FLW-0417] 162 of 8370 clock pins have no finite rising arrival and are left out of the mean
   [INFO FLW-0414] registers' mean arrival 873.8 ps, partition pin target 524.5 ps (less 349.3 ps of insertion delay)
   [INFO FLW-0408] u_part0/clk arrival 515.0 ps, target 524.5 ps, error -9.5 ps
   [INFO FLW-0408] u_part6/clk arrival 527.0 ps, target 524.5 ps, error +2.5 ps
   [INFO FLW-0416] 8370 registers: arrival -inf to 976.5 ps, 5th to 95th percentile 862.0 to 886.9 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   STAGE 4_cts
   SETUP_SS -228.0 ps
   TNS_SS -73007.5 ps
   HOLD_FF -215.9 ps
   HOLD_SS -256.3 ps

2. Notes
========

- The tree, the repair and every figure repeat top clock tree 3: the
  placement is the same, and the fix changes only the report.
- The partition pins now read against a usable target: 524.5 ps, all
  eight within -9.5 to +2.5 ps of it.
- 162 register clock pins have no finite rising arrival. A scratch
  session on ``4_cts.odb`` found them under clock gates that the setup
  repair after the tree had cloned (``RSZ-0049 Cloned 17 instances``):
  ``clone_1_u_ray_intake/u_load_gate/u_icg``,
  ``clone_1_u_ray_intake/u_port_gate/u_icg``,
  ``clone_1_u_ray_column0/u_column_gate/u_icg`` and
  ``clone_1_u_ray_column2/u_column_gate/u_icg`` have no net on their CLK
  pin, so the registers on their GCLK nets (147 on the load gate's
  clone) get no clock at all. The clone of ``u_node_fetch``'s response
  gate is connected. This netlist is broken, and the same held for top
  clock tree 3.
- Fix, not yet run: ``flow/top/cts_repair.tcl`` now calls the repair with
  ``-skip_gate_cloning``.

3. Global route
===============

``make top-grt NUM_CORES=8`` started on this tree at 02:23 with the
hooks of commit 974162a (M7 open over the partitions, five congestion
iterations). After its first five extra iterations the router took the
non-default rule off 50 clock nets (GRT-0273) and began a second round; it
was still in that round at 02:52, when the run was stopped, and gave no
congestion figure. The trial route of the same placement (section 5 of
runs/top-grt-1.rst) stands for it: 161,351.
