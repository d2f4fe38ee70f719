.. =====================================================================
.. top-cts-3.rst
.. Top clock tree with taps and a planned trunk
.. =====================================================================

============================================
Top clock tree 3: taps, local trees, trunk
============================================

``make top-cts NUM_CORES=8`` on top placement 8 with the hooks of commit
b4ffa08 (16 minutes). The sinks go onto taps by 80 um square, clock
gates whose registers span more than 100 um are copied per square, the
builder builds only the local trees under the taps and gates, and
``flow/top/clock_trunk.tcl`` then places a trunk of buffers along the
channels from the clock port, with one shared delay line, timing every
tap to the registers' mean and every partition pin to it less the
partition's insertion delay (349.3 ps at SS). The tree is held
don't-touch through repair.

1. Result
=========

.. code-block:: text

   [INFO FLW-0411] 21 clock gate copies for registers far from their gate
   [INFO FLW-0410] 56 clock taps
   [INFO FLW-0412] 154 trunk buffers and a line of 36 delay buffers to 62 leaves, longest unbuffered route 70 um
   [INFO FLW-0413] 351 delay buffers in the trunk
   [INFO FLW-0408] u_part0/clk arrival 515.0 ps ...
   [INFO FLW-0408] u_part6/clk arrival 527.0 ps ...
   [INFO FLW-0416] 8370 registers: arrival -inf to 976.5 ps, 5th to 95th percentile 862.0 to 886.9 ps
   [INFO RSZ-0032] Inserted 5805 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   [WARNING FLW-0409] repair after the tree stopped: RSZ-0060
   STAGE 4_cts
   SETUP_SS -228.0 ps
   TNS_SS -73007.5 ps
   HOLD_FF -215.9 ps
   HOLD_SS -256.3 ps
   u_part6/node_data[133] (rte_part)    1657.50 1885.54 -228.04 (VIOLATED)
   CELLS 45248
   FLAVOUR SL   5460  12.1%

.. list-table:: Top clock trees on top placement 8, SS
   :header-rows: 1

   * - Figure
     - Clock tree 2 (branches)
     - Clock tree 3 (taps and trunk)
   * - Register arrivals
     - 445 to 1,261 ps
     - 862 to 887 ps (5th to 95th percentile)
   * - Partition pins against target
     - -1.7 to +15.4 ps
     - 515.0 to 527.0 ps for a target near 521 ps
   * - Setup WNS / TNS
     - -353.2 ps / -546.3 ns
     - -228.0 ps / -73.0 ns
   * - Hold WNS at FF
     - -398.7 ps (not repaired)
     - -215.9 ps (repair stopped at its bound)

2. Notes
========

- The mean in the trunk's own report reads -inf, as do the lowest
  register arrival: some register clock pin there has no rising
  arrival, and ``mean_arrival`` does not skip it. The taps and the
  partitions were balanced by their own leaf times, which are finite,
  but the partition target printed by FLW-0414 and FLW-0408 is not
  usable on this placement. Not fixed in this run.
- Setup misses are mostly the node bus to the partitions farthest from
  the notch (``u_part6``, ``u_part7``, ``u_part0``), with the 5% clock
  derate acting on some 870 ps of latency that the branches share only
  near the port.
- Hold misses are the ray and node inputs and shift paths; the repair
  stopped at 10% of the cells (5,805 hold buffers).
- 21 clock gate copies change the netlist; equivalence and scan checks
  have not yet run on it.

3. Global route
===============

``make top-route NUM_CORES=8`` started on this tree at 19:23 with the
settings of ``flow/top/route.mk`` (10 congestion iterations, no repair
on global-route parasitics). After ten extra iterations the router took
the non-default rules off 23 clock nets (GRT-0273) and began a second
round; it was stopped in that round's fifth iteration, 43 minutes in,
without a congestion report. The clock tree's database
(``4_cts.odb``) is kept for the next route.
