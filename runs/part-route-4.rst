.. =====================================================================
.. part-route-4.rst
.. Partition rebuild for the run of record
.. =====================================================================

=========================================
Partition route 4: the rebuild of record
=========================================

The build folder of every earlier run was lost with its machine, so the
partition is built again from a clean clone, with the changes that the
closure needs: the 168.48 um outline, the 44-record leaf lanes and the
release of reserved entries at node arrival, node pins within 24 um of
each edge's middle, M6 given to the partition's signals only over the
list SRAMs, the SRAM clock buffers and port-register balancing after the
tree, and the incremental ECO stage. It runs with ``make part
NUM_CORES=8``.

1. Restarts
===========

Three faults stopped the build before detailed routing, each fixed at its
cause and the build resumed from the first stage whose inputs changed.

========================  ==========================================  ================
Found at                  Fault and fix                               Resumed at
========================  ==========================================  ================
Clock tree (2dab535)      The global route's M6 window moved into a   Global route
                          file shared with the abstract (2e5cf99)
Floorplan check (CI)      9,698 scan flops stitched as 2,425, 2,425,  Global placement
                          2,425 and 2,423; the stitch now splits them
                          within one flop (b4fe4cb)
Early sign-off (CI)       ``sdc`` failed ``scan_in[*]`` in both       Synthesis
                          modes: written at 30% of the period from
                          the falling edge, against the 40% that the
                          interface gives; now 40% (3bdf0a0)
========================  ==========================================  ================

2. Clock tree and global route
==============================

The figures below are the flow's own at commit 3bdf0a0, at SS for setup
and FF for hold, with the flow's 20 ps margins.

==============================  =========================================
Stage                           Result
==============================  =========================================
Placement                       13,770 um2 of cells, 50% of the core
Clock tree                      3 SRAM clock buffers for 6 SRAM clock
                                pins; 1,765 port registers, the latest
                                +23.5 ps from the mean, so no branch was
                                resized
Repair after the tree           setup -55.3 ps (``u_leaf_fifo`` scan
                                input), hold -46.3 ps within the margin
                                (``u_ray_issue/u_store_second`` SRAM data
                                input), 10,799 hold buffers, +5.5% area
Global route                    0 overflow, 577,895 um; M6 at 27.9% of
                                the window's capacity
Repair at global route          setup -251.9 ps before and -59.8 ps after
                                (``u_node_buf`` node inputs), hold -33.7 ps
                                within the margin, +0.8% area
==============================  =========================================

The node inputs lose their setup to the hold buffers in front of them:
``node_data[193]`` reaches ``u_node_buf`` through five of them, about
150 ps at SS. Their cause is the clock gate's branch, whose registers
arrive 48 ps before the mean at SS and 39 ps after it at FF, while the
port budgets count from the mean at both corners. The gate's branch is
the tree builder's clock-gate tree, fed over 96 um of wire from the port,
and the free registers hang on a chain of six delay buffers beside the
port. A trial with one BUFx24 at the port driving both branches left the
gated registers 37 ps after the mean at FF, 10,632 hold buffers against
10,799, and setup after the tree at -80.9 ps against -55.3 ps, so it was
not taken.

3. Detailed route
=================

Detailed routing started at 09:01 with 8 threads. The router's counts
after each iteration, as far as this record goes, are listed below.

=========  ==========  =========
Iteration  Violations  Ended at
=========  ==========  =========
0          27,646      10:00
1          4,404       10:57
2          3,361       11:30
=========  ==========  =========

4. Not done
===========

- The rest of detailed route, the ECO, the views and sign-off of this
  build are recorded when they end. The run stops with this session and
  resumes from its global route database.
- The corner-dependent offset of the clock-gate branches is not fixed.
