.. =====================================================================
.. top-place-24.rst
.. Top placement with the placer's wire buffers removed too
.. =====================================================================

=====================================================================
Top placement 24: the placer's wire buffers removed before repair
=====================================================================

Two paths of top placement 23 (runs/top-place-23.rst) wandered to the
north strip through buffers that its global placement had left behind.
``scan_out[3]`` ran from ``u_part3``'s pin at (180, 329) up channel V1
and to (95, 610) through ``wire30607`` before it came down to its port
at (0, 329), -176.1 ps against +128.0 ps on placement 22, and
``node_rsp_data[92]`` reached copy 0 by way of ``wire10809`` at
(294, 610), -319.3 ps. Both buffers were in 3_3_place_gp.odb. The
placer's timing rounds name their long-wire buffers ``wire*``, and
flow/top/resize_setup.tcl removed only its ``place*`` buffers, so 153 of
them stayed.

The hook now removes both names. No repair runs between global
placement and the hook, so no other buffer carries them there. The
stages after global placement ran again on placement 23's
3_3_place_gp.odb, through the ORFS targets that ``make top-place``
calls (``do-3_4_place_resized do-3_5_place_dp do-3_place
do-3_place.sdc``, NUM_CORES=4, the views of
/var/cache/bigeye-rte/views_so8), followed by the report stage and the
picture (runs/top_place24.png):

.. code-block:: text

   [INFO FLW-0453] 14434 of the placer's 14460 timing buffers removed
   [INFO FLW-0314] scan reorder: 8974 top flops on 33687 um of links

1. Stages
=========

The table below compares the stages after global placement with top
placement 23.

================================  ======================  ======================
Stage                             Placement 23            Placement 24
================================  ======================  ======================
Repair after placement (3_4)      9.5 min, 9,404          13.9 min, 10,213
                                  buffers                 buffers
Legalization and hook's repairs   14.5 min                20.2 min
(3_5)
First repair                      -743.2 to -399.6 ps,    -737.9 to -417.8 ps,
                                  1,811 endpoints         1,560 endpoints
Second repair                     -406.9 to -353.6 ps,    -417.4 to -359.4 ps,
                                  1,700 endpoints,        1,497 endpoints,
                                  TNS -294.9 ns           TNS -260.0 ns
Cells after placement             45,620                  46,355
================================  ======================  ======================

2. Paths
========

An own session on 3_place.odb, as for placements 22 and 23, gives a
worst setup slack of -359.8 ps and a TNS of -260.1 ns over 1,502
endpoints. The table below gives them by unit with the worst path.

============================  ======  ======  ======  ==========================================
Endpoints                     22      23      24      Worst in placement 24
============================  ======  ======  ======  ==========================================
``u_level_sched``             875     678     613     -359.8 ps, ``finish_busy`` to
                                                      ``next_table[45][0]``
``u_leaf_arb``                478     296     314     -302.3 ps, ``reset_arbiter_n`` to
                                                      ``leaf_credit[1]``
Partition pins                814     287     275     -298.9 ps at ``u_part6/load_data[150]``
                                                      from ``u_ray_column0``; 189 are
                                                      ``load_data``, 48 ``offer_children``,
                                                      4 ``node_data``
``u_leaf_port``               267     264     264     -217.4 ps, the arbiter's ``port_push``
                                                      to ``leaf_out_data[31]``
``u_ray_intake``              59      18      19      -306.4 ps, ``ray_in_valid`` to
                                                      ``last_now``
``u_node_fetch``              101     138     7       -79.2 ps, ``node_rsp_data[218]`` to
                                                      copy 0
``u_ray_column0`` to ``2``    26      9       9       -195.3 ps, ``reset_column2_n`` to
                                                      ``u_ray_column2/column_valid[0]``
Ports                         3       11      1       -209.8 ps at ``ray_in_ready``
``u_sensor_if``               3       0       0
============================  ======  ======  ======  ==========================================

The paths of the flow's faults read as follows.

==========================================  ===========  ===========  ===========
Path                                        22           23           24
==========================================  ===========  ===========  ===========
``leaf_out_ready`` to the leaf port, worst  -495.1 ps    +24.7 ps     +23.6 ps
Copy 1 to ``u_part2/node_data[296]``        -438.8 ps    +254.2 ps    +252.9 ps
Worst ``node_data`` partition pin           -438.8 ps    -89.1 ps     -91.4 ps
Port to node copy 0, worst                  -282.3 ps    -319.3 ps    -79.2 ps
``scan_out[3]``                             +128.0 ps    -176.1 ps    +231.3 ps
``scan_out[6]``                             -38.6 ps     -113.4 ps    +230.7 ps
Failing scan inputs (``SI``)                10           1            0
Top scan links, in all                      339,567 um   33,789 um    33,596 um
Top scan links over 60 um                   1,259        29           30
Buffers on scan links only                  1,600        50           50
==========================================  ===========  ===========  ===========

Copy 0's inverters stand a median 4.1 um from their flops and copy 1's
26.6 um (at most 48.8 um). Of the leaf port's 1,903 cells, 360 buffers
and inverters of the arbiter's push stand outside the stage's rows.
scripts/check_floorplan_top.tcl passes on this placement:

.. code-block:: text

   PASS  scan_chains: 8 chains of 1122, 1122, 1121, 1122, 1122, 1121, 1122, 1122 top flops, each through its partition's 4 chains with 4 lockups;
   FLOORPLAN PASS

3. Not done
===========

- Global placement did not run again for this change; the stages from
  3_3_place_gp.odb did.
- No clock tree, trial global route or hold analysis of this placement.
- The scheduler's ``next_table``, the leaf arbiter, the ray record into
  ``u_part6`` and the arbiter's push into the leaf port are left as they
  were; they are the RTL's and the arbiter's spread.

