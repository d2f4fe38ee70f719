.. =====================================================================
.. signoff-part-1.rst
.. First whole sign-off run of the partition
.. =====================================================================

==========================================
Partition sign-off 1: partition route 1
==========================================

``signoff run signoff/rte_part.toml -j 10`` ran once, whole, on the GDS
and database of partition route 1, from a checkout of commit c5a42f6 (the
RTL, bench and constraints that the layout was built from). During the
run the working tree's partition flow re-synthesized the later RTL, so
``1_2_yosys.v`` changed at 06:35, after equiv (done at 06:28) and before
gatesim read it: the synthesized-netlist gatesim runs may have used the
netlist of commit ea966c9. The verdict was SIGNOFF FAIL, with 19 checks
passed.

1. Result
=========

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 53 pins over; worst u_leaf_fifo/g_lane[0].g_entry[2].entry_record[43]$_DFF_P_/SE 0.3798 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.006857 ns (at least 0), node_data[301] to u_node_buf/g_entry[0].g_half[1].half_node[77]$_DFF_P_/D; 12 of 16948 endpoints miss, by 0.04306 ns in all
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.081478 ns (at most 0.05), u_ray_issue/word_valid[0]$_SDFFE_PN0P_/CLK at 0.3918, mean 0.3103; 223 of 1757 port registers over
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,box_units=1: fails from seed1, ones: %Error: level_sched.sv:837: Assertion failed in rte_top_tb.dut.u_level_sched: level_sched: entry released twice
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 71 of 'Min. corner-to-corner spacing between two V1 instances'
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 1.1964 % (at most 1), 8.38 mV at clkbuf_2_3_0_clk_regs (107.676, 121.5)
         fail drop/VDD: 1.1651 % (at most 1), 8.16 mV at clkbuf_2_3_0_clk_regs (107.676, 121.23)
   OPEN  mutants      1 of 2 items passed
   ERROR record       runs/signoff.csv has no row for rte_part
   figures: power_mw=45.579 setup_slack_ns=-0.006857 hold_slack_ns=0.011357 synth_cells=64753 cell_area_um2=9869.8 wire_length_um=3.9289e+05

Passed: placement, grid, size, structure, design, crossings, equiv,
parasitics, macros, bench, corners, coverage, lvs, routing, rtl,
exceptions, constrained, sdc, power. Not applicable: lock (no lock in
that checkout), frozen, antenna (the kit has none), rebuilt, levels,
goals, faults.

2. Diagnosis
============

- Setup misses by 6.9 ps on 12 node pins into ``node_buf``: the same
  paths as after global route (-7.2 ps).
- Port skew: registers on port paths are clocked up to 81 ps from the
  mean at SS against 50 ps (5% of the period); the tree is balanced
  coarsely across clock-gate branches.
- Slew: 53 SE pins of ``leaf_fifo`` entries exceed 320 ps, on the scan
  enable's buffer tree, which repair left long.
- Drop: 1.20% on VSS and 1.17% on VDD against 1.0%, at a clock buffer in
  the middle of the block, fed from the M6 supply pins only.
- DRC: 71 V1 corner-to-corner spacing markers in the 58 windows that the
  deck ran.
- Gatesim: every run fails on ``level_sched``'s assertion "entry released
  twice" from a random start and from all ones. The assertion is in the
  top's RTL, which stands beside the partition's netlist in this check;
  the RTL's assertions act while the partitions' reset stage is still
  unknown (a known weakness, listed open), so this does not yet show a
  fault of the netlist.
- Record: no row in ``runs/signoff.csv`` yet.
