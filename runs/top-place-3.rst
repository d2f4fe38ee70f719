.. =====================================================================
.. top-place-3.rst
.. Top placement on the partition's own views
.. =====================================================================

===================================================
Top placements 3 and 4: on the partition's views
===================================================

With the partition's east pins on M4 alone, ``place_macro`` puts every
partition on the top's tracks and MPL-0005 is gone. Both runs used
``make top-place check-floorplan-top`` with ``NUM_CORES`` = 4.

- Placement 3: top RTL of commit c5a42f6, views of partition placement 6.
- Placement 4: top RTL of commit af4b787 (``leaf_out_ready`` behind a
  skid register, the offered entry read through a one-hot copy), views of
  partition clock tree 3 (``4_cts``), whose clock pin carries two buffer
  inputs instead of the whole unbuffered clock net.

.. image:: top_place.png

1. Result
=========

+---------------------------------+-----------------+-----------------+
| Figure                          | Placement 3     | Placement 4     |
+=================================+=================+=================+
| WNS at SS                       | -139.4 ps       | -152.7 ps       |
+---------------------------------+-----------------+-----------------+
| TNS at SS                       | -18.2 ns        | -10.7 ns        |
+---------------------------------+-----------------+-----------------+
| Worst hold at FF                | -0.2 ps         | -0.2 ps         |
+---------------------------------+-----------------+-----------------+
| Top's own cells                 | 34,095          | not counted     |
+---------------------------------+-----------------+-----------------+
| Threshold flavours              | LVT 47.5%, RVT  | not counted     |
|                                 | 41.9%, SLVT     |                 |
|                                 | 10.6%           |                 |
+---------------------------------+-----------------+-----------------+
| Floorplan check                 | 21 of 21        | 21 of 21        |
+---------------------------------+-----------------+-----------------+

Placement 3's trial global route (three congestion iterations, run
outside make) overflowed by 431,747 at 12.5% usage, M3 worst; the
overflowed cells have no capacity and lie over the partitions, which
block M1 to M6, so only M7 crosses them.

.. code-block:: text

   STAGE 3_place
   SETUP_SS -152.7 ps
   TNS_SS -10689.0 ps
   leaf_out_valid (output)               520.00  672.69 -152.69 (VIOLATED)
   u_ray_intake/ready_q$_SDFF_PN0_/D     939.27 1070.88 -131.61 (VIOLATED)
   FLOORPLAN PASS

2. Diagnosis
============

Placement 3 missed from ``leaf_out_ready`` through the grant into the
partitions' slot pointers (-139.4 ps) and from the offered entry's select
into the pointer table (-112.1 ps); both left the worst paths in
placement 4. What remains is distance: the placer puts ``leaf_arb`` in the
middle of the eight leaf links, 350 um from its west-edge port, and
``ray_intake`` away from the south edge. ``leaf_out_valid`` is the AND of
the output count and the reset stage, driven across 370 ps of buffered
wire, and ``ready_q`` decodes the incoming record's type through five
cells and 140 ps of wire. Moving ``leaf_arb`` into the west strip (tried
in placement 3's session) stretched partition 5's leaf link to about
500 um and gave -839.6 ps after repair, so the floorplan's west-strip
placement of ``leaf_arb`` does not hold.

3. Next
=======

Not done in these runs: ``leaf_out_valid`` from a register of its own, the
incoming record registered before ``ray_intake`` decodes it, a leaf
receiver beside each partition with only the output stage at the west
edge, and routing guidance through the channels for global routing.
