.. =====================================================================
.. interface.rst
.. Ports, records and registers of rte_top
.. =====================================================================

=========================
Bigeye-RTE interface
=========================

Bigeye-RTE takes a batch of up to 2,048 rays from the ray dispatcher,
walks a four-wide bounding volume hierarchy held in the neighbouring node
cache, and returns one record for every ray that reaches a leaf box. This
document gives what is seen at the ports of ``rte_top``. It is complete
enough to write a testbench and a reference model from, and nothing inside
the engine is needed for that.

1. Conventions
==============

Every port is synchronous to the rising edge of ``clk``. Every stream uses
valid/ready, and a transfer takes place at a rising edge at which both
valid and ready are high. Once the engine raises an output valid, it holds
valid and the data stable until the transfer. The engine never makes an
output valid depend on the ready of the same stream in the same cycle.
An input may make valid depend on ready, and may withdraw valid or change
its data before the transfer. Only the transfer counts.

Floating-point fields are IEEE 754 binary32 (fp32). Unused bits of a
record are zero on output and ignored on input. Bit 0 is the least
significant bit.

2. Ports
========

The ports are listed below by interface.

+-------------------+-----------+------+-----+---------------------------------------+
| Port              | Direction | Bits | Grp | Function                              |
+===================+===========+======+=====+=======================================+
| ``clk``           | in        | 1    | --  | Clock, 1.0 GHz                        |
+-------------------+-----------+------+-----+---------------------------------------+
| ``rst_n``         | in        | 1    | --  | Synchronous reset, active low         |
+-------------------+-----------+------+-----+---------------------------------------+
| ``ray_in_valid``  | in        | 1    | R   | Ray input record valid                |
+-------------------+-----------+------+-----+---------------------------------------+
| ``ray_in_ready``  | out       | 1    | R   | Ray input record accepted             |
+-------------------+-----------+------+-----+---------------------------------------+
| ``ray_in_data``   | in        | 256  | R   | Ray record or configuration packet    |
+-------------------+-----------+------+-----+---------------------------------------+
| ``node_req_valid``| out       | 1    | Q   | Node request valid                    |
+-------------------+-----------+------+-----+---------------------------------------+
| ``node_req_ready``| in        | 1    | Q   | Node request accepted by the cache    |
+-------------------+-----------+------+-----+---------------------------------------+
| ``node_req_addr`` | out       | 32   | Q   | Node pointer                          |
+-------------------+-----------+------+-----+---------------------------------------+
| ``node_rsp_valid``| in        | 1    | S   | Node response valid                   |
+-------------------+-----------+------+-----+---------------------------------------+
| ``node_rsp_ready``| out       | 1    | S   | Node response accepted                |
+-------------------+-----------+------+-----+---------------------------------------+
| ``node_rsp_data`` | in        | 512  | S   | Node                                  |
+-------------------+-----------+------+-----+---------------------------------------+
| ``leaf_out_valid``| out       | 1    | L   | Output record valid                   |
+-------------------+-----------+------+-----+---------------------------------------+
| ``leaf_out_ready``| in        | 1    | L   | Output record accepted                |
+-------------------+-----------+------+-----+---------------------------------------+
| ``leaf_out_data`` | out       | 64   | L   | Output record                         |
+-------------------+-----------+------+-----+---------------------------------------+
| ``scan_en``       | in        | 1    | T   | Scan shift enable                     |
+-------------------+-----------+------+-----+---------------------------------------+
| ``scan_mode``     | in        | 1    | T   | Scan mode                             |
+-------------------+-----------+------+-----+---------------------------------------+
| ``scan_in``       | in        | 8    | T   | Scan chain inputs                     |
+-------------------+-----------+------+-----+---------------------------------------+
| ``scan_out``      | out       | 8    | T   | Scan chain outputs                    |
+-------------------+-----------+------+-----+---------------------------------------+

In functional operation ``scan_en`` and ``scan_mode`` are low and
``scan_in`` is ignored. Scan chains are stitched in the layout, so the RTL
drives ``scan_out`` low.

3. Ray input records
====================

A record on ``ray_in_data`` carries its type code in bits 255 to 252.
The type codes are listed below.

+------+------------------+-----------------------------------------------+
| Code | Record           | Effect                                        |
+======+==================+===============================================+
| 1    | Ray              | Loaded into the batch                         |
+------+------------------+-----------------------------------------------+
| 2    | Register write   | Writes a configuration register               |
+------+------------------+-----------------------------------------------+
| 3    | Batch end        | Starts traversal of the rays loaded so far    |
+------+------------------+-----------------------------------------------+
| 4    | Status request   | Emits one status record                       |
+------+------------------+-----------------------------------------------+
| else | Reserved         | Accepted and discarded                        |
+------+------------------+-----------------------------------------------+

The ray record has the following fields.

+-----------+------------------+---------------------------------------------+
| Bits      | Field            | Format                                      |
+===========+==================+=============================================+
| 31:0      | Origin x         | fp32, finite                                |
+-----------+------------------+---------------------------------------------+
| 63:32     | Origin y         | fp32, finite                                |
+-----------+------------------+---------------------------------------------+
| 95:64     | Origin z         | fp32, finite                                |
+-----------+------------------+---------------------------------------------+
| 127:96    | Inverse dir. x   | fp32, may be infinite                       |
+-----------+------------------+---------------------------------------------+
| 159:128   | Inverse dir. y   | fp32, may be infinite                       |
+-----------+------------------+---------------------------------------------+
| 191:160   | Inverse dir. z   | fp32, may be infinite                       |
+-----------+------------------+---------------------------------------------+
| 223:192   | t-max            | fp32, finite or +infinity                   |
+-----------+------------------+---------------------------------------------+
| 251:224   | Ray ID           | 28-bit unsigned, returned in leaf records   |
+-----------+------------------+---------------------------------------------+
| 255:252   | Type             | 1                                           |
+-----------+------------------+---------------------------------------------+

An fp32 field whose exponent field is 255 is taken as an infinity of its
sign, whatever its fraction, so a NaN inverse direction acts as an
infinite one. An infinite origin or a NaN t-max gives an unspecified set
of hits, but the batch still completes.

The register write packet carries the data in bits 31 to 0 and the
register address in bits 39 to 32. The batch end and status request
packets carry no fields.

4. Configuration registers
==========================

The registers below are written by register write packets and are cleared
to their reset values by ``rst_n``. They cannot be read back, except for
the sensor fields, which return in the status record. A write to an
address that is not listed is discarded.

+------+----------------+--------+-----------+------------------------------------------------+
| Addr | Register       | Bits   | Reset     | Function                                       |
+======+================+========+===========+================================================+
| 0x00 | ``ROOT_PTR``   | 31:0   | 0         | Pointer of the root node, read at batch start  |
+------+----------------+--------+-----------+------------------------------------------------+
| 0x01 | ``BATCH_SIZE`` | 11:0   | 2048      | Ray count that starts the batch                |
+------+----------------+--------+-----------+------------------------------------------------+
| 0x02 | ``MAX_VISITS`` | 2:0    | 4         | Node visits in flight (throttle)               |
+------+----------------+--------+-----------+------------------------------------------------+
| 0x03 | ``SENSOR``     | 0      | 0         | Sensor enable                                  |
|      |                +--------+-----------+------------------------------------------------+
|      |                | 15:8   | 0x80      | Sensor trim                                    |
|      |                +--------+-----------+------------------------------------------------+
|      |                | 21:16  | 0x20      | Droop alarm threshold                          |
+------+----------------+--------+-----------+------------------------------------------------+

A ``BATCH_SIZE`` of 0 or above 2048 counts as 2048, and a ``MAX_VISITS``
of 0 or above 4 counts as 4. The other bits of a written word are
ignored. A write takes effect for the record that follows it.

5. Batches
==========

5.1 Loading
-----------

The engine is idle after reset, with ``ray_in_ready`` high. Ray records
are numbered from 0 within a batch. Ray k is stored in partition
(k + (k >> 3) + (k >> 6)) mod 8 at slot k >> 3, so each partition holds
one ray of every slot up to the batch size. Configuration packets and
status requests may arrive between rays and do not count as rays.

The batch starts when the ray count k is at or above ``BATCH_SIZE`` after
a ray is accepted, or when a batch end packet arrives with k above 0. A batch
end packet with k equal to 0 produces a batch-done record with zero
counts and no traversal, so a batch end that follows a full batch does
not start a second, empty one.

``ray_in_ready`` is low from the cycle after the record that starts the
batch until the batch-done record has been transferred, and after a batch
end packet with k equal to 0 until its batch-done record has been
transferred. It is also low for a few cycles after each register write
and each status request. The engine holds at most eleven status records
that have not been transferred, and ``ray_in_ready`` stays low after the
eleventh until one of them has been transferred. A testbench must not
rely on the exact number of cycles.

5.2 Traversal
-------------

The rays of slots 64g to 64g + 63 in every partition (rays 512g to
512g + 511) form root group g, so a batch of k rays has ceil(k / 512)
root groups. The root is visited once for each group. A visit of a node
tests every ray of the visit against the node's four child boxes, by the
test in section 7.

* A ray that hits the box of a leaf child produces one leaf record.
* The rays of a visit that hit the box of an internal child form one visit
  of that child, one level deeper, in the same traversal.
* An empty child, or a child of reserved type, is never hit.

The root is at level 0 and the deepest level is 15. The internal children
of a level-15 node are not visited. For each visit of a level-15 node and
each internal child that some ray of the visit hits, the engine emits one
depth error record with the child's pointer.

The visits, and so the node requests, follow from the rays, the tree and
the box test alone. The node requests of a batch are therefore one
request for each visit, and their number and pointers are fixed. Their
order is free, except that a child's request follows its parent's
response. The engine prefers the deepest pending visit, and keeps at most
``MAX_VISITS`` visits in flight.

5.3 Completion
--------------

When every visit has completed and every leaf record of the batch has been
transferred, the engine emits one batch-done record and raises
``ray_in_ready`` again. The next batch then starts loading from ray 0.

6. Node requests and responses
==============================

The engine sends the node pointer on ``node_req_addr``. The node cache
answers every request with one node on ``node_rsp_data``, in request
order, and may take any number of cycles. The engine never has more than
three requests outstanding, where a request is outstanding from its
transfer until its response is transferred. The cache may therefore hold
``node_rsp_valid`` high for as long as ``node_rsp_ready`` is low, with at
most three responses waiting.

A node has the following fields.

+-----------+------------------------+----------------------------------------------+
| Bits      | Field                  | Format                                       |
+===========+========================+==============================================+
| 31:0      | Origin x               | fp32, finite                                 |
+-----------+------------------------+----------------------------------------------+
| 63:32     | Origin y               | fp32, finite                                 |
+-----------+------------------------+----------------------------------------------+
| 95:64     | Origin z               | fp32, finite                                 |
+-----------+------------------------+----------------------------------------------+
| 103:96    | Scale exponent x       | 8-bit unsigned, scale 2^(e - 127)            |
+-----------+------------------------+----------------------------------------------+
| 111:104   | Scale exponent y       | as x                                         |
+-----------+------------------------+----------------------------------------------+
| 119:112   | Scale exponent z       | as x                                         |
+-----------+------------------------+----------------------------------------------+
| 311:120   | Child planes           | 48 bits a child, child c from bit 120 + 48c  |
+-----------+------------------------+----------------------------------------------+
| 319:312   | Child types            | 2 bits a child, child c at bits 313+2c:312+2c|
+-----------+------------------------+----------------------------------------------+
| 447:320   | Child pointers         | 32 bits a child, child c from bit 320 + 32c  |
+-----------+------------------------+----------------------------------------------+
| 511:448   | Reserved               | Ignored                                      |
+-----------+------------------------+----------------------------------------------+

The 48 bits of child c hold six 8-bit unsigned planes, from its lowest
byte up: low x, low y, low z, high x, high y, high z. The child's box on
axis a spans origin_a + s_a * low_a to origin_a + s_a * high_a, where
s_a = 2^(e_a - 127). A child type is 0 for empty, 1 for internal, 2 for
leaf and 3 reserved (treated as empty). The pointer of an internal child
is the address of its node, and the pointer of a leaf child is returned
in the leaf record.

7. Box test
===========

7.1 Reduced precision
---------------------

The box test computes in a reduced-precision format (RP) of 20 bits: a
sign, an 8-bit biased exponent e and an 11-bit fraction f, which is a
12-bit significand with its hidden bit. Its values are the following.

+-------------+----------------------------------------------+
| Exponent    | Value                                        |
+=============+==============================================+
| 0           | Zero (sign and fraction 0)                   |
+-------------+----------------------------------------------+
| 1 to 254    | (-1)^sign * 2^(e - 127) * (1 + f / 2048)     |
+-------------+----------------------------------------------+
| 255         | Infinity of the sign (fraction 0)            |
+-------------+----------------------------------------------+

RD(x) is the greatest RP value at most x, and RU(x) the least RP value
at least x, where x is the exact result of an operation. Both are taken
over the RP values above, with these cases stated in full:

* x above MAXF (exponent 254, fraction 2047): RD gives MAXF, RU gives
  +infinity. Below -MAXF, RD gives -infinity and RU gives -MAXF.
* 0 < x < 2^-126: RD gives zero and RU gives 2^-126. For
  -2^-126 < x < 0, RD gives -2^-126 and RU gives zero.
* A product with an exact zero operand is zero, even when the other
  operand is infinite. The sum of an infinity and a finite value is that
  infinity.

fp32 inputs are taken at their exact values, subnormals included. Zero is
unsigned in every comparison.

7.2 Per ray and node
--------------------

For each axis a, with ray origin o_a, inverse direction i_a, node origin
n_a and scale exponent e_a, the engine computes:

#. inf_a, true when the exponent field of i_a is 255.
#. v_a = i_a, or +1 or -1 by the sign of i_a when inf_a is true.
#. d_lo = RD(n_a - o_a) and d_hi = RU(n_a - o_a), from the exact
   difference.
#. When the sign bit of i_a is 0: off_lo = RD(d_lo * v_a) and
   off_hi = RU(d_hi * v_a). Otherwise off_lo = RD(d_hi * v_a) and
   off_hi = RU(d_lo * v_a).
#. sc_lo = RD(2^(e_a - 127) * v_a) and sc_hi = RU(2^(e_a - 127) * v_a).

The ray also gives tmax_hi = RU(t-max).

7.3 Per ray and child
---------------------

For each axis a, the near plane qn is the low plane and the far plane qf
the high plane when the sign bit of i_a is 0, and the other way round
when it is 1. Then:

#. pn = RD(qn * sc_lo) and pf = RU(qf * sc_hi), with qn and qf as
   unsigned integers.
#. tn_a = RD(off_lo + pn) and tf_a = RU(off_hi + pf).

An axis with inf_a true admits the child when tn_a <= 0 and tf_a >= 0,
and rejects it otherwise. An admitting axis then takes no further part.
For the other axes:

* tnear = max(0, tn_a over those axes)
* tfar = min(tmax_hi, tf_a over those axes)

The ray hits the child when the child is internal or leaf, no infinite
axis rejects it, and tnear <= tfar.

Every bound is rounded outward, so a ray that meets the exact box within
[0, t-max] is never missed, and a ray on a slab's plane, parallel to it,
is a hit. The test may report hits that the exact test would not.

8. Output records
=================

An output record carries its type code in bits 63 to 60. The records are
listed below.

+------+------------------+-------------------------------------------------------------+
| Code | Record           | Fields                                                      |
+======+==================+=============================================================+
| 1    | Leaf hit         | 59:32 ray ID, 31:0 leaf pointer                             |
+------+------------------+-------------------------------------------------------------+
| 2    | Batch done       | 43:32 rays in the batch, 31:0 leaf hit records of the batch |
+------+------------------+-------------------------------------------------------------+
| 3    | Status           | 9:0 temperature, 15:10 droop code, 16 alarm, 17 enable      |
+------+------------------+-------------------------------------------------------------+
| 4    | List overflow    | Reserved, never emitted (section 10)                        |
+------+------------------+-------------------------------------------------------------+
| 5    | Depth error      | 31:0 pointer of the internal child that was not visited     |
+------+------------------+-------------------------------------------------------------+

The status record gives the sensor outputs as captured in the cycle in
which the status request was accepted or later, and the enable as
written. Its temperature, droop code and alarm are zero while the sensor
is disabled.

9. Ordering
===========

Requests that can meet on one resource are resolved as follows.

+-------------------------------------------+---------------------------------------------------+
| Case                                      | Outcome                                           |
+===========================================+===================================================+
| Leaf records of one batch                 | Order free                                        |
+-------------------------------------------+---------------------------------------------------+
| Leaf or depth error records against the   | Every record of the batch precedes its            |
| batch-done record                         | batch-done record                                 |
+-------------------------------------------+---------------------------------------------------+
| Status records                            | In the order of the requests, after every record  |
|                                           | of earlier batches                                |
+-------------------------------------------+---------------------------------------------------+
| Register write against the next record    | The write takes effect for that record            |
+-------------------------------------------+---------------------------------------------------+
| Node requests of one batch                | Order free, a child after its parent's response   |
+-------------------------------------------+---------------------------------------------------+
| Two appends to one list bank in one cycle | Both kept, order free (not visible at the ports)  |
+-------------------------------------------+---------------------------------------------------+
| Offer and visit completion in one cycle   | Both taken, order free (not visible at the ports) |
+-------------------------------------------+---------------------------------------------------+

10. Resources
=============

Each partition holds 64 lists of at most 64 rays, and the engine holds 64
visits, pending or in flight. A visit is admitted only when a depth-first
traversal from the resulting state still fits (specification, section
Admission), so lists never run out and the list overflow record is not
emitted.

11. Droop alarm
===============

While the sensor's alarm output is high, no partition issues a ray to the
box test, from at most four cycles after the alarm rises. Rays issued
before still complete, and their leaf records still leave. Loading, node
requests and output records continue, and responses are taken until every
partition holds two nodes of visits that have not completed. The alarm has
no other effect, so a batch run under alarm gives the same records as one
without. A batch waits as long as the alarm stays high. ``SENSOR`` can be
written only between batches, so a threshold of 0 with the sensor enabled
stops every batch until reset.

12. Reset
=========

``rst_n`` is synchronous and active low. It must be held low for at least
8 consecutive rising edges of ``clk``. The node cache shares it, and
drops every request that it holds for this engine.

* Reset takes effect at the first rising edge that samples ``rst_n`` low.
  A transfer at that edge completes and is then discarded.
* From that edge on, ``ray_in_ready``, ``node_rsp_ready``,
  ``node_req_valid`` and ``leaf_out_valid`` are low.
* They stay low in the three cycles that follow the first edge that
  samples ``rst_n`` high again. ``ray_in_ready`` is high in the fourth.
* Reset empties the batch, clears the configuration registers and drops
  every record not yet transferred.

13. Timing
==========

The port budgets below are given as the delay outside the engine, counted
from the clock edge at the engine's registers. Each budget applies to the
ready signal of its interface too.

+----------------------+---------------+----------------+
| Interface            | Input (ns)    | Output (ns)    |
+======================+===============+================+
| Ray input            | 0.50          | 0.50           |
+----------------------+---------------+----------------+
| Node request         | 0.40          | 0.40           |
+----------------------+---------------+----------------+
| Node response        | 0.38          | 0.38           |
+----------------------+---------------+----------------+
| Leaf output          | 0.45          | 0.45           |
+----------------------+---------------+----------------+
| ``rst_n``            | 0.50          | --             |
+----------------------+---------------+----------------+
| Scan                 | 40% of period | 40% of period  |
+----------------------+---------------+----------------+
