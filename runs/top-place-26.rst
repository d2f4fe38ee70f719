.. =====================================================================
.. top-place-26.rst
.. Top placement with the configuration write relay and port reset copies
.. =====================================================================

=====================================================================
Top placement 26: configuration write relay and reset copies at ports
=====================================================================

Top placement 25 (runs/top-place-25.rst) ended its setup repair at
-609.7 ps with 48 failing endpoints; the worst were long wires from the
intake's write register into ``u_cfg_regs`` (-632.1 ps in an own
session) and from ``reset_stage1`` to ``ray_in_ready`` and the intake's
last-ray register (-548.0 ps). Commit d3b910c registers the write once
more in ``u_cfg_regs`` before its decode (a relay), and gates the ray
port's and node ports' ready and valid with copies of reset stage 1 of
their own (``reset_stage1_intake``, ``reset_stage1_fetch``).

``make top-place NUM_CORES=8`` ran in a clean clone of commit d3b910c
whose partition build is that of partition sign-off 9 (the views of
partition fix 1's final layout, runs/part-fix-1.rst). Global placement
ran again; no clock tree or global route followed.

1. Stages
=========

================================  ======================  ======================
Stage                             Placement 25            Placement 26
================================  ======================  ======================
Global placement                  23.4 min                18.7 min
Placer's buffers removed          10,391 of 10,391        9,920 of 9,920
Scan reorder                      9,527 flops, 30,816 um  9,569 flops, 20,696 um
Repair after placement (3_4)      7.0 min                 4.5 min
Hook's repairs (3_5)              18.0 min                4.1 min
First repair                      -1,145.9 to -558.6 ps,  -243.2 to -124.0 ps,
                                  624 to 133 endpoints    165 to 2 endpoints
Second repair                     -653.3 to -609.7 ps,    -123.4 to -123.4 ps,
                                  382 to 48 endpoints,    59 to 3 endpoints,
                                  TNS -6.6 ns             TNS -0.17 ns
Cells after placement             45,005                  42,563
================================  ======================  ======================

The stage report on 3_place.odb (``flow/top/report_stage.tcl``) reads
setup -123.4 ps and TNS -0.22 ns at SS, hold -78.8 ps at FF and -6.5 ps
at SS with the ideal clock; the hold misses are the top's scan lockup
latches, for the clock tree's hold repair.

2. Paths
========

An own session on 3_place.odb (the flow's constraints, placement
parasitics and the ideal-clock latency of the partition pins) finds
four failing endpoints:

==========================================  ========  =========================================
Endpoint                                    Slack     Cause
==========================================  ========  =========================================
``u_ray_intake/last_now``                   -123.4    register at (390, 381) um, beside the
                                                      notch's corner, 380 um from the ray pins
``u_part0/alarm``                           -49.2     one branch register beside the sensor
                                                      drives all eight partitions
``u_ray_intake/ready_base_q``               -39.2     register at (373, 376) um
``u_leaf_port/leaf_out_valid``              -7.8      from ``rst_n`` through three wire buffers
==========================================  ========  =========================================

The configuration write and the reset copies meet. The intake's
last-ray and ready-base registers stand beside the notch's corner,
380 um from the ray pins whose record type they decode: the last-ray
register compares the count with ``BATCH_SIZE`` from ``u_cfg_regs``
at (396, 359) um, and the ready-base register reads ``status_busy`` and
the batch-done input from units at the corner. Synthesis merged the
sensor interface's eight equal alarm branch registers into one, which
global placement left at (440, 398) um; u_part0's alarm pin is at
(180, 59) um.

.. code-block:: text

   ray_in_data[254] (in)                              511.7
   u_ray_intake/wire37855/Y (BUFx16f_ASAP7_75t_SL)    107.4   698.9
   u_ray_intake/wire37850/Y (BUFx12f_ASAP7_75t_SL)    206.6   905.5
   ...
   u_ray_intake/last_now$_SDFF_PN0_/D               1068.4
   -123.4   slack (VIOLATED)

3. Mends for the next placement
===============================

Commit 1c47fc0 keeps ``BATCH_SIZE`` in the intake, its one reader,
splits the ready-base register into the state's ready and the stop
(the stop's register beside the pins), keeps the eight alarm branch
registers apart, and sets each beside its partition's alarm pin after
global placement (``flow/top/alarm_branch.tcl``).

4. Not done
===========

- No clock tree, trial global route or hold analysis of this placement.
- ``leaf_out_valid`` from ``rst_n`` (-7.8 ps) was left to the repair
  after the clock tree.
