.. =====================================================================
.. top-cts-13.rst
.. Top clock tree 13 and global route of top placement 27
.. =====================================================================

=====================================================================
Top clock tree 13 and its global route (top placement 27)
=====================================================================

The flow's clock tree and global route ran on top placement 27
(runs/top-place-27.rst) in the clean clone of the record build:
``make top-cts NUM_CORES=8`` at commit 9747ba4 and ``make top-grt
NUM_CORES=8`` after it. The clock tree's hooks aim each partition clock
pin at the top registers' mean arrival less the partition's mean
register arrival written beside its views (295.7 ps at SS, 181.5 ps at
FF, partition fix 1). No detailed route followed: the global route
overflows and setup misses by 300 ps (section 4).

1. Runs
=======

The stage stopped twice before it completed:

- At commit 1c47fc0 (with 85829bb) the legalization after the tree's
  repair stopped the stage: 27 cells beside the node register copies,
  most of them the placement's wire buffers of the node response bus in
  channel V2, found no site within the default reach of 27 um
  (DPL-0036).
- Commit 113fe25 repeats a failed legalization with the placement's
  reach, taken from DETAIL_PLACEMENT_ARGS, which the clock tree stage
  does not receive; the stage stopped on the missing variable.
- Commit 9747ba4 gives the reach (2,000 by 400 um) in the script; the
  repeat placed the 24 cells that the first pass left (FLW-0491), and
  the stage completed in 9 min 22 s.

2. Clock tree
=============

The table below gives the tree's figures from its messages.

=========================================  =============================
Figure                                     Clock tree 13
=========================================  =============================
Clock taps                                 58
Trunk buffers                              216, and 42 delay buffers
                                           to 65 leaves
Delay buffers in the trunk                 499
Registers' mean arrival (FLW-0414)         908.1 ps at SS, 567.1 ps at FF
Partition pin target                       612.4 ps at SS, 385.6 ps at FF
Partition pins against target              -0.0 to +11.2 ps at SS,
                                           +1.7 to +36.1 ps at FF
Register arrival with the late derate      909.9 to 1,028.0 ps, 5th to
(FLW-0416)                                 95th percentile 964.0 to
                                           984.9 ps
Setup right after the tree                 -369.7 ps, 444 endpoints
After the setup repair                     -126.4 ps, 229 endpoints
Hold endpoints before the hold repair      8,933 (-138.9 ps, TNS
                                           -67.1 ns at the repair's corner)
Hold buffers                               7,499 (the bound of a fifth of
                                           the cells)
Cells after the tree                       55,062
=========================================  =============================

The stage report on 4_cts.odb (``flow/top/report_stage.tcl``) reads:

=====================  ==================
Figure                 Clock tree 13
=====================  ==================
Setup at SS            -127.7 ps
TNS at SS              -20.3 ns
Hold at FF             -89.8 ps
Hold at SS             -111.5 ps
=====================  ==================

The worst setup endpoints are the leaf port's clock gate enables and
``leaf_out_valid`` (-127.7 to -118.7 ps), column 0's ``push_record``
(-126.7 ps), the sensor's ``threshold``, ``trim`` and ``en`` pins
(-104.0 to -78.9 ps) and copy 0's ``node_valid`` (-93.3 ps). The hold
misses at FF are the ray pin stage's registers (-89.8 ps).

3. Why the inputs miss hold
===========================

An own session on 4_cts.odb (the flow's constraints with the clock
propagated, placement parasitics) gives the hold paths of two input
registers:

.. code-block:: text

   corner fast: ray_in_data[248] -> u_ray_intake/stage_data_q[248]/D
     input external delay at 533.9 ps (the SDC's mean register arrival)
     data arrival 567.8 ps, two hold buffers and the input buffer
     capture clock 637.5 ps, hold time 6.8 ps         slack  -84.5 ps
   corner slow: scan_in[5] -> u_ray_intake/batch_rays[10]/SI
     input external delay at 845.5 ps, data arrival 884.2 ps
     capture clock 977.0 ps, hold time 6.9 ps          slack -107.8 ps

The port budgets count from the registers' mean arrival, and for hold
the SDC's derates take 5% off that arrival and add 5% to the capture
clock. With some 900 ps of clock latency at SS that alone is about
90 ps, so every input register whose hold path is short misses by
nearly that much, however well the tree is balanced. The hold repair
worked through such endpoints one buffer at a time and reached its
bound of 7,499 buffers with ``batch_rays[10]``'s scan input still at
-111.8 ps. The clock latency of the top, not the balance of its tree,
decides these misses.

The latency follows from the farthest partition. A walk of the clock
net on 4_cts.odb from each partition's clock pin back to the port
(placed by the pin placer at (543.5, 409.1) um, east of the array)
passes 21 BUFx12f buffers to ``u_part0`` at the array's far corner, and
28 to ``u_part2`` and ``u_part5``, the nearer ones, whose extra stages
are the trunk's delay buffers. The partition pins are aimed at 612.4 ps
and the partition's own tree adds 295.7 ps, so every register of both
levels is clocked at some 908 ps at SS.

4. Global route
===============

The flow's global route (five congestion iterations) took 7 min 45 s
of the stage's 11 min 35 s:

=============================  ================  ==================
Figure                         Top route 10      Clock tree 13
=============================  ================  ==================
Overflow, M2 to M5             3,536             1,570
Overflow, M6                   6,283             10,617
Overflow, M7                   3,086             6,580
Overflow, total                12,905            18,767
Setup after global route       -191.3 ps         -300.1 ps
=============================  ================  ==================

Top route 10's column is that of its second global route, with M6 and
M7 at full capacity (runs/top-route-10.rst).

5. Where the route overflows
============================

Two trial routes of placement 27's database (``flow/top/trial_grt.tcl``,
four threads), before the tree, count the overflowed gcell edges by
region:

=========================  ==================  ===================
Region                     5 iterations        15 iterations
=========================  ==================  ===================
Over ``u_part4``           8,446               3,774
Over ``u_part5``           3,462               2,933
Over ``u_part3``           518                 176
Channel V2                 275                 439
Over ``u_part1``           249                 9
Over ``u_part7``           177                 48
Corner square              84                  88
Channel H2                 64                  41
Total overflow             17,462              10,216
Run time                   7 min 42 s          53 min 6 s
=========================  ==================  ===================

Ten more iterations take 41% off the overflow in seven times the time,
and leave it above 10,000. Over ``u_part4`` 4,531 of the overflowed
horizontal edges have a capacity of 0, in a region from 240 to 300 um
in x and 240 to 330 um in y, the partition's middle, where its own M6
wires over the list SRAMs stand in its abstract beside its M6 supply
straps. The nets most often named there (tracing each through its
buffers to its ends) run from the node response pins on the notch's
faces to the flops of node register copy 0 in channel V1, at 277 to
291 um in y: they cross ``u_part4`` at the height of copy 0, where the
partition leaves no horizontal track. The heaviest 50 um squares are
(350, 250) and (350, 300) um, channel V2 beside copy 1, and (250, 250)
um over ``u_part4``.

A trial tests that reading. A scratch session took placement 27's
database, removed the 2,411 buffers on the nets into copy 0's flops and
moved copy 0's 899 cells 55 um up, to the height where ``u_part4``'s M6
is open again, and legalized them; a control removed the same buffers
without the move. Both were routed by ``flow/top/trial_grt.tcl`` (five
iterations, four threads):

=========================================  ============  ============
Figure                                     Control       Copy 0 moved
=========================================  ============  ============
Overflow, M6                               10,302        5,959
Overflow, M7                               3,819         4,202
Overflow, total                            14,805        10,771
Overflowed edges over ``u_part4``          7,720         4,781
Horizontal edges of capacity 0 in the      4,155         1,989
region above
=========================================  ============  ============

The move takes 27% off the overflow and leaves 10,771. The nets still
crossing the region are the response nets' branch between the two
copies (unbuffered, each response bit feeds both) and copy 1's
``node_data`` to the middle column's partitions. The trial says nothing
of the node bus's timing, which the move would change by the 55 um.

6. Not done
===========

- No detailed route: the global route overflows by 18,767 and setup
  misses by 300.1 ps.
- The clock latency of some 900 ps at SS, which sets the input hold
  misses, was not reduced.
- Copy 0 was moved only in the trial above, and the partition was not
  routed again without its own M6 signals; the node bus's timing would
  change with either.
