.. =====================================================================
.. top-place-13.rst
.. Top placement 13 and clock tree 8: ideal-clock latency of the
.. partitions, long-wire buffers, repair after the tree
.. =====================================================================

=========================================================
Top placement 13 and top clock tree 8 (trials F and F2)
=========================================================

Both trials restart from top placement 12's legalized cells
(``3_4_place_resized.odb``, runs/top-place-12.rst) and rerun the
placement's repair (``3_5_place_dp``), the clock tree and, for F2, the
flow's global route, with three threads, in a checkout of its own. The
hooks are those of the commit that adds this record. Top clock tree 7's
detailed route was running beside them.

1. Diagnosis on top clock tree 7
================================

Read from ``4_cts.odb`` of top clock tree 7 in an OpenSTA session with
the tree's M5 clock wires (``set_wire_rc -clock -layer M5``):

.. code-block:: text

   worst slack max -364.6
   worst slack min -140.4
   place28287/Y (BUFx6f_ASAP7_75t_SL)  3 loads  128.0 fF  slew 2142.4  wire 715.7 ps  u_part0/node_data[225]
   u_ray_intake/load_data[189]$_DFF_P_/CLK  slew 393.6  wire 130.5 ps
   u_node_fetch/u_response_gate/u_icg_copy6/SE  limit 320.0  slew 2062.5
   u_ray_intake/u_port_gate/u_icg/ENA           limit 320.0  slew  885.4

Four causes, each with its fix in this trial:

- **Buffer removal after the tree.** The repair's first move,
  UnbufferMove, took out ``place28286``, which split ``node_data[225]``
  between partitions 0, 1 and 2; the net was left at 128 fF and
  2,142 ps of slew. The repair after the tree now runs with
  ``-skip_buffer_removal`` (``flow/top/cts_repair.tcl``).
- **Unbuffered enables of the clock gates' copies.** The copies are made
  after the placement's own repair, so their ENA and SE nets had no
  buffers, and the first setup miss after the tree was a copy's enable
  at -687 ps (``RSZ`` table, iteration 0). ``repair_design`` now runs
  after the tree and ahead of ``repair_timing``.
- **An unbuffered clock leaf.** ``u_ray_intake/load_data[189]`` lies
  220 um from the other registers of its clock gate's copy. Setting
  ``CTS_ARGS`` drops the stock ``-repair_clock_nets``. Trial F put it back
  in ``CTS_ARGS``. The tree builder then buffered the taps' own nets
  before the trunk was built (``RSZ-0048 Inserted 35 buffers in 3
  nets``), and the trunk found 5 leaves instead of 63 (``FLW-0412``),
  with registers from 153.1 to 766.2 ps. Trial F2 runs
  ``repair_clock_nets -max_wire_length 100`` after the trunk instead.
- **A false credit at placement.** A partition's view folds its clock
  insertion delay into its arcs. With the ideal clock, OpenSTA takes a
  partition's capture clock as the pin less ``min_clock_tree_path``
  (179.9 ps at SS), while the tree drives the pin at the registers'
  mean less ``max_clock_tree_path`` (349.3 ps). Launches from a
  partition are counted as after the tree. On one path into
  ``u_part0`` the same placement reads +19.1 ps without a latency and
  -150.3 ps with ``set_clock_latency -169.4`` on the partition pins. The
  placement's repair and its stage report now set the partition pins'
  early latency back by the difference (``flow/top/ideal_latency.tcl``,
  ``FLW 463``; ``FLW 461`` seen to fail on a view without
  ``max_clock_tree_path``). Trial F set the whole insertion delay
  (-349.3 ps), which counted the partition's 179.9 ps twice.

2. Placement (trial F2, top placement 13)
=========================================

With the latency, placement 12's cells miss setup by 239.4 ps at 260
endpoints. The last wire of ``node_data[226]``, 422 um from its buffer
in the south strip to the pins of ``u_part1`` and ``u_part0``, had
1,083 ps of slew and 360 ps of delay. The partition's inputs carry no
transition limit, so no repair saw it. ``repair_design -max_wire_length
150`` now buffers such wires in the placement's repair:

.. code-block:: text

   [INFO FLW-0463] partition clock pins' early latency -169.4 ps while the clock is ideal
   [INFO RSZ-0037] Found 2890 long wires.
   [INFO RSZ-0038] Inserted 3994 buffers in 2891 nets.
   [INFO RSZ-0094] Found 260 endpoints with setup violations.
   final |     250 |    1668 |      159 |  ...  | -106.527 |   -27208.2 |    -3062.2 |    111 | u_part0/node_data[276]
   max displacement           83.2 u

   STAGE 3_place
   SETUP_SS -427.1 ps
   TNS_SS -45879.0 ps
   CELLS 38657
   FLAVOUR SL   5455  14.1%

The repair reached -106.5 ps. Legalisation then moved cells by up to
83 um: the new buffers stand where the wires' Steiner points fall, many
over the partitions. Setup fell to -427.1 ps. The worst path runs
through ten buffers of sizes x3 to x6, with 55 to 155 ps for each stage.
The repair treated only a fifth of the failing endpoints
(``-repair_tns 20``). Not yet tried: a second repair after
legalisation, and buffers held to the channels and strips.

3. Clock tree (trial F2, top clock tree 8)
==========================================

.. code-block:: text

   [INFO FLW-0412] 145 trunk buffers and a line of 39 delay buffers to 62 leaves, longest unbuffered route 70 um
   [INFO FLW-0414] registers' mean arrival 880.4 ps, partition pin target 531.2 ps (less 349.3 ps of insertion delay)
   [INFO RSZ-0047] Found 6 long wires.
   [INFO RSZ-0048] Inserted 13 buffers in 6 nets.
   [INFO FLW-0416] 8370 registers: arrival 815.4 to 978.6 ps, 5th to 95th percentile 871.8 to 890.5 ps
   [INFO RSZ-0038] Inserted 61 buffers in 28 nets.
   [INFO RSZ-0094] Found 1127 endpoints with setup violations.
   [INFO RSZ-0046] Found 8122 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8830 hold buffers.
   STAGE 4_cts
   SETUP_SS -311.8 ps
   TNS_SS -50178.9 ps
   HOLD_FF -106.9 ps
   HOLD_SS -135.0 ps
   CELLS 49803
   FLAVOUR SL   6993  14.0%

The partition pins lie within -5.8 to +9.0 ps of their target. The hold
repair, now bounded at a fifth of the cells, stopped short of its bound
(RSZ-0064, 8,830 buffers). Worst hold is scan shift into
``u_ray_intake/port_data_q`` (SI) and the ray inputs into the pin stage
(-64 ps); worst setup is still ``node_data`` into ``u_part6`` and
``u_part0``. This stage report now reads clock wires with M5's RC, as
the tree is built; tree 7's report read them at the platform's 51
ohm/um.

4. Global route (trial F2)
==========================

.. code-block:: text

   M6             3193744        488928           15.31%             7 /  1 / 23893
   M7             5288851        383980            7.26%             1 /  8 / 5538
   Total         22440099       2809817           12.52%            24 / 26 / 37187
   [INFO GRT-0018] Total wirelength: 1747578 um

Overflow rose from 24,350 (top clock tree 7) to 37,187, with 7,157 more
cells (the long-wire and hold buffers). Tree 8 has not been routed in
detail.

5. Against top clock tree 7
===========================

============================  ==============  ==============
Figure                        tree 7          tree 8 (F2)
============================  ==============  ==============
Setup at placement (report)   +1.3 ps (false) -427.1 ps
Setup after the tree          -321.2 ps       -311.8 ps
TNS after the tree            -37.1 ns        -50.2 ns
Hold FF after the tree        -221.0 ps       -106.9 ps
Worst clock slew at a flop    393.6 ps        not measured
Cells after the tree          42,646          49,803
Global route overflow         24,350          37,187
============================  ==============  ==============

Setup of the node bus is the binding problem of the top. The bus runs
about 900 um from the response port register to the pins of
``u_part0`` and ``u_part6``. The plan reckoned 600 um at partitions of
124 um; they are 162.5 um. Its buffers need places in the channels and
strips, and sizes chosen for the wire. Trees 7 and 8 miss it by 312 to
321 ps.
