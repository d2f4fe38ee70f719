.. =====================================================================
.. top-cts-5.rst
.. Top clock trees 5 and 6: the clock gates that the tree builder cloned
.. =====================================================================

==========================================================
Top clock trees 5 and 6: clones of clock gates, and a fix
==========================================================

Both trees were built by ``make top-cts NUM_CORES=8`` on top placement 9
(runs/top-grt-1.rst), tree 5 with the hooks of commit 4b388bd and tree 6
with those of commit 448da0d.

1. Top clock tree 5: the repair was not the cause
=================================================

Tree 5 is tree 4 again with ``-skip_gate_cloning`` on the repair after
the tree. Its figures repeat tree 4's, and so does the fault:

.. code-block:: text

   [INFO FLW-0413] 351 delay buffers in the trunk
   [WARNING FLW-0417] 162 of 8370 clock pins have no finite rising arrival and are left out of the mean
   [INFO FLW-0414] registers' mean arrival 873.8 ps, partition pin target 524.5 ps (less 349.3 ps of insertion delay)
   ...
   repair_timing -setup_margin 0 -hold_margin 20 ... -skip_gate_cloning -verbose
   STAGE 4_cts
   SETUP_SS -228.0 ps
   TNS_SS -76575.8 ps
   HOLD_FF -215.9 ps
   HOLD_SS -256.3 ps

FLW-0417 comes before the repair, so the repair did not make the clones.
A scratch session found no clone in ``3_place.odb`` and five in
``4_cts.odb``, four of them with nothing on CLK:

.. code-block:: text

   clone_1_u_ray_intake/u_load_gate/u_icg at (286.5, 6.8) um, 147 registers; its gate at (351.2, 334.0) um with 2
   clone_1_u_ray_column2/u_column_gate/u_icg, 7 registers, CLK open
   clone_1_u_ray_column0/u_column_gate/u_icg, 2 registers, CLK open
   clone_1_u_ray_intake/u_port_gate/u_icg, 10 registers, CLK open
   clone_1_u_node_fetch/u_response_gate/u_icg, 5 registers, CLK on a net of the tree

The tree builder moves clock gates towards their registers and clones a
gate whose registers lie in separate clusters (``cloneClockGaters`` in
OpenROAD's clock tree synthesis; its ``clonenet_`` names are the
builder's). Here the gates' own clock nets are tap nets that the builder
had already built, and the clones' clock inputs stayed open. The cause
upstream is in ``flow/top/clock_taps.tcl``: a gate whose registers span
more than 100 um got a copy in each 80 um square with eight or more of
its registers, but the gate itself stayed where placement put it (the
load gate at (351, 334) um, its registers in the south strip), with the
registers of the smaller squares.

2. Fix (commit 448da0d)
=======================

- ``flow/top/clock_taps.tcl``: the gate moves to the centre of its
  largest square, and the registers of squares with fewer than eight join
  the nearest of the gate and its copies.
- ``flow/top/cts_repair.tcl``: ahead of the trunk, a clock gate with no
  clock input is an error (FLW 423) unless it is a clone of the builder;
  a clone joins the clock net of its gate's nearest copy (FLW 425, a
  warning with the count). On tree 5's database the step joined the four
  open clones and left the connected one alone.

3. Top clock tree 6
===================

.. code-block:: text

   [INFO FLW-0411] 21 clock gate copies for registers far from their gate
   [INFO FLW-0410] 61 clock taps
   [INFO FLW-0412] 155 trunk buffers and a line of 39 delay buffers to 67 leaves, longest unbuffered route 70 um
   [INFO FLW-0413] 387 delay buffers in the trunk
   [INFO FLW-0414] registers' mean arrival 882.8 ps, partition pin target 533.5 ps (less 349.3 ps of insertion delay)
   [INFO FLW-0408] u_part1/clk arrival 528.3 ps, target 533.5 ps, error -5.3 ps
   [INFO FLW-0408] u_part3/clk arrival 538.6 ps, target 533.5 ps, error +5.1 ps
   [INFO FLW-0416] 8370 registers: arrival 861.0 to 944.9 ps, 5th to 95th percentile 871.9 to 894.0 ps
   [INFO RSZ-0046] Found 8396 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0409] repair after the tree stopped: RSZ-0060
   STAGE 4_cts
   SETUP_SS -225.4 ps
   TNS_SS -68767.1 ps
   HOLD_FF -167.6 ps
   HOLD_SS -155.6 ps
   CELLS 45156
   FLAVOUR SL   5394  11.9%

No clone was left open (no FLW 425) and every register has a clock
(no FLW-0417). All eight partition pins are within -5.3 to +5.1 ps of
their target.

4. What the stage's figures say
===============================

The stage report (``flow/top/report_stage.tcl``) reads the clock wires
with the platform's clock resistance (51 ohm/um), while the tree and the
repair were judged with M5's (``set_wire_rc -clock -layer M5`` in
``flow/top/cts_setup.tcl``); a long clock wire reads about 2.7 times
slower in the report. Extraction after routing decides between them.

- Hold, worst at FF: scan shift into ``u_ray_intake/load_data[189]``
  (SI) from ``u_node_fetch/node_data[108]``, the next cell of its chain.
  At SS the launch clock arrives at 781.9 ps and the capture clock at
  1046.1 ps. The capture register hangs 85.8 ps of wire (slew 256.6 ps)
  past its leaf buffer ``clkbuf_2_3__f_u_ray_intake/load_clock_copy1``.
  Whether it is one of the registers that joined a distant copy of their
  gate was not checked. The second
  worst, ``ray_in_data[7]`` into ``u_ray_intake/stage_data_q[7]``, is an
  input held from the registers' mean arrival against a capture clock
  156 ps later.
- Setup, worst at SS: ``u_node_fetch/node_data[133]`` to
  ``u_part6/node_data[133]``, with 463.6 ps of wire after a BUFx3 on the
  way to the partition: the repair stopped when the hold buffers reached
  their bound, before it had buffered such nets.

5. Global route on tree 6
=========================

``make top-grt NUM_CORES=8`` on tree 6 (commit 448da0d) repeated its
rounds: in each, the router took the non-default rule off some clock
nets (GRT-0273) and began the five congestion iterations again, 62 of
the 330 nets in four rounds of some eight minutes. The run was stopped.
Commit 61faeba takes the rule off every net ahead of the route
(FLW 450), and the next run routed in 695 seconds:

.. code-block:: text

   [INFO FLW-0450] non-default rule taken off 330 clock nets before the global route
   M2             3307335        420648           12.72%             5 /  1 / 17685
   M4             3223755        502021           15.57%             6 /  1 / 9736
   M6             2153254        401772           18.66%             8 /  1 / 132091
   M7             4104743        417353           10.17%             2 /  7 / 9845
   Total         20215540       2704171           13.38%            23 / 24 / 175386
   [INFO GRT-0018] Total wirelength: 1679878 um
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The flow's stage ends with an incremental route that it calls without
``-allow_congestion``, and that stopped the stage. Commit 518e2bd lets
that route allow the congestion as the first one does (a wrapper of
``global_route`` in ``flow/top/grt_layers.tcl``, for that stage only).
