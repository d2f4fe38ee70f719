.. =====================================================================
.. top-place-28.rst
.. Trial placement with node register copy 0 moved 55 um up
.. =====================================================================

=====================================================================
Top placement 28 (trial): copy 0 at the height where u_part4's M6 opens
=====================================================================

Top clock tree 13's global route overflows most over ``u_part4``, where
the node response wires to copy 0 cross the partition's middle with no
M6 track left (runs/top-cts-13.rst, section 5). A trial on placement 27's
database moved copy 0 55 um up and took 27% off a trial route's
overflow. This run places the top with the move from the start.

``make top-place NUM_CORES=8`` ran in a worktree of commit 72700f2 with
one line changed, which is not committed: in ``flow/top/node_copies.tcl``
copy 0's block centre is ``$row_two_middle + 65.0`` instead of
``+ 10.0``. The partition views are those of partition fix 1. A trial
route (``flow/top/trial_grt.tcl``, five iterations, eight threads)
followed.

1. Figures
==========

The table below sets the run beside placement 27.

=================================  ====================  ====================
Figure                             Placement 27          Placement 28 (trial)
=================================  ====================  ====================
Setup at SS (stage report)         -22.0 ps              -163.0 ps
TNS at SS                          -69.7 ps              -1,440.3 ps
Failing endpoints (stage report)   7                     25 at the second
                                                         repair's end
Cell area                          8,594 um2             9,070 um2
Trial route overflow, M6           11,139                4,750
Trial route overflow, M7           5,330                 2,427
Trial route overflow, total        17,462                9,300
Trial route wire length            1,986,958 um          2,495,204 um
Overflowed edges over ``u_part4``  8,446                 2,076
=================================  ====================  ====================

The worst setup endpoints are the ray load pins of ``u_part0`` and
``u_part3`` (-163.0 and -150.3 ps), ``u_part0/rst_n`` (-106.2 ps) and
``ray_in_ready`` (-80.3 ps); no node bus pin is among the fifteen worst.

2. Reading
==========

The move halves the trial route's overflow, but global placement also
placed the rest differently: the scheduler, the leaf arbiter and
``u_cfg_regs`` moved from the notch's inside corner to the east strip
(``u_level_sched`` centroid (538.7, 364.6) um against (431.1, 412.1)),
the wire length grew by a quarter and the overflow moved in part to the
north strip and band (1,259 edges) and channel H2 (431). The run
therefore does not show what the move alone gives; the trial on
placement 27's cells (27% less) is the cleaner measure. The picture
is runs/top_place28.png.

3. Not done
===========

- The line is not committed, and no clock tree was built on this
  placement.
