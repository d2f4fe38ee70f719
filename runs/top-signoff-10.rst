.. =====================================================================
.. top-signoff-10.rst
.. The whole sign-off of top route 10, the fix that its gate-level
.. simulation called for, and the runs after it
.. =====================================================================

=====================================================================
Top sign-off 10: the whole run on top route 10
=====================================================================

Top route 10 (runs/top-route-10.rst) is the top's current layout: clock
tree 10 routed with M6 and M7 at full capacity, with its final
database, GDS and merged GDS. Sign-off had judged only its timing
(section 7 there). This record gives the first whole run of
``signoff/rte_top.toml`` on it, so that every check of the top has a
figure on one layout, the RTL change that the run called for, and the
runs at the commit that carries it.

1. The whole run
================

``signoff run signoff/rte_top.toml -j 14`` at commit b94c2f4 with the
partition views of partition sign-off 6, 92 minutes (beside it, for
half an hour, the checks of section 2 at up to seven jobs). Verdict
``SIGNOFF FAIL``: 19 passed; failed gatesim, rtl, routing; open ir,
drc, lvs, slack, clocks, electrical, goals, record.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   FAIL  gatesim      12 of 24 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        21 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   FAIL  rtl          7 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       5 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  ir           0 of 2 items passed
   FAIL  routing      4 of 40 items passed
   OPEN  drc          3 of 22 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        0 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed

Against top clock tree 7's run 1 (runs/top-final-7.rst): ``grid`` now
passes (3,090 supply pins on no net before), ``rtl`` pairs every
register (4,156 of 8,199 registers failed before; the synthesis with
``flow/top/array_registers.tcl``), ``structure`` passes with the
reserved node bits listed, and ``mutants`` reports. The timing checks
repeat section 7 of runs/top-route-10.rst to the digit.

2. The checks that failed or stay open
======================================

gatesim
-------

The final netlist's twelve runs with random start state 2 stopped at
3 ns on one assertion; the synthesized netlist's runs and the other
start states passed::

   [3000] %Error: leaf_fifo.sv:165: Assertion failed in rte_top_tb.dut.u_u_part5.u_leaf_fifo: leaf credit beyond four

The partitions' ``rst_n`` is the top's ``reset_stage3``, the last of a
three-stage pipeline from the ``rst_n`` port. At the first three edges
after power-up the partition samples the pipeline's random start
values, so it can see a low for one or two edges, then a high, and only
then the bench's reset. Each partition check arms at the first low it
samples, and with the top's ``leaf_credit`` still random, ``leaf_fifo``
counted a credit beyond four in the cycle after that short low. The
same run of the RTL bench (signoff's bench build, ``+test=config``,
random start state 2) fails identically with seed 21 in ``u_part0``, and
passes with seeds 1 to 20 and 22 to 60; so the fault is in when the
checks arm, not in the netlist.

Commit 06408b4 arms the checks of the six partition units that have
them only on a reset seen at three edges in a row: a power-up run of
lows that ends within the first three edges is at most two long, and
the bench holds its start-up reset for eight edges or more. No logic
changes. The RTL bench with seed 21 then passes, and
``--only gatesim,rtl`` on tree 10 at that commit gives::

   PASS  rtl          7 of 7 items passed, 227 s
   PASS  gatesim      24 of 24 items passed, 384 s

The partition's and the top's ``lock,design,bench,coverage,mutants``
(the CI's function checks) pass at that commit (bench 15 of 15,
coverage 3 of 3, mutants 2 of 2 at each level). The partition's
synthesized netlist differs from the one of partition sign-off 6 in
the numbering of its cells (a partition synthesis of the new RTL,
compared after the source attributes are removed), so a build from this
commit makes a new partition layout; the partition's sign-off on its
present layout at this commit is in section 4.

rtl
---

All 7 items pass; the 8th item failed only because the pending row
``rte_top:rtl`` no longer had a failure under it. Commit 538174b
removes the row.

routing
-------

The router's checker finds 18,688 violations: shorts 8,683,
end-of-line keep-out 5,090, cut spacing 1,855, metal spacing 1,408,
cut shorts 1,051, end-of-line spacing 600 and one corner spacing; by
layer M6 6,431, M7 3,609, M4 1,836, V6 1,443, M5 1,439, M2 1,335,
M3 1,130 and 1,463 on V2 to V5. The trace finds 4,426 shorts. These are
the detailed route's 18,315 violations (runs/top-route-10.rst) seen by
a fresh checker; the row ``rte_top:routing`` holds them. The top had no
routing row before, since run 1 on tree 7 did not report this check.

drc
---

The deck ran on 794 of the die's 3,969 windows of 10 um. 16,004 markers
lie in 19 judged rules, and 247,889 in 23 rules that stock blocks break
too (mostly V5.M6.AUX.2, V4.M5.AUX.2 and V2.M3.AUX.2), which are not
judged. The judged rules:

==================  =======  ==========================================
Rule                Markers  Where (read in the merged GDS)
==================  =======  ==========================================
V7.M7.EN.1          7,321    V7 of the mesh's stacked vias to M8
M7.W.5              4,978    M7 pads of the same stacks, 32 nm tall
V6.S.1-2-3          1,004    router vias
M6.S.1              784      south strip and channels, near the stacks
M7.AUX.3            320      router jogs over the sensor
M6.S.2, M4.S.2      258, 244 router
M7.S.2              184      router
M4.AUX.3, M6.AUX.3  166, 130 router
V5.S.1-2-3          204      router
M4.S.1, M5.S.2      116, 66  router
M6.W.2              64       over the sensor, (369.6 to 371.5, 368.0)
M7.S.1, M7.W.3      62, 42   router
V4.S.1-2-3, V3.S.*  51, 10   router
==================  =======  ==========================================

The two largest come from the supply mesh, not the router. Where a
partition's M6 strap or the top's own M6 strap joins the M8 mesh, the
stack through M7 has no M7 wire: ``via7_8`` takes the kit's via rule
``M8_M7``, whose M7 enclosure is 0, so its V7 has no enclosure on M7,
and ``via6_7`` on a 0.288 um strap takes ``M7_M6widePWR1p152``, whose
M7 pad is 0.288 by 0.032 um, under the deck's 44 nm. An example at
(297.2, 348.7): ``VIA_via6_7_160380_288_1_1_2560_2560`` and
``VIA_via7_8_160380_288_1_1_2560_2560`` on an M8 strap. No change was
made; section 5 lists it.

lvs
---

0 of 50,798 nets open and 202 shorts, among them VDD to VSS through
``alarm[0]`` and a clock net of ``u_leaf_arb``, and ray input nets to
each other at the south edge: the router's shorts.

ir
--

Static drop 2.91% on VDD (20.4 mV) at (267.8, 447.3) in ``u_part7`` and
2.95% on VSS (20.6 mV) at (267.8, 98.6) in ``u_part1``, against 1.5%.
Tree 7 read 3.60% and 2.99% at the clock trunk buffers of channel V2;
with the channel bridges of commit 3516c6d the worst now lies inside
the middle column's partitions. The own analysis of runs/top-ir-1.rst
ranked this grid at 1.37%, and read about half of sign-off's drop on
tree 7, so the two agree in scale. Tree 10 has the bridges without
commit 61438f0, which moves bridges off their own net's cuts.

The project's target at the sensor's supply pins,
``IR_FOLDER=build/signoff/rte_top_t10_full/ir tclsh
scripts/targets/sensor_ir_drop.tcl`` on this run's voltage files, reads
0.65% (4.58 mV on VSS, 0.37 mV on VDD) against 1%: met (tree 7: 0.63%).

slack, clocks, electrical, goals, record
----------------------------------------

As in section 7 of runs/top-route-10.rst (setup -235.07 ps, hold
-156.93 ps, slew 0.503 ns, port skew 63.3 ps, clock slew 118.65 ps),
the goal of 1,720 node tests a kcycle for one box unit against 1,800,
and no record row until a whole run passes.

3. The whole run at commit 538174b
==================================

``signoff run signoff/rte_top.toml -j 8`` on the same layout at commit
538174b, beside partition sign-off 7 and the build of section 5: 2 h
11 min. ``SIGNOFF FAIL rte_top: 20 passed; failed: levels; open:
routing, ir, drc, lvs, slack, clocks, electrical, goals, record``.
gatesim (24 of 24) and rtl (7 of 7) pass, and routing is open under its
new row. Every figure of every check is that of section 1, but for
coverage (lines 98.96% and branches 98.84%, with the arming code;
98.95% and 98.82% before).

``levels`` failed because it reads the partition's sign-off report in
its default folder, ``build/signoff/rte_part``, which was partition
sign-off 6's, on the RTL before commit 06408b4; sign-off 7 had written
to a folder of its own. The partition's sign-off was run again
at commit 538174b into that folder (``signoff run signoff/rte_part.toml
-j 12``, 24 minutes, ``SIGNOFF PASS rte_part: 28 passed``, record 17 of
17), and ``--only levels`` on the top then passes, 1 of 1. Taken
together, these runs leave no check of the top failing outside the
pending list at this commit; a single whole run in which ``levels``
passes as well, whose verdict would say so, has not been made.

4. The partition at commit 06408b4
==================================

Partition sign-off 7: ``signoff run signoff/rte_part.toml -j 4`` at
commit 06408b4 (with the pending rows of commit 538174b) on the
partition's present layout and views, those of partition sign-off 6,
beside the other runs of this record: 61 minutes, ``SIGNOFF PASS
rte_part: 28 passed``, with the same figures as sign-off 6 (setup
+5.3 ps at SS, hold +10.3 ps at FF, 45.7 mW, 63,961 cells after
synthesis), so ``record`` passes 17 of 17 against ``runs/signoff.csv``.
Among the 28, ``rtl`` (6 of 6), ``gatesim`` (24 of 24), ``bench``,
``coverage`` and ``mutants`` ran on the RTL with the new arming.

5. The top's flow at commit aad88d7 to global route (clock tree 12)
===================================================================

``make top-grt NUM_CORES=3`` in a checkout of commit aad88d7 with an
empty build folder, given the partition views of sign-off 6/7
(``TOP_PART_VIEWS``), so that the partition was not built again: 1 h 44
min from synthesis to the end of global route. It carries the grid
bridges of commit 61438f0, the escaped clone names of commit 7b500d7
and the M7 pads of commit aad88d7. The grid stage drew 79 VDD and 81
VSS bridges and 41,560 M7 pads, and the clock tree stage escaped 4
clone names.

=============================  ================  ================
Figure                         tree 11           tree 12
=============================  ================  ================
Threads                        4                 3
Setup at placement             -100.5 ps         -100.5 ps
TNS at placement               -7.5 ns           -7.5 ns
Hold FF at placement           -81.4 ps          -81.4 ps
Setup after the tree           -147.0 ps         -147.0 ps
TNS after the tree             -27.0 ns          -27.0 ns
Hold FF after the tree         -59.2 ps          -59.2 ps
Global route overflow          10,804            10,970
  M6, M7                       4,999, 2,937      5,082, 3,002
Clock slack after global route -174.9 ps         -148.6 ps
=============================  ================  ================

Placement and clock tree are those of tree 11 to the tenth of a
picosecond: the pads lie on M7, where no cell stands, and the clone
names change no connection. Global route overflows by 166 more, on M6
and M7 beside the taller pads, and ends with a clock slack 26.3 ps
better (the flow's own figure, FLW-0009); where that difference comes
from has not been looked into. Tree 12 is not routed in detail.

6. Open
=======

- The mesh's stacked vias through M7 break V7.M7.EN.1 and M7.W.5 at
  every join of an M6 strap to M8 (12,299 markers in the sampled fifth).
  Commit aad88d7 (``flow/top/pdn_stack_pads.tcl``) draws each stack's
  M7 pad 54 nm tall over its V7 cuts. An own check, a scratch session
  not committed, ran the kit's deck (``asap7.lydrc``) on the supply
  shapes of M6 to M8 in four windows of tree 10's floorplan database
  (around (275, 25), (300, 350), (185, 155) and (356, 205)): 454 M7.W.5
  and 376 V7.M7.EN.1 markers without the pads, none with them, and the
  603 V7.M8.AUX.2 markers of both are of a rule that sign-off does not
  judge. A first draft that widened the pads instead broke V6.M7.AUX.2,
  another rule that sign-off leaves unjudged, at 376 places, and was
  changed. Sign-off has not judged the pads.
- The drop misses inside the middle column's partitions; the change of
  commit 61438f0 has not been measured by sign-off.
- The router's violations, and the shorts of ``lvs`` with them, stay
  at the notch's inside corner over the sensor (runs/top-route-10.rst).
- Setup on the node bus into ``u_part0``, hold on a scan stitch into
  ``u_ray_intake`` and the slew and clock checks of ``u_ray_intake``
  are as in runs/top-route-10.rst.
