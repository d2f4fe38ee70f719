.. =====================================================================
.. signoff-part-3.rst
.. Partition rebuilt from a clean checkout and signed off again
.. =====================================================================

===========================================================
Partition route 3 and partition sign-off 3: a clean rebuild
===========================================================

The build folder was empty, so ``make part-handoff NUM_CORES=8`` rebuilt
the partition from the committed sources (RTL of commit 0d752b5, the
partition flow unchanged since partition route 2), and
``signoff run signoff/rte_part.toml -j 4 --out build/signoff_part_3`` ran
once, whole, on the result.

1. Result
=========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:07:03, elapsed time = 01:43:09
   [INFO ANT-0002] Found 0 net violations.
   OPEN  slack        30 of 36 items passed
           fail hold/func/FF: -0.009683 ns (at least 0), node_data[95] to u_ray_issue/ray_node_fields[95]$_DFF_P_/D; 33 of 16948 endpoints miss
           fail hold/func/SS: -0.006599 ns (at least 0), offer_children[5] to u_part_ctrl/offer_children_q[5]$_DFFE_PP_/D; 4 of 16948 endpoints miss
           fail hold/func/TT: -4.3e-05 ns (at least 0), offer_children[13] to u_part_ctrl/offer_children_q[13]$_DFFE_PP_/D; 1 of 16948 endpoints miss
   OPEN  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.09498 ns (at most 0.05), u_ray_issue/word_valid[1]$_SDFFE_PN0P_/CLK at 0.395, mean 0.3; 125 of 1759 port registers over
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN rte_part (not signed off): 25 passed; open: slack, clocks, record

   figures: setup_slack_ns=0.012515 hold_slack_ns=-0.009683 power_mw=45.695
            cell_area_um2=9711.9 wire_length_um=3.8122e+05

2. Notes
========

- Every figure is that of partition route 2 and sign-off 2: the flow
  repeats exactly at eight threads. The views' insertion delay is
  349.26 ps at SS, as before.
- The abstract differs from the one written from global placement only
  in two implant layers (SLVTN, SLVTP), so the top placed on either is
  the same floorplan.
- The mutant check now passes on the sharper bench (sign-off 2 had it
  failing).
- The hold misses at input pins, the port skew and the record stay
  open in ``signoff/pending``; no partition ECO was made.
