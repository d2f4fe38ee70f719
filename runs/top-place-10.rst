.. =====================================================================
.. top-place-10.rst
.. Two placement trials against the top's congestion, neither kept
.. =====================================================================

======================================================
Top placement trials 10 and 11: emptier channels
======================================================

Both trials ran in a scratch checkout of commit 4b388bd with its own
build folder, on the synthesis of top placement 9 and the views of
partition route 3, six threads. They tried two ways to keep the top's
own cells out of the channels, where top placement 9 put them
(runs/top-grt-1.rst). Neither is in the flow; the record keeps what they
showed.

1. What both trials changed
===========================

- ``GPL_ROUTABILITY_DRIVEN = 0``. In top placement 9 the placer's
  routability mode found 55% of its tiles overflowed (the partitions'
  blocked layers) and inflated the cells by 0.3% in each of its rounds;
  the global placement stage took 2,302 s. Without it the stage took
  966 s (trial 10) and 1,118 s (trial 11).
- A scratch hook after global placement (``spill_move.tcl``): global
  placement stops at 10% overflow and left thousands of cells over the
  partitions and blocked channels, which the detailed placer then moved
  one search at a time. The hook moves each such cell to the nearest row
  segment with room for it below the placement density. On trial 10's
  database, 5,547 cells moved (longest 213 um) and detailed placement
  then took 5 s; a first version that ignored the room left in each
  segment piled the cells into the crossings, and detailed placement had
  not ended after five minutes.

2. Trial 10: channels closed
============================

The channel segments between partitions became hard placement blockages
with their rows cut; the crossings and a 12 um island in front of each
partition clock pin kept their rows.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 5864.23 (+19.12%)
   [INFO FLW-0472] 3348 cells outside the rows moved to the nearest row: 177376 um in all, longest 217.1 um
   [INFO RSZ-0038] Inserted 6652 buffers in 3452 nets.
   repair_timing, first row:   WNS -1718.128 ps, 5775 endpoints, worst u_part0/offer_children[21]
   repair_timing, iteration 1355: WNS -1272.109 ps (stopped)
   trial global route of the legalized placement before the repair:
   M2   97039   M3  38693   M4  34615   M6  251500   M7  10962
   Total overflow 441672, wirelength 3082992 um
   north strip and band 8993 of 20000 overflowed edges listed

With no repeaters in the channels, every partition pin's net runs from a
strip or a crossing; wire length doubled against top placement 9 (1.60
million um), the overflow moved to the strips and the band and grew to
441,672, and setup lost over a nanosecond.

3. Trial 11: channels at 10%, density 0.35
==========================================

The channels and crossings kept a partial blockage of 10% (as in the
channel trials of runs/top-grt-1.rst), the placement density fell from
0.60 to 0.35 to spread the cells in the strips and the band, and the
partial blockages were removed after global placement: with them in
place, detailed placement ran for over 20 minutes and was stopped; the
legalizer treats them as closed.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 5998.89 (+21.85%)
   [INFO FLW-0472] 2930 cells outside the rows moved to the nearest row: 51486 um in all, longest 83.8 um
   repair_timing, first row: WNS -1187.820 ps, 2035 endpoints, worst u_leaf_arb/out_skid[13]
   repair_timing, final:     WNS  -872.938 ps
   STAGE 3_place
   SETUP_SS -900.0 ps
   HOLD_FF -1.2 ps
   CELLS 40375

The trial global route of that placement (``flow/top/trial_grt.tcl``,
five congestion iterations):

.. code-block:: text

   M2   33182   M3  21292   M4  9341   M5  3997   M6  28678   M7  4221
   Total overflow 100711, wirelength 1969615 um
   north strip and band 12489 of 20000 overflowed edges listed
   over u_part7 2511, over u_part5 2164

The channels emptied as in the earlier channel trials, and the overflow
moved to the north strip and the band along the notch, where the units
of the band now spread over more rows and more wire.

4. Conclusion
=============

Setup at placement, against top placement 9's +0.1 ps, tells against
both: the top's paths from the partitions' pins to its units cannot
stretch further than top placement 9 let them. Turning off the
routability mode and moving stray cells into the rows shortened the
placement, but neither was tried alone on top placement 9's set-up, so
their effect there on timing and congestion is not known.
