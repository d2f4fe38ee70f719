.. =====================================================================
.. top-place-27.rst
.. Top placement with the batch size in the intake and alarm branches
.. =====================================================================

=====================================================================
Top placement 27: batch size in the intake, alarm branch registers
=====================================================================

Top placement 26 (runs/top-place-26.rst) ended its setup repair at
-123.4 ps over four endpoints: the intake's last-ray and ready-base
registers, pulled to the notch's corner by the batch size and status
inputs, and ``u_part0``'s alarm pin, 420 um from the one branch register
that synthesis had kept of eight. Commit 1c47fc0 keeps ``BATCH_SIZE`` in
the intake, registers the intake's ready stop apart from the state's
ready, keeps the eight alarm branch registers apart and sets each
beside its partition's alarm pin after global placement
(``flow/top/alarm_branch.tcl``); commit 85829bb lets that script follow
the inverter on each register's inverted output.

``make top-place NUM_CORES=8`` ran in the clean clone of the record
build at commit 1c47fc0. Its first attempt stopped in the repair step
after global placement: the script found ``u_part0/alarm`` driven by
the register's output inverter (FLW-0483). With the script of commit
85829bb, the placement target's steps after global placement (ORFS
``do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc``, the
stage report and the picture) ran again on that global placement at
eight threads, after the placement signature was brought up to date.

1. Stages
=========

================================  ======================  ======================
Stage                             Placement 26            Placement 27
================================  ======================  ======================
Global placement                  18.7 min                20.6 min
Placer's buffers removed          9,920 of 9,920          10,220 of 10,220
Alarm branch registers set        --                      8
Scan reorder                      9,569 flops, 20,696 um  9,577 flops, 22,005 um
Repair after placement (3_4)      4.5 min                 3.5 min
Hook's repairs (3_5)              4.1 min                 6.6 min
First repair                      -243.2 to -124.0 ps,    51 endpoints to
                                  165 to 2 endpoints      -67.8 ps, 12
Second repair                     -123.4 ps, 59 to 3      53 endpoints to
                                  endpoints, TNS          -21.8 ps, 6, TNS
                                  -0.17 ns                -0.07 ns
Cells after placement             42,563                  42,930
================================  ======================  ======================

The stage report on 3_place.odb reads setup -22.0 ps and TNS -69.7 ps
at SS over seven endpoints, hold -78.9 ps at FF and -5.6 ps at SS with
the ideal clock (the top's scan lockup latches and scan outputs, for the
clock tree's hold repair).

2. Paths
========

Six of the seven failing endpoints are ``push_record`` bits of the leaf
arbiter's column 0 (-22.0 to -3.4 ps), the seventh
``u_part1/node_data[292]`` (-5.3 ps). The worst runs from column 0's
read slot through its record select, whose receivers lie along channel
V1, over seven wire buffers:

.. code-block:: text

   u_leaf_arb/u_column0/read_slot[0]$_SDFFCE_PN0P_/QN        45.7
   u_leaf_arb/u_column0/wire41377/Y (BUFx16f_ASAP7_75t_SL)  105.0   424.5
   u_leaf_arb/u_column0/wire38707/Y (BUFx12f_ASAP7_75t_SL)   88.9   841.9
   u_leaf_arb/u_column0/push_record[0]$_DFFE_PP_/D                  951.4
   -22.0   slack (VIOLATED)

The intake's registers, ``ray_in_ready`` (+5.0 ps), ``leaf_out_valid``
(+0.03 ps) and every partition's alarm pin meet. The units' centroids
from the stage report: ``u_ray_intake`` (337.5, 38.2) um against
(331.7, 115.7) on placement 26, ``u_level_sched`` (431.1, 412.1) um,
``u_cfg_regs`` (413.3, 349.6) um.

The picture (runs/top_place27.png) shows the scheduler gathered into
a block at the notch's inside corner beside the sensor, where
placement 26 spread it along the channel below the notch and down the
east side.

3. Not done
===========

- No own timing session; the figures are the flow's stage report.
