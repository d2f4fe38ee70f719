.. =====================================================================
.. top-ir-2.rst
.. Top drop analysis matched to sign-off, and the partition join
.. =====================================================================

=====================================================
Top drop analysis 2: sign-off's figure reproduced
=====================================================

The whole sign-off of top route 10 failed ``ir`` with 2.91% on VDD at
u_part7 (267.8, 447.3) and 2.95% on VSS at u_part1 (267.8, 98.6) against
1.5% (runs/top-signoff-10.rst). The own analysis of runs/top-ir-1.rst
had ranked the same grid at 1.37%. This record reproduces sign-off's
figure with ``scripts/targets/top_ir.tcl``, explains the peak at the
centres of the middle column's partitions, and measures a denser join of
the partitions' straps on scratch copies of the database.

1. Sign-off's model
===================

Sign-off's drop run (its ``ir`` folder of top route 10) solves each net
alone on ``6_final.odb`` of rte_top base, in one OpenROAD session:

- The sheet and cut resistances that its script sets, which are the
  kit's RC figures at each layer's minimum width: M1 1.268, M6 0.380 and
  M7 0.401 Ohm per square, V6 and V7 8.2 Ohm per cut. M8 and M9 take M7's
  0.401 and V9 takes V8's 6.3, where the database holds 0.336 and 0.356
  for M8 and M9.
- The bump sites of ``signoff/rte_top.toml`` as 1.6 um squares on M9:
  626 points on VDD and 586 on VSS, at 0.70 V and 0 V.
- The top's cells at the power of the workload run (16.3 mW), each
  rte_part at 45.72 mW, the power of the partition's own sign-off run,
  and the sensor at 1.4 mW; 383.5 mW in all.

The solver gives a block's supply pin one node and ties it with 1 mOhm to
the centre of each of its pin shapes. A partition's 65 mA therefore
leaves from the midpoints of its 30 M6 straps of each net, at x = 267.8
um in the middle column, and not from its area.

2. The own analysis beside sign-off
===================================

``top_ir.tcl`` sets up the same resistances, sources and loads, with the
partition's power read from the partition's sign-off report, and calls
``analyze_power_grid`` for each net. The sources are given as a voltage
source file of the same squares rather than as block pins. It took 8
minutes a net at 4 threads.

The worst drop of each net on the same database is shown below.

====  =========================  =========================
Net   Sign-off                   ``top_ir.tcl``
====  =========================  =========================
VDD   2.908% (20.36 mV) u_part7  2.907% (20.35 mV) u_part7
VSS   2.946% (20.62 mV) u_part1  2.947% (20.63 mV) u_part1
====  =========================  =========================

Both voltage files list 422,151 pin rows of each net. Matched by
instance, pin and location (421,346 distinct points), the largest
difference is 0.010 mV on VDD (u_part4) and 0.031 mV on VSS (u_part0),
and the mean 0.0001 and 0.001 mV. A few of the points compared are listed
here.

=========================================  ==============  ==============
Point (VDD unless stated)                  Sign-off (mV)   Own (mV)
=========================================  ==============  ==============
u_part7 (267.798, 447.315)                 20.357          20.347
u_part1 (267.798, 98.259)                  19.980          19.970
u_part0 (93.270, 98.259)                   17.741          17.732
u_sensor (368.623, 369.456)                0.369           0.370
clktrunk39198 (389.502, 372.330)           11.426          11.426
u_cfg_regs/_561_ (389.502, 372.060), VSS   15.499          15.500
u_part1 (267.798, 98.643), VSS             20.623          20.631
=========================================  ==============  ==============

The earlier analysis took instance power from OpenSTA's default activity,
in which the partitions draw nothing. The same script with the
partitions' power set to 0 reads 1.33% on VDD at clktrunk39198 in the
band east of the sensor, and the partitions' nodes at most 0.30 mV,
close to the earlier figures of 1.20 to 1.39% for this grid. The
difference was the 366 mW of
the eight partitions, not the grid or the solver.

3. Cause of the peak in the middle column
=========================================

Over each partition the top draws M8 straps of 1.6 um at 10.8 um, twice
the partition's strap pitch, over every other VDD strap and the VSS strap
of the pair between. The straps' heights come from each instance's own
pin shapes, so the MX rows (u_part0 to u_part2, u_part6 and u_part7) are
followed correctly: on u_part4 (R0) and u_part7 (MX) each of the 15 M8
straps of a net lies over an M6 pin strap of that net. Each such overlap
carries 62 stacks of one V6 and one V7 cut, 2.56 um apart, so a stack is
16.4 Ohm. The other 15 straps of each net have an M8 strap of the other
net over them and join the mesh only at their ends in the channels.

With the current leaving from the straps' midpoints, each joined strap
carries about 4.4 mA (4.43 mA summed over the stacks of u_part7's strap
at y = 444.615), and most of it goes up through the few stacks next to
the midpoint. Lines from sign-off's ``VDD.current.csv`` for that strap:

.. code-block:: text

   M6,263.9520,444.6150,M7,263.9520,444.6150,4.540e-04
   M6,266.5120,444.6150,M7,266.5120,444.6150,8.503e-04
   M6,269.0720,444.6150,M7,269.0720,444.6150,8.566e-04
   M6,271.6320,444.6150,M7,271.6320,444.6150,4.223e-04

A single stack with 0.86 mA drops 14 mV. The unjoined straps' midpoints
reach the channels through 81.6 um of M6 (``M6,186.1800,25.3590,
M6,267.7980,25.3590`` on u_part1), about 0.15 mA from each side. The
rest of the drop is in the M8 and M9 mesh, and it is largest under the
middle column: with the full arrays of section 4 its nodes read 10.2 to
11.0 mV against 5.3 to 8.7 mV in the outer columns.

4. Denser joins, measured
=========================

Two scratch copies of ``6_final.odb`` got extra M6-M7-M8 stacks by an
odb script (not committed): block vias of 32 nm cuts at a 78 nm pitch on
V6 and V7, placed over the partitions' straps only. ``pdngen`` with
``add_pdn_connect -layers {M6 M8} -cut_pitch 0.078`` on the routed
database added only 1,260 VDD and 1,670 VSS vias, so it was not used. No
signal routing was moved, and no DRC was run on either copy.

- Site arrays: a 3 x 3 array on V6 and on V7 at each of the 14,928
  existing split-cut sites.
- Full arrays: arrays of 3 x 32 cuts end to end along every M8-over-M6
  overlap of one net, 15,360 stacks, whose M7 pads stand 24 nm apart
  along each overlap and leave no M7 track across it.

The results of ``top_ir.tcl`` on the copies are listed below.

=====================  ============  ============  ======================
Grid                   VDD worst     VSS worst     Worst partition node
=====================  ============  ============  ======================
Top route 10           2.907%        2.947%        2.947% (u_part1, VSS)
Site arrays            2.146%        2.225%        2.225% (u_part1, VSS)
Full arrays            1.541%        2.112%        1.564% (u_part1, VSS)
=====================  ============  ============  ======================

With full arrays the partitions' nodes fall to at most 1.49% on VDD and
1.56% on VSS, and the worst drop moves to the top's own cells in the band
east of the sensor (x = 389.5 um, y = 372 um), whose worst pins read
1.63% and 2.21% on top route 10 and 1.54% and 2.11% with the arrays.
About half of the middle column's drop on top route 10 lies in the
single-cut stacks by the straps' midpoints (u_part7's VDD node falls from
20.35 to 10.43 mV). The other half is in the mesh, and the arrays leave
the band almost unchanged. Neither change alone
meets 1.5%.

5. Not done
===========

- The site and full arrays were judged by this analysis only, not by
  sign-off, and were neither checked for DRC nor routed around.
- Joining the 15 straps of each net that lie under the other net's M8
  (through M7 jumpers) was not tried.
- The band east of the sensor and the mesh between the bumps and the
  middle column were not changed.
- The own analysis was matched on top route 10 only, with sign-off's
  instance power table of that run.
