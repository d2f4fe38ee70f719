.. =====================================================================
.. part-fix-1.rst
.. Partition fix stage on ECO 4's database, and sign-off 9
.. =====================================================================

=====================================================================
Partition fix 1: hold buffer chains and the SRAM clock buffer's rail
=====================================================================

Partition sign-off 8 (runs/part-eco-4.rst) failed on two items. Setup
at SS in functional mode missed by 4.3 ps at three ``node_data``
endpoints of ``u_ray_issue/ray_node_fields``, whose data pins hung at
the end of six hold buffers that the ``u_node_buf`` registers on the
same nets need at FF. Their own hold at FF had 47 ps to spare. The
static drop on VDD reached 1.058% at ``sram_clock_buffer_0``, which
stood at the far end of a rail segment, 4.7 um from the segment's
first M2-M3 via stack. The other two SRAM clock buffers, 2.1 and
2.8 um from theirs, read 0.39% and 0.37%.

The fix stage (flow/part/fix.tcl, commit 4264cbd) runs between the ECO
and threshold-voltage stages. It moves such a data pin to an earlier
net of its chain as far as its own FF hold allows, with an 8 ps margin,
moves an SRAM clock buffer that stands over 3 um from its rail's via
stack beside the stack, and routes the changed nets among the kept
wires. ``make part part-abstract NUM_CORES=8`` in the clean clone of
the run of record ran it on partition ECO 4's database, followed by the
threshold-voltage stage, the final stage and the views (70 min in all).

1. Fix stage
============

The stage's timing is functional mode with sign-off's input hold budget
of 0. It moved 486 pins, left 73 endpoints whose hold had no buffer to
give and 38 without a chain, and moved one buffer:

.. code-block:: text

   [INFO FLW-0990] eco slow: worst setup slack -44.7, worst hold slack 33.5
   [INFO FLW-0990] eco fast: worst setup slack 92.5, worst hold slack 6.1
   [INFO FLW-0994] u_ray_issue/ray_node_fields[54]$_DFF_P_/D: setup -7.2, hold 47.4 at FF; u_ray_issue/_3166_/A1 from net26244 to net25773, about +20.7 ps at SS and -10.3 at FF
   [INFO FLW-0996] sram_clock_buffer_1: 2.11 um from its rail's via stack, left
   [INFO FLW-0996] sram_clock_buffer_2: 2.76 um from its rail's via stack, left
   [INFO FLW-0997] sram_clock_buffer_0: 4.70 um from its rail's via stack, moved to 81.918 83.160

The router stopped once on a scan enable pin without access point
(DRT-1231, net ``net14016``), whose net then lost its wire as well. The
route ended clean:

.. code-block:: text

   iteration  0: 1,174   1: 418   2: 405   3: 11   4: 0
   Total wire length = 450829 um, 846,672 vias, 0 antenna violations

The check session's extraction read setup -101.2 ps at SS and hold
+6.0 ps at FF in functional mode. The worst setup paths ran from
``rst_n`` through ``hold26444``, a BUFx2 onto whose net the stage had
moved two pins of the reset's distribution (``u_ray_issue/root_flush``
and ``u_part_ctrl/done_valid``): the buffer's delay rose from 62.7 to
76.6 ps and its slew to 89 ps.

2. Threshold-voltage stage, final stage and views
=================================================

The threshold-voltage stage swapped 519 cells:

.. code-block:: text

   [INFO FLW-0970] before: setup at SS -101.2 ps (345 endpoints below 0, 704 below 15), hold at FF 6.0 ps
   [INFO FLW-0976] 19 endpoints below the target that no swap helped
   [INFO FLW-0972] 519 cells swapped to a faster flavour
   [INFO FLW-0970] after: setup at SS -70.0 ps (7 endpoints below 0, 19 below 15), hold at FF 5.3 ps

Four of the seven endpoints below 0 are the chains' first scan inputs,
which the functional mode cuts; the other three are
``u_list_mgr/u_queue/entry_valid`` registers behind ``rst_n`` at
-0.4 ps in an own functional-mode session. The views' mean register
clock arrivals are given below, with an ideal edge at the clock port.

===========  ==============  ============================
Corner       Mean arrival    Clock tree paths, min to max
===========  ==============  ============================
SS           295.7 ps        247.4 to 335.6 ps
TT           222.4 ps        185.9 to 258.6 ps
FF           181.5 ps        152.0 to 215.1 ps
===========  ==============  ============================

3. Partition sign-off 9
=======================

A first run of ``signoff run signoff/rte_part.toml -j 12 --record`` on
this layout failed only on the pending rows ``rte_part:slack`` and
``rte_part:ir``, under which nothing failed any longer. Commit a5dcc37
removed them, and the run was repeated:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VSS: 0.47457 % (at most 1), 3.32 mV at g_unit[0].g_side.u_box_test/exit5[0][5]$_SDFF_PP0_ (78.057, 49.14)
           drop/VDD: 0.64786 % (at most 1), 4.53 mV at clkbuf_2_2_0_clk_regs (64.422, 121.23)
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rte_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold by mode and corner (ns):

=========  =========  =========
Mode       Setup      Hold
=========  =========  =========
func, SS   0.0055     0.0298
func, TT   0.0729     0.0147
func, FF   0.1049     0.0049
shift, SS  0.8336     0.0298
shift, FF  0.8927     0.0049
=========  =========  =========

The worst setup path runs from ``rst_n`` to
``u_list_mgr/u_queue/entry_valid[24]``, the worst hold path from
``node_data[432]`` to ``u_node_buf/g_entry[1].g_half[1].half_node[208]``.
The figures recorded in runs/signoff.csv: 450,829 um of wire, 46.26 mW,
39,878 timed endpoints. The mutant draw of this netlist caught 27 of 30
and 18 of 20 with the partition's extra bench (26 of 30 and 17 of 20 by
the design's own bench alone); its survivors are ``list_mgr.sv:247``, a
``list_queue`` ``entry_valid`` bit, ``chunk_allocator.sv:63``,
``part_ctrl.sv:271`` and ``part_ctrl.sv:125``. The bench figures in the
record are those of the bench at commit a5dcc37, before the split leaf
path.

The static drop is 0.648% on VDD at ``clkbuf_2_2_0_clk_regs`` and
0.475% on VSS, against 1%. The picture (runs/part_fix1.png) is drawn
by scripts/picture/route_png.tcl from 6_final.odb and reduced with
ImageMagick (``convert -resize 520x520 -colors 64``).

4. Left open
============

- The stage moved pins onto the reset's distribution nets, whose
  buffers drive other loads; the threshold-voltage stage then recovered
  setup. Moving a pin only onto a net with no other load than the next
  buffer of the chain would avoid that; it was not run.
- An endpoint whose slack rose above the target through earlier moves
  is still moved (``u_part_ctrl/done_valid``, 16.2 ps).
- Setup at SS is +5.5 ps and hold at FF +4.9 ps in sign-off: both are
  thin.
