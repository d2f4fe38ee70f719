.. =====================================================================
.. part-eco-1.rst
.. First ECO trial on routed partition 2 for port skew and hold
.. =====================================================================

=====================================================
Partition ECO 1: port skew and input hold, not done
=====================================================

A scratch ECO session read partition route 2's ``6_final.odb`` and the
parasitics of partition sign-off 2 for each corner (``read_spef
-corner``), at four threads. It stopped in hold repair and wrote no
database, so the partition's views, GDS and sign-off are unchanged. The
script is not committed.

1. Reading the misses
=====================

Before any change the session read sign-off's figures:

.. code-block:: text

   before: slow port skew 95.0 ps at u_ray_issue/word_valid[1]$_SDFFE_PN0P_/CLK, mean 300.0 ps, 125 port registers over 50 ps
   before: fast port skew 66.7 ps at u_ray_issue/word_valid[1]..., mean 170.5 ps, 14 port registers over 50 ps
   before: slow worst max slack 12.5 ps

- The database keeps hierarchical net names with an escaped slash
  (``clknet_leaf_9_u_ray_issue\/load_clk``) where the SPEF has a plain
  one, and more than 1,000 gated clock nets stayed unannotated
  (STA-1648) until the names were unescaped; the mean then read 292.1
  instead of 300.0 ps.
- All 125 port registers over the limit are late, none early, and all
  hang under one register-tree buffer, ``clkbuf_2_3_0_clk_regs`` (BUFx8,
  106 fF, 187 ps of slew at SS). The latest group, at 390 to 397 ps,
  is on ``clkbuf_5_24_0_clk_regs``, about 35 ps slower than its siblings.
- Every hold endpoint under 5 ps in sign-off's reports is an input path
  (at FF 33 below zero on ``node_data`` and ``load_data``); between
  registers hold has at least 5 ps.
- With both corners loaded, input hold read -3.2 ps at SS and -11.7 ps
  at FF against sign-off's -6.6 and -9.7 ps, because the mean arrival
  that the budgets count from is taken once for both corners.

2. Trial
========

Each late port register's clock pin was moved to a nearby leaf net
whose arrival lay within 10 ps early to 25 ps late of the mean. Only 76
registers found such a leaf within 30 um; port skew stayed at 95.3 ps,
and the moves broke shift hold between scan neighbours (-61.1 ps at
``u_ray_issue/word_last[0]$_DFF_P_/SI``, 754 endpoints). Hold repair
then ran 750 iterations without passing -31.0 ps at
``u_ray_issue/ray_slot[6]$_DFFE_PP_/SI`` and was stopped.

3. Next
=======

- Speed up the whole late branch: resize or split
  ``clkbuf_5_24_0_clk_regs`` and ``clkbuf_2_3_0_clk_regs``, or hang its
  leaves one level higher, so that scan neighbours move together.
- Repair input hold with a margin of 6 to 8 ps, allowing for the
  two-corner reading.
- Find why hold repair cannot mend ``ray_slot[6]/SI`` before relying on
  it for shift paths.
