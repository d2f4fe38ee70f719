.. =====================================================================
.. synthesis-1.rst
.. First synthesis counts of both levels
.. =====================================================================

===============================
Synthesis 1: cell counts
===============================

The first full-size synthesis decides ``BOX_UNITS`` and the partition's
outline. The partition was synthesized by the partition flow (Yosys with
``read_slang``, ASAP7 LVT and RVT, SS corner) at both settings from the
same RTL, the working tree between commits feae7f1 and 8938495. The top's
own logic was counted with the partitions and the sensor as black boxes.

The counts are listed below.

+-------------------------------------+---------+------------+------------+
| Netlist                             | Cells   | Sequential | Planned    |
+=====================================+=========+============+============+
| Partition, ``BOX_UNITS`` = 2        | 77,927  | 9,304      | 28,000     |
+-------------------------------------+---------+------------+------------+
| Partition, ``BOX_UNITS`` = 1        | 64,490  | 6,477      | 28,000     |
+-------------------------------------+---------+------------+------------+
| Top's own logic (unbuffered)        | 19,686  | 6,876      | 16,000     |
+-------------------------------------+---------+------------+------------+

With SLVT free in synthesis the partition came to 37.7% SLVT at
``BOX_UNITS`` = 2 and 36.5% at 1, over the 32% limit, so synthesis maps to
LVT and RVT and the repairs after it may use SLVT.

``BOX_UNITS`` = 1 comes nearer the planned 28,000 cells and is taken. Both
settings are far above the plan. The box datapath alone takes about 29,000
cells for one setup and one test unit after its pipeline was deepened for
1.0 GHz (commit dbb89af), and the write queues and leaf FIFO are built of
flip-flops. The partition's outline was sized from the ``BOX_UNITS`` = 2
netlist (9,400 um2 of cells plus 4,213 um2 of SRAM at 53%), a square of
162.54 um, against the plan's 124 um.

The top's 19,686 cells exceed the 16,000 estimate, as the plan review
expected (B4). Of them 6,773 are flip-flops and 103 clock gates, which
cut the count from 29,752. After placement with buffering the top held
29,708 cells (top placement 1).

The same RTL at ``BOX_UNITS`` = 1 after the later commits synthesized to
64,794 cells (partition synthesis 2, in ``make part``).
