.. =====================================================================
.. top-cts-2.rst
.. Top clock tree with buffered partition branches, first full pass
.. =====================================================================

===========================================================
Top clock tree 2: partition branches, setup-only repair
===========================================================

The top's register tree is built by ``clock_tree_synthesis`` with
``-balance_levels``, a buffer at least every 60 um and three buffer
sizes (``flow/top/cts.mk``). The partitions' clock pins are held out of
it, and ``flow/top/clock_branches.tcl`` then gives each column of
partitions a branch of buffers placed along the channels from the clock
port, with delay buffers that bring the pin's arrival to the registers'
mean less the partition's insertion delay. Three runs were made at
``NUM_CORES`` = 6 or 8.

1. Runs
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Repair after the tree
     - Outcome
   * - Placement 7
     - setup and hold, hold buffers bounded at 10% of the cells
     - stopped with ``RSZ-0060`` (Max buffer count reached) after 5,592
       hold buffers, hold still -192.5 ps
   * - Placement 8
     - the same, the bound caught
     - stopped by hand after 10 minutes of hold repair: 612 buffers,
       worst hold -239.6 ps at ``u_ray_intake/port_data_q[118]/SI``
       unchanged
   * - Placement 8
     - setup only, at most 40 passes
     - completed; its global route (10 congestion iterations, then a
       second round after GRT-0273 took the non-default rules off 25
       clock nets) was stopped after 25 minutes, unfinished, once the
       trunk of section 3 was ready

2. Result on placement 8
========================

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 112 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2570 sinks.
   [INFO CTS-0036]  inserted 203 delay buffers
   [INFO FLW-0422] register tree behind 11 delay buffers: mean arrival 1060.1 ps, partition pin target 710.9 ps
   [INFO FLW-0408] u_part0/clk u_part3/clk on clkbranch_0: 626 um, 13 buffers and 13 delay buffers, arrival 726.6 ps, target 720.3 ps, error +6.4 ps
   [INFO FLW-0408] u_part2/clk u_part5/clk on clkbranch_2: 278 um, 6 buffers and 25 delay buffers, arrival 718.7 ps, target 720.3 ps, error -1.6 ps
   [INFO FLW-0408] u_part7/clk on clkbranch_4: 958 um, 20 buffers and 1 delay buffers, arrival 735.7 ps, target 720.3 ps, error +15.4 ps
    444.81         network latency u_ray_column2/column_data[80]$_DFF_P_/CLK
           1261.31 network latency u_level_sched/queue_head[14][1]$_DFFE_PP_/CLK
    617.25 setup skew
   STAGE 4_cts
   SETUP_SS -353.2 ps
   TNS_SS -546306.9 ps
   HOLD_FF -398.7 ps

The partitions' branches land within 15.4 ps of their target, but the
top's own registers spread from 445 to 1,261 ps. The worst setup paths
end at partition pins (``offer_entry``, ``node_data``) and clock-gate
enables in ``level_sched`` and ``node_fetch``, whose launch registers
sit late on the tree.

3. Diagnosis
============

The builder gives the 112 clock gates a macro tree of their own and
delays the whole register tree behind them, and the local trees under
gates in ``level_sched`` (64 pointer-row gates) come out deepest. The
fix under way builds local trees under taps and gates only
(``-clk_nets``) and a trunk to the taps and partitions afterwards
(commit b4ffa08, top clock tree 3). Hold is not repaired in this pass.
