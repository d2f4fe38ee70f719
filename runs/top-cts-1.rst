.. =====================================================================
.. top-cts-1.rst
.. First clock-tree trials of the top on top placement 6
.. =====================================================================

==============================================
Top clock tree 1: two trials on placement 6
==============================================

Both trials ran ORFS's ``do-cts`` with ``NUM_CORES`` = 6 on top
placement 6, with the views of partition route 1. Neither reached the
end of its timing repair; both were stopped, and no clock-tree database
of the top is kept.

1. Partitions on the clock net
==============================

With the partitions' clock pins on the clock net, the builder made a
macro tree of the eight partitions and the clock gates, and balancing it
against the register tree inserted 3,662 delay buffers:

.. code-block:: text

   [INFO CTS-0036]  inserted 3662 delay buffers
    5863.96         network latency u_part4/clk
            14418.51 network latency u_leaf_arb/g_receiver[3].g_beat[3].beat_data[25]$_DFF_P_/CLK

2. Partitions hung on the register tree
=======================================

``flow/top/cts_setup.tcl`` now takes the partitions' clock pins off the
net before the tree, and ``flow/top/cts_repair.tcl`` connects each to the
ungated tree net whose arrival plus 0.5 ps a micron of wire comes
nearest the registers' mean arrival less the partition's insertion delay
(342.6 ps at SS, from its view).

.. code-block:: text

   [INFO CTS-0036]  inserted 118 delay buffers
   [INFO FLW-0408] u_part0 clock on clknet_2_1_1_clk: arrival 469.3 ps, 300.8 um away, target 623.9 ps (mean 966.5 less 342.6)
   [INFO FLW-0408] u_part6 clock on clknet_2_2_0_clk: arrival 362.9 ps, 475.8 um away, target 623.9 ps (mean 966.5 less 342.6)
    485.45         network latency u_leaf_arb/leaf_count[21]$_SDFFE_PP0P_/CLK
            1031.84 network latency u_part0/clk
   526.76 setup skew
   -479.66 hold skew

Latency fell from 5.9 to 14.4 ns to 0.49 to 1.37 ns, but the registers'
mean arrival is 966.5 ps, the registers spread over 780 ps, and the
partitions in the west column hang 300 to 476 um from the nearest tree
net, on unbuffered wire.

3. Diagnosis
============

The top's registers are spread along the channels and the notch band,
and the tree that the builder gives them is deep and unbalanced. The
partitions need a planned trunk: buffers placed in the channels and
strips beside each partition's clock pin, driven from an H-tree that the
top's own leaves share, with the top's registers brought together by the
ray intake and bus plans of top placement 6. Not done.
